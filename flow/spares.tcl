# unit of each cell
# Synthesis names most gates by number. Such a cell takes the unit of a cell
# that it drives, as the unit report counts it, over up to twenty levels.
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set head [lindex [split [$inst getName] {$}] 0]
  if {[string first . $head] > 0} {
    dict set unit_of $inst [lindex [split $head .] 0]
  } else {
    lappend unnamed $inst
  }
}
for {set level 0} {$level < 20 && [llength $unnamed]} {incr level} {
  set left {}
  foreach inst $unnamed {
    set unit ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $unit_of [$load getInst]]} {
          set unit [dict get $unit_of [$load getInst]]
          break
        }
      }
      if {$unit ne ""} {
        break
      }
    }
    if {$unit eq ""} {
      lappend left $inst
    } else {
      dict set unit_of $inst $unit
    }
  }
  set unnamed $left
}

# placed cloud of each unit
set clouds {}
dict for {inst unit} $unit_of {
  set excluded 0
  foreach pattern $spare_excluded_units {
    if {[string match $pattern $unit]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    dict lappend clouds $unit [$inst getLocation]
  }
}
set total 0
dict for {unit points} $clouds {
  incr total [llength $points]
}
if {$total < 100 * $spare_islands} {
  fail "$total cells in units for $spare_islands spare islands"
}

# islands by unit, in proportion to its cells, the last ones to the largest
# remainders
set islands_of {}
set remainders {}
set given 0
foreach unit [lsort [dict keys $clouds]] {
  set share [expr {double($spare_islands) * [llength [dict get $clouds $unit]] / $total}]
  dict set islands_of $unit [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_islands - $given - 1}]] {
  dict incr islands_of [lindex $item 0]
}

# A unit's cloud is cut in two across its longer side, in the ratio of the
# islands on either side, until each part holds one island.
proc split_cloud {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $points] * $first / $count}]
  return [concat [split_cloud [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_cloud [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# island content, tie cell first
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
  fail "spare tie cell $spare_tie_cell is not in the libraries"
}
set island_masters [list $tie_master]
foreach {cell count} $spare_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "spare cell $cell is not in the libraries"
  }
  lappend island_masters {*}[lrepeat $count $master]
}

# Spare flops take the clock port's net ahead of the tree, so that the tree
# builder gives them leaves: a register clock pin without a clock is
# unconstrained in every mode.
set clock_port [$block findBTerm $clock_pin]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no $clock_pin net for the spare flops"
}
set clock_net [$clock_port getNet]

# islands
# Each island stands at the cell of its part nearest the part's median, in
# rows of about 3.6 um that the detailed placement legalizes. Gates and tie
# cells are kept from repair; flops are not, since the tree builder stops on
# a kept register.
set island_row [dbu 3.6]
set spare_groups {}
foreach unit [lsort [dict keys $islands_of]] {
  set count [dict get $islands_of $unit]
  if {!$count} {
    continue
  }
  set index 0
  foreach part [split_cloud [dict get $clouds $unit] $count] {
    set xs [lsort -integer [lmap point $part {lindex $point 0}]]
    set ys [lsort -integer [lmap point $part {lindex $point 1}]]
    set median_x [lindex $xs [expr {[llength $xs] / 2}]]
    set median_y [lindex $ys [expr {[llength $ys] / 2}]]
    set best_distance 1e30
    foreach point $part {
      set distance [expr {abs([lindex $point 0] - $median_x) + abs([lindex $point 1] - $median_y)}]
      if {$distance < $best_distance} {
        lassign $point island_x island_y
        set best_distance $distance
      }
    }

    set island spare_[regsub {^u_} $unit {}]_$index
    set low [odb::dbNet_create $block ${island}_low]
    set x [expr {$island_x - $island_row / 2}]
    set y $island_y
    set functions {}
    set names {}
    foreach master $island_masters {
      set function [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      if {$master eq $tie_master} {
        set name ${island}_$function
      } else {
        set name ${island}_${function}_[llength [lsearch -all -exact $functions $function]]
        lappend functions $function
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$x + [$master getWidth] > $island_x + $island_row / 2} {
        set x [expr {$island_x - $island_row / 2}]
        set y [expr {$y + [$master getHeight]}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]

      set clocked 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$master eq $tie_master} {
            $iterm connect $low
          }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
          set clocked 1
        } else {
          $iterm connect $low
        }
      }
      if {[$master isSequential] && !$clocked} {
        fail "spare flop $name has no clock pin"
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend names $name
    }
    $low setDoNotTouch 1
    lappend spare_groups [list $island $unit $names]
    incr index
  }
}
puts "spares: [llength $spare_groups] islands over [llength [lsearch -all -not [dict values $islands_of] 0]] units"
