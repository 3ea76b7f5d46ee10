source flow/scenes.tcl

read_scene_checkpoint cts
set block [ord::get_db_block]

set ::clock_tree_built 1
read_repair_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $repair_dont_use]

# layers
# Signals stay on M2 to M7 and keep out of the floorplan's M7 bands, which are
# routing obstructions in the database. Clock nets from the tree's root down
# take M4 and above.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# global route
# It stops on overflow, so that a congested placement never reaches the
# detailed router.
tee -file $build_dir/global_route.log {global_route -verbose -congestion_report_file $build_dir/route_congestion.rpt}
set usage {}
set in_table 0
foreach line [split [read [open $build_dir/global_route.log]] "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  }
  if {$in_table && [regexp {^(M[0-9]|Total)\s} $line]} {
    lappend usage $line
  }
}
estimate_parasitics -global_routing
report_scenes $build_dir/global_before.rpt
set stream [open $build_dir/global_before.rpt a]
puts $stream "global route usage by layer (resource, demand, usage, overflow H / V / total)"
puts $stream [join $usage "\n"]
close $stream

# repair on the global routes
# The hold margin is kept from the tree's repair, for the change to extracted
# wires.
set hold_margin $route_hold_margin
hold_port_nets
repair_design
if {[info exists route_opt_config]} {
  set_opt_config {*}$route_opt_config
}
repair_timing -setup {*}$route_setup_options
repair_timing -hold -hold_margin $hold_margin
check_hold_area
detailed_placement
check_placement -verbose -report_file_name $build_dir/route_check.rpt
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $build_dir/global.rpt
write_checkpoint global

# Detailed routing starts only from a route that meets timing within a small
# share of the period, since repair after it is slow and moves wires.
set setup_floor $detail_route_setup_floor
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < $setup_floor || $hold < 0} {
  fail [format "global route leaves setup at %.1f ps and hold at %.1f ps; detailed routing needs %.1f and 0" $setup $hold $setup_floor]
}

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/route_antenna.rpt
write_checkpoint routed

# timing on extracted wires
extracted_timing routed
report_scenes $build_dir/route.rpt
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -digits 1 > $build_dir/route_timing.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded -digits 1 >> $build_dir/route_timing.rpt
if {$violations} {
  fail "detailed routing leaves $violations violations, see $build_dir/route_drc.rpt"
}
