reset_all in the four-state simulator
=====================================

The testbench's ``reset_all`` run asserts all three resets together at their
minimum lengths. It passed in Verilator, which starts from zeros, and failed
in the four-state simulator: the core left reset at about 12 ns while the
register side's logic reset acted only at about 18 ns, so the core's request
synchronizer sampled the register side's unknown request flop, and
``restart``, then ``quarantine`` and ``desc_ready``, went unknown at 13.7 and
14.8 ns. From a random power-up state the same path could make a spurious
core register access.

Fix (commit ``cd8774b``): the core follows the request only while
``reg_rst_n``, synchronized into ``core_clk``, is high. A minimum-length
register reset has reset the request flop before the port rises. All nine
runs then passed in both simulators. The mutant check later left the new
synchronizer's second stage stuck at 1 as a survivor, since the difference
shows only where the specification leaves the outcome of a register reset
open.
