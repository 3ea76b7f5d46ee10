source flow/common.tcl

read_checkpoint pdn 0
keep_macros_only
set_macro_powers

set report [open $build_dir/ir_floorplan.rpt w]
puts $report [format "macros alone at %.2f V, limit %.2f%% a rail" $ir_supply $ir_limit_pct]
set worst_pct 0.0
set alignments [concat [list $bump_alignment] $bump_alignments]

# The feed points of every offset are taken before the first feed, since
# feeding turns the grid's pins into wires and adds pins of its own.
foreach alignment $alignments {
  set sites [bump_sites $alignment]
  dict set alignment_sites $alignment $sites
  foreach net_name [list $power_net $ground_net] {
    dict set feed_at $alignment $net_name [feed_points $net_name $sites]
  }
}

foreach alignment $alignments {
  set sites [dict get $alignment_sites $alignment]
  set judged [expr {$alignment eq $bump_alignment}]
  puts $report [format "\nbump array offset %s from the core centre: %d sites%s" $alignment [llength $sites] \
    [expr {$judged ? "" : ", not judged"}]]
  foreach net_name [list $power_net $ground_net] {
    set points [dict get $feed_at $alignment $net_name]
    if {![llength $points]} {
      fail "no feed point for $net_name"
    }
    feed_net $net_name $points
    set voltages $build_dir/ir_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltages -error_file $build_dir/ir_$net_name.err
    lassign [worst_drop $net_name $voltages] drop instance x y
    set pct [expr {100.0 * $drop / $ir_supply}]
    set rail_sites [llength [lsearch -all -index 0 $sites $net_name]]
    puts $report [format "  %s: %d sites, %d feed points, worst %.2f mV (%.2f%%) at %s (%.1f, %.1f)" \
      $net_name $rail_sites [llength $points] [expr {1000 * $drop}] $pct $instance $x $y]
    if {$judged} {
      set worst_pct [expr {max($worst_pct, $pct)}]
      set feed($net_name) $points
      file copy -force $voltages $build_dir/ir_${net_name}_judged.csv
    }
  }
}
close $report

# feed points in sign-off's form
set stream [open $build_dir/ir_sources.toml w]
foreach net_name [list $power_net $ground_net] {
  set entries {}
  foreach point $feed($net_name) {
    lappend entries [format {["M9", %.3f, %.3f]} [lindex $point 0] [lindex $point 1]]
  }
  puts $stream "sources.$net_name = \[[join $entries {, }]\]"
}
close $stream

print_file $build_dir/ir_floorplan.rpt
if {$worst_pct > $ir_limit_pct} {
  fail [format "static drop %.2f%% is over %.2f%%" $worst_pct $ir_limit_pct]
}
