# The netlist edit of release 1.1's patch, on a linked design: the plan's
# new registers and logic, the changed points rewired, and the sweep of what
# is left without loads. The layout's ECO stage and the patched synthesis
# netlist share it; eco_scan_flops picks the scan twins of new flops.

set twin_of {}
foreach {plain scan} $scan_twins {
  dict set twin_of $plain $scan
}

proc storage_cell {master} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    fail "cell $name is not in the libraries"
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the database keeps brackets in names escaped, as the netlist writer does
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  return $net
}

proc net_named {name} {
  set name [db_name $name]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::eco_new_nets $name
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set touched {}
set eco_new_nets {}
set eco_new_cells {}

# registers of the start layout by their name in synthesis, without the
# suffix that gives their type
set register_of {}
foreach inst [$block getInsts] {
  if {[storage_cell [$inst getMaster]]} {
    dict set register_of [lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0] $inst
  }
}

proc register {base} {
  if {![dict exists $::register_of $base]} {
    fail "the start layout has no register $base"
  }
  return [dict get $::register_of $base]
}

proc flop_net {name} {
  return "[string map {\[ _ \] _ \$ _} $name]_qn"
}

# A port's logic hangs on the output of its input buffer, where the layout
# has one, so that the port keeps its load.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set tie_count 0
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [find_net $name]
      if {$net eq "NULL"} {
        fail "the start layout has no net $name"
      }
      return $net
    }
    new_net {
      return [net_named $name]
    }
    register {
      set iterm [[register $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [net_named "${::eco_prefix}[flop_net $name]"]
      }
      return [$iterm getNet]
    }
    new_register {
      return [net_named [flop_net $name]]
    }
    port {
      return [port_net $name]
    }
    macro {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        fail "no macro $name"
      }
      return [[$inst findITerm $pin] getNet]
    }
    const {
      set cell [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create [ord::get_db_block] [master $cell] "${::eco_prefix}tie[incr ::tie_count]"]
      lappend ::eco_new_cells $inst
      set net [net_named "${::eco_prefix}tie${::tie_count}_out"]
      [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
      return $net
    }
  }
  fail "unknown reference $reference"
}


# new registers, on the scan twins of their cells in a layout
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name plain clock pins
  if {$clock ne "core_clk"} {
    fail "new register $name is clocked by $clock"
  }
  if {![regexp {^(.*)_ASAP7_75t_(.*)$} $plain -> function vt] || ![dict exists $twin_of $function]} {
    fail "no scan twin for $plain"
  }
  set cell [expr {$eco_scan_flops ? "[dict get $twin_of $function]_ASAP7_75t_$vt" : $plain}]
  set inst [odb::dbInst_create $block [master $cell] [db_name $name]]
  lappend eco_new_cells $inst
  lappend new_flops $inst
  [$inst findITerm QN] connect [net_named [flop_net $name]]
}

# new logic
foreach entry $eco_cells {
  lassign $entry name cell pins
  set inst [odb::dbInst_create $block [master $cell] [db_name $name]]
  lappend eco_new_cells $inst
  foreach pair $pins {
    lassign $pair pin reference
    connect $inst $pin [reference_net $reference]
  }
}
foreach inst $new_flops {
  set name [$inst getName]
  foreach entry $eco_registers {
    if {[db_name [lindex $entry 0]] eq $name} {
      foreach pair [lindex $entry 3] {
        lassign $pair pin reference
        connect $inst $pin [reference_net $reference]
      }
    }
  }
}

# the changed points' fan-in cones in the start layout, cut at registers,
# ports and macros, which bound what the patch may remove
proc cone_cells {nets} {
  set found {}
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[storage_cell [$inst getMaster]] || [[$inst getMaster] isBlock] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# changed points take the new logic; their old nets start the sweep
set old_nets {}
set changed_count 0
foreach entry $eco_changed {
  set kind [lindex $entry 0]
  switch $kind {
    register {
      lassign $entry kind base pin reference
      set iterm [[register $base] findITerm $pin]
    }
    output {
      lassign $entry kind port reference
      fail "the patch changes output $port, which this stage does not rewire"
    }
    macro {
      lassign $entry kind name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
    }
  }
  set net [reference_net $reference]
  lappend old_nets [$iterm getNet]
  connect [$iterm getInst] [[$iterm getMTerm] getName] $net
  incr changed_count
}

# sweep: logic that no longer drives anything goes, back to registers,
# ports and macros
set removed {}
proc sweep {nets} {
  set block [ord::get_db_block]
  set pending {}
  foreach net $nets {
    if {$net ne "NULL"} {
      lappend pending [$net getName]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} {
      continue
    }
    set driver_master [$driver getMaster]
    if {[storage_cell $driver_master] || [$driver_master isBlock]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend ::removed [list [$driver getName] [$driver_master getName]]
    dict unset ::touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
  }
}
set cone [cone_cells $old_nets]
sweep $old_nets

puts "eco1: $changed_count changed points, [llength $eco_new_cells] cells added, [llength $removed] removed"
