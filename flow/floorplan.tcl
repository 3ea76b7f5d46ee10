source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# core size from the netlist
# Scan growth is counted exactly from the twins' areas. Repair, the clock tree
# and timing closure add a share on top, and the macros' hold buffers a fixed
# area.
set twin_of {}
foreach {plain scan} $scan_twins {
  dict set twin_of $plain $scan
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(.*)_ASAP7_75t_(.*)$} [$master getName] -> function vt] && [dict exists $twin_of $function]} {
    set twin [[ord::get_db] findMaster "[dict get $twin_of $function]_ASAP7_75t_$vt"]
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    incr flops
  }
}
set growth [expr {$growth_by_placement + $growth_after_placement}]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth) + $hold_buffer_area}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set taps [expr {($core_height / $row_height) * ($core_height * $core_aspect / (2 * $tap_distance) + 5)}]
set core_area [expr {($placed_area + $macro_area + $taps * $tap_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]

# The macros stand against the north edge on a 2.16 um grid (eight rows, and
# the M4 track pitch, so that their pins are on track). A row count of 4
# modulo 8 leaves 0.12 um between macro and core edge, inside the halo.
set rows [expr {int(round($core_height / $row_height))}]
set rows [expr {$rows - ($rows % 8) + 4}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set report [open $build_dir/floorplan_size.rpt w]
puts $report [format "std cell area from synthesis  %9.1f um2" $cell_area]
puts $report [format "scan twins (%d flops)         %9.1f um2" $flops $scan_area]
puts $report [format "repair, tree, timing (%2.0f%%)    %9.1f um2" [expr {100 * $growth}] [expr {($cell_area + $scan_area) * $growth}]]
puts $report [format "macro hold buffers             %9.1f um2" $hold_buffer_area]
puts $report [format "taps (about %.0f)               %9.1f um2" $taps [expr {$taps * $tap_area}]]
puts $report [format "macros                         %9.1f um2" $macro_area]
puts $report [format "core at %.0f%%                   %9.1f um2" [expr {100 * $target_utilization}] [expr {$core_width * $core_height}]]
puts $report [format "core %.3f x %.3f um, %d rows; die %.3f x %.3f um" $core_width $core_height $rows $die_width $die_height]
close $report
print_file $build_dir/floorplan_size.rpt

# A release that keeps an earlier outline takes its die and core as they
# stand, and its utilization is measured instead of set.
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  set core_box $fixed_core
  set report [open $build_dir/floorplan_size.rpt a]
  puts $report [format "fixed outline: core %.3f x %.3f um, %d rows; die %.3f x %.3f um" \
    [expr {[lindex $core_box 2] - [lindex $core_box 0]}] [expr {[lindex $core_box 3] - [lindex $core_box 1]}] \
    [expr {int(round(([lindex $core_box 3] - [lindex $core_box 1]) / $row_height))}] $die_width $die_height]
  close $report
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# macros
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set patch_master [[find_macro [lindex $patch_wrappers 0 0]] getMaster]
set template_master [[find_macro [lindex $template_wrappers 0]] getMaster]
set patch_width [microns [$patch_master getWidth]]
set template_width [microns [$template_master getWidth]]
set macro_height [microns [$patch_master getHeight]]
set grid 2.16
set top_row_y [expr {floor(($core_y1 - $macro_height) / $grid + 1e-6) * $grid}]
set bottom_row_y [expr {ceil(($top_row_y - $macro_height - $cluster_row_gap) / $grid - 1e-6) * $grid}]
if {$top_row_y - $bottom_row_y < $macro_height} {
  set bottom_row_y [expr {$bottom_row_y - $grid}]
}
proc snap_site {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

set cluster_width [expr {2 * $patch_width + $pin_channel}]
set lane_x [list \
  [snap_site [expr {$core_x0 + $lane0_west_offset}]] \
  [snap_site [expr {$core_x1 - $lane1_east_offset - $cluster_width}]]]
set macro_plan {}
foreach wrappers $patch_wrappers x $lane_x {
  set right_x [snap_site [expr {$x + $patch_width + $pin_channel}]]
  lappend macro_plan \
    [lindex $wrappers 0] $x $top_row_y MY \
    [lindex $wrappers 1] $right_x $top_row_y R0 \
    [lindex $wrappers 2] $x $bottom_row_y MY \
    [lindex $wrappers 3] $right_x $bottom_row_y R0
}
set middle [expr {([lindex $lane_x 0] + $cluster_width + [lindex $lane_x 1]) / 2}]
lappend macro_plan \
  [lindex $template_wrappers 0] [snap_site [expr {$middle - $pin_channel / 2 - $template_width}]] $top_row_y MY \
  [lindex $template_wrappers 1] [snap_site [expr {$middle + $pin_channel / 2}]] $top_row_y R0

set plan_file [open $build_dir/macro_plan.tcl w]
foreach {wrapper x y orientation} $macro_plan {
  set inst [find_macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts $plan_file [format "%s %s %.3f %.3f %s %.3f" $wrapper [$inst getName] $x $y $orientation $macro_halo]
}
close $plan_file

# macro legality
set placed [macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "macro [$inst getName] is not placed"
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site_width] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
    fail "macro [$inst getName] is off the placement grid"
  }
  if {[$box yMin] % [dbu 0.048]} {
    fail "macro [$inst getName] has its pins off the M4 tracks"
  }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set a [[lindex $placed $i] getBBox]
    set b [[lindex $placed $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $placed $i] getName] and [[lindex $placed $j] getName] overlap"
    }
  }
}

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
  }
}
set report [open $build_dir/floorplan_size.rpt a]
puts $report [format "taps placed: %d, %.1f um2" $tap_count [expr {$tap_count * $tap_area}]]
close $report

