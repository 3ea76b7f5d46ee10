source flow/settings.tcl

# a release's own settings, over the shared ones, in the order given
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}

set_thread_count $threads
file mkdir $build_dir

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_checkpoint {name {libraries 1}} {
  if {$libraries} {
    read_libraries
  }
  read_db $::build_dir/$name.odb
}

proc write_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc print_file {path} {
  set stream [open $path]
  puts [read $stream]
  close $stream
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_macro {wrapper} {
  set pattern "(^|\[./\])${wrapper}\[./\]$::macro_instance\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "wrapper $wrapper holds [llength $found] macros named $::macro_instance"
  }
  return [lindex $found 0]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# sdc with every object query checked
# Each pattern of a get_* query is looked up alone, so that a list in which
# one name matches nothing is caught as well.
proc read_checked_sdc {path} {
  if {![file exists $path]} {
    fail "constraints $path not found"
  }
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set flags {}
      set patterns {}
      set whole 0
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter}} {
          set whole 1
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string index $word 0] eq "-"} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      set objects [uplevel 1 [list sdc_QUERY {*}$args]]
      if {$whole || $patterns eq ""} {
        if {$objects eq ""} {
          lappend ::sdc_unmatched "QUERY $args"
        }
      } else {
        foreach pattern $patterns {
          if {[uplevel 1 [list sdc_QUERY {*}$flags -quiet $pattern]] eq ""} {
            lappend ::sdc_unmatched "QUERY $pattern"
          }
        }
      }
      return $objects
    }]
  }
  set status [catch {read_sdc $path} message]
  foreach query $queries {
    rename $query ""
    rename sdc_$query $query
  }
  if {$status} {
    fail "reading $path: $message"
  }
  foreach miss $::sdc_unmatched {
    puts "Error: $path: $miss matches nothing"
  }
  if {[llength $::sdc_unmatched]} {
    fail "[llength $::sdc_unmatched] queries in $path match nothing"
  }
}

# An endpoint that the timer lists as unconstrained still counts as timed when
# a path delay bounds a path to it, as for a reset synchronizer's first stage.
proc check_endpoints {} {
  set report [file join $::build_dir unconstrained.rpt]
  check_setup -verbose -unconstrained_endpoints > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set open {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 20] "\n"]
    fail "[llength $open] unconstrained endpoints, see $report"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
}

# static drop with the macros alone, fed at the bumps as sign-off feeds it
# Read no Liberty for these runs: with it loaded, OpenROAD's solver takes
# other layer resistances than the ones set here.
proc keep_macros_only {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc set_macro_powers {} {
  foreach inst [macros] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::macro_power_mw $master_name]} {
      fail "no power given for macro $master_name"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::macro_power_mw $master_name] * 1e-3}]
  }
  set_pdnsim_net_voltage -net $::power_net -voltage $::ir_supply
  set_pdnsim_net_voltage -net $::ground_net -voltage 0.0
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} $::grid_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc bump_sites {alignment} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]
  set origin_x [expr {($x0 + $x1) / 2 + [lindex $alignment 0]}]
  set origin_y [expr {($y0 + $y1) / 2 + [lindex $alignment 1]}]
  set other [expr {$::bump_first_rail eq $::power_net ? $::ground_net : $::power_net}]
  set sites {}
  for {set i -10} {$i <= 10} {incr i} {
    for {set j -10} {$j <= 10} {incr j} {
      set x [expr {$origin_x + $i * $::bump_pitch}]
      set y [expr {$origin_y + $j * $::bump_pitch}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend sites [list [expr {($i + $j) % 2 == 0 ? $::bump_first_rail : $other}] $x $y]
      }
    }
  }
  return $sites
}

proc strap_boxes {net_name layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  foreach port [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }
  return [lsort -unique $boxes]
}

# one point on each crossing of the net's M9 and M8 straps under its pads, as
# wide as the M9 strap
proc feed_points {net_name sites} {
  set half [expr {$::bump_pad / 2}]
  set vertical [strap_boxes $net_name M9]
  set horizontal [strap_boxes $net_name M8]
  set points {}
  foreach site $sites {
    lassign $site rail x y
    if {$rail ne $net_name} {
      continue
    }
    foreach v $vertical {
      lassign $v vx0 vy0 vx1 vy1
      set px [expr {($vx0 + $vx1) / 2}]
      if {abs($px - $x) > $half} {
        continue
      }
      foreach h $horizontal {
        lassign $h hx0 hy0 hx1 hy1
        set py [expr {($hy0 + $hy1) / 2}]
        if {abs($py - $y) <= $half && $px >= $hx0 && $px <= $hx1 && $py >= $vy0 && $py <= $vy1} {
          lappend points [list $px $py [expr {$vx1 - $vx0}]]
        }
      }
    }
  }
  return $points
}

# The solver feeds a net at its pins, so the grid's own pins become plain
# wires and the feed points become the only pins.
proc feed_net {net_name points} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $net_name]
  set first [expr {![info exists ::fed($net_name)]}]
  if {$first} {
    set wire [odb::dbSWire_create $net ROUTED]
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      if {$first} {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set ::fed($net_name) 1
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  set layer [$tech findLayer M9]
  foreach point $points {
    lassign $point x y width
    set half [expr {$width / 2}]
    odb::dbBox_create $pin $layer [dbu [expr {$x - $half}]] [dbu [expr {$y - $half}]] \
      [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]
  }
  $pin setPlacementStatus FIRM
}

# worst drop on a net from the solver's voltage file: {drop_volts instance x y}
proc worst_drop {net_name voltages} {
  set stream [open $voltages]
  gets $stream
  set worst {-1.0}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net_name eq $::power_net ? $::ir_supply - $volts : $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [string map {\\ {}} [lindex $fields 0]] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  return $worst
}
