source flow/common.tcl

# Repairs after the tree see the slow and the fast corner at once, in the
# modes named below. Each mode's constraints lie beside those of the
# functional mode, and the macros' typical views serve both corners.
set repair_modes {func shift}
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

proc read_scene_checkpoint {name} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $::build_dir/$name.odb
}

set timed_modes {}
proc read_mode {mode} {
  set_mode $mode
  if {$mode eq "func"} {
    read_checked_sdc $::func_sdc
  } else {
    read_checked_sdc [file join [file dirname $::func_sdc] $mode.sdc]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$mode ni $::timed_modes} {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    lappend ::timed_modes $mode
  }
}

proc read_repair_modes {} {
  foreach mode $::repair_modes {
    read_mode $mode
  }
  set_mode [lindex $::repair_modes 0]
}

# hold buffers are those that hold repair names hold<N>
proc hold_buffers {} {
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [list $count $hold_area $cell_area]
}

# hold repair stops short of the limit on hold buffers' share of the cell area
set hold_area_limit 8.0
proc check_hold_area {} {
  lassign [hold_buffers] count hold_area cell_area
  set share [expr {100 * $hold_area / $cell_area}]
  if {$share >= $::hold_area_limit} {
    fail [format "%d hold buffers take %.2f%% of the cell area, the limit is %.1f%%" $count $share $::hold_area_limit]
  }
}

proc report_scenes {path} {
  set stream [open $path w]
  foreach scene [sta::scenes] {
    puts $stream [format "%-12s setup wns %8.1f ps, tns %10.1f ps; hold wns %8.1f ps, tns %10.1f ps" [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lassign [hold_buffers] count hold_area cell_area
  puts $stream [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" $count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
  close $stream
  puts [read [open $path]]
}

proc worst_slack {side} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
  }
  return $worst
}

# timing on extracted wires, read for each scene
proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::build_dir/$name.spef
  }
}

# port nets held from repair
# Where a release's settings set hold_port_nets, the net from each signal pin
# to its port buffer is marked do-not-touch, so that setup repair after the
# tree keeps a buffer behind every pin, as the port budgets and sign-off's
# port buffer rule assume. The mark is stored in the database, so later
# stages keep it. Clock pins are left out.
proc hold_port_nets {} {
  if {![info exists ::hold_port_nets] || !$::hold_port_nets} {
    return
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "port nets: $held held from repair"
}
