source flow/common.tcl

read_checkpoint scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

add_global_connection -net $power_net -inst_pattern .* -pin_pattern "^${power_net}\$" -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern "^${ground_net}\$" -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[string map {width -width spacing -spacing pitch -pitch offset -offset} $m5_core]
add_pdn_stripe -grid core -layer M6 {*}[string map {width -width spacing -spacing pitch -pitch offset -offset} $m6_core]

# M7 pairs in the middle of each gap between the reserved bands
set core_x0 [microns [[$block getCoreArea] xMin]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set stream [open $build_dir/reserved_bands.txt]
set bands [split [string trim [read $stream]] "\n"]
close $stream
set m7_width [dict get $m7_strap width]
set m7_spacing [dict get $m7_strap spacing]
set pair [expr {2 * $m7_width + $m7_spacing}]
set gap_middle [expr {[lindex $bands 0 1] + ($reserved_pitch - $reserved_band) / 2}]
set m7_offset [expr {fmod($gap_middle - $pair / 2 - $core_x0, $reserved_pitch)}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $reserved_pitch}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $reserved_pitch \
  -offset [format %.3f $m7_offset]

# M8 and M9 are the block's own top layers, carrying supply only
add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
  -pitch [dict get $m8_strap pitch] -offset 1.0
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macro grid
# M5 straps across the macros' M4 supply pins, joined to the core grid's M6.
# Its halo stays inside the rows' halo, so that the core straps still reach
# the last rail beside each macro.
set macro_names {}
foreach inst [macros] {
  lappend macro_names [$inst getName]
}
define_pdn_grid -macro -name macros -instances $macro_names -voltage_domains Core \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 {*}[string map {width -width spacing -spacing pitch -pitch offset -offset} $m5_macro]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# no block strap in a reserved band
set reserved [$tech findLayer $reserved_layer]
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $reserved} {
        continue
      }
      foreach band $bands {
        lassign $band x0 x1
        if {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1} {
          fail "$net_name strap at x [microns [$box xMin]] lies in the reserved band $x0 to $x1"
        }
      }
    }
  }
}

check_supply_pins
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -floorplanning -error_file $build_dir/grid_$net_name.rpt
}

write_checkpoint pdn
