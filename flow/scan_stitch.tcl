source flow/common.tcl

read_checkpoint placed
read_checked_sdc $func_sdc
set block [ord::get_db_block]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    fail "cell $name is not in the libraries"
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a spot just inside the core, beside a pin on any edge
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin 2.0
  set x [expr {min(max($x, [microns [$core xMin]] + $margin), [microns [$core xMax]] - $margin)}]
  set y [expr {min(max($y, [microns [$core yMin]] + $margin), [microns [$core yMax]] - $margin)}]
  return [list $x $y]
}

# chain settings
# Flops of the first clock lead each chain and those of the second trail it,
# so that a chain changes trees at most once, through one lockup latch.
set chain_count 16
set chain_clocks {core_clk reg_clk}
set lockup_cell DLLx1_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_R
set sync_first_stage {*stage1_q*}

# scan flops by clock
# Spare flops hold their inputs tied and stay off the chains.
set elements {}
set clock_of {}
set spares {}
foreach clock $chain_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[info exists spare_pattern] && [string match $spare_pattern $name]} {
      dict set spares $name $clock
      continue
    }
    if {[dict exists $clock_of $name]} {
      fail "scan flop $name is clocked by [dict get $clock_of $name] and $clock"
    }
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      fail "scan flop $name takes the falling edge, which the chains do not order for"
    }
    dict set clock_of $name $clock
    lassign [center $inst] x y
    lappend elements [list $x $y $inst]
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[info exists spare_pattern] && [string match $spare_pattern [$inst getName]]} {
    if {[[$inst getMaster] isSequential] && ![dict exists $spares [$inst getName]]} {
      fail "spare flop [$inst getName] is on none of $chain_clocks"
    }
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
    puts "scan flop [$inst getName] is on none of $chain_clocks and stays off the chains"
    incr unclocked
  }
}
set total [llength $elements]
if {$total < $chain_count} {
  fail "$total scan flops for $chain_count chains"
}

# chains by location
# The core is cut into as many vertical stripes as chains, each holding a
# chain's share of the flops. A chain runs north through the west half of its
# stripe and back south through the east half, so that both of its ends lie
# near the south edge, where the scan ports are.
set elements [lsort -real -index 0 $elements]
set stripes {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend stripes [lrange $elements $start [expr {$start + $length - 1}]]
  incr start $length
}

# synchronizer first stages
# A first stage may feed nothing but its own second stage, so on a chain it
# stands right before that second stage, never at a chain's end or before a
# lockup latch. A first stage whose second stage fell into another stripe
# trades places with an ordinary flop of its clock there, which keeps every
# chain's length.
set stripe_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach element [lindex $stripes $chain] {
    dict set stripe_of [[lindex $element 2] getName] $chain
  }
}
set second_of {}
set seconds {}
foreach element $elements {
  set name [[lindex $element 2] getName]
  if {[string match $sync_first_stage $name]} {
    set second [string map {stage1_q stage2_q} $name]
    if {![dict exists $stripe_of $second]} {
      fail "first stage $name has no scan flop $second after it"
    }
    dict set second_of $name $second
    dict set seconds $second $name
  }
}

# moves the flop $name from its stripe into stripe $to, in trade for the
# first ordinary flop of its clock there; returns 0 where there is none
proc trade_into {name to avoid_seconds} {
  upvar #0 stripes stripes stripe_of stripe_of clock_of clock_of seconds seconds sync_first_stage sync_first_stage
  set from [dict get $stripe_of $name]
  set source [lindex $stripes $from]
  set own [lsearch -exact -index 2 $source [[ord::get_db_block] findInst $name]]
  set target [lindex $stripes $to]
  set second [string map {stage1_q stage2_q} $name]
  set partner -1
  for {set i 0} {$i < [llength $target]} {incr i} {
    set candidate_name [[lindex $target $i 2] getName]
    if {[dict get $clock_of $candidate_name] eq [dict get $clock_of $name]
        && ![string match $sync_first_stage $candidate_name] && $candidate_name ne $second
        && !($avoid_seconds && [dict exists $seconds $candidate_name])} {
      set partner $i
      break
    }
  }
  if {$partner < 0} {
    return 0
  }
  set element [lindex $source $own]
  set moved [lindex $target $partner]
  lset stripes $to $partner $element
  lset stripes $from $own $moved
  dict set stripe_of $name $to
  dict set stripe_of [[lindex $moved 2] getName] $from
  return 1
}

# The first pass moves each first stage into its second stage's stripe. A
# trade there may take a second stage whose first stage was settled before,
# so later passes trade no second stage away, and where the second stage's
# stripe has no flop to give, bring the second stage to its first. (Where the
# first pass settles every first stage, the second changes nothing.)
for {set pass 1} {1} {incr pass} {
  set traded 0
  foreach element $elements {
    set name [[lindex $element 2] getName]
    if {![dict exists $second_of $name]} {
      continue
    }
    set second [dict get $second_of $name]
    set from [dict get $stripe_of $name]
    set to [dict get $stripe_of $second]
    if {$from == $to} {
      continue
    }
    if {[trade_into $name $to [expr {$pass > 1}]]} {
      incr traded
    } elseif {$pass > 1 && [trade_into $second $from 1]} {
      incr traded
    } else {
      fail "no flop of [dict get $clock_of $name] in chain $to to trade with $name"
    }
  }
  if {!$traded} {
    break
  }
  if {$pass == 10} {
    fail "first stages still apart from their second stages after $pass passes"
  }
  puts "scan: pass $pass traded $traded first stages or their second stages between chains"
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lindex $stripes $chain]
  set length [llength $stripe]

  set half [expr {$length / 2}]
  set north [lsort -real -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
  set order {}
  foreach clock $chain_clocks {
    foreach element [concat $north $south] {
      set inst [lindex $element 2]
      if {[dict get $clock_of [$inst getName]] eq $clock} {
        lappend order $inst
      }
    }
  }

  # each first stage right before its second stage
  set firsts {}
  set plain {}
  foreach inst $order {
    if {[dict exists $second_of [$inst getName]]} {
      dict set firsts [dict get $second_of [$inst getName]] $inst
    } else {
      lappend plain $inst
    }
  }
  set order {}
  foreach inst $plain {
    if {[dict exists $firsts [$inst getName]]} {
      lappend order [dict get $firsts [$inst getName]]
    }
    lappend order $inst
  }
  if {[llength $order] != $length} {
    fail "chain $chain lost a first stage while ordering"
  }
  lappend chains [list [lindex [center [lindex $stripe 0 2]] 0] $order]
}

