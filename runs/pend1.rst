The own checks' misses in the pending list
==========================================

The requirements keep each miss in ``signoff/pending``, with its figure,
while the design is not signed off: a row under a key without a colon for
each miss of the project's own scripts. The own checks' misses stood in four
lists of the project's own, ``tb/pending`` was empty, and the README called
the releases signed off. This record holds the runs that checked the move
of the rows into ``signoff/pending`` (``90fc4d3``, ``ee6f145``,
``ea1eddc``), and the first runs with the release bars of the mends 1.0.1,
1.1.1 and 2.0.1.

The rows
--------

A row reads ``KEY  "FIGURE"  REASON`` (``scripts/own_pending.py``). The
equivalence wrapper (``scripts/listed_miss.py``), the timing-model check and
the floorplan check read the rows under their release's key, print ``MISS``
with the key, the figure and the reason, fail on a failure that no row
gives, and fail on a row whose figure no longer occurs. The equivalence run
script now ends with an outcome line of the project's own words (proved, or
no answer and why, with the exit status), which the rows quote.
``tools/listed_equivalence.txt``, ``runs/listed_models_1ghz_lp*.txt`` and
``runs/listed_misses_1ghz_lp.txt`` are gone, and so is ``tb/pending``, since
the sign-off command takes one list. Release 1.1's own checks (``make
eco1-checks``) now run its own equivalence, guided by the stages of 1.0's
and 1.1's synthesis.

Each check was seen to fail on bad rows:

- ``tests/unit/listed/run.sh`` (``make unit``): 20 cases, 16 of which must
  fail. Of ``scripts/listed_miss.py``: another figure, another text, an
  unlisted key, a key that is only a prefix of a row's, a pass while a row
  stands, a row without a reason, with a reason under three words, with the
  figure unquoted, a key given twice, a missing list, no command, a missing
  command, and a check ended by a signal. Of ``scripts/check_pending.py``: a
  row under no check's key, a check's key that names only part of a row's
  item, and a list that cannot be read. All 20 gave the expected outcome.
- The model check of 2.1's ``func_ss`` model, run by hand on the 2.1
  layout that run ``steps1`` built in a clean clone, passed with the list
  as committed and failed on four bad ones: the netlist figure changed by 0.01 ps, the row left out,
  a reason of two words, and an added row for a fault that does not occur
  (``desc_data[46]``).
- The floorplan check on the same layout's placed DEF passed with the list
  as committed and failed on three bad ones: the figure changed by 0.01
  points, the row left out, and an added row for a pin fault that does not
  occur.

Runs ``pend1``
--------------

Clean clones, build folders begun empty, ``make -j 4``:

