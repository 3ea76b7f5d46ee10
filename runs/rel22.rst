Release 2.2: the metal-only ECO on release 2.1's layout
=======================================================

Release 2.2 adds a clear of ``STALL_MAX`` (``CTRL`` bit 1), makes ``CTRL``
read 2 and sets IDCODE to 0x2B7AC001, as a change of M1 to M4 and V1 to V3
alone on release 2.1's released layout. The RTL change is
``release22/rtl.patch`` and the bench change ``release22/tb.patch``, both
applied after 2.1's patches to the copy in ``build/rel22``. The ECO starts
from 2.1's final database, which ``make rel22-start`` first holds to the
digests of 2.1's release build. This record holds the RTL run, the proofs,
the ECO stage and its timing, the mask comparison, the record run
``rec22`` and the own checks.

RTL checks and proofs
---------------------

``make rel22-rtl`` (sign-off's lock, design, bench, coverage and mutants on
the 2.2 copy, 7 min 13 s) passed: every one of the twelve bench runs,
coverage 98.36% of lines and 95.05% of branches, mutants 28 of 30 and 17 of
20 in control logic. The clear's tests stand in existing runs (the
specification, section "Release 2.2", lists them). The ``dma`` run sweeps a
window's close over a read of ``STALL_MAX`` and a clear written back to back
in 43 steps and checks each outcome; it prints the gap of the review's M3::

  FIGURE stall_clear_gap_cycles 30

A close in any of 30 core cycles between the read and the clear is lost,
with ``core_clk`` at 1.0 ns and ``reg_clk`` at 4.0 ns, against the review's
estimate of about 35. Three bench checks were each seen to fail once on a
planted fault in a scratch copy: the close winning over the clear (``dma``),
``restart`` also clearing (``regs``, ``reset_reg``), and mutant 101, the
stall gate's enable, which now fails ``dma`` where 2.1's bench let it
survive. The mutant draw put no mutant into the new logic, so the mutants
check says nothing about it.

``make rel22-proofs`` (2 min 11 s at -j 2) proves ``register_port`` and
``convergence_controller`` against 2.1's twice, with no clear written and
with clears allowed (2.2's ``STALL_MAX`` never above 2.1's), and
``jtag_tap`` equal but for IDCODE's bits 29:28; a script holds the top to
2.1's but for the clear's wire. All pass, and ``make rel22-proofs-faults``
shows each of the six failing on its planted fault.

The ECO stage
-------------

``flow/eco22.tcl`` edits 2.1's final database by query. It finds the
``WORD_CTRL`` decode and the write access at ``restart_q``'s decode, the
update term of the 16 next-state gates of ``stall_max_q`` as the one net
that all of them read, and the stall gate's enable inverter; it takes the
``u_regs`` island and the ``u_control`` island nearest those gates, and for
each changed IDCODE bit the nearest tie cell of its new value::

  restart decode _122422_ (AND5x1_ASAP7_75t_R): write access _022598_, word bits 1:0 _022502_, word bits 3:2 _022510_
  update term _052497_ from _123165_: 16 pins, inverters rebuffer4758 _123166_
  controller island spare_control_5, 13.969 um from the next-state gates on average
  IDCODE bit 28: 1 loads from u_tap.g_version\[0\].u_revision.u_high to u_tap.g_version\[2\].u_revision.u_low, 0.864 um away
  IDCODE bit 29: 1 loads from u_tap.g_version\[1\].u_revision.u_low to u_tap.g_version\[0\].u_revision.u_high, 0.594 um away
  scan: spare_regs_0_SDFHx1_0 joins between u_regs.core_rdata_q\[8\]$_DFF_P_ and u_regs.core_rdata_q\[11\]$_DFF_P_, 1.08 um more chain wire, enable scan_enable_0_17
  73 connections changed, 32 nets to route

No cell is added, removed, moved or resized. 19 spare cells take a function
(12 of ``spare_regs_0``, 7 of ``spare_control_5``), and two cells of the
read path become spares. ``eco22_edits.rpt`` lists every changed
connection.

Only nets whose wiring lies below M5 in 2.1 may change their pins, since
each is routed again; the stage fails otherwise. No net of the reset tree
qualifies, as every one reaches M5 to M7, so the clear register has no
reset (the specification, section "Release 2.2", gives why that is
invisible at the ports), and the write access is taken from a hold-buffered
copy below M5.

``flow/eco22_route.tcl`` routes the 29 nets with two or more pins in a
scratch copy. Every other net in the window around their pins (24.8 to 66.8
by -5.6 to 39.9 um) becomes fixed special wiring, 5,798 nets, and every
other net's wiring is dropped in the copy. The router then finished with no
violation in 2.2 s, 6 um of M2, 107 um of M3, 101 um of M4 and 414 vias,
all within the window and below M5. ``scripts/def_splice.py`` takes those
29 nets' wiring into the edited DEF. The final DEF differs from 2.1's in the
32 changed nets alone: components, pins, special nets and every other net
are equal line for line.

