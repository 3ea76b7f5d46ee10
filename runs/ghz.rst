Release 2.0 at 1 GHz: layouts and sign-off
==========================================

Release 2.0 is release 1.1's function with ``core_clk`` at 1.000 ns, built
anew from synthesis in release 1.0's die, core, rows and pins
(``flow/settings_1ghz.tcl``), with its own mode constraints in
``constraints/1ghz`` and its design copy in ``build/rel2``. Five layouts
were made, ghz1 to ghz5, each judged with sign-off's ``slack`` and
``electrical`` checks or a whole run. Release 2.0 is ghz5's layout: its
whole sign-off ``rec20b`` (``--record``) and its release run ``rel20b``
(``--release``, clean clone) ended in SIGNOFF PASS. The earlier whole runs
``rec20`` and ``rel20`` on ghz4 failed on the locked bench's run
``test=bist_resets`` at 1.000 ns, which ghz5's RTL fixes.

Outline
-------

The shared floorplan script, left to size the core from 2.0's synthesis
(11,331 um2 of cells against 1.0's 11,022), gives a core of 238.518 x 158.760
um and a die of 242.838 x 163.080 um (39,602 um2, over the 38,950 um2 goal).
With the fixed outline the report reads::

  core 238.518 x 158.760 um, 588 rows; die 242.838 x 163.080 um
  fixed outline: core 237.708 x 156.600 um, 580 rows; die 242.028 x 160.920 um
  pins: 646 placed from views/klt_tracker.lef

The floorplan check passes at 51.44% placed and 53.52% with the budgeted
growth (tolerance 50 to 54%).

Run ghz1: release 1.1's RTL at 1 GHz
------------------------------------

Synthesis at 1.0 ns estimated the clock missed by 158 ps with wires and port
buffers, and by 4 ps with ideal trees. Its worst path ran from ``dma_tag[3]``
into ``u_load.tw_word_q``; the next were lane 0's interpolation
(``s3_fx`` to ``s4``), lane 1's gradient product (``s7_gy`` to ``s8_gy_gy``)
and lane 0's stage-9 product (``s8_uv`` to ``h01``). After placement and
repair, setup was +10.2 ps on ideal clocks. ``ghz/place_paths_ghz1.rst``
tables the 300 worst endpoints by unit and cause. The lanes' products and the
square root are logic depth and Vt (mostly RVT arcs, 19 to 23 of them, 2 to 6
ps of wire), and the DMA inputs are a port budget with 13 cell arcs.

The flow reached GDS with +22.7 ps of setup and +13.6 ps of hold on its own
extraction. Sign-off's ``slack`` and ``electrical`` (``--only``, out folder
``rel2_slack1``) passed, 120 of 120 and 31 of 31, at +22.4 ps setup and
+13.8 ps hold. The worst setup path was the DMA input::

  Startpoint: dma_tag[3] (input port clocked by core_clk)
  Endpoint: u_load.count_q[7]$_DFFE_PP_
                    0.0257    0.0006    0.2856 ^ u_lane0.s8_t_t[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.6100    0.8956 ^ input external delay
                                        1.1547   data arrival time
     21    9.3127    0.0228    0.0303    1.2418 ^ clkbuf_leaf_66_core_clk/Y (BUFx8_ASAP7_75t_L)
                                        0.0224   slack (MET)

From pin to flop it took 238 ps in 11 arcs, all SLVT after repair, with no
hold buffer, and the capturing register sat 44 ps before the reference
register on the tree. SLVT was 11.3% of the cells (10,145), over the plan's
10%.

Run ghz2: the DMA decode restructured
-------------------------------------

``release2/load_decode.patch`` computes every term of the load controller
that depends only on registers for both slots ahead of the port, so the DMA
pins only compare the tag, select and enable. No register is added or
renamed. ``release2/proof`` holds a k-induction proof (SymbiYosys) that the
patched module equals release 1.1's at all 342 output bits and 12 registers
in every cycle; it passes, a copy with ``<`` changed to ``<=`` on the
template count fails. The DMA paths at placement went from 13 to 9 cell arcs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ghz1
     - ghz2
   * - Synthesized cells
     - 78,768
     - 78,887
   * - Placement, worst setup (ideal clocks)
     - +10.2 ps
     - +10.5 ps
   * - Worst DMA path at placement
     - +15.7 ps, 13 arcs
     - +20.0 ps, 9 arcs
   * - After the tree (flow)
     - +5.6 ps
     - +4.2 ps
   * - Routed, after the ECO stage (flow)
     - +22.7 / +13.6 ps
     - +20.2 / +16.2 ps
   * - Sign-off slack, setup / hold
     - +22.4 / +13.8 ps
     - +15.7 / +16.2 ps
   * - SLVT
     - 11.3%
     - 6.8%
   * - Hold buffers
     - 4,747, 2.88%
     - 4,914, 2.96%

Run ghz2's layout is the one carried on. The DMA decode no longer needs SLVT
to close, and the repair put 4,000 fewer SLVT cells into the design, most of
the saving outside the load controller. ``ghz/unit_report_ghz2.txt`` gives
cells, Vt and hold buffers by unit. SLVT lies in the lanes (8.5%), the solver
(9.6%) and the controller (6.9%); the accumulator holds 2,330 of the 4,914
hold buffers, in front of its registers, and the load controller 751. Sign-off
``slack`` passed on ghz2 (out folder ``rel2_slack2``).

Bench at 1.000 ns
-----------------

Release 1.1's locked bench at 1.000 ns passes eleven of its twelve runs, with
and without the load decode patch. ``test=bist_resets`` fails::

  33665.362 ns FAIL core reset -4 cycles after the end of a TAP run: the abandoned run was copied

A simulation with probes bound into a scratch copy of the bench gave the same
cycles at both periods. The reset's first sampling edge (edge 1) is the run's
last cycle, the BIST is reset at edge 5 as the specification's reset sequence
gives, and ``done`` is high for four cycles in between. This is the
interface's case of a core reset just after a run ends, where the TAP may
copy. At 1.000 ns a tck rise falls inside the 4 ns pulse and the TAP copies
the run's correct result; at 1.111 ns both tck rises miss it. Seeds 1 to 9
behave alike. A reset abandons a run only from offset -8. The bench is
locked, and at the time no RTL change was tried, on the reading that the run
ends before any synchronized copy of the reset exists; the run was listed in
``tb/pending``. That reading left out that the copy towards the TAP can wait
for the synchronized reset: run ``ghz5`` below delays ``done`` towards the TAP
by four stages that the reset clears, and the run passes.

Releases 1.0 and 1.1 unchanged
------------------------------

The shared flow changed (a settings file of a release's own, the fixed
outline, repair cells and margins as settings, the drop runs' period and
macro figures). Run ``r20a``, ``make signoff-rel1`` then
``make signoff-eco1`` in a clean checkout of commit ``436d851`` with an empty
build folder (09:15 to 12:30), rebuilt both releases, found their final DEF
and netlist equal to the digests in ``runs/layout_digests.sha256`` (from the
build of runs ``rel11`` and ``release11``), ran the own checks and both whole
sign-off runs::

  layout digests: releases 1.0 and 1.1 rebuilt equal to their release builds
  SIGNOFF PASS klt_tracker: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS klt_tracker_eco1: 32 passed; not applicable: antenna, levels

Four commits came after ``436d851``: the specification's floorplan text, the
2.0 RTL patch, CI and ``tb/pending``, and the hand-off model script's trace,
which now names constraint files from the project's root. That last one is
read by release 1.1's hand-off; its trace text is the same for 1.1's
constraints, but no run of 1.1 has been made since.

Own checks on ghz2
------------------

``make rel2-checks-rest`` on ghz2's final layout (15:00 to 15:15) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the final netlist with the design copy
     - proved, 48 s
   * - Scan shift through every chain
     - pass, 16 chains of 781 to 782 flops
   * - Four-state reset simulation
     - pass
   * - TAP and BIST on the netlist
     - pass; planted stuck-at in ``u_patch_l1_b2`` first fails at 0xA7
   * - Register-port BIST with a planted fault
     - pass, done 2,589 cycles after the write
   * - Hold buffers
     - 4,914, 2.96% of the cell area
   * - ``core_clk`` at the register clock pins (slow)
     - insertion 270.7 ps mean, skew 16.9 ps, slew 51.2 ps
   * - Tracking workload, 1.000 ns, macros 4.45 and 2.78 mW
     - 112.9 mW; 1.62% at the required bump offset (margin 0.78 points);
       worst of 32 offsets 3.13%, six offsets over 2.4%
   * - BIST workload, 1.000 ns
     - 84.6 mW; 1.54% at the required offset; worst 2.97%, the same six
       offsets over 2.4%

Each drop report names its period and macro figures::

  core_clk period 1000.000000 ps in constraints/1ghz/func.sdc; macro figures fakeram_256x64 4.45 fakeram7_256x32 2.78 mW

The floorplan check first ran on the final DEF, which it cannot read (fill
cells counted as placed, routed M7 wires misread as shapes in the bands,
while the own M7 reservation check passed on the same DEF); it reads the
placed DEF, as CI runs it, and passes there at 51.44%. The utilization of the
final layout without fill was not measured in this run.

The hand-off views were written, but the model check failed on two ports:
the func-mode slow model reads hold on ``desc_data[46]`` and
``desc_data[47]`` 34 and 35 ps more pessimistic than the netlist (-33.1
against +0.8 ps), over the check's 30 ps allowance. Its cause is read in the
section on run ghz4 below.

Run ghz3: pins drawn as the abstract's shapes
---------------------------------------------

``scripts/compare_lef.py`` of ghz2's abstract against 1.0's failed: the 250
pins on M6 along the west edge were 0.070 um long, against 0.069 in 1.0's
abstract. The pin placer centres a shape on the database grid (1 nm), so a
shape of an odd number of units grows by one. The floorplan now redraws
every pin's shape from the abstract after placing it, a branch that only a
release with ``fixed_pin_abstract`` (2.0) takes.

The new placement stopped scan stitching: a trade that brings a
synchronizer's first stage into its second stage's chain took another second
stage away from a first stage that was already settled ("chain 2 lost a first
stage while ordering"). Stitching now repeats its trades until no first
stage moves; later passes trade no second stage away, and bring a second
stage to its first where its chain has no flop to give. On ghz3 the first
pass made 3 trades and the second 1.

Both changes are in shared scripts. ``make layout-digests`` in the tree of
run ``r20a`` with these scripts redid 1.0's floorplan and stitching, whose
outputs were equal, so no later stage ran, and found 1.0's and 1.1's final
DEF and netlist equal to their digests.

ghz3 reached GDS with +18.3 ps setup and +16.0 ps hold (flow), and its
abstract equalled 1.0's: ``macro klt_tracker: 648 pins and 738 pin shapes
compared, outline and pins equal: pass``. Sign-off's ``slack`` passed
(+22.1 / +15.4 ps, out folder ``rel2_slack3``), but ``electrical`` failed::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: dma_tag[1], dma_tag[2]

The port buffers of both inputs, placed at placement and replaced by a
repair buffer after the tree, were removed by setup repair on the global
routes, which took out 384 buffers in all.

Run ghz4: the port nets held from repair
----------------------------------------

Release 2.0's settings set ``hold_port_nets``: at the route and ECO stages,
before repair, the net from each signal pin to its port buffer is marked
do-not-touch in the database (643 nets, the three clock pins left out), so
that repair can still size the port buffers but not remove them. 1.0 and
1.1 do not set it; ``make layout-digests`` in run ``r20a``'s tree with the
changed route, ECO and shared timing scripts redid 1.0's and 1.1's stages
from the tree on and found both layouts equal to their digests again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ghz4
   * - Flow, after the ECO stage, setup / hold
     - +20.9 / +16.0 ps
   * - Sign-off ``slack`` (out folder ``rel2_slack4``), setup / hold
     - +25.1 / +15.4 ps, 120 of 120
   * - Sign-off ``electrical``
     - 31 of 31
   * - Hold buffers
     - 4,360, 348.5 um2, 2.65% of the cell area
   * - SLVT, LVT
     - 5.9% (5,229), 18.2% (16,198) of 88,995 cells
   * - Leakage of the cells at TT and SS
     - 62.6 uW and 501 uW (SLVT 61% and 46% of it)
   * - Abstract against 1.0's
     - outline and all 738 pin shapes equal

Run ghz4's layout is release 2.0's. Its views are committed in
``views/1ghz`` and its picture is ``doc/images/klt_tracker_1ghz.png``.

Timing models of ghz4
---------------------

The models at FF pass in all five modes (most pessimistic -17.9 ps, most
optimistic +0.14 ps). Every model at SS fails on the same two ports, e.g.
for func::

  klt_tracker_func_ss.lib at SS: 1106 figures, most optimistic +0.31 ps, most pessimistic -35.22 ps, tolerance +2.0 and -30.0 ps, 19 latency-free bounds not compared
  Error: desc_data[46] hold: model slack 30.14 ps, netlist 65.36 ps, -35.22 ps
  Error: desc_data[47] hold: model slack -42.25 ps, netlist -8.41 ps, -33.84 ps

The pessimism is not the spread of the port registers' clock arrivals that
the allowance is for: ``desc_data[46]`` reaches two registers whose hold
slacks differ by 1.8 ps. Its model's fall hold arc stands 65 ps above its
rise arc, while in the netlist the fall path has 30 ps less hold slack than
the rise path (on ghz2: 52 ps in the model, 0.3 ps in the netlist).
The ports whose models read 15 ps or more pessimistic (``desc_data[0]``,
``[5]``, ``[7]``, ``[32]`` to ``[47]``) are those whose net, behind the
port buffer, reaches two inputs of one cell (an ``AO332`` or ``AO32`` with
two inputs on one net); ``desc_data[3]``, with 14 fF of wire but no such
cell, reads 1 ps.

``make rel2-model-probe`` writes a nominal func-mode SS model of the layout
with the layout tool's model writer and with the timing analyzer's, from
the same netlist, SPEF and constraints without derates, and holds each to
the netlist's nominal figures::

  layout_writer: 2 hold faults
    387 hold figures, largest difference 37.03 ps at desc_data[46]
  analyzer_writer: 0 hold faults
    387 hold figures, largest difference 0.00 ps at

So the layout tool's writer is what reads those two hold arcs pessimistic.
The analyzer's writer is not a stand-in: its models miss the netlist's
clock-to-output figures by up to 28.5 ps (281 faults), where the layout
tool's agree within 0.75 ps. The committed views are the layout tool's; the
SS models are 34 to 35 ps pessimistic in hold on ``desc_data[46]`` and
``desc_data[47]``, which is safe for the chip but may cost it hold buffers
there. The model check stays failed, and is listed.

Own checks on ghz4
------------------

``make -k rel2-checks`` on ghz4 (16:37 to 17:55) passed every own check but
the model check: the abstract check (646 signal pins, 10 bands open on M7,
20 bump sites), the five hand-off SDCs read alone, register-port BIST with
the planted fault read back at 0xA7 (done 2,589 cycles after the write),
equivalence of the final netlist proved in 45 s, 16 chains of 781 and 782
flops (``SCAN PASS``), four-state reset (``RESET PASS``), TAP and BIST
(``TAP BIST PASS``), the clock report (``core_clk`` at SS: 12,420 sinks,
insertion 273.0 to 290.9 ps, mean 280.2, skew 17.9 ps, slew 52.9 ps), SLVT
5.9%, M7 reservation, the floorplan check on the placed layout, the
abstract comparison with 1.0's, and leakage by flavour. The drop runs at
1.000 ns with the scaled macro figures::

  tracking: power 113.0 mW: cells and macro views 71.8 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.62%, margin 0.78 points
  over 32 offsets: worst 3.12% at 25.0 37.5; over the limit at 6 offsets
  BIST: power 84.8 mW: cells and macro views 43.6 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.53%, margin 0.87 points
  over 32 offsets: worst 2.97% at 25.0 37.5; over the limit at 6 offsets

Hold buffers on port setup paths: of the 697 worst setup paths from the DMA
and descriptor inputs (a timing session of the final netlist at SS in func
mode), 261 carry 2 to 6 hold buffers. The worst DMA path,
``dma_data`` into ``u_load.beat_q[58]`` at +20.5 ps, carries six; the
``dma_tag`` decode into the load count carries none. They are the port's
hold repair at FF, and setup at 1 GHz carries them.

Whole sign-off, run rec20
-------------------------

``signoff run signoff/klt_tracker_1ghz.toml -j 8 --record`` (the command of
``make record-rel2``, whose prerequisites were up to date) on ghz4 at commit
``8d71379``, 16:56 to about 18:10, ended::

  SIGNOFF FAIL klt_tracker_1ghz (not signed off): 25 passed; failed: coverage, mutants, gatesim, faults; open: bench; not applicable: frozen, antenna, levels, record

It wrote 19 figures to ``runs/signoff.csv`` (committed as ``76ca6f8``):
setup +25.1 ps, hold +15.4 ps, 112.4 mW at TT (1.36 mW leakage, macros
69.5 mW), drop 1.67% at the required offset, utilization 52.7%, 88,995
placed cells, 13,145 um2 of cells, die 38,947 um2, 78,877 synthesized cells,
iteration 229 cycles, load stall 128, solve 224, clock skew 16.5 ps, port
skew 9.2 ps, clock slew 21.2 ps. Every layout, timing and electrical check
passed: slack 120 of 120, electrical 31, sdc 49, clocks 55, rebuilt 19,
drc, lvs, ir, power, placement, routing, grid, corners, equiv, rtl,
crossings, goals.

What failed, and why:

- ``bench``: the run ``test=bist_resets`` (11 of 12 runs pass), listed in
  ``tb/pending`` (section "Bench at 1.000 ns").
- ``coverage`` and ``mutants``: both need every bench run to pass, so they
  stop on the same run. ``gatesim`` fails that run on the synthesized and
  the final netlist (22 of 24 pass). These rows were added to
  ``tb/pending`` after the run.
- ``faults``: the three patched faults ended in ``SIGNOFF ERROR: there are
  two lists of open items``, because a ``signoff/pending`` was written while
  the run went; the rows now stand in ``tb/pending`` only. The fault of
  swapped scan inputs was not caught: its nested make had no build stamps in
  the fault's copy and rebuilt the layout over the swapped netlist, so the
  simulation passed. ``make rel2-scan-shift-sim`` now holds the netlist and
  chain file old in the nested make; in a fresh clone with only those two
  files, the swapped netlist then failed as it should (``SCAN FAIL: 847
  mismatches``, ``the scan shift simulation failed``).

Release run, rel20
------------------

``make release-rel2`` in a clean clone of commit ``40f069c`` whose build
folder began empty (19:00 to 20:26), at -j 8: synthesis, layout, hand-off
views and the whole sign-off of ``signoff/klt_tracker_1ghz.toml`` with
``--release``. The rebuilt final DEF and netlist equal ghz4's (SHA-256
``2851744c...`` and ``4313f66f...`` in both trees). It ended::

  PASS  rebuilt      19 of 19 items passed
  PASS  slack        120 of 120 items passed
  PASS  faults       4 of 4 items passed, 314 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL klt_tracker_1ghz (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels

The four failures are the rows in ``tb/pending``, which the release bars do
not allow: the bench run ``test=bist_resets``, coverage and mutants, which
stop on it, and that run on both netlists in ``gatesim``. Everything else
passed, the four planted faults were caught (the always-pass BIST
comparator and the result register loaded every cycle by the bench, the
bypassed register-port synchronizer by ``crossings``, the swapped scan inputs
by the own scan shift simulation), and every recorded figure of ``rec20``
was met again. Release 2.0 is therefore not signed off.

RTL checks at 1.111 ns, run rtl1111
-----------------------------------

``make rel2-rtl-1111`` ran sign-off's design, bench, mutants and coverage on
release 2.0's design copy with ``core_clk`` at 1.111 ns (a design file that
differs only in the period, passed with ``-D rel2_design=``), at commit
``40f069c``. All twelve bench runs pass there, ``bist_resets`` included:

- coverage: 98.3% of lines (1,187 of 1,207) and 95.1% of branches (559 of
  588), against 90%;
- mutants: 28 of 30 caught over all modules and 17 of 20 in control logic,
  against 26 and 14 (the bars of the limits: 85% and 70%).

The five survivors are the five of release 1.0 (``runs/mutants1.rst``:
``u_warp.row_x[23]``, ``u_regs.u_reg_up_sync`` stage 2, ``u_accum.sum_valid``,
``u_solver.u_sequencer.scale_ready``, ``!pick_factor``); none lies in the
load controller that the 2.0 patch changes. The run itself ended in
``SIGNOFF FAIL`` only on the three pending rows, under which nothing fails
at 1.111 ns (``nothing fails under the pending row ...: remove the row``).
These figures stand beside the pending rows of 2.0 and do not close them:
sign-off runs the bench at the design file's period, 1.000 ns.

Run ghz5: the TAP's done behind the core reset
----------------------------------------------

The failing run ``test=bist_resets`` asserts the core reset at the pin four
cycles before a TAP-started run's end and expects no copy. The run ended,
and ``done`` stood for four cycles, before the reset's synchronized copy
reached the BIST. ``release2/tap_done.patch`` (applied after the ECO patch
and the load decode patch) keeps release 1.1's ``done`` as an internal
register and sends it to the TAP through three stages and the output
register, all cleared by the logic reset. A reset asserted at the pin before
the end reaches the logic before ``done`` leaves the chain, so the TAP sees
no rise. The register view's done flag, the result register, the run and
its cycles are 1.1's; the crossing's source keeps its name
(``u_bist.bist_done``).

``make rel2-proofs`` proves it against release 1.1's ``memory_bist``
(``release2/proof/tap_done.sby``, k-induction): every other output and
register equals 1.1's in every cycle, and ``done`` towards the TAP equals
1.1's ``done`` four cycles earlier, through stages cleared by the reset.
It passes in 9 s; with a three-stage chain it fails (base case, the
equality of ``done`` towards the TAP). Its cover task is reached at step 0
only, since the proof starts from any state equal in both copies and a run
needs 2,560 cycles from reset; the bench, not the proof, shows a run's end.
The load decode proof was run again with it and passes (23 s).

Sign-off's design, bench, coverage and mutants on 2.0's design copy at
1.000 ns (``signoff run signoff/klt_tracker_1ghz.toml --only
lock,design,bench,mutants,coverage -j 6``, run ``rtl1000``, commit
``0dcf759``):

- bench: 17 of 17, all twelve runs pass; ``bist_resets`` finds no copy
  for a reset at offsets -10, -4, 2 and 8 cycles from the end and a copy
  from 14 on; iteration 229 cycles, load stall 128, solve 224;
- coverage: 98.4% of lines (1,194 of 1,214) and 95.1% of branches (561 of
  590);
- mutants: 28 of 30 caught over all modules and 17 of 20 in control logic
  (bars 85% and 70%); the survivors are release 1.0's five
  (``runs/mutants1.rst``), none in the BIST.

The layout was then built anew from synthesis (``make rel2-handoff-views``,
about 14 minutes from an empty build folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - ghz5
     - ghz4
   * - Synthesis: cells, registers
     - 79,102, 12,744
     - 78,877 (sign-off count)
   * - Placement: cells, utilization of the fixed core
     - 89,712, 51.56% (53.64% with the budgeted growth)
     - 
   * - Flow after the ECO stage, setup (SS) / hold (FF)
     - +17.9 / +16.8 ps
     - +20.9 / +16.0 ps
   * - Hold buffers
     - 5,209, 421.0 um2, 3.18% of the cell area
     - 4,360, 348.5 um2, 2.65%
   * - SLVT, LVT
     - 5.1% (4,602), 18.9% (17,091) of 90,260 cells
     - 5.9%, 18.2% of 88,995
   * - ``core_clk`` at SS: sinks, insertion, skew, slew
     - 12,424; 274.6 to 291.5 ps, mean 282.0; 16.9 ps; 43.5 ps
     - 12,420; 273.0 to 290.9, mean 280.2; 17.9 ps; 52.9 ps
   * - Timing models against the netlist (11 models)
     - all pass: SS at most 18.6 ps pessimistic, FF 9.3 ps, at most
       0.14 ps optimistic
     - SS fail on ``desc_data[46]`` and ``[47]`` (35.2 and 33.8 ps)

The layout is release 2.0's; its views are committed in ``views/1ghz``
(commit ``c7c5085``) and the picture is ``doc/images/klt_tracker_1ghz.png``.
The SLVT by unit: solver 7.8%, load controller 6.2%, lanes 5.7% and 5.4%,
accumulator 3.5%; the hold buffers sit in the accumulator (2,648), the load
controller (727), the lanes (388 and 299) and the solver (365).

The model check now passes: the hold arcs of ``desc_data[46]`` and ``[47]``
that the layout tool's model writer read 34 to 35 ps too pessimistic on
ghz4 agree within the allowance on this layout. Nothing was changed in the
writer or the model script, so the cause found on ghz4 (a port net that
reaches two inputs of one cell) is not removed: the check would fail again
on a layout that builds such a net, and stays a listed weakness.

Own checks on ghz5
------------------

``make -k rel2-checks rel2-picture`` in a clean clone of ``c7c5085`` (tree
``rel20c``, layout equal to ghz5: final DEF ``499fca6d...``, netlist
``850662ec...``) passed every own check: the abstract (646 signal pins, 10
bands open on M7, 20 bump sites), the five hand-off SDCs read alone, the
timing models, register-port BIST with the planted fault read back at 0xA7
(done 2,589 cycles after the write), equivalence of the final netlist proved
in 44 s, both RTL proofs, 16 chains of 781 and 782 flops (``SCAN PASS``),
four-state reset (``RESET PASS``), TAP and BIST (``TAP BIST PASS``), SLVT,
the M7 reservation, the floorplan check, the abstract comparison with 1.0's
(648 pins, 738 shapes equal) and the drop runs at 1.000 ns with the scaled
macro figures::

  tracking: power 112.9 mW: cells and macro views 71.7 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.60%, margin 0.80 points
  over 32 offsets: worst 3.13% at 25.0 37.5; over the limit at 6 offsets
  BIST: power 84.8 mW: cells and macro views 43.7 mW, macro figures added 41.2 mW
  required offset 50.0 25.0: worst 1.53%, margin 0.87 points
  over 32 offsets: worst 2.98% at 25.0 37.5; over the limit at 6 offsets

At the required offset both rails read 1.60% on tracking and 1.53% / 1.50%
on BIST. The six offsets over 2.4% are ghz4's (12.5/37.5, 25/0, 25/37.5,
62.5/37.5, 75/0, 75/37.5 um), so the required alignment stays a
requirement on the chip.

Hold buffers on port setup paths (``make rel2-port-hold-paths`` in
the working tree, on the same layout; a timing session of the final
layout at SS in func mode, the worst setup path to each endpoint)::

  worst setup slack of the mode +15.2 ps
  dma            297 paths,   262 with hold buffers (at most 4), worst with them +15.2 ps at u_load.beat_q[190]$_DFFE_PP_/D, worst without +45.6 ps
  descriptors    575 paths,    38 with hold buffers (at most 1), worst with them +42.3 ps at u_control.oy_q[14]$_DFFE_PP_/D, worst without +72.2 ps
  dma_tag         16 paths,     1 with hold buffers (at most 1), worst with them +34.4 ps at u_load.count_q[8]$_DFFE_PP_/D, worst without +53.4 ps

The DMA data paths into the load controller's beat register carry the
port's hold repair at FF, and setup at 1 GHz carries it: the worst of them
is the mode's worst path in this session. This session reads 15.2 ps where
sign-off reads 20.8 ps and the flow's ECO report 17.9 ps for func setup at
SS; the difference was not traced. One ``dma_tag`` decode path into the load
count now carries a hold buffer, with 34.4 ps left. The script failed as it
should on a port pattern that matches nothing (``Error: dma: no port
matches dma_nosuch[*]``).

Whole sign-off, run rec20b
--------------------------

``make record-rel2`` (``signoff run signoff/klt_tracker_1ghz.toml -j 8
--record``) on ghz5 at commit ``c7c5085``, 21:45 to 22:49, ended::

  PASS  bench        17 of 17 items passed, 180 s
  PASS  coverage     3 of 3 items passed, 447 s
  PASS  gatesim      24 of 24 items passed, 1498 s
  PASS  slack        120 of 120 items passed, 1702 s
  PASS  mutants      2 of 2 items passed, 2173 s
  PASS  faults       4 of 4 items passed, 294 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS klt_tracker_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

Its 19 figures replace rec20's in ``runs/signoff.csv`` (commit
``dbe051b``): setup +20.8 ps, hold +16.2 ps, 112.3 mW at TT (1.35 mW
leakage, macros 69.5 mW, clock 6.6 mW), drop 1.69% at the required offset,
utilization 53.0% of the fixed core, 90,260 placed cells, 13,250 um2 of
cells, die 38,947 um2, 79,092 synthesized cells, 585,757 um of wire,
iteration 229 cycles, load stall 128, solve 224, clock skew 18.5 ps, port
skew 10.8 ps, clock slew 22.2 ps, coverage 98.4% / 95.1%, mutants 28 of 30
and 17 of 20. The four planted faults were caught.

