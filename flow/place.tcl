source flow/common.tcl

read_checkpoint pdn
set block [ord::get_db_block]

# timing at the slow corner, with the derates that the constraints set
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_endpoints

# cells that no repair may replace
if {[info exists keep_cells]} {
  set kept {}
  foreach pattern $keep_cells {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend kept [$inst getName]
        incr matched
      }
    }
    if {!$matched} {
      fail "keep pattern $pattern matches no cell"
    }
    puts "keep: $matched cells match $pattern"
  }
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}
set scan_netlist_area [cell_area]

# port buffers
# Every port that switches gets a buffer of its own. Port buffering passes over
# inputs held by case analysis in the func constraints, so those get theirs by
# hand; the scan ports get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port $case_held_ports {
  insert_buffer -net $port -buffer_cell $port_buffer_cell -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# spare cells
if {[info exists spare_islands]} {
  source flow/spares.tcl
}

# electrical and setup repair, legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" {*}$place_setup_options
detailed_placement
check_placement -verbose -report_file_name $build_dir/place_check.rpt
global_connect
check_supply_pins

write_checkpoint placed

# reports
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count $report_paths -digits 1 >> $report
report_design_area > $build_dir/place_area.rpt

# utilization as the floorplan counts it: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area [cell_area]
set macro_area 0.0
foreach inst [macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cells [expr {[llength [$block getInsts]] - [llength [macros]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# kept and spare cells after repair
if {[info exists keep_cells]} {
  foreach name $kept {
    if {[$block findInst $name] eq "NULL"} {
      fail "kept cell $name is gone after repair"
    }
  }
}
if {[info exists spare_islands]} {
  set stream [open $build_dir/spares.rpt w]
  puts $stream "island\tunit\tx\ty\tcells"
  set spare_count 0
  set spare_area 0.0
  foreach group $spare_groups {
    lassign $group island unit names
    set xs {}
    set ys {}
    set counts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "spare cell $name is gone after repair"
      }
      set master [$inst getMaster]
      set box [$inst getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict incr counts [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      incr spare_count
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set content [join [lmap {function count} $counts {expr {"$count $function"}}] {, }]
    puts $stream [format "%s\t%s\t%.1f\t%.1f\t%s" $island $unit $x $y $content]
  }
  set spare_line [format "spare cells %d in %d islands, %.1f um2, %.2f%% of the cell area" \
    $spare_count [llength $spare_groups] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
  puts $stream $spare_line
  close $stream
}

# congestion estimate from a trial global route, which is not kept
tee -file $build_dir/place_route.log -quiet {global_route -allow_congestion -verbose}
set congestion {}
set in_table 0
set stream [open $build_dir/place_route.log]
set route_log [read $stream]
close $stream
foreach line [split $route_log "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  }
  if {$in_table && [regexp {^(M[0-9]|Total)\s} $line]} {
    lappend congestion $line
  }
  if {$in_table && [string match Total* $line]} {
    break
  }
}

set summary [open $build_dir/place.rpt w]
puts $summary [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts $summary [format "utilization %.2f%%; cell area %+.1f%% over the scan netlist" $utilization \
  [expr {100.0 * ($cell_area / $scan_netlist_area - 1.0)}]]
if {[info exists spare_islands]} {
  puts $summary $spare_line
}
puts $summary "global route usage by layer (resource, demand, usage, overflow H / V / total)"
foreach line $congestion {
  puts $summary "  $line"
}
close $summary
report_worst_slack -max -digits 1 >> $build_dir/place.rpt
report_tns -max -digits 1 >> $build_dir/place.rpt
report_worst_slack -min -digits 1 >> $build_dir/place.rpt
report_checks -path_delay max -format end -group_path_count 1 -digits 1 >> $build_dir/place.rpt
print_file $build_dir/place.rpt
