source flow/settings.tcl
set_thread_count $threads

set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/final.def"}]
set output [expr {[info exists ::env(CLOCK_FILE)] ? $::env(CLOCK_FILE) : "$build_dir/clock_report.txt"}]
# placement (estimates with clock wires on M5, as the tree was built), extract, or a SPEF file
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extract"}]
set clocks {core_clk reg_clk tck}
# the sign-off limit on clock-pin slew at the typical corner
set typical_slew_limit 60.0
# spread of register latencies: 5% of the core clock's period, which sign-off
# allows registers on port paths around their mean
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 55.0}]

proc fail {message} {
  puts "Error: $message"
  exit 1
}

if {![file exists $def]} {
  fail "no layout $def"
}

# corners, each from its own libraries
set corners {slow _SS_ typical _TT_ fast _FF_}
foreach {corner tag} $corners {
  set libs_$corner [lmap lib $slow_libs {string map [list _SS_ $tag] $lib}]
  foreach lib [set libs_$corner] {
    read_liberty $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach {corner tag} $corners {
  define_scene $corner -mode func -liberty [set libs_$corner]
}
source $platform_dir/setRC.tcl
switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extract {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join [file dirname $output] clock_report.spef]
    write_spef $spef
    foreach {corner tag} $corners {
      read_spef -corner $corner $spef
    }
  }
  default {
    foreach {corner tag} $corners {
      read_spef -corner $corner $parasitics
    }
  }
}

# latency of a clock edge at a pin: {early late} in ps
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc stats {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# worst setup skew between clock pins joined by a timed path, less uncertainty
proc path_skew {clock scene} {
  with_output_to_variable text [list report_clock_skew -clock $clock -scenes $scene -digits 3]
  set skew [lindex [regexp -inline {([-0-9.]+) setup skew} $text] 1]
  set uncertainty [lindex [regexp -inline {([-0-9.]+) clock uncertainty} $text] 1]
  if {$skew eq ""} {
    return 0.0
  }
  if {$uncertainty ne ""} {
    set skew [expr {$skew - $uncertainty}]
  }
  return $skew
}

# A clock gate's enable check compares a register's clock with the gate's,
# which sits high in the tree, so it is reported apart from the skew between
# registers. The enable checks are turned off for the second figure.
set gate_skew {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] ne ""} {
    foreach {scene tag} $corners {
      dict set gate_skew $clock $scene [path_skew $clock $scene]
    }
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [sta::db_to_sta_inst $inst]
  }
}
set gate_pins {}
foreach clock $clocks {
  dict set gate_pins $clock {}
}
foreach gate $gates {
  set pin [get_pins [get_full_name $gate]/CLK]
  foreach clock [get_property $pin clocks] {
    dict lappend gate_pins [get_full_name $clock] $pin
  }
}
if {[llength $gates]} {
  set_disable_timing -from CLK -to ENA $gates
  set_disable_timing -from CLK -to SE $gates
}

set errors {}
set lines {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    lappend errors "no clock $clock"
    continue
  }

  # a tree of buffers below the port
  set port [$block findBTerm $clock]
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend errors "$clock reaches [[$iterm getInst] getName] straight from its port, with no tree"
    }
  }

  set registers {}
  set macros_on_clock {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macros_on_clock $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    lappend errors "$clock reaches no register"
    continue
  }

  foreach {scene tag} $corners {
    set late {}
    set early {}
    set slews {}
    foreach pin $registers {
      set times [arrival $pin $clock $scene]
      if {$times eq ""} {
        continue
      }
      lappend early [lindex $times 0]
      lappend late [lindex $times 1]
    }
    set scene_object [lsearch -inline -exact -index 0 [lmap item [sta::scenes] {list [$item name] $item}] $scene]
    foreach pin [concat [all_registers -clock $clock -clock_pins] [dict get $gate_pins $clock]] {
      set vertex [lindex [$pin vertices] 0]
      lappend slews [$vertex slew_scenes_string rise [list [lindex $scene_object 1]] max 0 3]
    }
    if {![llength $late]} {
      lappend errors "$clock has no propagated arrival at its registers at $scene"
      continue
    }
    lassign [stats $late] count shortest mean longest
    set skew [expr {$longest - $shortest}]
    set slew [tcl::mathfunc::max {*}$slews]
    set path_skew [path_skew $clock $scene]
    set macro_text "-"
    if {[llength $macros_on_clock]} {
      set macro_late {}
      foreach pin $macros_on_clock {
        set times [arrival $pin $clock $scene]
        if {$times ne ""} {
          lappend macro_late [lindex $times 1]
        }
      }
      lassign [stats $macro_late] macro_count macro_first macro_mean macro_last
      set macro_text [format "%d at %.1f to %.1f" $macro_count $macro_first $macro_last]
    }
    lappend lines [format "%-8s %-7s %6d  %7.1f %7.1f %7.1f  %6.1f  %6.1f  %6.1f  %6.1f  %s" $clock $scene $count \
      $shortest $mean $longest $skew $path_skew [dict get $gate_skew $clock $scene] $slew $macro_text]
    if {$skew > $max_skew} {
      lappend errors [format "%s spreads %.1f ps over its registers at %s, over %.1f" $clock $skew $scene $max_skew]
    }
    if {$scene eq "typical" && $slew > $typical_slew_limit} {
      lappend errors [format "%s has a clock-pin slew of %.1f ps at typical, over %.1f" $clock $slew $typical_slew_limit]
    }
  }
}

set stream [open $output w]
puts $stream "# clock trees of $design from [file tail $def], parasitics: $parasitics; times in ps"
puts $stream "# first, mean, last: latency of the rising edge, late, at register clock pins"
puts $stream "# skew: last less first"
puts $stream "# path: the worst setup skew between the clock pins of two registers or SRAMs joined by"
puts $stream "#   a timed path, from report_clock_skew with derates and CRPR, without uncertainty;"
puts $stream "#   clock-gate enable checks are left out"
puts $stream "# gated: the same with clock-gate enable checks counted; a gate's clock pin sits high in"
puts $stream "#   the tree, so this shows how early the gates are clocked, not skew between registers"
puts $stream "# slew: the largest rising slew at the clock pins of registers, latches, clock gates and SRAMs"
puts $stream [format "%-8s %-7s %6s  %7s %7s %7s  %6s  %6s  %6s  %6s  %s" clock corner sinks first mean last skew "path" gated slew "SRAM clock pins"]
foreach line $lines {
  puts $stream $line
}
close $stream
puts [read [open $output]]

foreach error [lrange $errors 0 30] {
  puts "Error: $error"
}
if {[llength $errors]} {
  fail "[llength $errors] faults in the clock trees"
}
