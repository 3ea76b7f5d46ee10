make signoff through every release, and the own equivalence of the ECOs
=========================================================================

``make signoff`` ran its steps as one make recipe, so the first failed step
ended it. In a clean checkout the first own checks after a sign-off run that
can fail did: ``make rel101-checks`` stopped on the own equivalence run of
1.0.1's final netlist, which gave no answer, and the own checks of 2.1, 2.2
and 2.3 would have stopped on the timing-model check's miss at
``desc_data[47]``. No release after 1.0.1 was signed off by it. This record
holds the runs that found the cause and those of the changed flow.

The own equivalence of the ECOs (run ``eqhint``)
-------------------------------------------------

An ECO's routed netlist holds the cells of two or more syntheses: its base
layout's, and the cones that the ECO stage takes from a synthesis of the
patched RTL. The equivalence run took as hints only the stages of the
base's synthesis. Run ``eqhint`` ran it again on the layouts of the working
tree and of clean clones of ``5ff203d``, rebuilt from an empty build folder,
with a copy of the equivalence run script that takes several stage folders and,
where named, the TAP reset (``trst_n`` low for 4 cycles). Four threads a
run, a budget of 3,600 s:

.. list-table::
   :header-rows: 1

   * - Release
     - Hints: stages of the synthesis of
     - Outcome
   * - 1.0.1
     - 1.0 and 1.0.1
     - proved, 117 s
   * - 1.0.1
     - 1.0 and 1.0.1, TAP reset named
     - proved, 116 s
   * - 1.1
     - 1.0 and 1.1
     - no answer, 186 s (no relation between the registers; asks for the
       TAP reset, as a state machine has another encoding)
   * - 1.1
     - 1.0 and 1.1, TAP reset named
     - no answer, the search's share of the budget used up at 2,361 s
   * - 2.0.1
     - 2.0 and 2.0.1
     - no answer, 625 s (as 1.1)
   * - 2.0.1
     - 2.0 and 2.0.1, TAP reset named
     - no answer, the search's share of the budget used up at 2,365 s
   * - 2.2
     - 2.1 and 2.2
     - no answer, 703 s (as 1.1)

Before, with the base's stages alone, 1.0.1 had no answer after 813 s,
2.0.1 after 806 s (run ``rec201``'s checks) and 736 s (clean clone of
``5ff203d``, where ``make rel201-checks`` failed on this run alone). The
run script now takes every synthesis whose cells the netlist holds (1.0.1:
1.0 and 1.0.1; 1.1.1: 1.0, 1.1 and 1.1.1; 2.0.1: 2.0 and 2.0.1; 2.2: 2.1
and 2.2; 2.3: 2.1, 2.2 and 2.3). Naming the TAP reset was not taken up: it
proved nothing that the hints alone did not.

Listed misses
-------------

At the commits of this record the own checks held a failure to the
release's listed misses, kept in lists of the project's own; since
``90fc4d3`` the rows stand in ``signoff/pending`` (``pend1.rst``). The own
equivalence run went through ``scripts/listed_miss.py`` against
``tools/listed_equivalence.txt``, which listed 1.1.1, 2.0.1, 2.2 and 2.3 with
the exit status of no answer and the verdict that each of their runs
printed (no relation between the registers found). The timing-model check took
``runs/listed_models_1ghz_lp.txt`` (2.1) and its ``_eco1`` (2.2) and
``_eco2`` (2.3) copies, each listing the five SS models' hold at
``desc_data[47]``: 33.78 ps more pessimistic than the netlist (model slack
-12.84 ps, netlist 20.94 ps in 2.1; -12.85 and 20.93 ps in 2.2 and 2.3),
against the 30 ps allowance. A listed fault printed ``MISS`` with the figure
and reason; any other fault failed, and so did a listed one that no longer
occurred. ``make signoff`` runs its 16 steps through
``scripts/signoff_steps.sh``: a failed step no longer stops the later ones,
a sign-off step passes only with ``SIGNOFF PASS``, and the target fails if
any step failed.

