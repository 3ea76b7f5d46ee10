Releases
========

``klt_tracker`` has nine releases. They stand side by side in this
repository, each built and checked by make targets of its own. Releases
1.0 and 1.1 are the 900 MHz part. Release 2.0 is the 1 GHz part, with
release 1.1's function, registers, pins and outline, so that the chip can
place either part in the same slot. Release 2.1 is the 1 GHz part at lower
power, a drop-in replacement for 2.0. Release 2.2 is 2.1 with a clear of
``STALL_MAX``, made by changing M1 to M4 and V1 to V3 alone on 2.1's
released layout, so that a fabricated 2.1 can take it. Release 2.3 is 2.2
with the core's read word held through a core reset, made the same way on
2.2's layout. Releases 1.0.1, 1.1.1 and 2.0.1 are 1.0, 1.1 and 2.0 with the
same change, each made as a functional ECO on the routed database of the
release it mends, as 1.1 was made on 1.0's. Releases 1.0, 1.1, 2.0, 2.1 and
2.2 keep the defect that the four later releases mend (see Known defects).
The README's table of targets gives the figures of each release against the
targets, and the figures below add to it.

None of the releases is signed off as the requirements define it: one
``make signoff`` from a clean checkout that gives SIGNOFF PASS at every level
with the project's own scripts passing. No such run has passed all its
steps, and 18 misses of the own checks stand in ``signoff/pending`` with
their figures. The column "State" gives each release's sign-off runs and
the rows that stand against its own checks.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - Made as
     - Runs and commits
     - State
   * - 1.0
     - 900 MHz
     - RTL to GDS
     - ``release1`` (``make release``, ``1018a94``); rebuilt equal and
       SIGNOFF PASS again in ``r20a`` (``436d851``), ``r20d``
       (``9bab8e3``) and ``r21d`` (``5db189e``)
     - released: SIGNOFF PASS with the release bars; own checks pass
   * - 1.1
     - 900 MHz
     - functional ECO (memory test from the register port) on 1.0's routed
       database
     - ``rel11`` (``3cfb47c``), ``release11`` (``make release-eco1``,
       ``d9776f8``); rebuilt equal and SIGNOFF PASS again in ``r20a``,
       ``r20d``, ``r21d`` (``5db189e``) and ``pend1`` (``ea1eddc``)
     - released: SIGNOFF PASS with the release bars; own checks pass
       (run ``pend1``)
   * - 2.0
     - 1 GHz
     - RTL to GDS anew, 1.1's function, pins and outline
     - layout ``ghz5``, whole run ``rec20b`` (``--record``, ``c7c5085``),
       release run ``rel20b`` (``make release-rel2`` in a clean clone of
       ``dbe051b``, layout rebuilt equal)
     - released: SIGNOFF PASS with the release bars (``rel20b``: 31
       passed, nothing pending); own checks pass
   * - 2.1
     - 1 GHz
     - RTL to GDS anew, 2.0's function with clock gates on idle registers
       and macros, spare cells and revision bits
     - RTL run ``rel21_rtl1`` (``ed433d8`` with the RTL of ``f3f096e``),
       layout ``ghz21d``, whole run ``rec21`` (``--record``, ``7038bfa``),
       own checks ``r21c`` (clean clone, ``a71238f``)
     - released: SIGNOFF PASS with the release bars (``rel21e``: 31
       passed, nothing pending); own checks: six rows in
       ``signoff/pending`` (the five SS models at ``desc_data[47]``, the
       floorplan check's 54.09%)
   * - 2.2
     - 1 GHz
     - metal-only ECO (clear of ``STALL_MAX``, ``CTRL`` reads 2, IDCODE
       version 2) on 2.1's released database, M1 to M4 and V1 to V3
     - RTL run ``rel22_rtl``, record run ``rec22`` (``--record``,
       ``11559ff``), release run ``rel22r`` (``make release-rel22`` in a
       clean clone of ``9417ea6``, 2.1 and the ECO rebuilt equal)
     - released: SIGNOFF PASS with the release bars (``rel22r``: 32
       passed, nothing pending); own checks: six rows in
       ``signoff/pending`` (the five SS models, the equivalence run).
       Has the read defect (Known defects)
   * - 2.3
     - 1 GHz
     - metal-only ECO (core read word held through a core reset, IDCODE
       version 3) on 2.2's released database, M1 to M4 and V1 to V3
     - RTL run ``rel23_rtl``, record run ``rec23`` (``--record``,
       ``5257a6b``), release run ``rel23r`` (``make release-rel23`` in a
       clean clone of ``315b07c``, 2.1, 2.2 and the ECO rebuilt equal)
     - released: SIGNOFF PASS with the release bars (``rel23r``:
       32 passed, nothing pending); own checks: six rows in
       ``signoff/pending`` (the five SS models, the equivalence run)
   * - 1.0.1
     - 900 MHz
     - functional ECO (core read word held through a core reset, IDCODE
       version 4) on 1.0's routed database
     - sign-off run ``rec101`` (``ce1851a``); ``make signoff`` steps of
       1.0.1 in a clean clone of ``b5f7ff0`` (run ``steps1``); release run
       in ``pend1`` (``make release-rel101`` in a clean clone of
       ``79357bd``, 1.0 and 1.0.1 rebuilt equal)
     - released: SIGNOFF PASS with the release bars (``pend1``: 32 passed,
       nothing pending); own checks pass (run ``steps1``)
   * - 1.1.1
     - 900 MHz
     - functional ECO (core read word held through a core reset, IDCODE
       version 5) on 1.1's routed database
     - sign-off run ``rec111b`` (``3a1d7e3``); release run in ``pend1``
       (``make release-rel111`` in a clean clone of ``ea1eddc``, 1.0, 1.1
       and 1.1.1 rebuilt equal)
     - released: SIGNOFF PASS with the release bars (``pend1``: 32 passed,
       nothing pending); own checks pass (run ``pend1``)
   * - 2.0.1
     - 1 GHz
     - functional ECO (core read word held through a core reset, IDCODE
       version 6) on 2.0's routed database
     - sign-off run ``rec201`` (``80f1906``); release run in ``pend1``
       (``make release-rel201`` in a clean clone of ``cf98cd5``, 2.0 and
       2.0.1 rebuilt equal)
     - released: SIGNOFF PASS with the release bars (``pend1``: 32 passed,
       nothing pending); own checks pass (run ``pend1``)

Building and sign-off
---------------------

``make signoff`` runs every release in turn, one step at a time
(``SIGNOFF_STEPS``): release 1.0's layout to GDS with its own checks (scan
shift, reset, TAP and BIST on the final netlist, the drop runs on both
workloads over every bump offset, the chain, clock, hold-buffer, SLVT and M7
reports), its hand-off views with the timing model check, and its whole
sign-off; then the ECO of release 1.1 on 1.0's database with its own checks
(``make eco1-checks``), hand-off and whole sign-off; then for 1.0.1, 1.1.1,
2.0, 2.0.1, 2.1, 2.2 and 2.3 each the whole sign-off and the own checks
(``make rel101-signoff`` and ``make rel101-checks``, and so on). A failed
step does not stop the later ones; a sign-off step passes only with
``SIGNOFF PASS``; ``build/signoff_steps/summary.txt`` gives each step's
outcome, and the target fails if any step failed. An own check whose miss
stands in ``signoff/pending`` prints ``MISS`` with the row's key, figure and
reason and does not fail; any other miss fails, and so does a row whose
figure no longer occurs. The rows: the own equivalence runs of 2.2 and
2.3, which give no answer (``rel22-equivalence``, ``rel23-equivalence``),
the SS models' hold at ``desc_data[47]``
in 2.1, 2.2 and 2.3 (``rel21-models/func_ss/desc_data[47]`` and so on), and
2.1's floorplan check (``rel21-floorplan/utilization``). The summary's last
line says "not signed off" while a step failed, a row stands, or only some
steps ran. ``SIGNOFF_FLAGS`` gives the sign-off runs their
flags, and ``ECO1_SIGNOFF_FLAGS``, ``REL2_SIGNOFF_FLAGS`` and
``REL21_SIGNOFF_FLAGS``, where set, give the later releases' runs flags of
their own (run ``rel11`` used ``ECO1_SIGNOFF_FLAGS=--record``). ``make release`` and ``make record`` are
``make signoff`` with ``--release`` and with ``--record``; a record run
renews ``runs/signoff.csv`` and is made apart from a release run. Release
1.0 was released by ``make release`` at a commit that held no other
release. Alone, each release's sign-off runs with the release bars by
``make signoff-rel1 SIGNOFF_FLAGS=--release``, ``make release-eco1``,
``make release-rel2``, ``make release-rel21``, ``make release-rel22``,
``make release-rel23``, ``make release-rel101``, ``make release-rel111``
and ``make release-rel201``. ``make timing-paths`` writes the worst paths
of each mode.

