# TAP mode times instruction and data shifts, the BIST start and the status
# read, with all three clocks at speed and the tracker idle.
set here [file dirname [info script]]
source [file join $here clocks_func.sdc]

# Test is off: resets pass their synchronizers, and flops and clock gates
# take functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# No descriptor or load beat arrives while the TAP sets up a test, which is as
# far as constraints can hold the tracker idle.
set_case_analysis 0 [get_ports desc_valid]
set_case_analysis 0 [get_ports dma_valid]

source [file join $here ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here crossings_reg_clk.sdc]
source [file join $here scan_cut.sdc]
source [file join $here derates.sdc]
