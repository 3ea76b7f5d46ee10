source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}
set_thread_count $threads

set def [expr {[info exists ::env(CHAIN_DEF)] ? $::env(CHAIN_DEF) : "$build_dir/final.def"}]
set output [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build_dir/scan_chains.txt"}]
set chain_count 16
set chain_clocks {core_clk reg_clk}
set sync_first_stage {*stage1_q*}
set balance 0.01

proc fail {message} {
  puts "Error: $message"
  exit 1
}

if {![file exists $def]} {
  fail "no layout $def"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def
read_sdc $func_sdc
set block [ord::get_db_block]

# clock of every register, by the timing graph
set clock_of {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock_name -cells] {
    dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock_name
  }
}

proc kind {inst} {
  set name [[$inst getMaster] getName]
  foreach {pattern kind} {SDF* flop DLL* latch BUF* buffer HB* buffer INV* inverter} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# The next chain element after a net: a scan input, a lockup latch or a
# scan_out port, reached through buffers and inverters only.
proc next_elements {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      switch [kind $inst] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $inverted]
          }
        }
        latch {
          if {$pin eq "D"} {
            lappend found [list latch $inst $inverted]
          }
        }
        buffer {
          lappend pending [list [[$inst findITerm Y] getNet] $inverted]
        }
        inverter {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# trace each chain from its scan_in port
set errors {}
set chains {}
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    lappend errors "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set order {}
  set latches {}
  set inversions 0
  set ended 0
  while {!$ended} {
    if {$net eq "NULL"} {
      lappend errors "chain $index stops at an unconnected pin after [llength $order] flops"
      break
    }
    set next [next_elements $net]
    if {[llength $next] != 1} {
      lappend errors "chain $index has [llength $next] successors on net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$index\]"} {
          lappend errors "chain $index ends at [$object getName]"
        }
        set ended 1
      }
      latch {
        lappend latches [list [$object getName] [llength $order]]
        set net [output_net $object]
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          lappend errors "chain $index reaches $name a second time"
          break
        }
        dict set on_chain $name $index
        lappend order $name
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  lappend chains [list $index $order $latches [expr {$inversions % 2}]]
}

# crossings and lockup latches
set crossing_lines {}
foreach chain $chains {
  lassign $chain index order latches inverted
  set crossings 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set from [lindex $order [expr {$position - 1}]]
    set to [lindex $order $position]
    set from_clock [dict get $clock_of $from]
    set to_clock [dict get $clock_of $to]
    if {$from_clock eq $to_clock} {
      continue
    }
    incr crossings
    set latch ""
    foreach entry $latches {
      if {[lindex $entry 1] == $position} {
        set latch [lindex $entry 0]
      }
    }
    if {$latch eq ""} {
      lappend errors "chain $index passes from $from_clock to $to_clock after $from without a lockup latch"
      continue
    }
    set latch_clock [expr {[dict exists $clock_of $latch] ? [dict get $clock_of $latch] : "none"}]
    if {$latch_clock ne $from_clock} {
      lappend errors "lockup latch $latch of chain $index is clocked by $latch_clock, not $from_clock"
    }
    lappend crossing_lines [list $index $position $from_clock $to_clock $latch $from]
  }
  if {$crossings > 1} {
    lappend errors "chain $index crosses clock trees $crossings times"
  }
  foreach entry $latches {
    set position [lindex $entry 1]
    if {$position == 0 || $position == [llength $order]} {
      lappend errors "lockup latch [lindex $entry 0] of chain $index stands at an end of the chain"
    } elseif {[dict get $clock_of [lindex $order [expr {$position - 1}]]] eq [dict get $clock_of [lindex $order $position]]} {
      lappend errors "lockup latch [lindex $entry 0] of chain $index stands inside one clock tree"
    }
  }
  if {[llength $order] && [string match $sync_first_stage [lindex $order end]]} {
    lappend errors "chain $index ends on the synchronizer stage [lindex $order end]"
  }
}

# lengths
set lengths [lmap chain $chains {llength [lindex $chain 1]}]
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || $longest - $shortest > $balance * $longest} {
    lappend errors "chain lengths run from $shortest to $longest, more than [expr {100 * $balance}]% apart"
  }
}

# scan enable reaches every chain flop upright
set enabled {}
set pending [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    switch [kind $inst] {
      buffer {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      }
      inverter {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
      flop {
        if {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
          dict set enabled [$inst getName] 1
        }
      }
    }
  }
}
dict for {name index} $on_chain {
  if {![dict exists $enabled $name]} {
    lappend errors "$name on chain $index does not take $scan_enable_port on SE"
  }
}

# flops off the chains
set off_chain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[dict exists $on_chain $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
  set master [[$inst getMaster] getName]
  if {[llength [lsort -unique $clocks]] == 1 && [lindex $clocks 0] ni $chain_clocks} {
    set reason "clocked by [lindex $clocks 0], which the chains leave out: the TAP keeps the asynchronous TRST of IEEE 1149.1, which no scan flop has"
  } elseif {[info exists spare_pattern] && [string match $spare_pattern $name]} {
    set reason "spare flop with its inputs tied, kept off the chains for metal-only changes"
  } elseif {![string match SDF* $master]} {
    set reason "$master has no scan input"
    lappend errors "$name on $clocks is not on a chain: $reason"
  } else {
    set reason "not stitched"
    lappend errors "$name on $clocks is not on a chain"
  }
  lappend off_chain [list $name $clocks $reason]
}

# hand-off file
set stream [open $output w]
puts $stream "# scan chains of $design, traced from [file tail $def]"
puts $stream "# Shift with scan_en 1 and test_mode 1, core_clk and reg_clk in phase. A chain's"
puts $stream "# scan_out shows its scan_in after length shift cycles, complemented where"
puts $stream "# inverted is 1. Order lists the flops from scan_in to scan_out."
puts $stream ""
puts $stream "chain\tscan_in\tscan_out\tlength\tinverted\tfirst clock\tlast clock"
foreach chain $chains {
  lassign $chain index order latches inverted
  set first [expr {[llength $order] ? [dict get $clock_of [lindex $order 0]] : "-"}]
  set last [expr {[llength $order] ? [dict get $clock_of [lindex $order end]] : "-"}]
  puts $stream "$index\tscan_in\[$index\]\tscan_out\[$index\]\t[llength $order]\t$inverted\t$first\t$last"
}
puts $stream ""
puts $stream "crossing\tchain\tafter position\tfrom\tto\tlockup latch\tafter flop"
foreach line $crossing_lines {
  lassign $line index position from to latch flop
  puts $stream "crossing\t$index\t$position\t$from\t$to\t$latch\t[string map {\\ {}} $flop]"
}
puts $stream ""
puts $stream "off chain\tflop\tclock\treason"
foreach line $off_chain {
  lassign $line name clocks reason
  puts $stream "off chain\t[string map {\\ {}} $name]\t$clocks\t$reason"
}
puts $stream ""
puts $stream "order\tchain\tposition\tflop\tclock"
foreach chain $chains {
  lassign $chain index order
  set position 0
  foreach name $order {
    incr position
    puts $stream "order\t$index\t$position\t[string map {\\ {}} $name]\t[dict get $clock_of $name]"
  }
}
close $stream

puts "chains: [join $lengths { }] flops; [llength $crossing_lines] crossings; [llength $off_chain] flops off the chains"
foreach error [lrange $errors 0 30] {
  puts "Error: $error"
}
if {[llength $errors]} {
  fail "[llength $errors] faults in the scan chains, see $output"
}
puts "wrote $output"
