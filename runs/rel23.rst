Release 2.3: the read word through a core reset
================================================

A read of a core register whose acknowledge reaches ``reg_ack`` while
``core_rst_n`` is low returned the register's reset value in releases 1.0
to 2.2: ``THRESH`` written 0x6B3A read 0x800 when ``core_rst_n`` fell three
to five ``reg_clk`` cycles after ``reg_req`` rose. The interface
specification, section "Where requests meet", says that such an access was
carried out before the reset, so a read must return the value from before
it. Release 2.3 mends it on release 2.2's layout by a change of M1 to M4
and V1 to V3. This record holds the cause, the RTL change and its checks,
the ECO stage, and the record, release and own runs.

Cause
-----

In ``register_port``, ``access`` is ``core_req && !core_done_q &&
!core_ack_q``. The logic reset holds ``core_done_q`` and ``core_ack_q`` at 0
while the register side's request is still up, so ``access`` is 1 in every
cycle of the reset, and the read word ``core_rdata_q`` is loaded again with
the reset values while the acknowledge of the read made before the reset is
crossing to ``reg_clk``. The register side takes the reloaded word. The
existing sweep of a core reset over an access (``reset_core`` run) let this
pass: for a read acknowledged within its grace time after the reset it
accepted either value. Every release has the same handshake.

The RTL change
--------------

The direct mend, ``access`` gated by the logic reset, could not be built on
2.2's layout: the logic reset leaves the synchronizer at x = 102 um on M6,
and every copy near the register port at x = 52 um is routed on M5 or M7,
where a metal-only change of M1 to M4 cannot add a pin. ``status_q[0]``,
the logic reset registered for ``STATUS``, stands beside the request gate
with its inverted output on M3. ``release23/rtl.patch`` therefore gates
``core_req`` with ``!status_q[0]``. The core leaves the request alone from
the second cycle of the logic reset to the first cycle after it, and in the
first cycle an acknowledge in flight still holds ``access`` low. The patch
also sets IDCODE to 0x3B7AC001.

The bench patch ``release23/tb_reset_read.patch`` adds to the ``reset_core``
run a sweep of the fall of ``core_rst_n`` over a read, 50 offsets a fifth of
a ``reg_clk`` cycle apart, for ``THRESH`` (0x6B3A) and ``ITER_LIMIT``
(0x3A), each reset 18 cycles long, and one read each of ``ITER_COUNT`` and
``STALL_MAX`` after tracking two features, at an offset that gave an
acknowledge in the reset. Every read acknowledged while ``core_rst_n`` is
low must return the value from before the reset, any other that value or
the reset value, and at least one read of each sweep must be acknowledged
in the reset. On 2.3's RTL::

  THRESH: 21 of 50 reads acknowledged while core_rst_n was low
  ITER_LIMIT: 21 of 50 reads acknowledged while core_rst_n was low
  ITER_COUNT: 17 read with a core reset 17.73 ns after the request
  STALL_MAX: 128 read with a core reset 17.73 ns after the request

Run ``rr23`` (``make reset-read-releases``) builds each release's RTL with
the sweep and runs ``reset_core`` in Verilator. It fails, as it must, on
every release before 2.3, each time at the first read acknowledged in the
reset, and passes on 2.3 (run in the working tree with the patches and
script that ``7658cf0`` and ``a7b2187`` committed)::

  1.0: reset_core at 1.111 ns FAIL: 32660.923 ns FAIL read of THRESH acknowledged at 32657.23 ns while core_rst_n was low gave 00000800, expected 00006b3a (reset 10.53 ns after the request, at 32641.76 ns)
  1.1: reset_core at 1.111 ns FAIL: (the same read)
  2.0: reset_core at 1.0 ns FAIL: 29503.227 ns FAIL read of THRESH acknowledged at 29501.23 ns while core_rst_n was low gave 00000800, expected 00006b3a (reset 9.73 ns after the request, at 29484.96 ns)
  2.1: reset_core at 1.0 ns FAIL: (the same read)
  2.2: reset_core at 1.0 ns FAIL: (the same read)
  2.3: reset_core at 1.0 ns PASS

