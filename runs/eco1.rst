Run eco1: release 1.1 as a functional ECO
=========================================

The ECO of release 1.1 (memory test from the register port) on release 1.0's
database after its timing ECO and before fill (``build/flow/eco.odb``), by
``make eco1-layout`` and ``make eco1-checks``. The stage was first built and
judged in parts with ``--only`` at commits ``30e2072`` to ``8345452``
(section "Sign-off in parts"). Run ``rel11`` then rebuilt everything from a
clean checkout at commit ``3cfb47c`` with an empty build folder, by
``make -j3 signoff SIGNOFF_JOBS=8 ECO1_SIGNOFF_FLAGS=--record``: release
1.0's layout, its own checks and its whole sign-off, then the ECO's layout,
its own checks, its hand-off and its whole sign-off with ``--record``. Run
``release11`` is the ECO's whole sign-off with the release bars
(``make release-eco1``). The layout, cell counts and figures below are
those of ``rel11``; the earlier build in parts gave the same database.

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

Whole sign-off, run rel11
-------------------------

``make -j3 signoff SIGNOFF_JOBS=8 ECO1_SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``3cfb47c`` whose build folder began empty, started at
03:31 and ended at 06:14 (2 h 43 min). Make built release 1.0 (synthesis to
GDS, own checks, hand-off) and ran its whole sign-off, then built the ECO
(patched copy, synthesis, plan, ECO stage, fill, GDS, own checks, hand-off)
and ran the ECO's whole sign-off with ``--record``. Release 1.0's DEF and
figures came out as in ``release1`` (setup +32.86 ps, hold +10.96 ps,
100.31 mW); its record check found all 21 figures unchanged.

Release 1.0, ``signoff/klt_tracker.toml`` (last lines of the run)
::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      19 of 19 items passed, 6 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 70 s
    PASS  bench        14 of 14 items passed, 106 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  crossings    16 of 16 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  grid         7 of 7 items passed, 567 s
    PASS  lvs          7 of 7 items passed, 629 s
    PASS  rtl          7 of 7 items passed, 713 s
    PASS  gatesim      18 of 18 items passed, 1091 s
    PASS  macros       11 of 11 items passed, 1336 s
    PASS  power        5 of 5 items passed, 1409 s
    PASS  parasitics   3 of 3 items passed, 1488 s
    PASS  electrical   31 of 31 items passed, 1489 s
    PASS  slack        120 of 120 items passed, 1497 s
    PASS  corners      20 of 20 items passed, 1499 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  mutants      2 of 2 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 1811 s
    PASS  routing      5 of 5 items passed, 2046 s
    PASS  exceptions   3 of 3 items passed, 3057 s
    PASS  clocks       55 of 55 items passed, 3059 s
    PASS  constrained  40 of 40 items passed, 3059 s
    PASS  sdc          49 of 49 items passed, 3061 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 569 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS klt_tracker: 31 passed; not applicable: frozen, antenna, levels

Release 1.1, ``signoff/klt_tracker_eco1.toml``, with ``--record``
::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      19 of 19 items passed, 5 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 121 s
    PASS  bench        17 of 17 items passed, 140 s
    PASS  design       14 of 14 items passed, 193 s
    PASS  crossings    16 of 16 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  frozen       7 of 7 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  grid         7 of 7 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 723 s
    PASS  rtl          7 of 7 items passed, 1127 s
    PASS  macros       11 of 11 items passed, 1217 s
    PASS  parasitics   3 of 3 items passed, 1343 s
    PASS  electrical   31 of 31 items passed, 1344 s
    PASS  slack        120 of 120 items passed, 1353 s
    PASS  corners      20 of 20 items passed, 1354 s
    PASS  power        5 of 5 items passed, 1633 s
    PASS  gatesim      24 of 24 items passed, 1975 s
    PASS  drc          3 of 3 items passed, 2065 s
    PASS  mutants      2 of 2 items passed, 2107 s
    PASS  ir           2 of 2 items passed, 2135 s
    PASS  routing      5 of 5 items passed, 2329 s
    PASS  exceptions   3 of 3 items passed, 2902 s
    PASS  clocks       55 of 55 items passed, 2902 s
    PASS  constrained  40 of 40 items passed, 2902 s
    PASS  sdc          49 of 49 items passed, 2904 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 125 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS klt_tracker_eco1: 31 passed; not applicable: antenna, levels, record

The goals (9 of 9) are the limits' three and the ECO's own: cells added at
most 898 and removed at most 862 (sign-off counts 841 and 398), no start
cell moved, worst setup slack at least 30 ps, hold at least 10 ps, and
drop at most 1.60%. ``faults`` planted the E3 fault (results loaded every
cycle) and the bench failed on it. The 19 figures written are the
``klt_tracker_eco1`` rows of ``runs/signoff.csv``.

Release run, release11
----------------------

