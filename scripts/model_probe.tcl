# A nominal timing model of the routed layout in func mode at SS, written
# from the netlist and its parasitics with no post-processing, so that the
# models of two writers can be held to the same netlist figures
# (make rel2-model-probe). PROBE_MODEL names the output; FLOW_BUILD and
# FLOW_SETTINGS name the layout as for the flow.
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
if {![file exists $build_dir/final.v] || ![file exists $build_dir/final.spef]} {
  puts "Error: no final.v or final.spef in $build_dir"
  exit 1
}
read_verilog $build_dir/final.v
link_design $design
# as for the hand-off models: the clock built, no driving cell on the ports
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join [file dirname $func_sdc] func.sdc]
# the derates stay out: both writers' models are compared nominal
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name probe_func_ss $::env(PROBE_MODEL)
puts "probe: model written to $::env(PROBE_MODEL)"
