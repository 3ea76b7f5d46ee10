Integration notes
=================

``klt_tracker`` is handed to chip integration as one hardened block. This
note lists what the block needs from the chip and what it delivers.

RTL freeze
----------

The RTL is frozen at the commit that declares it in this section. The
outline below is the one that 52% utilization (cells, taps and macros over
the core) gives at 1.5:1. The floorplan sizes the core from the synthesized
area and the growth measured on the routed layout of run ``full3``: 5.2% of
the scan netlist's cell area for repair and the clock trees, and 365 um2 of
hold buffers. Run ``full5`` is made on this outline.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - Core
     - 237.708
     - 156.600
   * - Die
     - 242.028
     - 160.920

The outline of runs ``full2`` to ``full3``, 240.03 x 158.76 um, was sized
with a budget of 10% and 250 um2 and ended at 50.8%. It was replaced for
that reason, with the RTL unchanged.

From freeze on, coverage runs in CI and every RTL change needs a reason from
a report, a review finding or a failing test.

Views
-----

``make backend`` writes, under ``build/flow/``: the GDS (``final.gds``, cells
kept as instances, merged with the platform's layer map), the DEF and
database, the netlist without fill and taps (``final.v``), the extracted
parasitics (``final.spef``), the abstract (``klt_tracker.lef``), and one
Liberty view per corner (``klt_tracker_slow.lib``, ``_typical``, ``_fast``),
each written in a session with that corner alone and from constraints
without the driving cell, so that the fast view keeps the fast
clock-to-output. The constraints are the five SDC files in
``constraints/``, one per mode. The scan chain description is
``build/flow/scan_chains.txt``, and the TAP instruction table is in the
interface document.

Supply
------

VDD and VSS are fed from the chip's bumps: one 50 um array with the two rails
on alternate sites, six sites a rail over the block, landing on the block's
M9 straps under 16 um pads. The feed points that sign-off uses stand in
``signoff/klt_tracker.power.toml``; the array's alignment to the block is
assumed there and must be confirmed by the chip. The block's own static drop
limit is 2.4% a rail at its measured power, which leaves the rest of the 3%
budget to the chip's grid above it.

Routing above the block
-----------------------

The block routes signals on M2 to M7 and keeps ten north-south bands of M7,
8 um wide on a 24 um pitch, free of its own wires and straps for the chip's
buses. M8 and M9 carry the block's supply straps only.

Clocks and resets
-----------------

``core_clk`` (1.111 ns), ``reg_clk`` (4.0 ns) and ``tck`` (20 ns) are
mutually asynchronous. Each has its own active-low reset, at least 16
``core_clk``, 8 ``reg_clk`` and 2 ``tck`` cycles long with the clocks
running. After a core reset software must write ``CTRL.restart`` before the
block accepts descriptors. In shift mode ``core_clk`` and ``reg_clk`` run at
10 ns in phase from the tester.

Test
----

``test_mode`` is 1 for scan shift and capture and 0 otherwise. The sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high; SDFH
scan flops have only an inverting output, so the description file gives each
chain's inversion. BIST is started and read through the TAP only.