.. list-table::
   :header-rows: 1

   * - Where
     - Command
     - Outcome
   * - clone a, ``7e1cc19``
     - ``make signoff SIGNOFF_STEPS="rel21-checks rel22-checks rel23-checks"``
     - 2.2 passed with six misses printed (five SS models, the equivalence
       run: no answer after 563 s). 2.1 and 2.3 failed: the rest of their
       own checks started beside the hand-off and asked for 2.1's final
       netlist and 2.3's final GDS before the hand-off's nested make had
       written them. 2.3's equivalence: no answer after 582 s
   * - clone b, ``7e1cc19``
     - ``make signoff SIGNOFF_STEPS="signoff-eco1 rel111-checks"``
     - both failed on their equivalence rows, as they should: 1.1's run was
       proved in 80 s and 1.1.1's in 91 s, while ``signoff/pending`` listed
       them as misses; 1.1's own checks stopped there, so its sign-off run
       did not start
   * - clone c, ``7e1cc19``
     - ``make signoff SIGNOFF_STEPS=rel201-checks``
     - failed on its equivalence row alone: proved in 85 s
   * - clone c, ``ee6f145`` (the three rows removed)
     - ``make signoff SIGNOFF_STEPS=rel201-checks``
     - passed
   * - clone b, ``ea1eddc``
     - ``make signoff SIGNOFF_STEPS="signoff-eco1 rel111-checks"``
     - both passed: 1.0 and 1.1 rebuilt equal to their release digests,
       1.1's own checks with its equivalence proved, SIGNOFF PASS
       klt_tracker_eco1 (32 passed), 1.1.1's own checks
   * - clone a, ``ea1eddc`` (each release's own checks after its hand-off)
     - ``make signoff SIGNOFF_STEPS="rel21-checks rel22-checks rel23-checks"``
     - all three passed, with the 18 rows of 2.1, 2.2 and 2.3 printed as
       misses; 2.1's equivalence proved in 25 s, 2.2's and 2.3's no answer
       after 527 and 477 s

Runs with the release bars of the mends, one sign-off run at a time:

.. list-table::
   :header-rows: 1

   * - Where
     - Command
     - Outcome
   * - clone b, ``ea1eddc``
     - ``make release-rel111``
     - 1.0, 1.1 and 1.1.1 equal to their digests; SIGNOFF PASS
       klt_tracker_rel111, 32 passed (6 of 6 faults caught)
   * - clone c, ``cf98cd5``
     - ``make release-rel201``
     - SIGNOFF FAIL: every check passed but ``faults``, whose six runs could
       not copy the project, as the disk was full (build folders of this and
       earlier runs); those folders were removed and the run made again
   * - clone c, ``cf98cd5``
     - ``make release-rel201``, again
     - 2.0 and 2.0.1 equal to their digests; SIGNOFF PASS
       klt_tracker_rel201, 32 passed (6 of 6 faults caught)
   * - clone d, ``79357bd``
     - ``make rel101-layout-digests``, then ``make release-rel101``
     - 1.0 and 1.0.1 equal to their digests; SIGNOFF PASS
       klt_tracker_rel101, 32 passed (5 of 5 faults caught)

CI (``.ci/run`` in a clean clone of ``cf98cd5``, with ``env -i``, the
system PATH and an empty HOME) passed in 967 s: ``make unit`` ran the 20
cases and read the 18 own rows, each under a check's key, and 2.1's
floorplan check in the flow through placement printed its row as a miss.

The equivalence runs
--------------------

2.0.1's run in clone c read the same netlist, reference, hint stages and
job file, byte for byte, as the run of clone ``c38b`` in run ``steps1``,
which gave no answer after 702 s at four threads. Copies of it run by hand
beside the clones:

.. list-table::
   :header-rows: 1

   * - Release
     - Job
     - Outcome
   * - 2.0.1
     - as committed, four threads, twice
     - proved, 115 s each
   * - 2.0.1
     - one thread
     - no answer after 543 s (no relation between the registers found)
   * - 2.2
     - eight threads
     - no answer after 740 s (no relation between the registers found)
   * - 2.2
     - four threads, the TAP reset named (``trst_n`` low for 4 cycles)
     - no answer: the search's share of the budget used up at 2,349 s

So the proof's outcome depends on the thread count and on the machine; why
it differs between this machine and the earlier ones was not found. 1.1,
1.1.1 and 2.0.1 leave the pending list: on a machine where they give no
answer again, their own checks fail. 2.2 and 2.3 stay, after four and
three different attempts: the base's stages alone, every synthesis's
stages at four threads, at eight threads (2.2), and with the TAP reset
named (2.2).

The summary of ``make signoff``
-------------------------------

Of clone a at ``ea1eddc`` (``build/signoff_steps/summary.txt``, each line
cut short here)::

  pass rel21-checks     exit 0
         MISS rel21-models/func_ss/desc_data[47]: "desc_data[47] hold: model slack -12.84 ps, netlist 20.94 ps, -33.78 ps"; ...
         (the same for the shift, capture, bist and tap models)
         MISS rel21-floorplan/utilization: "utilization 54.09% is more than 2 points off 52%"; ...
  pass rel22-checks     exit 0
         MISS rel22-models/func_ss/desc_data[47]: "desc_data[47] hold: model slack -12.85 ps, netlist 20.93 ps, -33.78 ps"; ...
         (the same for the shift, capture, bist and tap models)
         MISS rel22-equivalence: "equivalence: no answer (exit 2): neither proved nor refuted"; ...
  pass rel23-checks     exit 0
         (as 2.2's, under rel23-models and rel23-equivalence)
       signoff/pending: 18 own rows, 18 printed as MISS, 0 under no check
  make signoff: not signed off: some steps only (3 of them, 0 failed), 18 rows stand in signoff/pending

and of clone b at ``ea1eddc``, without its 18 lines of rows not printed::

  pass signoff-eco1     exit 0, SIGNOFF PASS klt_tracker_eco1: 32 passed; not applicable: antenna, levels
  pass rel111-checks    exit 0
       signoff/pending: 18 own rows, 0 printed as MISS, 0 under no check
  make signoff: not signed off: some steps only (2 of them, 0 failed), 18 rows stand in signoff/pending

Not run
-------

- A whole ``make signoff`` of all 16 steps from one clean checkout (nine
  sign-off runs, one at a time, over eight hours).
- The sign-off runs of 1.0, 2.0, 2.1, 2.2 and 2.3 did not run again; their
  configurations, limits and layouts did not change.
- The own checks of 1.0, 1.0.1 and 2.0 did not run again.
