mutants1: survivors and the tests that answered them
====================================================

The first mutant check caught 25 of 30 mutants over all modules and 13 of 20
in control logic, below the bars of 26 and 14. The survivors that a test
from the specification could reach were:

- the BIST comparators of ``u_patch_l1_b0`` and ``u_patch_l1_b3`` and the
  capture of one macro's pass bit, since the bench injected a fault in one
  macro only;
- the ITER_LIMIT write enable, visible only as a wrong value after a core
  reset alone;
- the saturation of a parameter increment, which no tracked feature reaches;
- the warp generator's busy output, seen through STALL_MAX.

The testbench now runs BIST with a fault in each of the ten macros in turn,
reads every core register back after a core reset, and adds a feature whose
increment saturates (commit ``0132f21``). The next check caught 28 of 30 and
17 of 20.

Remaining survivors, each also tried by hand with no run failing:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test reaches it
   * - ``u_warp.row_x[23]`` stuck at 1
     - adds 128 pixels to the row step; the lanes read only bits 20:8
   * - ``u_regs.u_reg_up_sync`` stage 2 stuck at 1
     - differs only where a register reset cuts an access, whose outcome the
       specification leaves open
   * - ``u_accum.sum_valid`` stuck at 1
     - an invalid lane sum is zero, so the enable saves power only
   * - ``u_solver.u_sequencer.scale_ready`` stuck at 1
     - the fixed schedule never reaches the interlock
   * - ``!pick_factor`` in ``pick_solve``
     - substitution starts only after factorization ends
