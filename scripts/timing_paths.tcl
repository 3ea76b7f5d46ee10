source flow/common.tcl

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set output $::env(PATHS_REPORT)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build_dir/final.spef"}]
set path_count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 100}]
if {[info exists ::env(PATHS_THREADS)]} {
  set_thread_count $::env(PATHS_THREADS)
}
set sdc [file join [file dirname $func_sdc] $mode.sdc]

# setup at the slow corner, hold at the fast one
# One corner a session: with several loaded, clock latencies mix corners.
if {![dict exists {slow _SS_ fast _FF_} $corner]} {
  fail "unknown corner $corner"
}
set tag [dict get {slow _SS_ fast _FF_} $corner]
set delay [dict get {slow max fast min} $corner]
foreach file [list $build_dir/final.odb $spef $sdc] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $tag] $lib]
}
read_db $build_dir/final.odb
if {[info exists ::env(PATHS_SETTINGS)] && $::env(PATHS_SETTINGS) ne ""} {
  source $::env(PATHS_SETTINGS)
}

# The port budgets count from the mean latency of the built tree, so the
# parasitics are read before the constraints.
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst endpoints of each path group
with_output_to_variable paths {
  report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins slew capacitance fanout} -digits 1
}
if {![string match "*Startpoint:*" $paths]} {
  fail "$mode $corner: no path reported"
}
set stream [open $output.new w]
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "delay $delay"
puts $stream "libraries [string trim $tag _]"
puts $stream "parasitics $spef"
puts $stream $paths
close $stream
file rename -force $output.new $output
puts "paths: $mode $corner [regexp -all {Startpoint:} $paths] paths in $output"
