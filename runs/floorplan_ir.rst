Floorplan IR run: M8 and M9 strap pitch
=======================================

Before placement the grid was fed at the bump sites alone (one 50 um array,
VDD and VSS on alternate sites, six sites a rail, points on the strap
crossings under each 16 um pad) with the macro powers alone: 4 mW for each
``fakeram_256x64`` and 2.5 mW for each ``fakeram7_256x32``. The limit is
2.4% a rail.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps (1.6 um)
     - VDD
     - VSS
   * - 16 um pitch
     - 3.58%
     - 2.67%
   * - 8 um pitch
     - 1.77%
     - 1.39%
   * - 5.2 um pitch (kept)
     - 1.22%
     - 0.86%

The worst point on VDD sits over the north-west corner of lane 0
(``u_patch_l0_b0``), the farthest macro from a VDD site. The clusters did not
need spreading. OpenROAD's own solver with Liberty loaded read 25 to 50
times more drop on the same grid, so the run feeds the grid as the sign-off
command does: sources as pins and sheet resistances set on the layers.
Offsets of the bump array by half a pitch gave at most 1.54% and are
reported but not judged; the array's alignment is for chip integration to
confirm. The figure rests on the macros' stated powers and the typical
views, so it is an estimate.
