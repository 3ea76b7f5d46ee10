Run eco1: release 1.1 as a functional ECO
=========================================

The ECO of release 1.1 (memory test from the register port) on release 1.0's
database after its timing ECO and before fill (``build/flow/eco.odb``), by
``make eco1-layout`` and ``make eco1-checks`` at commit ``30e2072`` and later,
with the stage of commit after ``8345452``. Sign-off of the ECO's
configuration was run in parts with ``--only`` (below). No whole sign-off
run, no ``--record`` run and no ``--release`` run of the ECO has been made
yet, so the goals and the record check have not been judged.

Cones found
-----------

``scripts/eco_cones.py`` compared the start layout's 13,970 compare points
with the patched synthesis (``register_port``, ``memory_bist`` and
``jtag_tap`` kept as modules). Points with differing signatures over 16,384
patterns are changed. The 1,552 points with equal signatures whose cones
reach a changed module were proved unchanged by the solver, none undecided.

.. list-table::
   :header-rows: 1

   * - Changed points (210)
     - Registers
   * - ``u_bist``
     - ``armed_before``, ``bist_armed``, ``bist_done``, ``bist_running``,
       ``bt_background``, ``bt_last``, ``bt_read``, ``bt_we``,
       ``element[2:0]``, ``index[7:0]``, ``run_first``, ``stepping``,
       ``write_phase``
   * - ``u_regs``
     - ``ack_q``, ``core_rdata_q[31:0]``, ``hold_pending_q``,
       ``hold_wdata_q[23:0]``, ``hold_we_q``, ``hold_word_q[3:0]``,
       ``rdata_q[31:0]``
   * - ``u_tap``
     - ``done_last`` (SETN and RESETN), ``status_done``,
       ``status_pass[9:0]``, ``status_fail_addr[79:0]``

New registers: 94 (``u_bist.result_pass[9:0]``, ``result_fail_addr[79:0]``,
``result_done``, ``reg_start_last``, ``u_regs.bist_ctrl_q[1:0]``). New logic:
682 cells of the patched netlist's cones, cut at registers, ports, macros and
417 start nets proved equal (14 candidates refused by the solver).

Layout
------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added by the patch (logic, flops, 32 scan buffers, 1 tie)
     - 809
   * - Cells added by repair (20 hold buffers, 12 slew and rebuffer cells, 16 resized new cells)
     - 48
   * - Cells removed (dead after the rewiring), of 862 in the changed points' cones
     - 398
   * - Start cells moved or resized
     - 0
   * - Nets routed again (stage's count; sign-off's ``nets_rerouted`` 2,051)
     - 1,522
   * - New clock sinks on existing ``core_clk`` leaves, no new tree buffer
     - 94

Sign-off's ``frozen`` check: cells_added 841, cells_removed 398,
cells_resized 0, cells_moved 0.

The first attempt repaired hold with ``repair_timing -hold`` on the whole
block: 15 failing endpoints took 1,365 hold buffers and 594 resizes of start
cells, and two resized start cells moved. The stage now keeps start cells
dont_touch during repair and mends hold only at the failing endpoints (20
buffers). Scan detours first hung long wires on functional outputs of flops
far from the new ones; a buffer at each end of each detour removed that.

Sign-off in parts
-----------------

.. list-table::
   :header-rows: 1

   * - Checks (``--only``)
     - Result
   * - lock, design, bench
     - pass (12 bench runs, the three of 1.1 included)
   * - frozen
     - pass, 7 of 7 (placement: 398 listed removals; clock tree: 94 new sinks)
   * - crossings, structure, size
     - pass
   * - rtl
     - pass, 7 of 7, 940 s
   * - equiv
     - pass, 6 of 6, 117 s, against release 1.0's synthesis with the same
       patch (``files.synth``); against a whole resynthesis 350 lane
       registers were undecided
   * - slack, electrical
     - pass, 120 of 120 and 31 of 31
   * - rebuilt
     - pass (``views/eco1``)

``frozen``, ``crossings`` and ``rtl`` ran on the layout before the last
change of the stage, which only renamed repair's hold buffers (same cells,
places and wires otherwise); ``slack`` and ``electrical`` on the layout
before that rename too.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release1``)
     - Release 1.1 (this run)
   * - Worst setup slack, sign-off
     - +32.9 ps
     - +33.5 ps
   * - Worst hold slack, sign-off
     - +11.0 ps (shift, FF)
     - +11.2 ps (shift, FF)
   * - Flow's own slack after the stage
     - +31.4 / +16.5 ps
     - +29.4 / +15.2 ps
   * - Hold buffers (own script)
     - 2.93%, 4,709
     - 2.88%, 4,653
   * - SLVT share (own script)
     - 4.6%
     - 4.63% (4,071 of 87,944)
   * - Scan chains
     - 775 to 776 flops
     - 781 to 782 flops, 2 lockup latches
   * - core_clk skew and insertion at SS (own script)
     - 18.7 ps, 270 ps, 12,326 sinks
     - 18.6 ps, 270.7 ps, 12,420 sinks
   * - Static drop, power, utilization, DRC, LVS
     - 1.54%, 100.3 mW, 52.0%
     - not run yet

Own checks on the final netlist, all passing: scan shift through all 16
chains, the four-state reset simulation, the TAP and BIST simulation of 1.0,
and the register-port BIST with a fault planted in ``u_patch_l1_b2`` at 0xA7
read back through ``BIST_FAIL1``. The timing models of all ten mode and
corner pairs pass their check (+0.68 ps optimistic, -16.83 ps pessimistic at
most). The abstract's outline and every pin shape equal 1.0's.

Not run or open: a whole sign-off run of the ECO (power, drop, DRC, LVS,
placement, routing, grid, macros, gatesim, coverage, mutants, the planted
fault and the goals were not run), its ``--record`` and ``--release`` runs,
and a ``make signoff`` from a clean checkout. The own equivalence run of the
ECO's netlist against the patched RTL (``make eco1-equivalence``) ended with
no proof (exit 2) after about 4 minutes; sign-off's ``rtl`` and ``equiv``
stand for it.
