full5: the 52% core, signed off
===============================

full3 met every check but left utilization at 50.8% against the required
52%. Its floorplan had budgeted 10% growth over the scan netlist and 250 um2
of hold buffers, while the routed layout added 5.2% and 365 um2. full5 sizes
the core with those measured figures (commit ``e2ff621``): 237.7 x 156.6 um
in place of 240.0 x 158.8 um, with the RTL, the grid and every other
setting unchanged. The sign-off feed points follow the new core centre.

The layout was built from a clean build folder (``make backend
own-checks``) and judged by one whole run at ``-j 8`` with ``--record``, in 77
minutes beside the BIST simulations. An earlier whole run on the old core, started on this
machine to write the record, was stopped unfinished once the new core was
chosen. It decided nothing.

::

    PASS  slack        120 of 120 items passed, 2300 s
    PASS  ir           2 of 2 items passed, 2700 s
    PASS  routing      5 of 5 items passed, 3140 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS klt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - full5
   * - Utilization (cells, taps and macros over the core)
     - 50.8%
     - 52.0%
   * - Core and die
     - 38,107 and 39,849 um2
     - 37,225 and 38,947 um2
   * - Setup slack, worst over modes and corners
     - +33.6 ps
     - +32.9 ps
   * - Hold slack, worst over modes and corners
     - +12.5 ps
     - +11.0 ps (shift, FF)
   * - Hold buffers (own script)
     - 4,593, 2.83%
     - 4,709, 2.93%
   * - Cell area (no fill or taps)
     - 12,907 um2
     - 12,903 um2
   * - Wire length
     - 584,500 um
     - 567,900 um
   * - Power at the typical corner, full-rate window
     - 100.3 mW
     - 100.3 mW
   * - Static drop, VDD and VSS
     - 2.04%
     - 2.39% and 1.70%
   * - Clock-pin slew, port skew
     - 24.5 and 11.5 ps
     - 21.5 and 12.2 ps

The drop on VDD rose by 0.35 points and now sits 0.01 points under the
limit. Its worst point is a leaf clock buffer at (20.5, 152.0), in the
north-west corner beside lane 0's patch macros, with the cells around it
within 0.02 mV, so the drop is that of the whole grid between the corner
and the nearest VDD bump and not a local rail. That corner is the farthest
part of the core from a VDD site in the judged alignment of the bump array.
The limit holds, but with no room for a heavier macro figure. A wider
M8 and M9 mesh was tried at the floorplan and stopped at the power grid
stage: the technology allows at most 2 um on those layers, and 2 um straps
on a 6 um pitch would give each rail 33% of the layer against 31% now, so
the grid was left as it is. The
project's own run on the BIST workload, on this layout, is in
``ir_bist1.rst``.

Not checked by this run: faults (the configuration lists none), levels (the
block has no hardened sub-blocks), and antennas (the kit has no antenna
rules). The ``rtl`` check notes that 2,177 of 38,790 compare points rest on
random simulation rather than proof; the project's own equivalence check of
the routed netlist is the proof.
