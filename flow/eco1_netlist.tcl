source flow/common.tcl

# release 1.0's synthesized netlist with release 1.1's patch, by the edit of
# the layout's ECO stage, for the equivalence of the ECO's layout
read_libraries
read_verilog $::env(ECO_NETLIST_START)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

set eco_scan_flops 0
source flow/eco1_patch.tcl

set clock_net [[$block findBTerm core_clk] getNet]
foreach inst $new_flops {
  connect $inst CLK $clock_net
}
write_verilog $::env(ECO_NETLIST_OUT)