# chip bus reservation
# North-south bands on M7 over the whole die, centred, for the top level's buses.
set tech [[ord::get_db] getTech]
set reserved [$tech findLayer $reserved_layer]
set bands [expr {int(floor(($die_width - $reserved_band) / $reserved_pitch)) + 1}]
set span [expr {($bands - 1) * $reserved_pitch + $reserved_band}]
set band_x0 [expr {round(($die_width - $span) / 2 / 0.064) * 0.064}]
set band_file [open $build_dir/reserved_bands.txt w]
for {set i 0} {$i < $bands} {incr i} {
  set x [expr {$band_x0 + $i * $reserved_pitch}]
  odb::dbObstruction_create $block $reserved [dbu $x] 0 [dbu [expr {$x + $reserved_band}]] [dbu $die_height]
  puts $band_file [format "%.3f %.3f" $x [expr {$x + $reserved_band}]]
}
close $band_file

# pins
# A release that keeps an earlier outline takes every pin from that
# release's abstract, shape and layer included.
proc place_pins_from_abstract {path} {
  set stream [open $path]
  set pins {}
  set name ""
  while {[gets $stream line] >= 0} {
    set words [string map {; ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
        set use SIGNAL
        set layer ""
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name ne "" && $use eq "SIGNAL" && ![dict exists $pins $name]} {
          dict set pins $name [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $name} {
          set name ""
        }
      }
    }
  }
  close $stream
  dict for {name shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      fail "pin $name of $path is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  # The pin placer centres each shape on the grid, so a shape of an odd
  # number of database units grows by one. The shapes are drawn again as
  # the abstract gives them, so that every pin shape equals its own.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  dict for {name shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
    $bpin setPlacementStatus $status
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $pins [$bterm getName]]} {
      fail "port [$bterm getName] has no pin in $path"
    }
  }
  puts "pins: [dict size $pins] placed from $path"
}

if {[info exists fixed_pin_abstract]} {
  place_pins_from_abstract $fixed_pin_abstract
} else {
  proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
      }
    }
    return $names
  }
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[ports_matching $pattern] eq ""} {
        fail "no port matches $pattern"
      }
    }
  }
  set unassigned {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach {side patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
    }
    if {!$matched} {
      lappend unassigned $name
    }
  }
  if {[llength $unassigned]} {
    fail "ports without a side: [lrange $unassigned 0 20]"
  }

  # each port in its stretch of the edge, and ports without one anywhere on their side
  set edge_name {west left east right south bottom north top}
  set constrained [list $clock_pin]
  foreach {pattern region} $pin_regions {
    lassign $region side from to
    set length [expr {$side in {west east} ? $die_height : $die_width}]
    set names {}
    foreach name [ports_matching $pattern] {
      if {$name ni $constrained} {
        lappend names $name
        lappend constrained $name
      }
    }
    if {[llength $names]} {
      set_io_pin_constraint -pin_names $names \
        -region [format "%s:%.3f-%.3f" [dict get $edge_name $side] [expr {$from * $length}] [expr {$to * $length}]]
    }
  }
  foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach name [ports_matching $pattern] {
        if {$name ni $constrained} {
          lappend names $name
          lappend constrained $name
        }
      }
    }
    if {[llength $names]} {
      set_io_pin_constraint -pin_names $names -region "[dict get $edge_name $side]:*"
    }
  }

  # the core clock enters at the middle of the south edge, under the root of its tree
  set clock_x [expr {round(($die_width / 2) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $clock_pin -layer [lindex $pin_layers_vertical 0] -location [list $clock_x 0.042] \
    -pin_size {0.024 0.084}
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 4 -min_distance 0.2
}

write_checkpoint floorplan
