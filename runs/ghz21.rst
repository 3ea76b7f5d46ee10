Release 2.1: RTL checks and layouts ghz21a to ghz21d
====================================================

Release 2.1 is release 2.0's function with the three patches of
``release21/`` (commit ``f3f096e``): clock gates on the ten macros and on 15
idle register groups, and revision bits in IDCODE. It is built anew from
synthesis in ``build/rel21``, with ``flow/settings_1ghz_lp.tcl`` over
release 2.0's settings, and its flow adds spare islands, the SRAM gates'
placement and leakage recovery (commits ``01569b8`` and ``52b677b``). This
record holds the RTL run ``rel21_rtl1`` and the four layouts ghz21a to
ghz21d, each built from synthesis or from the stage that changed. Only
ghz21a has been judged by sign-off, and by its ``power`` check alone (run
``rel21_power_try1``). No whole sign-off has run on a layout of 2.1.

Proofs of the RTL patches
-------------------------

``make rel21-proofs`` (about 1 min 40 s) proves, with SymbiYosys in
multiclock mode by k-induction and with a cover task for each proof, that
each changed module equals release 2.0's at its ports in every cycle:
``patch_ram``, ``template_ram``, ``convergence_controller``,
``load_controller``, ``memory_bist``, ``register_port``, ``warp_generator``
and ``jtag_tap``. Each clock gate is modelled as its cell, a latch that is
open while the clock is low and whose output is ANDed with the clock, and
the tie cells are modelled too. ``scan_en`` is held at 0. ``top_wiring.py`` checks that
``klt_tracker``'s only change is the 15 ``scan_en`` connections. All pass.

The proofs leave out three things. ``load_controller``'s ``pw_data`` and
``tw_data`` are compared only in the cycles of their write enables, since
the wrappers ignore write data without a write. ``memory_bist``'s address
stages can differ inside the module after a run that stopped early, but
they are equal whenever a read that uses them is in the pipeline, and every
port is equal in every cycle. The top has no formal proof.

``make rel21-proofs-faults`` plants one fault for each proof, and each proof
fails on its fault:

.. list-table::
   :header-rows: 1

   * - Proof
     - Planted fault
   * - ``patch_ram``
     - the macro gate opened for sampler reads only
   * - ``template_ram``
     - the macro gate without the load's writes
   * - ``convergence_controller``
     - the solve gate's enable without the logic reset
   * - ``load_controller``
     - the load gate without the outstanding term
   * - ``memory_bist``
     - the march gate's enable without the logic reset
   * - ``register_port``
     - the configuration gate without the restart pulse
   * - ``warp_generator``
     - the row gate without ``setup``
   * - ``jtag_tap``
     - a wrong revision bit
   * - top wiring
     - a bank select connected to the wrong macro

Bench and run rel21_rtl1
------------------------

Sign-off's lock, design and bench checks ran on the 2.1 design copy after
each patch. Each time the bench passed 17 of 17 with iteration 229 cycles,
load stall 128 and solve 224, 52,315 bench cycles in all, the same as
release 2.0's. A copy with a wrong revision bit fails the bench::

  IDCODE scan gave 3b7ac001

Run ``rel21_rtl1`` ran sign-off's lock, design, bench, mutants and coverage
(``--only lock,design,bench,mutants,coverage``, as ``make rel21-rtl`` runs
them) at commit ``ed433d8`` with the RTL of ``f3f096e``. All passed:

- coverage: 98.4% of lines and 95.0% of branches;
- mutants: 28 of 30 caught over all modules (93.3%) and 16 of 20 in control
  logic (80%), against the bars of 85% and 70%.

