Release 2.2: the metal-only ECO on release 2.1's layout
=======================================================

Release 2.2 adds a clear of ``STALL_MAX`` (``CTRL`` bit 1), makes ``CTRL``
read 2 and sets IDCODE to 0x2B7AC001, as a change of M1 to M4 and V1 to V3
alone on release 2.1's released layout. The RTL change is
``release22/rtl.patch`` and the bench change ``release22/tb.patch``, both
applied after 2.1's patches to the copy in ``build/rel22``. The ECO starts
from 2.1's final database, which ``make rel22-start`` first holds to the
digests of 2.1's release build. This record holds the RTL run, the proofs,
the ECO stage and its timing, the mask comparison, the record run
``rec22`` and the own checks.

RTL checks and proofs
---------------------

``make rel22-rtl`` (sign-off's lock, design, bench, coverage and mutants on
the 2.2 copy, 7 min 13 s) passed: every one of the twelve bench runs,
coverage 98.36% of lines and 95.05% of branches, mutants 28 of 30 and 17 of
20 in control logic. The clear's tests stand in existing runs (the
specification, section "Release 2.2", lists them). The ``dma`` run sweeps a
window's close over a read of ``STALL_MAX`` and a clear written back to back
in 43 steps and checks each outcome; it prints the gap of the review's M3::

  FIGURE stall_clear_gap_cycles 30

A close in any of 30 core cycles between the read and the clear is lost,
with ``core_clk`` at 1.0 ns and ``reg_clk`` at 4.0 ns, against the review's
estimate of about 35. Three bench checks were each seen to fail once on a
planted fault in a scratch copy: the close winning over the clear (``dma``),
``restart`` also clearing (``regs``, ``reset_reg``), and mutant 101, the
stall gate's enable, which now fails ``dma`` where 2.1's bench let it
survive. The mutant draw put no mutant into the new logic, so the mutants
check says nothing about it.

``make rel22-proofs`` (2 min 11 s at -j 2) proves ``register_port`` and
``convergence_controller`` against 2.1's twice, with no clear written and
with clears allowed (2.2's ``STALL_MAX`` never above 2.1's), and
``jtag_tap`` equal but for IDCODE's bits 29:28; a script holds the top to
2.1's but for the clear's wire. All pass, and ``make rel22-proofs-faults``
shows each of the six failing on its planted fault.

The ECO stage
-------------

``flow/eco22.tcl`` edits 2.1's final database by query. It finds the
``WORD_CTRL`` decode and the write access at ``restart_q``'s decode, the
update term of the 16 next-state gates of ``stall_max_q`` as the one net
that all of them read, and the stall gate's enable inverter; it takes the
``u_regs`` island and the ``u_control`` island nearest those gates, and for
each changed IDCODE bit the nearest tie cell of its new value::

  restart decode _122422_ (AND5x1_ASAP7_75t_R): write access _022598_, word bits 1:0 _022502_, word bits 3:2 _022510_
  update term _052497_ from _123165_: 16 pins, inverters rebuffer4758 _123166_
  controller island spare_control_5, 13.969 um from the next-state gates on average
  IDCODE bit 28: 1 loads from u_tap.g_version\[0\].u_revision.u_high to u_tap.g_version\[2\].u_revision.u_low, 0.864 um away
  IDCODE bit 29: 1 loads from u_tap.g_version\[1\].u_revision.u_low to u_tap.g_version\[0\].u_revision.u_high, 0.594 um away
  scan: spare_regs_0_SDFHx1_0 joins between u_regs.core_rdata_q\[8\]$_DFF_P_ and u_regs.core_rdata_q\[11\]$_DFF_P_, 1.08 um more chain wire, enable scan_enable_0_17
  73 connections changed, 32 nets to route

No cell is added, removed, moved or resized. 19 spare cells take a function
(12 of ``spare_regs_0``, 7 of ``spare_control_5``), and two cells of the
read path become spares. ``eco22_edits.rpt`` lists every changed
connection.

Only nets whose wiring lies below M5 in 2.1 may change their pins, since
each is routed again; the stage fails otherwise. No net of the reset tree
qualifies, as every one reaches M5 to M7, so the clear register has no
reset (the specification, section "Release 2.2", gives why that is
invisible at the ports), and the write access is taken from a hold-buffered
copy below M5.

