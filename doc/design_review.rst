Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case. A second reading of the plan against the requirements added
findings S1 to S5, and a reading of the first signed-off layout's records
added L1 to L6. A reading of the plan of release 1.1, a functional ECO, added
E1 to E5, a reading of the plan of release 2.0, the 1 GHz grade, added G1
to G5, and a reading of the plan of release 2.1, the power recovery of the
1 GHz part, added P1 to P4. The table keeps the result and names the test
or run that covers each finding. Where that run is still to come, the table
names it without a figure. Bench runs are the ``+test=`` entries of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One solver serves both slots, so the iteration period is also bounded
       by the solve time itself. The first budget accepted S = 246 and gave
       a period of 246 cycles.
     - serious
     - ``T = max(221, S, (234 + S + W)/2)``, budget ``S <= 228`` and
       ``W <= 4``. FMA latency 4, rsqrt latency at most 6, conversion
       overlapped with column 0, update outside the FMA, pre-scaled back
       substitution (S4).
     - bench ``workload`` (``FIGURE iteration_cycles``, ``FIGURE
       solve_cycles``), solver unit test
   * - R2
     - A window that leaves the patch wraps into other columns or the other
       slot and is reported tracked. A threshold of 0 or a limit cycle holds
       both slots for good.
     - serious
     - Four-corner patch check before every iteration, iteration limit per
       level, threshold and limit reset to non-zero values.
     - bench ``exits`` (one feature off each edge, threshold 0, singular)
   * - R3
     - Three lanes give 14 macros and two template reads for one cycle; one
       lane gives six macros and 441 cycles an iteration.
     - moderate
     - Two lanes. The synthesized count is recorded as the planned size.
     - first synthesis report, sign-off size check
   * - R4
     - A reset of one side alone after a BIST run could start a new run or
       show changing status bits flagged done.
     - serious
     - Start is a level cleared by TRST and Test-Logic-Reset. The core's edge
       register follows the synchronized start during reset. Start only when
       idle. Status copied into ``tck`` registers on the synchronized done.
     - bench ``tap_bist`` (core reset alone and TRST alone after a run, BIST
       during tracking)
   * - R5
     - A port could complete one transfer after its reset asserts, because
       scan flops have no asynchronous reset.
     - serious
     - Ports closed by a flop of the synchronized reset before the logic
       behind them is reset (replaced the plan's asynchronous gating, see
       S3).
     - bench ``reset_core``, ``reset_reg``, ``reset_all``
   * - R6
     - An untagged stream across a lone core reset lands in a new feature's
       slot and shifts every later load.
     - serious
     - Tags on level requests and beats, beats without a matching request
       dropped, quarantine after a core reset (S1).
     - bench ``dma``
   * - R7
     - ``scan_in``, ``scan_out`` and the lockup-latch hops are unconstrained
       or wrongly timed in the four at-speed modes.
     - serious
     - Per-port exceptions in the at-speed modes with their reason. Lockup
       hops keep a max-delay bound with hold cut.
     - ``signoff run --early`` in every mode (CI), full sign-off run
   * - R8
     - A lane cluster draws over 4 W/mm2 and was projected above the
       2.4% drop limit.
     - serious
     - Static IR run at the floorplan with the macro powers alone, straps
       sized over the clusters, clusters spread if needed.
     - floorplan IR run, sign-off ``ir``
   * - R9
     - About 3,400 hold buffers at the SRAM inputs had no room in the pin
       channels.
     - moderate
     - Pin channels admit hold buffers. They are budgeted inside the 8%
       hold-buffer limit.
     - hold-buffer area script on the routed design, congestion map at
       global route
   * - R10
     - A power window that includes loads understates full-rate power by
       about 16%.
     - moderate
     - The sign-off power window is a full-rate two-slot interval with no
       load, marked by the workload run. BIST gets its own IR run.
     - sign-off ``power`` and ``ir`` on tracking, ``make ir-bist`` on BIST
       (run ``ir_bist1``: tracking is the heavier load)
   * - S1
     - Tags restart from sequence 0 after a core reset. With 40 of 128 patch
       beats delivered when ``core_rst_n`` alone asserts, the rest of the
       stale stream matches the first request of a new feature in the same
       slot and is loaded as its data.
     - serious
     - Quarantine: after a core reset ``desc_ready`` stays low and every beat
       is dropped until software writes ``CTRL.restart``, which a core reset
       clears.
     - bench ``dma`` (core reset in mid-stream, stream continued after it)
   * - S2
     - Each rail on its own 50 um grid offset by 25 um puts bumps 35 um
       apart, twice the sites that a 50 um array gives, so sign-off would
       feed current at bumps that do not exist.
     - serious
     - One 50 um bump array with VDD and VSS on alternate sites. IR runs are
       fed only there, and straps are sized from it.
     - floorplan IR run, sign-off ``ir`` with those feed points
   * - S3
     - Gating ``dma_ready`` and ``res_valid`` with a reset that asserts
       asynchronously changes them between clock edges, inside the
       neighbour's setup window, so its flops can disagree about a transfer.
     - serious
     - Reset assertion synchronized too. Ports are closed by a flop of the
       synchronized reset, timed as a normal output, and the logic behind
       them is reset one cycle later.
     - bench reset runs (outputs change only at clock edges), output timing
       in every mode
   * - S4
     - A second solver context removes only the sharing term of the period
       formula, so with a five-cycle FMA the period stays above 240.
     - moderate
     - Back substitution on coefficients pre-scaled by the reciprocal
       pivots, so each unknown follows the previous one after one FMA
       latency. No second context.
     - solver unit test (measured S), bench ``workload``
   * - S5
     - A second BIST run read the first run's done and pass bits, because
       nothing cleared the ``tck`` copy.
     - serious
     - The ``tck`` status copy, done included, is cleared at every
       BIST_CTRL update, TRST and Test-Logic-Reset. The core's done clears
       when start falls.
     - bench ``tap_bist`` (two runs with different backgrounds)
   * - L1
     - The drop on VDD was 2.39% against 2.4% at one assumed alignment of
       the bump array. Over all offsets of the array the drop on BIST ranged
       from 1.38% to 2.71% on the worse rail, since at some offsets the nearest row of bumps
       lies 40 um south of the SRAMs along the north edge.
     - serious
     - The block requires the offset that puts a VDD and a VSS row over
       those SRAMs, stated in the specification (section "Power grid") and
       the abstract, and cited by the integration notes. M8 and
       M9, which set most of the drop, are at the technology's widest strap.
     - sign-off ``ir`` at the required offset, ``make ir-bist`` and
       ``make ir-tracking`` over every offset (runs ``ir_offsets1`` and
       ``release1``)
   * - L2
     - The integration notes gave the block 2.4% at its measured power and
       said that this left part of the 3% budget to the chip. Drop is linear
       in current, so 2.4% at the measured power is the whole 3% at 1.25
       times it.
     - moderate
     - The notes give the block's drop at 1.25 times the heavier workload
       and the share of the 3% that is left to the chip.
     - integration notes, Supply
   * - L3
     - The README gave macros 62.7 mW of 100.3 mW, and run ``full1``'s
       record gave the macros 37 mW. Sign-off adds the specification's
       macro figures (37.0 mW) to what the macros' views give at the
       workload's activity (25.7 mW).
     - minor
     - The releases document gives sign-off's breakdown and how the macro
       figures enter it, with release 1.0. ``full1``'s record is corrected.
     - sign-off ``power`` (run ``release1``)
   * - L4
     - No record showed which paths limit setup and hold in each mode.
     - minor
     - ``make timing-paths`` lists the worst setup paths at SS and hold
       paths at FF in each mode with what limits them.
     - run ``release1``, timing paths
   * - L5
     - The README picture showed routing over the whole die, so the
       floorplan that its caption describes could not be seen.
     - minor
     - The picture shows placed cells by unit, the macros, the M7 bands and
       the pins, without signal routing.
     - ``make layout-picture``
   * - L6
     - Crosstalk, electromigration and dynamic drop were not run, and the
       README did not say so.
     - moderate
     - Listed as not run in the README, and with the reason in the releases
       document and the integration notes.
     - README status, integration notes
   * - E1
     - Release 1.1 as a whole resynthesis of the patched RTL renumbers every
       cell, so that by name nearly all cells look removed and added, new
       names meet 1.0's (``_132008_``), and the frozen placement fails.
     - serious
     - The changed points are found by comparing the start layout's netlist
       with the patched synthesis: signatures, then a solver proof for every
       point whose cone reaches a changed module. The new logic is the
       patched netlist's cones of those points only, cut at registers, ports,
       macros and start nets proved equal. Only ``register_port``,
       ``memory_bist`` and ``jtag_tap`` keep their hierarchy, and every new
       cell and net is named ``eco1_*``.
     - sign-off ``frozen``, ``equiv`` and ``rtl`` of
       ``klt_tracker_eco1``, goals ``cells_added`` and ``cells_removed``
       against the cones (``scripts/eco_cones.py``, ``flow/eco1.tcl``)
   * - E2
     - Starting the ECO at the route checkpoint skips 1.0's own timing ECO
       (hold on chain 14 at -7.1 ps in run ``full2`` without it); starting
       at the final database leaves no free sites, and every filler removed
       counts as a start cell removed.
     - serious
     - The ECO starts at 1.0's database after its timing ECO and before fill
       (``build/flow/eco.odb``), which is also the ``[frozen]`` start.
     - sign-off ``slack`` (hold at FF in every mode) and ``frozen`` of
       ``klt_tracker_eco1``
   * - E3
     - A register start just after a TAP-armed run ends could clear the
       working results before the TAP's copy, 40 to 60 ns after the end, so
       that the TAP reports a pass for a run that found a fault. A reset on
       the results would do the same after a core reset.
     - moderate
     - A result register without reset, loaded only as a run ends, which both
       ports read. The register view is masked by a done flag that a core
       reset and each arming clear, and the TAP copies every run that ends.
     - bench runs ``bist_sources`` (a register start swept over the cycles
       around a faulty TAP run's end) and ``bist_resets``; the planted fault
       ``eco1_result_every_cycle`` is caught by the bench. At 1.000 ns
       (release 2.0) ``bist_resets`` needed ``done`` towards the TAP to
       trail the run's end by four stages that the core reset clears
       (``release2/tap_done.patch``, proved against 1.1's module in
       ``release2/proof``; run ``ghz5``)
   * - E4
     - Nothing bound the ECO's configuration to the locked limits, and the
       record had no rows for it.
     - moderate
     - ``signoff/klt_tracker_eco1.limits.toml`` is locked with 1.0's limits
       and included. The ECO's figures are recorded in ``runs/signoff.csv``
       before its release run.
     - ``signoff run --only lock`` on both configurations in CI, the ECO's
       record check
   * - E5
     - 1.0 and the ECO shared build folders and views, so that 1.0's sign-off
       would judge the ECO's layout, or its rebuilt check would fail on the
       ECO's chain description.
     - moderate
     - The ECO builds into ``build/eco1`` (patched sources, synthesis, flow,
       hand-off) and commits its views to ``views/eco1``, with its own
       ``[files]`` and ``[[rebuilt]]``. 1.0's configuration is unchanged.
     - ``make signoff`` runs both configurations
   * - G1
     - The port budgets left out the early clock at the port register: from
       pin to flop the DMA inputs have about 285 ps at 1 GHz, not 330.
       Release 1.0's ``dma_tag[3]`` path into ``u_load.count_q`` took 363
       ps, 73 of them hold buffers, and about 289 ps without them. An input
       register is ruled out by the bench.
     - serious
     - The first placement at 1 GHz tables the worst paths by unit and cause
       (``scripts/place_paths.tcl``, ``scripts/path_table.py``). The load
       controller's beat decode is restructured within the cycle
       (``release2/load_decode.patch``, proved equal to release 1.1's module
       by k-induction in ``release2/proof``): the DMA paths went from 13 to 9
       cell arcs. Hold repair runs after the tree at FF, and the nets from
       the pins to their port buffers are held from repair at the route and
       ECO stages.
     - runs ``ghz1`` and ``ghz2`` (path tables in ``runs/ghz/``), sign-off
       ``slack`` of ``klt_tracker_1ghz`` on runs ``ghz4``, ``rec20`` and
       ``rel20``, and on the layout of release 2.0, ``ghz5`` (runs
       ``rec20b`` and ``rel20b``); hold buffers on the port setup paths by
       ``make rel2-port-hold-paths``
   * - G2
     - The shared floorplan script sizes the core from the synthesized
       area, so release 2.0's outline would grow to 242.838 x 163.080 um
       (39,602 um2, over the 38,950 um2 goal) and the pins would move.
     - serious
     - Release 2.0's settings take 1.0's die, core and rows as fixed values
       and place every pin from 1.0's abstract, drawing each shape as the
       abstract gives it. Utilization is measured against the fixed core.
     - sign-off ``goals`` (die area) and ``placement`` of
       ``klt_tracker_1ghz``, the own floorplan check, and
       ``scripts/compare_lef.py`` of 2.0's abstract against 1.0's (648 pins,
       738 shapes, equal from run ``ghz3`` on; run ``ghz2`` differed on 250
       west pins by one database unit)
   * - G3
     - The clock period stands only in the shared mode SDCs, so 2.0 would be
       built and signed off at 1.111 ns, or an edit would break 1.0's slack
       and 1.0's and 1.1's ``rebuilt`` checks.
     - serious
     - Release 2.0 has its own mode constraints with a 1.000 ns ``core_clk``
       in ``constraints/1ghz``, read by its synthesis, layout, hand-off,
       drop runs and sign-off; the released SDC files are unchanged.
     - sign-off ``sdc`` and ``rebuilt`` of all three configurations (runs
       ``r20a`` for 1.0 and 1.1, ``rec20``, ``rel20``, ``rec20b`` and
       ``rel20b`` for 2.0)
   * - G4
     - The record check's 2% bounds cannot show that 1.0's and 1.1's layouts
       are unchanged by a shared-script change.
     - minor
     - The digests of 1.0's and 1.1's final DEF and netlist from their
       release builds are committed in ``runs/layout_digests.sha256``;
       ``make layout-digests`` runs before 1.0's and 1.1's sign-off and
       fails on any difference.
     - run ``r20a`` (clean checkout, both layouts equal, both SIGNOFF PASS),
       and ``make layout-digests`` after each later shared-script change
       (recorded in ``runs/ghz.rst``)
   * - G5
     - The own BIST power and drop run would stay at 900 MHz with 1.0's
       macro powers.
     - minor
     - The BIST power bench takes its period from the release's design file
       (``+period_ns``), the drop runs read the macro powers from the
       release's settings (4.45 and 2.78 mW for 2.0), and every drop report
       prints both.
     - 2.0's own drop runs on both workloads at every bump offset
       (``make rel2-ir``, runs ``ghz4`` and ``ghz5``)
   * - P1
     - The plan's levers did not reach the 4.3 mW asked of release 2.1.
       Both macro views charge 1.345 pJ on every clock edge whatever the
       enable, so the 28.3 mW of macro views in run ``rec20b`` are
       clock-pin power. Release 2.0 already enables each macro only for a
       used access, so chip enables save nothing. The cells and tree draw
       42.8 mW, so the target is 10% of them, and gating the 1,543 enable
       flops of the units idle in the window is worth about 2.3 mW.
     - serious
     - A clock gate in front of each macro, opened by the wrapper's chip
       enable (about 2.8 mW from the idle slot's template macro and 0.75 mW
       from the patch banks between iterations, by the plan), and the target
       stated against the cells and the tree.
     - the breakdown of release 2.0's power by unit and kind
       (``runs/power21.rst``); sign-off ``power`` alone on ghz21a
       (102.79 mW, run ``rel21_power_try1``) and on ghz21d (101.37 mW, run
       ``rel21_power_d``); the record run ``rec21`` (101.4 mW against the
       goal of 108.0 mW)
   * - P2
     - A spare scan flop with its clock tied low still has a register clock
       pin with no clock, which the timing session's setup check reports in
       all five modes, so sign-off's ``constrained`` check fails.
     - serious
     - The spare flops take their clock from the ``core_clk`` net before the
       tree is built, with D, SE and SI tied, and stay off the chains. The
       specification's scan rule names the exception (sections "Test" and
       "Release 2.1").
     - sign-off ``constrained`` (40 of 40) and ``structure`` (7 of 7) in
       the record run ``rec21``; the own chain report of run ``r21c``, which
       lists the 144 spare flops as off the chains with their reason
   * - P3
     - A gated register whose gate stays closed through a reset keeps its
       value. An asynchronous reset cannot clear it instead, because no
       ASAP7 scan flop has one and a raw reset into a register breaks the
       crossing check's reset scheme.
     - minor
     - Each gate ORs the logic reset into its enable. The BIST result
       register, which must survive a core reset, keeps an enable that is 0
       through it, and its gate takes no reset.
     - the module proofs against release 2.0's (``make rel21-proofs``, with
       the reset left out of the solve and march gates as planted faults in
       ``make rel21-proofs-faults``); the bench's reset runs in run
       ``rel21_rtl1``; the four-state reset simulation of the final netlist
       in run ``r21c`` (RESET PASS)
   * - P4
     - ``u_load.beat_q`` takes ``dma_valid && ready_q`` with 15 to 21 ps to
       spare, and a gate sits 60 to 95 ps earlier on the tree, so no gate
       can take an enable from a port at 1 GHz.
     - minor
     - Groups that capture a port input are gated by a coarse registered
       enable that is low through the window, and keep their per-register
       multiplexers (``u_load.u_load_gate``, ``u_control.u_slot_gate``
       without ``desc_valid``, ``u_regs.u_request_gate``).
     - sign-off ``slack`` in the record run ``rec21`` (120 of 120, func
       setup at SS +10.1 ps). The port hold-buffer report
       (``make rel21-port-hold-paths``) was not run on 2.1's final layout
