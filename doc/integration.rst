Integration notes
=================

``klt_tracker`` is handed to chip integration as one hardened block of
242.028 x 160.920 um on ASAP7. It has three asynchronous clocks, is fed from
the chip's bump array on its own M9 straps, and leaves ten bands of M7 open
for the chip's buses. This note gives what the block needs from the chip and
what it delivers. The figures come from release run ``release1`` (commit
``1018a94``) unless another run is named.

RTL freeze
----------

The RTL is frozen at the commit that declares it in this section. The
outline below is the one that 52% utilization (cells, taps and macros over
the core) gives at 1.5:1. The floorplan sizes the core from the synthesized
area and the growth measured on the routed layout of run ``full3``: 5.2% of
the scan netlist's cell area for repair and the clock trees, and 365 um2 of
hold buffers. The die area is a limit of the specification from freeze on.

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
   * - TAP instructions
     - ``tap_instructions.rst``
     - generated from the RTL and held to the interface specification;
       the netlist's TAP is simulated against it

The abstract keeps the routed pins and has the M9 supply straps as VDD and
VSS pins. M1 to M8 are closed over the die, except M7 and V7, which stay open
over the ten reserved bands. The property ``bump_sites`` lists each bump site
that feeds the block (net, centre x and y from the block's origin), as the
floorplan places the array with the current alignment.

Each timing model is written with clocks propagated on the extracted layout,
without the driving cell of the constraints, so that it counts from the
block's ports. The models of release 1.0 are nominal in every arc, so the derates of
sign-off (5% early and late, 10% on the memory macros) are left to the chip;
release 1.1 changes that (see Release 1.1). Test arcs stand in
the modes that time them (scan chains and 10 ns shift clocks in shift).

The hand-off constraints source nothing. A port budget is given from the
clock port: the block's budget plus the arrival at the reference register
that sign-off's helper picks, at SS for ``-max`` and at FF for ``-min``.
Timed at SS, the ``-min`` budgets are therefore tighter than sign-off's, and
at FF the ``-max`` ones. The one case analysis on a pin inside the block
(``bist``) applies only where the netlist is read.

Model check
~~~~~~~~~~~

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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, at speed
     - Period, scan shift
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - 100 ps, 8 ps
   * - ``tck``
     - 20 ns
     - 20 ns
     - 500 ps, 8 ps

The three clocks are mutually asynchronous in functional use. In shift mode
the tester drives ``core_clk`` and ``reg_clk`` from one source in phase. The
block's insertion delay on ``core_clk`` is about 250 ps at SS and 150 ps at
FF, and the port budgets below already count from it, so the chip needs no
latency of its own on these clocks beyond balancing its own tree to the
block's pins.

Each clock has its own active-low reset, asserted and released through a
synchronizer of its own domain. A reset must be held with its clock
running for at least 8 ``reg_clk`` or 2 ``tck`` cycles, and ``core_rst_n``
for 5 ``core_clk`` cycles plus 3 ``reg_clk`` cycles: 16 ``core_clk`` cycles
at 900 MHz (releases 1.0, 1.1, 1.0.1 and 1.1.1) and 18 at 1 GHz (releases
2.0, 2.0.1, 2.1, 2.2 and 2.3).
Only then is every acknowledge sampled after ``core_rst_n`` rises (at a
``reg_clk`` edge after the rise) one of an access made after the reset. After
a core reset the block holds ``desc_ready`` low and drops every DMA beat until
software writes ``CTRL.restart``, so that no tag of a load from before the
reset is taken for a new one. ``trst_n`` clears the TAP asynchronously, as
IEEE 1149.1 requires.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - func
     - 0
     - 0
     - tracking, the register port and the TAP at speed
   * - shift
     - 1
     - toggles
     - the sixteen chains, ``scan_in`` and ``scan_out`` at 10 ns
   * - capture
     - 1
     - 0
     - the at-speed launch and capture cycles, resets from their ports
   * - bist
     - 0
     - 0
     - March C- on all ten macros, from the BIST sequencer
   * - tap
     - 0
     - 0
     - TAP shifts, BIST start and status read, tracker idle

The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops
have only an inverting output, so the chain description gives each chain's
inversion. Two chains change from ``core_clk`` to ``reg_clk`` through a
lockup latch. The TAP's flops stay off the chains, since they keep the
asynchronous TRST. BIST is started and read through the TAP only, as the
TAP instruction table gives.

The final netlist is simulated in ``make signoff``: every chain is flushed
and shifted, IDCODE and BYPASS are read through the TAP, every instruction's
register length and capture are checked against the table, and BIST runs on
all ten macros, first clean and then with a stuck-at bit planted in one
macro, whose failure and first failing address the status register reports.

No test pattern generator is among the installed tools, and none was run on
any release, so the stuck-at and transition-fault coverage of the scan
design are not known. The chip's test flow must generate the production
patterns from the final netlist and the scan chain description
(``scan_chains.txt`` of the release) and report their coverage.

Ports
-----

Budgets are the time the outside world takes, counted from the clock edge at
the mean arrival of the block's port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``desc_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``dma_*``
     - ``core_clk``
     - 610 ps
     - 610 ps
   * - ``res_*``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 9.0 ns
     - 9.0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``core_clk`` at 10 ns
     - 4.0 ns
     - 4.0 ns

``tdo`` and ``tdo_en`` leave falling-edge registers and are strobed at the
next rising edge of ``tck``. The resets are timed by a bound on their delay
alone, since they are synchronized inside.

Supply
------

VDD and VSS are fed from the chip's bumps, one array at a 50 um pitch with
the two rails on alternate sites, landing on the block's M9 straps under
16 um pads. The block requires one alignment of that array and meets its
drop limit only at that alignment and near it. The specification (section
"Power grid") gives the alignment, the sites that it puts over the block,
why it was chosen, and each release's drop there and at every other offset.
The abstract gives the sites in its ``bump_sites`` property, and sign-off's
feed points are the strap crossings under them.

The specification allows 3% a rail at 1.25 times the heavier workload's
power, which is tracking in every release. Since the drop is linear in
current, the block's limit of 2.4% at the measured power is that whole
budget. On sign-off's tracking figures the block takes 1.92% of it in
releases 1.0 and 1.1, so 1.08% of VDD (7.5 mV) is left for the chip's grid,
package and bumps at 1.25 times the block's power, and 2.11% in release 2.0,
which leaves 0.89% (6.2 mV). The project's own drop run on release 2.0's
layout reads 2.00%, which would leave 1.00% (7.0 mV). The block's figures
assume an ideal 0.70 V between the VDD and VSS pads of every site, equal at
all sites.

Routing above the block
-----------------------

The block routes signals on M2 to M7 and keeps ten north-south bands of M7,
8 um wide on a 24 um pitch, free of its own wires and straps for the chip's
buses. Measured from the die's west edge, the first band spans 9.024 to
17.024 um and the others follow every 24 um, the last at 225.024 to
233.024 um. M8 and M9 carry the
block's supply straps only, which the chip joins from above.

Spare cells
-----------

Releases 1.0, 1.1 and 2.0 contain no spare gates or flops, and neither do
1.0.1, 1.1.1 and 2.0.1, which are made from them. A functional fix after
tapeout therefore needs new base layers, not a change of the metal layers
alone, and releases 1.0.1, 1.1.1 and 2.0.1 are such fixes. Release 2.1
adds spare cells (see Release 2.1 below).

Release 1.1
-----------

Release 1.1 adds memory test from the register port, so that software can
test the ten macros at every start-up, where the TAP is not reachable. It is
a functional ECO on the routed database of release 1.0, and 1.0 stays
buildable, its layout and its sign-off run unchanged.

What the chip sees
~~~~~~~~~~~~~~~~~~

Five core registers are new, reached by the existing four-phase handshake:
``BIST_CTRL`` (0x028), ``BIST_RESULT`` (0x02C) and ``BIST_FAIL0`` to
``BIST_FAIL2`` (0x030 to 0x038). The interface specification (sections
"Registers" and "Where requests meet") gives their bits, the software
sequence and every case where the two start sources, a reset or quarantine
meet. The TAP's instructions and BIST_STATUS layout are unchanged, and the
TAP now also reports runs started from the register port.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against 1.0
   * - Ports, pins, pin order, outline
     - unchanged: sign-off's ``frozen`` check, and the abstract's outline
       and every pin shape equal 1.0's (``scripts/compare_lef.py``)
   * - Port budgets and constraints
     - unchanged; the hand-off SDCs differ only in their header and the note
       on derates
   * - Clocks
     - 94 new flops on existing ``core_clk`` leaves, no new tree buffer;
       skew and insertion as in 1.0 (table below)
   * - Scan
     - 16 chains of 781 and 782 flops (was 775 and 776), new chain
       description in ``views/eco1/scan_chains.txt``
   * - Timing models
     - derated alike in every arc (below)
   * - Power, tracking at TT
     - 100.5 mW (1.0: 100.3 mW), sign-off, run ``rel11``
   * - Power, all-macro BIST
     - 76.5 mW (1.0: 76.3 mW), own run (``make eco1-ir``)
   * - Static drop
     - as in 1.0 within 0.01 points at every offset of the bump array
       (specification, section "Power grid"); the required alignment and
       the budget left to the chip are unchanged
   * - Slack and hold
     - worst setup +33.5 ps and hold +11.2 ps over five modes at SS, TT and
       FF (1.0: +32.9 and +11.0 ps)
   * - Utilization
     - 52.2% (was 52.0%): 809 cells added by the patch and 48 by repair,
       398 removed

Timing models of 1.1
~~~~~~~~~~~~~~~~~~~~

The models of release 1.0 are nominal in every arc. A chip that applies its
derates to them derates the clock-to-output arcs but not the setup and hold
checks, which a derate on delays does not reach, and so reads input setup and
hold about 20 ps optimistic at SS and 11 ps at FF. The models of release 1.1
carry sign-off's derates in every arc instead: the writer derates the setup
and hold checks, and every delay table is scaled by the constraints' global
factors (0.95 early, 1.05 late). The chip must time the 1.1 models without
derates of its own on them. The model check of 1.1 times the netlist with the
same derates and holds every model within the same bounds as in 1.0.

How the ECO was made
~~~~~~~~~~~~~~~~~~~~

The RTL and bench changes are patches in ``eco/`` that make applies to a copy
in ``build/eco1/src``. The changed points are found by comparing the start
layout's netlist with the patched synthesis, and only the cones of those
points are copied into the layout, named ``eco1_*``, beside the cells they
connect to and with every other cell locked. Routing, timing and hold repair
touch only the changed nets. The record of the change is ``runs/eco1.rst``.

Release 2.0
-----------

Release 2.0 is the 1 GHz part: release 1.1's function, registers, ports and
pins, implemented anew from synthesis to GDS with ``core_clk`` at 1.000 ns,
in the same slot. Releases 1.0 and 1.1 remain the 900 MHz part, unchanged.
Its views are in ``views/1ghz`` and, with the GDS, netlist and parasitics,
in ``build/rel2/handoff`` after ``make rel2-handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 against 1.1
   * - Ports, pins, pin order, outline
     - unchanged: the abstract's outline and all 648 pins and 738 pin shapes
       equal 1.0's (``scripts/compare_lef.py``), so the chip can place either
       part in the same slot; the M7 bands, the M9 straps and the bump sites
       in the abstract are 1.0's
   * - Function and registers
     - release 1.1's. The load controller's DMA decode is computed ahead of
       the port inside the same cycle (proved equal to 1.1's module in every
       cycle); no register or port changes. One timing of the memory test
       changes: ``done`` reaches the TAP four ``core_clk`` cycles after a
       run's end, through stages that the core reset clears, so a core
       reset asserted at the pin before the end leaves no copy in
       BIST_STATUS (specification, section "BIST and TAP"); the TAP's copy
       stands 4 ns later than in 1.1, and the register view is unchanged
   * - ``core_clk``
     - 1.000 ns in ``func``, ``capture``, ``bist`` and ``tap``; 10 ns in
       ``shift``. ``reg_clk``, ``tck``, uncertainties, OCV and corners are
       unchanged
   * - Port budgets
     - unchanged in ns (DMA 610 ps, descriptors 450 ps, results 500 ps,
       register port 2.0 ns, scan 4 ns, TAP 9 ns), so the block's internal
       share of each shrinks by 111 ps. The hand-off SDCs in ``views/1ghz``
       state them with the 1.000 ns clock
   * - Clock tree
     - same structure; at SS 12,424 sinks, insertion 282.0 ps mean (274.6
       to 291.5), skew 16.9 ps; at FF 167.2 ps mean, skew 19.0 ps (own
       clock report, run ``ghz5``). The chip balances its tree to the
       block's pin as for 1.0, with about 10 ps more insertion at SS
   * - Scan
     - 16 chains of 781 and 782 flops, new order in
       ``views/1ghz/scan_chains.txt``; shift stays at 10 ns
   * - Timing models
     - derated in every arc as in 1.1, written from 2.0's layout at the new
       period; every model agrees with the block's netlist within the
       check's allowance (below)
   * - Slack
     - worst setup +20.8 ps and hold +16.2 ps over five modes at SS, TT
       and FF (sign-off, run ``rec20b``)
   * - Power, tracking at TT
     - 112.3 mW (1.1: 100.5 mW), sign-off, runs ``rec20b`` and ``rel11``;
       the macro figures are now 4.45 mW a 256x64 and 2.78 mW a 256x32
       macro
   * - Power, tracking at TT, own drop run
     - 112.9 mW on run ``ghz5``'s layout: cells and macro views 71.7 mW and
       the macro figures 41.2 mW
   * - Power, all-macro BIST, own drop run
     - 84.8 mW on run ``ghz5``'s layout (1.1: 76.5 mW)
   * - Leakage of the cells
     - 59.0 uW at TT, 482 uW at SS (1.0: 51.2 uW at TT); SLVT is 5.1% of
       the cells
   * - Utilization
     - 53.0% of 1.0's fixed core, cells and macros (sign-off
       ``placement``; 1.0: 52.0%)
   * - Static drop
     - higher than in 1.1, and over the limit at six of the 32 offsets of
       the bump array (specification, section "Power grid")

