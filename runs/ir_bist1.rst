ir_bist1: static drop on the BIST workload
==========================================

The requirement holds each rail to 2.4% at the heavier of full-rate tracking
and all-macro BIST. Sign-off's ``ir`` judges tracking only, since its power
window is the workload's full-rate interval. ``make ir-bist`` adds the BIST
side on the routed layout of run ``full5``: a BIST run through the TAP on the
final netlist (``scripts/bist_activity_sim.py``) dumps the block's nets over
2,000 ``core_clk`` cycles inside the March C- run, and
``scripts/ir_bist.tcl`` reads that dump at the typical corner with the
extracted parasitics, adds the requirements' 4 mW to each 256x64 macro and
2.5 mW to each 256x32 macro (as sign-off adds them to the macros' own
views), and solves each rail fed at the same bump sites and with the same
layer resistances as sign-off.

The first try gave activity to only 39% of the pins. The simulator leaves
nets whose names begin with an underscore out of the dump unless told to
trace them, and most synthesized nets are named so. With those traced, the
dump covers every pin. The script now fails below 95%, and the 39% dump is
the bad input on which it was seen to fail.

::

    BIST workload, 1540676 to 3764676 in the dump, at 0.70 V, limit 2.40% a rail
    activity from the dump on 365185 of 365185 pins (100.0%)
    power 76.3 mW: cells and macro views 39.3 mW, macro figures added 37.0 mW
    VDD: 54 feed points, worst 16.38 mV (2.34%) at clkbuf_6_9__f_core_clk (20.5, 152.0)
    VSS: 67 feed points, worst 10.23 mV (1.46%) at u_template_s0.u_macro (101.8, 137.4)

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
     - Source
   * - Full-rate tracking
     - 100 mW
     - 2.39%
     - 1.70%
     - sign-off ``ir``, run ``full5``
   * - All-macro BIST
     - 76.3 mW
     - 2.34%
     - 1.46%
     - ``make ir-bist``, layout of ``full5``

Tracking is the heavier load on both rails, and both loads are within 2.4%.
The margin on VDD is small. The worst point of both is the north-west
corner beside lane 0's patch macros, the part of the core that lies
farthest from a VDD bump in the assumed alignment of the array. BIST puts
less power into the block but most of it into the macros, which stand
along the north edge, so its drop comes within 0.05 points of tracking's.

With ten times the macro figures (a scratch copy of the settings), the
script reported 13.78% on VDD and failed, as it must. The BIST run itself
was seen to fail with a stuck-at fault in the model of one macro.

Not covered: a BIST run with background 1 (the dump is of background 0
only), and the other bump alignments, which the floorplan IR run reports
but does not judge.
