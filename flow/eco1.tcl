source flow/scenes.tcl
set_thread_count 8

# start: release 1.0 after its own timing ECO and before fill
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

set ::clock_tree_built 1
read_repair_modes
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
extracted_timing eco1_before
report_scenes $build_dir/eco1_before.rpt


global_route -start_incremental
set eco_scan_flops 1
source flow/eco1_patch.tcl

# placement beside the connected cells
# Each new cell starts at the mean of the cells it shares a net with, the
# unchanged ones first, then the new ones as they find places.
set position {}
set clock_nets {}
foreach inst $eco_new_cells {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 40} {
        set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $position $name]} {
          set place [dict get $position $name]
          if {$place eq ""} {
            continue
          }
        } else {
          set place [center $neighbour]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $eco_new_cells {
  set place [dict get $position [$inst getName]]
  if {$place eq ""} {
    fail "new cell [$inst getName] shares no net with a placed cell"
  }
  lassign $place x y
  set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only new cells move: the rest are locked while the rows are legalized.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set new_names {}
foreach inst $eco_new_cells {
  dict set new_names [$inst getName] 1
}
legalize

# clocks of the new flops
# Each takes the leaf net of the nearest flop whose clock comes from core_clk
# through tree buffers alone, with no clock gate, so that no tree buffer is
# added. A leaf takes at most three new sinks.
set ungated {}
proc ungated_core_clock {net} {
  set seen 0
  set start [$net getName]
  if {[dict exists $::ungated $start]} {
    return [dict get $::ungated $start]
  }
  set result 0
  while {$seen < 40} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        set result 1
      }
    }
    if {$result} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} {
      break
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  dict set ::ungated $start $result
  return $result
}

set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![ungated_core_clock $clock_net]} {
    continue
  }
  lappend leaves [list {*}[center $inst] $clock_net [[$inst findITerm SE] getNet]]
}
if {![llength $leaves]} {
  fail "no flop on an ungated core_clk leaf"
}
set added_sinks {}
set sink_report {}
foreach inst $new_flops {
  lassign [center $inst] x y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y clock_net enable_net
    if {[dict exists $added_sinks [$clock_net getName]] && [dict get $added_sinks [$clock_net getName]] >= 3} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  lassign $best leaf_x leaf_y clock_net enable_net
  connect $inst CLK $clock_net
  connect $inst SE $enable_net
  dict incr added_sinks [$clock_net getName]
  lappend sink_report "[$inst getName] [$clock_net getName]"
}

# chains as the layout has them, from each scan input
# The next element is a scan input, a lockup latch or a scan_out port,
# reached through buffers and inverters only.
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $name]} {
        lappend found [list flop $inst $iterm]
      } elseif {$pin eq "D" && [string match DLL* $name]} {
        lappend found [list latch $inst $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} $name]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

set chains {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [scan_successor $net]
    if {$next eq ""} {
      fail "chain $index stops at net [$net getName]"
    }
    lassign $next kind object iterm
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "flop"} {
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      lappend flops $object
      set net [[$object findITerm Q] getNet]
    }
  }
  lappend chains $flops
}

# stitching
# The new flops go to the shortest chains, one at a time, so that the
# sixteen stay within one flop of each other. Within a chain they follow the
# core_clk flop nearest to them whose successor is a scan flop too, and which
# is not a synchronizer's first stage.
set lengths {}
foreach flops $chains {
  set count 0
  foreach inst $flops {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  lappend lengths $count
}
set share {}
for {set index 0} {$index < 16} {incr index} {
  lappend share {}
}
set flops_by_x [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $new_flops]
foreach inst $flops_by_x {
  set shortest 0
  for {set index 1} {$index < 16} {incr index} {
    if {[lindex $lengths $index] + [llength [lindex $share $index]] < [lindex $lengths $shortest] + [llength [lindex $share $shortest]]} {
      set shortest $index
    }
  }
  lset share $shortest [concat [lindex $share $shortest] [list $inst]]
}
set stitch_report {}
proc scan_buffer {name input beside} {
  set inst [odb::dbInst_create [ord::get_db_block] [master BUFx2_ASAP7_75t_R] $name]
  lappend ::eco_new_cells $inst
  dict set ::new_names $name 1
  lassign [center $beside] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  connect $inst A $input
  set output [net_named "${name}_out"]
  connect $inst Y $output
  return $output
}
for {set index 0} {$index < 16} {incr index} {
  set group [lindex $share $index]
  if {![llength $group]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {$sum_x / [llength $group]}]
  set group_y [expr {$sum_y / [llength $group]}]
  set flops [lindex $chains $index]
  set anchor {}
  set best_distance 1e30
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set inst [lindex $flops $position]
    set following [lindex $flops [expr {$position + 1}]]
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match SDF* [[$following getMaster] getName]]} {
      continue
    }
    if {[string match *stage1_q* [$inst getName]]} {
      continue
    }
    if {![ungated_core_clock [[$inst findITerm CLK] getNet]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set anchor [list $inst $following]
    }
  }
  if {$anchor eq ""} {
    fail "chain $index has no place for new flops"
  }
  lassign $anchor previous following
  set previous_net [[$previous findITerm QN] getNet]
  set ordered [lsort -command [list apply {{x0 y0 a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {(abs($ax - $x0) + abs($ay - $y0)) > (abs($bx - $x0) + abs($by - $y0)) ? 1 : -1}
  }} {*}[center $previous]] $group]
  # A buffer at each end of the detour keeps its wire off the functional
  # outputs of the flops on either side.
  set net [scan_buffer "${eco_prefix}scan_in$index" $previous_net $previous]
  foreach inst $ordered {
    connect $inst SI $net
    set net [[$inst findITerm QN] getNet]
  }
  set net [scan_buffer "${eco_prefix}scan_out$index" $net [lindex $ordered end]]
  set old_scan_net [[$following findITerm SI] getNet]
  connect $following SI $net
  sweep [list $old_scan_net]
  lappend stitch_report "chain $index: [llength $ordered] new flops after [$previous getName], before [$following getName]"
}

