# shift clocks
# The tester drives core_clk and reg_clk from one source in phase, so paths
# between them, the lockup latches among them, are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -setup 500 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
