source flow/common.tcl

set mode $::env(PORT_HOLD_MODE)
set output $::env(PORT_HOLD_REPORT)
set signoff_run $::env(PORT_HOLD_SIGNOFF)
set count [expr {[info exists ::env(PORT_HOLD_COUNT)] ? $::env(PORT_HOLD_COUNT) : 2000}]
if {[info exists ::env(PORT_HOLD_THREADS)]} {
  set_thread_count $::env(PORT_HOLD_THREADS)
}
set sdc [file join [file dirname $func_sdc] $mode.sdc]

# sign-off's parasitics, constraints as read and figures, for this mode at SS
set spef $signoff_run/parasitics/SS.spef
set signoff_sdc $signoff_run/timing/$mode/SS/effective.sdc
set signoff_figures $signoff_run/report.json
foreach file [list $build_dir/final.odb $sdc $spef $signoff_sdc $signoff_figures $signoff_run/layout/final.def] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
if {[catch {exec cmp -s $signoff_run/layout/final.def $build_dir/final.def}]} {
  fail "$signoff_run timed another layout than $build_dir/final.def"
}

# reference registers of the port budgets
# The constraints count port delays from the register nearest the mean clock
# arrival. Registers within a fraction of a picosecond of the mean differ by
# up to 5 ps in late arrival, and this session picks another one than
# sign-off does, which moves every port path. It takes sign-off's instead.
set references {}
set stream [open $signoff_sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      fail "$signoff_sdc gives $clock two reference registers"
    }
    dict set references $clock $pin
  }
}
close $stream

set references_taken 0
proc signoff_reference {clock} {
  if {![dict exists $::references $clock]} {
    error "sign-off's constraints give no reference register for $clock"
  }
  incr ::references_taken
  return [list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]]
}

# The constraints source sign-off's sdc.tcl, which defines at_mean_arrival
# anew each time, so the choice is replaced after every source.
proc take_signoff_references {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival ""
    interp alias {} ::at_mean_arrival {} signoff_reference
  }
}

read_libraries
read_db $build_dir/final.odb
if {[info exists ::env(PORT_HOLD_SETTINGS)] && $::env(PORT_HOLD_SETTINGS) ne ""} {
  source $::env(PORT_HOLD_SETTINGS)
}
read_spef $spef
set ::clock_tree_built 1
trace add execution source leave take_signoff_references
read_checked_sdc $sdc
trace remove execution source leave take_signoff_references
if {[dict size $references] > 0 && $references_taken == 0} {
  fail "$sdc took no reference register from sign-off's"
}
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

set stream [open $signoff_figures]
set figures [read $stream]
close $stream
if {![regexp "\"setup_slack_${mode}_SS_ns\": *(-?\[0-9.eE+-\]+)" $figures -> signoff_worst]} {
  fail "$signoff_figures has no setup slack of $mode at SS"
}

set lines [list "mode $mode, slow corner, setup, worst path to each endpoint"]
lappend lines "parasitics and reference registers of sign-off's run $signoff_run"
dict for {clock pin} $references {
  lappend lines "reference register of $clock $pin"
}
with_output_to_variable worst { report_worst_slack -max -digits 1 }
if {![regexp {worst slack(?: max)?\s+(-?[\d.]+)} $worst -> worst]} {
  fail "no worst slack reported: $worst"
}
lappend lines [format "worst setup slack of the mode %+.1f ps, sign-off's %+.1f ps" $worst [expr {1000 * $signoff_worst}]]
foreach group [split $::env(PORT_HOLD_GROUPS) ";"] {
  lassign [split $group =] label patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "$label: no port matches $patterns"
  }
  set ends [find_timing_paths -from $ports -path_delay max -group_path_count $count -endpoint_path_count 1]
  lappend lines [summary $label $ends]
}

# A decode into the named registers has no room for a hold buffer at 1 GHz,
# so its paths are listed apart.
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