Releases 1.0.1, 1.1.1 and 2.0.1 have the same targets, named with the tags
``rel101``, ``rel111`` and ``rel201``. The table gives them for 1.0.1.
``rel101_SIGNOFF_FLAGS`` and its like, where set, give a release's runs
flags of their own.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make rel101-layout``
     - release 1.0's layout rebuilt and held to its digests, the patch plan,
       the ECO stage on 1.0's database, then fill and GDS
   * - ``make rel101-frozen``
     - the ``[frozen]`` table and the cell-count goals of the sign-off
       configuration, written from the ECO stage's record against 1.0's
       database before fill
   * - ``make rel101-checks``
     - the hand-off views and the own checks on the final layout, the
       equivalence run and the proofs included
   * - ``make rel101-proofs``
     - the proofs of the RTL patch against release 1.0's modules and the
       check of the top's wiring. ``make rel101-proofs-faults`` plants a
       fault for each and expects it to fail
   * - ``make rel101-ir``
     - the drop on both workloads at every bump offset
   * - ``make rel101-signoff``
     - the whole sign-off of ``signoff/klt_tracker_rel101.toml``, with the
       final layout held to the digests of its record build
   * - ``make record-rel101``, ``make release-rel101``
     - the same with ``--record`` and with ``--release``
   * - ``make rel101-views-commit``
     - renews ``views/rel101`` from the hand-off folder

``make test`` is the test command, and ``.ci/run`` calls it: the model's
own checks, the unit testbenches, the top-level testbench in the event
simulator, the sign-off command's RTL checks of release 1.0 (lock, design,
bench, mutants and coverage), the lock and design checks of every other
release, the proofs of the RTL patches of releases 2.1, 2.2, 2.3, 1.0.1,
1.1.1 and 2.0.1, and the flow of release 2.1 through placement: synthesis at 1 GHz and its
equivalence proof, placement with the floorplan's drop run, the check
that sign-off's feed points are the floorplan's bump sites, the floorplan
check, the early sign-off run on the stitched, placed layout and the
stitched netlist's equivalence. One flow through placement fits the CI
run's time and two do not, so the other releases' flows run only in ``make
signoff``.

Releases 1.0 and 1.1 keep their layouts. ``make layout-digests`` holds
their rebuilt final DEF and netlist to the digests of their release builds
(``runs/layout_digests.sha256``) before their sign-off, and after every
change of a shared script for release 2.0 it found both equal. Release 2.0's
layout is held the same way by ``make rel2-layout-digests``
(``runs/layout_digests_1ghz.sha256``). After the shared scripts changed for
release 2.1, a clean clone (tree ``r21d``) rebuilt 1.0, 1.1 and 2.0 equal to
their digests at ``ed433d8`` and again at ``a4b1611``. Release 2.0's whole
sign-off passed again there at ``9374d9f``, and at ``5db189e`` so did the
whole sign-off of 1.0 (``make signoff-rel1``, own checks first) and of 1.1
(``make signoff-eco1``), the layouts equal to their digests, and every own
check of 2.0 (``make rel2-checks``).