``make rel23-rtl`` (run ``rel23_rtl``: sign-off's lock, design, bench,
coverage and mutants on the 2.3 copy) passed: the twelve bench runs,
coverage 98.36% of lines and 95.05% of branches, mutants 28 of 30 and 17 of
20 in control logic, the same five survivors as before.

Proofs
------

``make rel23-proofs`` (about 75 s at -j 2) proves 2.3's ``register_port``
equal to 2.2's at every port while ``core_rst_n`` is high and was high at
the edge before the start (1 s), ``jtag_tap`` equal but for IDCODE's
version field (2 s), and the top equal to 2.2's line for line. The
``read_word`` proof takes 2.3's ``register_port`` alone: once
``core_ack_q`` rises, ``core_rdata_q`` keeps its word until the register
side loads it, and ``rdata_q`` takes that word (k-induction at depth 80,
68 s). It bounds the clocks to at most five rising edges of one between two
of the other and the logic reset to at least 18 ``core_clk`` cycles, and
starts both sides idle after their resets. With bounds of four edges it
holds down to a reset of 7 cycles, and at 6 cycles a real trace breaks it;
with five edges and a 4-bit reset counter that could not count to 18 it
failed too, which showed the counter's width, not the design. Cover tasks
reach a read loaded while ``core_rst_n`` is low with ``THRESH``'s value from
before the reset. ``make rel23-proofs-faults`` shows each task failing on
its planted fault; 2.2's ``register_port`` fails ``read_word`` at step 20,
where the access repeated in the reset reloads the word while the
acknowledge sits in the first synchronizer stage.

The ECO stage
-------------

``flow/eco23.tcl`` edits 2.2's final database, which ``make rel23-start``
first holds to 2.2's digests (and 2.1's to its own)::

  request gate _095449_ (NOR2x1_ASAP7_75t_R) drives _022403_, 4 loads: _135948_ _122419_ _122414_ _095450_
  status_q[0] u_regs.status_q\[0\]$_DFF_P_: inverted output _012287_, D from rebuffer5667
  request island spare_tap_0, 9.649 um from the gate and its loads on average
  write access _095644_: hold buffers hold10732 hold10733 hold10734, hold10733 left out
  IDCODE bit 28: 1 loads from u_tap.g_version\[2\].u_revision.u_low to u_tap.g_version\[0\].u_revision.u_high, 0.378 um away
  7 connections changed, 8 nets to route

``spare_regs_0``'s AO22 serves 2.2's clear, so the request takes the AO22
of ``spare_tap_0``. The routing stage held 2,706 nets of the window (37.7 to
66.8 by -2.3 to 29.3 um) as fixed wiring and routed the 7 nets with 47 um
of M2 to M4 and 117 vias, with no violation, in 2 s.

Timing, first attempt and fix
-----------------------------

With the AO22 alone, the router's extracted timing read::

  func_slow    setup wns     -2.4 ps, tns       -4.5 ps; hold wns     42.8 ps
  (u_regs.thresh_q[17], from u_regs.u_req_sync.stage2_q through the AO22)

The AO22 stage took 67.8 ps with 3.9 fF and 50.7 ps of slew at its output,
and its 10 um detour to the island, where 2.2 had 64.6 ps of slack from the
request to the writes of ``THRESH``. That path runs from the write access
(the AND of ``access`` and the write flag) through three hold buffers
(``hold10732`` to ``hold10734``, 130 ps at SS), whose worst hold slack in
any mode was 47.8 ps. Leaving out the middle one gave:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps), 2.2
     - Setup WNS (ps), 2.3
     - Hold WNS (ps), 2.2
     - Hold WNS (ps), 2.3
   * - func SS / FF
     - 11.6 / 173.9
     - 11.6 / 173.9
     - 42.8 / 16.7
     - 42.8 / 16.7
   * - shift SS / FF
     - 360.8 / 431.8
     - 360.8 / 431.8
     - 42.8 / 13.7
     - 42.8 / 13.7

