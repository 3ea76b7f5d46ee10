source flow/common.tcl

# Late core_clk arrival at every register and SRAM clock pin of the final
# layout, at SS with sign-off's parasitics, grouped by the clock gate nearest
# above each pin (or by the ungated tree). It shows which branches set the
# tree's first and last arrivals. For each port named in CLOCK_BRANCH_PORTS,
# the hold paths from that port to each register it reaches, with the
# register's clock arrival: a timing model keeps one hold arc a port, which
# pairs the port's fastest path with its latest register.

set output $::env(CLOCK_BRANCH_REPORT)
set signoff_run $::env(CLOCK_BRANCH_SIGNOFF)
set ports [expr {[info exists ::env(CLOCK_BRANCH_PORTS)] ? $::env(CLOCK_BRANCH_PORTS) : ""}]
if {[info exists ::env(CLOCK_BRANCH_THREADS)]} {
  set_thread_count $::env(CLOCK_BRANCH_THREADS)
}
set clock_name core_clk
set sdc [file join [file dirname $func_sdc] func.sdc]
set spef $signoff_run/parasitics/SS.spef
foreach file [list $build_dir/final.odb $sdc $spef $signoff_run/layout/final.def] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
if {[catch {exec cmp -s $signoff_run/layout/final.def $build_dir/final.def}]} {
  fail "$signoff_run timed another layout than $build_dir/final.def"
}

read_libraries
read_db $build_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

# the nearest clock gate above an instance's clock pin, by the netlist
set gate_of_net {}
proc gate_above {iterm} {
  set net [$iterm getNet]
  set seen 0
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::gate_of_net $name]} {
      return [dict get $::gate_of_net $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set gate "(root)"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate "[$inst getName] ($master)"
      break
    }
    # a buffer or inverter of the tree: go on from its one signal input
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
    if {[incr seen] > 64} {
      fail "no clock gate or root above [$iterm getName] within 64 stages"
    }
  }
  if {$net eq "NULL"} {
    set gate "(root)"
  }
  dict set ::gate_of_net [[$iterm getNet] getName] $gate
  return $gate
}

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.eE\]+):(\[-0-9.eE\]+)" $text -> early late]} {
    fail "no rising $::clock_name arrival at [get_full_name $pin]: $text"
  }
  return $late
}

set groups {}
set sink_list {}
set sinks 0
foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "is_clock == 1 && direction == input"] {
  set clocks [get_property $pin clocks]
  if {[lsearch [lmap c $clocks {get_name $c}] $clock_name] < 0} {
    continue
  }
  set cell [get_property $pin lib_pin_name]
  set inst_name [get_full_name [get_property $pin instance]]
  set master [get_property [get_property $pin instance] ref_name]
  # clock gates are not sinks: their outputs' registers are
  if {[string match ICG* $master]} {
    continue
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name in the layout"
  }
  set iterm [$inst findITerm $cell]
  set gate [gate_above $iterm]
  # SRAM clock pins apart from the registers of the same branch
  if {[string match fakeram* $master]} {
    append gate " SRAM"
  }
  set late [late_arrival $pin]
  dict lappend groups $gate $late
  lappend sink_list [list $late $inst_name $gate]
  incr sinks
}
if {$sinks == 0} {
  fail "no $clock_name clock pins found"
}

set all {}
set rows {}
dict for {gate values} $groups {
  set values [lsort -real $values]
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list $gate [llength $values] [lindex $values 0] $mean [lindex $values end]]
}
set all [lsort -real $all]

set stream [open $output.new w]
puts $stream "# late $clock_name arrival (ps) at register and SRAM clock pins, SS, sign-off's parasitics of [file tail $signoff_run]"
puts $stream "# made by scripts/clock_branches.tcl from [file tail $build_dir]/final.odb"
puts $stream [format "sinks %d, first %.1f, last %.1f, spread %.1f ps, %d branches (nearest clock gate above, or the root's)" \
  $sinks [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] [llength $rows]]
puts $stream ""
puts $stream [format "%-60s %6s %8s %8s %8s" branch sinks first mean last]
foreach row [lsort -real -index 3 $rows] {
  puts $stream [format "%-60s %6d %8.1f %8.1f %8.1f" {*}$row]
}

# the earliest and latest registers, and the spread of registers alone
set registers [lsort -real -index 0 [lsearch -all -inline -not -glob -index 2 $sink_list "* SRAM"]]
puts $stream ""
puts $stream [format "registers alone: %d, first %.1f, last %.1f, spread %.1f ps" [llength $registers] \
  [lindex $registers 0 0] [lindex $registers end 0] [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]]
set count [llength $registers]
set marks {}
foreach fraction {0.001 0.01 0.05 0.5 0.95 0.99 0.999} {
  set index [expr {min($count - 1, int($fraction * $count))}]
  lappend marks [format "%s%% %.1f" [expr {$fraction * 100}] [lindex $registers $index 0]]
}
puts $stream "registers by share of the count: [join $marks {, }]"
puts $stream "earliest registers"
foreach sink [lrange $registers 0 9] {
  puts $stream [format "  %8.1f  %-50s %s" {*}$sink]
}
puts $stream "latest registers"
foreach sink [lrange $registers end-9 end] {
  puts $stream [format "  %8.1f  %-50s %s" {*}$sink]
}

# hold from named ports: each register's fastest path and its clock
foreach port $ports {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    fail "no hold path from $port"
  }
  puts $stream ""
  puts $stream "hold paths from $port, one a register, by slack: slack, data arrival, required (clock arrival, hold and uncertainty), register"
  set worst_required ""
  set worst_slack ""
  foreach end $ends {
    set slack [expr {[get_property $end slack] * 1.0}]
    set pin [get_full_name [get_property $end endpoint]]
    with_output_to_variable text [list report_checks -path_delay min -from [get_ports $port] -to [get_pins $pin] -format end -digits 4]
    if {![regexp {\n\s*\S+ \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s} $text -> required arrival reported]} {
      fail "no end line for $port to $pin: $text"
    }
    puts $stream [format "  %8.2f %8.2f %8.2f  %s" $slack $arrival $required $pin]
    if {$worst_required eq "" || $required > $worst_required} {
      set worst_required $required
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
    lappend arrivals $arrival
  }
  set fastest [tcl::mathfunc::min {*}$arrivals]
  puts $stream [format "  worst slack %.2f ps; fastest arrival %.2f against latest required %.2f gives %.2f ps, %.2f ps below" \
    $worst_slack $fastest $worst_required [expr {$fastest - $worst_required}] [expr {$worst_slack - ($fastest - $worst_required)}]]
  unset arrivals
}
close $stream
file rename -force $output.new $output
puts "clock branches: $sinks sinks, [llength $rows] branches, see $output"