Release run, rel20b
-------------------

``make release-rel2`` in a clean clone of commit ``dbe051b`` (the record's
rows committed) whose build folder began empty, at -j 8, 22:54 to 00:05:
synthesis, layout and hand-off views (11 minutes), then the whole sign-off
of ``signoff/klt_tracker_1ghz.toml`` with ``--release`` (23:06 to 00:05).
The rebuilt final DEF and netlist equal ghz5's (SHA-256 ``499fca6d...`` and
``850662ec...``). It ended::

  PASS  rebuilt      19 of 19 items passed, 6 s
  PASS  bench        17 of 17 items passed, 163 s
  PASS  coverage     3 of 3 items passed, 348 s
  PASS  gatesim      24 of 24 items passed, 1503 s
  PASS  slack        120 of 120 items passed, 1566 s
  PASS  mutants      2 of 2 items passed, 2182 s
  PASS  faults       4 of 4 items passed, 263 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS klt_tracker_1ghz: 31 passed; not applicable: frozen, antenna, levels

Nothing is pending (``tb/pending`` is empty and there is no
``signoff/pending``), the four planted faults were caught, and every figure
that ``rec20b`` recorded was met again. Release 2.0 is signed off with this
run.

Open after run rel20b
---------------------

- The drop over 2.4% at six of the 32 bump offsets (worst 3.13%); the
  required alignment stays a requirement on the chip.
