source flow/settings.tcl

set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]
set image [file normalize [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "build/klt_tracker.png"}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set ir_net [expr {[info exists ::env(PICTURE_IR_NET)] ? $::env(PICTURE_IR_NET) : ""}]
# placement shows the cells without the grid, grid shows M5 to M7 and the reserved bands
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "placement"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# drop map of one supply net, fed as the floorplan's drop run feeds it, with the macro powers alone
if {$ir_net ne ""} {
  source flow/common.tcl
  keep_macros_only
  set_macro_powers
  feed_net $ir_net [feed_points $ir_net [bump_sites $bump_alignment]]
  analyze_power_grid -net $ir_net
}

proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  if {$::view eq "placement"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 M8 M9 V7 V8 V9 Pad} {
      gui::set_display_controls "Layers/$layer" visible false
    }
  }
  if {$::ir_net ne ""} {
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Net $::ir_net
    gui::set_heatmap IRDrop Layer M5
    gui::set_heatmap IRDrop ShowLegend 1
  }
  save_image -width $::width $::image
}
gui::show draw false
