# Functional mode times tracking, the register port and the TAP, with all
# three clocks at speed.
set here [file dirname [info script]]
source [file join $here clocks_func.sdc]

# Test is off: resets pass their synchronizers, and flops and clock gates
# take functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here crossings_reg_clk.sdc]
source [file join $here scan_cut.sdc]
source [file join $here derates.sdc]