.. list-table::
   :header-rows: 1

   * - Surviving mutant
     - Origin
     - Why no run catches it
   * - 20: ``clock_gate`` test enable stuck at 1 at pin SE of
       ``u_patch_l1_b0.u_macro_gate.u_icg``
     - new in 2.1
     - a gate stuck open in test changes no function
   * - 23: ``u_regs.u_reg_up_sync.stage2_q`` stuck at 1
     - release 1.0
     - ``runs/mutants1.rst``
   * - 94: ``u_accum.sum_valid`` stuck at 1
     - release 1.0
     - ``runs/mutants1.rst``
   * - 101: ``stall_count_q != 0`` stuck at 0 in ``u_control.stall_enable``
     - new in 2.1
     - not yet traced
   * - 105: ``u_solver.u_sequencer.scale_ready`` stuck at 1
     - release 1.0
     - ``runs/mutants1.rst``
   * - 107: ``pick_factor`` stuck at 0 in ``pick_solve``
     - release 1.0
     - ``runs/mutants1.rst``

Release 2.0's run ``rtl1000`` caught 17 of 20 in control logic. The one more
survivor there is mutant 101.

Flow of release 2.1
-------------------

Each step below runs only where release 2.1's settings ask for it, the
SRAM gates' placement only where the netlist has such a gate.

- Spare islands are placed after global placement (``flow/spares.tcl``):
  72 islands of 14 tied RVT cells, in proportion to each unit's cells. The
  spare flops are on the ``core_clk`` net before the tree and stay off the
  chains.
- The revision tie cells are marked dont-touch at placement, and placement
  fails if one of them is gone after repair.
- Each SRAM's own clock gate takes the place of its clock buffer beside
  the clock pin after the tree, as ``ICGx8DC_ASAP7_75t_L``, each on a feeder
  net of its own.
- Leakage recovery on the global routes (``01569b8``, replaced in
  ``52b677b``) and in the ECO stage (``52b677b``).

The placement and stitching reports of the current layout, ghz21d::

  utilization 51.99%; cell area +4.8% over the scan netlist
  spare cells 1008 in 72 islands, 138.6 um2, 1.06% of the cell area
  lockup latches 3, scan flops on no chain clock 0
  spare flops off the chains 144

The 16 chains hold 781 or 782 flops each, and three of them pass from
``core_clk`` to ``reg_clk`` through a lockup latch (chains 10, 11 and 12).

Run ghz21a: the first layout
----------------------------

ghz21a was built with the flow of ``01569b8`` without its recovery on the
global routes. After the ECO stage the flow read setup +38.9 ps at SS and
hold +16.9 ps at FF, with 5,352 hold buffers (3.18% of the cell area).
Sign-off's ``power`` check alone (``--only power``, run
``rel21_power_try1``) gave 102.79 mW on full-rate tracking at TT, against
the goal of 108.0 mW and release 2.0's 112.3 mW. The breakdown by unit and
kind is in ``runs/power21.rst``, section "Candidate layouts".

The cells' leakage, however, was 117.4 uW at TT and 843 uW at SS, about
twice release 2.0's 59.0 and 482 uW, and SLVT stood at 11.55% of the cells,
over the plan's 10%. The repair on the global routes had sized 12,841 cells,
10,259 of them by a change of threshold flavour, for slack while no path
failed. The SLVT cells went from 5,445 after the tree to 10,605 after
routing, and the flow's +38.9 ps of setup slack is the margin so bought.

Run ghz21b: power recovery after the repair
-------------------------------------------

ghz21b gave the repair's slack back after it, by ``repair_timing
-recover_power`` on the global routes with a setup margin of 12 ps
(``01569b8``). It changed no cell's flavour and only rebuilt 1,208 cones,
so SLVT stayed at 11.22%. The step was removed.

Run ghz21c: the repair spends slack on power
--------------------------------------------

From ghz21c the repair on the global routes runs under
``set_opt_config -spend_slack 1``, so that slack beyond its target goes to
power, and all eight revision tie cells are in the final netlist. The flow
read setup +14.6 ps at SS and hold +16.7 ps at FF after the ECO stage, with
6,128 hold buffers (3.62%) and 51.99% utilization at placement. SLVT fell
to 5.71% and the cells' leakage to 65.7 uW at TT and 525 uW at SS, still
above release 2.0's.

Run ghz21d: leakage recovery in the ECO stage
---------------------------------------------