``make release-eco1 SIGNOFF_JOBS=12`` in the same checkout and build folder,
pulled to commit ``d9776f8`` (which adds the record of ``rel11``; no stage
was redone), ran the ECO configuration's whole sign-off with the release
bars from 06:15 to 07:10. It ended in ``SIGNOFF PASS`` with nothing pending:
32 checks passed, antenna and levels had nothing to judge, and the record
check found all 19 recorded figures of ``rel11`` within its bounds (21
items). ``frozen`` found no change to ports, pins, pin order, outline,
placement or clock tree beyond the listed ones, with 841 cells added, 398
removed, none moved or resized and 2,051 nets routed again.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      19 of 19 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  bench        17 of 17 items passed, 124 s
    PASS  design       14 of 14 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  frozen       7 of 7 items passed, 375 s
    PASS  equiv        6 of 6 items passed, 537 s
    PASS  placement    4 of 4 items passed, 960 s
    PASS  rtl          7 of 7 items passed, 1265 s
    PASS  grid         7 of 7 items passed, 1297 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  macros       11 of 11 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1490 s
    PASS  lvs          7 of 7 items passed, 1499 s
    PASS  mutants      2 of 2 items passed, 1516 s
    PASS  crossings    16 of 16 items passed, 1523 s
    PASS  parasitics   3 of 3 items passed, 1568 s
    PASS  electrical   31 of 31 items passed, 1570 s
    PASS  slack        120 of 120 items passed, 1577 s
    PASS  corners      20 of 20 items passed, 1577 s
    PASS  power        5 of 5 items passed, 1737 s
    PASS  ir           2 of 2 items passed, 1982 s
    PASS  routing      5 of 5 items passed, 2609 s
    PASS  exceptions   3 of 3 items passed, 2926 s
    PASS  constrained  40 of 40 items passed, 2926 s
    PASS  clocks       55 of 55 items passed, 2926 s
    PASS  sdc          49 of 49 items passed, 2927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 120 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS klt_tracker_eco1: 32 passed; not applicable: antenna, levels

Sign-off in parts, before rel11
-------------------------------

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

Release 1.1's figures are those of run ``rel11``; release 1.0's those of
``release1``, which ``rel11`` reproduced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst setup slack, sign-off
     - +32.9 ps
     - +33.5 ps
   * - Worst hold slack, sign-off
     - +11.0 ps (shift, FF)
     - +11.2 ps (shift, FF)
   * - Flow's own slack after the stage
     - +31.4 / +16.5 ps
     - +29.4 / +15.2 ps
   * - Power, tracking, TT (sign-off)
     - 100.3 mW
     - 100.5 mW
   * - Static drop VDD, VSS at the required offset (sign-off)
     - 1.49%, 1.54%
     - 1.49%, 1.54%
   * - Static drop on BIST at the required offset (own run)
     - 1.38%, 1.36% at 76.3 mW
     - 1.38%, 1.36% at 76.5 mW
   * - Utilization, placed cells (sign-off)
     - 52.0%, 87,501
     - 52.2%, 87,944
   * - Cell area (sign-off)
     - 12,903 um2
     - 12,970 um2
   * - Coverage, lines and branches
     - 98.6%, 95.0%
     - 98.3%, 95.1%
   * - Mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (the same five survivors)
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
     - 18.7 ps, 270.0 ps, 12,326 sinks
     - 18.6 ps, 270.7 ps, 12,420 sinks

Own checks on the final netlist in run ``rel11``, all passing: scan shift
through all 16 chains, the four-state reset simulation, the TAP and BIST
simulation of 1.0, and the register-port BIST with a fault planted in
``u_patch_l1_b2`` at 0xA7 read back through ``BIST_FAIL1``. The timing
models of all ten mode and corner pairs pass their check (+0.68 ps
optimistic, -16.83 ps pessimistic at most). The abstract's outline and
every pin shape equal 1.0's.

Drop at every offset of the bump array
--------------------------------------

``make eco1-ir`` on the same ECO database (built in a second clean checkout
at commit ``3cfb47c``) repeats release 1.0's own drop runs over the 32
offsets of the chip's bump array (run ``ir_offsets1``). Every offset's worst
rail is within 0.01 points of 1.0's:

.. list-table::
   :header-rows: 1

   * - Workload, own run
     - Power
     - Required offset (50, 25) um
     - Worst of 32 offsets
     - Offsets over 2.4%
   * - Tracking
     - 101.0 mW (1.0: 100.8)
     - 1.44% VDD, 1.46% VSS
     - 2.85% at (25, 37.5)
     - 5, as in 1.0
   * - All-macro BIST
     - 76.5 mW (1.0: 76.3)
     - 1.38% VDD, 1.36% VSS
     - 2.71% at (25, 37.5)
     - 2, as in 1.0

Open
----

- The project's own equivalence run of the ECO's routed netlist against the
  patched RTL (``make eco1-equivalence``) ends without an answer. It was run
  again on this layout with the ECO's own synthesis as guidance (no answer
  after 209 s) and with the TAP reset named and held for four cycles (no
  answer after 2,343 s); ``tools/README.rst`` has the excerpts. Sign-off's
  ``equiv`` (against release 1.0's synthesis with the same patch) and
  ``rtl`` pass, and are what hold the netlist to its RTL.
- ``files.synth`` is release 1.0's synthesis with the patch, not a whole
  resynthesis of the patched RTL, against which ``equiv`` left 350 lane
  registers undecided.
- The planted-fault model covers one failing address, so a second failing
  address after the first is not tested, as in 1.0.
- Everything that release 1.0's status lists as not checked (crosstalk,
  electromigration, dynamic drop, the macros' typical-only views, DRC on a
  sample of windows, LVS by tracing) holds for 1.1.
