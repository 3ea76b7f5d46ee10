source flow/common.tcl

# start: release 2.1's final database, as released
read_db $::env(ECO_START)
set block [ord::get_db_block]
set top_layer M4

source flow/eco_edit.tcl

# register port: the clear's decode and CTRL's read value
# The restart register's decode gives the write access and both halves of
# the CTRL word decode. The clear register takes a buffered copy of the
# write access that lies below M5.
set restart [inst_named {u_regs.restart_q$_DFF_P_}]
lassign [logic_source [pin_net $restart D]] restart_decode
set write_access NULL
set word_low NULL
set word_high NULL
foreach net [input_nets $restart_decode] {
  set registers [cone_registers $net 3]
  if {[lsearch -glob $registers {u_regs.hold_we_q*}] >= 0 && [lsearch -glob $registers {u_regs.core_done_q*}] >= 0} {
    set write_access $net
  } elseif {[llength $registers] == 2 && [string match {u_regs.hold_word_q\[0\]*} [lindex $registers 0]] \
      && [string match {u_regs.hold_word_q\[1\]*} [lindex $registers 1]]} {
    set word_low $net
  } elseif {[llength $registers] == 2 && [string match {u_regs.hold_word_q\[2\]*} [lindex $registers 0]] \
      && [string match {u_regs.hold_word_q\[3\]*} [lindex $registers 1]]} {
    set word_high $net
  }
}
foreach {name net} [list "write access" $write_access "word bits 1:0" $word_low "word bits 3:2" $word_high] {
  if {$net eq "NULL"} {
    fail "the restart decode [$restart_decode getName] has no $name input"
  }
}
puts "restart decode [$restart_decode getName] ([cell_of $restart_decode]): write access [$write_access getName],\
  word bits 1:0 [$word_low getName], word bits 3:2 [$word_high getName]"

set island spare_regs_0
set clear_flop [spare $island SDFHx1_0]
set tie [pin_net [inst_named ${island}_TIELOx1] L]