Known defects
-------------

In releases 1.0, 1.1, 2.0, 2.1 and 2.2 a read of a core register that is
acknowledged while ``core_rst_n`` is low can return the register's reset
value instead of its value from before the reset. During the core's logic
reset the register port carries out the held request again in every cycle
and loads its read word with the reset values, while the acknowledge of the
read made before the reset is still crossing to ``reg_clk``. Every core
register is affected, ``ITER_COUNT`` and ``STALL_MAX`` included. Writes are
not. Software that asserts ``core_rst_n`` on these releases must read a
core register again once the reset has ended.

Releases 2.3, 1.0.1, 1.1.1 and 2.0.1 mend it by the same RTL change
(specification, section "Release 2.3"). A fabricated 2.1 or 2.2 takes the
mend as 2.3, by a change of M1 to M4 and V1 to V3 on 2.2's layout, whose
base layers are 2.1's. Releases 1.0, 1.1 and 2.0 have no spare cells, so
they are replaced by 1.0.1, 1.1.1 and 2.0.1, which need new base layers and
so a new mask set. ``make reset-read-releases`` runs the sweep of a core
reset over reads on each release's RTL. It expects the sweep to fail on the
five releases that keep the defect and to pass on the four that mend it,
as run ``rrmend`` found (``runs/mend.rst``).

Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with the register port's core side leaving the
register request alone from the second cycle of the logic reset to the
first cycle after it, the change of release 2.3, and IDCODE 0x4B7AC001. It
is a functional ECO on release 1.0's routed database, made as release 1.1
was. The pins, outline, abstract, floorplan, power grid and clock tree are
1.0's, and no cell of 1.0 is moved or resized. The cells of the cones that
the patch changes are removed, and the new cells are named ``rel101_*``.
Registers read as in 1.0, so software and the tester tell 1.0.1 from 1.0
only by IDCODE.

Its design copy in ``build/rel101`` is ``rtl/`` with
``release101/rtl.patch``, then the bench patches
``release23/tb_reset_read.patch`` and ``release101/tb.patch``. The last sets
the bench's IDCODE and gives the sweep's core resets 16 ``core_clk``
cycles, the minimum at 900 MHz. ``make rel101-layout`` rebuilds release
1.0's layout and holds it to its digests (``make layout-digests``). It then
plans the patch with ``scripts/eco_cones.py``, which compares the netlist
of 1.0's layout with a synthesis of the design copy in which
``register_port`` and ``jtag_tap`` keep their hierarchy, and has a solver
prove every changed point. ``flow/mend.tcl`` applies the plan to 1.0's
database after its timing ECO and before fill, and fill and GDS follow by
1.0's own finishing rules. The specification, section "Release 1.0.1",
gives the stage.

The sign-off configuration is ``signoff/klt_tracker_rel101.toml``, under
release 1.0's limits. Its ``[frozen]`` table, which
``scripts/mend_frozen.py`` generates against 1.0's database before fill,
holds the ports, pins, pin order, outline, placement and clock tree, and
lists the removed cells. Its faults are 1.0's on the 1.0.1 copy and
layout (a bench fault, the request synchronizer bypassed and the scan
inputs swapped), 1.0's register port (the bench's sweep must fail) and the
mend's reset input taken with the wrong sense (equivalence must fail). The
views are committed in ``views/rel101``. The own equivalence run of the
final netlist (``make rel101-equivalence``), guided by the stages of 1.0's
and 1.0.1's synthesis, proves it equal to the design copy (120 s, run
``steps1``). What the status of release 1.0 lists as open holds for 1.0.1
as well.

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with the change of release 2.3 and IDCODE
0x5B7AC001. It is a functional ECO on release 1.1's routed database, made
as 1.0.1 is made on 1.0's, with the new cells named ``rel111_*``. The pins,
outline, abstract, floorplan, power grid and clock tree are 1.1's, and no
cell of 1.1 is moved or resized. Registers read as in 1.1, the memory test
registers included, so software and the tester tell 1.1.1 from 1.1 only by
IDCODE.

Its design copy in ``build/rel111`` is ``rtl/`` with ``eco/rtl.patch``,
``eco/tb.patch``, ``release111/rtl.patch``,
``release23/tb_reset_read.patch`` and ``release111/tb.patch``, and the
sweep's core resets last 16 ``core_clk`` cycles. ``make rel111-layout``
rebuilds release 1.1's layout, holds it to its digests (``make
layout-digests``) and runs the ECO stage on 1.1's database before fill.
The patch plan matches the registers that 1.1's ECO named ``eco1_*`` with
their names in the synthesis, which lack the prefix. A slew repair stage
(``flow/mend_slew.tcl``) follows the ECO stage for 1.1.1 alone, since one
new net came out of the ECO's last routing over its slew limit. The sign-off
configuration is ``signoff/klt_tracker_rel111.toml``, under release 1.1's
limits, with a ``[frozen]`` table against 1.1's database before fill. Its
faults are 1.1's on the 1.1.1 copy and layout, 1.1's register port and
the mend's reset input taken with the wrong sense. The views are committed
in ``views/rel111``. The own equivalence run of the final netlist, with the
stages of 1.0's, 1.1's and 1.1.1's synthesis as hints, proved it in 91 s at
four threads in run ``pend1``; on an earlier session's machine it gave no
answer after 236 s (run ``steps1``). What the section on
release 1.1 lists as open holds for 1.1.1 as well.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the change of release 2.3 and IDCODE
0x6B7AC001, at 1 GHz. It is a functional ECO on release 2.0's routed
database, made as 1.0.1 is made on 1.0's, with the new cells named
``rel201_*``. The pins, outline, abstract, floorplan, power grid and clock
tree are 2.0's, and no cell of 2.0 is moved or resized. Registers read as in
2.0, so software and the tester tell 2.0.1 from 2.0 only by IDCODE.

