source flow/common.tcl
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model_file $::env(HANDOFF_MODEL)
set trace_file $::env(HANDOFF_TRACE)
set sdc_dir [file normalize [file dirname $func_sdc]]
set sdc [file join $sdc_dir $mode.sdc]

# one corner a session
# With several corners loaded, a model takes clock-to-output times from the
# wrong one.
set tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $tag] $lib]
}
read_db $build_dir/final.odb

# constraint trace
# Every constraint that a line of the project's SDC files gives is recorded
# with that line, for the hand-off constraints. Commands that the sign-off
# helper issues itself are not.
set traced {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_clock_groups set_case_analysis set_disable_timing set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_load set_driving_cell
  set_input_transition set_timing_derate set_max_transition set_max_capacitance set_max_fanout
}
set records {}
set derates {}

proc record_command {command arguments frame} {
  if {![dict exists $frame file] || [file dirname [file normalize [dict get $frame file]]] ne $::sdc_dir} {
    return
  }
  set record [dict create command $command file [file join [file dirname $::func_sdc] [file tail [dict get $frame file]]] \
    line [dict get $frame line] text [dict get $frame cmd]]
  if {$command in {set_input_delay set_output_delay}} {
    set side [expr {"-min" in $arguments ? "min" : "max"}]
    set value [lindex $arguments [expr {[lsearch $arguments -$side] + 1}]]
    set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
    set reference [expr {"-reference_pin" in $arguments ? [lindex $arguments [expr {[lsearch $arguments -reference_pin] + 1}]] : ""}]
    dict set record side $side
    dict set record value $value
    dict set record clock [get_name [get_clocks $clock]]
    dict set record reference $reference
  } elseif {$command in {set_max_delay set_min_delay}} {
    foreach word $arguments {
      if {[string is double -strict $word]} {
        dict set record value $word
        break
      }
    }
  }
  lappend ::records $record
}

# The model counts from the block's own ports: a driving cell on the clock
# port would be counted into every arc, so set_driving_cell is recorded and
# not applied. Derates are applied and kept for the model's delay arcs.
foreach command $traced {
  rename $command traced_$command
  if {$command eq "set_driving_cell"} {
    proc $command {args} {
      record_command set_driving_cell $args [info frame -1]
    }
  } elseif {$command eq "set_timing_derate"} {
    proc $command {args} {
      record_command set_timing_derate $args [info frame -1]
      lappend ::derates $args
      uplevel 1 [list traced_set_timing_derate {*}$args]
    }
  } else {
    proc $command {args} [string map [list COMMAND $command] {
      record_command COMMAND $args [info frame -1]
      uplevel 1 [list traced_COMMAND {*}$args]
    }]
  }
}

set ::clock_tree_built 1
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
source $sdc

foreach command $traced {
  rename $command ""
  rename traced_$command $command
}
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# reference registers' clock arrivals, early and late, on the extracted layout
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.eE\]+):(\[-0-9.eE\]+)" $text -> early late]} {
    fail "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

file mkdir [file dirname $trace_file]
set stream [open $trace_file.new w]
foreach record $records {
  set fields {}
  dict for {key value} $record {
    if {$key eq "reference"} {
      if {$value eq ""} {
        continue
      }
      lassign [clock_arrival $value [dict get $record clock]] early late
      lappend fields "\"reference\": [json_string [get_full_name $value]]" \
        "\"early\": $early" "\"late\": $late"
    } elseif {$key in {line value}} {
      lappend fields "\"$key\": $value"
    } else {
      lappend fields "\"$key\": [json_string $value]"
    }
  }
  puts $stream "{[join $fields {, }]}"
}
close $stream

# global derates, early and late
# Derates on single cells or nets (the memory macros) are not carried over
# into the delay arcs: a clock-to-output path through such a cell would read
# optimistic, which the model check finds.
set factors {early 1.0 late 1.0}
set object_derates 0
foreach arguments $derates {
  set value ""
  set sides {}
  set kinds {}
  set objects 0
  foreach word $arguments {
    if {$word in {-early -late}} {
      lappend sides [string range $word 1 end]
    } elseif {[string is double -strict $word]} {
      set value $word
    } elseif {[string index $word 0] eq "-"} {
      lappend kinds $word
    } else {
      set objects 1
    }
  }
  if {$objects} {
    incr object_derates
    continue
  }
  if {$kinds eq "-cell_check"} {
    continue
  }
  if {[llength $kinds] && [lsort $kinds] ne {-cell_delay -net_delay}} {
    fail "set_timing_derate $arguments: a delay arc takes one factor a side, for cells and wires alike"
  }
  if {![llength $sides]} {
    set sides {early late}
  }
  foreach side $sides {
    dict set factors $side $value
  }
}

# model, with its first line saying what made it
# The writer derates the setup and hold arcs itself and leaves every delay
# arc nominal, so the clock-to-output and clock tree arcs are scaled below by
# the same derates. The writer puts the early times of an arc in the group
# with an sdf_cond, and the late ones in the group without.
write_timing_model -library_name ${design}_${mode}_$corner $model_file.raw
set input [open $model_file.raw]
set lines [split [read $input] "\n"]
close $input
if {![string match "/\\**" [lindex $lines 0]]} {
  fail "$model_file.raw does not begin with a comment line"
}
if {[lsearch -glob $lines "*Early times stand in the groups with an sdf_cond*"] < 0} {
  fail "$model_file.raw does not say where its early times stand"
}

proc scale_tables {group factor} {
  set table ""
  set scaled {}
  foreach line $group {
    if {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> name]} {
      set table $name
    } elseif {[string trim $line] eq "\}"} {
      set table ""
    }
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set numbers [join [lmap number [split $numbers ,] {format %.2f [expr {$number * $factor}]}] ,]
      set line $head$numbers$tail
    }
    lappend scaled $line
  }
  return $scaled
}

set output_lines [list "/* generated by make handoff (flow/handoff_model_eco1.tcl): mode $mode, corner [string toupper $corner], from the routed layout, with the sign-off derates in every arc */"]
set group {}
set depth 0
set delay_arcs 0
foreach line [lrange $lines 1 end] {
  if {!$depth && ![regexp {^\s*timing\(\)\s*\{} $line]} {
    lappend output_lines $line
    continue
  }
  lappend group $line
  incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
  incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
  if {$depth} {
    continue
  }
  if {[lsearch -glob $group "*cell_rise(*"] >= 0 || [lsearch -glob $group "*cell_fall(*"] >= 0} {
    set early [expr {[lsearch -glob $group "*sdf_cond*"] >= 0 || [lsearch -glob $group "*min_clock_tree_path*"] >= 0}]
    set group [scale_tables $group [dict get $factors [expr {$early ? "early" : "late"}]]]
    incr delay_arcs
  }
  lappend output_lines {*}$group
  set group {}
}
if {$depth} {
  fail "$model_file.raw ends inside a timing group"
}
set output [open $model_file.new w]
puts -nonewline $output [join $output_lines "\n"]
close $output
file delete $model_file.raw
file rename -force $trace_file.new $trace_file
file rename -force $model_file.new $model_file
puts "model: $model_file, [llength $records] constraints traced, $delay_arcs delay arcs derated by\
  [dict get $factors early] early and [dict get $factors late] late, $object_derates derates on single objects left to the check"
