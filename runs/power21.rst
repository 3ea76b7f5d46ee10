Release 2.1: power of the 1 GHz part
====================================

Release 2.0 draws 112.3 mW on full-rate tracking at TT (sign-off's
``power`` check, run ``rec20b``). Release 2.1 is the same part with that
power recovered where no cycle of behaviour changes, and its final layout,
ghz21d, draws 101.4 mW in the record run ``rec21``. This record holds the
breakdown that the changes are chosen from, each candidate layout's
power against it, and the sign-off power of the final layout.

Breakdown of release 2.0
------------------------

``scripts/power_breakdown.py`` reads the per-instance table and the pin
activity that sign-off's power check wrote in run ``rec20b`` (layout
``ghz5``, commit ``c7c5085``), with ghz5's final netlist. Each cell that the
layout flow added (hold, repair and port buffers) is counted in the unit
of the first named cell that its output reaches. A register is idle when
none of its outputs toggles in the power window (45,714 to 48,714 ns of
the workload), so its clock-pin power buys nothing. Power in mW::

  make rel21-power-table POWER_RUN=build/rec20b_out POWER_NETLIST=build/rel2/flow/final.v

  power in mW at the power check's corner and window; idle registers (their clock pins) do not toggle in it
  unit                 clock tree    clock gates idle registers      registers          logic   hold buffers    macro views        leakage     total  registers   idle
  u_lane1                   0.000          0.000          0.143          3.610          5.653          0.067          0.000          0.012     9.485       1950    117
  u_lane0                   0.000          0.000          0.137          3.562          5.558          0.059          0.000          0.011     9.328       1962    112
  u_accum                   0.000          0.002          0.147          4.622          3.752          0.340          0.000          0.009     8.873       3978    444
  (clock tree)              6.359          0.000          0.000          0.000          0.000          0.000          0.000          0.004     6.363          0      0
  u_solver                  0.000          0.024          0.121          1.888          3.579          0.014          0.000          0.016     5.642       2609    171
  u_patch_l1_b3             0.000          0.000          0.004          0.000          0.038          0.000          2.707          0.129     2.877          3      3
  u_patch_l1_b0             0.000          0.000          0.004          0.000          0.036          0.000          2.709          0.129     2.877          3      3
  u_patch_l0_b0             0.000          0.000          0.004          0.000          0.036          0.000          2.707          0.129     2.875          3      3
  u_patch_l1_b1             0.000          0.000          0.004          0.000          0.036          0.000          2.705          0.129     2.874          3      3
  u_patch_l1_b2             0.000          0.000          0.004          0.000          0.030          0.000          2.710          0.129     2.872          3      3
  u_patch_l0_b1             0.000          0.000          0.004          0.000          0.032          0.000          2.707          0.129     2.872          3      3
  u_patch_l0_b2             0.000          0.000          0.004          0.000          0.030          0.000          2.707          0.129     2.870          3      3
  u_patch_l0_b3             0.000          0.000          0.004          0.000          0.028          0.000          2.708          0.129     2.869          3      3
  u_template_s1             0.000          0.000          0.004          0.000          0.021          0.000          2.693          0.129     2.847          3      3
  u_template_s0             0.000          0.000          0.004          0.000          0.021          0.000          2.692          0.129     2.846          3      3
  u_control                 0.000          0.000          0.892          0.261          0.013          0.001          0.000          0.007     1.174        950    728
  u_warp                    0.000          0.000          0.074          0.386          0.227          0.004          0.000          0.001     0.692        322     61
  u_load                    0.000          0.000          0.362          0.000          0.002          0.000          0.000          0.003     0.367        297    297
  u_bist                    0.000          0.000          0.294          0.000          0.000          0.000          0.000          0.000     0.294        241    241
  u_regs                    0.000          0.000          0.109          0.016          0.008          0.000          0.000          0.000     0.134        161    140
  (top)                     0.000          0.000          0.000          0.000          0.073          0.004          0.000          0.001     0.078          0      0
  u_tap                     0.000          0.000          0.015          0.000          0.001          0.000          0.000          0.000     0.016        236    236
  u_core_reset              0.000          0.000          0.005          0.000          0.000          0.000          0.000          0.000     0.005          4      4
  u_reg_reset               0.000          0.000          0.001          0.000          0.000          0.000          0.000          0.000     0.001          4      4
  u_tck_reset               0.000          0.000          0.000          0.000          0.000          0.000          0.000          0.000     0.000          2      2
  total                     6.359          0.026          2.338         14.346         19.175          0.489         27.045          1.354    71.133      12746   2587
  cells, tree and macro views 71.13 mW; assumed macro figures 41.20 mW; sum 112.33 mW

