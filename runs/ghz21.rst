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
     - not recorded
     - +14.6 / +16.7 ps
     - +11.6 / +16.7 ps
   * - Hold buffers, share of cell area
     - 5,209, 3.18%
     - 5,352, 3.18%
     - not recorded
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
     - not recorded
     - not recorded
     - 51.99%
     - 51.99%
   * - Power on tracking at TT, sign-off
     - 112.3 mW (``rec20b``)
     - 102.79 mW (``rel21_power_try1``)
     - not run
     - not run
     - not run

Open and unchecked
------------------

- No whole sign-off has run on a layout of 2.1, so slack, the
  ``constrained`` and ``structure`` checks, the drop and the record figures
  wait for the record run of release 2.1. The slack figures above are the
  flow's own, on its own extraction.
- Sign-off's ``power`` ran on ghz21a only. The power of ghz21d, whose
  cells differ from ghz21a's in sizing and flavour, has not been measured.
- The own checks of ``make rel21-checks`` (scan shift, four-state reset, TAP
  and BIST, register-port BIST, the drop and BIST power runs, the timing
  models, the abstract against 1.0's, the equivalence of the final netlist)
  have not run on ghz21d.
- The commit of the flow change (``01569b8``) notes a scratch rebuild of
  1.0's and 2.0's layouts equal to their digests, which has no record of its
  own, and no rebuild against the digests is recorded after ``52b677b``.
- Why no bench run catches mutant 101 was not traced.
- The port hold-buffer report has no target for release 2.1 and has not run
  on its layouts.
