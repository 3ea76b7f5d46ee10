Releases 1.0.1, 1.1.1 and 2.0.1: the read word through a core reset
=====================================================================

Releases 1.0, 1.1 and 2.0 return the reset value for a read of a core
register that a core reset overtakes, the defect that release 2.3 mends on
2.2's metal layers (``rel23.rst``). They have no spare cells, so each is
mended by a release of its own, made as a functional ECO on its routed
database in the way release 1.1 was made on 1.0's. This record holds the
RTL and bench change, the ECO stage and its first attempts, and the runs.

The RTL and the bench
---------------------

Each release takes release 2.3's change of ``register_port``: the core
leaves the register request alone while ``status_q[0]``, its logic reset a
cycle late, is high. The ECO can add cells, so the direct form (``access``
gated by the logic reset) was open too. The same line as 2.3's was kept, so
that every mended release behaves alike and 2.3's proofs carry over. IDCODE
versions are 4 (1.0.1), 5 (1.1.1) and 6 (2.0.1).

Each bench takes the sweep of a core reset over reads
(``release23/tb_reset_read.patch``) after its own patches. At 900 MHz the
sweep's resets last 16 ``core_clk`` cycles, the minimum there
(``release101/tb.patch`` and ``release111/tb.patch``); at 1 GHz 18. A first
run of the sweep alone on each copy (``scripts/bench_release.py``) passed on
all three: 21 of the 50 reads of ``THRESH`` and of ``ITER_LIMIT`` were
acknowledged while ``core_rst_n`` was low and returned the earlier value.
Sign-off's faults put each base release's own register port back into the
copy, and the bench must fail on it.

``make rel101-proofs``, ``rel111-proofs`` and ``rel201-proofs``
(``mk/mend_proofs.mk``) prove, against each base release's RTL: the
register port equal at its ports while the core is out of reset, the read
word held from the rise of ``core_ack_q`` until the register side takes it
(logic reset of at least 16 cycles at 900 MHz and 18 at 1 GHz, at most five
edges of either clock between two of the other), IDCODE changed only in
its version field, and the top file unchanged. Each task fails on a planted
fault (``make mend-proofs-faults``), the read word's on the base's own
port, where it fails at step 20.

.. list-table::
   :header-rows: 1

   * - Proof
     - 1.0.1
     - 1.1.1
     - 2.0.1
   * - register_port, prove and cover
     - pass, 2 s
     - pass, 1 s
     - pass, 2 s
   * - read_word, prove and cover
     - pass, 88 s
     - pass, 102 s
     - pass, 100 s
   * - jtag_tap, prove and cover
     - pass, 1 s
     - pass, 2 s
     - pass, 2 s
   * - top wiring
     - pass
     - pass
     - pass
   * - planted faults, 7 a release
     - 7 fail
     - 7 fail
     - 7 fail

The ECO stage
-------------

``mk/mend.mk`` rebuilds the base release and holds it to its digests, then
plans the patch with ``scripts/eco_cones.py``: the base layout's netlist
against a synthesis of the mended copy in which ``register_port`` and
``jtag_tap`` keep their hierarchy. Every register whose input reads
``access`` or the request changes, so the plans are larger than the line of
RTL.