- The model writer's pessimism seen on ghz4 was not removed; ghz5's models
  pass the check, and a later layout must pass it again.
- The TAP done proof's cover task is reached at step 0 only.
- The port hold-buffer session read func setup at SS 5.6 ps below
  sign-off; traced below (section "Port hold report against sign-off").
- Five surviving mutants, release 1.0's.

Releases 1.0 and 1.1, run r20d
------------------------------

A clean clone of ``c7c5085`` with an empty build folder (tree ``r20d``)
rebuilt both releases (``make backend own-checks layout-digests``, 21:46 to
22:40); their final DEF and netlist equal ``runs/layout_digests.sha256``
and 1.0's own checks passed (``SCAN PASS`` with 16 chains of 775 and 776
flops, ``RESET PASS``, TAP and BIST). The tree was then brought to
``9bab8e3`` (no layout input changed) and ``make signoff-rel1`` and
``make signoff-eco1`` ran after release 2.0's release run, one whole
sign-off at a time::

  layout digests: releases 1.0 and 1.1 rebuilt equal to their release builds
  SIGNOFF PASS klt_tracker: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS klt_tracker_eco1: 32 passed; not applicable: antenna, levels

Every release therefore stands signed off, 2.0 at ``dbe051b`` and 1.0 and
1.1 at ``9bab8e3``; the commits after those add a report, CI's package
install and records, and change no layout's input.

