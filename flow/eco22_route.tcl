source flow/common.tcl

# Routing of the changed nets alone, in a scratch copy of the edited
# database. The router would also move the wires of neighbouring nets and
# of the clock, so every other net is made special here: in the window
# around the changed pins its wire becomes fixed special wiring, and
# elsewhere it is dropped. Only the changed nets' wiring is taken back into
# the layout (scripts/def_splice.py).
# release 2.2's stage, also run for later changes under their own name
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco22"}]
read_db $build_dir/${eco}_edit.odb
set block [ord::get_db_block]
set top_layer M4
set margin [dbu 8]
set held_margin [dbu 6]

set routed {}
set stream [open $build_dir/${eco}_nets.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2 && [lindex $line 1] >= 2} {
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} {
      fail "net [lindex $line 0] is not in the edited database"
    }
    dict set routed [$net getName] $net
  }
}
close $stream

# window: the changed nets' pins with a margin
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {name net} $routed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
puts "window [lmap value $window {microns $value}] um, [dict size $routed] nets to route"

proc overlaps {box window} {
  lassign $window x1 y1 x2 y2
  return [expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}]
}

# hold every other net
set held 0
set dropped 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set inside 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[overlaps $shape $window]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      incr held
    } else {
      incr dropped
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "held $held nets in the window as fixed wiring, dropped the wires of $dropped others"

# route on M2 to M4, over the pins on M1
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build_dir/${eco}_route_drc.rpt \
  -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
  fail "$violations routing violations, see $build_dir/${eco}_route_drc.rpt"
}

# every new wire lies in the held window and below M5
lassign $window x1 y1 x2 y2
set inner [list [expr {$x1 + $held_margin}] [expr {$y1 + $held_margin}] [expr {$x2 - $held_margin}] [expr {$y2 - $held_margin}]]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no wire after routing"
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    lassign $inner ix1 iy1 ix2 iy2
    if {[$shape xMin] < $ix1 || [$shape yMin] < $iy1 || [$shape xMax] > $ix2 || [$shape yMax] > $iy2} {
      fail "net $name leaves the held window at ([microns [$shape xMin]], [microns [$shape yMin]])"
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      fail "net $name is routed on level $level"
    }
  }
}
puts "[dict size $routed] nets routed within the window on M1 to $top_layer"

write_def $build_dir/${eco}_route.def