.. list-table::
   :header-rows: 1

   * - Plan
     - 1.0.1
     - 1.1.1
     - 2.0.1
   * - changed points (registers' inputs)
     - 71
     - 72
     - 74
   * - points proved unchanged
     - 841
     - 868
     - 863
   * - new logic cells
     - 144
     - 108
     - 193
   * - start nets reused, proved equal
     - 161
     - 172
     - 240
   * - cells of the changed cones in the start
     - 548
     - 717
     - 594

Release 1.1's own registers are named ``eco1_*`` in its layout, and the
plan of 1.1.1 first stopped on them ("registers of the start netlist
missing after the patch"). ``scripts/eco_cones.py`` now takes
``--start-register-prefix``, and release 1.1's own plan is rebuilt
unchanged with it (``make layout-digests`` passed after the change).

``flow/mend.tcl`` is release 1.1's ECO stage without new registers. The
cones of the changed points are removed with the hold buffers that they
held (257 on 1.0.1), so shift-mode hold across ``reg_clk`` and ``core_clk``
fell to -64.5 ps after the first routing of 1.0.1. In the first attempt the
stage put its hold buffers before each failing endpoint, as 1.1's does.
That put eight buffers (210 ps) on the slow path from ``status_q[0]`` into
``thresh_q``, and 1.0.1 ended at -4.7 ps setup in func mode at SS. On 2.0.1
a second attempt, with the buffers placed before the input pin nearest the
endpoint whose setup slack could take them at 30 ps a buffer, ended at
-0.3 ps on a ``reg_clk`` max-delay path into ``iter_limit_q[4]``, whose
buffers are 30 to 35 ps at SS. At 40 ps a buffer the stage keeps the
start's slack on all three:

.. list-table::
   :header-rows: 1

   * - ECO stage (router's extraction)
     - 1.0.1
     - 1.1.1
     - 2.0.1
   * - start: setup / hold, ps
     - +31.4 / +16.5
     - +29.4 / +15.2
     - +17.9 / +16.8
   * - first attempt, buffers at the endpoint
     - -4.7 / +16.6
     - 
     - 
   * - second attempt, 30 ps a buffer
     - +31.2 / +16.6
     - 
     - -0.3 / +16.1
   * - as released, 40 ps a buffer
     - +31.2 / +16.6
     - +30.6 / +15.2
     - +17.9 / +16.1
   * - cells added: new logic / hold buffers
     - 144 / 472
     - 108 / 372
     - 193 / 461
   * - cells removed (hold buffers among them)
     - 399 (257)
     - 334 (208)
     - 390 (201)
   * - nets routed again
     - 886
     - 674
     - 1,118

The first record run of 1.1.1, ``rec111`` at ``7c43790``, ended in
``SIGNOFF FAIL`` on ``electrical`` alone, every other check passing:

.. code-block:: text

   FAIL  electrical   26 of 31 items passed, 1682 s
           fail slew/func/SS: 24 pins over; worst rel111_u_regs._0854_/A1 0.3244 ns (at most 0.32), ...
   SIGNOFF FAIL klt_tracker_rel111 (not signed off): 30 passed; failed: electrical

The 24 pins are the loads of the ECO's AND3x1 ``rel111_u_regs._0843_``. The
stage repairs slews before its hold buffers are legalized and routed, and
that net came out of the last routing at 340 ps in the flow's own
extraction. ``flow/mend_slew.tcl`` now follows the ECO stage for 1.1.1: on
the final wires it found 24 pins over, repaired the new cells with a 10%
slew margin (7 buffers added, one inverter resized, 16 nets routed again),
and left none over, with the slack unchanged (+30.6 / +15.2 ps). The final
wires of 1.0.1 and 2.0.1 show no pin over the limit, so their stage and
layouts stay as recorded.

No cell of a base release is moved or resized. The ``[frozen]`` tables
(``scripts/mend_frozen.py``) list the removed cells. The first table also
excepted ``rel101_*``, which matches no change, and sign-off's frozen check
failed on that alone (run ``rel101_pre``); equivalence, structure, design
and lock passed there.

The sweep on every release
--------------------------

Run ``rrmend`` (``make reset-read-releases`` in the working tree of
``7326d8e``, 39 minutes beside a sign-off run) ran the sweep on the RTL of
all nine releases:

.. code-block:: text

   1.0: reset_core at 1.111 ns FAIL: ... read of THRESH acknowledged at 32657.23 ns while core_rst_n was low gave 00000800, expected 00006b3a
   1.1: reset_core at 1.111 ns FAIL: (as 1.0)
   2.0: reset_core at 1.0 ns FAIL: ... read of THRESH acknowledged at 29501.23 ns while core_rst_n was low gave 00000800, expected 00006b3a
   2.1, 2.2: (as 2.0)
   2.3: reset_core at 1.0 ns PASS
   1.0.1: reset_core at 1.111 ns PASS
     35731.227 ns THRESH: 21 of 50 reads acknowledged while core_rst_n was low
     40075.227 ns ITER_LIMIT: 21 of 50 reads acknowledged while core_rst_n was low
   1.1.1: reset_core at 1.111 ns PASS (as 1.0.1)
   2.0.1: reset_core at 1.0 ns PASS (as 2.3)

The runs on 1.0, 1.1 and 2.0 use 2.3's sweep, with resets of 18 cycles. In
each mend's own bench at 900 MHz the resets last 16 cycles, and sign-off's
fault of the base's register port fails there too (below).

Sign-off
--------

Each mend's whole sign-off ran with ``--record`` (``make record-rel101``
and so on), one at a time, in the working tree.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0.1, ``rec101``
     - 1.1.1, ``rec111b``
     - 2.0.1, ``rec201``
   * - commit
     - ``ce1851a``
     - ``3a1d7e3``
     - ``80f1906``
   * - verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - planted faults caught
     - 5 of 5
     - 6 of 6
     - 6 of 6
   * - setup / hold slack, ps (base release)
     - +36.3 / +11.0 (+32.9 / +11.0)
     - +33.9 / +11.2 (+33.5 / +11.2)
     - +17.0 / +14.7 (+20.8 / +16.2)
   * - power, tracking at TT, mW (base)
     - 100.3 (100.3)
     - 100.5 (100.5)
     - 112.3 (112.3)
   * - drop at the required offset, worse rail (base)
     - 1.54% (1.54%)
     - 1.54% (1.54%)
     - 1.69% (1.69%)
   * - cells added, removed, moved, resized
     - 616, 399, 0, 0
     - 486, 334, 0, 0
     - 654, 390, 0, 0
   * - nets rerouted
     - 1,300
     - 1,058
     - 1,530
   * - coverage, lines / branches
     - 98.6 / 95.0%
     - 98.3 / 95.1%
     - 98.4 / 95.1%
   * - mutants caught, all / control
     - 28/30, 17/20
     - 28/30, 17/20
     - 28/30, 17/20

Excerpts of ``rec101`` (``make record-rel101`` at ``ce1851a``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 512 s
           note: placement: frozen.except allows 399 changes
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  slack        120 of 120 items passed, 2008 s
   PASS  faults       5 of 5 items passed, 1198 s
   slack setup/func/SS | 0.036307 ns (at least 0), dma_tag[3] to u_load.count_q[9]$_DFFE_PP_/D
   faults rel101_read_reloaded_in_reset | caught by bench:run/test=reset_core: BENCH FAIL ...
       read of THRESH acknowledged at 32529.23 ns while core_rst_n was low gave 000...
   faults request_gate_sense | caught by equiv:registers: 69 of 12646 registers' next states differ
   SIGNOFF PASS klt_tracker_rel101: 31 passed; not applicable: antenna, levels, record

Excerpts of ``rec201`` (``make record-rel201`` at ``80f1906``):

.. code-block:: text

   PASS  frozen       ...  note: placement: frozen.except allows 390 changes
   PASS  slack        120 of 120 items passed
   slack setup/func/SS | 0.01704 ns (at least 0), dma_valid to u_load.beat_q[190]$_DFFE_PP_/D
   slack hold/shift/FF | 0.01466 ns (at least 0), u_regs.hold_word_q[0]$_DFFE_PP_/QN to u_regs.core_rdata_q[0]$_DFFE_PP_/D
   faults rel201_read_reloaded_in_reset | caught by bench:run/test=reset_core: BENCH FAIL, after: 29503.227 ns
       FAIL read of THRESH acknowledged at 29501.23 ns while core_rst_n was lo...
   faults request_gate_sense | caught by equiv:registers: 71 of 12744 registers' next states differ
   PASS  faults       6 of 6 items passed, 782 s
   SIGNOFF PASS klt_tracker_rel201: 31 passed; not applicable: antenna, levels, record

The worst setup path of 2.0.1 is 2.0's own, from ``dma_valid`` into the load
controller, which the ECO does not touch. It reads +17.0 ps against 2.0's
+20.8 ps in ``rec20b``. The cause was not traced.

Excerpts of ``rec111b`` (``make record-rel111`` at ``3a1d7e3``, with
``SIGNOFF_JOBS=12``):

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 1339 s
   PASS  slack        120 of 120 items passed, 1350 s
   slack setup/func/SS | 0.033887 ns (at least 0), dma_tag[3] to u_load.count_q[9]$_DFFE_PP_/D
   faults rel111_read_reloaded_in_reset | caught by bench:run/test=reset_core: BENCH FAIL, after: 32531.227 ns
       FAIL read of THRESH acknowledged at 32529.23 ns while core_rs...
   faults request_gate_sense | caught by equiv:registers: 71 of 12740 registers' next states differ
   PASS  faults       6 of 6 items passed, 542 s
   SIGNOFF PASS klt_tracker_rel111: 31 passed; not applicable: antenna, levels, record

Own checks
----------

``make rel101-checks``, ``rel111-checks`` and ``rel201-checks`` ran in the
working tree on the layouts of the record runs (``7326d8e`` to
``80f1906``; the register port's memory test of 1.1.1 and 2.0.1 ran by its
own rule after ``80f1906`` added it to the checks). 1.1.1's ran again in
full at ``3a1d7e3`` on the layout with the slew repair, with the same
figures.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0.1
     - 1.1.1
     - 2.0.1
   * - proofs (``relXXX-proofs``)
     - pass
     - pass
     - pass
   * - scan shift, 16 chains
     - pass, 775 to 776
     - pass, 781 to 782
     - pass, 781 to 782
   * - four-state reset
     - pass
     - pass
     - pass
   * - TAP and BIST, IDCODE
     - pass, 0x4b7ac001
     - pass, 0x5b7ac001
     - pass, 0x6b7ac001
   * - memory test from the register port
     - (no such test in 1.0)
     - pass
     - pass
   * - timing models against the netlist (SS and FF)
     - 10 pass, at most 16.8 ps pessimistic
     - 10 pass, at most 16.8 ps pessimistic
     - 10 pass, at most 18.6 ps pessimistic
   * - hold buffers, share of cell area
     - 3.03%
     - 2.95%
     - 3.29%
   * - SLVT share of cells
     - 4.62%
     - 4.62%
     - 5.08%
   * - ``core_clk`` skew / mean insertion at SS
     - 18.6 / 270.0 ps
     - 18.6 / 270.7 ps
     - 16.9 / 282.0 ps
   * - M7 bands, abstract against 1.0's
     - clear, equal
     - clear, equal
     - clear, equal
   * - tracking: power, drop at the required offset
     - 100.8 mW, 1.44 / 1.46%
     - 101.0 mW, 1.44 / 1.46%
     - 112.9 mW, 1.60 / 1.60%
   * - BIST: power, drop at the required offset
     - 76.3 mW, 1.38 / 1.36%
     - 76.5 mW, 1.38 / 1.36%
     - 84.8 mW, 1.53 / 1.50%
   * - worst of 32 bump offsets
     - 2.85%, 5 over 2.4%
     - 2.85%, 5 over 2.4%
     - 3.13%, 6 over 2.4%
   * - own equivalence of the final netlist
     - no answer (813 s)
     - no answer (162 s)
     - no answer (806 s)

Every figure is its base release's, but for the hold-buffer share (1.0:
2.93%, 1.1: 2.88%, 2.0: 3.18%). The own equivalence run ends
``INCONCLUSIVE``: it finds no relation between the registers and asks for
the TAP reset to be named, as it did on 1.1.

What stays open
---------------

- The own equivalence runs above gave no answer. Guided by the stages of
  the base's and the mend's synthesis, 1.0.1's is proved (120 s) and
  1.1.1's and 2.0.1's still give no answer, rows of ``signoff/pending``
  that their own checks read (``steps1.rst``, ``pend1.rst``); there
  sign-off's ``rtl`` and ``equiv`` stand alone, as for 1.1, 2.2 and 2.3.
- The ECO replaces whole cones and their hold buffers, so it adds 372 to
  472 hold buffers where a hand-made change would need one gate. The stage
  keeps the start's slack, and the hold-buffer share rises by 0.07 to
  0.11 points.
- The mend relies on the minimum core reset, as 2.3's does.
- The mutant draw placed no mutant in the changed line; the base's port in
  sign-off's faults, which the bench fails, stands in.
- The runs with the release bars in a clean clone (``make release-rel101``
  and so on) did not run, nor did a whole ``make signoff`` of all nine
  releases from one checkout.
- The masks were not compared: every layer may differ, and a chip takes a
  mend as a new mask set.
