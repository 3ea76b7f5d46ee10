source flow/common.tcl

# worst setup endpoints of a placed or stitched layout, on placement
# estimates and ideal clocks, in the form that scripts/path_table.py reads
set stage $::env(PATHS_STAGE)
set output $::env(PATHS_REPORT)
set path_count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 300}]

read_checkpoint $stage
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins slew capacitance fanout} -digits 1
}
set stream [open $output w]
puts $stream "mode func"
puts $stream "corner slow"
puts $stream "delay max"
puts $stream "libraries SS"
puts $stream "parasitics placement estimate of $build_dir/$stage.odb"
puts $stream $paths
close $stream
puts "paths: [regexp -all {Startpoint:} $paths] paths in $output"