legalize

# routing of every net whose pins changed
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

global_connect
check_supply_pins
detailed_route -output_drc $build_dir/eco1_drc.rpt -verbose 1
write_db $build_dir/eco1_routed.odb
extracted_timing eco1_routed
report_scenes $build_dir/eco1_routed.rpt

# The setup margin is release 1.0's worst slack in this flow, rounded down,
# so that only paths that the patch made or slowed are repaired.
set eco1_setup_margin 30
set eco1_hold_margin $eco_hold_margin

# repair to the start's margins, on extracted wires, so that only what the
# patch made is below them, and of the new nets' slews and loads
set repaired {}
set setup [worst_slack max]
set hold [worst_slack min]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
# Cells of the start keep their size and place: repair works on the new
# cells and adds buffers.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells ${eco_prefix}*]
global_route -start_incremental
repair_design
if {$setup < $eco1_setup_margin} {
  repair_timing -setup -setup_margin $eco1_setup_margin
}
unset_dont_touch [get_cells *]

# Hold is mended at the failing endpoints alone, with a buffer before each
# pin for every 10 ps that it lacks: repair_timing -hold on the whole block
# answered 15 failing endpoints with 1,365 buffers.
set hold_count 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -scene $scene -path_delay min -slack_max $eco1_hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $pins $name] || [dict get $pins $name] > $slack} {
        dict set pins $name $slack
      }
    }
  }
  if {![dict size $pins]} {
    break
  }
  dict for {name slack} $pins {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    set location [center [$block findInst $inst]]
    set steps [expr {max(1, int(ceil(($eco1_hold_margin - $slack) / 10.0)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name ${eco_prefix}hold -net_name ${eco_prefix}hold_net]
      incr hold_count
    }
  }
  puts "eco1: hold round $round, [dict size $pins] endpoints, $hold_count buffers in all"
}
check_hold_area
# Cells and nets that repair adds take the prefix too, so that no name of
# the patch meets one of release 1.0.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match "${eco_prefix}*" $name]} {
      $inst rename "${eco_prefix}$name"
    }
    set name [$inst getName]
    lappend repaired $inst
    dict set new_names $name 1
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    dict set new_names $name 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]] && ![string match "${eco_prefix}*" [$net getName]]} {
    $net rename "${eco_prefix}[$net getName]"
  }
}
legalize
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $build_dir/eco1_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/eco1_antenna.rpt
write_checkpoint eco

extracted_timing eco1_after
report_scenes $build_dir/eco1.rpt

# record of the change
set stream [open $build_dir/eco1_changes.rpt w]
puts $stream "changed points: $changed_count"
puts $stream "cells added by the patch: [llength $eco_new_cells]"
puts $stream "cells added or resized by repair: [llength $repaired]"
puts $stream "cells removed: [llength $removed]"
puts $stream "cells in the changed points' cones in the start layout: [llength $cone]"
puts $stream "nets routed again: [dict size $touched]"
foreach line $stitch_report {
  puts $stream $line
}
foreach item $removed {
  puts $stream "removed [lindex $item 0] [lindex $item 1]"
}
foreach line $sink_report {
  puts $stream "sink $line"
}
foreach inst $repaired {
  puts $stream "repair [$inst getName] [[$inst getMaster] getName]"
}
close $stream

if {$violations} {
  fail "the ECO's routing leaves $violations violations, see $build_dir/eco1_drc.rpt"
}
