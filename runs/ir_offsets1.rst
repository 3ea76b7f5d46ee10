ir_offsets1: the drop at every offset of the bump array
=======================================================

Run ``full5`` met the drop limit with 0.01 points to spare on VDD, at one
assumed offset of the chip's bump array, (25, 0) um from the core centre.
The chip's 50 um array can land on the block at any offset, so the drop was
computed at every offset on the routed layout of ``full5`` (rebuilt
unchanged from an empty build folder at commit ``697809a``, with the same DEF
and netlist). The array repeats at 100 um and swaps its rails at 50 um, so
offsets of 0 to 87.5 um in x and 0 to 37.5 um in y at 12.5 um steps cover
every case. ``make ir-bist`` and ``make ir-tracking`` feed the grid at the
strap crossings under each 16 um pad and take each workload's activity from
a simulation of the final netlist, with the specification's macro figures
added as sign-off adds them.

Cause
-----

The worst points lie at the SRAMs along the north edge and at the clock
buffers beside lane 0's banks, which draw most of the current. At (25, 0)
the nearest VDD site is 77 um from that corner, and at offsets of 37.5 um in
y the nearest row of sites lies about 40 um south of the SRAM row. Halving
each layer's resistance in turn on the BIST workload at (25, 0) showed where
the drop is made: 2.34% became 1.50% with M8, M9 and their vias halved,
1.85% with M8 alone, 1.90% with M9 alone, 2.06% with M5 and M6, 2.19% with
M1 to M4, 2.28% with M7 and 2.31% with the M6 to M8 vias. M8 and M9 carry
1.6 um straps on a 5.2 um pitch, 31% of each layer a rail, and the
technology allows at most 2 um, which would add only 2 points of either
layer. M7 gains little, since its straps are confined to the gaps between the
reserved bands.

Fix
---

The block requires the offset (50, 25) um from the core centre, which puts a
VDD site at (171.0, 105.5) um from the die's origin and a row of sites of
both rails at y = 155.5 um, over the SRAM row. The integration notes and the
abstract state it. Sign-off's feed points follow it (commit ``697809a``).

.. list-table::
   :header-rows: 1

   * - Drop, worst rail
     - Tracking, sign-off
     - Tracking, own run
     - BIST, own run
   * - At (25, 0), before
     - 2.39% VDD (``full5``)
     - 2.45% VDD
     - 2.34% VDD
   * - At (50, 25), after
     - 1.49% VDD, 1.54% VSS (``ir_required``)
     - 1.44% VDD, 1.46% VSS
     - 1.38% VDD, 1.36% VSS
   * - Margin to 2.4% at (50, 25)
     - 0.86 points
     - 0.94 points
     - 1.02 points
   * - Worst over the 32 offsets
     - not run
     - 2.85% VSS at (25, 37.5)
     - 2.71% VSS at (25, 37.5)

The sign-off figures at (50, 25) come from a run of sign-off's ``power`` and
``ir`` checks alone (``--only power,ir``) on that layout. The own runs read
0.05 to 0.1 points under sign-off at the same offset, and their power is
100.8 mW on tracking against sign-off's 100.3 mW.

.. list-table:: Tracking, VDD / VSS drop in %, by offset in x (columns) and y (rows) in um
   :header-rows: 1

   * - y, then x
     - 0
     - 12.5
     - 25
     - 37.5
     - 50
     - 62.5
     - 75
     - 87.5
   * - 0
     - 1.86 / 1.57
     - 2.14 / 1.53
     - 2.45 / 1.55
     - 1.73 / 1.62
     - 1.55 / 1.62
     - 1.57 / 1.96
     - 1.68 / 2.30
     - 1.55 / 1.70
   * - 12.5
     - 1.56 / 1.54
     - 1.76 / 1.52
     - 2.08 / 1.61
     - 1.53 / 1.59
     - 1.38 / 1.52
     - 1.43 / 1.82
     - 1.56 / 2.12
     - 1.49 / 1.66
   * - 25
     - 1.46 / 1.48
     - 1.59 / 1.50
     - 1.88 / 1.66
     - 1.54 / 1.56
     - **1.44 / 1.46**
     - 1.51 / 1.57
     - 1.71 / 1.77
     - 1.54 / 1.59
   * - 37.5
     - 1.79 / 2.13
     - 1.83 / 2.48
     - 2.00 / 2.85
     - 1.82 / 2.13
     - 2.17 / 1.98
     - 2.49 / 2.01
     - 2.79 / 2.01
     - 2.00 / 2.07

.. list-table:: BIST, VDD / VSS drop in %, by offset in x (columns) and y (rows) in um
   :header-rows: 1

   * - y, then x
     - 0
     - 12.5
     - 25
     - 37.5
     - 50
     - 62.5
     - 75
     - 87.5
   * - 0
     - 1.80 / 1.50
     - 2.05 / 1.44
     - 2.34 / 1.46
     - 1.64 / 1.50
     - 1.48 / 1.57
     - 1.48 / 1.88
     - 1.57 / 2.21
     - 1.48 / 1.63
   * - 12.5
     - 1.51 / 1.47
     - 1.69 / 1.42
     - 1.99 / 1.46
     - 1.46 / 1.47
     - 1.32 / 1.47
     - 1.34 / 1.74
     - 1.43 / 2.02
     - 1.33 / 1.59
   * - 25
     - 1.42 / 1.43
     - 1.53 / 1.42
     - 1.81 / 1.54
     - 1.48 / 1.44
     - **1.38 / 1.36**
     - 1.42 / 1.51
     - 1.57 / 1.70
     - 1.39 / 1.52
   * - 37.5
     - 1.70 / 2.04
     - 1.72 / 2.37
     - 1.85 / 2.71
     - 1.75 / 2.02
     - 2.09 / 1.88
     - 2.37 / 1.86
     - 2.66 / 1.86
     - 1.90 / 1.90

The drop stays within 2.4% at 27 of the 32 offsets on tracking and at 30 on
BIST. The five offsets over the limit have the array 37.5 um up in y, or
(25, 0). One step of 12.5 um from the required offset along either axis keeps
the drop at or under 2.17%, and the diagonal step to (62.5, 37.5) reaches
2.49% on tracking. The sweep does not resolve steps finer than 12.5 um.

Not checked: the drop between the sites of the sweep, the chip's own grid and
package, and dynamic drop. The macros' power is the estimate of their
typical views plus the specification's figures.
