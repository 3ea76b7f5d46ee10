source flow/scenes.tcl
set_thread_count 8

# The ECO stage repairs the new nets before its hold buffers are legalized
# and routed, and a new gate's net can come out of that with its slew over
# the limit (1.1.1: an AND3x1 into 24 loads). Where the final wires show
# one, the new cells are repaired with a margin and their nets routed again.
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $build_dir/eco.odb
set stage $::env(ECO_NAME)
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_repair_modes
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
extracted_timing ${stage}_slew_before
set violations_before [sta::max_slew_violation_count]
puts "$stage: $violations_before pins over their slew limit on the final wires"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells ${prefix}*]
global_route -start_incremental
repair_design -slew_margin 10
unset_dont_touch [get_cells *]

# new and resized cells take the prefix and are the only ones to move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match "${prefix}*" $name]} {
      $inst rename "${prefix}$name"
    }
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]] && ![string match "${prefix}*" [$net getName]]} {
    $net rename "${prefix}[$net getName]"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "${prefix}*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $build_dir/${stage}_slew_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_checkpoint eco

extracted_timing ${stage}_slew_after
report_scenes $build_dir/${stage}_slew.rpt
set violations_after [sta::max_slew_violation_count]

# record of the change, beside the ECO stage's
set stream [open $build_dir/${stage}_slew_changes.rpt w]
puts $stream "pins over their slew limit: $violations_before before, $violations_after after"
puts $stream "cells added or resized: [llength $changed]"
puts $stream "nets routed again: [dict size $touched]"
foreach inst $changed {
  puts $stream "repair [$inst getName] [[$inst getMaster] getName]"
}
close $stream
puts "$stage: slew repair changed [llength $changed] cells, $violations_after pins over after"

if {$violations} {
  fail "the routing leaves $violations violations, see $build_dir/${stage}_slew_drc.rpt"
}
if {$violations_after} {
  fail "$violations_after pins are still over their slew limit"
}