The rows that the changes of release 2.1 act on:

.. list-table::
   :header-rows: 1

   * - Row
     - 2.0
     - What is known
     - Lever
   * - Macro views
     - 27.05 mW
     - Each macro view charges 1.345 pJ on each clock edge, enabled or not
       (2.70 mW a macro). In the window each patch bank's chip enable is
       high 73% of the time and each template macro's 45% and 51%.
     - A clock gate in each SRAM wrapper, opened by the wrapper's own chip
       enable, which already includes the BIST's accesses. Expected: 27% of
       2.70 mW for each patch bank (5.8 mW for eight) and about half of
       2.70 mW for each template macro (2.8 mW for the pair).
   * - Idle registers
     - 2.34 mW, 2,587 registers
     - ``u_control`` 728 of 950 idle (0.89 mW), ``u_load`` all 297 (0.36),
       ``u_bist`` all 241 (0.29), ``u_regs`` 140 of 161 (0.11), and a few
       in the datapath units, whose registers mostly toggle
     - Clock gates on the idle groups of the four control units. Expected:
       up to 1.65 mW of clock pins, less the gates' own power, plus the
       tree's leaves that no longer toggle.
   * - Clock tree
     - 6.36 mW
     - 906 leaf buffers and 158 upper buffers on ``core_clk``
     - Leaves behind a closed gate stop toggling.
   * - Hold buffers
     - 0.49 mW
     - 5,209 buffers, mostly in front of the accumulator
     - Too small to act on.
   * - Leakage
     - 1.35 mW
     - 5.1% SLVT cells
     - Held at 2.0's figures by the same Vt plan.

The 41.2 mW of assumed macro figures that sign-off adds are not in the
table, and no change of the design moves them.

Candidate layouts
-----------------

Each candidate layout of release 2.1 is judged by sign-off's ``power``
check alone (``--only power``) and the table above from its per-instance
figures (``make rel21-power``, which runs both). Layout ghz21a, the first of
release 2.1 (``runs/ghz21.rst``), read 102.79 mW in run
``rel21_power_try1``, against the goal of 108.0 mW. By the table:

.. list-table::
   :header-rows: 1

   * - Row
     - 2.0, ``rec20b`` (mW)
     - ghz21a, ``rel21_power_try1`` (mW)
     - Change (mW)
   * - Macro views
     - 27.05
     - 18.18
     - -8.87
   * - ``u_control``
     - 1.17
     - 0.09
     - -1.08
   * - ``u_load``
     - 0.37
     - 0.007
     - -0.36
   * - ``u_bist``
     - 0.29
     - 0.007
     - -0.28
   * - ``u_regs``
     - 0.13
     - 0.04
     - -0.09
   * - ``u_warp``
     - 0.69
     - 0.47
     - -0.22
   * - Clock tree
     - 6.36
     - 6.36
     - 0
   * - Logic, all units
     - 19.18
     - 20.18
     - +1.00
   * - Total, with the assumed macro figures
     - 112.33
     - 102.83
     - -9.50

A unit's row is its total over every kind, and the logic row is that column
over all units, so the rows overlap and do not add up to the total. The
table's total reads 0.04 mW above sign-off's figure of the same run.

The macro clock gates saved 8.87 mW of the macro views, against the 8.6 mW
expected from the chip enables' shares. The four control units that were
idle in the window fell from 1.96 to 0.14 mW, more than the 1.65 mW that
their idle clock pins drew in release 2.0. The warp generator saved
0.22 mW on its parameter and row registers. The clock tree's row did not
move, and the logic rose by 1.00 mW, for a cause that was not traced.

