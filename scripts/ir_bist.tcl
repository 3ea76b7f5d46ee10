source flow/common.tcl

set dump $::env(IR_DUMP)
lassign [split [string trim [read [open $::env(IR_WINDOW)]]]] window_begin window_end
set report_path $::env(IR_REPORT)

# typical corner, where sign-off judges power and drop
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $build_dir/final.odb
read_checked_sdc [file join [file dirname $func_sdc] bist.sdc]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

read_vcd -scope bist_power_tb/dut -begin_time $window_begin -end_time $window_end -nets $dump
report_activity_annotation > $build_dir/ir_bist_annotation.txt
print_file $build_dir/ir_bist_annotation.txt
set annotation [read [open $build_dir/ir_bist_annotation.txt]]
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
report_power -instances [get_cells -filter "is_memory"] -format json > $build_dir/ir_bist_power.json
set json [read [open $build_dir/ir_bist_power.json]]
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

set report [open $report_path w]
puts $report [format "BIST workload, %s to %s in the dump, at %.2f V, limit %.2f%% a rail" \
  $window_begin $window_end $ir_supply $ir_limit_pct]
puts $report [format "activity from the dump on %d of %d pins (%.1f%%)" $annotated \
  [expr {$annotated + $unannotated}] $annotated_share]
puts $report [format "power %.1f mW: cells and macro views %.1f mW, macro figures added %.1f mW" \
  [expr {1e3 * ([lindex $cell_total 3] + $macro_added)}] [expr {1e3 * [lindex $cell_total 3]}] \
  [expr {1e3 * $macro_added}]]
set sites [bump_sites $bump_alignment]
set worst_pct 0.0
foreach net_name [list $power_net $ground_net] {
  set points [feed_points $net_name $sites]
  if {![llength $points]} {
    fail "no feed point for $net_name"
  }
  feed_net $net_name $points
  set voltages $build_dir/ir_bist_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages
  lassign [worst_drop $net_name $voltages] drop instance x y
  set pct [expr {100.0 * $drop / $ir_supply}]
  puts $report [format "%s: %d feed points, worst %.2f mV (%.2f%%) at %s (%.1f, %.1f)" \
    $net_name [llength $points] [expr {1000 * $drop}] $pct $instance $x $y]
  set worst_pct [expr {max($worst_pct, $pct)}]
}
close $report

print_file $report_path
if {$worst_pct > $ir_limit_pct} {
  fail [format "static drop %.2f%% is over %.2f%%" $worst_pct $ir_limit_pct]
}
