source flow/common.tcl

set dump $::env(IR_DUMP)
lassign [split [string trim [read [open $::env(IR_WINDOW)]]]] window_begin window_end
set label $::env(IR_LABEL)
set stem $::env(IR_STEM)

# typical corner, where sign-off judges power and drop
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $build_dir/final.odb
read_checked_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

read_vcd -scope $::env(IR_SCOPE) -begin_time $window_begin -end_time $window_end -nets $dump
report_activity_annotation > $build_dir/${stem}_annotation.txt
print_file $build_dir/${stem}_annotation.txt
set annotation [read [open $build_dir/${stem}_annotation.txt]]
if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  fail "no activity annotation reported"
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_share < 95.0} {
  fail [format "the dump gives the activity of %.1f%% of the pins, under 95%%" $annotated_share]
}

# cell powers from the dump, and each macro's figure from the requirements
# added to its own view's, as sign-off adds it
report_power
report_power -instances [get_cells -filter "is_memory"] -format json > $build_dir/${stem}_power.json
set json [read [open $build_dir/${stem}_power.json]]
set cell_total [sta::design_power [sta::cmd_scene]]
set macro_added 0.0
foreach inst [macros] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $macro_power_mw $master_name]} {
    fail "no power given for macro $master_name"
  }
  if {![regexp "\"[string map {[ \\[ ] \\]} $name]\"\[^\}\]*\"total\": *(\[-0-9.eE+\]+)" $json -> own]} {
    fail "no power reported for macro $name"
  }
  set added [expr {[dict get $macro_power_mw $master_name] * 1e-3}]
  set macro_added [expr {$macro_added + $added}]
  set_pdnsim_inst_power -inst $name -power [expr {$own + $added}]
}

set_pdnsim_net_voltage -net $power_net -voltage $ir_supply
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
set tech [[ord::get_db] getTech]
dict for {layer ohms} $grid_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# The feed points of every offset are taken before the first feed, since
# feeding turns the grid's pins into wires and adds pins of its own.
set alignments [concat [list $bump_alignment] [lsearch -all -inline -not -exact $bump_alignment_sweep $bump_alignment]]
foreach alignment $alignments {
  set sites [bump_sites $alignment]
  foreach net_name [list $power_net $ground_net] {
    set points [feed_points $net_name $sites]
    if {![llength $points]} {
      fail "no feed point for $net_name at offset $alignment"
    }
    dict set feed $alignment $net_name $points
  }
}

set report [open $::env(IR_REPORT) w]
set table [open $::env(IR_TABLE) w]
puts $table "offset_x_um,offset_y_um,rail,feed_points,drop_mv,drop_pct,instance,x_um,y_um"
puts $report [format "%s workload, %s to %s in the dump, at %.2f V, limit %.2f%% a rail" \
  $label $window_begin $window_end $ir_supply $ir_limit_pct]
puts $report [format "core_clk period %s ps in %s; macro figures %s mW" \
  [get_property [get_clocks core_clk] period] $::env(IR_SDC) $macro_power_mw]
puts $report [format "activity from the dump on %d of %d pins (%.1f%%)" $annotated \
  [expr {$annotated + $unannotated}] $annotated_share]
puts $report [format "power %.1f mW: cells and macro views %.1f mW, macro figures added %.1f mW" \
  [expr {1e3 * ([lindex $cell_total 3] + $macro_added)}] [expr {1e3 * [lindex $cell_total 3]}] \
  [expr {1e3 * $macro_added}]]
set judged_pct 0.0
set sweep_worst {0.0 {}}
set over {}
foreach alignment $alignments {
  set judged [expr {$alignment eq $bump_alignment}]
  set line [format "offset %s%s:" $alignment [expr {$judged ? " (required)" : ""}]]
  set worst_here 0.0
  foreach net_name [list $power_net $ground_net] {
    set points [dict get $feed $alignment $net_name]
    feed_net $net_name $points
    set voltages $build_dir/${stem}_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltages
    lassign [worst_drop $net_name $voltages] drop instance x y
    set pct [expr {100.0 * $drop / $ir_supply}]
    append line [format " %s %.2f%% at %s (%.1f, %.1f);" $net_name $pct $instance $x $y]
    puts $table [format "%.1f,%.1f,%s,%d,%.2f,%.3f,%s,%.1f,%.1f" {*}$alignment $net_name [llength $points] \
      [expr {1000 * $drop}] $pct $instance $x $y]
    set worst_here [expr {max($worst_here, $pct)}]
    if {$judged} {
      set judged_pct [expr {max($judged_pct, $pct)}]
      file copy -force $voltages $build_dir/${stem}_${net_name}_required.csv
    }
  }
  puts $report [string trimright $line ";"]
  if {$worst_here > [lindex $sweep_worst 0]} {
    set sweep_worst [list $worst_here $alignment]
  }
  if {$worst_here > $ir_limit_pct} {
    lappend over $alignment
  }
}
puts $report [format "required offset %s: worst %.2f%%, margin %.2f points" $bump_alignment $judged_pct \
  [expr {$ir_limit_pct - $judged_pct}]]
puts $report [format "over %d offsets: worst %.2f%% at %s; over the limit at %d offsets%s" [llength $alignments] \
  {*}$sweep_worst [llength $over] [expr {[llength $over] ? " ([join $over {, }])" : ""}]]
close $table
close $report

print_file $::env(IR_REPORT)
if {$judged_pct > $ir_limit_pct} {
  fail [format "static drop %.2f%% at the required offset is over %.2f%%" $judged_pct $ir_limit_pct]
}