ghz21d adds the ECO stage's recovery (``52b677b``): on the routed layout,
SLVT cells whose outputs keep setup slack above 12 ps are swapped to LVT in
checked batches, with no wire moved. It swapped 3,936 cells. From its logs
and reports in ``build/rel21/flow``::

  eco.log:
    leakage recovery: 5303 SLVT cells with setup slack above 12 ps
    leakage recovery: 3936 cells to LVT, worst setup 12.0 ps, hold 9.5 ps
  eco_before.rpt:
    func_slow    setup wns     14.9 ps, tns        0.0 ps; hold wns     27.7 ps, tns        0.0 ps
  eco_recovered.rpt:
    func_slow    setup wns     12.0 ps, tns        0.0 ps; hold wns     27.5 ps, tns        0.0 ps
  eco.rpt:
    func_slow    setup wns     11.6 ps, tns        0.0 ps; hold wns     42.8 ps, tns        0.0 ps
    func_fast    setup wns    173.9 ps, tns        0.0 ps; hold wns     16.7 ps, tns        0.0 ps
    hold buffers 6120, 490.0 um2, 3.62% of 13542.2 um2 of cells
  leakage_tt.txt:
    SLVT         1368          10.66           27.5
    cells                      38.72
  leakage_ss.txt:
    cells                     372.44

SLVT is now 1.47% of the cells (1,368) and LVT 22.5%, and the cells' leakage
is 38.7 uW at TT and 372 uW at SS, under release 2.0's. The router reported
no overflow on the global routes and no violation after detailed routing.
ghz21d is the current layout of release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, ``ghz5``
     - ghz21a
     - ghz21b
     - ghz21c
     - ghz21d
   * - Flow after the ECO stage, setup (SS) / hold (FF)
     - +17.9 / +16.8 ps
     - +38.9 / +16.9 ps
     - +38.5 / +16.9 ps
     - +14.6 / +16.7 ps
     - +11.6 / +16.7 ps
   * - Hold buffers, share of cell area
     - 5,209, 3.18%
     - 5,352, 3.18%
     - 5,358, 3.17%
     - 6,128, 3.62%
     - 6,120, 3.62%
   * - SLVT share of cells
     - 5.1%
     - 11.55%
     - 11.22%
     - 5.71%
     - 1.47%
   * - Cells' leakage at TT / SS
     - 59.0 / 482 uW
     - 117.4 / 843 uW
     - not recorded
     - 65.7 / 525 uW
     - 38.7 / 372 uW
   * - Utilization at placement
     - 51.56%
     - 51.73%
     - not recorded
     - 51.99%
     - 51.99%
   * - Power on tracking at TT, sign-off
     - 112.3 mW (``rec20b``)
     - 102.79 mW (``rel21_power_try1``)
     - not run
     - not run
     - 101.37 mW (``rel21_power_d``)

Sign-off of ghz21d, run rec21
-----------------------------

``make record-rel21`` (``signoff run signoff/klt_tracker_1ghz_lp.toml -j 8
--record``) on ghz21d at commit ``7038bfa``, 05:29 to 06:25, ended::

  PASS  rebuilt      19 of 19 items passed, 6 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  bench        17 of 17 items passed, 115 s
  PASS  equiv        6 of 6 items passed, 538 s
  PASS  slack        120 of 120 items passed, 1318 s
  PASS  power        5 of 5 items passed, 1350 s
  PASS  gatesim      24 of 24 items passed, 1469 s
  PASS  constrained  40 of 40 items passed, 2689 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 455 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS klt_tracker_1ghz_lp: 30 passed; not applicable: frozen, antenna, levels, record