Both checks were seen to fail on bad input. ``tests/unit/listed/run.sh``
(``make unit``) runs ``scripts/listed_miss.py`` on 13 cases, 11 of which
must fail: another exit status, another verdict, another figure, an
unlisted check, a pass while listed, a short or zero-status line, a missing
list, no command, a missing command and a killed one. The model check of
2.1's ``func_ss`` model, run by hand in the clean clone of ``b025f91`` with four bad
lists, failed on each: the figure changed by 0.01 ps, a line for a fault
that does not occur, the line left out, and a line without a reason.

Runs ``steps1``
---------------

Own checks on layouts rebuilt from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Where
     - Command
     - Outcome
   * - working tree, ``5ff203d`` with the two-hint change made during the run
     - ``make rel101-checks``
     - every check passed; equivalence proved in 120 s
   * - working tree, ``b025f91`` (the model check's closing line as in
       ``b5f7ff0``)
     - ``make rel111-checks``
     - passed; the equivalence run (no answer after 236 s) a listed miss
   * - clean clone of ``5ff203d``, then ``b5f7ff0``
     - ``make rel201-checks``, then ``make signoff SIGNOFF_STEPS=rel201-checks``
     - at ``5ff203d`` failed on the equivalence run alone (no answer after
       736 s); at ``b5f7ff0`` passed, the equivalence run (no answer after
       702 s) a listed miss
   * - clean clone of ``b025f91``
     - ``make signoff SIGNOFF_STEPS="rel21-checks rel22-checks rel23-checks"``
     - all three passed; 2.1 with six listed misses (the five SS models at
       ``desc_data[47]``, the floorplan check's 54.09%), the equivalence
       proved in 46 s; 2.2 and 2.3 each with six (the five SS models, the
       equivalence run: no answer after 684 s and 530 s)
   * - clean clone of ``b5f7ff0``
     - ``make signoff SIGNOFF_STEPS="rel101-signoff rel101-checks"``
     - both steps passed: 1.0 and 1.0.1 rebuilt equal to their digests,
       SIGNOFF PASS klt_tracker_rel101 (32 passed; setup +36.3 ps, 100.3 mW,
       drop 1.54%, as ``rec101``), then every own check, the equivalence
       proved in 89 s

The summary of the steps of 2.1, 2.2 and 2.3
(``build/signoff_steps/summary.txt``, each reason cut short here)::

  pass rel21-checks     exit 0
         MISS klt_tracker_func_ss.lib at SS: desc_data[47] hold: model slack -12.84 ps, netlist 20.94 ps, -33.78 ps; ...
         (the same for the shift, capture, bist and tap models)
         MISS utilization 54.09% is more than 2 points off 52%: listed in runs/listed_misses_1ghz_lp.txt: ...
  pass rel22-checks     exit 0
         MISS klt_tracker_func_ss.lib at SS: desc_data[47] hold: model slack -12.85 ps, netlist 20.93 ps, -33.78 ps; ...
         (the same for the shift, capture, bist and tap models)
         MISS rel22-equivalence: ... (exit 2); listed in tools/listed_equivalence.txt: ...
  pass rel23-checks     exit 0
         (as 2.2's, with rel23-equivalence)

and of the sign-off steps of 1.0.1::

  pass rel101-signoff   exit 0, SIGNOFF PASS klt_tracker_rel101: 32 passed; not applicable: antenna, levels
  pass rel101-checks    exit 0

Not run
-------

- A whole ``make signoff`` of all 16 steps from one clean checkout (nine
  sign-off runs, one at a time, over eight hours), nor the sign-off runs of
  1.0, 1.1, 1.1.1, 2.0, 2.0.1, 2.1, 2.2 and 2.3 in this record. Their
  configurations, limits and layouts did not change.
- Release 1.1's own equivalence run is not among its own checks (``make
  eco1-checks``), and gives no answer (above).
