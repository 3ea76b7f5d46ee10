source flow/common.tcl

read_checkpoint floorplan
read_checked_sdc $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# flops that stay plain
set excluded {}
foreach clock $scan_excluded_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set excluded [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set enable [$block findBTerm $scan_enable_port]
if {$enable eq "NULL"} {
  fail "no port $scan_enable_port"
}
set enable_net [$enable getNet]

set twin_of {}
foreach {plain scan} $scan_twins {
  dict set twin_of $plain $scan
}

# swap
# Each flop is rebuilt under its own name on the scan twin, with SE on the
# scan enable. Until the chains are stitched after global placement, SI takes
# the flop's own output, which gives the pin the short local load that a chain
# will give it and leaves no input floating.
set swapped 0
set kept 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(.*)$} [$master getName] -> function vt]} {
    continue
  }
  if {![dict exists $twin_of $function]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $excluded $name]} {
    incr kept
    continue
  }
  set twin_name "[dict get $twin_of $function]_ASAP7_75t_$vt"
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    fail "scan twin $twin_name is not in the libraries"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  if {![dict exists $nets QN]} {
    set loop [odb::dbNet_create $block "${name}_scan_hold"]
    [$scan_flop findITerm QN] connect $loop
    dict set nets QN $loop
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  dict incr counts "[$master getName] -> $twin_name"
  incr swapped
}

set report [open $build_dir/scan_swap.rpt w]
puts $report "swapped $swapped flops, kept $kept on [join $scan_excluded_clocks {, }]"
dict for {pair count} $counts {
  puts $report [format "%6d  %s" $count $pair]
}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match ICG* $master_name] || [string match SDF* $master_name]} {
    continue
  }
  if {[$master isSequential] && ![dict exists $excluded [$inst getName]]} {
    dict incr plain $master_name
  }
}
dict for {master_name count} $plain {
  puts $report [format "%6d  %s without a scan twin" $count $master_name]
}
close $report
print_file $build_dir/scan_swap.rpt

write_checkpoint scan