Its figures (commit ``9d53bc5``): setup +10.1 ps at SS, hold +16.3 ps at
FF, 101.4 mW on tracking at TT (clock 6.1 mW, macros 60.6 mW, leakage
1.33 mW), drop 1.53% at the required offset, utilization 53.8% of the fixed
core, 92,902 placed cells, 13,549 um2 of cells, 79,276 synthesized cells,
609,122 um of wire, clock skew 30.2 ps, port skew 17.2 ps, clock slew
22.0 ps, iteration 229 cycles, load stall 128, solve 224. The power goal of
108.0 mW is met by 6.6 mW, and 10.9 mW of release 2.0's 112.3 mW are
recovered. The four planted faults were caught, among them the BIST result
register's clock gate stuck open, which the bench fails. Setup has 10.7 ps
less margin than 2.0's: the leakage recovery gave slack to LVT down to its
12 ps floor on the flow's extraction, which sign-off reads 1.5 ps lower.

Release run, rel21e
-------------------

``make release-rel21`` in a clean clone of commit ``9d53bc5`` (the record's
rows committed) whose build folder began empty, at -j 8, 06:25 to 07:21:
synthesis, layout and hand-off views, then the whole sign-off of
``signoff/klt_tracker_1ghz_lp.toml`` with ``--release``. The rebuilt final
DEF and netlist equal ghz21d's (SHA-256 ``878f84c9...`` and
``df09b026...``, now held by ``runs/layout_digests_1ghz_lp.sha256``). It
ended::

  PASS  rebuilt      19 of 19 items passed, 4 s
  PASS  bench        17 of 17 items passed, 138 s
  PASS  power        5 of 5 items passed, 1142 s
  PASS  slack        120 of 120 items passed, 1206 s
  PASS  ir           2 of 2 items passed, 1436 s
  PASS  gatesim      24 of 24 items passed, 1442 s
  PASS  mutants      2 of 2 items passed, 1834 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 211 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS klt_tracker_1ghz_lp: 31 passed; not applicable: frozen, antenna, levels

Nothing is pending (``tb/pending`` is empty and there is no
``signoff/pending``), the four planted faults were caught, and every figure
that ``rec21`` recorded was met again. Release 2.1 is signed off with this
run. Two of its own checks miss (below), and they are listed.

Own checks on ghz21d, run r21c
------------------------------

A clean clone of ``7038bfa`` with an empty build folder (tree ``r21c``)
rebuilt the layout with ``make rel21-handoff-views``: its final DEF and
netlist equal ghz21d's (SHA-256 ``878f84c9...`` and ``df09b026...``) and
every view equals ``views/1ghz_lp``. ``make -k rel21-checks`` then ran at
``a71238f`` (no layout input changed)::

  REG BIST PASS (done 2,589 cycles after the write, planted fault read back at 0xA7)
  equivalence: Verdict: EQUIVALENT (final netlist against the design copy)
  rel21-proofs: all nine pass
  SCAN PASS: 16 chains, 781 to 782 flops, flushed with 0 and 1 and a pattern of 1572 bits
  RESET PASS: desc_ready dma_ready res_valid reg_ack tdo_en known in and after reset
  TAP BIST PASS (IDCODE 0x1b7ac001, a stuck bit of macro 6 found at 0xa7)
  hold buffers 6120, 490.0 um2, share 3.62% (limit 8%)
  PASS: SLVT under 32% of the cells (1.47%)
  PASS: no wire or via inside the reserved M7 bands
  macro klt_tracker: 648 pins and 738 pin shapes compared, outline and pins equal: pass
  leakage of the cells 38.72 uW at TT, 372.44 uW at SS

Two own checks missed:

- The timing models. The five SS models read hold at ``desc_data[47]``
  33.78 ps more pessimistic than the netlist (model slack -12.84 ps,
  netlist +20.94 ps), beyond the 30 ps allowance. The five FF models and
  the TT model pass (FF at most 17.1 ps pessimistic, every model at most
  0.29 ps optimistic). This is the writer's pessimism that ghz4 showed on
  ``desc_data[46]`` and ``[47]`` and that ghz5 happened not to show. A model
  that is pessimistic in hold costs the chip hold buffers that it does not
  need but hides no miss. The cause was not removed.
