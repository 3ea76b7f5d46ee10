source flow/scenes.tcl

read_scene_checkpoint stitched
set block [ord::get_db_block]

read_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# macro clocks
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins are taken off the net here and hung
# on the register tree's leaves once it is built. An SRAM behind a clock gate
# of its own keeps its pin on the gate, and the gate's clock pin is taken off
# instead.
set core_clock_net [[$block findBTerm core_clk] getNet]
set macro_clocks {}
set macro_gates {}
foreach inst [macros] {
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    if {[llength [[$pin getNet] getITerms]] != 2} {
      fail "clock gate [$gate getName] drives more than the clock pin of [$inst getName]"
    }
    if {[[$gate findITerm CLK] getNet] ne $core_clock_net} {
      fail "clock gate [$gate getName] of [$inst getName] is not on core_clk"
    }
    dict set macro_gates [$inst getName] $gate
    [$gate findITerm CLK] disconnect
  }
  dict set macro_clocks [$inst getName] [$pin getNet]
  if {![dict exists $macro_gates [$inst getName]]} {
    $pin disconnect
  }
}

# registers on the ungated core clock, where the SRAMs will hang
set ungated {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend ungated $inst
  }
}
if {![llength $ungated]} {
  fail "no register hangs on core_clk ahead of a gate"
}

# tree
set clock_ports {core_clk reg_clk tck}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_cell BUFx16f_ASAP7_75t_L
set max_skew 25
# Sign-off allows 60 ps at the clock pins at the typical corner. Leaf nets
# are routed on the lower layers, whose resistance the M5 estimate leaves out,
# so leaves aim well below the limit and drive small clusters.
set max_slew 30
set leaf_size 24
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_cell -max_skew $max_skew -max_slew $max_slew \
  -sink_clustering_size $leaf_size -apply_ndr root_only

# root buffers
# The tree builder puts each clock's first buffer at the middle of its sinks.
# A root buffer goes just inside the core above the clock's pin on the south
# edge and drives that buffer, so that every sink gets the same trunk.
set core [$block getCoreArea]
set roots {}
foreach port_name $clock_ports {
  set port [$block findBTerm $port_name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[microns [$core yMin]] + 1.0}]
  set root [insert_buffer -net $port_name -buffer_cell $root_cell -location [list $x $y] \
    -buffer_name ${port_name}_root -net_name ${port_name}_trunk]
  dict set roots $port_name [sta::sta_to_db_inst $root]
}

# SRAM clocks
# An SRAM's clock pin loads a net as much as fifty register clock pins. Hung
# on a leaf beside its registers, it slows that leaf's edges past the
# clock-pin slew limit. Each SRAM gets a buffer of its own in the channel
# beside its clock pin instead, fed from the net that feeds the nearest leaf
# buffer of the ungated register tree, so that the SRAM is clocked at the
# leaves' level. An SRAM's own clock gate takes that buffer's place, at a
# drive whose edge at the pin stays within the tree's slew aim (ICGx8DC:
# 29 ps into 28 fF at TT, where ICGx4 gives 56 and ICGx5 47).
set sram_clock_cell BUFx12f_ASAP7_75t_L
set sram_clock_master [[ord::get_db] findMaster $sram_clock_cell]
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
# Each SRAM gate takes a feeder net that no other gate takes: four of them
# at the ends of one feeder's wires slowed its edges at their clock pins past
# the limit (65 ps at TT).
set fed_gates {}
foreach {name net} $macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach register $ungated {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[dict exists $macro_gates $name] && [dict exists $fed_gates [[[$driver getInst] findITerm A] getNet]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }

  set master [expr {[dict exists $macro_gates $name] ? $sram_gate_master : $sram_clock_master}]
  set box [$inst getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x + [dbu $macro_halo]}]
  } else {
    set x [expr {$pin_x - [dbu $macro_halo] - [$master getWidth]}]
  }
  set y [expr {$pin_y - [$master getHeight]}]
  if {[dict exists $macro_gates $name]} {
    set gate [dict get $macro_gates $name]
    set old_cell [[$gate getMaster] getName]
    if {![$gate swapMaster $master]} {
      fail "clock gate [$gate getName] of $name cannot take $sram_gate_cell"
    }
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    dict set fed_gates [[$best findITerm A] getNet] 1
    [$pin getNet] setSigType CLOCK
    puts [format "%s on its gate %s, %s to %s, fed from the net of leaf %s, %.1f um away" $name [$gate getName] \
      $old_cell $sram_gate_cell [$best getName] [microns $best_distance]]
    continue
  }
  set leaf_name clock_[string map {. _} [lindex [split $name .] 0]]
  set leaf [odb::dbInst_create $block $master ${leaf_name}_buffer]
  $leaf setLocation [expr {round($x)}] [expr {round($y)}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect [[$best findITerm A] getNet]
  set leaf_net [odb::dbNet_create $block $leaf_name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  puts [format "%s on %s, fed from the net of leaf %s, %.1f um away" $name [$leaf getName] [$best getName] [microns $best_distance]]
}
global_connect
detailed_placement
report_cts -out_file $build_dir/cts_tree.rpt

# every clock behind its root buffer
foreach port_name $clock_ports {
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[$iterm getInst] ne [dict get $roots $port_name]} {
      fail "$port_name reaches [[$iterm getInst] getName] ahead of its tree"
    }
  }
  set root [dict get $roots $port_name]
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isSequential]} {
      fail "$port_name reaches [[$iterm getInst] getName] from its root buffer, without a tree"
    }
  }
}

# timing after the tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree stands, so they are read again.
set ::clock_tree_built 1
read_repair_modes
estimate_parasitics -placement

# repair at every corner and mode at once
# The SRAM inputs need about 50 ps of hold at every corner; the margin covers
# the change from estimated to extracted wires.
set hold_margin $cts_hold_margin
repair_timing -setup {*}$cts_setup_options
repair_timing -hold -hold_margin $hold_margin
check_hold_area
detailed_placement
check_placement -verbose -report_file_name $build_dir/cts_check.rpt
global_connect
check_supply_pins

write_checkpoint cts

# reports
estimate_parasitics -placement
report_scenes $build_dir/cts.rpt

# clock-pin slew on estimated wires, a first look ahead of routing
set stream [open $build_dir/cts.rpt a]
foreach scene [sta::scenes] {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [list $scene] max 0 3]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $stream [format "%-12s clock-pin slew %5.1f ps at %s" [$scene name] $worst $worst_pin]
}
close $stream
report_clock_latency > $build_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -digits 1 > $build_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded -digits 1 >> $build_dir/cts_timing.rpt
