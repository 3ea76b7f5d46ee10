source flow/common.tcl

# One corner's timing view, in a session of its own: with several corners
# loaded, a view takes clock-to-output times from the wrong one.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $tag] $lib]
  }
  read_db $build_dir/final.odb

  # The view counts from the block's own ports: a driving cell on the clock
  # port would be counted into every arc, so the constraints are read
  # without their driving cells.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_checked_sdc $func_sdc
  rename set_driving_cell ""
  rename set_driving_cell_kept set_driving_cell
  set_propagated_clock [all_clocks]

  read_spef $build_dir/final.spef
  write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
  exit
}

read_checkpoint eco
set block [ord::get_db_block]

# fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. The taps of the floorplan stay where they are.
proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set taps [count_cells $tap_cell]
if {!$taps} {
  fail "the routed layout has no $tap_cell"
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build_dir/finish_check.rpt
if {[count_cells $tap_cell] != $taps} {
  fail "taps went from $taps to [count_cells $tap_cell]"
}
puts "fill: [count_cells FILLER*] cells, $taps taps kept"

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_checkpoint final
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build_dir/final.v
write_abstract_lef $build_dir/$design.lef

# parasitics, one set for every corner
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
