klt_tracker interface
=====================

This document gives everything that is seen at the ports of ``klt_tracker``:
the signals, the transfer formats, the registers, the TAP and the outcome
wherever two requests can meet on one resource. The function behind them is
in the specification (*klt_tracker specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - west
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - ``core_clk``
     - west
     - descriptor
   * - ``dma_valid``, ``dma_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - west
     - load beat handshake
   * - ``dma_data``
     - in
     - 256
     - ``core_clk``
     - west
     - load beat
   * - ``dma_tag``
     - in
     - 4
     - ``core_clk``
     - west
     - tag of the level request that the beat answers
   * - ``dma_last``
     - in
     - 1
     - ``core_clk``
     - west
     - last beat of a stream
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - east
     - result handshake
   * - ``res_data``
     - out
     - 128
     - ``core_clk``
     - east
     - result record
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - south
     - register request, write enable
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - south
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - south
     - write and read data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access complete
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck``
     - south
     - TAP mode select and data in
   * - ``tdo``, ``tdo_en``
     - out
     - 1, 1
     - ``tck`` falling
     - south
     - TAP data out and its enable
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clock
     - south
     - scan chain inputs and outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan and capture modes
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - 
     - south
     - core clock and its active-low reset
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - 
     - south
     - register clock and its active-low reset
   * - ``tck``, ``trst_n``
     - in
     - 1, 1
     - 
     - south
     - test clock and its active-low reset

A valid/ready transfer happens in each cycle in which both are high at the
rising clock edge. The sender holds valid and data stable until the transfer.
The block drives ``desc_ready``, ``dma_ready``, ``res_valid`` and ``reg_ack``
from flip-flops, so they change only at clock edges. A reset is synchronized
on assertion too: a transfer may still complete on the first four rising
edges of the domain's clock after its reset port falls, and after the fourth
edge these four outputs are low until the reset has ended.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``px``, position in level coordinates, 16 fraction bits
   * - 63:32
     - ``py``
   * - 79:64
     - feature identifier
   * - 82:80
     - start level
   * - 127:83
     - ignored

``px`` and ``py``, scaled to level 0, lie within -16,384 and 16,383 pixels.
Other positions are forbidden.

``desc_ready`` is high when a slot is free, the core is out of reset and
quarantine, and no BIST run is requested or running. The descriptor goes to
slot 0 if both are free.

Result records
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Level request
     - Tracked or lost
   * - 1:0
     - kind 0
     - kind 1 (tracked) or 2 (lost)
   * - 2
     - slot
     - slot
   * - 5:3
     - requested level
     - level
   * - 7:6
     - 0
     - lost reason: 0 pivot, 1 window, 2 limit, 3 load (0 when tracked)
   * - 11:8
     - tag ``{slot, sequence}``
     - 0
   * - 15:12
     - 0
     - 0
   * - 31:16
     - feature identifier
     - feature identifier
   * - 47:32
     - patch origin ``ox`` (integer)
     - ``px`` bits 15:0
   * - 63:48
     - patch origin ``oy``
     - ``px`` bits 31:16
   * - 95:64
     - 0
     - ``py``
   * - 103:96
     - 0
     - iterations at the reported level
   * - 119:104
     - 0
     - gain
   * - 127:120
     - 0
     - 0

A level request asks the DMA for the template of the feature at the
requested level and the 32x32 patch of the current image whose top-left
pixel is ``(ox, oy)``. The sequence number is three bits per slot, starts at
0 after a core reset and advances with each request of that slot. ``res_data``
is stable while ``res_valid`` is high. Records of one slot leave in the order
they were made. The order between the two slots is free.

Load stream
-----------

A stream is 142 beats carrying the tag of its request on every beat, with
``dma_last`` on the last beat only.

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
   * - 0 to 13
     - template: beat ``b`` carries words ``8b`` to ``8b+7``, word ``8b+j`` in
       bits ``32j+31:32j``. Word 111 is ignored.
   * - 14 to 141
     - patch: beat ``14+q`` carries rows ``2*(q>>3)`` and ``2*(q>>3)+1``,
       columns ``4*(q&7)`` to ``4*(q&7)+3``. Bits 63:0 hold the upper row's
       first column pair, 127:64 its second pair, 191:128 and 255:192 the
       lower row's pairs. Each pair is one patch word.

A beat whose tag matches a request outstanding at the start of its cycle is
written. Any other beat is consumed and dropped. A request is outstanding
from the cycle after its record is accepted at the result port until its
stream ends. A stream that ends early (``dma_last`` before beat 141) or that
reaches beat 141 without ``dma_last`` ends the request and loses the feature
(reason ``load``); later beats of that tag are dropped until the tag is
requested again. The beats of an ended stream must come before its tag is
requested again, since a slot's tag repeats after eight requests and every
tag starts again at sequence 0 after a core reset.

The streams answering the two slots' requests may interleave beat by beat.
``dma_ready`` is high whenever the core is out of reset and no BIST run is
running, also in quarantine, so that stale streams drain. The only exception
is the template: after each template beat that is written, ``dma_ready`` is
low for 7 cycles while its eight words go into the template macro.

Registers
---------

An access completes in the cycle in which ``reg_ack`` is high, for one cycle,
with ``reg_rdata`` valid in that cycle. ``reg_req``, ``reg_we``, ``reg_addr``
and ``reg_wdata`` stay stable until then. A request held high after the
acknowledge starts the next access. Bits outside a register's fields read 0
and ignore writes. Access latencies are counted from the first rising edge
of ``reg_clk`` at which ``reg_req`` is high to the edge at which ``reg_ack``
is high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - read
     - 0x4B4C5401
     - block identifier
   * - 0x004
     - ``STATUS``
     - read
     - 
     - 0 core in reset, 1 quarantine, 2 slot 0 busy, 3 slot 1 busy, 4 load
       active, 5 BIST requested or running
   * - 0x010
     - ``CTRL``
     - write
     - 0
     - 0 ``restart``: leaves quarantine. 1 ``clear_stall`` (release 2.2):
       returns ``STALL_MAX`` to 0. Both act in the core cycle after the one
       in which the core carries out the write, and a write with both bits
       set does both. Reads as 0x00000002 in releases 2.2 and 2.3 and as 0
       in the others, whatever was written. ``restart`` is written only once
       the DMA has ended every stream requested before the core reset
   * - 0x014
     - ``THRESH``
     - read, write
     - 0x000800
     - 23:0 convergence threshold, 16 fraction bits
   * - 0x018
     - ``ITER_LIMIT``
     - read, write
     - 16
     - 7:0 iterations allowed at one level
   * - 0x01C
     - ``SOLVE_CYCLES``
     - read
     - 0
     - 15:0 cycles from the snapshot to the updated parameters, last solve
   * - 0x020
     - ``ITER_COUNT``
     - read
     - 0
     - 31:0 iterations completed, both slots (wraps)
   * - 0x024
     - ``STALL_MAX``
     - read
     - 0
     - 15:0 longest sampler stall: the cycles of a window in which the
       sampler had a sample to issue and issued none. A window opens at a
       patch write and closes at the first sample issued once no load is
       outstanding, so loads that overlap share one window (at most 256
       cycles). Taken at the window's close. Returns to 0 on a core reset
       and, in releases 2.2 and 2.3, on ``CTRL.clear_stall``
   * - 0x028
     - ``BIST_CTRL`` (release 1.1)
     - read, write
     - 0
     - 0 ``start``, 1 ``background``. 31:2 read as 0.
   * - 0x02C
     - ``BIST_RESULT`` (release 1.1)
     - read
     - 0
     - 0 ``done``, 10:1 pass of macros 0 to 9 (macro 0 in bit 1), 11
       ``busy``: a run is armed or running. 31:12 read as 0.
   * - 0x030
     - ``BIST_FAIL0`` (release 1.1)
     - read
     - 0
     - first failing address: 7:0 macro 0, 15:8 macro 1, 23:16 macro 2,
       31:24 macro 3
   * - 0x034
     - ``BIST_FAIL1`` (release 1.1)
     - read
     - 0
     - first failing address: 7:0 macro 4, 15:8 macro 5, 23:16 macro 6,
       31:24 macro 7
   * - 0x038
     - ``BIST_FAIL2`` (release 1.1)
     - read
     - 0
     - first failing address: 7:0 macro 8, 15:8 macro 9. 31:16 read as 0.

``ID`` and ``STATUS`` are answered in the register domain within 2
``reg_clk`` cycles. ``STATUS`` is a synchronized copy and lags the core by up
to 3 ``reg_clk`` cycles. Accesses to the core registers are carried out in
the core by a four-phase handshake, and acknowledged within 12 ``reg_clk``
cycles while the core is out of reset. In releases 1.0 and 1.0.1 the core
registers run from 0x010 to 0x024, in the others from 0x010 to 0x038. While
the core is in reset such an access waits, and is carried out when the core leaves
reset (see the table below for an access that the reset overtakes). Other addresses read 0 and ignore writes. A core reset returns every core
register, the counters included, to its reset value.

Memory test registers (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the memory test can also be run from the register port.
The register port and the TAP are the two sources of a run. They arm the
same sequencer, and both report the last run that ended. The function is
given in the specification (*klt_tracker specification*, section "BIST and
TAP"). Macro numbers and failing addresses are those of BIST_STATUS (see
TAP below).

A core reset clears ``BIST_CTRL`` and abandons a run. A register reset alone
leaves ``BIST_CTRL`` unchanged, like every core register.

Software runs the test in this order:

1. Write ``BIST_CTRL`` with ``start`` 1 and the ``background`` wanted.
2. Read ``BIST_RESULT`` until ``done`` is 1. That read also holds the pass
   bits.
3. Read ``BIST_FAIL0`` to ``BIST_FAIL2``.
4. Write ``BIST_CTRL`` with ``start`` 0.

The results stay readable after ``start`` is written 0, until the next run
is armed or a core reset. To run again, ``start`` must be written 0 and then
1.

The register view of the result, ``BIST_RESULT`` bits 10:0 and
``BIST_FAIL0`` to ``BIST_FAIL2``, is masked by ``done``. It reads 0 from the
cycle in which a run is armed, by either source, and after a core reset,
until a run ends. While ``done`` is 0 the pass bits therefore read 0, which
does not mean a failure. ``busy`` is not masked. ``STATUS`` bit 5 keeps its
meaning and counts a run armed by either source.

TAP
---

The instruction register is four bits and captures 0001. After
Test-Logic-Reset it holds IDCODE. The TAP's reset is released through two
``tck`` stages, so TMS is ignored on the first two rising edges of ``tck``
after ``trst_n`` rises and must be 1 there.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1B7AC001 (0x2B7AC001 in release 2.2, 0x3B7AC001 in
       release 2.3, 0x4B7AC001 in release 1.0.1, 0x5B7AC001 in release
       1.1.1, 0x6B7AC001 in release 2.0.1)
   * - BIST_CTRL
     - 0100
     - 2 bits: 0 ``start``, 1 ``background``
   * - BIST_STATUS
     - 0101
     - 91 bits: 0 ``done``, 10:1 pass of macros 0 to 9, then the 8-bit first
       failing address of macro ``i`` in bits ``11+8i+7:11+8i``
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

The version field of IDCODE, bits 31:28, tells apart releases whose
registers read alike. It is 1 in releases 1.0, 1.1, 2.0 and 2.1. In
releases 2.1, 2.2 and 2.3 it comes from tie cells that a change of the
metal layers alone can set (see Release 2.1 below), and 2.2 sets it to 2
and 2.3 to 3. Releases 1.0.1, 1.1.1 and 2.0.1 set it to 4, 5 and 6.

Macros 0 to 3 are lane 0's patch banks 0 to 3, 4 to 7 lane 1's, 8 and 9 the
templates of slots 0 and 1. A failing address is 0 for a macro that passed.
``tdo`` changes on the falling edge of ``tck`` and ``tdo_en`` is high in
Shift-IR and Shift-DR. BIST_CTRL holds its value in its update stage until
the next Update-DR, TRST or Test-Logic-Reset, which clear it.

BIST_STATUS shows ``done`` 0 from every Update-DR with BIST_CTRL selected
until the run that follows has ended. Once a run has ended, ``desc_ready``
returns even while ``start`` stays 1. A run starts on a rising edge of ``start`` and takes
at least 2,560 ``core_clk`` cycles. From release 1.1 an edge arms a run only
while no run is armed or running. The status of a run is copied into the TAP
when it ends. In release 1.0 the copy stays until the next BIST_CTRL update,
TRST or Test-Logic-Reset, from release 1.1 also until a later run ends,
whose status then replaces it. To run again, ``start`` must be written 0 and
then 1.

From release 1.1 the TAP copies the result that the core holds for the
memory test registers when any run ends, whichever source armed it. The copy
is made on a rising edge of the TAP's synchronized ``done`` and no longer
needs the TAP's ``start`` to be 1. TRST sets the TAP's edge register for ``done``, so after TRST only a
``done`` that rises later is copied. Neither TRST nor Test-Logic-Reset brings
an old run back.

For runs armed at the TAP, BIST_STATUS ``done`` behaves as in release 1.0.
Release 1.1 differs in these points:

- A run armed from the register port is copied too, so BIST_STATUS can show
  ``done`` 1 with the result of such a run.
- A run that ends just as ``start`` is written 0, so that its ``done``
  reaches the TAP after the update, is copied with a valid result. In
  release 1.0 BIST_STATUS then shows ``done`` 0.
- ``start`` written 1 while a run armed from the register port is pending or
  running starts no new run, and the end of that run is copied.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of ``THRESH`` or ``ITER_LIMIT`` while a feature iterates
     - A convergence test made after ``reg_ack`` uses the new value. One made
       before the access started uses the old value. One in between may use
       either.
   * - A descriptor while a level request of the other slot is outstanding
     - Accepted if a slot is free. Outstanding loads do not block descriptors.
   * - A BIST start while features are being tracked, from the TAP or
       (release 1.1) from the register port
     - ``desc_ready`` falls at once. The features in flight run to their
       records, their loads complete, then the run starts with
       ``desc_ready`` and ``dma_ready`` low until it ends. In release 1.0
       ``start`` written 0 before the run starts withdraws it, from release
       1.1 only when both sources' ``start`` are 0.
   * - DMA beats with a stale tag, or during quarantine
     - Consumed and dropped.
   * - ``res_ready`` held low
     - Records wait in order. The slot that made a waiting record stops,
       loads and the other slot's iterations continue until it also needs the
       port. No record is lost.
   * - A core reset during a register access to a core register
     - An access acknowledged while ``core_rst_n`` is low was carried out
       before the reset, which then cleared its effect. Any other access is
       carried out after the reset ends, then acknowledged. In releases 2.3,
       1.0.1, 1.1.1 and 2.0.1 a read acknowledged while ``core_rst_n`` is
       low returns the register's value from before the reset. Releases
       1.0, 1.1, 2.0, 2.1 and 2.2 differ for reads (see the next row)
   * - A core reset during a read of a core register (releases 1.0, 1.1,
       2.0, 2.1 and 2.2)
     - A read acknowledged while ``core_rst_n`` is low may return the
       register's reset value, because the core loads the read word again
       in each cycle of its logic reset while the request is still up.
       Software reads such a register again once the reset has ended.
       Writes are not affected
   * - A register reset during an access
     - No acknowledge. A write may or may not have taken effect.
   * - ``CTRL.restart`` outside quarantine
     - No effect.
   * - A core reset during a BIST run
     - The run is abandoned and ``done`` stays 0. In releases 1.0 and 1.1 a
       reset asserted at the pin shortly before the run's end can reach the
       BIST too late for this (see the row of a core reset shortly before a
       run ends). A reset of either side alone never starts a run.
   * - A core reset during a BIST run (release 1.1)
     - As above, whichever source armed the run. ``BIST_CTRL`` and
       ``done`` are cleared, so the register view reads 0 until a later run
       ends. The result of the last run that ended, kept in the core, and
       the TAP's copy are unchanged.
   * - Rising edges of both sources' ``start`` in one cycle (release 1.1)
     - One run is armed, with the ``background`` of ``BIST_CTRL`` at the
       register port. Its end is reported to both ports.
   * - A rising edge of one source's ``start`` while a run armed by the
       other is armed or running (release 1.1)
     - Ignored. The pending run serves both sources and keeps its
       ``background``. Its end is reported to both ports.
   * - ``start`` written 0 by one source before the run ends (release 1.1)
     - While the other source's ``start`` is 1, the run goes on. Once both
       are 0, an armed run is withdrawn and a running run abandoned. That
       run never ends, so it sets no ``done`` and the TAP makes no copy.
       The core keeps the previous run's result, and the register view
       reads 0 until a later run ends.
   * - A core reset asserted at the pin shortly before a run ends
       (releases 1.0 and 1.1)
     - A run ends two rising edges of ``core_clk`` before the first edge at
       which ``dma_ready`` is high again. The reset reaches the BIST at the
       fifth rising edge after ``core_rst_n`` falls, so a reset that falls
       more than four cycles before the run's end abandons the run, and the
       TAP makes no copy. One that falls within the last four cycles before
       the end reaches the BIST only after the run has ended, and ``done``
       is high for one to four cycles in between. The TAP then copies the
       run's result if a rising edge of ``tck`` falls within them, and
       otherwise makes no copy, so the outcome depends on the phase of
       ``tck`` against ``core_clk``. A copy always holds the run's result.
       In release 1.1 this holds whichever source armed the run. A reset
       that falls after the run's end is the case of the next row, and
       release 1.0's TAP behaves as that row gives for release 1.1.
   * - A core reset just after a run ends (release 1.1)
     - The TAP either copies the run's result or, if the reset made
       ``done`` fall before the TAP saw it rise, makes no copy. It never
       copies a wrong result. The register view reads 0 after the reset.
   * - A core reset asserted at the pin before a run ends (release 2.0)
     - The run is abandoned and the TAP makes no copy: its ``done`` trails
       the run's end by four ``core_clk`` cycles, within which the
       synchronized reset clears it. A reset asserted after the run's end
       behaves as in the row above.
   * - A register ``start`` in the cycles after a run armed at the TAP has
       ended, while the TAP copies (release 1.1)
     - A new run is armed. The TAP's copy completes and holds the ended
       run's result, which the core keeps until the new run ends. The
       register view reads 0 until then. The end of the new run is copied
       into the TAP as well.
   * - A register ``start`` in quarantine, after a core reset and before
       ``CTRL.restart`` (release 1.1)
     - Allowed. The run starts, since both slots are empty. Stale DMA beats
       are still consumed and dropped, and quarantine still ends only with
       ``CTRL.restart``.
   * - A register reset alone (release 1.1)
     - ``BIST_CTRL``, ``BIST_RESULT`` and ``BIST_FAIL0`` to ``BIST_FAIL2``
       are unchanged. It never arms, withdraws or abandons a run.
   * - An access to the memory test registers in the first cycle after a
       core reset or a register reset ends (release 1.1)
     - Completes normally, with the same effect as at any other time. An
       access made while the core is in reset waits for the reset to end,
       as for every core register. After a core reset ``BIST_CTRL`` and the
       register view read 0.
   * - ``CTRL.clear_stall`` while a stall window is open (release 2.2)
     - The window goes on counting. At its close ``STALL_MAX`` takes the
       window's whole count if that is larger than the value it then holds.
   * - A window that closes near ``CTRL.clear_stall`` (release 2.2)
     - The clear acts in cycle ``A+1``, where ``A`` is the core cycle in
       which the write is carried out. A window that closes in ``A+1`` is
       lost, because the clear wins. One that closes earlier is cleared,
       and one that closes later counts.
   * - A window that closes between a read of ``STALL_MAX`` and the clear
       that follows it (release 2.2)
     - Lost: the read does not show it and the clear removes it. A read
       carried out in core cycle ``R`` shows the windows that closed before
       ``R``. With the two accesses back to back (the request held high over
       the read's acknowledge), the clear is carried out about 7
       ``reg_clk`` cycles after the read. A close in any of 30 core cycles
       is then lost, as measured by the testbench with ``core_clk`` at
       1.0 ns and ``reg_clk`` at 4.0 ns. Accesses that are not back to back
       lose more. No access reads and clears in one.
   * - ``CTRL`` written with ``restart`` and ``clear_stall`` set (release 2.2)
     - Both act in the same cycle. In quarantine the core leaves quarantine
       with ``STALL_MAX`` at 0. Outside quarantine ``restart`` has no effect
       and ``STALL_MAX`` is cleared.
   * - ``CTRL.clear_stall`` in quarantine, while the core is in reset, or in
       the first cycle after a core reset or a register reset ends
       (release 2.2)
     - As for every core register access. In quarantine the write is
       carried out at once, and ``STALL_MAX`` is already 0 after the core
       reset that began quarantine. A write made while the core is in reset
       waits, and the clear (and a ``restart`` in the same write) acts once
       the write is carried out after the reset. A register reset alone
       leaves ``STALL_MAX`` unchanged, and a clear written just after it
       acts as at any other time.

Release 2.1
-----------

Release 2.1 gates the clocks of idle registers and macros inside the block
and adds spare cells and revision bits. None of this is seen at the ports,
and every case in this document holds for 2.1 as for release 2.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
   * - Ports, their clocks and edges, the handshakes and their cycles
     - as release 2.0
   * - Descriptors, result records and load streams
     - as release 2.0, in format, order and cycle
   * - DMA beats with a stale tag, or while no load is open or outstanding
     - consumed and dropped as in release 2.0
   * - Registers: map, reset values, access and acknowledge cycles
     - as release 2.0
   * - Resets of each domain alone and together, quarantine
     - as release 2.0
   * - Memory test from the TAP and the register port, and its results
       after a core reset
     - as release 2.0
   * - TAP instructions and data registers
     - as release 2.0. IDCODE reads 0x1B7AC001, with bits 31:28 driven by
       revision cells that a metal-only change can set to another version
   * - Scan
     - sixteen chains as in release 2.0, in the order of 2.1's chain
       description. ``scan_en`` opens every clock gate, so every register
       on the chains shifts. The spare flip-flops are on no chain
   * - Where requests meet
     - every outcome of that table as in release 2.0

Release 2.2
-----------

Release 2.2 adds a clear of ``STALL_MAX`` to release 2.1, so that software
can take the longest load stall of each frame without a core reset, and sets
the version field of IDCODE to 2. ``CTRL`` reads 0x00000002, which tells
software in the vehicle, where the TAP cannot be reached, that the clear
exists.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
   * - ``CTRL`` (0x010)
     - bit 1 ``clear_stall`` added. Reads 0x00000002
   * - ``STALL_MAX`` (0x024)
     - cleared by ``CTRL.clear_stall`` as well as by a core reset. The
       outcomes of a clear that meets a window are in the table of
       section "Where requests meet"
   * - IDCODE
     - 0x2B7AC001, version field 2
   * - ``ID`` (0x000)
     - 0x4B4C5401, as release 2.1
   * - Scan
     - sixteen chains as in release 2.1, but that the clear's register, a
       spare flip-flop of 2.1, joins one of them in the register port, in
       the order of 2.2's chain description
   * - Everything else: ports, pins, clocks, registers and reset values,
       access and acknowledge cycles, resets, quarantine, memory test,
       and every other outcome where requests meet
     - as release 2.1

Release 2.3
-----------

Release 2.3 is release 2.2 with the read word of a core register held
through a core reset, so that a read acknowledged while ``core_rst_n`` is
low returns the register's value from before the reset. It sets the version
field of IDCODE to 3. Registers read as in release 2.2, ``CTRL`` included,
so software tells 2.3 from 2.2 only through IDCODE.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.3
   * - A core reset during a read of a core register
     - the read returns the register's value from before the reset, as the
       table of section "Where requests meet" gives
   * - An access whose request reaches the core in the first cycle after
       its logic reset
     - carried out one ``core_clk`` cycle later than in release 2.2, within
       the same acknowledge limit
   * - IDCODE
     - 0x3B7AC001, version field 3
   * - Everything else: ports, pins, clocks, registers and reset values,
       access and acknowledge cycles, resets, quarantine, memory test,
       scan chains, the clear of ``STALL_MAX``, and every other outcome
       where requests meet
     - as release 2.2

Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with the read word of a core register held
through a core reset, the change of release 2.3, so that a read
acknowledged while ``core_rst_n`` is low returns the register's value from
before the reset. It sets the version field of IDCODE to 4. Registers read
as in release 1.0, so software tells 1.0.1 from 1.0 only through IDCODE.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1
   * - A core reset during a read of a core register
     - the read returns the register's value from before the reset, as the
       table of section "Where requests meet" gives
   * - An access whose request reaches the core in the first cycle after
       its logic reset
     - carried out one ``core_clk`` cycle later than in release 1.0, within
       the same acknowledge limit
   * - IDCODE
     - 0x4B7AC001, version field 4
   * - Everything else: ports, pins, clocks, registers and reset values,
       access and acknowledge cycles, resets, quarantine, memory test from
       the TAP, scan chains, and every other outcome where requests meet
     - as release 1.0, which has no memory test registers

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with the read word of a core register held
through a core reset, as in release 1.0.1, and the version field of IDCODE
set to 5. Registers read as in release 1.1, so software tells 1.1.1 from
1.1 only through IDCODE.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1.1
   * - A core reset during a read of a core register
     - the read returns the register's value from before the reset, as the
       table of section "Where requests meet" gives
   * - An access whose request reaches the core in the first cycle after
       its logic reset
     - carried out one ``core_clk`` cycle later than in release 1.1, within
       the same acknowledge limit
   * - IDCODE
     - 0x5B7AC001, version field 5
   * - Everything else: ports, pins, clocks, registers and reset values,
       access and acknowledge cycles, resets, quarantine, memory test from
       both sources, scan chains, and every other outcome where requests
       meet
     - as release 1.1

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the read word of a core register held
through a core reset, as in release 1.0.1, and the version field of IDCODE
set to 6. Registers read as in release 2.0, so software tells 2.0.1 from
2.0 only through IDCODE.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0.1
   * - A core reset during a read of a core register
     - the read returns the register's value from before the reset, as the
       table of section "Where requests meet" gives
   * - An access whose request reaches the core in the first cycle after
       its logic reset
     - carried out one ``core_clk`` cycle later than in release 2.0, within
       the same acknowledge limit
   * - IDCODE
     - 0x6B7AC001, version field 6
   * - Everything else: ports, pins, clocks, registers and reset values,
       access and acknowledge cycles, resets, quarantine, memory test,
       scan chains, and every other outcome where requests meet
     - as release 2.0
