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

Hand-off folder
---------------

``make handoff`` builds the views for chip integration into
``build/handoff/`` from the routed layout, and ``manifest.json`` there names
each file with its mode, corner and hash, the commit, and the hash of the
routed DEF it comes from. The abstract, the timing models, the hand-off
constraints and the chain description are also committed in ``views/``, and
sign-off holds them equal to a fresh build. After a new layout,
``make views-commit`` renews ``views/`` from the folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``klt_tracker.gds``
     - the backend's GDS merge, copied
   * - Abstract
     - ``klt_tracker.lef``
     - the routed abstract, with new obstructions and the bump sites
   * - Netlist without fill and taps
     - ``klt_tracker.v``
     - the backend's finishing stage, copied
   * - Parasitics
     - ``klt_tracker.spef``
     - one extraction, which serves SS and FF alike (one set of RC rules)
   * - Timing models
     - ``klt_tracker_MODE_ss.lib``, ``_ff.lib``, ``klt_tracker_func_tt.lib``
     - one session for each mode and corner, from that mode's constraints
   * - Hand-off constraints
     - ``klt_tracker_MODE.sdc``
     - the mode's constraints as traced in the SS and FF model sessions
   * - Scan chains
     - ``scan_chains.txt``
     - the chain report on the routed layout

The abstract keeps the routed pins and has the M9 supply straps as VDD and
VSS pins. M1 to M8 are closed over the die, except M7 and V7, which stay open
over the ten reserved bands. The property ``bump_sites`` lists each bump site
that feeds the block (net, centre x and y from the block's origin), as the
floorplan places the array with the current alignment.

Each timing model is written with clocks propagated on the extracted layout,
without the driving cell of the constraints, so that it counts from the
block's ports. The models are nominal: the writer derates the setup and hold
arcs but not the clock-to-output arcs, so the derates of sign-off (5% early
and late, 10% on the memory macros) are left to the chip. Test arcs stand in
the modes that time them (scan chains and 10 ns shift clocks in shift).

The hand-off constraints source nothing. A port budget is given from the
clock port: the block's budget plus the arrival at the reference register
that sign-off's helper picks, at SS for ``-max`` and at FF for ``-min``.
Timed at SS, the ``-min`` budgets are therefore tighter than sign-off's, and
at FF the ``-max`` ones. The one case analysis on a pin inside the block
(``bist``) applies only where the netlist is read.

Model check
-----------

``make check-timing-models`` times the routed netlist with its SPEF and each
model at the same corner, under the same hand-off constraints, and compares
the setup and hold slack at every input and the clock-to-output slack at
every output. A model may read up to 2 ps optimistic, which covers the
interpolation in its tables, and up to 30 ps pessimistic, the sign-off bound
on the spread of the port registers' clock arrivals. A model keeps one arc a
port and clock edge and so pairs the fastest path of a port with its latest
register, which is where the pessimism comes from. Bounds set with
``-ignore_clock_latency`` (the resets, ``scan_in`` at speed) are listed apart
and not compared: a model counts the clock latency into them, and reads them
up to that latency (about 230 ps at SS) looser than the netlist.

On the layout of run ``full5``, every model passed: the most optimistic
figure was +0.65 ps (a clock-to-output at SS) and the most pessimistic
-17.73 ps (an input hold at SS), and clock-to-output agreed within 1 ps at
both corners.