The worst path through the island has +35.6 ps of setup, and the worst hold
through it +81.8 ps (``status_q[0]`` to ``core_done_q``). 2.2's finishing
stage had written an empty ``eco22_paths.rpt``, since ``report_checks``
printed to the log; it now writes the report, and 2.2's layout rebuilt
equal to its digests with the changed stages.

Masks
-----

``make rel23-masks`` compares 2.2's and 2.3's GDS layer by layer (in the
clean clone ``r23r``)::

  M1         differs (23 items, first: placement of VIA_VIA12 at r0 *1 188028,50148)
  M2         differs (73 items, first: top-level shapes on 20/0: 1912320 dbu2 changed)
  M3         differs (87 items, first: top-level shapes on 30/0: 7836768 dbu2 changed)
  M4         differs (38 items, first: top-level shapes on 40/0: 8817792 dbu2 changed)
  V1         differs (23 items, first: placement of VIA_VIA12 at r0 *1 188028,50148)
  V2         differs (49 items, first: placement of VIA_VIA23 at r0 *1 216468,26100)
  V3         differs (37 items, first: placement of VIA_VIA34 at r0 *1 191412,48240)
  differ: M1 M2 M3 M4 V1 V2 V3
  PASS: only masks among M1 M2 M3 M4 V1 V2 V3 differ

Every other layer, M5 to M9, V0 and V4 to V8, the base layers and the die
area, is equal.

Reproduction
------------

A clean clone of ``7b1c5f6`` with an empty build folder (tree ``r23r``)
ran ``make rel23-handoff-views``. It rebuilt 2.1's and 2.2's layouts equal
to their digests, and the ECO gave a final DEF and netlist equal to the
working tree's (``runs/layout_digests_1ghz_lp_eco2.sha256``), so the ECO
repeats exactly.

Record run, rec23
-----------------

``make record-rel23`` in the working tree at ``5257a6b``, -j 8, 01:14 to
02:23: the whole sign-off of ``signoff/klt_tracker_1ghz_lp_eco2.toml`` with
``--record``::

  PASS  equiv        6 of 6 items passed, 499 s
  PASS  frozen       16 of 16 items passed, 503 s
  PASS  rtl          7 of 7 items passed, 1149 s
  PASS  slack        120 of 120 items passed, 1536 s
  PASS  power        5 of 5 items passed, 1947 s
  PASS  ir           2 of 2 items passed, 2411 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       7 of 7 items passed, 752 s
  SIGNOFF PASS klt_tracker_1ghz_lp_eco2: 31 passed; not applicable: antenna, levels, record

Its figures are setup +10.7 ps (func at SS) and hold +16.3 ps (func at FF),
as 2.2's, 101.37 mW on tracking at TT, 1.53% of drop on the worse rail, 0
cells added, removed, resized or moved and 8 nets rerouted. The resynthesized
2.3 RTL (``files.synth``) has 78,167 cells, against 79,049 for 2.2's; the
layout's cells are 2.2's. The seven planted faults were caught, among them
the AO22 with the request on both inputs (by ``equiv``) and 2.2's register
port (by ``bench``).

Own checks
----------

The own checks ran in the clean clone ``r23r`` on the same layout (``make
-k rel23-checks-rest`` at ``7b1c5f6``)::

  PASS: only masks among M1 M2 M3 M4 V1 V2 V3 differ
  register_port: PASS, 2 of 2 tasks, 1 s
  read_word: PASS, 2 of 2 tasks, 68 s
  jtag_tap: PASS, 2 of 2 tasks, 2 s
  top_wiring: PASS
  SCAN PASS: 16 chains, 781 to 783 flops, flushed with 0 and 1 and a pattern of 1574 bits
  RESET PASS: desc_ready dma_ready res_valid reg_ack tdo_en known in and after reset
  PASS IDCODE after reset reads 0x3b7ac001, 0x3b7ac001 expected
  TAP BIST PASS
  hold buffers 6120, share 3.62% (limit 8%)
  core_clk slow     12568    290.4   304.5   323.6    33.2    61.2   209.0    56.1  10 at 318.3 to 329.8
  PASS: SLVT under 32% of the cells (1.47%)
  PASS: no wire or via inside the reserved M7 bands
  macro klt_tracker: 648 pins and 738 pin shapes compared, outline and pins equal: pass
  power 82.5 mW: cells and macro views 41.4 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.51%, margin 0.89 points
  over 32 offsets: worst 2.91% at 25.0 37.5; over the limit at 5 offsets (12.5 37.5, 25.0 0.0, 25.0 37.5, 62.5 37.5, 75.0 37.5)
  power 102.0 mW: cells and macro views 60.8 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.45%, margin 0.95 points
  over 32 offsets: worst 2.78% at 25.0 37.5; over the limit at 3 offsets (12.5 37.5, 25.0 37.5, 75.0 37.5)

