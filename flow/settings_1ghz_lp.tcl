# release 2.1 over release 2.0's settings
