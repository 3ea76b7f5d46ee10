full2: port buffers, SRAM clock buffers and the scan input hold
===============================================================

full2 judged the layout built by ``make backend`` at commit ``f9570b8``:
port buffers at placement, a buffer of its own for each SRAM clock, and the
configuration's crossings, allowances and bump feed points. The run was
stopped after 37 minutes, with the timing audits (clocks, sdc, constrained,
exceptions) still running, to judge the corrected layout in full3.

Passed, against full1: structure and electrical now pass (port buffers on
all 554 switching ports), and ir passes fed at the bump sites only. Slack
held in every mode and corner but one, and lock, design, bench, coverage,
mutants, size, equiv, rtl, gatesim, placement, macros, grid, routing, lvs,
drc, power, parasitics and corners passed again.

Failed::

    FAIL crossings  fail unlisted/shift: 2 crossings with no [[crossing]] entry:
                    u_regs.g_status[4].u_status_sync.stage2_q (reg_clk) to scan_out[11] (core_clk), ...
                    fail reset/core_rst_n: reg_rst_n to u_regs.u_reg_up_sync.stage1_q: stage 1 of 2
                    ... feeds scan_lockup_11, u_regs.u_reg_up_sync.stage2_q
                    fail qualified/u_tap.bist_background: in mode shift, scan_out[10] takes
                    u_regs.hold_wdata_q ...
    FAIL slack      fail hold/shift/FF: -0.00712 ns, scan_in[14] to
                    u_accum.entry[5].running[29]$_DFF_P_/SI; 1 of 38220 endpoints miss

Causes and fixes:

- The stitch kept synchronizer first stages off a chain's end but not off
  the end of a clock group, so one fed a lockup latch. Each first stage now
  stands right before its own second stage (commit ``c52ac62``).
- In shift mode ``core_clk`` and ``reg_clk`` run in phase and are timed
  together, so a chain that ends on a ``reg_clk`` flop is no crossing
  there. The configuration now relates the two clocks, which takes effect
  only where the constraints time them together.
- The first flop of chain 14 sits on a gated branch clocked 18 ps after the
  scan port's reference register. The router's extraction read the path at
  +4 ps, sign-off's at -7.1 ps. The scripted ECO stage now repairs hold to a
  15 ps margin (commit ``79decba``).

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - full2
     - after the fixes (flow3)
   * - Setup WNS at SS, router's extraction (ps)
     - +27.9
     - +29.0
     - +27.2
   * - Hold WNS at FF, router's extraction (ps)
     - +9.2
     - +9.9
     - +16.1
   * - Clock-pin slew at typical (ps)
     - 93.3
     - 36.6
     - 36.8
   * - core_clk register spread at SS (ps)
     - 51.7
     - 16.3
     - 16.9
   * - Hold buffers (share of cell area)
     - 2.43%
     - 1.91%
     - 2.83%
   * - Lockup latches
     - 4
     - 2
     - 3