``flow/eco22_route.tcl`` routes the 29 nets with two or more pins in a
scratch copy. Every other net in the window around their pins (24.8 to 66.8
by -5.6 to 39.9 um) becomes fixed special wiring, 5,798 nets, and every
other net's wiring is dropped in the copy. The router then finished with no
violation in 2.2 s, 6 um of M2, 107 um of M3, 101 um of M4 and 414 vias,
all within the window and below M5. ``scripts/def_splice.py`` takes those
29 nets' wiring into the edited DEF. The final DEF differs from 2.1's in the
32 changed nets alone: components, pins, special nets and every other net
are equal line for line.

Timing, first attempt and fix
-----------------------------

The first attempt fed the decode straight from the register port's flops
and put an AO22 behind the read bit's inverter. The router's extracted
timing (``eco22_timing.rpt``) then read::

  func_slow    setup wns    -19.3 ps   (u_regs.core_rdata_q[1], the read path)
  shift_slow   hold wns     -72.5 ps   (hold_wdata_q[1] to the clear register)
  shift_fast   hold wns     -65.6 ps

The register port's inputs come from ``reg_clk``, whose tree reaches the
port about 190 ps before ``core_clk``'s in shift mode, so the existing paths
into ``core_clk`` registers carry hold buffers. Each decode input now
comes from the last copy that those hold buffers already give, and the
decode passes an inverter pair and the island's AO22 (as a buffer) before
the register. The read path's detour to the island cost about 25 ps; the
OAI22 now takes the place of the read bit's inverter and of the first of
its four hold buffers, whose 35 ps of hold margin at FF allowed it. A third
attempt moved the AO22 from the scan input to the D path and the BUFx4 to
the scan input, because the chain trace (``scripts/chain_report.tcl``)
follows buffers and inverters only and lost a chain at the AO22. The
result, at SS and FF with the router's extraction:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps), 2.1
     - Setup WNS (ps), 2.2
     - Hold WNS (ps), 2.1
     - Hold WNS (ps), 2.2
   * - func SS / FF
     - 11.6 / 173.9
     - 11.6 / 173.9
     - 42.8 / 16.7
     - 42.8 / 16.7
   * - shift SS / FF
     - 360.8 / 431.8
     - 360.8 / 431.8
     - 42.8 / 16.7
     - 42.8 / 13.7

The hold of 13.7 ps at FF in shift mode is the clear register's scan input.

Masks
-----

``make rel22-masks`` compares 2.1's and 2.2's GDS layer by layer
(``scripts/compare_gds_layers.py``: the top cell's shapes as regions on
each layer, and placed cells by name and placement)::

  M1         differs (126 items, first: placement of VIA_VIA12 at r0 *1 186516,29484)
  M2         differs (326 items, first: top-level shapes on 20/0: 6973920 dbu2 changed)
  M3         differs (367 items, first: top-level shapes on 30/0: 33020928 dbu2 changed)
  M4         differs (168 items, first: top-level shapes on 40/0: 40833408 dbu2 changed)
  V1         differs (126 items, first: placement of VIA_VIA12 at r0 *1 186516,29484)
  V2         differs (199 items, first: placement of VIA_VIA23 at r0 *1 187524,25020)
  V3         differs (167 items, first: placement of VIA_VIA34 at r0 *1 172260,99504)
  differ: M1 M2 M3 M4 V1 V2 V3
  PASS: only masks among M1 M2 M3 M4 V1 V2 V3 differ

Every other layer, M5 to M9, V0 and V4 to V8, the base layers and the die
area, is equal. M1 and V1 change only through the VIA12 cells at the
changed pins. The comparison was seen to fail once, with M4 left out of the
allowed masks (``FAIL: masks outside M1 M2 M3 V1 V2 V3 differ: M4``).

Reproduction
------------

A clean clone of ``11559ff`` with an empty build folder (tree ``r22r``)
ran ``make rel22-handoff-views``: it rebuilt 2.1's layout equal to its
release digests, and the ECO gave a final DEF and netlist equal to those of
the working tree (SHA-256 ``81870d17...`` and ``18c85945...``), so the ECO
repeats exactly.