Timing, first attempt and fix
-----------------------------

The first attempt fed the decode straight from the register port's flops
and put an AO22 behind the read bit's inverter. The router's extracted
timing (``eco22_timing.rpt``) then read::

  func_slow    setup wns    -19.3 ps   (u_regs.core_rdata_q[1], the read path)
  shift_slow   hold wns     -72.5 ps   (hold_wdata_q[1] to the clear register)
  shift_fast   hold wns     -65.6 ps

The register port's inputs come from ``reg_clk``, whose tree reaches the
port about 190 ps before ``core_clk``'s in shift mode, so the existing paths
into ``core_clk`` registers carry hold buffers. Each decode input now
comes from the last copy that those hold buffers already give, and the
decode passes an inverter pair and the island's AO22 (as a buffer) before
the register. The read path's detour to the island cost about 25 ps; the
OAI22 now takes the place of the read bit's inverter and of the first of
its four hold buffers, whose 35 ps of hold margin at FF allowed it. A third
attempt moved the AO22 from the scan input to the D path and the BUFx4 to
the scan input, because the chain trace (``scripts/chain_report.tcl``)
follows buffers and inverters only and lost a chain at the AO22. The
result, at SS and FF with the router's extraction:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps), 2.1
     - Setup WNS (ps), 2.2
     - Hold WNS (ps), 2.1
     - Hold WNS (ps), 2.2
   * - func SS / FF
     - 11.6 / 173.9
     - 11.6 / 173.9
     - 42.8 / 16.7
     - 42.8 / 16.7
   * - shift SS / FF
     - 360.8 / 431.8
     - 360.8 / 431.8
     - 42.8 / 16.7
     - 42.8 / 13.7

The hold of 13.7 ps at FF in shift mode is the clear register's scan input.

Masks
-----

``make rel22-masks`` compares 2.1's and 2.2's GDS layer by layer
(``scripts/compare_gds_layers.py``: the top cell's shapes as regions on
each layer, and placed cells by name and placement)::

  M1         differs (126 items, first: placement of VIA_VIA12 at r0 *1 186516,29484)
  M2         differs (326 items, first: top-level shapes on 20/0: 6973920 dbu2 changed)
  M3         differs (367 items, first: top-level shapes on 30/0: 33020928 dbu2 changed)
  M4         differs (168 items, first: top-level shapes on 40/0: 40833408 dbu2 changed)
  V1         differs (126 items, first: placement of VIA_VIA12 at r0 *1 186516,29484)
  V2         differs (199 items, first: placement of VIA_VIA23 at r0 *1 187524,25020)
  V3         differs (167 items, first: placement of VIA_VIA34 at r0 *1 172260,99504)
  differ: M1 M2 M3 M4 V1 V2 V3
  PASS: only masks among M1 M2 M3 M4 V1 V2 V3 differ

Every other layer, M5 to M9, V0 and V4 to V8, the base layers and the die
area, is equal. M1 and V1 change only through the VIA12 cells at the
changed pins. The comparison was seen to fail once, with M4 left out of the
allowed masks (``FAIL: masks outside M1 M2 M3 V1 V2 V3 differ: M4``).

Reproduction
------------

A clean clone of ``11559ff`` with an empty build folder (tree ``r22r``)
ran ``make rel22-handoff-views``: it rebuilt 2.1's layout equal to its
release digests, and the ECO gave a final DEF and netlist equal to those of
the working tree (SHA-256 ``81870d17...`` and ``18c85945...``), so the ECO
repeats exactly.

Record run, rec22
-----------------

``make record-rel22`` in the working tree at ``11559ff``, -j 8, 14:35 to
15:35: the whole sign-off of ``signoff/klt_tracker_1ghz_lp_eco1.toml`` with
``--record``. Every check passed but one::

  PASS  frozen       16 of 16 items passed, 428 s
  PASS  equiv        6 of 6 items passed, 957 s
  PASS  rtl          7 of 7 items passed, 1000 s
  PASS  slack        120 of 120 items passed, 1257 s
  PASS  power        5 of 5 items passed, 1473 s
  PASS  ir           2 of 2 items passed, 1828 s
  PASS  goals        8 of 8 items passed, 0 s
  ERROR faults       4 of 5 items passed, 711 s
          error scan_inputs_swapped: the command fails without the fault: make[2]: *** [mk/rel22.mk:139: rel22-scan-shift-sim] Error 2
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL klt_tracker_1ghz_lp_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