- The floorplan check. Placement reached 51.99% of the fixed core, and
  with the budgeted growth 54.09%, 0.09 points over the check's band of
  2 points around 52%. The spare islands add 0.37 points. The final layout
  stands at 53.8% (sign-off), inside the band. The miss stands with its
  figure and reason in ``signoff/pending`` (``rel21-floorplan/utilization``;
  until ``7e1cc19`` in a list of its own), which the check reads for release
  2.1: it prints the miss and lets the flow and CI go on, and fails on any
  fault or figure that the list does not name.

The clock report at SS gives ``core_clk`` insertion 290.4 to 323.6 ps (mean
304.5) over 12,568 sinks, skew 33.2 ps and a clock-pin slew of 56.1 ps; the
ten SRAM clock pins are reached at 318.3 to 329.8 ps. Release 2.0 had
16.9 ps of skew. Run ``clkbr21`` below shows where the added skew arises.

Drop runs at 1.000 ns with the scaled macro figures::

  tracking: power 102.0 mW: cells and macro views 60.8 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.45%, margin 0.95 points
  over 32 offsets: worst 2.78% at 25.0 37.5; over the limit at 3 offsets
  BIST: power 82.5 mW: cells and macro views 41.4 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.51%, margin 0.89 points
  over 32 offsets: worst 2.91% at 25.0 37.5; over the limit at 5 offsets

The all-macro BIST draws 82.5 mW, under release 2.0's 84.8 mW.

Clock branches and port hold paths of ghz21d, runs clkbr21 and porthold21
-------------------------------------------------------------------------

