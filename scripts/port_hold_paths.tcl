# Hold buffers on the setup paths from input ports
# Times the final layout at the slow corner in one mode and lists, for each
# port group, the worst setup path to every endpoint that the group reaches,
# how many hold buffers (hold repair's hold<N> cells) each path carries, and
# the worst slack of the paths with and without them. Paths into a named
# register group are listed apart, since a decode there has no room for a
# hold buffer at 1 GHz.
# env: FLOW_BUILD, FLOW_SETTINGS, PORT_HOLD_MODE, PORT_HOLD_REPORT,
#      PORT_HOLD_GROUPS (name=port pattern list, ';'-separated),
#      PORT_HOLD_WATCH (name=from pattern=to pattern), PORT_HOLD_COUNT
source flow/common.tcl

set mode $::env(PORT_HOLD_MODE)
set output $::env(PORT_HOLD_REPORT)
set count [expr {[info exists ::env(PORT_HOLD_COUNT)] ? $::env(PORT_HOLD_COUNT) : 2000}]
set sdc [file join [file dirname $func_sdc] $mode.sdc]
set spef $build_dir/final.spef
foreach file [list $build_dir/final.odb $spef $sdc] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
read_libraries
read_db $build_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

proc hold_buffers {path_end} {
  set found 0
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_property [get_pins -quiet $pin] instance]
    if {$inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ne $last && [regexp {(^|/)hold\d+$} $name]} {
      incr found
    }
    set last $name
  }
  return $found
}

proc summary {label path_ends} {
  set paths 0
  set with 0
  set most 0
  set worst_with ""
  set worst_without ""
  set worst_with_end ""
  foreach path_end $path_ends {
    incr paths
    set slack [get_property $path_end slack]
    set buffers [hold_buffers $path_end]
    if {$buffers > 0} {
      incr with
      if {$buffers > $most} {
        set most $buffers
      }
      if {$worst_with eq "" || $slack < $worst_with} {
        set worst_with $slack
        set worst_with_end [get_full_name [get_property $path_end endpoint]]
      }
    } elseif {$worst_without eq "" || $slack < $worst_without} {
      set worst_without $slack
    }
  }
  if {$paths == 0} {
    fail "$label: no setup path found"
  }
  set line [format "%-12s %5d paths, %5d with hold buffers (at most %d)" $label $paths $with $most]
  if {$worst_with ne ""} {
    append line [format ", worst with them %+.1f ps at %s" $worst_with $worst_with_end]
  }
  if {$worst_without ne ""} {
    append line [format ", worst without %+.1f ps" $worst_without]
  }
  return $line
}

set lines [list "mode $mode, slow corner, setup, worst path to each endpoint"]
with_output_to_variable worst { report_worst_slack -max -digits 1 }
if {![regexp {worst slack(?: max)?\s+(-?[\d.]+)} $worst -> worst]} {
  fail "no worst slack reported: $worst"
}
lappend lines [format "worst setup slack of the mode %+.1f ps" $worst]
foreach group [split $::env(PORT_HOLD_GROUPS) ";"] {
  lassign [split $group =] label patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "$label: no port matches $patterns"
  }
  set ends [find_timing_paths -from $ports -path_delay max -group_path_count $count -endpoint_path_count 1]
  lappend lines [summary $label $ends]
}
if {[info exists ::env(PORT_HOLD_WATCH)] && $::env(PORT_HOLD_WATCH) ne ""} {
  lassign [split $::env(PORT_HOLD_WATCH) =] label from to
  set ports [get_ports -quiet $from]
  set pins [get_pins -quiet $to]
  if {[llength $ports] == 0 || [llength $pins] == 0} {
    fail "$label: no port matches $from or no pin matches $to"
  }
  set ends [find_timing_paths -from $ports -to $pins -path_delay max -group_path_count $count -endpoint_path_count 1]
  lappend lines [summary $label $ends]
}
set stream [open $output.new w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $output.new $output
puts [join $lines "\n"]