Port hold report against sign-off
---------------------------------

``make rel2-port-hold-paths`` read func setup at SS 5.6 ps below sign-off
on ghz5 (+15.2 ps against rec20b's +20.8 ps). Run ``porthold1`` traced the
difference on the path from ``dma_valid`` into ``u_load.beat_q[190]``, the
worst of both, reported with ``-format full_clock_expanded`` in scratch
sessions: the layout tool with the report's reading, and OpenROAD with
sign-off's libraries, database, SS parasitics and session
commands, which read +20.8 ps as rec20b did. Derates, uncertainty (30 ps),
pessimism removal (0 ps on this path), propagated clocks, path group
(``core_clk``) and input delay (610 ps) were the same in both.

Nearly all of the difference was the register that the port budgets count
from. The constraints take, by sign-off's ``at_mean_arrival``, the
``core_clk`` register whose arrival midway between early and late lies
nearest the mean. On the router's own extraction the mean was 260.6 ps and
the nearest register ``u_solver.u_registers.g_column[3].g_row[3].stored[22]``,
behind a clock gate; sign-off's mean was 259.4 ps and its register
``u_accum.entry[36].lane_sum[5]``. Both lie within 0.6 ps of either mean,
but their early and late arrivals lie apart by different amounts: on the
router's extraction 236.4 and 285.1 ps for the gated register, 239.7 and
280.7 ps for ``lane_sum[5]``, whose late arrival sign-off reads at
279.8 ps. Every ``core_clk`` input path therefore launched 5.4 ps later. The
own extraction also read the data path 2.1 ps slower and put the required
time 1.9 ps later. The launch lines of the two reports::

  report's session, porthold1:
                     22.1659    0.9216  285.1312 ^ u_solver.u_registers.g_column[3].g_row[3].stored[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              610.0000  895.1312 v input external delay
                                         15.2058   slack (MET)
  sign-off, rec20b (timing/func/SS/setup.rpt):
                      0.0236    0.0004    0.2798 ^ u_accum.entry[36].lane_sum[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.6100    0.8898 v input external delay
                                          0.0208   slack (MET)

On sign-off's parasitics the layout tool chose a third register,
``u_lane0.r5[12]``. The branch of sign-off's ``sdc.tcl`` for the layout tool
counts 12,434 registers where sign-off's counts 12,426, and the two timers
read the same register's arrival about 0.1 ps apart (0.11 ps at
``lane_sum[5]``), so parasitics alone do not settle the choice. Worst func
setup at SS in the layout tool's scratch sessions of porthold1:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Inputs of a gate
     - Reference registers
     - Worst setup (ps)
   * - router's extraction
     - together (the tool's default)
     - its own choice
     - +15.2
   * - router's extraction
     - one by one
     - its own choice
     - +15.5
   * - router's extraction
     - one by one
     - sign-off's
     - +18.6
   * - sign-off's
     - together
     - its own choice
     - +21.2
   * - sign-off's
     - one by one
     - its own choice
     - +21.5
   * - sign-off's
     - together
     - sign-off's
     - +20.6
   * - sign-off's
     - one by one
     - sign-off's
     - +21.0

Sign-off's own copies of the sequential libraries (whose clock gates lack
their ``when`` conditions) and reading the parasitics again after the
constraints changed nothing.

The report now reads the parasitics of sign-off's last run
(``SIGNOFF_RUN``, its ``parasitics/SS.spef``), sources
``PNR_TIMING_SETTINGS`` so that the layout tool takes the inputs of a gate
one by one as sign-off's timer does, and takes each clock's reference
register from the constraints that sign-off read (its
``timing/func/SS/effective.sdc``) in place of its own choice. It fails when
that run lacks one of these files or timed another layout than the flow's
``final.def``, so it runs only after sign-off's timing of the same layout.
It prints sign-off's figure beside its own. The remaining +0.2 ps is mostly
the delay of the ports' driving cell, which the layout tool reads 0.2 to
0.3 ps shorter. Run with the layout held old, after ``make -n`` showed that
nothing else would run::

  make REL2_NESTED=1 ECO1_NESTED=1 FLOW_BUILD=build/rel2/flow \
    FLOW_NETLIST=build/rel2/synth/klt_tracker.v FLOW_SDC=constraints/1ghz/func.sdc \
    FLOW_SETTINGS=flow/settings_1ghz.tcl REPORTS_BUILD=build/rel2/reports \
    SIGNOFF_RUN=build/signoff/klt_tracker_1ghz \
    -o build/rel2/synth/klt_tracker.v -o build/rel2/flow/final.odb port-hold-paths

It wrote::

  parasitics and reference registers of sign-off's run build/signoff/klt_tracker_1ghz
  reference register of core_clk u_accum.entry[36].lane_sum[5]$_DFF_P_/CLK
  worst setup slack of the mode +21.0 ps, sign-off's +20.8 ps
  dma            297 paths,   262 with hold buffers (at most 4), worst with them +21.0 ps at u_load.beat_q[190]$_DFFE_PP_/D, worst without +48.3 ps
  descriptors    575 paths,    38 with hold buffers (at most 1), worst with them +49.9 ps at u_control.oy_q[14]$_DFFE_PP_/D, worst without +78.6 ps
  dma_tag         16 paths,     1 with hold buffers (at most 1), worst with them +38.4 ps at u_load.count_q[8]$_DFFE_PP_/D, worst without +58.0 ps

.. list-table::
   :header-rows: 1

   * - Report line
     - Committed script (ps)
     - Porthold1 (ps)
     - Sign-off, rec20b (ps)
   * - Worst setup of the mode
     - +15.2
     - +21.0
     - +20.8
   * - DMA, worst with hold buffers (``u_load.beat_q[190]``)
     - +15.2
     - +21.0
     - +20.8
   * - Descriptors, worst with hold buffers (``u_control.oy_q[14]``)
     - +42.3
     - +49.9
     - +49.8
   * - ``dma_tag``, worst with hold buffers (``u_load.count_q[8]``)
     - +34.4
     - +38.4
     - +38.3
   * - DMA, descriptors, ``dma_tag``: worst without hold buffers
     - +45.6, +72.2, +53.4
     - +48.3, +78.6, +58.0
     - (the report names no endpoint)

The committed script, run again in porthold1, printed ghz5's lines above
unchanged. The path and hold buffer counts did not change. Timed by endpoint
in a scratch session with the report's new reading, 25,719 of the 26,362
setup endpoints that sign-off lists read within 0.5 ps of it, and its 200
worst within 0.25 ps (the old reading put 23,114 more than 1 ps off, 5.7 ps
below on average). Of the 409 still more than 1 ps off, none starts at a DMA
or descriptor input. The output ports read up to 33 ps below sign-off
(``dma_ready`` +120 ps against +152 ps), because the layout tool times an
output delay's reference register at its early arrival with pessimism
removal, where sign-off's timer takes its late arrival. The other 253 are
register endpoints above +243 ps that differ by up to 10 ps. In the one
traced (``u_control.chk_valid_q``, 2.9 ps) sign-off's timer reads the slew
at the NOR2 ``_088937_`` at 38.2 ps against 19.4 ps. A report of output
paths would need the same care.

Not checked: the flow's ECO report (+17.9 ps), a session of both corners
and both repair modes on ``eco_after.spef``, was not traced. The report was
run through the nested make's target only, not through
``make rel2-port-hold-paths``, for which ``make -n`` listed synthesis and
layout steps.
