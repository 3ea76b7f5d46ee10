source flow/scenes.tcl
set_thread_count 8

# start: the mended release after its own timing ECO and before fill
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(ECO_START)
set stage $::env(ECO_NAME)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

set ::clock_tree_built 1
read_repair_modes
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
extracted_timing ${stage}_before
report_scenes $build_dir/${stage}_before.rpt


global_route -start_incremental
set eco_scan_flops 1
source flow/eco1_patch.tcl
if {[llength $new_flops]} {
  fail "the plan adds [llength $new_flops] registers, and this stage clocks and stitches none"
}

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

# routing of every net whose pins changed
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

global_connect
check_supply_pins
detailed_route -output_drc $build_dir/${stage}_drc.rpt -verbose 1
write_db $build_dir/${stage}_routed.odb
extracted_timing ${stage}_routed
report_scenes $build_dir/${stage}_routed.rpt

# The setup margin is the start's worst slack in this flow, rounded down,
# so that only paths that the patch made or slowed are repaired.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $eco_hold_margin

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
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
unset_dont_touch [get_cells *]

# Hold is mended at the failing endpoints alone, with a buffer for every
# 10 ps that a path lacks: repair_timing -hold on the whole block answered 15
# failing endpoints with 1,365 buffers. The buffers go before the input pin
# nearest the endpoint on the fast path whose setup slack takes them (40 ps a
# buffer at SS, and the setup margin), so that a slow path into the same
# endpoint keeps its slack.
set hold_count 0
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -scene $scene -path_delay min -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $paths $name] || [lindex [dict get $paths $name] 0] > $slack} {
        dict set paths $name [list $slack $path]
      }
    }
  }
  if {![dict size $paths]} {
    break
  }
  set targets {}
  dict for {name item} $paths {
    lassign $item slack path
    set steps [expr {max(1, int(ceil(($hold_margin - $slack) / 10.0)))}]
    set needed [expr {$steps * 40.0 + $setup_margin}]
    set target $name
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
      }
      if {[get_property $pin slack_max] >= $needed} {
        set target [get_full_name $pin]
        break
      }
    }
    if {![dict exists $targets $target] || [dict get $targets $target] < $steps} {
      dict set targets $target $steps
    }
  }
  dict for {name steps} $targets {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    set location [center [$block findInst $inst]]
    for {set step 0} {$step < $steps} {incr step} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name ${eco_prefix}hold -net_name ${eco_prefix}hold_net]
      incr hold_count
    }
    if {$name ni [dict keys $paths]} {
      puts "$stage: $steps hold buffers before $name"
    }
  }
  puts "$stage: hold round $round, [dict size $paths] endpoints, [dict size $targets] pins, $hold_count buffers in all"
}
check_hold_area
# Cells and nets that repair adds take the prefix too, so that no name of
# the patch meets one of the start.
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
detailed_route -output_drc $build_dir/${stage}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/${stage}_antenna.rpt
write_checkpoint eco

extracted_timing ${stage}_after
report_scenes $build_dir/${stage}.rpt

# record of the change
set stream [open $build_dir/${stage}_changes.rpt w]
puts $stream "changed points: $changed_count"
puts $stream "cells added by the patch: [llength $eco_new_cells]"
puts $stream "cells added or resized by repair: [llength $repaired]"
puts $stream "cells removed: [llength $removed]"
puts $stream "cells in the changed points' cones in the start layout: [llength $cone]"
puts $stream "nets routed again: [dict size $touched]"
foreach item $removed {
  puts $stream "removed [lindex $item 0] [lindex $item 1]"
}
foreach inst $repaired {
  puts $stream "repair [$inst getName] [[$inst getMaster] getName]"
}
close $stream

if {$violations} {
  fail "the ECO's routing leaves $violations violations, see $build_dir/${stage}_drc.rpt"
}