Sign-off's ``power`` did not run on layouts ghz21b and ghz21c. It ran on
ghz21d alone (run ``rel21_power_d``) and in the record run ``rec21``, as
the next section gives.

Sign-off
--------

Layout ghz21d is release 2.1's final layout. Sign-off's ``power`` check
alone read 101.37 mW on full-rate tracking at TT (run ``rel21_power_d``).
The record run ``rec21`` (``make record-rel21`` at commit ``7038bfa``,
SIGNOFF PASS, figures committed in ``9d53bc5``) read the same 101.4 mW on
that layout, of which the clock draws 6.1 mW, the macros 60.6 mW and
leakage 1.33 mW. The goal of 108.0 mW is met by 6.6 mW, and 10.9 mW of
release 2.0's 112.3 mW are recovered.
The release run ``rel21e`` (``make release-rel21`` in a clean clone of
``9d53bc5`` with an empty build folder) rebuilt the layout equal to ghz21d
and ended in SIGNOFF PASS with the release bars: 31 passed, nothing
pending, the four planted faults caught and every figure of ``rec21`` met
again (``runs/ghz21.rst``, section "Release run, rel21e").

The table by unit and kind of run ``rel21_power_d``, with ghz21d's final
netlist, ends::

  make rel21-power-table POWER_RUN=build/signoff/rel21_power_d

  total                     5.942          0.153          0.833         13.893         19.363          0.513         18.180          1.331    60.209      12891   2731
  cells, tree and macro views 60.21 mW; assumed macro figures 41.20 mW; sum 101.41 mW

By kind, against release 2.0 (run ``rec20b``):

.. list-table::
   :header-rows: 1

   * - Row
     - 2.0, ``rec20b`` (mW)
     - ghz21d, ``rel21_power_d`` (mW)
     - Change (mW)
   * - Clock tree
     - 6.36
     - 5.94
     - -0.42
   * - Clock gates
     - 0.026
     - 0.153
     - +0.13
   * - Idle registers
     - 2.34
     - 0.83
     - -1.51
   * - Registers
     - 14.35
     - 13.89
     - -0.45
   * - Logic
     - 19.18
     - 19.36
     - +0.19
   * - Hold buffers
     - 0.49
     - 0.51
     - +0.02
   * - Macro views
     - 27.05
     - 18.18
     - -8.87
   * - Leakage
     - 1.35
     - 1.33
     - -0.02
   * - Cells, tree and macro views
     - 71.13
     - 60.21
     - -10.92
   * - Total, with the assumed macro figures
     - 112.33
     - 101.41
     - -10.92

The eight kinds add up to the row of cells, tree and macro views. The total
reads 0.04 mW above sign-off's figure of the same run.

The macro clock gates saved 8.87 mW of the macro views, as on ghz21a. Each
patch bank now draws 1.90 to 1.99 mW in its view and the two template
macros 1.38 and 1.22 mW, where each drew about 2.70 mW in release 2.0. The
register gates took 1.51 mW off the idle registers. Of the 0.83 mW left,
0.55 mW are in the lanes, the accumulator and the solver, which have no new
gates, and 0.175 mW in the 144 spare flops (row ``(top)``), whose clock
pins are on ``core_clk``. The toggling registers fell by 0.45 mW, mostly
in the control unit (0.23 mW) and the warp generator (0.17 mW). The new
gates draw 0.13 mW, of which the ten macro gates take 0.12 mW. The clock
tree fell by 0.42 mW, where ghz21a's did not move, and the logic rose by
0.19 mW, against 1.00 mW on ghz21a. Neither change was traced. The leakage
row is mostly the macros' 0.129 mW each, and the cells' part fell from
59.0 to 38.7 uW (leakage report of run ``r21c``).

The own drop runs of run ``r21c`` read 102.0 mW on full-rate tracking and
82.5 mW on all-macro BIST, under release 2.0's 84.8 mW.
