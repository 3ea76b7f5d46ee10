# Shift mode times the scan chains, scan_en and the scan ports, with core_clk
# and reg_clk in phase at the tester's shift rate.
set here [file dirname [info script]]
source [file join $here clocks_shift.sdc]

# The reset synchronizers are bypassed while scan_en moves.
set_case_analysis 1 [get_ports test_mode]

source [file join $here ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here resets.sdc]
source [file join $here crossings_tck.sdc]
source [file join $here derates.sdc]
