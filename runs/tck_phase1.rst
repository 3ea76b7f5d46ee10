tck_phase1: a core reset at a BIST run's end against the phase of tck
======================================================================

Releases 1.0 and 1.1 pass the locked bench's run ``test=bist_resets`` at
1.111 ns, and release 1.1 fails it at 1.000 ns (*Release 2.0 at 1 GHz:
layouts and sign-off*, section "Bench at 1.000 ns"). The run asserts the
core reset at the pin four cycles before the end of a run armed at the TAP,
as the bench counts them, which falls in the run's last cycle. The reset reaches the BIST at the fifth rising
edge of ``core_clk`` after the pin falls, so the run ends first and its
``done`` stands for up to four cycles, 4.4 ns at 1.111 ns. The TAP's
synchronizer samples ``done`` on rising edges of ``tck`` every 20 ns, and it
copies the run when one of them falls within the pulse. Whether one does
depends on the phase of ``tck`` against the run's end, which the period of
``core_clk`` moves. At 1.111 ns the bench's nearest ``tck`` rise comes 2 to
3 ns before ``done`` rises.

Run ``tck_phase1`` measured this on the RTL at 1.111 ns, at commit
``5387eda`` with the new bench ``tests/tck_phase/tck_phase_tb.sv``, the
script ``scripts/tck_phase_sim.py`` and the make target ``eco1-tck-phase``,
none of them committed at the time. The RTL, patches, bench, models and
design file that it reads were those of the commit. The command was::

  make eco1-tck-phase TCK_PHASE_DIR=build/f4_phase SIM_CMD=...

where ``SIM_CMD`` was the simulator's command of ``tools/tools.mk`` with its
own options for three simulation and three build threads, so that no run
took more than four threads. It took 1 minute 31 seconds.

What was run
------------

Each design copy is made as ``mk/eco1.mk`` makes release 1.1's, from
``rtl/`` and ``tb/`` with ``eco/rtl.patch`` and ``eco/tb.patch`` applied,
and release 1.0's from ``rtl/`` alone. The contrast is release 1.1 with
``release2/tap_done.patch`` applied after the ECO patch, which is release
2.0's delayed ``done`` without 2.0's load decode patch and period.

The bench drives the block with ``tb/tap_master.sv`` and
``tb/register_master.sv``, read as they are, and plants one stuck bit
(macro 2, address 0x47) so that every run has a result of its own. Each
trial arms a run, stretches one low phase of ``tck`` while the TAP waits in
Run-Test/Idle so that its rises fall at a set phase after the run's end,
asserts the core reset at an offset from the end and reads BIST_STATUS. A
status equal to the run's result counts as a copy, 0 as no copy, and any
other status fails the run. Offsets are counted as in the locked bench. At
offset k the pin falls in the cycle before edge E + k + 2, where E is the
first rising edge of ``core_clk`` with ``dma_ready`` high again, and the
run ends at edge E - 2, so a reset falls before the end up to offset -4.
The phase is the time from edge E to a rise of ``tck``, in steps of 0.5 ns
over the 20 ns period. Every sweep covers offsets -12 to 12 at 40 phases,
1,000 trials.

The locked bench's own run is shown in a scratch copy made at run time from
release 1.1's patched bench. Its ``tck`` generator stretches one low phase
by ``+tck_step_ns`` each time a run starts, and is otherwise the bench as
locked, so step 0 is the locked bench. Steps 0 to 19 ns were run.

Results
-------

The script's summary lines::

  release 1.0, runs armed from the TAP, core_clk 1.111 ns, tck 20 ns at 40 phases
    abandoned at every phase up to offset -8; phase-dependent at -7 to 9; copied at every phase from 10
  TCK PHASE PASS: release 1.0, --expect window
  release 1.1, runs armed from the TAP, core_clk 1.111 ns, tck 20 ns at 40 phases
    abandoned at every phase up to offset -8; phase-dependent at -7 to 9; copied at every phase from 10
    Verilator: the same 1000 outcomes
    locked bench, test=bist_resets, tck stepped at each run's start by 0 to 19 ns
      step  0 ns: BENCH PASS
      step  3 ns: 35700.237 ns FAIL core reset -4 cycles after the end of a TAP run: the abandoned run was copied
  TCK PHASE PASS: release 1.1, --expect window
  release 1.1, runs armed from the register port, core_clk 1.111 ns, tck 20 ns at 40 phases
    abandoned at every phase up to offset -8; phase-dependent at -7 to 9; copied at every phase from 10
  TCK PHASE PASS: release 1.1, --expect window
  release 1.1 with tap_done.patch, runs armed from the TAP, core_clk 1.111 ns, tck 20 ns at 40 phases
    abandoned at every phase up to offset -4; phase-dependent at -3 to 12; copied at every phase from none
  TCK PHASE PASS: release 1.1 with tap_done.patch, --expect never

