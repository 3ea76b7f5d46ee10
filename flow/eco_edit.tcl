# queries

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [cell_of $inst]]
}

proc is_inverter {inst} {
  return [string match INV* [cell_of $inst]]
}

# the first driver that is not a buffer, with the net that it drives
proc logic_source {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      fail "net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return [list $inst $net]
    }
    set net [pin_net $inst A]
  }
}

# registers in the fan-in of a net, through at most depth gates
proc cone_registers {net depth} {
  set found {}
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    return $found
  }
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF|ICG|DLL)} [cell_of $inst]]} {
    return [list [string map {\\ ""} [$inst getName]]]
  }
  if {[is_buffer $inst]} {
    return [cone_registers [pin_net $inst A] $depth]
  }
  if {$depth == 0} {
    return $found
  }
  foreach input [input_nets $inst] {
    foreach name [cone_registers $input [expr {$depth - 1}]] {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return [lsort $found]
}

# the clock port behind a clock pin, through tree buffers and clock gates
proc clock_root {net} {
  for {set step 0} {$step < 60} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    if {[string match ICG* [cell_of $inst]]} {
      set net [pin_net $inst CLK]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [pin_net $inst A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst_a inst_b} {
  lassign [center $inst_a] ax ay
  lassign [center $inst_b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# highest routing level that a net's wire uses
proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# edits
# A net whose pins change is routed again from nothing, so it must lie
# below M5 already: the layers from M5 up are held.
set changed {}
set edits {}

proc touch {net} {
  set level [top_level $net]
  if {$level > [[[[ord::get_db] getTech] findLayer $::top_layer] getRoutingLevel]} {
    fail "net [$net getName] is routed up to level $level, above $::top_layer, and cannot be routed again"
  }
  dict set ::changed [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  # spares stay dont_touch, as in release 2.1, once connected
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  touch $net
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::edits "[$inst getName]/$pin [cell_of $inst]: $old_name -> [$net getName]"
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc spare {island cell} {
  set inst [inst_named ${island}_$cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[[$iterm getNet] getName] ne "${island}_low"} {
        fail "spare [$inst getName] is in use already"
      }
    }
  }
  return $inst
}

proc output {inst pin name} {
  set net [new_net $name]
  connect $inst $pin $net
  return $net
}

# unrouting
# Only the nets whose pins changed lose their wires, and every one of them
# lies below M5. The routing stage routes them again on M1 to M4 alone.
proc write_edits {name start} {
  set report [open $::build_dir/${name}_edits.rpt w]
  puts $report "# connections changed by flow/$name.tcl on $start"
  foreach line $::edits {
    puts $report $line
  }
  close $report
  set stream [open $::build_dir/${name}_nets.txt w]
  foreach net_name [lsort [dict keys $::changed]] {
    set net [dict get $::changed $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set pins [llength [$net getITerms]]
    if {$pins == 0} {
      odb::dbNet_destroy $net
      puts "net $net_name has no pins left and is removed"
      continue
    }
    puts $stream "$net_name $pins"
    if {$pins < 2} {
      puts "net $net_name keeps one pin and no wire"
    }
  }
  close $stream
  puts "[llength $::edits] connections changed, [dict size $::changed] nets to route"

  write_db $::build_dir/${name}_edit.odb
  write_def $::build_dir/${name}_edit.def
}
