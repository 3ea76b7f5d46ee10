source flow/common.tcl

# start: release 2.2's final database, as released
read_db $::env(ECO_START)
set block [ord::get_db_block]
set top_layer M4

source flow/eco_edit.tcl

# register port: the core request gated by the registered logic reset
# The request gate reads the inverted outputs of both request synchronizers.
# Its output moves to a new net, and a spare AO22 with its second pair on
# the island's tie drives the old request net with the request and the
# inverted output of status_q[0].
set request_flop [inst_named {u_regs.u_req_sync.stage2_q$_DFF_P_}]
set up_flop [inst_named {u_regs.u_reg_up_sync.stage2_q$_DFF_P_}]
set request_n [pin_net $request_flop QN]
set up_n [pin_net $up_flop QN]
set request_gate {}
foreach iterm [loads $request_n] {
  set inst [$iterm getInst]
  if {[string match NOR2* [cell_of $inst]] && $up_n in [input_nets $inst]} {
    lappend request_gate $inst
  }
}
if {[llength $request_gate] != 1} {
  fail "[llength $request_gate] NOR2 gates read both request synchronizers, not one"
}
set request_gate [lindex $request_gate 0]
set request [pin_net $request_gate Y]
set access_gates {}
foreach iterm [loads $request] {
  lappend access_gates [$iterm getInst]
}
puts "request gate [$request_gate getName] ([cell_of $request_gate]) drives [$request getName],\
  [llength $access_gates] loads: [lmap inst $access_gates {$inst getName}]"

set status_flop [inst_named {u_regs.status_q[0]$_DFF_P_}]
set running [pin_net $status_flop QN]
lassign [logic_source [pin_net $status_flop D]] status_source
puts "status_q\[0\] [$status_flop getName]: inverted output [$running getName], D from [$status_source getName]"

# the island with a free AO22 nearest to the request gate and its loads
set best 1e30
set island {}
foreach inst [insts_matching {spare_*_AO22x1_0}] {
  regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> candidate
  set free 1
  foreach net [input_nets $inst] {
    if {[$net getName] ne "${candidate}_low"} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set total [distance $inst $request_gate]
  foreach load $access_gates {
    set total [expr {$total + [distance $inst $load]}]
  }
  if {$total < $best} {
    set best $total
    set island $candidate
  }
}
if {$island eq ""} {
  fail "no island has a free AO22"
}
puts "request island $island, [microns [expr {$best / ([llength $access_gates] + 1)}]] um from the gate and its loads on average"

set gate [spare $island AO22x1_0]
set request_raw [new_net eco23_request_raw]
connect $request_gate Y $request_raw
connect $gate A1 $request_raw
connect $gate A2 $running
connect $gate Y $request

# The gate and its wires cost the request about 65 ps at SS, where release
# 2.2 had 64 ps of slack from it to the writes of THRESH. The write access,
# the AND of access and the write flag, passes a chain of hold buffers with
# about 48 ps of hold slack in every mode, so the second buffer of the chain
# is left out. It keeps its input and its output is left open.
set access [pin_net [inst_named u_regs.u_read_gate.u_icg] ENA]
if {[[driver $access] getInst] ni $access_gates} {
  fail "the read gate's enable [$access getName] is not driven by a load of the request"
}
set chain {}
foreach iterm [loads $access] {
  set inst [$iterm getInst]
  if {![string match AND2* [cell_of $inst]]} {
    continue
  }
  foreach start [loads [pin_net $inst Y]] {
    set buffers {}
    set next [$start getInst]
    while {[regexp {^hold[0-9]+$} [$next getName]]} {
      lappend buffers $next
      set net [pin_net $next Y]
      if {[llength [loads $net]] != 1} {
        break
      }
      set next [[lindex [loads $net] 0] getInst]
    }
    if {[llength $buffers] >= 3} {
      set chain $buffers
      set write_gate $inst
    }
  }
}
if {[llength $chain] < 3} {
  fail "the access [$access getName] reaches no AND2 with a chain of three hold buffers"
}
lassign $chain first skipped following
set kept [pin_net $first Y]
set dropped [pin_net $skipped Y]
connect $following A $kept
touch $dropped
[$skipped findITerm Y] disconnect
lappend edits "[$skipped getName]/Y [cell_of $skipped]: [$dropped getName] -> -"
puts "write access [$write_gate getName]: hold buffers [lmap inst $chain {$inst getName}], [$skipped getName] left out"

# IDCODE version 3
# A bit's loads are the pins of the gate ahead of its idcode_shift flop that
# a revision tie cell drives, and they move to the nearest tie cell of the
# new value among the eight.
set version 3
set ties {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach {kind pin value} {u_high H 1 u_low L 0} {
    lappend ties [list [inst_named "u_tap.g_version\[$bit\].u_revision.$kind"] $pin $value]
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set index [expr {28 + $bit}]
  set value [expr {($version >> $bit) & 1}]
  set flop [inst_named "u_tap.idcode_shift\[$index\]\$_DFFE_PP0P_"]
  lassign [logic_source [pin_net $flop D]] capture
  set bit_loads {}
  set present {}
  foreach iterm [$capture getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach tie $ties {
      lassign $tie inst pin
      if {[pin_net $inst $pin] eq $net} {
        lappend bit_loads $iterm
        if {$present ne "" && $present ne $tie} {
          fail "IDCODE bit $index is driven by two tie cells"
        }
        set present $tie
      }
    }
  }
  if {$present eq ""} {
    fail "IDCODE bit $index has no driving tie cell at [$capture getName]"
  }
  lassign $present inst pin present_value
  if {$present_value == $value} {
    puts "IDCODE bit $index stays on [$inst getName]"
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
    set net [output $candidate $candidate_pin eco23_idcode_$index]
  }
  foreach iterm $bit_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
  puts "IDCODE bit $index: [llength $bit_loads] loads from [$inst getName] to [$candidate getName],\
    [microns $best] um away"
}

write_edits eco23 "release 2.2's final database"