Its figures are setup +10.7 ps (func at SS) and hold +16.3 ps (func at FF),
101.37 mW on tracking at TT, 1.53% of drop on the worse rail, 0 cells
added, removed, resized or moved and 32 nets rerouted. The scan shift
fault's clean run failed in the fault copy, which lacks the final database
(sign-off copies no built file over 1 MB that no fault names): the make
target held the netlist as given but not the database behind it. With the
netlist held too (``d3f8452``), ``signoff run ... --only faults`` (run
``rel22_faults``) passed::

  PASS  faults       5 of 5 items passed, 673 s

The fault of 2.2's own, the controller island's NOR2 left with its clear
input on the tie net, is caught by ``equiv``.

Own checks
----------

The own checks ran in the clean clone ``r22r`` on the same layout (``make
-k rel22-checks-rest`` at ``d769607``, and its shared part again after the
target's fix)::

  PASS: only masks among M1 M2 M3 M4 V1 V2 V3 differ
  register_port: PASS, 4 of 4 tasks, 3 s
  convergence_controller: PASS, 4 of 4 tasks, 125 s
  jtag_tap: PASS, 2 of 2 tasks, 2 s
  top_wiring: PASS
  SCAN PASS: 16 chains, 781 to 783 flops, flushed with 0 and 1 and a pattern of 1574 bits
  RESET PASS: desc_ready dma_ready res_valid reg_ack tdo_en known in and after reset
  PASS IDCODE after reset reads 0x2b7ac001, 0x2b7ac001 expected
  TAP BIST PASS
  hold buffers 6120, share 3.62% (limit 8%)
  core_clk slow     12568    290.4   304.5   323.6    33.2    61.2   209.0    56.1  10 at 318.3 to 329.8
  PASS: SLVT under 32% of the cells (1.47%)
  PASS: no wire or via inside the reserved M7 bands
  macro klt_tracker: 648 pins and 738 pin shapes compared, outline and pins equal: pass

The drop runs (``make rel22-ir`` in the working tree, after the BIST power
bench was given 2.2's IDCODE in ``c86bc9a``; it had failed on ``FAIL IDCODE
reads 2b7ac001``)::

  power 82.5 mW: cells and macro views 41.4 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.51%, margin 0.89 points
  over 32 offsets: worst 2.91% at 25.0 37.5; over the limit at 5 offsets (12.5 37.5, 25.0 0.0, 25.0 37.5, 62.5 37.5, 75.0 37.5)
  power 102.0 mW: cells and macro views 60.8 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.45%, margin 0.95 points
  over 32 offsets: worst 2.78% at 25.0 37.5; over the limit at 3 offsets (12.5 37.5, 25.0 37.5, 75.0 37.5)

They equal 2.1's to the digit, as the cells and their activity but for a
few nets are 2.1's.

Two own checks miss:

- The own equivalence run of the final netlist against the 2.2 RTL gives
  no answer (``Verdict: INCONCLUSIVE (exit 2): no-proof no relation between
  the registers was found``, 778 s), with 2.2's synthesis guiding it and
  again with 2.1's (687 s). As for release 1.1's ECO, the layout's
  registers and encodings come from an earlier synthesis than the RTL that
  the check reads. Sign-off's ``equiv`` (against the resynthesized 2.2 RTL)
  and ``rtl`` passed, and stand alone.
- The hand-off's model check misses on the five SS models at
  ``desc_data[47]`` (hold 33.78 ps more pessimistic than the netlist,
  against 30 ps), as on 2.1: the block's logic at that port is unchanged.

The abstract has 2.1's lines in another order (the supply pins first), and
the utilization with the budgeted growth is 2.1's placement's (54.09%,
listed for 2.1), since no cell moved.

Sign-off's DRC runs the kit's deck on a sample of windows. In rec22, 7 of
its 85 windows overlap the window of the change (the windows' M3 extents
against 24.8 to 66.8 by -5.6 to 39.9 um), the two spare islands among them,
and none has a violation outside the rules that stock blocks break.

Release run, rel22r
-------------------

``make release-rel22`` in the clean clone ``r22r`` at ``9417ea6`` (the
record's rows committed), -j 8, 15:55 to 16:50. It rebuilt 2.1's layout
equal to its release digests and the ECO's layout equal to rec22's, and
ended::

  PASS  frozen       16 of 16 items passed, 401 s
  PASS  equiv        6 of 6 items passed, 789 s
  PASS  rtl          7 of 7 items passed, 891 s
  PASS  slack        120 of 120 items passed, 1324 s
  PASS  power        5 of 5 items passed, 1671 s
  PASS  ir           2 of 2 items passed, 2050 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       5 of 5 items passed, 597 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS klt_tracker_1ghz_lp_eco1: 32 passed; not applicable: antenna, levels

Nothing is pending, the five planted faults were caught, and every figure
of ``rec22`` was met again. Release 2.2 is signed off with this run.
