stitch1: a chain that could only end on a synchronizer
======================================================

After the register crossing gained its ``reg_rst_n`` synchronizer, the scan
stitch stopped::

    Error: chain 4 cannot end away from a synchronizer without a second crossing

Each chain takes its ``core_clk`` flops first and its ``reg_clk`` flops
last, so that it crosses trees once, and no chain may end on a
synchronizer's first stage. Chain 4's ``reg_clk`` group held only first
stages, and moving a ``core_clk`` flop to the end would have added a second
crossing. The stitch now takes that chain's clocks in the other order, so it
ends on an ordinary ``core_clk`` flop (commit ``08cd818``). The next run had
16 chains of 774 to 775 flops and 4 lockup latches.