Both ran in the working tree on ghz21d's final database with sign-off's SS
parasitics of run ``rec21`` (2.0's with those of ``rec20b`` on ghz5), at
``444a952``: ``make rel21-clock-branches`` and ``make rel2-clock-branches``
(``scripts/clock_branches.tcl``), and ``make rel21-port-hold-paths``.

Late ``core_clk`` arrival at the register clock pins at SS, ps::

  release  registers  first  0.1%   1%    5%    50%   95%   99%   99.9%  last
  2.0      12426      266.6  274.5  275.5 276.2 280.5 286.0 287.9 288.9  289.2
  2.1      12571      289.4  292.9  294.2 296.9 302.0 308.6 313.7 317.0  319.9

The tree of 2.1 reaches its registers 21.5 ps later (median), and the bulk
of them (5% to 95%) spreads 11.7 ps against 9.8 ps in 2.0. The skew grew in
the tails:

- Early: the 129 result registers ``u_control.res_data_q`` behind the new
  result gate (``u_control.u_result_gate``) are reached at 289.4 to
  300.3 ps, up to 13 ps before the median; the gate sits high in the tree
  and its branch is short. In 2.0 the earliest registers (besides two lockup
  latches at 266.6 ps) were ungated ones at 274.3 ps.
- Late: ungated stage-3 registers of ``u_lane0`` (``s3_c00`` to ``s3_c11``)
  at 318 to 319 ps and the two spare flops of island ``spare_load_0`` at
  319.9 ps. The other 80 gated branches have means between 294.8 and
  309 ps, inside the bulk.
- The ten SRAM clock pins, each now behind its own macro gate
  (``ICGx8DC``), are reached at 314.8 to 327.0 ps (2.0: 285.8 to 297.1 ps,
  on the ungated tree), 13 to 25 ps after the registers' median, where
  2.0's were 5 to 17 ps after.

So the new gates did not spread the gated branches against each other;
they delayed the whole tree and left one early branch (the result gate)
and a late corner of the ungated tree. Sign-off's skew at port registers,
30.2 ps, passed. The buffer chains above three registers, read from the
final database (a one-off query, not a committed script), show where the
late corner comes from. Each has nine buffers below the ``core_clk`` port at
(121, 3) um. ``u_lane0.s3_c00[11]`` at (41, 119) and the spare flop at
(18, 121) hang on one leaf branch in the north-west that runs through two
``BUFx4`` in a row, where the same stages above ``u_lane1.s3_c00[11]`` at
(180, 108) and ``u_accum.entry[24].lane_sum[10]`` at (135, 153) are
``BUFx8``. Why the tree builder sized that branch weaker was not traced.

The hold paths from ``desc_data[46]`` and ``[47]`` reach two registers each
(``u_control.ty_q``), whose required times differ by 0.3 and 0.1 ps. The
pairing of a port's fastest path with its latest register, which the model
check's allowance is for, accounts for 0.32 ps and 0 ps of the model's
33.78 ps hold pessimism at ``desc_data[47]``; the rest is the writer's, as
on ghz4.

The port hold-buffer report, on sign-off's reference registers (worst
setup slack of the mode +10.1 ps, sign-off's +10.1 ps)::

  dma            297 paths,   288 with hold buffers (at most 4), worst with them +10.1 ps at u_load.beat_q[45]$_DFFE_PP_/D, worst without +33.6 ps
  descriptors    575 paths,    37 with hold buffers (at most 2), worst with them +74.4 ps at u_control.ox_q[26]$_DFFE_PP_/D, worst without +16.3 ps
  dma_tag         16 paths,     8 with hold buffers (at most 1), worst with them +13.7 ps at u_load.count_q[8]$_DFFE_PP_/D, worst without +33.6 ps

On 2.0 (run ``porthold1``) 262 DMA paths had hold buffers, worst +21.0 ps,
and one ``dma_tag`` path. In 2.1 the mode's worst setup path is a DMA input
path with hold buffers (``u_load.beat_q[45]``), and 26 more DMA paths and
seven more ``dma_tag`` paths carry them. The paths with hold buffers have
the least setup slack (+10.1 ps against +33.6 ps for the worst without).
Which change of the tree called for the added hold buffers was not traced.

The older releases
------------------

A clean clone (tree ``r21d``) rebuilt releases 1.0 and 1.1 (``make
layout-digests``) and 2.0 (``make rel2-layout-digests``) from an empty build
folder at ``ed433d8``, and again at ``a4b1611`` after the route and ECO
stages had changed::

  layout digests: releases 1.0 and 1.1 rebuilt equal to their release builds
  layout digests: release 2.0 rebuilt equal to its release build

Release 2.0's whole sign-off then ran again in that tree at ``9374d9f``
(``make rel2-signoff``, which checks the digests first, 07:22 to 08:32)::

  layout digests: release 2.0 rebuilt equal to its release build
  SIGNOFF PASS klt_tracker_1ghz: 31 passed; not applicable: frozen, antenna, levels

The same tree, brought to ``5db189e`` by a pull (no local change), then
ran the whole sign-off of 1.0 and of 1.1, one after the other: ``make
signoff-rel1 SIGNOFF_JOBS=8`` (08:52 to 10:34: 1.0's own checks, the layout
digests, sign-off) and ``make signoff-eco1 SIGNOFF_JOBS=8`` (10:34 to
12:05: the digests, the ECO's own checks and hand-off, sign-off). No layout
stage ran again; the GDS of both was streamed anew, as this tree had not
made them. Excerpts::

  SCAN PASS: 16 chains, 775 to 776 flops, flushed with 0 and 1 and a pattern of 1560 bits    (1.0)
  RESET PASS: desc_ready dma_ready res_valid reg_ack tdo_en known in and after reset          (1.0)
  TAP BIST PASS                                                                             (1.0)
  PASS: SLVT under 32% of the cells                                                         (1.0)
  PASS: no wire or via inside the reserved M7 bands                                         (1.0)
  klt_tracker_func_ss.lib at SS: 1106 figures, most optimistic +0.65 ps, most pessimistic -17.73 ps, ...  (1.0)
  layout digests: releases 1.0 and 1.1 rebuilt equal to their release builds
  SIGNOFF PASS klt_tracker: 31 passed; not applicable: frozen, antenna, levels
  figures: power_mw=100.31 setup_slack_ns=0.032861 hold_slack_ns=0.010956 (among others)

  REG BIST PASS                                                                             (1.1)
  SCAN PASS: 16 chains, 781 to 782 flops, flushed with 0 and 1 and a pattern of 1572 bits    (1.1)
  RESET PASS: desc_ready dma_ready res_valid reg_ack tdo_en known in and after reset          (1.1)
  TAP BIST PASS                                                                             (1.1)
  macro klt_tracker: 648 pins and 738 pin shapes compared, outline and pins equal: pass      (1.1)
  klt_tracker_func_ss.lib at SS: 1106 figures, most optimistic +0.68 ps, most pessimistic -16.83 ps, ...  (1.1)
  SIGNOFF PASS klt_tracker_eco1: 32 passed; not applicable: antenna, levels
  figures: power_mw=100.52 setup_slack_ns=0.033462 hold_slack_ns=0.011241 (among others)

Both record checks found all 21 recorded figures again.

Release 2.0's own checks then ran in the same tree (``make -k rel2-checks``,
12:05 to 12:57), all passing::

  klt_tracker_func_ss.lib at SS: 1106 figures, most optimistic +0.12 ps, most pessimistic -18.62 ps (every model of the ten passes)
  REG BIST PASS
  equivalence: Verdict: EQUIVALENT (final netlist against the design copy)
  load_decode and tap_done proofs: PASS
  core_clk slow 12424 sinks, 274.6 to 291.5 ps, skew 16.9 ps
  SCAN PASS: 16 chains, 781 to 782 flops, flushed with 0 and 1 and a pattern of 1572 bits
  RESET PASS: desc_ready dma_ready res_valid reg_ack tdo_en known in and after reset
  TAP BIST PASS
  BIST PASS: all 10 macros passed background 0, power 84.8 mW
  hold buffers 5209, share 3.18% (limit 8%); SLVT 5.10%; no wire or via inside the reserved M7 bands
  utilization 51.56% placed, 53.64% with the budgeted growth, target 52%
  macro klt_tracker: 648 pins and 738 pin shapes compared, outline and pins equal: pass
  leakage of the cells 59.0 uW at TT, 482.3 uW at SS
  drop at the required offset: tracking 1.60%, BIST 1.53%

Mutants that survive the bench
------------------------------

The two survivors that 2.1 brings each fail a proof that
``make rel21-proofs`` runs. Mutant 20 leaves a macro gate open in every
cycle: the SRAM wrapper proofs now also hold the gated macro to a clock
edge only for an access (commit ``de15182``), and the mutant fails that
assertion at step 1. Mutant 101 takes the count term out of the stall
gate's enable: the count then keeps its value where 2.0 clears it, and the
``convergence_controller`` proof fails at step 1. Read against the bench
(not simulated): once a stall window closes, the mutant keeps the window's
count, and the next window counts on from it, so ``STALL_MAX`` can only read
higher than the design's. The bench checks ``STALL_MAX`` after a load during
sampling only from below (at least 128 cycles) and expects 0 only where no
stall cycle occurs, where the mutant's count stays 0 too; no bench check
bounds it from above. The other four survivors are release 1.0's.

Open and unchecked
------------------

- The timing-model check misses on the five SS models at ``desc_data[47]``
  (33.78 ps pessimistic against 30 ps), and the floorplan check reads
  54.09% with the budgeted growth against 54%.
- ``core_clk`` skew rose from 16.9 to 33.2 ps (own report) and 30.2 ps
  (sign-off); run ``clkbr21`` places it in the result gate's early branch
  and a late north-west leaf branch of the ungated tree, built with two
  ``BUFx4`` in a row; why the tree builder sized it so was not traced.
- The proofs compare ``load_controller``'s write data only in the cycles of
  their write enables and ``memory_bist``'s address stages only where a
  read uses them, and the top has no formal proof, only the check of its
  15 new connections.
- The bench bounds ``STALL_MAX`` only from below, so mutant 101, which can
  only raise it, survives the bench (read, not simulated); the proof
  catches it.
- The four releases were signed off in three clean clones, not in one
  ``make signoff``: 2.1 in ``rel21e`` (``9d53bc5``), 2.0, 1.0 and 1.1 in
  ``r21d`` (``9374d9f`` and ``5db189e``). A whole ``make signoff`` from
  one checkout takes over six hours and was not run.