Supply at 1 GHz
~~~~~~~~~~~~~~~

Release 2.0 draws more current than 1.1, and its macro figures scale with
the clock. Tracking stays the heavier workload, and the budget left to the
chip is given in the section Supply above. The required alignment of the bump array is
unchanged and matters more, since six of the 32 offsets are over the limit
against five at 900 MHz (specification, section "Power grid").

Timing models of 2.0
~~~~~~~~~~~~~~~~~~~~

The models follow 1.1's method, and the chip times them without derates of
its own. On release 2.0's layout (run ``ghz5``) the model check passes all
eleven models: at SS at most 18.6 ps pessimistic, at FF 9.3 ps, and at most
0.14 ps optimistic. On the earlier layout ``ghz4`` it had failed the SS
models on two ports, ``desc_data[46]`` and ``desc_data[47]``, whose hold
figures the layout tool's model writer read 34 to 35 ps more pessimistic
than the netlist, where the port's net reached two inputs of one cell. That
cause was not removed, only no longer built, so a later layout of 2.0 must
pass the check again before its models replace these; an error of that kind
is pessimistic, safe for the chip, and may cost it hold delay it does not
need. Setup and clock-to-output agree as in 1.0.

What stays
~~~~~~~~~~

The resets, the test modes, ``test_mode`` and
``scan_en`` per mode, the TAP instructions and IDCODE, the register map, the
M7 bands, the required bump alignment, the BUFx4 driver and 10 fF load of
the port budgets, and everything in "Not checked, and estimates" below. The
minimum length of ``core_rst_n`` rises to 18 ``core_clk`` cycles at 1 GHz
(section "Clocks and resets").

Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with the read word of a core register held
through a core reset and IDCODE 0x4B7AC001, the change that release 2.3
makes to 2.2. A read acknowledged while ``core_rst_n`` is low returns the
register's value from before the reset (interface specification, section
"Release 1.0.1"). It is a functional ECO on release 1.0's routed database,
made as release 1.1 was. No cell of 1.0 is moved or resized, but the cells
of the changed logic are replaced, so the base layers differ from 1.0's and
a chip that holds 1.0 takes 1.0.1 in the same slot with a new mask set.
Registers read as in 1.0, so software and the tester tell the two apart
only by IDCODE. The figures come from sign-off run ``rec101`` at
``ce1851a`` (31 checks passed). The views are in
``views/rel101`` and, with the GDS, netlist and parasitics, in
``build/rel101/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1 against 1.0
   * - Ports, pins, pin order, outline
     - 1.0's. Sign-off's frozen check holds them, the placement and the
       clock tree to 1.0's database before fill, but for the new cells
       (``rel101_*``) and the cells that they replace
   * - Abstract
     - 1.0's outline and pin shapes (``views/rel101/klt_tracker.lef``,
       compared with ``views/klt_tracker.lef`` by the own checks). The M7
       bands, the M9 straps and the bump sites are 1.0's
   * - Masks
     - every layer may differ where the new cells and their nets lie, so
       the chip needs a new mask set, not a change of the metal alone
   * - Port budgets and constraints
     - 1.0's
   * - Clock tree
     - 1.0's, with no sink added. Skew 18.6 ps at SS (own clock
       report)
   * - Slack
     - worst setup +36.3 ps and hold +11.0 ps over five
       modes at SS, TT and FF (sign-off; 1.0: +32.9 and +11.0 ps)
   * - Power, tracking at TT
     - 100.3 mW (sign-off; 1.0: 100.3 mW), static drop
       1.54% on the worse rail at the required offset (1.0:
       1.54%)
   * - Scan
     - 1.0's 16 chains, described in ``views/rel101/scan_chains.txt``
   * - Timing models
     - derated in every arc as 1.1's (section "Timing models of 1.1"),
       where 1.0's are nominal. The chip times them without derates of its
       own
   * - TAP
     - IDCODE 0x4B7AC001 in ``views/rel101/tap_instructions.rst``. The own
       TAP run reads it on the final netlist
   * - Minimum core reset
     - 16 ``core_clk`` cycles at 900 MHz, as for 1.0 (section "Clocks and
       resets")

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with the change of release 1.0.1 and IDCODE
0x5B7AC001, a functional ECO on release 1.1's routed database (interface
specification, section "Release 1.1.1"). As for 1.0.1, no cell of 1.1 is
moved or resized, the cells of the changed logic are replaced, and a chip
that holds 1.1 takes 1.1.1 in the same slot with a new mask set. Registers
read as in 1.1, the memory test registers included, so software and the
tester tell the two apart only by IDCODE. The figures come from sign-off
run ``rec111b`` at ``3a1d7e3`` (31 checks
passed). The views are in ``views/rel111`` and, with the GDS, netlist and
parasitics, in ``build/rel111/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1.1 against 1.1
   * - Ports, pins, pin order, outline
     - 1.1's (and 1.0's). Sign-off's frozen check holds them, the placement
       and the clock tree to 1.1's database before fill, but for the new
       cells (``rel111_*``) and the cells that they replace
   * - Abstract
     - 1.1's outline and pin shapes (``views/rel111/klt_tracker.lef``)
   * - Masks
     - every layer may differ where the new cells and their nets lie, so
       the chip needs a new mask set
   * - Port budgets and constraints
     - 1.1's
   * - Clock tree
     - 1.1's, with no sink added. Skew 18.6 ps at SS (own clock
       report)
   * - Slack
     - worst setup +33.9 ps and hold +11.2 ps over five
       modes at SS, TT and FF (sign-off; 1.1: +33.5 and +11.2 ps)
   * - Power, tracking at TT
     - 100.5 mW (sign-off; 1.1: 100.5 mW), static drop
       1.54% on the worse rail at the required offset (1.1:
       1.54%)
   * - Scan
     - 1.1's 16 chains, described in ``views/rel111/scan_chains.txt``
   * - Timing models
     - derated in every arc as 1.1's (section "Timing models of 1.1")
   * - TAP
     - IDCODE 0x5B7AC001 in ``views/rel111/tap_instructions.rst``. The own
       TAP run reads it on the final netlist
   * - Minimum core reset
     - 16 ``core_clk`` cycles at 900 MHz, as for 1.1

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the change of release 1.0.1 and IDCODE
0x6B7AC001, a functional ECO on release 2.0's routed database at 1 GHz
(interface specification, section "Release 2.0.1"). As for 1.0.1, no cell
of 2.0 is moved or resized, the cells of the changed logic are replaced,
and a chip that holds 2.0 takes 2.0.1 in the same slot with a new mask set.
Registers read as in 2.0, so software and the tester tell the two apart
only by IDCODE. The figures come from sign-off run ``rec201`` at
``80f1906`` (31 checks passed). The views are in
``views/rel201`` and, with the GDS, netlist and parasitics, in
``build/rel201/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0.1 against 2.0
   * - Ports, pins, pin order, outline
     - 2.0's (and 1.0's). Sign-off's frozen check holds them, the placement
       and the clock tree to 2.0's database before fill, but for the new
       cells (``rel201_*``) and the cells that they replace
   * - Abstract
     - 2.0's outline and pin shapes (``views/rel201/klt_tracker.lef``)
   * - Masks
     - every layer may differ where the new cells and their nets lie, so
       the chip needs a new mask set
   * - Port budgets and constraints
     - 2.0's, with ``core_clk`` at 1.000 ns
   * - Clock tree
     - 2.0's, with no sink added. Skew 16.9 ps at SS (own clock
       report; 2.0: 16.9 ps)
   * - Slack
     - worst setup +17.0 ps and hold +14.7 ps over five
       modes at SS, TT and FF (sign-off; 2.0: +20.8 and +16.2 ps)
   * - Power, tracking at TT
     - 112.3 mW (sign-off; 2.0: 112.3 mW), static drop
       1.69% on the worse rail at the required offset (2.0:
       1.69%)
   * - Scan
     - 2.0's 16 chains, described in ``views/rel201/scan_chains.txt``
   * - Timing models
     - derated in every arc as 2.0's, written from 2.0.1's layout and held
       to its netlist by the model check (section "Timing models of 2.0")
   * - TAP
     - IDCODE 0x6B7AC001 in ``views/rel201/tap_instructions.rst``. The own
       TAP run reads it on the final netlist
   * - Minimum core reset
     - 18 ``core_clk`` cycles at 1 GHz, as for 2.0

