source flow/scenes.tcl

read_scene_checkpoint routed
set block [ord::get_db_block]

set ::clock_tree_built 1
read_repair_modes
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# slack that the round aims for; a test may ask for more
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco_setup_margin}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]

extracted_timing eco_before
report_scenes $build_dir/eco_before.rpt

# leakage recovery
# SLVT cells whose paths keep setup slack above the margin go to LVT, which
# has the same footprint and pins, so no wire moves. Swaps are taken in
# batches from the most slack down; a batch that brings the worst setup slack
# under the margin is undone and tried again in halves.
proc swap_batch {batch} {
  foreach swap $batch {
    lassign $swap slack name to
    replace_cell $name $to
  }
}

proc recover_leakage {margin} {
  set candidates {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
      continue
    }
    set from [[$inst getMaster] getName]
    set to [regsub {_SL$} $from {_L}]
    if {[[ord::get_db] findMaster $to] eq "NULL"} {
      continue
    }
    set clock_net 0
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {!$clock_net && $slack > $margin} {
      lappend candidates [list $slack [get_full_name $cell] $to $from]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "leakage recovery: [llength $candidates] SLVT cells with setup slack above $margin ps"

  set swapped 0
  set pending [list $candidates]
  set size 512
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    for {set start 0} {$start < [llength $group]} {incr start $size} {
      set batch [lrange $group $start [expr {$start + $size - 1}]]
      swap_batch $batch
      if {[worst_slack max] >= $margin} {
        incr swapped [llength $batch]
        continue
      }
      foreach swap $batch {
        lassign $swap slack name to from
        replace_cell $name $from
      }
      if {[llength $batch] > 8} {
        set half [expr {[llength $batch] / 2}]
        lappend pending [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]
      }
    }
    set size [expr {max(8, $size / 2)}]
  }
  puts [format "leakage recovery: %d cells to LVT, worst setup %.1f ps, hold %.1f ps" $swapped [worst_slack max] \
    [worst_slack min]]
}

if {[info exists eco_leakage_margin]} {
  recover_leakage $eco_leakage_margin
  report_scenes $build_dir/eco_recovered.rpt
}
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "no violations on the routed layout, nothing to change"
  write_checkpoint eco
  exit
}

# cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair
hold_port_nets
global_route -start_incremental
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
check_hold_area

# Only new and resized cells move: the rest are locked while the rows are
# legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# The wires of every net on a changed cell are taken up, so that the router
# lays them anew.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/eco_antenna.rpt
write_checkpoint eco

extracted_timing eco_after
report_scenes $build_dir/eco.rpt
if {$violations} {
  fail "the ECO's routing leaves $violations violations, see $build_dir/eco_drc.rpt"
}