Releases 1.0 and 1.1 gave the same outcome in every trial, for TAP and
register runs alike, and every copy held the run's result. A run is
abandoned at every phase when the reset falls more than four cycles before
its end, and from there to the end the copy depends on the phase. The
interface (*klt_tracker interface*, section "Where requests meet") now
states this for releases 1.0 and 1.1. Its rows for release 2.0 are
unchanged.

.. list-table::
   :header-rows: 1

   * - Offset
     - Pin falls, cycles before the run's end
     - 1.0 and 1.1: phases copied of 40 (ns)
     - 1.1 with the delayed ``done``: phases copied of 40 (ns)
   * - -9 and earlier
     - 5.5 or more
     - 0
     - 0
   * - -8
     - 4.5
     - 0
     - 0
   * - -7
     - 3.5
     - 2 (18 to 18.5)
     - 0
   * - -6
     - 2.5
     - 5 (18 to 0)
     - 0
   * - -5
     - 1.5
     - 7 (18 to 1)
     - 0
   * - -4
     - 0.5
     - 9 (18 to 2)
     - 0
   * - -3
     - 0.5 after
     - 11 (18 to 3)
     - 2 (2.5 to 3)
   * - 0
     - 3.5 after
     - 18 (18 to 6.5)
     - 9 (2.5 to 6.5)
   * - 9
     - 12.5 after
     - 38 (18 to 16.5)
     - 29 (2.5 to 16.5)
   * - 10 to 12
     - 13.5 to 15.5 after
     - 40
     - 31 to 35

The locked bench's ``test=bist_resets`` at 1.111 ns:

.. list-table::
   :header-rows: 1

   * - Design
     - Steps of ``tck`` that pass
     - Steps that fail
   * - Release 1.1
     - 0 to 2 and 8 to 19 ns
     - 3 to 7 ns, each with the line above at offset -4
   * - Release 1.1 with the delayed ``done``
     - 0 to 19 ns
     - none

With the delayed ``done`` no reset that falls before the run's end is
copied at any phase, and the pulse that a later reset leaves is four
cycles shorter, as the interface's row for release 2.0 gives. No RTL of
release 1.0 or 1.1 was changed.

The check failing
-----------------

The script holds releases 1.0 and 1.1 to ``--expect window`` (no copy up to
offset -8, a copy at some phases only from -7 to -4) and the delayed
``done`` to ``--expect never`` (no copy up to offset -4). Swapping the two
expectations fails both, with the make target's settings and
``--expect window`` on the delayed ``done`` (work folder
``build/f4_phase/bad_tap_done``, with ``--bench-steps 20``) and
``--expect never`` on release 1.1 (``build/f4_phase/bad_release11``)::

  offset -7 does not depend on tck's phase
  no step of tck made the bench copy an abandoned run
  TCK PHASE FAIL: release 1.1 with tap_done.patch does not behave as --expect window says

  offset -4 was copied at some phase, though the reset falls before the run's end
  TCK PHASE FAIL: release 1.1 does not behave as --expect never says

A simulator that cannot be started, or a sweep without ``BENCH PASS``,
fails as well (``the sweep did not pass``).

Not run
-------

Only the RTL was simulated, not the netlists, and only at 1.111 ns. Release
2.0's own design copy (with the load decode patch, at 1.000 ns) was not
run. Verilator ran only release 1.1's sweep of TAP runs, and the scratch
copy of the locked bench ran only in the simulator, with seed 1. The phase
grid is 0.5 ns: at offset 10 the pulse is 18 cycles, 19.998 ns, so a rise
of ``tck`` can still miss it within 2 ps, which the grid does not resolve.
The simulation has no metastability, so the outcome at a rise that meets
an edge of the pulse is not judged. Sign-off was not run.