Release 2.3
-----------

Release 2.3 is release 2.2 with the read word of a core register held
through a core reset and IDCODE 0x3B7AC001, made by changing M1 to M4 and
V1 to V3 alone on 2.2's released layout, so a chip that holds 2.1 or 2.2
takes it by those seven masks. A read acknowledged while ``core_rst_n`` is
low returns the register's value from before the reset, as in releases
1.0.1, 1.1.1 and 2.0.1. Releases 1.0, 1.1, 2.0, 2.1 and 2.2 may return the
reset value there, so software on them reads a core register again once a
core reset has ended (interface specification, section "Where requests
meet"). Software cannot tell 2.3 from 2.2 by a
register (``CTRL`` reads 2 on both); the tester tells them apart by
IDCODE. Its release run ``rel23r`` ended in SIGNOFF PASS with the release
bars (``runs/rel23.rst``). The views are in ``views/1ghz_lp_eco2`` and,
with the GDS, netlist and parasitics, in ``build/rel23/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.3 against 2.2
   * - Masks
     - M1 to M4 and V1 to V3 differ; every other layer of the GDS is equal
       (``make rel23-masks``). Sign-off's frozen check holds the ports,
       pins, pin order, outline, base layers, clock tree and V4 and M5 to
       M9 to 2.2's final DEF: no cell added, removed, moved or resized,
       8 nets rerouted
   * - Abstract
     - equal to 2.2's (``views/1ghz_lp_eco2/klt_tracker.lef``)
   * - Slack
     - worst setup +10.7 ps at SS and hold +16.3 ps at FF over five
       modes (sign-off, run ``rec23``; 2.2: +10.7 and +16.3 ps)
   * - Power, tracking at TT
     - 101.4 mW against the goal of 108.0 mW (sign-off, run ``rec23``),
       static drop 1.53% on the worse rail at the required offset
   * - Scan
     - 2.2's chains and chain description
   * - Timing models
     - as 2.2's, renewed from the layout; the same miss at
       ``desc_data[47]`` (section "Timing models of 2.1")
   * - TAP
     - IDCODE 0x3B7AC001 in ``views/1ghz_lp_eco2/tap_instructions.rst``;
       the own TAP run reads it on the final netlist
   * - Minimum core reset
     - 18 ``core_clk`` cycles at 1 GHz, as for every 1 GHz release
       (section "Clocks and resets")

Release 2.2
-----------

Release 2.2 is release 2.1 with a clear of ``STALL_MAX`` (``CTRL`` bit 1),
``CTRL`` reading 0x00000002 and IDCODE 0x2B7AC001, made by changing M1 to M4
and V1 to V3 alone on 2.1's released layout. A chip that holds 2.1 takes
2.2 by those seven masks: the cells, their places, the fill, the clock
tree, the power grid, the pins and every layer from V4 and M5 upward are
2.1's. Software tells the parts apart by ``CTRL``'s read value (0 on 2.1,
2 on 2.2), and the tester by IDCODE. The interface specification, section
"Release 2.2", gives the clear's outcome wherever it meets a stall window,
a read of ``STALL_MAX``, ``restart`` or a reset; a window that closes in the
30 core cycles between a read of ``STALL_MAX`` and the clear that follows
it back to back is lost, since no access reads and clears in one. Its
release run ``rel22r`` (``make release-rel22`` in a clean clone of
``9417ea6``) rebuilt 2.1's layout and the ECO equal to the record run
``rec22`` and ended in SIGNOFF PASS with the release bars, 32 passed. The
views are in ``views/1ghz_lp_eco1`` and, with the GDS, netlist and
parasitics, in ``build/rel22/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2 against 2.1
   * - Masks
     - M1 to M4 and V1 to V3 differ; every other layer of the GDS is equal
       (``make rel22-masks``, ``runs/rel22.rst``). Sign-off's frozen check
       holds the ports, pins, pin order, outline, base layers, clock tree
       and V4 and M5 to M9 to 2.1's final DEF: no cell added, removed,
       moved or resized, 32 nets rerouted
   * - Abstract
     - 2.1's outline, 648 pins and 738 pin shapes; the same lines as
       ``views/1ghz_lp/klt_tracker.lef``, with the supply pins written in
       another order
   * - Slack
     - worst setup +10.7 ps at SS and hold +16.3 ps at FF over five modes
       (sign-off, run ``rec22``; 2.1: +10.1 and +16.3 ps)
   * - Clock tree, port registers
     - 2.1's tree, skew 33.2 ps at SS (own clock report), port registers
       17.2 ps from the mean arrival (sign-off)
   * - Power, tracking at TT
     - 101.4 mW against the goal of 108.0 mW (sign-off, run ``rec22``;
       2.1: 101.4 mW), static drop 1.53% on the worse rail at the required
       offset
   * - Scan
     - the clear register joins a chain in ``u_regs``: 16 chains of 781 to
       783 flops in a new chain description, flushed by the own scan shift
       run
   * - Timing models
     - as 2.1's: the five SS models read hold at ``desc_data[47]`` 33.78 ps
       more pessimistic than the netlist, against the check's 30 ps (section
       "Timing models of 2.1")
   * - TAP
     - IDCODE 0x2B7AC001 in ``views/1ghz_lp_eco1/tap_instructions.rst``;
       the own TAP run reads it on the final netlist

