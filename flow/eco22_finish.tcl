source flow/scenes.tcl
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco22"}]
set spares [expr {[info exists ::env(ECO_SPARES)] ? $::env(ECO_SPARES) : {spare_regs_0_* spare_control_5_*}}]

# the edited layout with the changed nets' new wiring
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/${eco}_spliced.def
set block [ord::get_db_block]

write_checkpoint final
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build_dir/final.v
write_abstract_lef $build_dir/$design.lef

# timing in every mode at the slow and the fast corner, on extracted wires
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
foreach mode {func shift capture bist tap} {
  read_mode $mode
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build_dir/final.spef
}
report_scenes $build_dir/${eco}_timing.rpt
set paths $build_dir/${eco}_paths.rpt
close [open $paths w]
foreach mode {func shift} {
  set_mode $mode
  foreach side {max min} {
    set stream [open $paths a]
    puts $stream "# $mode, [dict get {max setup min hold} $side]"
    close $stream
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
      -digits 1 -through [get_pins -of_objects [get_cells $spares]] >> $paths
  }
}
