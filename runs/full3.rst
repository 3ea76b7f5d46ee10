full3: every check passes but the record
========================================

full3 judged the layout of ``make backend`` at commit ``79decba`` (build
``flow3``): each synchronizer first stage right before its second stage on
the chains, ``core_clk`` and ``reg_clk`` related where shift mode times them
together, and the scripted ECO that repairs hold to 15 ps (1,573 buffers).
It ran whole, in 40 minutes at ``-j 8``.

::

    PASS  crossings    16 of 16 items passed
    PASS  slack        120 of 120 items passed
    PASS  clocks       55 of 55 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL klt_tracker (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The only failure is the record: ``runs/signoff.csv`` did not exist yet. The
next whole run, full4, is made with ``--record`` on the same layout, and its
file is committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
   * - Setup slack, worst over modes and corners
     - +33.6 ps
   * - Hold slack, worst over modes and corners
     - +12.5 ps
   * - Power at the typical corner, full-rate window
     - 100.3 mW
   * - Cell area (no fill or taps)
     - 12,907 um2
   * - Core and die
     - 38,107 and 39,849 um2
   * - Wire length
     - 584,500 um
   * - Synthesized cells
     - 76,520

Not checked by this run: faults (the configuration lists none), levels (the
block has no hardened sub-blocks), and antennas (the kit has no antenna
rules).