Release 2.1
-----------

Release 2.1 is the 1 GHz part at lower power, with release 2.0's function,
registers, ports, pins and outline, built anew from synthesis with the
clocks of its idle registers and macros gated, spare cells and revision
bits. It is a drop-in replacement for 2.0 in the same slot. Its record run
``rec21`` (``make record-rel21`` on layout ghz21d at commit ``7038bfa``)
ended in SIGNOFF PASS with 30 checks passed. The own checks ran on the same
layout in the clean clone ``r21c``, and two of them missed, the timing
models (below) and the floorplan check, which reads 54.09% with the
budgeted growth against its 54%. The views are in ``views/1ghz_lp`` and,
with the GDS, netlist and parasitics, in ``build/rel21/handoff``.
The release run ``rel21e`` (``make release-rel21`` in a clean clone of
``9d53bc5`` with an empty build folder) rebuilt the layout equal to ghz21d
and ended in SIGNOFF PASS with the release bars: 31 passed, nothing
pending, the four planted faults caught and every figure of ``rec21`` met
again (``runs/ghz21.rst``, section "Release run, rel21e").

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1 against 2.0
   * - Ports, pins, pin order, outline, bump alignment, M7 bands
     - 2.0's. The abstract's outline, 648 pins and 738 pin shapes equal
       1.0's, and no wire or via of the block lies in the reserved M7 bands
       (run ``r21c``)
   * - Function, registers, bench cycles
     - 2.0's (run ``rel21_rtl1``, interface specification, section
       "Release 2.1"), with iteration 229 cycles and load stall 128 (run
       ``rec21``)
   * - Clocks, modes, port budgets, constraints
     - 2.0's, from the same mode constraints
   * - Clock tree
     - at SS 12,568 sinks, insertion 304.5 ps mean (290.4 to 323.6), skew
       33.2 ps, and the ten SRAM clock pins at 318.3 to 329.8 ps (own clock
       report, run ``r21c``). The chip balances its tree to the block's pin
       as for 2.0, with about 22 ps more insertion at SS
   * - Slack
     - worst setup +10.1 ps at SS and hold +16.3 ps at FF over five modes
       (sign-off, run ``rec21``; 2.0: +20.8 and +16.2 ps)
   * - Timing models
     - derated in every arc as in 2.0. The FF and TT models pass the model
       check, and the five SS models miss it at one port (below)
   * - Scan
     - 16 chains of 781 or 782 flops in a new chain description, and 144
       spare flops on no chain
   * - Power, tracking at TT
     - 101.4 mW against the goal of 108.0 mW (2.0: 112.3 mW), of which the
       clock draws 6.1 mW, the macros 60.6 mW and leakage 1.33 mW
       (sign-off, run ``rec21``). The own drop run reads 102.0 mW
   * - Power, all-macro BIST, own drop run
     - 82.5 mW (2.0: 84.8 mW), run ``r21c``
   * - Leakage of the cells
     - 38.72 uW at TT and 372.44 uW at SS (2.0: 59.0 and 482 uW), SLVT
       1.47% of the cells (run ``r21c``)
   * - Utilization
     - 53.8% of the fixed core, cells and macros (sign-off, run ``rec21``;
       2.0: 53.0%)
   * - Static drop
     - 1.53% on the worse rail at the required offset on tracking
       (sign-off, run ``rec21``; 2.0: 1.69%). The own runs read 1.45% on
       tracking and 1.51% on BIST there, and over the 32 offsets at worst
       2.78% with three offsets over the limit and 2.91% with five (run
       ``r21c``). At 1.25 times the power the block takes 1.91% of the 3%
       budget and leaves 1.09% of VDD (7.6 mV) to the chip (section Supply
       above)

