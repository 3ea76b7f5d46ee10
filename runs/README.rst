Runs
====

Each row is a run of the flow on the full design. Setup and TNS are at the
slow corner in func mode, hold at the fast corner, all with 5% OCV and the
limits' uncertainties. Before routing the figures come from placement
estimates; after routing from the router's own extraction. Sign-off figures
are the sign-off command's. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place1
     - before ``e800cc5`` / ``02331ca``
     - placement
     - -86.1
     - -480.7
     - +21.2
     - 0
     - 
     - 12,268 flops, 49.2% used
     - ``place1.rst``
   * - route1
     - before ``e800cc5`` / ``104df13``
     - detailed route
     - +22.9
     - 0
     - +8.6
     - 0
     - 0
     - 3,708 hold buffers
     - ``place1.rst``
   * - place2
     - ``e800cc5`` / ``08cd818``
     - placement
     - -11.7
     - -34.7
     - +19.9
     - 0
     - 
     - 12,453
     - ``place1.rst``
   * - full1
     - ``e800cc5`` / ``08cd818``
     - GDS, whole sign-off run
     - +27.9
     - 0
     - +9.2
     - 0
     - 0
     - 12,806
     - ``full1.rst``
   * - full2
     - ``e800cc5`` / ``f9570b8``
     - GDS, whole sign-off run
     - +29.0
     - 0
     - +9.9
     - 0
     - 0
     - 12,764
     - ``full2.rst``
   * - full3
     - ``e800cc5`` / ``79decba``
     - GDS, ECO, whole sign-off run
     - +27.2
     - 0
     - +16.1
     - 0
     - 0
     - 12,908
     - ``full3.rst``
   * - full5
     - ``e800cc5`` / ``e2ff621``
     - GDS, ECO, whole sign-off run (PASS)
     - +31.4
     - 0
     - +16.5
     - 0
     - 0
     - 12,903
     - ``full5.rst``
   * - release1
     - ``e800cc5`` / ``1018a94``
     - the layout of full5 rebuilt, whole sign-off run with the release bars
       (PASS)
     - +31.4
     - 0
     - +16.5
     - 0
     - 0
     - 12,903
     - ``release1.rst``
   * - eco1
     - release 1.1 patch / ``8345452``
     - ECO on 1.0's routed database, GDS
     - +29.4 (sign-off +33.5)
     - 0
     - +15.2 (sign-off +11.2)
     - 0
     - 0
     - 12,970
     - ``eco1.rst``
   * - rel11
     - ``3cfb47c``
     - clean checkout, empty build folder: ``make signoff`` rebuilt 1.0 and
       the ECO, both whole sign-off runs (PASS), the ECO's with
       ``--record``
     - sign-off +33.5
     - 0
     - sign-off +11.2
     - 0
     - 0
     - 12,970
     - ``eco1.rst``
   * - release11
     - ``d9776f8``
     - the layout of rel11, the ECO's whole sign-off with the release bars
       (PASS)
     - +33.5
     - 0
     - +11.2
     - 0
     - 0
     - 12,970
     - ``eco1.rst``

   * - ghz1
     - ``436d851`` (1.1 RTL at 1 GHz)
     - GDS, sign-off slack and electrical
     - +22.4
     - 0
     - +13.8
     - 0
     - 0
     - 11.3% SLVT
     - ``ghz.rst``
   * - ghz2
     - ``9159f90`` (DMA decode patch)
     - GDS, sign-off slack and electrical
     - +15.7
     - 0
     - +16.2
     - 0
     - 0
     - 6.8% SLVT, 4,914 hold buffers
     - ``ghz.rst``
   * - r20a
     - ``436d851``, releases 1.0 and 1.1
     - whole sign-off of both, from a clean checkout
     - +32.9 / +33.5
     - 0
     - +11.0 / +11.2
     - 0
     - 0
     - layouts equal to the release builds
     - ``ghz.rst``
   * - ghz3
     - ``4b1e9fb`` (pins as the abstract's shapes, stitching passes)
     - GDS, sign-off slack and electrical (electrical failed: two DMA port
       buffers removed by repair)
     - +22.1
     - 0
     - +15.4
     - 0
     - 0
     - abstract equal to 1.0's
     - ``ghz.rst``
   * - ghz4
     - ``a5da466`` (port nets held from repair), release 2.0's layout
     - GDS, sign-off slack and electrical, own checks
     - +25.1
     - 0
     - +15.4
     - 0
     - 0
     - 13,142 um2; 5.9% SLVT, 4,360 hold buffers
     - ``ghz.rst``
   * - rec20
     - ``8d71379`` (views of ghz4)
     - release 2.0's whole sign-off with ``--record``
     - +25.1
     - 0
     - +15.4
     - 0
     - 0
     - 13,145 um2
     - ``ghz.rst``
   * - rel20
     - ``40f069c``, clean clone, empty build folder
     - release 2.0 rebuilt (layout equal to ghz4) and its whole sign-off
       with ``--release`` (FAIL on the four pending rows, 27 passed)
     - +25.1
     - 0
     - +15.4
     - 0
     - 0
     - 13,145 um2
     - ``ghz.rst``
   * - rtl1111
     - ``40f069c``
     - sign-off's RTL checks on 2.0's design copy at 1.111 ns
     - 
     - 
     - 
     - 
     - 
     - coverage 98.3% / 95.1%, mutants 28/30, 17/20
     - ``ghz.rst``
   * - rtl1000
     - ``0dcf759``
     - sign-off's lock, design, bench, coverage and mutants on 2.0's design
       copy at 1.000 ns with the TAP done patch: all pass
     - 
     - 
     - 
     - 
     - 
     - coverage 98.4% / 95.1%, mutants 28/30, 17/20
     - ``ghz.rst``
   * - ghz5
     - ``0dcf759`` / ``c7c5085``
     - GDS and hand-off views; own checks in a clean clone (all pass)
     - +17.9
     - 0
     - +16.8
     - 0
     - 0
     - 13,250 um2, 5,209 hold buffers
     - ``ghz.rst``
   * - rec20b
     - ``c7c5085``
     - release 2.0's whole sign-off with ``--record`` on ghz5
       (SIGNOFF PASS, 30 passed)
     - +20.8
     - 0
     - +16.2
     - 0
     - 0
     - 13,250 um2
     - ``ghz.rst``
   * - rel20b
     - ``dbe051b``, clean clone, empty build folder
     - release 2.0 rebuilt and its whole sign-off with ``--release``
       (SIGNOFF PASS, 31 passed, nothing pending)
     - +20.8
     - 0
     - +16.2
     - 0
     - 0
     - 13,250 um2
     - ``ghz.rst``
   * - r20d
     - ``c7c5085`` built, ``9bab8e3`` signed off; clean clone, empty build
       folder
     - releases 1.0 and 1.1 rebuilt equal to their digests, 1.0's own
       checks, and both whole sign-off runs (SIGNOFF PASS, 31 and 32
       passed)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - tck_phase1
     - ``5387eda`` (bench, script and target committed after it)
     - RTL simulation at 1.111 ns of releases 1.0 and 1.1: a core reset at
       offsets -12 to 12 from a BIST run's end at 40 ``tck`` phases;
       abandoned up to -8, the copy depends on the phase from -7; the
       locked bench's ``bist_resets`` fails at 5 of 20 ``tck`` steps; 1.1
       with the TAP done patch never copies a run that a reset before its
       end abandoned
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tck_phase1.rst``
   * - porthold1
     - ``8a06ce6`` (script and target committed after it)
     - port hold-buffer report on ghz5 timed on rec20b's SS parasitics and
       reference registers; func setup at SS +21.0 ps against sign-off's
       +20.8 ps (was +15.2)
     - +21.0
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - rel21_rtl1
     - ``ed433d8`` with the RTL of ``f3f096e``
     - sign-off's lock, design, bench, mutants and coverage on 2.1's design
       copy at 1.000 ns: all pass, bench 17 of 17 with 2.0's cycles
     - 
     - 
     - 
     - 
     - 
     - coverage 98.4% / 95.0%, mutants 28/30, 16/20
     - ``ghz21.rst``
   * - ghz21a
     - ``f3f096e`` (2.1 RTL) / ``01569b8`` without its recovery on the
       global routes
     - final layout; sign-off ``power`` alone (run ``rel21_power_try1``):
       102.79 mW
     - +38.9
     - 0
     - +16.9
     - 
     - 
     - 11.55% SLVT, 5,352 hold buffers; leakage 117.4 uW at TT
     - ``ghz21.rst``
   * - ghz21b
     - ``f3f096e`` / ``01569b8`` (power recovery after the route-stage
       repair)
     - routed; no flavour changed, 1,208 cones rebuilt
     - 
     - 
     - 
     - 
     - 
     - 11.22% SLVT
     - ``ghz21.rst``
   * - ghz21c
     - ``f3f096e`` / ``52b677b`` without its ECO-stage recovery
     - final layout, route-stage repair spending slack on power
     - +14.6
     - 0
     - +16.7
     - 
     - 
     - 5.71% SLVT, 6,128 hold buffers; leakage 65.7 uW at TT
     - ``ghz21.rst``
   * - ghz21d
     - ``f3f096e`` / ``52b677b``, release 2.1's current layout
     - final layout, leakage recovery in the ECO stage (3,936 cells to LVT);
       sign-off ``power`` alone (run ``rel21_power_d``): 101.37 mW
     - +11.6
     - 0
     - +16.7
     - 0
     - 0
     - 13,542 um2; 1.47% SLVT, 6,120 hold buffers; leakage 38.7 uW at TT
     - ``ghz21.rst``
   * - rec21
     - ``7038bfa``
     - release 2.1's whole sign-off with ``--record`` on ghz21d
       (SIGNOFF PASS, 30 passed)
     - +10.1
     - 0
     - +16.3
     - 0
     - 0
     - 13,549 um2
     - ``ghz21.rst``
   * - r21c
     - ``7038bfa`` built, ``a71238f`` checked; clean clone, empty build
       folder
     - layout and views rebuilt equal to ghz21d's and ``views/1ghz_lp``,
       and release 2.1's own checks: two misses (timing models, floorplan
       check), the rest pass
     - 
     - 
     - 
     - 
     - 
     - 6,120 hold buffers, 3.62%; 1.47% SLVT
     - ``ghz21.rst``
   * - r21d
     - ``ed433d8``, ``a4b1611``, ``9374d9f`` and ``5db189e``; clean clone,
       empty build folder at the first
     - releases 1.0, 1.1 and 2.0 rebuilt equal to their digests at the
       first two commits; 2.0's whole sign-off at ``9374d9f`` (SIGNOFF
       PASS, 31 passed); at ``5db189e`` ``make signoff-rel1`` (own checks,
       SIGNOFF PASS, 31 passed, +32.9 / +11.0 ps, 100.3 mW) and ``make
       signoff-eco1`` (own checks, SIGNOFF PASS, 32 passed, +33.5 / +11.2
       ps, 100.5 mW), no stage rebuilt; then ``make rel2-checks``, all
       of 2.0's own checks passing
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz21.rst``
   * - rel21e
     - ``9d53bc5``, clean clone, empty build folder
     - release 2.1 rebuilt equal to ghz21d and its whole sign-off with
       ``--release`` (SIGNOFF PASS, 31 passed, nothing pending)
     - +10.1
     - 0
     - +16.3
     - 0
     - 0
     - 13,549 um2
     - ``ghz21.rst``
   * - clkbr21
     - ``444a952`` on ghz21d and ghz5
     - clock arrival by gated branch at SS on sign-off's parasitics: 2.1's
       registers 289.4 to 319.9 ps (median 302.0), 2.0's 266.6 to 289.2 ps
       (median 280.5); early tail the result gate's branch, late tail
       ``u_lane0`` stage 3 and a spare island
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz21.rst``
   * - porthold21
     - ``444a952`` on ghz21d
     - port hold-buffer report on rec21's SS parasitics and reference
       registers: func setup +10.1 ps (sign-off's +10.1 ps), 288 DMA paths
       with hold buffers (2.0: 262)
     - +10.1
     - 
     - 
     - 
     - 
     - 
     - ``ghz21.rst``

   * - rel22_rtl
     - ``1e556f3`` (RTL and bench of 2.2)
     - sign-off's lock, design, bench, coverage and mutants on the 2.2
       copy: 12 bench runs pass, 98.36 / 95.05% covered, mutants 28/30 and
       17/20
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rel22.rst``
   * - eco22a
     - ECO stage, first attempt, on 2.1's released database
     - spares wired straight from the register port's flops, AO22 behind
       the read bit's inverter: func setup -19.3 ps at SS, shift hold
       -72.5 ps at SS and -65.6 ps at FF (router's extraction)
     - -19.3
     - -19.3
     - -65.6
     - 
     - 0
     - 13,549 um2
     - ``rel22.rst``
   * - eco22c
     - ``4992321``, ECO stage as released
     - decode from the hold-buffered copies, inverter pair and AO22 before
       the clear register, OAI22 in place of the read inverter and one hold
       buffer, BUFx4 on the scan input; 29 nets routed on M1 to M4 in 2.2 s
     - +11.6
     - 0
     - +13.7
     - 
     - 0
     - 13,549 um2
     - ``rel22.rst``
   * - rec22
     - ``11559ff``
     - whole sign-off with ``--record``: 30 passed, faults failed on the
       scan shift fault's clean run (fixed in ``d3f8452``, then ``--only
       faults`` run ``rel22_faults`` passed 5 of 5)
     - +10.7
     - 0
     - +16.3
     - 0
     - 0
     - 13,549 um2
     - ``rel22.rst``
   * - r22r
     - ``11559ff`` to ``d769607``, clean clone, empty build folder
     - 2.1 rebuilt equal to its digests, the ECO repeated equal to rec22's,
       own checks of 2.2 (scan, reset, TAP and BIST, masks, proofs, chain
       and clock reports)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rel22.rst``

   * - rel22r
     - ``9417ea6``, clean clone ``r22r``
     - ``make release-rel22``: 2.1 and the ECO rebuilt equal, whole
       sign-off with ``--release`` (SIGNOFF PASS, 32 passed, nothing
       pending)
     - +10.7
     - 0
     - +16.3
     - 0
     - 0
     - 13,549 um2
     - ``rel22.rst``

   * - rr23
     - working tree with the patches of ``7658cf0`` and ``a7b2187``
     - ``make reset-read-releases``: the sweep of a core reset over reads
       on every release's RTL fails on 1.0 to 2.2 (``THRESH`` reads 0x800
       for 0x6B3A) and passes on 2.3
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rel23.rst``
   * - rel23_rtl
     - ``7658cf0`` (RTL and bench of 2.3)
     - sign-off's lock, design, bench, coverage and mutants on the 2.3
       copy: 12 bench runs pass, 98.36 / 95.05% covered, mutants 28/30 and
       17/20
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rel23.rst``
   * - eco23a
     - ECO stage, first attempt, on 2.2's released database
     - the request through the AO22 of ``spare_tap_0``, every hold buffer
       kept: func setup -2.4 ps at SS at ``thresh_q[17]`` (router's
       extraction)
     - -2.4
     - -4.5
     - +16.7
     - 
     - 0
     - 13,549 um2
     - ``rel23.rst``
   * - eco23b
     - ``a7b2187``, ECO stage as released
     - the middle of three hold buffers on the write access left out; 7
       nets routed on M1 to M4 in 2 s; timing equal to 2.2's
     - +11.6
     - 0
     - +13.7
     - 
     - 0
     - 13,549 um2
     - ``rel23.rst``
   * - rec23
     - ``5257a6b``
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 passed,
       7 of 7 faults caught
     - +10.7
     - 0
     - +16.3
     - 0
     - 0
     - 13,549 um2
     - ``rel23.rst``
   * - r23r
     - ``7b1c5f6``, clean clone, empty build folder
     - 2.1 and 2.2 rebuilt equal to their digests, the ECO repeated equal
       to rec23's, own checks of 2.3
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rel23.rst``
   * - rel23r
     - ``315b07c``, clean clone ``r23s``
     - ``make release-rel23``: 2.1, 2.2 and the ECO rebuilt equal, whole
       sign-off with ``--release`` (SIGNOFF PASS, 32 passed, nothing
       pending)
     - +10.7
     - 0
     - +16.3
     - 0
     - 0
     - 13,549 um2
     - ``rel23.rst``

   * - mend101a
     - working tree of ``abb64f1``, ECO stage on 1.0's database
     - hold buffers before each failing endpoint: eight on ``thresh_q``'s
       input put 210 ps on the path from ``status_q[0]`` (router's
       extraction)
     - -4.7
     - -9.7
     - +16.6
     - 
     - 0
     - 
     - ``mend.rst``
   * - mend201a
     - working tree of ``abb64f1``, ECO stage on 2.0's database
     - hold buffers before the nearest input pin with setup slack for 30 ps
       a buffer: a ``reg_clk`` max-delay path into ``iter_limit_q[4]``
     - -0.3
     - -0.3
     - +16.1
     - 
     - 0
     - 
     - ``mend.rst``
   * - rrmend
     - working tree of ``7326d8e``
     - ``make reset-read-releases``: the sweep fails on 1.0, 1.1, 2.0, 2.1
       and 2.2 (``THRESH`` reads 0x800 for 0x6B3A) and passes on 2.3, 1.0.1,
       1.1.1 and 2.0.1
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mend.rst``
   * - rec101
     - ``ce1851a``
     - 1.0.1's whole sign-off with ``--record``: SIGNOFF PASS, 31 passed,
       5 of 5 faults caught
     - +36.3
     - 0
     - +11.0
     - 0
     - 0
     - 12,917 um2
     - ``mend.rst``
   * - rec111
     - ``7c43790``
     - 1.1.1's whole sign-off with ``--record``: SIGNOFF FAIL on
       ``electrical`` alone (24 pins of one new net at 324 ps slew, limit
       320), 30 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mend.rst``
   * - rec111b
     - ``3a1d7e3``, after the slew repair stage
     - 1.1.1's whole sign-off with ``--record``: SIGNOFF PASS, 31 passed,
       6 of 6 faults caught
     - +33.9
     - 0
     - +11.2
     - 0
     - 0
     - 12,979 um2
     - ``mend.rst``
   * - rec201
     - ``80f1906``
     - 2.0.1's whole sign-off with ``--record``: SIGNOFF PASS, 31 passed,
       6 of 6 faults caught
     - +17.0
     - 0
     - +14.7
     - 0
     - 0
     - 13,267 um2
     - ``mend.rst``
   * - eqhint
     - working tree and clean clones of ``5ff203d``
     - own equivalence of the ECOs' final netlists with the stages of every
       synthesis that the netlist holds: 1.0.1 proved (117 s); 1.1, 2.0.1
       and 2.2 no answer, also with the TAP reset named
     - 
     - 
     - 
     - 
     - 
     - 
     - ``steps1.rst``
   * - steps1
     - ``b025f91`` and ``b5f7ff0``, working tree and clean clones
     - own checks of 1.0.1, 1.1.1, 2.0.1, 2.1, 2.2 and 2.3 with the listed
       misses; ``make signoff`` steps of 1.0.1 (SIGNOFF PASS, 32 passed, and its own checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``steps1.rst``
   * - pend1
     - ``7e1cc19`` to ``ea1eddc``, clean clones
     - own checks of 1.1, 1.1.1, 2.0.1, 2.1, 2.2 and 2.3 against the rows of
       ``signoff/pending``; 1.1's whole sign-off (SIGNOFF PASS, 32 passed);
       runs with the release bars of 1.0.1, 1.1.1 and 2.0.1 (SIGNOFF PASS,
       32 passed each); the own equivalence at one, four and eight threads
     - 
     - 
     - 
     - 
     - 
     - 
     - ``pend1.rst``

The floorplan IR run, the testbench's four-state reset failure, the scan
stitch failure, the mutant survivors and the static drop on the BIST
workload and the drop at every offset of the bump array have records of
their own: ``floorplan_ir.rst``, ``reset_all.rst``, ``stitch1.rst``,
``mutants1.rst``, ``ir_bist1.rst`` and ``ir_offsets1.rst``. The power of
release 2.0 by unit and kind, of each candidate layout of release 2.1 and
of its sign-off is in ``power21.rst``. ``signoff.csv`` holds the figures
that run ``full5`` recorded for release 1.0, which ``release1``'s and
``rel11``'s record checks found unchanged, those that run ``rel11``
recorded for the ECO of release 1.1, those of run ``rec20b`` for release
2.0, those of run ``rec21`` for release 2.1, those of run ``rec22`` for
release 2.2, those of run ``rec23`` for release 2.3, and those of runs
``rec101``, ``rec111`` and ``rec201`` for releases 1.0.1, 1.1.1 and 2.0.1.
``steps1.rst`` holds the runs of ``make signoff``'s steps and of the own
equivalence of the ECOs, and ``pend1.rst`` those that checked the own
checks' rows in ``signoff/pending``.
