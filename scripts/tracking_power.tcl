source flow/common.tcl

set dump $::env(POWER_DUMP)
lassign [split [string trim [read [open $::env(POWER_WINDOW)]]]] window_begin window_end
set report_path $::env(POWER_REPORT)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "klt_tracker_tb/dut"}]

# typical corner, where sign-off judges power
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $build_dir/final.odb
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

read_vcd -scope $scope -begin_time $window_begin -end_time $window_end -nets $dump
set annotation_path $build_dir/tracking_power_annotation.txt
report_activity_annotation > $annotation_path
print_file $annotation_path
set annotation [read [open $annotation_path]]
if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  fail "no activity annotation reported"
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_share < 95.0} {
  fail [format "the dump gives the activity of %.1f%% of the pins, under 95%%" $annotated_share]
}

# cells and macro views from the dump, then each macro's figure from the
# requirements, which sign-off adds on top
report_power
set cell_total [lindex [sta::design_power [sta::cmd_scene]] 3]
set macro_added 0.0
foreach inst [macros] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $macro_power_mw $master_name]} {
    fail "no power given for macro $master_name"
  }
  set macro_added [expr {$macro_added + [dict get $macro_power_mw $master_name] * 1e-3}]
}

set report [open $report_path w]
puts $report [format "tracking workload, %s to %s in the dump" $window_begin $window_end]
puts $report [format "activity from the dump on %d of %d pins (%.1f%%)" $annotated \
  [expr {$annotated + $unannotated}] $annotated_share]
puts $report [format "power %.1f mW: cells and macro views %.1f mW, macro figures added %.1f mW" \
  [expr {1e3 * ($cell_total + $macro_added)}] [expr {1e3 * $cell_total}] [expr {1e3 * $macro_added}]]
close $report
print_file $report_path