The drop runs equal 2.2's to the digit. The abstract equals 1.0's and
2.2's in pins and outline. The own equivalence run gave no answer (see
Open), so ``make -k rel23-checks-rest`` ended with that one failure.

``make -k rel23-handoff`` in the same clone ran the hand-off's model check.
The five SS models miss at ``desc_data[47]`` as 2.1's and 2.2's do (hold
slack -12.85 ps in the model against 20.93 ps in the netlist, 33.78 ps more
pessimistic, against the check's 30 ps), and the five FF models pass (at
most 17.12 ps pessimistic and 0.14 ps optimistic). The TT model is not
compared by the check.

Release run, rel23r
-------------------

``make release-rel23`` in a second clean clone, ``r23s``, of ``315b07c``
(the record's rows committed) with an empty build folder, -j 8, 02:24 to
03:49. It rebuilt 2.1's and 2.2's layouts equal to their digests and the
ECO's layout equal to rec23's, and ended::

  PASS  frozen       16 of 16 items passed, 399 s
  PASS  equiv        6 of 6 items passed, 927 s
  PASS  rtl          7 of 7 items passed, 1085 s
  PASS  slack        120 of 120 items passed, 1340 s
  PASS  power        5 of 5 items passed, 1359 s
  PASS  ir           2 of 2 items passed, 1935 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       7 of 7 items passed, 868 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS klt_tracker_1ghz_lp_eco2: 32 passed; not applicable: antenna, levels

Nothing is pending, the seven planted faults were caught, and every figure
of ``rec23`` was met again. Release 2.3 is signed off with this run.

Other words held for a crossing
-------------------------------

The register port's held request (``hold_word_q``, ``hold_we_q``,
``hold_wdata_q``) changes only when no request is pending, a register reset
withdraws the request, and the core follows a request only while the raw
register reset is high. The BIST result register has no reset, and its gate
takes none, so neither a core reset nor a later run changes it while the
TAP copies it (release 2.0's ``release2/tap_done.patch`` clears the done
that the TAP follows). ``status_q`` crosses as levels with no acknowledge.
These were read in the RTL, and no proof or bench run covers them beyond
the existing ones.

Open
----

- The own equivalence run of the final netlist against the 2.3 RTL gives
  no answer (``Verdict: INCONCLUSIVE (exit 2): no-proof no relation between
  the registers was found``), as for 2.2 and 1.1. Sign-off's ``equiv`` and
  ``rtl`` passed and stand alone.
- The ``read_word`` proof bounds the clocks and the reset (five edges, 18
  cycles). With a logic reset of 6 cycles the word can change, so the mend
  relies on the minimum core reset.
- The mend is made on releases 2.1 and 2.2's base layers only. Releases
  1.0, 1.1 and 2.0 keep the defect, which their documents state.
- The sweep is part of 2.3's bench alone. The benches of 1.0 to 2.2, which
  their sign-off runs used, do not hold it, since it fails on their RTL;
  ``make reset-read-releases`` runs it on that RTL instead.
- The mutant draw put no mutant into the changed logic; the bench sweep was
  seen to fail on 2.2's register port (fault ``rel23_read_reloaded_in_reset``
  and run ``rr23``) instead.
- Sign-off's DRC samples windows, as for 2.2.