Its design copy in ``build/rel201`` is ``rtl/`` with 2.0's patches
(``eco/*.patch`` and ``release2/*.patch``), then ``release201/rtl.patch``,
``release23/tb_reset_read.patch`` and ``release201/tb.patch``. The sweep's
core resets last 18 ``core_clk`` cycles, the minimum at 1 GHz. ``make
rel201-layout`` rebuilds release 2.0's layout, holds it to its digests
(``make rel2-layout-digests``) and runs the ECO stage on 2.0's database
after its timing ECO and before fill, under the settings and constraints
of 2.0. The sign-off configuration is ``signoff/klt_tracker_rel201.toml``,
under release 2.0's locked limits, with a ``[frozen]`` table against 2.0's
database before fill. Its faults are 2.0's on the 2.0.1 copy and layout,
2.0's register port and the mend's reset input taken with the wrong sense. The views are committed in
``views/rel201``. The own equivalence run of the final netlist, with the
stages of 2.0's and 2.0.1's synthesis as hints, proved it at four threads
in run ``pend1`` (85 s, and 115 s twice more), and gave no answer there at
one thread (543 s). On the machines of earlier sessions the same inputs
gave no answer at four threads (625 to 736 s, runs ``eqhint`` and
``steps1``), and with the TAP reset named as well the search's share of
the budget was used up at 2,365 s.
What the section on release 2.0 lists as open or weak holds for 2.0.1 as
well.

Release 2.3
-----------

Release 2.3 is release 2.2 with the register port's core side leaving the
register request alone from the second cycle of the logic reset to the
first cycle after it, so that the read word of an access acknowledged while
``core_rst_n`` is low is never loaded again, and IDCODE 0x3B7AC001. It is a
change of the metal and via layers alone on 2.2's released layout: every
base layer, the clock tree, the power grid, the pins and every layer from
V4 and M5 upward are 2.2's (and 2.1's). Software cannot tell 2.3 from 2.2
by a register, since ``CTRL`` reads 2 in both, and the tester tells them
apart by IDCODE.

Its design copy in ``build/rel23`` is 2.2's with ``release23/rtl.patch``,
``release23/tb_idcode.patch`` and ``release23/tb_reset_read.patch``. ``make
rel23-layout`` rebuilds 2.1's and 2.2's layouts, holds each to its digests,
and runs ``flow/eco23.tcl`` on 2.2's final database, then 2.2's routing and
finishing stages under the name ``eco23``. The specification, section
"Release 2.3", gives the cells and nets. The sign-off configuration is
``signoff/klt_tracker_1ghz_lp_eco2.toml`` (level
``klt_tracker_1ghz_lp_eco2``), 2.2's with a ``[frozen]`` table against 2.2's
final DEF. Its faults are 2.2's on the 2.3 copy and layout, the request
gate's AO22 taking the request at both inputs (equivalence must fail), and
2.2's register port (the bench must fail). ``make rel23-signoff``, ``make
record-rel23`` and ``make release-rel23`` run the whole sign-off, ``make
rel23-checks`` the own checks, ``make rel23-masks`` the mask comparison and
``make rel23-views-commit`` renews ``views/1ghz_lp_eco2``.

Release 2.2
-----------

Release 2.2 is release 2.1 with a clear of ``STALL_MAX`` from the register
port (``CTRL`` bit 1), ``CTRL`` reading 0x00000002 and IDCODE 0x2B7AC001,
made as a change of the metal and via layers alone on 2.1's released
layout. It is the change that a fabricated 2.1 would take: every base layer
(the cells, their places and the fill), the clock tree, the power grid, the
pins and every layer from V4 and M5 upward are 2.1's, and only M1 to M4 and
V1 to V3 differ. The abstract is 2.1's. Software tells the parts apart by
``CTRL``'s read value, since the TAP cannot be reached in the vehicle.

Its design copy in ``build/rel22`` is 2.1's with ``release22/rtl.patch``
and ``release22/tb.patch``, and its synthesized netlist is sign-off's
``files.synth``. The layout is not synthesized again: ``make rel22-layout``
rebuilds 2.1's layout, holds it to 2.1's release digests, and runs the ECO
stage on its final database (``flow/eco22.tcl``, ``flow/eco22_route.tcl``,
``scripts/def_splice.py``, ``flow/eco22_finish.tcl``). The specification,
section "Release 2.2", gives the spare cells and nets, and
``runs/rel22.rst`` the stage's runs. The sign-off configuration is
``signoff/klt_tracker_1ghz_lp_eco1.toml`` (level
``klt_tracker_1ghz_lp_eco1``). It includes the locked 1 GHz limits and the
power file, keeps the power goal of 108.0 mW, and adds a ``[frozen]`` table
against 2.1's final DEF (ports, pins, pin order, outline, base layers and
clock tree, with V4 and M5 to M9) and the goals of no cell added, removed,
moved or resized. Its faults are 2.1's on the 2.2 copy and layout, and a
reconnected spare input left on its tie net, which the equivalence check
must catch. ``make rel22-signoff``, ``make record-rel22`` and ``make
release-rel22`` run the whole sign-off, ``make rel22-checks`` the own
checks, ``make rel22-masks`` the mask comparison and ``make
rel22-views-commit`` renews ``views/1ghz_lp_eco1``.

Release 2.1
-----------

Release 2.1 is release 2.0's function at 1 GHz with the clocks of idle
registers and macros gated, spare cells and revision bits, built anew from
synthesis. It is a drop-in replacement for 2.0: function, registers, pins,
outline and bench cycles are 2.0's. Its record run ``rec21`` (``make
record-rel21`` on layout ghz21d at ``7038bfa``) ended in SIGNOFF PASS with
30 checks passed, and its figures were committed in ``9d53bc5``. The own
checks ran in a clean clone of ``7038bfa`` (tree ``r21c``), which rebuilt
the layout and the views equal to ghz21d's and ``views/1ghz_lp``, and two
of them missed.
The release run ``rel21e`` (``make release-rel21`` in a clean clone of
``9d53bc5`` with an empty build folder) rebuilt the layout equal to ghz21d
and ended in SIGNOFF PASS with the release bars: 31 passed, nothing
pending, the four planted faults caught and every figure of ``rec21`` met
again (``runs/ghz21.rst``, section "Release run, rel21e").

Its design copy in ``build/rel21`` is ``rtl/`` with release 2.0's patches
and the three of ``release21/``: ``1_macro_clock_gates.patch`` (a clock gate
in each SRAM wrapper, opened by the macro's chip enable),
``2_register_gates.patch`` (15 clock gates on idle register groups of the
control, load, BIST, register-port and warp units) and
``3_revision_bits.patch`` (IDCODE's version field from kept tie cells). The
mode constraints are release 2.0's in ``constraints/1ghz``. The layout reads
``flow/settings_1ghz.tcl`` and, over it, ``flow/settings_1ghz_lp.tcl``, which
switches on the spare islands, the kept revision cells and the leakage
recovery. The clock-tree stage places each SRAM's own clock gate where the
netlist has one, which only 2.1's has. The sign-off configuration is
``signoff/klt_tracker_1ghz_lp.toml``, under release 2.0's locked limits and
with the power goal of 108.0 mW, and its views are committed in
``views/1ghz_lp``. The records are ``runs/ghz21.rst`` (the proofs, run
``rel21_rtl1``, the layouts ghz21a to ghz21d, the record run ``rec21`` and
the own checks of run ``r21c``) and ``runs/power21.rst`` (the power
breakdown, each candidate's power and the sign-off power), and the
specification and the integration notes each have a section on 2.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make rel21-layout``
     - synthesis to the final layout
   * - ``make rel21-handoff-views``
     - the layout and the hand-off views, which sign-off compares with
       ``views/1ghz_lp``
   * - ``make rel21-checks``
     - the hand-off and the own checks on the final layout
   * - ``make rel21-proofs``
     - the proofs of the RTL patches against release 2.0's modules and the
       check of the top's wiring. ``make rel21-proofs-faults`` plants a
       fault for each and expects it to fail
   * - ``make rel21-port-hold-paths``
     - the hold buffers on the worst setup path to each port endpoint
   * - ``make rel21-power``
     - sign-off's ``power`` check alone on the current layout, and the table
       by unit and kind
   * - ``make rel21-rtl``
     - sign-off's lock, design, bench, mutants and coverage on the design
       copy
   * - ``make rel21-signoff``
     - the whole sign-off of ``signoff/klt_tracker_1ghz_lp.toml``
   * - ``make record-rel21``, ``make release-rel21``
     - the same with ``--record`` and with ``--release``

``make signoff`` runs release 2.1 after 2.0. The layout is run ghz21d's,
and its figures below add to the README's table.

.. list-table::
   :header-rows: 1

   * - Figure (release 2.1, layout ``ghz21d``)
     - Required
     - Measured
     - Source
   * - Setup and hold, five modes, SS, TT and FF
     - no negative slack
     - 120 of 120 items, setup +10.1 ps at SS, hold +16.3 ps at FF
     - sign-off ``slack``, run ``rec21``
   * - Power on full-rate tracking at TT
     - at most 108.0 mW
     - 101.4 mW
     - sign-off ``power``, run ``rec21``
   * - Power on all-macro BIST
     - at most 84.8 mW
     - 82.5 mW
     - own drop run, run ``r21c``
   * - Leakage of the cells at TT and SS
     - at most 59.0 and 482 uW
     - 38.72 and 372.44 uW, SLVT 1.47% of the cells
     - own leakage report, run ``r21c``
   * - Hold buffers
     - under 8% of cell area
     - 6,120 buffers, 490.0 um2, 3.62%
     - own script, run ``r21c``
   * - Scan shift, reset, TAP and BIST, register-port BIST on the final
       netlist
     - pass
     - pass, planted faults found at 0xA7
     - own scripts, run ``r21c``
   * - Final netlist against the design copy, RTL patches against 2.0
     - equivalent, proved
     - equivalent, all nine proofs pass
     - equivalence checker and ``make rel21-proofs``, run ``r21c``
   * - ``core_clk`` insertion and skew at SS
     - reported
     - 304.5 ps mean over 12,568 sinks, skew 33.2 ps
     - own clock report, run ``r21c``
   * - Utilization of the placed layout
     - 50 to 54% (floorplan check)
     - 51.99% placed, 54.09% with the budgeted growth (miss)
     - own floorplan check, run ``r21c``
   * - Abstract against 1.0's
     - outline and every pin shape equal
     - 648 pins, 738 shapes equal
     - ``scripts/compare_lef.py``, run ``r21c``
   * - Timing models against the netlist
     - within 2 ps optimistic, 30 ps pessimistic
     - FF and TT pass, the five SS models 33.78 ps pessimistic at
       ``desc_data[47]`` (miss)
     - own model check, run ``r21c``
   * - Hold buffers on the worst setup path to each port endpoint
     - reported
     - 288 of 297 DMA paths, 37 of 575 descriptor paths, 8 of 16
       ``dma_tag`` paths; worst with them +10.1 ps
     - ``make rel21-port-hold-paths``, run ``porthold21``

Open in 2.1:

- The model check misses on the five SS models at ``desc_data[47]``
  (33.78 ps pessimistic against 30 ps), five rows of ``signoff/pending``
  (``rel21-models/...``). The floorplan check reads 54.09%
  with the budgeted growth against 54%, and the final layout stands at
  53.8% (run ``rec21``).
- The skew of ``core_clk`` rose from 16.9 ps in release 2.0 to 33.2 ps in
  the own clock report and 30.2 ps in sign-off. Run ``clkbr21`` (``make
  rel21-clock-branches``) finds the whole tree 21.5 ps later at the median,
  the bulk of the registers spread as in 2.0, an early branch behind the
  result gate and a late corner of the ungated tree (``u_lane0`` stage 3, a
  spare island), whose leaf branch runs through two ``BUFx4`` in a row.
  Why the tree builder sized it so was not traced.
- The proofs compare ``load_controller``'s write data only in the cycles of
  their write enables and ``memory_bist``'s address stages only where a
  read uses them. The top has no formal proof, only the check that its one
  change is the 15 ``scan_en`` connections.
- Six mutants survive the bench, four of them release 1.0's
  (``runs/mutants1.rst``). The two new ones, a macro gate's test enable
  stuck open (mutant 20) and the stall gate without its count term (mutant
  101), each fail a proof of ``make rel21-proofs`` (commit ``de15182``).
  The bench checks ``STALL_MAX`` only from below (at least 128 cycles),
  and mutant 101, which carries a window's count into the next, can only
  raise it (read against the bench, not simulated).
- The port hold-buffer report on ghz21d (run ``porthold21``) agrees with
  sign-off's setup (+10.1 ps) and finds 288 DMA paths with hold buffers
  (2.0: 262); the mode's worst setup path is one of them. Which change of
  the tree called for the added ones was not traced.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade, release 1.1's function implemented anew
with ``core_clk`` at 1.000 ns. Its design copy in ``build/rel2`` is
``rtl/`` with ``eco/rtl.patch``, ``release2/load_decode.patch`` (the DMA
decode within the cycle) and ``release2/tap_done.patch`` (the BIST's
``done`` towards the TAP four cycles behind the run's end, cleared by the
core reset). ``make rel2-proofs`` proves each patch against release 1.1's
module. The constraints are in ``constraints/1ghz`` and the settings in
``flow/settings_1ghz.tcl``, which take release 1.0's die, core, rows and
pins as fixed values. The views are in ``views/1ghz`` and, with the GDS,
netlist and parasitics, in ``build/rel2/handoff``. The records are
``runs/ghz.rst`` (path tables, the five layouts, the bench run and its RTL
fix, the model check, the sign-off runs), and the integration notes have a
section on 2.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make rel2-layout``
     - synthesis to GDS
   * - ``make rel2-checks``
     - the hand-off views and the own checks on the final layout
   * - ``make rel2-ir``
     - the drop on both workloads at every bump offset
   * - ``make rel2-port-hold-paths``
     - the hold buffers on the worst setup path to each port endpoint
   * - ``make rel2-picture``
     - the layout picture, ``doc/images/klt_tracker_1ghz.png``
   * - ``make rel2-signoff``
     - the whole sign-off of ``signoff/klt_tracker_1ghz.toml``
   * - ``make record-rel2``, ``make release-rel2``
     - the same with ``--record`` and with ``--release``
   * - ``make rel2-rtl-1111``
     - sign-off's RTL checks on the design copy at 1.111 ns

The layout is run ``ghz5``'s, drawn in the README. Die, core, rows, pins and
macros are 1.0's. The placer put both lanes' products with the accumulator
in the middle and the solver in the east column south of lane 1's banks,
much as in 1.0 (specification, section "Floorplan").

.. list-table::
   :header-rows: 1

   * - Figure (release 2.0, layout ``ghz5``)
     - Required
     - Measured
     - Source
   * - Setup and hold, five modes, SS, TT and FF
     - no negative slack
     - 120 of 120 items
     - sign-off ``slack``, run ``rec20b``
   * - Solve time
     - at most 228 cycles
     - 224
     - sign-off bench ``workload``, run ``rec20b``
   * - SLVT share by unit
     - plan: under 12% in every unit of over 1,000 cells
     - solver 7.8%, load controller 6.2%, lanes 5.7% and 5.4% (4,602 of
       90,260 cells in all)
     - own unit report
   * - Hold buffers
     - under 8% of cell area
     - 5,209 buffers, 421.0 um2
     - own script
   * - Hold buffers on the worst setup path to each endpoint, SS, func
     - reported
     - 262 of 297 DMA paths carry 1 to 4 (worst +15.2 ps), 38 of 575
       descriptor paths carry 1 (worst +42.3 ps), 1 of the 16 ``dma_tag``
       decode paths into the load count carries 1 (+34.4 ps)
     - ``make rel2-port-hold-paths``
   * - Scan shift, reset, TAP and BIST, register-port BIST on the final
       netlist
     - pass
     - pass, planted faults found at 0xA7
     - own scripts
   * - ``core_clk`` insertion at SS
     - reported
     - 282.0 ps mean over 12,424 sinks
     - own clock report
   * - Utilization of the placed layout
     - 50 to 54% (floorplan check)
     - 51.6% placed, 53.6% with the budgeted growth
     - own floorplan check
   * - Abstract against 1.0's
     - outline and every pin shape equal
     - 648 pins, 738 shapes equal
     - ``scripts/compare_lef.py``
   * - Timing models against the netlist
     - within 2 ps optimistic, 30 ps pessimistic
     - all eleven pass, SS at most 18.6 ps pessimistic, FF 9.3 ps
     - own model check (``make rel2-checks``)

Release 2.0's sign-off runs pass. Run ``rel20b`` (``make release-rel2`` in a
clean clone of ``dbe051b`` whose build folder began empty) rebuilt the
layout equal to ``ghz5`` and ended in SIGNOFF PASS with the release bars.
There 31 checks passed and nothing was pending, the four planted faults were
caught, and every figure that ``rec20b`` recorded was met again. The own
checks passed on the same layout in a clean clone of ``c7c5085``
(``make -k rel2-checks rel2-picture``). What stays open or weak in 2.0, each
with its cause in ``runs/ghz.rst``:

- The drop is over 2.4% at six of the 32 offsets of the bump array (worst
  3.13%). The block meets it at the required alignment, which stays a
  requirement on the chip, as for 1.0 and 1.1.
- The timing-model check passes on ``ghz5``, but the cause of its miss on
  the earlier layout ``ghz4`` was not removed (the layout tool's model
  writer reads hold too pessimistic where a port net reaches two inputs of
  one cell). A new layout of 2.0 must pass the check again.
- The proof of the TAP done patch reaches its cover points only at step 0,
  because it starts from any state equal in both copies. A run's end is
  shown by the bench, not the proof.
- The port hold-buffer report's timing session read func setup at SS
  5.6 ps lower than sign-off (15.2 against 20.8 ps), because it chose
  another reference register for the port budgets. It now reads sign-off's
  parasitics and reference registers and agrees within 0.2 ps (run
  ``porthold1``, ``runs/ghz.rst``, section "Port hold report against
  sign-off"). Output-port paths still read up to 33 ps low there, because
  the layout tool times an output delay's reference register at its early
  arrival.
- Five mutants survive, those of release 1.0 (``runs/mutants1.rst``).
- The release has no spare gates or flops, so a functional fix after
  tapeout needs new base layers. Release 2.1 adds spare cells.

Release 1.1
-----------

Release 1.1 is release 1.0 with memory test from the register port
(``BIST_CTRL``, ``BIST_RESULT``, ``BIST_FAIL0`` to ``BIST_FAIL2``), so that
software can test the ten macros at start-up where the TAP is not
reachable. It was made as a functional ECO on release 1.0's routed
database, with 1.0's pins, outline, placement and clock tree kept. Its
figures come from run ``rel11``, ``make signoff`` at commit ``3cfb47c`` in a
clean checkout whose build folder began empty. That rebuilt release 1.0 and
the ECO, ran the project's own checks on both layouts and both whole
sign-off runs, the ECO's with ``--record``, and both ended in
``SIGNOFF PASS``. The ECO's run with the release bars, ``release11``
(``make release-eco1`` at commit ``d9776f8``), ended in ``SIGNOFF PASS``
with nothing pending. The record is ``runs/eco1.rst``.

``make eco1-layout`` applies the patches in ``eco/`` to a copy in
``build/eco1``, synthesizes it and places the changed logic into release
1.0's database. ``make eco1-checks`` runs the own checks on the ECO's
layout, ``make eco1-signoff`` the whole sign-off of
``signoff/klt_tracker_eco1.toml``, ``make release-eco1`` the same with the
release bars, and ``make eco1-ir`` the drop at every bump offset. The views
of 1.1 are in ``views/eco1`` and, with the GDS, netlist and parasitics, in
``build/eco1/handoff``. The integration notes have a section on what 1.1
changes for the chip.

.. image:: images/klt_tracker_eco1.png
   :width: 640

The layout of release 1.1 (run ``rel11``), drawn by ``make eco1-picture``
from the ECO's routed layout as release 1.0's picture below, with the 841
cells that the ECO added (``eco1_*``, the new logic, its 94 registers, scan
and repair buffers) drawn in black over release 1.0's units. They sit
beside the register port at the south-west and beside the BIST and TAP
logic between lane 0's banks, where the cells they connect to are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``rel11``)
     - Release 1.0 (``release1``)
     - Source
   * - Placed cells
     - 87,944
     - 87,501
     - sign-off ``placement``
   * - Cells added, removed, moved (goals 898, 862, 0)
     - 841, 398, 0
     - 
     - sign-off ``frozen``, ``goals``
   * - Cells added by the ECO stage
     - 809 by the patch, 48 by repair
     - 
     - the stage's own count
   * - ``core_clk`` insertion at SS
     - 270.7 ps over 12,420 sinks
     - 270.0 ps over 12,326 sinks
     - own clock report
   * - Final netlist against the RTL
     - ``equiv`` proves it equal to the patched synthesis, ``rtl`` matches
       it to the patched RTL
     - the same checks pass
     - sign-off ``equiv``, ``rtl``

Closed in 1.1: the register-port memory test with its twelve bench runs
(three new), the E3 fault caught by the bench, the own checks on the ECO's
netlist (scan shift through all 16 chains, four-state reset, the TAP and
BIST simulation of 1.0, and register-started BIST with a planted fault read
back at 0xA7), timing models derated alike in every arc, and an abstract
whose outline and pins equal 1.0's. CI runs the ECO configuration's lock
and design checks, and its bench, with every other check, runs in
``make signoff``. Open or weak in 1.1:

- The project's own equivalence run of the ECO's netlist against the
  patched RTL (``make eco1-equivalence``, part of ``make eco1-checks``
  since run ``pend1``), with the stages of 1.0's and 1.1's synthesis as
  hints, proved it in 80 s at four threads in run ``pend1``. On an earlier
  session's machine the same hints gave no answer (186 s, run ``eqhint``),
  so the proof depends on the machine it runs on.
- A core reset that falls at the pin in the last four cycles before a BIST
  run's end, whichever source armed the run, reaches the BIST only after
  the run has ended, and the TAP copies the run whenever a ``tck`` rise
  falls within the one to four cycles that ``done`` stays high. A reset
  that falls earlier always abandons the run. Run ``tck_phase1``
  (``runs/tck_phase1.rst``) shows it over 40 ``tck`` phases, and the
  locked bench's ``bist_resets`` fails at 5 of 20 ``tck`` steps. The
  interface specification gives the outcomes (section "Where requests
  meet"). Release 2.0's ``release2/tap_done.patch`` is the fix.
- The release has no spare gates or flops, so a functional fix after
  tapeout needs new base layers. Release 2.1 adds spare cells.
- Everything that the status of release 1.0 below lists as not checked
  holds for 1.1 as well.

Release 1.0
-----------

.. image:: images/klt_tracker_floorplan.png
   :width: 640

The floorplan of release 1.0, the layout of run ``full5`` (242 x 161 um die,
238 x 157 um core), drawn by ``make layout-picture`` from the routed layout
with the wiring hidden. Placed cells are coloured by unit as the legend in
the picture shows. Cells that the flat netlist leaves unnamed take the unit
of the registers their nets lead to. The ten SRAM macros stand along the
north edge, the lane 0 patch banks at the west, the lane 1 banks at the east
and the two template memories between them. The ten reserved M7 bands are
hatched, and the pins are ticks on the west, south and east edges, labelled
by port group. The same target draws the routed layout in
``doc/images/klt_tracker_routed.png``.

Release 1.0 was made by run ``release1`` at commit ``1018a94`` (RTL of
commit ``e800cc5``) by ``make release``, in a build folder that began empty
at commit ``697809a``. Make redid only what later commits changed, which was
no layout stage. The hand-off views are in ``views/`` and, with the GDS,
netlist and parasitics, in ``build/handoff/`` after ``make handoff``. The
integration notes say how each view was made and what the chip must
provide. Run ``rel11`` rebuilt release 1.0 from a clean checkout at commit
``3cfb47c`` and its whole sign-off passed again, lock included, with every
recorded figure unchanged. The record is ``runs/release1.rst``.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.0, run ``release1``)
     - Required
     - Measured
     - Source
   * - Setup and hold, five modes, SS, TT and FF, extracted, 5% OCV
     - no negative slack
     - 120 of 120 items, worst setup at SS, worst hold at FF in shift
     - sign-off ``slack``
   * - Solve time
     - at most 228 cycles (plan budget)
     - 224
     - sign-off bench ``workload``
   * - Clock-pin slew at typical
     - at most 60 ps
     - 21.5 ps
     - sign-off ``clocks``
   * - Clock-pin slew at typical, clock gates included
     - at most 60 ps
     - 33.5 ps
     - own clock report
   * - ``core_clk`` insertion at SS
     - reported
     - 270 ps mean over 12,326 sinks
     - own clock report
   * - Hold buffers
     - under 8% of cell area
     - 4,709 buffers, 378 um2
     - own script
   * - Lockup latches
     - where a chain crosses clock trees
     - 2
     - own chain report
   * - Scan shift, reset, TAP and BIST on the final netlist
     - pass
     - 16 chains flushed and shifted, no control output unknown after
       reset, IDCODE, BYPASS and all 16 instructions, BIST clean and with
       a planted fault found at its address
     - own scripts
   * - Netlist simulations in sign-off
     - pass
     - pass
     - sign-off ``gatesim``
   * - Die outline
     - 
     - 242.028 x 160.920 um
     - sign-off ``placement``
   * - Timing models against the routed netlist
     - within 2 ps optimistic, 30 ps pessimistic
     - all 10 pass, at most 0.65 ps optimistic, 17.7 ps pessimistic
     - ``make check-timing-models``

Power breaks down as sign-off reports it: sequential cells 14.8 mW,
combinational cells 16.8 mW, the clock tree 6.0 mW and the macros 62.7 mW,
with 1.3 mW of leakage among them. The macros' share is the sum of two
parts. Their own typical views give 25.7 mW at the workload's activity, and
sign-off adds the specification's assumed 4 mW for each 256x64 and 2.5 mW
for each 256x32 macro, 37.0 mW. The figure is an estimate, and a
pessimistic one, since the assumed figures are meant to be the macros'
whole power.

Run ``release1`` ended in ``SIGNOFF PASS`` with the release bars. There 31
checks of the sign-off command passed, three had nothing to judge (frozen,
antenna, levels), and nothing was pending. The three planted faults of the
known risks were each caught. The project's own checks on that layout pass
too. What the run leaves out, the figures that are estimates, and the
weaknesses of the release:

- Crosstalk (delta delay and noise) is not analysed by the flow or by
  sign-off, so timing rests on grounded capacitance, with about 33 ps of
  setup slack at SS as the only allowance.
- Electromigration is not checked on the grid or on signal nets, because
  the kit's technology LEF has no current-density rules.
- Dynamic drop is not run. Only static drop on each workload's average
  power is computed.
- Paths through the SRAM macros, and the power and drop, rest on the
  macros' typical-only views, so those figures are estimates.
- The block meets its drop limit only at the required offset of the chip's
  bump array and near it. Of the 32 offsets swept on tracking, five are over
  2.4%, four with the array 37.5 um up in y and the offset that run
  ``full5`` assumed (run ``ir_offsets1``). The specification (section
  "Power grid") and the abstract fix the offset.
- No test pattern generator was run, so the stuck-at and transition-fault
  coverage of the scan design are not known. The chip's test flow must
  generate the patterns from the netlist and the scan chain description.
- The timing models are nominal. The chip applies its own derates, and the
  model check leaves out the bounds on the resets and on ``scan_in`` at
  speed, which a model cannot express without the clock latency.
- The size is 76,520 synthesized cells, against the requirements' estimate
  of about 50,000 instances.
- Five mutants survive, each with the reason that no test reaches it, in
  ``runs/mutants1.rst``.
- A core reset that falls at the pin in the last four cycles before a TAP
  BIST run's end can still let the TAP copy that run, depending on the
  phase of ``tck``, as for release 1.1 above (run ``tck_phase1``).
- The release has no spare gates or flops, so a functional fix after
  tapeout needs new base layers. Release 2.1 adds spare cells.
- DRC runs the flow's KLayout deck on a sample of windows, and LVS traces
  metal to the cells' pins, since the kit has no LVS deck and no antenna
  rules.