# The decode's inputs come from the register clock, whose tree reaches the
# register port about 190 ps before the core clock's in shift mode. Each
# input is taken from the last copy that the hold buffers of its existing
# paths give, below M5, and the decode reaches the register through an
# inverter pair and the island's AO22 as a buffer.
proc latest_copy {net} {
  set latest $net
  while 1 {
    set next {}
    foreach iterm [loads $net] {
      if {[is_buffer [$iterm getInst]]} {
        lappend next [pin_net [$iterm getInst] Y]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set net [lindex $next 0]
    if {[top_level $net] <= 4} {
      set latest $net
    }
  }
  if {[top_level $latest] > 4} {
    fail "no copy of [$net getName] lies below M5"
  }
  return $latest
}

set data_bit [inst_named {u_regs.hold_wdata_q[1]$_DFFE_PP_}]
set inputs {}
foreach {name net} [list access $write_access word_low $word_low word_high $word_high data_bit_n [pin_net $data_bit QN]] {
  set copy [latest_copy $net]
  dict set inputs $name $copy
  puts "clear decode: $name from [$copy getName], a copy of [$net getName]"
}

set word_not_ctrl [output [spare $island NAND2x1_1] Y eco22_word_not_ctrl]
connect [inst_named ${island}_NAND2x1_1] A [dict get $inputs word_low]
connect [inst_named ${island}_NAND2x1_1] B [dict get $inputs word_high]
set clear_word [output [spare $island NOR2x1_0] Y eco22_clear_word]
connect [inst_named ${island}_NOR2x1_0] A $word_not_ctrl
connect [inst_named ${island}_NOR2x1_0] B [dict get $inputs data_bit_n]
set clear_next_n [output [spare $island NAND2x1_0] Y eco22_clear_next_n]
connect [inst_named ${island}_NAND2x1_0] A [dict get $inputs access]
connect [inst_named ${island}_NAND2x1_0] B $clear_word
set clear_next [output [spare $island INVx2_0] Y eco22_clear_next]
connect [inst_named ${island}_INVx2_0] A $clear_next_n
set clear_next_n_late [output [spare $island INVx2_1] Y eco22_clear_next_n_late]
connect [inst_named ${island}_INVx2_1] A $clear_next
set clear_register_d [output [spare $island AO22x1_0] Y eco22_clear_register_d]
connect [inst_named ${island}_AO22x1_0] A1 $clear_next_n_late
connect [inst_named ${island}_AO22x1_0] A2 $clear_next_n_late
connect $clear_flop D $clear_register_d
set clear [output $clear_flop QN eco22_clear]

# CTRL reads 2: the CTRL word term ORed into bit 1 ahead of its read register
# The OR takes the place of the inverter that drove the read bit, which is
# left with its input on the island's tie and its output open, as a spare.
set read_flop [inst_named {u_regs.core_rdata_q[1]$_DFF_P_}]
lassign [logic_source [pin_net $read_flop D]] read_inverter read_bit
if {![is_inverter $read_inverter] || [llength [loads $read_bit]] != 1} {
  fail "read bit 1 [$read_bit getName] does not come from an inverter with one load"
}
set read_bit_n [pin_net $read_inverter A]
set read_load [lindex [loads $read_bit] 0]
set read_or [spare $island OAI22x1_0]
set read_bit_new [new_net eco22_read_bit1]
connect [$read_load getInst] [[$read_load getMTerm] getName] $read_bit_new
connect $read_or Y $read_bit_new
connect $read_or A1 $read_bit_n
connect $read_or A2 $read_bit_n
connect $read_or B1 $word_not_ctrl
connect $read_or B2 $word_not_ctrl
connect $read_inverter A $tie
touch $read_bit
[$read_inverter findITerm Y] disconnect
lappend edits "[$read_inverter getName]/Y [cell_of $read_inverter]: [$read_bit getName] -> -"

# The detour to the island costs the read path about 25 ps at SS, where
# release 2.1 had 12 ps, and its hold buffers give 35 ps more than shift
# mode needs at FF. The first of them is left out and becomes a spare.
set first_hold [$read_load getInst]
if {![is_buffer $first_hold]} {
  fail "read bit 1 reaches [$first_hold getName], not a hold buffer"
}
set skipped [pin_net $first_hold Y]
foreach iterm [loads $skipped] {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $read_bit_new
}
connect $first_hold A $tie
touch $skipped
[$first_hold findITerm Y] disconnect
lappend edits "[$first_hold getName]/Y [cell_of $first_hold]: [$skipped getName] -> -"
puts "read bit 1: [$read_bit_n getName] through [$read_or getName] in place of [$read_inverter getName]"

# convergence controller: the clear gates the update of STALL_MAX
# The update term is the one net that every next-state gate of the 16
# registers reads. Its inverted copies and its own pins at those gates are
# gated by the clear, so that both terms of each gate are 0 while it acts.
set stall_registers [insts_matching {u_control.stall_max_q\[*\]*}]
if {[llength $stall_registers] != 16} {
  fail "[llength $stall_registers] registers match u_control.stall_max_q, not 16"
}
set next_gates {}
set shared {}
foreach register $stall_registers {
  lassign [logic_source [pin_net $register D]] gate
  lappend next_gates $gate
  set names [lsort -unique [lmap net [input_nets $gate] {$net getName}]]
  if {$shared eq ""} {
    set shared $names
  } else {
    set shared [lmap name $shared {expr {$name in $names ? $name : [continue]}}]
  }
}
if {[llength $shared] != 1} {
  fail "the next-state gates of STALL_MAX share [llength $shared] nets ($shared), not one"
}
set update [$block findNet [lindex $shared 0]]
set update_pins {}
set update_inverters {}
foreach iterm [loads $update] {
  set inst [$iterm getInst]
  if {$inst in $next_gates} {
    lappend update_pins $iterm
  } elseif {[is_inverter $inst]} {
    lappend update_inverters $inst
  } else {
    fail "update term [$update getName] has a load [$inst getName] outside the next-state gates"
  }
}
set inverted_pins 0
foreach inst $update_inverters {
  foreach iterm [loads [pin_net $inst Y]] {
    if {[$iterm getInst] ni $next_gates} {
      fail "inverted update term [[pin_net $inst Y] getName] reaches [[$iterm getInst] getName]"
    }
    incr inverted_pins
  }
}
if {[llength $update_pins] != 16 || $inverted_pins != 16} {
  fail "update term [$update getName]: [llength $update_pins] direct and $inverted_pins inverted pins, not 16 and 16"
}
puts "update term [$update getName] from [[[driver $update] getInst] getName]: 16 pins, inverters\
  [lmap inst $update_inverters {$inst getName}]"

set gate [inst_named u_control.u_stall_gate.u_icg]
set enable_net [pin_net $gate ENA]
set enable_inverter [[driver $enable_net] getInst]
if {![is_inverter $enable_inverter] || [llength [loads $enable_net]] != 1} {
  fail "the stall gate's enable [$enable_net getName] is not an inverter's alone"
}
set idle [pin_net $enable_inverter A]
puts "stall gate enable [$enable_net getName] = not [$idle getName]"

# the island nearest the next-state gates
set best 1e30
foreach tie [insts_matching {spare_control_*_TIELOx1}] {
  set total 0
  foreach inst $next_gates {
    set total [expr {$total + [distance $tie $inst]}]
  }
  if {$total < $best} {
    set best $total
    regexp {^(spare_control_[0-9]+)_} [$tie getName] -> island
  }
}
puts "controller island $island, [microns [expr {$best / 16}]] um from the next-state gates on average"

set clear_n [output [spare $island INVx2_0] Y eco22_clear_n]
connect [inst_named ${island}_INVx2_0] A $clear
set keep_n [output [spare $island NOR2x1_0] Y eco22_update_or_clear_n]
connect [inst_named ${island}_NOR2x1_0] A $update
connect [inst_named ${island}_NOR2x1_0] B $clear
set keep [output [spare $island INVx2_1] Y eco22_update_or_clear]
connect [inst_named ${island}_INVx2_1] A $keep_n
foreach inst $update_inverters {
  connect $inst A $keep
}
set take_local [output [spare $island AO22x1_0] Y eco22_update_kept_local]
connect [inst_named ${island}_AO22x1_0] A1 $update
connect [inst_named ${island}_AO22x1_0] A2 $clear_n
set take [output [spare $island BUFx4_0] Y eco22_update_kept]
connect [inst_named ${island}_BUFx4_0] A $take_local
foreach iterm $update_pins {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $take
}
set idle_kept_n [output [spare $island NAND2x1_0] Y eco22_idle_kept_n]
connect [inst_named ${island}_NAND2x1_0] A $idle
connect [inst_named ${island}_NAND2x1_0] B $clear_n
set idle_kept [output [spare $island NAND2x1_1] Y eco22_idle_kept]
connect [inst_named ${island}_NAND2x1_1] A $idle_kept_n
connect [inst_named ${island}_NAND2x1_1] B $idle_kept_n
connect $enable_inverter A $idle_kept

# IDCODE version 2
# Each bit's load moves to the nearest tie cell of its new value among the
# eight, since an unread tie cell was placed with no pull towards the TAP.
set version 2
set ties {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach {kind pin value} {u_high H 1 u_low L 0} {
    lappend ties [list [inst_named "u_tap.g_version\[$bit\].u_revision.$kind"] $pin $value]
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set value [expr {($version >> $bit) & 1}]
  set present {}
  foreach tie $ties {
    lassign $tie inst pin
    set net [pin_net $inst $pin]
    if {$net ne "NULL" && [string match "u_tap.g_version?$bit?.*" [string map {\\ ""} [$inst getName]]] && [llength [loads $net]]} {
      set present $tie
    }
  }
  if {$present eq ""} {
    fail "IDCODE bit [expr {28 + $bit}] has no driving tie cell"
  }
  lassign $present inst pin present_value
  set bit_loads [loads [pin_net $inst $pin]]
  if {$present_value == $value} {
    puts "IDCODE bit [expr {28 + $bit}] stays on [$inst getName]"
    continue
  }
  set best 1e30
  set chosen {}
  foreach tie $ties {
    lassign $tie candidate candidate_pin candidate_value
    if {$candidate_value != $value} {
      continue
    }
    set total 0
    foreach iterm $bit_loads {
      set total [expr {$total + [distance $candidate [$iterm getInst]]}]
    }
    if {$total < $best} {
      set best $total
      set chosen $tie
    }
  }
  lassign $chosen candidate candidate_pin
  set net [pin_net $candidate $candidate_pin]
  if {$net eq "NULL"} {
    set net [output $candidate $candidate_pin eco22_idcode_[expr {28 + $bit}]]
  }
  foreach iterm $bit_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
  puts "IDCODE bit [expr {28 + $bit}]: [llength $bit_loads] loads from [$inst getName] to [$candidate getName],\
    [microns $best] um away"
}

# scan: the clear register joins the chain link nearest to it
# A link is a flop's inverted output that feeds the next flop's scan input
# alone among the scan inputs. Both nets that change must lie below M5.
set best 1e30
set link {}
foreach inst [$block getInsts] {
  if {![string match SDF* [cell_of $inst]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set here [distance $inst $clear_flop]
  if {$here > 20000} {
    continue
  }
  set out [pin_net $inst QN]
  set enable [pin_net $inst SE]
  if {$out eq "NULL" || $enable eq "NULL" || [top_level $out] > 4 || [top_level $enable] > 4} {
    continue
  }
  set successors {}
  foreach iterm [loads $out] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors [$iterm getInst]
    }
  }
  if {[llength $successors] != 1} {
    continue
  }
  set following [lindex $successors 0]
  if {[clock_root [pin_net $inst CLK]] ne "core_clk" || [clock_root [pin_net $following CLK]] ne "core_clk"} {
    continue
  }
  set added [expr {$here + [distance $clear_flop $following] - [distance $inst $following]}]
  if {$added < $best} {
    set best $added
    set link [list $inst $following $out $enable]
  }
}
if {$link eq ""} {
  fail "no scan link below M5 within 20 um of the clear register"
}
lassign $link leading following link_net enable
# the scan input passes the island's buffer, for hold in shift mode
set scan_buffer [spare spare_regs_0 BUFx4_0]
set scan_in [output $scan_buffer Y eco22_clear_scan_in]
connect $scan_buffer A $link_net
connect $clear_flop SE $enable
connect $clear_flop SI $scan_in
connect $following SI $clear
puts "scan: [$clear_flop getName] joins between [$leading getName] and [$following getName],\
  [microns $best] um more chain wire, enable [$enable getName]"

write_edits eco22 "release 2.1's final database"
