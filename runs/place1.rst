place1, route1 and place2: the lane multiplier fanout
====================================================

place1 placed the first full netlist (75,823 cells, 12,504 registers,
17,147 um2 with macros) on the designed floorplan. Setup at SS missed by
86.1 ps, TNS -480.7 ps, on core_clk only, in five paths of the two sample
lanes::

    -86.1 u_lane1.s8_gx_gx[22]  -> u_lane1.h01[28]
    -84.8 u_lane1.s8_gx_gx[22]  -> u_lane1.h01[29]
    -45.1 u_lane1.s8_gx_gy[22]  -> u_lane1.h04[29]
    -28.9 u_lane1.s8_gx_gy[22]  -> u_lane1.h04[28]
    -27.6 u_lane1.s5_fy[3]      -> u_lane1.u_gradient_y.value[9]

Each base product register (``Gx*Gx``, ``Gx*Gy``, ``Gy*Gy``) fed six to
seven weighted multipliers, about 34 loads a bit behind a buffer tree, ahead
of a 23 x 8 bit signed multiply. Global routing showed 15.3% usage and no
overflow, so the miss was the logic, not the floorplan.

Fix: the squares and ``Gx*Gy`` get a second register copy for the signed
weights (``u*v``, ``v``), so no base register drives more than four
multipliers (commit ``e800cc5``).

route1 took place1 through the back end before that fix: clock trees and
repair at the slow and fast corners brought setup to +22.9 ps and hold to
+8.6 ps after routing, with 3,708 hold buffers and no routing violation.

place2, on the fixed RTL (76,530 cells, 12,646 registers), missed by 11.7 ps
before any timing repair (TNS -34.7 ps), inside the 5% of the period that
placement may miss by.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - place1
     - -86.1
     - -480.7
     - +21.2
   * - place2
     - -11.7
     - -34.7
     - +19.9