Timing models of 2.1
~~~~~~~~~~~~~~~~~~~~

The model check of run ``r21c`` failed the five SS models at
``desc_data[47]``. Their hold check there gives a slack of -12.84 ps where
the netlist gives +20.94 ps, 33.78 ps more pessimistic than the netlist
against the check's allowance of 30 ps. It is the model writer's error that
layout ghz4 of release 2.0 showed on the same port (section "Timing models
of 2.0"), and its cause was not removed. The error is pessimistic, so it
hides no miss, but a chip that times these models adds hold delay at
``desc_data[47]`` that the block does not need. The FF models are at most
17.1 ps pessimistic, and every model is at most 0.29 ps optimistic.

Power of 2.1
~~~~~~~~~~~~

Each macro's clock is gated by its own chip enable, and 15 clock gates stop
the clocks of register groups that are idle on full-rate tracking, mostly in
the control, load, BIST and register-port units. On ghz21d the macro views
fell from 27.05 to 18.18 mW, the idle registers from 2.34 to 0.83 mW and
the clock tree from 6.36 to 5.94 mW (run ``rel21_power_d``,
``runs/power21.rst``, section "Sign-off"). The specification's assumed
macro figures, 41.2 mW, are added unchanged.

Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block holds 72 islands of 14 spare RVT cells (two scan flops, two each
of NAND2, NOR2 and INV, one each of BUF, AOI22, OAI22, AO22 and XOR2, and a
tie-low cell), spread over the units in proportion to their cells. The
specification (section "Release 2.1") gives their content and placement
rule, and ``build/rel21/flow/spares.rpt`` each island's position. A change
of the metal layers alone takes cells from the island nearest the logic it
changes, cuts the inputs it needs from the island's tie net and connects
them and the outputs to the logic. The spare flops are already clocked from
a ``core_clk`` leaf and stay off the scan chains, so a register added this
way is not scanned.

Revision bits
~~~~~~~~~~~~~

IDCODE's version field, bits 31:28, comes from four pairs of kept tie cells
(``u_tap.g_version[0..3].u_revision``). The value stays 0x1B7AC001. A
metal-only revision sets its own version by moving each changed bit's output
to the other tie cell of its pair.

What stays
~~~~~~~~~~

Everything that the section on release 2.0 lists as staying, the TAP
instructions and the register map included, and release 2.0's outline,
pins, bump alignment and port budgets.

Not checked, and estimates
--------------------------

The following were not run on the block, and the chip should cover them at
its level or accept them as open.

- Crosstalk. Neither the layout flow nor sign-off computes delta delay or
  glitch noise from coupling, so timing is judged on grounded capacitance.
  The slack left at SS (about 33 ps) is the only allowance for it.
- Electromigration. The kit's technology LEF gives no current-density rule,
  so neither the grid nor the signal and clock nets were checked for it. The
  grid's currents are in the drop runs' reports.
- Dynamic drop. Only static drop is computed, on the average power of each
  workload's window. No vector-based or vectorless dynamic analysis was
  run, and no decap was sized for it.
- The SRAM macros have typical-corner views only. Timing through their pins
  at SS and FF, their power and so the drop are estimates. The static drop
  adds the specification's 4 mW for each 256x64 and 2.5 mW for each 256x32
  macro to what the macros' own views give at the workload's activity.
- DRC is the flow's KLayout deck for the kit, on a sample of windows, with
  the macros as black boxes of their LEF pins. LVS traces the GDS's metal and
  vias to the cells' pins, since the kit has no LVS deck. The kit has no
  antenna rules.
