full1: the first routed layout and the first whole sign-off run
===============================================================

The RTL of commit ``e800cc5`` went through synthesis (76,530 cells), the
flow of commit ``08cd818`` to GDS, and the whole sign-off run (``-j 4``).
The run was stopped after 66 minutes, with the timing audits (clocks, sdc,
constrained, exceptions) still running, to judge the corrected layout in
full2.

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, gatesim,
placement, macros, grid, routing, lvs, drc, power, ir, parasitics, corners,
and slack (120 of 120 items: setup, hold, recovery, removal and pulse width
in five modes at two corners). Power was 100 mW at the typical corner over
the workload's full-rate window. Of that, the macros took 62.7 mW: the
specification's 37.0 mW, which sign-off adds, and 25.7 mW from the macros'
own views. (An earlier version of this record gave the macros 37 mW.)

Failed::

    FAIL structure   fail latch: 4 latches not listed ... scan_lockup_10, scan_lockup_11, ...
                     fail unread_input: 55 unread inputs not listed ... desc_data[100], ...
    FAIL crossings   fail unlisted/func: 701 crossings with no [[crossing]] entry: core_rst_n ...
    FAIL electrical  fail port_buffers: 253 ports meet logic with no buffer or pad between:
                     core_rst_n, desc_data[0], ...

The run began before the configuration listed its crossings; its drafts
confirmed the entries that followed. The lockup latches and the unread
descriptor, address and data bits are by design and are now listed with
their reasons. The ports had no buffers because placement never inserted
any; it now buffers every switching port before global placement (commit
``f9570b8``).

The ir check fed the grid over the block's M9 pins and read 0.62%, which is
not the requirement's case: the configuration now feeds it at the bump
sites only.

The project's own clock report failed on the same layout: clock-pin slew
93.3 ps at typical against 60 ps, on six leaf nets that also drove an SRAM
clock pin. Each SRAM now has a buffer of its own (commit ``8877f38``).

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
   * - Setup WNS at SS, router's extraction
     - +27.9 ps
   * - Hold WNS at FF, router's extraction
     - +9.2 ps
   * - Clock-pin slew, typical
     - 93.3 ps
   * - Hold buffers
     - 3,814 (2.43% of cell area)
   * - SLVT share
     - 5.3%
   * - Static IR drop (fed over the M9 pins)
     - 0.62%