# chains to ports
# Stripes take the scan ports west to east, in the order of their scan_in pins.
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no port scan_in\[$index\] or scan_out\[$index\]"
  }
  lappend ports [list [lindex [pin_center $scan_in] 0] $index]
}
set ports [lsort -real -index 0 $ports]
set chains [lsort -real -index 0 $chains]

# drivers left without loads once scan_out leaves its tie
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# stitch
set report [open $build_dir/scan_stitch.rpt w]
set lockups 0
foreach port $ports chain $chains {
  set index [lindex $port 1]
  set order [lindex $chain 1]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  lassign [inside_core {*}[pin_center $scan_in]] x y
  set buffer [new_cell $port_buffer_cell scan_in_buffer_$index $x $y]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [new_net scan_chain${index}_in]
  [$buffer findITerm Y] connect $previous

  set previous_clock ""
  set crossings {}
  foreach inst $order {
    set clock [dict get $clock_of [$inst getName]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set source [lindex $order [expr {[lsearch -exact $order $inst] - 1}]]
      lassign [center $source] x y
      set latch [new_cell $lockup_cell scan_lockup_$index $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set previous [new_net scan_chain${index}_lockup]
      [$latch findITerm Q] connect $previous
      lappend crossings "$previous_clock to $clock after [$source getName]"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock
  }

  set tie [$scan_out getNet]
  $scan_out disconnect
  if {$tie ne "NULL"} {
    remove_dead_driver $tie
  }
  lassign [inside_core {*}[pin_center $scan_out]] x y
  set buffer [new_cell $port_buffer_cell scan_out_buffer_$index $x $y]
  [$buffer findITerm A] connect $previous
  set out_net [new_net scan_chain${index}_out]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net

  puts $report [format "chain %2d  %5d flops  %s" $index [llength $order] [join $crossings {, }]]
}
puts $report "lockup latches $lockups, scan flops on no chain clock $unclocked"
if {[info exists spare_pattern]} {
  puts $report "spare flops off the chains [dict size $spares]"
}

# scan enable tree
# The enable is rebuilt as a tree of clusters by location: each leaf buffer
# drives the nearby SE pins, and each upper buffer the nearby buffers below.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set sinks {}
set removed 0
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set function [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $function -> kind]} {
      set output [[$inst findITerm Y] getNet]
      set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend pending [list $output $flip]
      $iterm disconnect
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    if {$inverted} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] takes $scan_enable_port inverted"
    }
    $iterm disconnect
    lassign [center $inst] x y
    lappend sinks [list $x $y $iterm]
  }
  if {$net ne $enable_net} {
    odb::dbNet_destroy $net
  }
}

proc clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  set half [expr {round(double([llength $items]) * ($count / 2) / $count)}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

set enable_levels {
  {BUFx4_ASAP7_75t_R 24}
  {BUFx6f_ASAP7_75t_R 12}
  {BUFx6f_ASAP7_75t_R 12}
  {BUFx6f_ASAP7_75t_R 12}
}
set root_fanout 12
set level 0
set items $sinks
set enable_buffers 0
while {[llength $items] > $root_fanout} {
  if {$level >= [llength $enable_levels]} {
    fail "the scan enable tree needs more than [llength $enable_levels] levels"
  }
  lassign [lindex $enable_levels $level] cell fanout
  set next {}
  set number 0
  foreach cluster [clusters $items $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
    set buffer [new_cell $cell scan_enable_buffer_${level}_$number $x $y]
    set net [new_net scan_enable_${level}_$number]
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr number
    incr enable_buffers
  }
  set items $next
  incr level
}
lassign [inside_core {*}[pin_center [$block findBTerm $scan_enable_port]]] x y
set root [new_cell BUFx12f_ASAP7_75t_R scan_enable_root $x $y]
[$root findITerm A] connect $enable_net
set root_net [new_net scan_enable_trunk]
[$root findITerm Y] connect $root_net
foreach item $items {
  [lindex $item 2] connect $root_net
}
incr enable_buffers
puts $report "scan enable: [llength $sinks] pins, $enable_buffers buffers on [expr {$level + 1}] levels, $removed earlier buffers removed"
close $report
puts [read [open $build_dir/scan_stitch.rpt]]

# legal placement and repair of the new nets
global_connect
check_supply_pins
detailed_placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $build_dir/stitch_check.rpt

write_checkpoint stitched

# netlist for the equivalence check of the placed, stitched design
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build_dir/stitched.v
