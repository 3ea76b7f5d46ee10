# Capture mode times the at-speed launch and capture cycles of a scan test,
# with all three clocks at speed and the resets taken from their ports.
set here [file dirname [info script]]
source [file join $here clocks_func.sdc]

# The reset synchronizers are bypassed, and scan_en is low from launch to
# capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here crossings_reg_clk.sdc]
source [file join $here scan_cut.sdc]
source [file join $here derates.sdc]
