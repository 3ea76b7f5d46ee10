source flow/settings.tcl

set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set figures_file $::env(CHECK_FIGURES)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

if {![file exists $sdc]} {
  fail "no constraints $sdc"
}

# worst slack at every port, the clock ports aside
# Under the same constraints, a port's setup or hold slack differs between
# the netlist and the model exactly as its setup or hold time, or its
# clock-to-output delay, does.
proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack eq "INF" || abs($slack) > 1e20 || ($direction eq "input" && ![llength $loads])} {
        set slack none
      }
      dict set figures $name $side $slack
    }
    dict set figures $name direction $direction
  }
  return $figures
}

if {$role eq "netlist"} {
  set tag [dict get {ss _SS_ ff _FF_ tt _TT_} $corner]
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $tag] $lib]
  }
  read_verilog $build_dir/final.v
  link_design $design
  read_sdc $sdc
  read_spef $build_dir/final.spef
  set figures [port_figures]
  set stream [open $figures_file.new w]
  dict for {name values} $figures {
    puts $stream [list $name $values]
  }
  close $stream
  file rename -force $figures_file.new $figures_file
  puts "netlist: [dict size $figures] ports timed at [string toupper $corner]"
  exit 0
}

# the model in a wrapper of its own
set model $::env(CHECK_MODEL)
# A model may read pessimistic: it keeps one arc a port and clock edge, and
# so pairs a port's fastest path with its latest register and the reverse,
# which differ by the spread of the port registers' clock arrivals. It must
# not read optimistic beyond the tolerance.
set tolerance $::env(CHECK_TOLERANCE)
set pessimism $::env(CHECK_PESSIMISM)
set report_file $::env(CHECK_REPORT)
foreach path [list $model $figures_file $::env(CHECK_WRAPPER)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
read_liberty $model
set wrapper $::env(CHECK_WRAPPER)
read_verilog $wrapper
link_design ${design}_model_top
read_sdc $sdc
set model_figures [port_figures]

# Bounds that ignore clock latency cannot stand in a model, whose setup arcs
# count the block's clock latency in: the inputs that only such a bound
# times are listed apart and not compared.
set latency_free {}
set stream [open $sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_max_delay .*-ignore_clock_latency -from (\[get_ports .*\])\s*$} $line -> query]} {
    foreach port [subst $query] {
      lappend latency_free [get_full_name $port]
    }
  }
}
close $stream

# comparison
set stream [open $figures_file]
set netlist_figures {}
while {[gets $stream line] >= 0} {
  dict set netlist_figures {*}$line
}
close $stream

set labels {input,max setup input,min hold output,max {clock to output, max} output,min {clock to output, min}}
set rows {}
set apart {}
set faults {}
set worst 0.0
set compared 0
foreach name [lsort -dictionary [dict keys $netlist_figures]] {
  if {![dict exists $model_figures $name]} {
    lappend faults "$name: no such port on the model"
    continue
  }
  set direction [dict get $netlist_figures $name direction]
  foreach side {max min} {
    set netlist [dict get $netlist_figures $name $side]
    set modelled [dict get $model_figures $name $side]
    set label [dict get $labels $direction,$side]
    if {$netlist eq "none" && $modelled eq "none"} {
      continue
    }
    if {$side eq "max" && $name in $latency_free} {
      lappend apart [format "%-16s %-22s %10s %10s" $name "$label, latency-free" $netlist $modelled]
      continue
    }
    if {$netlist eq "none" || $modelled eq "none"} {
      lappend faults "$name $label: netlist $netlist, model $modelled"
      continue
    }
    set difference [expr {$modelled - $netlist}]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    lappend rows [format "%-16s %-22s %10.2f %10.2f %8.2f" $name $label $netlist $modelled $difference]
    if {$difference > $tolerance || $difference < -$pessimism} {
      lappend faults [format "%s %s: model slack %.2f ps, netlist %.2f ps, %+.2f ps" $name $label $modelled $netlist $difference]
    }
  }
}
foreach name [dict keys $model_figures] {
  if {![dict exists $netlist_figures $name]} {
    lappend faults "$name: on the model only"
  }
}

set stream [open $report_file.new w]
puts $stream "model [file tail $model] against the netlist at [string toupper $corner], constraints [file tail $sdc]"
puts $stream [format "%d figures compared, worst difference %+.2f ps (model slack less netlist slack), tolerance +%.1f and -%.1f ps, %d faults" $compared $worst $tolerance $pessimism [llength $faults]]
puts $stream ""
puts $stream [format "%-16s %-22s %10s %10s %8s" port figure netlist model diff]
puts $stream [join $rows "\n"]
puts $stream ""
puts $stream "not compared: bounds that ignore clock latency, which the model counts in"
puts $stream [join $apart "\n"]
close $stream
file rename -force $report_file.new $report_file

set optimism [tcl::mathfunc::max 0.0 {*}[lmap row $rows {lindex $row end}]]
puts [format "%s at %s: %d figures, most optimistic %+.2f ps, most pessimistic %+.2f ps, tolerance +%.1f and -%.1f ps, %d latency-free bounds not compared" [file tail $model] [string toupper $corner] $compared $optimism [tcl::mathfunc::min 0.0 {*}[lmap row $rows {lindex $row end}]] $tolerance $pessimism [llength $apart]]
# The pending list may hold a fault of a model as a miss that stands: a row
# whose key is CHECK_PENDING_KEY or lies under it (the release's key, the
# model's mode and corner, the port), then the fault in quotes as printed
# below, then the reason (scripts/own_pending.py). A listed fault is printed
# as MISS; a row whose fault no longer occurs fails, so that the list is kept
# true.
set listed {}
set listed_file ""
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set listed_file $::env(CHECK_PENDING)
  set listed_key $::env(CHECK_PENDING_KEY)
  if {![file exists $listed_file]} {
    fail "no file $listed_file"
  }
  set stream [open $listed_file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {$key ne $listed_key && [string first "$listed_key/" $key] != 0} {
      continue
    }
    if {![regexp {^(\S+)\s+"([^"]+)"\s+(.*\S)$} $line -> key listed_fault reason] || [llength [regexp -all -inline {\S+} $reason]] < 3} {
      fail "$listed_file:$number is not KEY \"FAULT\" REASON with a reason of three words or more"
    }
    dict set listed $listed_fault [list $key $reason]
  }
  close $stream
}
set unlisted {}
foreach fault $faults {
  if {[dict exists $listed $fault]} {
    lassign [dict get $listed $fault] key reason
    puts "MISS $key: \"$fault\"; [file tail $model] at [string toupper $corner]: $reason"
  } else {
    lappend unlisted $fault
  }
}
set stale {}
foreach fault [dict keys $listed] {
  if {$fault ni $faults} {
    lappend stale $fault
  }
}
foreach fault $stale {
  puts "Error: $listed_file lists a fault that no longer occurs: [lindex [dict get $listed $fault] 0]: $fault"
}
foreach fault [lrange $unlisted 0 20] {
  puts "Error: $fault"
}
if {[llength $unlisted]} {
  fail "[llength $unlisted] port figures of [file tail $model] differ from the netlist's, see $report_file"
}
if {[llength $stale]} {
  fail "[llength $stale] listed misses of [file tail $model] no longer occur; the list no longer holds"
}
if {[llength $faults]} {
  puts "[file tail $model] at [string toupper $corner]: [llength $faults] of [llength $faults] faults listed as misses"
}
