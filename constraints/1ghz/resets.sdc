# asynchronous resets
# Each reset port may change at any time. It enters its domain through a reset
# synchronizer, or in test mode through the bypass into every register of the
# domain, and reg_rst_n also passes a synchronizer into core_clk that gates the
# register handshake. The path from each port keeps a bound of one cycle of its
# own clock, and hold is cut.
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay [get_property [get_clocks reg_clk] period] -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# trst_n clears the tck reset synchronizer at once, and through it the TAP
# registers, whose release is timed on tck as recovery. In test mode it clears
# the TAP registers directly.
set_max_delay [get_property [get_clocks tck] period] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
