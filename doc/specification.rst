klt_tracker specification
=========================

``klt_tracker`` tracks image features for a front camera. For each feature it
refines eight parameters (a 2x2 matrix, a translation, a gain and a bias) by
Gauss-Newton iterations over a 21x21 window, level by level down an image
pyramid, and reports the position at level 0 or that the feature was lost. Two
features are in flight at once, one in each of two slots. The block is one flat
ASAP7 level with ten SRAM macros, timed at 900 MHz at SS (0.63 V, 100 C).

The ports, registers and the order of events at them are given in the
interface document (*klt_tracker interface*). This document gives the
function, the arithmetic, the structure and the implementation plan. The
reference model in ``model/`` implements the arithmetic and control below bit
for bit, and the testbench takes its expected results from it.

Operation
---------

Software, or the camera pipeline's sequencer, sends a descriptor for each
feature: its identifier, the pyramid level to start at and its estimated
position at that level. The block takes the descriptor into a free slot and
sends a level request on the result stream. The pyramid DMA answers the
request with one stream of 142 beats: the feature's 21x21 template at that
level, then the 32x32 patch of the current image around the requested origin.

Once the load is complete the slot iterates. Each iteration warps the window
into the patch, samples it, accumulates the 8x8 normal equations, solves them
and updates the parameters. When the translation update falls below the
programmed threshold the feature moves one level down: its position doubles,
and a new level request asks for the next patch and template. At level 0 the
block reports the feature as tracked and frees the slot. A feature that
leaves its patch, meets a singular system, or runs out of iterations at one
level is reported lost and its slot is freed.

While one slot samples, the solver works on the other slot's previous
iteration, so in steady state the two slots alternate on the sampler and the
sampler is busy in every cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``warp_generator``
     - Steps the warped coordinate of two window samples per cycle, one for
       each lane, from the sampling slot's parameters.
   * - ``sample_lane`` (two)
     - Forms the addresses of its four patch banks, reads the 2x2 footprint,
       interpolates pixel and both gradients, forms the residual, the base
       products and the weighted products of the sample.
   * - ``normal_accumulator``
     - Adds the two lanes' products into 43 accumulators and hands a snapshot
       to the solver at the end of each iteration.
   * - ``cholesky_solver``
     - Converts the snapshot to FP32, factors the augmented 8x9 system and
       back-substitutes on one ``fp_fma`` and one ``fp_rsqrt``, and converts
       the solution to parameter increments.
   * - ``convergence_controller``
     - Owns the two slots, takes descriptors, applies updates, tests
       convergence and the exit conditions, steps down the pyramid and writes
       result records. Runs the patch check on the four warped corners.
   * - ``load_controller``
     - Matches DMA beats to outstanding level requests and writes them into
       the template and patch macros.
   * - ``register_port``
     - Register access on ``reg_clk`` and the handshake to the core's
       registers.
   * - ``memory_bist``
     - One March C- sequencer for all ten macros.
   * - ``jtag_tap``
     - IEEE 1149.1 controller with BYPASS, IDCODE, BIST_CTRL and BIST_STATUS.

Wrappers hold every macro and special cell: ``patch_ram`` and
``template_ram`` (macro, DMA, sampler and BIST multiplexers, BIST comparator),
``clock_gate`` (``ICGx1_ASAP7_75t_R`` with its test enable), ``sync_cell``
(two-stage synchronizer) and ``reset_sync``.

Window and coordinates
----------------------

The window offsets are integers ``u`` and ``v`` from -10 to 10. Sample
number ``n = 21*(v+10) + (u+10)`` runs from 0 to 440 in row order. In cycle
``k`` of an iteration (0 to 220) lane 0 takes sample ``2k`` and lane 1 takes
sample ``2k+1``; lane 1 is idle in cycle 220.

A slot holds these parameters. All are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Format
     - Meaning
   * - ``m11 m12 m21 m22``
     - 32 bits, 16 fraction bits
     - warp matrix, identity at a descriptor
   * - ``tx ty``
     - 32 bits, 16 fraction bits
     - window centre in patch coordinates (pixels)
   * - ``ox oy``
     - 16 bits, integer
     - patch origin in level coordinates
   * - ``gain``
     - 16 bits unsigned, 14 fraction bits
     - 1.0 (16384) at a descriptor
   * - ``bias``
     - 14 bits, 4 fraction bits
     - 0 at a descriptor
   * - ``level``
     - 3 bits
     - current pyramid level
   * - ``iterations``
     - 8 bits
     - iterations run at the current level

The warped coordinate of a sample is exact integer arithmetic on the 16-bit
fraction::

    x = tx + m11*u + m12*v
    y = ty + m21*u + m22*v

The warp generator reaches it by adding ``m11`` (``m21``) along a row and
``m12`` (``m22``) from one row start to the next. Every step is exact, so the
stepped coordinate equals the formula. The position of the window centre in
level coordinates is ``P = ox*65536 + tx`` (and likewise ``y``), a 32-bit
value with 16 fraction bits.

Patch check
  Before every iteration, the four corners ``(u, v) = (+-10, +-10)`` are
  warped. The feature is lost (reason ``window``) unless, for every corner,
  ``0 <= x < 31*65536`` and ``0 <= y < 31*65536``. A parallelogram's corners
  bound all its points, so every footprint then lies in the patch.

Patch memory
------------

A patch is 32x32 pixels. A pixel is 32 bits: intensity in bits 7:0 (unsigned),
horizontal gradient ``gx`` in bits 19:8 and vertical gradient ``gy`` in bits
31:20 (both 12-bit two's complement, in units of 1/8 intensity level per
pixel).

Each lane has four ``fakeram_256x64`` banks. Column pair ``p = c >> 1`` of row
``r`` is one 64-bit word (even column in bits 31:0, odd column in 63:32), in
bank ``{r[0], p[0]}`` (bank 0 to 3) at address ``{slot, r[4:1], p[3:1]}``. Both
slots' patches are held, in the two halves of each bank. The two lanes hold
identical copies.

Footprint read
  The integer parts ``xi = x[20:16]`` and ``yi = y[20:16]`` and the fractions
  ``fx = x[15:8]`` and ``fy = y[15:8]`` (truncated) select pixels
  ``p00 = (yi, xi)``, ``p01 = (yi, xi+1)``, ``p10 = (yi+1, xi)`` and
  ``p11 = (yi+1, xi+1)``. Rows ``yi`` and ``yi+1`` differ in parity, and so do
  the pairs of ``xi`` and ``xi+1`` when ``xi`` is odd, so each bank supplies at
  most one word and one read of all four banks returns the footprint. The
  bank address and select are formed in the cycle in which they are presented
  to the macros.

Template memory
---------------

Each slot has its own ``fakeram7_256x32``. Word ``w`` holds template pixels
``4w`` to ``4w+3`` (8 bits each, pixel ``4w`` in bits 7:0), words 0 to 110.
The two samples of one cycle always lie in one word.

Interpolation and residual
--------------------------

With ``wx0 = 256 - fx``, ``wx1 = fx``, ``wy0 = 256 - fy`` and ``wy1 = fy``,
each channel ``c`` (intensity unsigned, gradients signed) is interpolated as::

    full = wy0*(wx0*c00 + wx1*c01) + wy1*(wx0*c10 + wx1*c11)

which has 16 fraction bits. Then (``>>`` is an arithmetic shift)::

    I  = (full_intensity + 2048) >> 12          12 bits unsigned, 4 fraction bits
    Gx = (full_gx + 32768) >> 16                12 bits, gx units
    Gy = (full_gy + 32768) >> 16                12 bits, gy units
    gT = (gain*T + 512) >> 10                   15 bits unsigned, 4 fraction bits
    e  = I - gT - bias                          16 bits, 4 fraction bits

where ``T`` is the 8-bit template pixel of the sample. None of these can
overflow its width (``e`` lies within -24,511 and 12,272).

Normal equations
----------------

The Jacobian row of a sample, in the parameter order ``m11 m12 tx m21 m22 ty
gain bias``, is taken as::

    J = [Gx*u, Gx*v, Gx, Gy*u, Gy*v, Gy, T, 1]

The lane first forms the nine base products ``Gx*Gx``, ``Gx*Gy``, ``Gy*Gy``,
``Gx*T``, ``Gy*T``, ``T*T``, ``Gx*e``, ``Gy*e`` and ``T*e``, then weights
them and the linear terms by ``u*u``, ``u*v``, ``v*v``, ``u``, ``v`` or 1 to
obtain every product ``J[i]*J[j]`` and ``J[i]*e``. The accumulator sums, over
the 441 samples, the 35 upper entries ``H[i][j] = sum J[i]*J[j]`` (``i <= j``,
all but ``H[7][7]``) and the eight entries ``R[i] = sum J[i]*e``. ``H[7][7]``
is the constant 441.

Every accumulator is 40 bits. The largest sum in magnitude is
``sum Gx*Gx*u*u <= 441 * 2048^2 * 100 = 1.85e11``, below ``2^39 = 5.5e11``, and
``|sum Gx*e*u| <= 441 * 2048 * 24511 * 10 = 2.2e11``, so no accumulator
overflows on any input.

Solver arithmetic
-----------------

``fp_fma(a, b, c)`` is the IEEE 754 binary32 value of ``a*b + c`` rounded
once, to nearest even. Subnormal inputs are taken as zero and subnormal
results are flushed to zero. A result is flushed when its magnitude, after
rounding to 24 significant bits with an unbounded exponent, is below
``2^-126``. A result that is zero, exactly or by flushing, is +0. Overflow
gives an infinity of the right sign. A NaN input, an infinite result of
opposite infinities or ``0*inf`` gives the NaN ``0x7FC00000``.

``fp_rsqrt(d)`` fails for a zero (subnormals included), negative, infinite
or NaN ``d``. Otherwise, with ``d = X * 2^(2k)``, ``X`` in [1, 4) held as a
25-bit integer ``Xi`` with 23 fraction bits::

    i   = (Xi >> 17) - 64                      0 to 191
    y0  = round(65536 / sqrt((i + 64.5) / 64)) 16-bit table entry
    t   = (y0*y0) >> 16
    U   = (Xi*t) >> 15                         24 fraction bits
    y1  = (y0*(3*2^24 - U)) >> 17              24 fraction bits

and the result is ``y1 * 2^(-24-k)``, normalised by truncation to 24 bits of
significand. ``y1`` lies between 8,388,600 and 16,776,961, so it has 23 or
24 significant bits. The relative error is below ``2^-15`` (the largest over
all 2^24 significands is 2.86e-5, set by the truncation of ``t``).

Conversion and system
  Each accumulator is converted to FP32 exactly rounded to nearest even.
  The augmented 8x9 matrix is ``a[i][j] = H[j][i]`` for ``j <= i < 8`` and
  ``a[8][j] = -R[j]``.

Factorization
  For column ``m`` from 0 to 7, every entry ``a[i][m]`` with ``m <= i <= 8``
  starts at its converted value and is reduced in ascending ``k < m`` by
  ``a = fp_fma(-L[i][k], L[m][k], a)``. Then ``r[m] = fp_rsqrt(a[m][m])``, and
  ``L[i][m] = fp_fma(a[i][m], r[m], 0)`` for ``i > m``. ``y[m] = L[8][m]``.
  The order of operations between different entries is free, so the
  hardware schedule does not change the result.

Back substitution
  ``c[k][i] = fp_fma(L[k][i], r[i], 0)`` for ``i < k < 8`` and
  ``z[i] = fp_fma(y[i], r[i], 0)``. Then for ``i`` from 7 down to 0,
  ``d[i]`` starts at ``z[i]`` and is reduced in descending ``k`` from 7 to
  ``i+1`` by ``d = fp_fma(-c[k][i], delta[k], d)``, and ``delta[i] = d``.
  Scaling the coefficients by the reciprocal pivot ahead of time leaves one
  FMA latency per unknown on the dependent chain.

Parameter increments
  ``delta[i]`` is multiplied exactly by ``2^15`` for ``i`` 0 to 5, by
  ``-2^10`` for ``gain`` and by -1 for ``bias``, rounded to an integer (half
  away from zero) and saturated to -2^23 .. 2^23-1. The matrix and translation
  terms are added to their 32-bit registers with saturation, ``gain`` is
  saturated to 0 .. 65535 and ``bias`` to -8192 .. 8191. These scales follow
  from the units: the intensity derivative along ``x`` is ``2*Gx`` residual
  units per pixel, and the parameters carry 16 fraction bits.

Convergence and exits
---------------------

After each update the controller applies, in this order:

1. If ``fp_rsqrt`` failed on any pivot, or any ``delta`` is infinite or NaN,
   the feature is lost (reason ``pivot``) and no update is applied.
2. ``iterations`` is incremented. The update has converged when both
   translation increments lie strictly inside the threshold:
   ``|dtx| < THRESH`` and ``|dty| < THRESH`` (saturated increments, 16
   fraction bits). A threshold of 0 never converges.
3. Converged at level 0: tracked record with ``P``. Converged above level 0:
   ``P' = 2*P``, ``ox' = (P'x >> 16) - 15``, ``tx' = P'x - ox'*65536`` (and
   likewise in ``y``), ``level`` decremented, ``iterations`` cleared, the
   matrix, gain and bias kept, and a level request is sent.
4. Not converged and ``iterations >= ITER_LIMIT``: lost (reason ``limit``).
5. Otherwise the patch check runs on the new parameters, and the feature is
   either reissued or lost (reason ``window``).

A new descriptor starts at ``P`` from the descriptor, ``ox = (Px >> 16) -
15``, ``tx = Px - ox*65536`` (so ``tx`` lies in [15, 16)), identity matrix,
gain 1.0, bias 0. The patch check also runs before the first iteration of
each level, once its load is complete.

``THRESH`` resets to 2048 (1/32 pixel) and ``ITER_LIMIT`` to 16. A load
stream that ends early or runs long makes the feature lost (reason
``load``).

Control
~~~~~~~

``convergence_controller`` keeps one state per slot. A slot leaves each
state on the events below, and every other event leaves it where it is.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning and exit
   * - free
     - Empty. A descriptor taken into the slot sets the parameters, advances
       the sequence number and goes to request.
   * - request
     - A level request waits for the result port. Taken at the port: load.
   * - load
     - The request is outstanding. ``load_done``: check. ``load_error``:
       report, reason ``load``.
   * - check
     - Waits for the patch check, then two cycles in it. Inside: ready.
       Outside: report, reason ``window``.
   * - ready
     - Waits for the sampler. The start pulse carries the slot's parameters
       and moves it to sample.
   * - sample
     - The warp generator issues the iteration. ``issue_done``: solve.
   * - solve
     - Waits for the solver's ``done`` with its slot. The update and the
       exit rules are applied at that edge: report, step, or check again.
   * - step
     - One cycle that doubles the position, centres the new origin, lowers
       the level and advances the sequence number. Then request.
   * - report
     - A tracked or lost record waits for the result port. Taken: free.

The update writes the parameters at the edge that ends the ``done`` cycle.
The patch check that follows it has priority over a check after a load, so
the updated slot starts in the second cycle after the update when the
sampler is free, and its first coordinate is registered two cycles later
(``W`` = 4). A start may come in the ``issue_done`` cycle of the other slot,
so the sampler idles for two cycles between iterations. The check's first
stage registers ``m11 +- m12`` and ``m21 +- m22``. Its second multiplies
them by 10, adds them to and subtracts them from ``tx`` and ``ty``, and
compares the eight corner coordinates. The matrix and translation sums of
the update are not saturated, because the check keeps every such term below
2^21 before an update and an increment is below 2^23.

Results
  One output register holds a record while ``res_valid`` is high. It is
  loaded from a waiting slot when empty, slot 0 first, and a taken record
  leaves it empty for one cycle. A slot has at most one record waiting, so
  each slot's records leave in order, and a slot whose record waits stops
  while the other slot goes on.

Tags
  Each slot counts its sequence number from 7 at a core reset, and advances
  it when it makes a request, so its first request carries 0. The record
  carries ``{slot, sequence}``. In the cycle after the record is taken,
  ``req_open`` of the slot pulses with ``req_seq``. ``load_controller``
  decides everything about a beat in its transfer cycle: the beat matches
  if its slot's request is outstanding in that cycle (``req_open`` counts)
  and the sequence agrees. A matched beat advances the slot's beat count,
  and ``dma_last`` or beat 141 ends the request: ``load_done`` if both come
  together, ``load_error`` otherwise. A patch beat is written to all eight
  banks in the next cycle, which is also the cycle in which the sampler
  holds. A template beat is kept in the beat register and written as eight
  words in the next eight cycles. ``dma_ready`` is low for the first seven
  of them, so the next beat can be taken with the eighth.

Quarantine
  A core reset sets quarantine, and only ``CTRL.restart`` clears it.
  ``desc_ready`` is the free-slot condition and-ed with no quarantine, no
  ``bist_armed`` and no ``bist_running``. ``idle`` for ``memory_bist``
  means both slots free, no load outstanding or writing its template, and
  ``desc_ready`` low, so that no descriptor can enter as a run starts.

Counters
  ``SOLVE_CYCLES`` is the count of cycles from the cycle of ``snap_take``
  to the cycle after ``done``, the first in which the updated parameters
  are in the slot's registers. ``ITER_COUNT`` counts
  updates that were applied, as the ``iterations`` field does. For
  ``STALL_MAX`` a window opens at a patch write and closes at the first
  sample issued once no load is outstanding. It counts the cycles in which
  the warp generator is busy and a patch write holds it, and its count
  replaces ``STALL_MAX`` when larger. Loads that overlap share one window.

Register handshake
  The register side answers ``ID``, ``STATUS`` and unused addresses in the
  cycle after it sees the request. From release 1.1 the core registers also
  include ``BIST_CTRL``, ``BIST_RESULT`` and ``BIST_FAIL0`` to
  ``BIST_FAIL2``, which are unused addresses in release 1.0 (see BIST and
  TAP). For a core register it holds word address, write flag and data,
  then raises a request level one cycle later. The core sees it through ``sync_cell``, makes the access in one
  cycle, waits four cycles and raises its acknowledge, which returns
  through ``sync_cell``. The register side then drops its request, gives
  ``reg_ack`` with the core's read data, and starts a new request only
  after the acknowledge has fallen. An access takes at most 7 ``reg_clk``
  cycles, also back to back. Cycles are counted from the first rising edge
  of ``reg_clk`` at which ``reg_req`` is high to the edge at which
  ``reg_ack`` is high. The core raises its acknowledge only while the
  request is still up and its port stayed open for the four cycles, which
  holds exactly when ``core_rst_n`` was high one cycle after the access. An
  access that a core reset overtakes is therefore made again after the
  reset from the held request, and a request withdrawn by a register reset
  gets no acknowledge. The core follows the request only while
  ``reg_rst_n``, synchronized into ``core_clk``, is high. The register
  side's request flop is unknown until its own reset has acted, and a
  minimum-length register reset has reset it before the port rises, so a
  random power-up state can never make a core access. The status bits are
  registered in the core and pass through one ``sync_cell`` each.

  A core reset alone is seen by the register side only through the
  acknowledge. An access whose acknowledge reaches ``reg_ack`` while
  ``core_rst_n`` is low was made before the reset, which then cleared it,
  and a read returns the register's value from before the reset. With a
  core reset of the minimum length (section "Clocks and resets") or longer,
  every acknowledge after ``core_rst_n`` rises belongs to an access made
  after the reset. Here "after ``core_rst_n`` rises" means that the
  ``reg_clk`` edge at which ``reg_ack`` is sampled high comes after the
  rise. With a shorter reset, an acknowledge near the release may still
  belong to an access made before it.

  The core's read word, ``core_rdata_q``, is loaded at the access and must
  hold until the register side has taken it. During the logic reset
  ``core_done_q`` and ``core_ack_q`` are held at 0 while the request may
  still be up, so in releases 2.3, 1.0.1, 1.1.1 and 2.0.1 the core also
  leaves the request alone while ``status_q[0]``, its logic reset one cycle
  late, is high: from the second cycle of the logic reset to the first
  cycle after it. In the reset's first cycle an acknowledge in flight still
  holds ``access`` low. Releases 1.0, 1.1, 2.0, 2.1 and 2.2 lack that term.
  They carry out the held request again in every cycle of the logic reset
  and load the read word with reset values, so a read acknowledged while
  ``core_rst_n`` is low can return the register's reset value (section
  "Release 2.3").

Reset sequence
  ``reset_sync`` on ``core_clk`` and ``reg_clk`` passes the raw reset
  through the two stages of ``sync_cell``, then a close stage, then the
  logic reset stage. With the raw reset falling before clock edge 1, the
  port-open output falls after edge 3, the ready, valid and acknowledge
  flip-flops clear at edge 4, the logic reset is low after edge 4 and the
  logic clears at edge 5. On release the port-open output and the logic
  reset rise together after edge 4, so the logic runs from edge 5 and the
  first transfer can complete at edge 6. The port-open output is the close
  stage and-ed with the logic reset stage, which keeps every port closed
  while the logic behind it is in reset. None of these flip-flops has an
  asynchronous reset. On ``tck`` the two stages clear asynchronously with
  ``trst_n`` and release after two edges. With ``test_mode`` high both
  outputs follow the raw reset port.

Pipeline and schedule
---------------------

A sample passes these stages, 11 cycles from the registered warped
coordinate to the accumulator (the architecture allows 12):

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - warped coordinate registered, per lane
   * - 2
     - bank addresses and selects formed and presented to the macros; template address presented
   * - 3
     - macro read, footprint selected and registered
   * - 4 to 6
     - bilinear interpolation of three channels, ``gT`` and the residual
   * - 7
     - Jacobian terms registered
   * - 8
     - base products
   * - 9
     - weighted products
   * - 10
     - lane sum
   * - 11
     - accumulate

Each sample carries its slot and last flags. The accumulator snapshots its
sums on the last sample and clears them in the same cycle, so the next
iteration accumulates from the next cycle with no gap.

With solve time ``S`` (snapshot to updated parameters, conversion and update
included) and ``W`` cycles from updated parameters to the next registered
coordinate, the iteration period with both slots busy is::

    T = max(221, S, (234 + S + W) / 2)

The budget is ``S <= 228`` and ``W <= 4``, so ``T <= 233`` against the
requirement of 240. The solver schedule is given below in its own section.

Sampling pipeline
~~~~~~~~~~~~~~~~~

The warp generator issues a sample from its stage-1 registers in cycle
``t``. Stage ``k`` of that sample then works in cycle ``t + k - 2`` and
registers its result at the end of it, so the sums that include the last
sample of an iteration are in the snapshot registers, and ``snap_valid`` is
high, in cycle ``t + 10``.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Stage
     - Work in the cycle
     - Registered at its end
   * - 1
     - next coordinate of each lane: ``2*m11`` added along a row, or the
       start of the next row taken when a lane passes ``u = 10``
     - ``x``, ``y``, ``u``, ``v`` of each lane, cycle count, slot
   * - 2
     - bank addresses and enables from ``x[20:16]`` and ``y[20:16]``, template
       word address from the cycle count, all presented to the macros
     - row parity, ``xi[1:0]``, template byte, ``fx``, ``fy``, ``u``, ``v``
   * - 3
     - macro read, row swap and column select of the four pixels, template
       byte select
     - four pixel words, ``T``
   * - 4
     - ``256*c0 + fx*(c1 - c0)`` of each channel in both rows
     - six row values
   * - 5
     - lower row minus upper row
     - upper row, difference
   * - 6
     - ``256*upper + fy*difference`` plus the rounding constant, ``gain*T + 512``
     - ``I``, ``Gx``, ``Gy``, ``gT``
   * - 7
     - residual ``e``, weights ``u*u``, ``u*v`` and ``v*v``
     - ``Gx``, ``Gy``, ``T``, ``e``, ``u``, ``v``, weights
   * - 8
     - the nine base products
     - base products and the linear terms
   * - 9
     - weighted products
     - 40 lane products
   * - 10
     - invalid lane masked to 0, sum of the two lanes
     - 43 lane sums
   * - 11
     - accumulate, and on the last sample the snapshot
     - 43 sums, snapshot

The row forms of stages 4 to 6 equal ``wx0*c0 + wx1*c1`` and the weighted
sum in ``y`` exactly, so the interpolation is the one given above. ``H13``,
``H23`` and ``H24`` equal ``H04``, ``H05`` and ``H15`` and are taken from the
same lane register. Each lane product is held in the width that its bounds
need and widened to 30 bits at the lane output. A sum of 441 products needs
9 bits more than one product, so each sum is held in that width and widened to
40 bits in the snapshot. The sums are clocked through a clock gate that opens
for a valid lane sum, and the snapshot through one that opens on the last
sample.

A ``start`` in cycle ``c`` loads the parameters at its end, with
``tx - 10*m12`` formed on the way in. The first row is formed in cycle
``c+1``, and the first sample is issued in cycle ``c+2``. ``busy`` is high from
``c+1`` through the last issue cycle and ``issue_done`` in the cycle after it,
which is also the earliest cycle for the next ``start``. ``stall`` acts in its
own cycle: the stage-1 registers hold, both lanes' valid bits are 0 and no
bank is enabled, so a patch write can own the macros in that cycle. The
stages behind stage 1 run on with an empty slot. ``s1_tbyte`` is the byte of
lane 0's sample in the template word (``n & 3``), and lane 1 takes the next
byte.

Each RAM wrapper gives its macro to the BIST side while ``bist_running`` is
high, else to a DMA write, else to a sampler read, and enables it only for an
access. Up to release 2.0 it needs neither ``scan_en`` nor ``test_mode``.
From release 2.1 it takes ``scan_en`` for the clock gate of its macro
(section "Release 2.1"). Bit ``i`` of the
BIST word is the pattern bit, inverted in the even bits when the background is
1, so background 1 writes ``0x5555...`` for pattern 0.

Load
----

A patch beat takes the patch macros for one cycle, in which the warp
generator issues no sample. Template beats go to the loading slot's own
template macro and take nothing from the sampler. The template macro is 32
bits wide, so each template beat is held in a buffer and written as eight
words in eight cycles, during which the load controller accepts no further
beat. A full load therefore
stalls the other slot's sampling for 128 cycles plus at most a few cycles of
restart, against the requirement of 150.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - 1.111 ns (10 ns in shift)
     - 30 / 8 ps
     - tracking, load, BIST, core registers
   * - ``reg_clk``
     - 4.0 ns (10 ns in shift)
     - 100 / 8 ps
     - register port
   * - ``tck``
     - 20 ns
     - 500 / 8 ps
     - TAP

The three clocks are mutually asynchronous. Every crossing passes through
``sync_cell`` or a four-phase handshake built on it.

``core_rst_n`` and ``reg_rst_n`` are synchronized in both assertion and
release by ``reset_sync``: two synchronizing stages, then a port-close
stage, then the logic reset one cycle later. The ready and valid outputs of
the domain are cleared by the port-close stage, so they change only at a
clock edge, and the logic behind a port is reset only after the port is
closed. ``test_mode`` bypasses the synchronizer so that the reset ports
control the resets during scan. ``trst_n`` resets the TAP asynchronously, as
IEEE 1149.1 requires, and is released through ``reset_sync`` on ``tck``.

Minimum reset lengths, with every clock running: ``reg_rst_n`` 8
``reg_clk`` cycles, ``trst_n`` 2 ``tck`` cycles, and ``core_rst_n`` 5
``core_clk`` cycles plus 3 ``reg_clk`` cycles, which is 16 ``core_clk``
cycles at 1.111 ns (releases 1.0, 1.1, 1.0.1 and 1.1.1) and 18 at 1.000 ns
(releases 2.0, 2.0.1, 2.1, 2.2 and 2.3). The core reset must outlast the
register handshake's return path. The core raises an acknowledge at the latest on the third ``core_clk`` edge
after ``core_rst_n`` falls, and its logic reset clears it on the fifth. The
register side catches it before then, and ``reg_ack`` is sampled high three
``reg_clk`` edges later, up to 5 ``core_clk`` plus 3 ``reg_clk`` cycles
after the fall. With a shorter reset, an access acknowledged after the reset
could have been carried out before it and then cleared by it.

A core reset alone empties both slots, drops pending results, aborts a load,
a solve and a BIST run, returns ``THRESH`` and ``ITER_LIMIT`` to their reset
values and puts the core into quarantine: ``desc_ready`` stays low and every
DMA beat is consumed and dropped until ``CTRL.restart`` is written. A stream
that was in flight across the reset therefore cannot reach a new feature
until its tag is requested again, and tags restart from sequence 0, so
``CTRL.restart`` is written only once the DMA has ended every stream
requested before the reset. A register reset alone aborts a
register access in progress (a write that had not been acknowledged may or
may not take effect) and leaves the core running. From release 1.1 a core
reset also clears the register ``BIST_CTRL`` and the done flag of the
register view, and a register reset alone leaves both, and any run,
unchanged. A TRST alone returns the TAP to Test-Logic-Reset, clears
BIST_CTRL and the captured BIST status, and leaves tracking alone.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
     - Timed
   * - ``func``
     - all three at speed
     - ``test_mode`` 0, ``scan_en`` 0
     - tracking, register port, TAP
   * - ``shift``
     - ``core_clk`` and ``reg_clk`` at 10 ns, in phase; ``tck`` 20 ns
     - ``test_mode`` 1
     - scan chains and ``scan_en``
   * - ``capture``
     - all three at speed
     - ``test_mode`` 1, ``scan_en`` 0
     - at-speed launch and capture
   * - ``bist``
     - all three at speed
     - ``test_mode`` 0, ``scan_en`` 0
     - March C- on all ten macros
   * - ``tap``
     - all three at speed
     - ``test_mode`` 0, ``scan_en`` 0
     - TAP shifts, BIST start and status

Test
----

Scan
  Sixteen chains hold every ``core_clk`` and ``reg_clk`` flip-flop, balanced
  within 1% and stitched in placement order. A ``DLLx1`` lockup latch sits
  wherever a chain passes from one clock tree to the other. ``tck``
  flip-flops stay off the chains, because they set up the test and TRST must
  act asynchronously, which no ASAP7 scan flip-flop can. From release 2.1
  the spare flip-flops of the spare islands are the other exception: they
  are clocked by ``core_clk`` but have D, SE and SI tied low and stay off the
  chains, so that a change of the metal layers alone can take them (section
  "Release 2.1"). Clock gates take ``scan_en`` on their test enable.

BIST
  March C- on every macro at once: write background, ascending read and
  write inverse, ascending read inverse and write background, descending
  read background and write inverse, descending read inverse and write
  background, read background (10 operations a word, 2,560 for 256 words,
  plus pipeline). Background 0 writes all zeros; background 1 writes
  ``0x5555...``. Each macro reports pass and the first failing address.

TAP
  IEEE 1149.1 with a 4-bit instruction register. The instructions and their
  data registers are in the interface document.

BIST and TAP
------------

``memory_bist`` drives all ten RAM wrappers with one address and one
operation in every cycle. The elements of March C- run in this order, where
0 is the background word and 1 its inverse:

.. list-table::
   :header-rows: 1

   * - Element
     - Addresses
     - Operations on each word
     - Cycles
   * - 0
     - ascending
     - write 0
     - 256
   * - 1
     - ascending
     - read 0, write 1
     - 512
   * - 2
     - ascending
     - read 1, write 0
     - 512
   * - 3
     - descending
     - read 0, write 1
     - 512
   * - 4
     - descending
     - read 1, write 0
     - 512
   * - 5
     - ascending
     - read 0
     - 256

Each operation takes one cycle, and the write of a word follows its read in
the next cycle. The first element starts one cycle after ``bist_running``
rises, which gives the wrappers a cycle to switch to the BIST side. A read in
cycle ``c`` is compared by the wrapper, whose ``bt_fail`` is high in cycle
``c+2``, so ``bist_running`` is high for 2,563 ``core_clk`` cycles. From a
rising edge of ``start`` at the TAP to ``done`` a run takes 2,567 to 2,568
cycles.

The first failing address of a macro is the address of its first failing
read in time, which is not always its lowest failing address. A macro with no
failing read reports pass 1 and address 0.

Start and done
  ``start`` and ``background`` are levels in the BIST_CTRL update register.
  The core synchronizes ``start`` with ``sync_cell`` and arms on its rising
  edge, where it also takes ``background``. The edge register has no reset
  and follows the synchronized ``start`` in every cycle, also during a core
  reset, so a reset of either side alone never makes a rising edge. A
  ``start`` that rises while the core is in reset is therefore ignored, and
  must be written 0 and 1 again.

  From release 1.1 a run has a second source, the register ``BIST_CTRL``
  (0x028), whose ``start`` and ``background`` are already on ``core_clk``.
  Its ``start`` has an edge register of its own, also without reset and
  following the bit in every cycle. A rising edge of either source's
  ``start`` arms a run, but only when no run is armed or running. An edge
  that comes while a run is armed or running is ignored, and the pending
  run then serves both sources. The run takes the ``background`` of the
  source whose edge armed it, and the register's when both edges come in
  one cycle. The TAP's ``background`` is taken with its edge as in release
  1.0.

  ``bist_armed`` holds the request. The run starts in the first cycle in
  which ``idle`` is high, but never in the first cycle of ``bist_armed``,
  because a descriptor can still be accepted in that cycle. In release 1.0
  a ``start`` that falls while armed withdraws the request, and a ``start``
  that falls during a run abandons it. From release 1.1 the request is
  withdrawn, and a run abandoned, only when both sources' ``start`` are 0
  as the core sees them (the TAP's synchronized ``start`` and the register
  bit). A core reset abandons a run in both releases. An abandoned run
  never sets ``done``, and from release 1.1 a withdrawn or abandoned run
  changes no result.

  ``done`` (``bist_done``, towards the TAP) rises with the capture of the
  last comparison. In release 1.0 it is cleared when the synchronized
  ``start`` falls and by a core reset. From release 1.1 it falls when both
  sources' ``start`` are 0, at a core reset, or when a later run makes its
  first read, at least 256 cycles after that run starts. A register
  ``start`` that arms a run just after a TAP-armed run has ended therefore
  cannot cut ``done`` short before the TAP has copied the result.

  In release 2.0 ``done`` towards the TAP is that flag four ``core_clk``
  cycles later: it passes three stages and the output register, which the
  logic reset clears. A core reset asserted at the pin before a run's end
  reaches the logic through the reset synchronizer within those four
  cycles, so ``done`` never rises at the TAP for a run that the pins saw
  abandoned; at 1.000 ns the run could otherwise end, and its ``done`` stand
  for a ``tck`` rise, before the synchronized reset arrives. The register
  view's done flag and the result register are timed as in release 1.1.

  Pass and the failing addresses of the sequencer are not reset. They
  change only when the next run starts. In release 1.0 the TAP copies them
  directly, and a core reset just after a run cannot change them during the
  copy. From release 1.1 they are the sequencer's working state,
  which neither port reads.

  Release 1.1 adds a result register of ten pass bits and 80 address bits
  on ``core_clk``, without reset, which both ports read. It is loaded at the
  edge at which the last comparison is captured, with the values that this
  capture produces, and at no other time. A withdrawn or abandoned run
  therefore leaves it holding the last run that ended, and a core reset
  never changes it. The next run cannot end sooner than 2,560 ``core_clk``
  cycles after it is armed, so the result register is stable for far longer
  than the TAP's copy takes.

  Release 1.1 also adds a done flag on ``core_clk`` for the register view.
  It is set at the edge at which a run ends, and cleared by a core reset
  and by every arming, but not when the sources' ``start`` return to 0. It
  is bit 0 of ``BIST_RESULT`` and masks bits 10:1 and ``BIST_FAIL0`` to
  ``BIST_FAIL2``, which therefore read 0 from the cycle in which a run is
  armed, and after a core reset, until a run ends. Bit 11 (``busy``) is
  ``bist_armed`` or ``bist_running`` and is not masked. STATUS bit 5 keeps
  its meaning and counts runs armed by either source.

TAP state machine
  The controller follows the state diagram of IEEE 1149.1 on ``tck`` and is
  reset asynchronously by ``trst_n``. The shift registers of the instruction
  and data registers change on the rising edge and shift towards ``tdo``,
  bit 0 first. The instruction and the BIST_CTRL update registers, ``tdo``
  and ``tdo_en`` change on the falling edge. Each data register has its own
  shift register. BIST_CTRL captures its current update value.

Status copy
  The TAP synchronizes ``done`` with ``sync_cell``. In release 1.0, on a
  rising edge of the synchronized ``done`` while ``start`` is set, it copies
  ``done``, pass and the failing addresses. The copy is cleared on the
  rising edge that leaves Update-DR with BIST_CTRL selected, in
  Test-Logic-Reset and by TRST. In release 1.0 the copy needs ``start``,
  because a run that ends just as ``start`` is written 0 still shows a
  rising ``done`` at the TAP after the update. Writing ``start`` 1 while it
  is already 1 clears the copy and starts no run. In release 1.0 the copy is
  then filled only by a run that was already in progress, from release 1.1
  by the next run that ends.

  From release 1.1 the TAP copies ``done`` and the result register on every
  rising edge of the synchronized ``done``, whatever its own ``start``.
  Every run that ends is copied, whichever source armed it, and a later
  run's end replaces the copy, so both ports report the last run that
  ended. The copy takes 3 ``tck`` cycles (60 ns) from the rise of ``done``
  at the TAP's synchronizer. In release 2.0 ``done`` reaches the synchronizer
  four ``core_clk`` cycles (4 ns) after the run's end. A run that ends just as ``start`` is written 0
  is copied if its ``done`` reaches the TAP after the update, and its result
  is valid. A run armed from the register port also fills BIST_STATUS. A
  ``start`` written at the TAP while a register-armed run is pending or
  running starts no run, and the end of that run is copied.

  From release 1.1 TRST sets the edge register of the synchronized ``done``
  instead of clearing it, so after TRST only a ``done`` that rises later is
  copied, and neither TRST nor Test-Logic-Reset brings an old run back. A
  ``done`` that falls again within about one ``tck`` cycle of its rise,
  through a core reset or both sources' ``start`` returning to 0, can be
  missed by the synchronizer, and no copy is then made. A wrong copy is
  never made, because the result register changes only when a run ends.

Macros
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Holds
   * - ``fakeram_256x64``
     - 8 (four per lane)
     - 16.72 x 42.0
     - both slots' patches, one copy per lane
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - one slot's template each

The wrapper instances are ``u_patch_l0_b0`` to ``u_patch_l0_b3`` (lane 0,
banks 0 to 3, BIST macros 0 to 3), ``u_patch_l1_b0`` to ``u_patch_l1_b3``
(BIST macros 4 to 7), ``u_template_s0`` and ``u_template_s1`` (BIST macros 8
and 9). Each holds its macro as ``u_macro``.

Both macros read one cycle after the address (read-before-write on the same
address) and write the whole word. Their Liberty views are typical only
(clock to output 218 ps), so timing derates them by 10% and figures that rest
on them are estimates. The project models them itself, in ``models/``.

Floorplan
---------

The core is 237.7 x 156.6 um (580 rows, 1.5:1) inside a die of 242.0 x
160.9 um. It is sized for 52% utilization (cells, taps and macros over the
core) from the synthesized cell area of 11,022 um2, plus 905 um2 for the
scan flops of 12,410 registers, 5.2% for repair and the clock trees, 365 um2
of hold buffers, 125 um2 of taps and 6,320 um2 of macros. The growth and
hold-buffer figures are those of the routed layout of run ``full3``.

The macros stand flush with the north edge, where the data flow starts.
Each lane's four patch banks form a 2x2 cluster, mirrored in pairs so that
the pins of each pair face a shared 12 um channel: lane 0 at x = 22.1 and
50.9 um, lane 1 at 156.4 and 185.2 um. The template pair sits between the
clusters at x = 97.6 and 118.0 um with its own channel. The two macro rows
start at y = 116.6 and 73.4 um. Halos are 1.08 um. The pin channels are left
open to placement. Placement is timing-driven and has no regions for the
units, so the units are arranged by the data that passes between them.

.. list-table::
   :header-rows: 1

   * - Connection
     - Bits
     - When
   * - Patch banks to each lane, read data
     - 256 (4 x 64)
     - every sample cycle
   * - Each lane to its banks, addresses and enables
     - 36
     - every sample cycle
   * - Template pair to the lanes
     - 32
     - every sample cycle
   * - Warp generator to each lane, used bits of the position and window
       coordinates
     - 36
     - every sample cycle
   * - Each lane to the accumulator, 43 products in 30-bit fields
     - 1,052 significant
     - every sample cycle
   * - Accumulator to solver, snapshot
     - 1,720 (1,439 significant)
     - held for the solve, read one 40-bit entry per cycle
   * - Solver to convergence controller, increments
     - 192 (8 x 24)
     - once per iteration
   * - Convergence controller to warp generator, parameters
     - 192 (6 x 32)
     - once per iteration
   * - Convergence controller to the lanes, gains and biases
     - 60
     - static
   * - Load controller to all eight patch banks
     - 256 data, 8 address, 1 enable
     - every DMA beat of a load
   * - BIST to the ten wrappers
     - 13, and 10 fail bits back
     - during a memory test

Each lane delivers four times as many bits to the accumulator as it reads
from its banks, and every accumulator entry adds the same product of both
lanes. Both lanes' product stages are therefore placed in the middle of the
core, interleaved with the accumulator (the product registers of lane 0
centre on x = 112 um, those of lane 1 on x = 118 um). The footprint select,
which takes the unregistered macro read data and passes on 128 bits, stays
in the lane's pin channel. Between the two ends a lane is narrow, with 36
bits leaving the interpolation. Lane 0's interpolation lies beside its east
banks and lane 1's between the template pair and its own cluster. The
residual and base products of both lanes lie between lane 0's cluster and
the templates' channel. Lane 1's logic thus lies west of its own cluster,
around the accumulator, and not south of it.

The solver reads the held snapshot one 40-bit entry per cycle, through a
multiplexer placed at the accumulator's east edge. The rest of the solver is
only loosely bound to the accumulator and takes the free area in the east,
south of lane 1's cluster and beside its lower banks. Its increment
registers are placed beside the convergence controller that reads them.

The convergence controller, the warp generator and the register port lie in
the south-west, near the descriptor and register pins, and the load
controller lies in the column west of lane 0 beside the DMA pins. The
controller stays in the west, although the result pins are on the east edge,
because the descriptor pins, the warp generator, the register port and the
solver's increment registers are there. Its result register is placed mostly
in the west, and the 128 result wires cross the core. BIST broadcasts to the
ten wrappers and passes 90 result bits to the TAP, and both sit near the
north edge between lane 0's cluster and the template pair. The TAP pins are
on the south edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Centroid (um)
     - 80% box, x and y (um)
     - Position
   * - ``u_lane0``
     - 18,109
     - 2,608
     - 90.8, 66.5
     - 60 to 145, 6 to 119
     - footprint select in its channel, 76% of the cells east of its cluster
   * - ``u_lane1``
     - 17,213
     - 2,510
     - 121.8, 75.4
     - 82 to 153, 5 to 132
     - footprint select in its channel, 94% of the cells west of its cluster
   * - ``u_accum``
     - 13,330
     - 2,592
     - 136.8, 50.0
     - 88 to 184, 2 to 84
     - below the macros from the template pair to lane 1's channel
   * - ``u_solver``
     - 15,014
     - 2,393
     - 196.5, 58.1
     - 175 to 238, 22 to 97
     - south of lane 1's cluster and in the east column
   * - ``u_warp``
     - 2,215
     - 330
     - 38.3, 61.0
     - 13 to 55, 43 to 72
     - south of lane 0's cluster
   * - ``u_control``
     - 7,002
     - 966
     - 32.2, 42.1
     - 3 to 48, 20 to 61
     - south-west, at the descriptor pins
   * - ``u_load``
     - 1,333
     - 204
     - 30.0, 132.0
     - 12 to 46, 107 to 159
     - west column and lane 0's channel, at the DMA pins
   * - ``u_regs``
     - 509
     - 91
     - 41.7, 10.6
     - 32 to 50, 2 to 16
     - at its pins on the south edge
   * - ``u_bist``
     - 478
     - 81
     - 79.7, 133.1
     - 69 to 93, 128 to 142
     - between lane 0's cluster and the templates
   * - ``u_tap``
     - 773
     - 137
     - 83.1, 133.5
     - 71 to 95, 129 to 143
     - beside ``u_bist``
   * - clock tree
     - 1,071
     - 194
     - 133.4, 61.2
     - 32 to 226, 6 to 109
     - over the whole core
   * - hold buffers
     - 4,709
     - 378
     - 98.8, 65.1
     - 10 to 185, 2 to 117
     - before the registers they delay
   * - repair buffers
     - 5,111
     - 352
     - 100.3, 67.7
     - 5 to 181, 2 to 127
     - over the whole core
   * - scan buffers
     - 601
     - 63
     - 128.2, 57.2
     - 32 to 226, 3 to 106
     - over the whole core

The figures are those of the routed layout of release 1.0, in die
coordinates. Cells are assigned to units as in the floorplan picture, by
register name and otherwise by the nets they share. Each lane includes its
four patch wrappers, and each reset synchronizer counts with the unit it
serves. The centroid is weighted by cell area, and the box
is the smallest that holds 80% of the unit's cells. Of the hold buffers,
2,149 stand before the accumulator's registers and two drive a macro input.

Release 2.0 (1 GHz) has the same floorplan: die, core, rows, pins, macro
positions, halos and power grid are 1.0's, taken as fixed values, and
placement again has no regions. No path report of 2.0 asked for a change to
them (the worst paths at placement were logic depth and the DMA port budget,
see the record of the 1 GHz runs). The timing-driven placer arranges the
units by itself; in release 2.0's layout (run ``ghz5``) they lie much as in
1.0:

- Both lanes' product stages lie in the middle of the core, interleaved
  with the accumulator: lane 0's stage-9 products centre on x = 112 um,
  lane 1's on x = 122 um, and the accumulator's running and held sums on
  x = 136 um. The reason is the one of 1.0: each lane hands the accumulator
  four times the bits it reads from its banks, and every entry adds the
  same product of both lanes.
- Each lane's footprint select and interpolation stay at its banks (lane 0's
  at x = 28 um, among and below its west banks; lane 1's at x = 189 um, in
  its pin channel). Between the two ends a lane is narrow, 36 bits after the
  interpolation, and that part crosses towards the middle: lane 0's logic
  lies mostly east of its cluster, lane 1's mostly west of its own, around
  the accumulator, and not south of it.
- The solver takes the east column south of lane 1's cluster: its matrix
  registers at x = 211 um, the multiply-add unit at x = 228 um, the
  reciprocal square root at x = 215 um below lane 1's lower banks, and its
  sequencer at x = 182 um. Its read of the held snapshot (41 cells, one
  40-bit entry per cycle) sits at the accumulator's east edge, at x = 159
  um.
- The convergence controller and the warp generator lie in the south-west
  and west, at the descriptor pins (x = 42 and 37 um); the load controller
  in the west column at the DMA pins; the register port, BIST and TAP in the
  south-west corner, beside their pins on the south edge.

The layout of run ``ghz4`` had put the solver in the south-west and both
lanes' products with the accumulator in the east half; ghz5 differs from it
only in its RTL (``done`` towards the TAP four stages later) and its
synthesis, so the placer's choice between the two arrangements is not
bound by any constraint, and both met timing.

.. list-table::
   :header-rows: 1

   * - Unit (release 2.0)
     - Cells
     - Area (um2)
     - Centroid (um)
     - 80% box, x and y (um)
   * - ``u_lane0``
     - 18,330
     - 2,659
     - 86.0, 66.7
     - 40 to 144, 7 to 126
   * - ``u_lane1``
     - 17,261
     - 2,536
     - 138.1, 80.6
     - 91 to 184, 6 to 133
   * - ``u_accum``
     - 13,813
     - 2,653
     - 132.3, 62.6
     - 87 to 181, 3 to 102
   * - ``u_solver``
     - 15,592
     - 2,448
     - 200.0, 54.4
     - 182 to 238, 18 to 102
   * - ``u_warp``
     - 2,371
     - 343
     - 37.3, 55.1
     - 3 to 65, 49 to 59
   * - ``u_control``
     - 7,092
     - 972
     - 41.5, 36.1
     - 10 to 65, 17 to 49
   * - ``u_load``
     - 1,405
     - 210
     - 46.5, 122.3
     - 40 to 50, 106 to 158
   * - ``u_regs``
     - 595
     - 99
     - 35.8, 11.5
     - 26 to 46, 2 to 18
   * - ``u_bist``
     - 850
     - 143
     - 20.8, 22.6
     - 9 to 30, 3 to 27
   * - ``u_tap``
     - 770
     - 138
     - 14.7, 12.0
     - 4 to 21, 2 to 25
   * - hold buffers
     - 5,209
     - 421
     - 105.1, 71.5
     - 28 to 181, 4 to 126
   * - repair buffers
     - 5,213
     - 366
     - 104.5, 68.5
     - 2 to 218, 16 to 119

These figures are those of the routed layout of run ``ghz5``, measured as
for 1.0 above by ``scripts/unit_positions.py``; the stage positions within
the lanes, the accumulator and the solver come from the cells' register
and module names in the same layout (``scripts/lane_stages.py``). The
picture is ``doc/images/klt_tracker_1ghz.png``.

Pins: descriptors and DMA on the west edge, results on the east edge, and
the register port, scan, TAP, test mode, clocks and resets on the south
edge. The north edge has no pins. Signals route on M2 to M7. A third of the
M7 tracks is kept for the chip's buses as ten north-south routing blockages
of 8 um on a 24 um pitch, crossed by no signal wire and no block strap.

Clock trees
-----------

Each clock enters at the south edge. ``core_clk`` has a balanced tree over
its gated branches. The SRAM clock pins are taken off before the tree is
built, and each SRAM then gets a buffer of its own beside its clock pin, fed
from the net above the nearest ungated register leaf. The macros are so
clocked at the leaves' level with the registers that face them, rather than
on a separate macro tree, and no leaf carries an SRAM clock pin, which is as
heavy as about fifty register clock pins. ``reg_clk`` and ``tck`` have small trees in the south-west and
south. The tree is sized against M5 wires and limited to 30 ps of slew at
the clock builder. Skew and insertion delay per tree and corner are
reported by the project's clock script on every routed layout.

Power grid
----------

The chip's supply bumps form one array at a 50 um pitch with VDD and VSS
on alternate sites. The block requires one alignment of that array: a VDD
bump centre at (171.014, 105.460) um from the die's lower-left corner, which
is (50, 25) um from the core centre, with the other sites following at
50 um and the rails alternating. That puts 20 sites over the block, ten a
rail, among them a row of both rails at y = 155.46 um over the SRAMs along
the north edge, which draw most of the current. Each bump lands on M9 over a
16 um square, and every analysis feeds the grid at the strap crossings
under those squares only (75 feed points a rail). The abstract lists the
sites in its ``bump_sites`` property.

The grid has M1 and M2 rails along the rows, M5 and M6 straps, M7 straps
between the reserved bands, and 1.6 um M8 and M9 straps on a 5.2 um pitch.
The macros get M5 straps across their M4 supply pins.

The limit is 3% static drop per rail at 1.25 times the heavier of
full-rate tracking and all-macro BIST, with 4 mW per 256x64 and 2.5 mW per
256x32 macro. Drop is linear in current, so each rail is held to 2.4% at
the measured power. Release 2.0 scales the macro figures to its clock,
4.45 mW and 2.78 mW, in sign-off and in its own drop runs alike.

The strap pitch was set at the floorplan, with the macro powers alone and
the array at an earlier alignment with six sites a rail (record
``runs/floorplan_ir.rst``). M8 and M9 straps on a 16 um pitch gave 3.58% on
VDD, on an 8 um pitch 1.77%, and on the 5.2 um pitch 1.22% on VDD and 0.86%
on VSS, highest over the north-west corner of lane 0. At the floorplan of
the final 52% core the drop is 1.28% on VDD and 0.85% on VSS.

Bump alignment
~~~~~~~~~~~~~~

The first layouts assumed the array at (25, 0) um from the core centre,
which puts 12 sites over the core, six a rail. There the routed layout of
run ``full5`` dropped 2.39% on VDD on full-rate tracking, 0.01 points under
the limit, at a leaf clock buffer in the north-west corner beside lane 0's
patch macros, a corner 77 um from the nearest VDD site. Because the chip's
array can land on the block at any offset, run ``ir_offsets1`` (record
``runs/ir_offsets1.rst``) computed the drop on that layout at every offset.
The array repeats at 100 um and swaps its rails at 50 um, so offsets of 0 to
87.5 um in x and 0 to 37.5 um in y at 12.5 um steps cover every case.

The drop is highest with the array 37.5 um up in y, where the nearest row of
sites lies about 40 um south of the SRAM row, and at (25, 0). The offset
(50, 25) um gives the lowest drop on the worse rail of all 32 offsets on
both workloads, and one step of 12.5 um from it along either axis keeps the
drop at or under 2.17%, so it was made the required alignment. Halving each
layer's resistance in turn showed that M8 and M9 make most of the drop.
Their straps are 1.6 um wide against the technology's maximum of 2 um, so a
wider mesh would not bring the other offsets under the limit.

Drop at the required alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``ir`` check judges full-rate tracking at the required alignment
only. The project's own drop runs (``make ir-bist ir-tracking``, and
``eco1-ir`` and ``rel2-ir`` for the later releases) take each workload's
activity from a simulation of the final netlist and sweep all 32 offsets.
They read 0.05 to 0.1 points under sign-off at the same offset, and their
power is that of their own simulation, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Release, workload
     - Source (run)
     - Power at TT
     - Drop, VDD and VSS
     - Worst of 32 offsets
   * - 1.0, tracking
     - sign-off (``release1``)
     - 100.3 mW
     - 1.49%, 1.54%
     - not run
   * - 1.0, tracking
     - own run (``ir_offsets1``)
     - 100.8 mW
     - 1.44%, 1.46%
     - 2.85% (VSS at 25, 37.5 um), five offsets over 2.4%
   * - 1.0, BIST
     - own run (``ir_offsets1``)
     - 76.3 mW
     - 1.38%, 1.36%
     - 2.71% (VSS at 25, 37.5 um), two offsets over 2.4%
   * - 1.1, tracking
     - sign-off (``rel11``)
     - 100.5 mW
     - 1.49%, 1.54%
     - not run
   * - 1.1, tracking
     - own run (``make eco1-ir``, commit ``3cfb47c``)
     - 101.0 mW
     - 1.44%, 1.46%
     - 2.85% (at 25, 37.5 um), five offsets over 2.4%
   * - 1.1, BIST
     - own run (``make eco1-ir``, commit ``3cfb47c``)
     - 76.5 mW
     - 1.38%, 1.36%
     - 2.71% (at 25, 37.5 um), two offsets over 2.4%
   * - 2.0, tracking
     - sign-off (``rec20b``)
     - 112.3 mW
     - 1.69% on the worse rail
     - not run
   * - 2.0, tracking
     - own run (``ghz5``)
     - 112.9 mW
     - 1.60%, 1.60%
     - 3.13% (VSS at 25, 37.5 um), six offsets over 2.4%
   * - 2.0, BIST
     - own run (``ghz5``)
     - 84.8 mW
     - 1.53%, 1.50%
     - 2.98% (at 25, 37.5 um), six offsets over 2.4%
   * - 2.1, tracking
     - sign-off (``rec21``)
     - 101.4 mW
     - 1.53% on the worse rail
     - not run
   * - 2.1, tracking
     - own run (``r21c``, layout ``ghz21d``)
     - 102.0 mW
     - 1.41%, 1.45%
     - 2.78% (at 25, 37.5 um), three offsets over 2.4%
   * - 2.1, BIST
     - own run (``r21c``, layout ``ghz21d``)
     - 82.5 mW
     - 1.51%, 1.48%
     - 2.91% (at 25, 37.5 um), five offsets over 2.4%

Tracking is the heavier workload in every release. Release 1.1 moves every
offset's worst rail by at most 0.01 points from 1.0's. In release 2.0 the
six offsets over the limit are (12.5, 37.5), (25, 0), (25, 37.5),
(62.5, 37.5), (75, 0) and (75, 37.5) um. At 1.25 times the power the worse
rail on sign-off's tracking figure is 1.92% in releases 1.0 and 1.1 and
2.11% in release 2.0 and 1.91% in release 2.1, against the 3% limit. The own runs give 2.00% on
release 2.0's tracking, and 1.73% (1.0 and 1.1) and 1.91% (2.0) on BIST. Every figure rests on the
macros' typical-only views and the macro figures above, so it is an
estimate.

Threshold voltages
------------------

The cells come in three threshold flavours of the kit with the same
footprints: RVT, LVT and SLVT. The plan is the same for every release, and
release 2.0 holds it at 1 GHz:

- Synthesis maps to LVT and RVT only. The scan flops and clock gates are
  RVT, and the clock tree's buffers LVT.
- The layout's repair (after placement, after the tree, on the global routes
  and in the ECO stage) may choose any of the three, and takes SLVT only
  where a path misses. No unit is barred from SLVT, and none is fenced to it.
- The limit is SLVT under 32% of the cells. The plan holds the block at 10%
  at most, and every unit of over 1,000 cells under 12%, so that a later
  change to the solver's multiply-add loop, the lanes' products or the
  square root still has faster cells to take.
- Leakage is reported by flavour on every final layout
  (``scripts/leakage_report.tcl``, at TT, sign-off's power corner, and at
  SS).
- Release 2.1 adds leakage recovery on the global routes and in the ECO
  stage (section "Release 2.1").

.. list-table::
   :header-rows: 1

   * - Unit, release 2.0
     - Cells
     - LVT
     - SLVT
     - SLVT share
   * - ``u_lane0``
     - 17,974
     - 4,001
     - 977
     - 5.4%
   * - ``u_lane1``
     - 18,016
     - 4,131
     - 1,018
     - 5.7%
   * - ``u_solver``
     - 17,241
     - 4,289
     - 1,341
     - 7.8%
   * - ``u_accum``
     - 17,640
     - 1,947
     - 614
     - 3.5%
   * - ``u_control``
     - 6,808
     - 1,081
     - 308
     - 4.5%
   * - ``u_load``
     - 2,048
     - 253
     - 128
     - 6.2%
   * - the rest
     - 10,543
     - 1,389
     - 216
     - 2.0%
   * - all
     - 90,270
     - 17,091
     - 4,602
     - 5.1%

Release 2.0's figures are those of run ``ghz5`` (``scripts/unit_report.py``,
which counts cells by unit from the netlist's names and each added buffer
with the unit of the cell it drives, so its total includes the 10 macros).
Release 1.0 has 4.6% SLVT and 13.6% LVT; release 2.0's earlier layout
``ghz4`` had 5.9% and 18.2%.

Leakage of the standard cells at TT is 59.0 uW in release 2.0 (RVT 8.0, LVT
17.0, SLVT 34.0 uW) against 51.2 uW in release 1.0: SLVT, at 5.1% of the
cells, gives 58% of it. At SS it is 482 uW in release 2.0, and the macros'
views give 1,289 uW at both corners. The cells' leakage is about 0.05% of
the block's power at TT and 0.4% at SS, so the plan bounds the SLVT share
for timing room, not for power.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Iteration period
     - bound ``max(221, S, (234 + S + W)/2)`` with S = 224 (measured) and
       W = 4. Measured as ``core_clk`` cycles divided by the increase of
       ``ITER_COUNT``, which counts both slots, while both slots iterate:
       the sign-off bench's figure ``iteration_cycles``, from its workload
       run and rounded to a whole cycle
     - 231 cycles at most, measured 228 at 1.111 ns and 229 at 1.000 ns,
       against 240
   * - Load stall
     - 128 patch beats, one cycle each, restart inside the same window
     - 128 cycles, against 150
   * - Accumulator width
     - largest sum ``441 * 2048^2 * 100 = 1.85e11`` against ``2^39``
     - 40 bits, margin 3x
   * - Residual width
     - ``-24,511 <= e <= 12,272``
     - 16 bits
   * - Warped coordinate to accumulator
     - stage table
     - 11 cycles, against 12
   * - BIST run
     - 10 operations on 256 words, plus start and comparison
     - 2,568 cycles from start to done
   * - Planned size
     - first full synthesis at two lanes (slow corner, LVT and RVT)
     - 76,530 cells, 12,646 flip-flops, 10 macros
   * - Cost of one lane
     - ``sample_lane`` (16,570 cells, 1,955 flip-flops) and its four
       ``patch_ram`` wrappers (800 cells), plus four macros
     - 17,370 cells, 23% of the block

The requirements' figure of about 50,000 instances was an estimate. The
count above is the planned size of the block with every function it needs,
and it was reached neither by padding nor by cutting function. Its largest
parts are the two lanes (33,100 cells), the accumulator (16,960) and the
solver (15,480).

Solver schedule
---------------

The solver performs 212 multiply-adds and 8 reciprocal square roots for each
snapshot, on one ``fp_fma`` (latency 4, one operation a cycle) and one
``fp_rsqrt`` (latency 3). Its schedule does not depend on the data, so every
solve takes the same time. ``done`` follows ``snap_take`` by 223 cycles,
which leaves 5 cycles of the budget ``S <= 228`` for the cycle in which the
snapshot is seen and for the update of the parameters after ``done``.

Storage
  The augmented matrix is held in 44 registers of 32 bits, column by column:
  entry ``(i, j)`` (``j <= i <= 8``) is register ``9j - j(j-1)/2 + i - j``.
  Every value is computed in place. An entry below the diagonal in rows 1
  to 7 holds ``a[i][j]``, then ``L[i][j]``, then ``c[i][j]``. A diagonal entry holds
  ``a[m][m]`` and then ``r[m]``. Entry ``(8, j)`` holds ``-R[j]``, then
  ``y[j]``, ``z[j]`` and the partial sums ``d[j]``, and ends as
  ``delta[j]``. Each register has a clock gate of its own that opens only in
  the cycle in which it is written.

Conversion
  In the cycle in which the solver is idle and sees ``snap_valid``, it
  converts ``H[0][0]`` into a pivot register. ``snap_take`` is high in the
  next cycle, called cycle 0 below, and the square root of the first pivot
  starts in it. A second converter takes entries 1 to 43 in storage order,
  one a cycle from cycle 0, in three stages (select the accumulator, convert,
  write), so that entry ``n`` can be read from cycle ``n + 2``. The constant
  ``H[7][7]`` (441) passes through this converter like the other entries.
  The snapshot is last read in cycle 42.

Operations are taken from three streams, each a fixed order kept by a few
counters.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Stream
     - Order
     - Held back until
   * - factorization
     - for column ``m`` from 0 to 7: ``L[i][m]`` for ``i`` from ``m+1`` to 8,
       then ``a[i][j] -= L[i][m] L[j][m]`` for ``j`` from ``m+1`` to 7 and
       ``i`` from ``j`` to 8; finally ``z[7]``
     - operands ready
   * - scaling
     - ``z[m]`` for ``m`` from 0 to 6, then ``c[k][i]`` for ``k`` from 7 down
       to 1 and ``i`` from ``k-1`` down to 0
     - every operation of column ``i`` (``m`` for ``z[m]``) of the
       factorization issued
   * - substitution
     - ``d[i] -= c[k][i] delta[k]`` for ``k`` from 7 down to 1 and ``i`` from
       ``k-1`` down to 0
     - factorization finished, and ``c[k][i]`` issued by the scaling stream

The scaling stream waits for a whole column of the factorization because
``z`` and ``c`` overwrite ``y`` and ``L`` in their registers. The
substitution stream waits for its coefficient because the register of
``c[k][i]`` holds ``L[k][i]`` until then. The factorization is right-looking:
the update of the next diagonal entry ``a[m+1][m+1]`` is issued as soon as
``L[m+1][m]`` leaves the multiply-add, and its result goes straight into the
square root. The square root then runs while the other updates of the column
are issued.

In each cycle the sequencer selects the operation to be issued in the next
cycle: the head of the factorization stream if its operands are ready,
otherwise that of the substitution stream, otherwise that of the scaling
stream. A scoreboard bit for each register tells whether the register can be
read by an operation issued in the next cycle. Issuing an operation clears
the bit of the register that it writes. A multiply-add sets it while in its
third stage and a square root while in its second, so that an operation can
take the result in the cycle in which it leaves the unit, forwarded past the
registers. A converted entry sets it one cycle before it is written. The
multiply-add that ends a diagonal entry does not set it, since the entry is
read only as ``r[m]``.

The first multiply-add issues in cycle 3, when ``r[0]`` is ready. From cycle
3 to 218 the multiply-add is idle in four cycles, which is the least any
order allows: the final update of ``d[0]`` depends on every other operation,
so the three cycles before it stay empty, and no order can place more than
two operations in the three cycles after the final update of ``d[2]``. The final update of ``d[0]`` issues in cycle 218 and leaves the
multiply-add in cycle 222. Because the coefficients are scaled by the
reciprocal pivot ahead of time, the chain of the back substitution costs one
multiply-add latency per unknown.

Results
  As each ``delta[i]`` leaves the multiply-add it is scaled, rounded and
  saturated into its 24-bit increment register. ``fail`` is set by a failed
  square root or by a ``delta`` whose exponent is 255. ``done`` is high for
  cycle 223, and ``fail``, ``done_slot`` and ``inc`` hold until the next
  ``snap_take``. ``inc`` reads as 0 while ``fail`` is set. ``busy`` is high
  from ``snap_take`` to the cycle before ``done``. A core reset abandons a
  solve, and the solver then waits for ``snap_valid``.

Release 2.1
-----------

Release 2.1 is release 2.0's function at 1 GHz with the clocks of idle
registers and idle macros gated, spare cells for changes of the metal layers
alone, and revision bits in IDCODE. It is built anew from synthesis and
replaces release 2.0 in the same slot: function, registers, ports, pins,
outline and bench cycles are 2.0's. Its design copy is ``rtl/`` with the
patches of release 2.0 and the three patches in ``release21/`` (the macro
clock gates, the register clock gates and the revision bits), and every
register keeps its name. The layout reads release 2.0's settings with
``flow/settings_1ghz_lp.tcl`` over them. The sign-off level is
``klt_tracker_1ghz_lp`` under release 2.0's locked limits. This section gives
what differs from release 2.0, in the order of the sections above.

.. list-table::
   :header-rows: 1

   * - Target of release 2.1
     - Value
   * - Power on full-rate tracking at TT, sign-off's ``power`` check
     - at most 108.0 mW (2.0: 112.3 mW)
   * - Power on all-macro BIST, own run
     - not above 2.0's 84.8 mW
   * - Leakage of the standard cells at TT and at SS
     - not above 2.0's 59.0 uW and 482 uW
   * - Spare cells
     - about 1% of the cell area, in islands over the units
   * - IDCODE
     - 0x1B7AC001, with a version field that a metal-only change can set

Every other target is release 2.0's.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` with ``scan_en`` on its test enable. A
gate in front of registers that reset ORs the logic reset into its enable.
The gate of the BIST result register takes no reset, so the result survives
a core reset. Groups that capture a port input are gated on a registered
enable and keep their own enables.

Fifteen gates stand in front of 1,901 register bits that release 2.0
clocked in every cycle. A gate is exact where its enable equals the group's
old enable, and the hold multiplexer is then removed. A coarse gate opens in more cycles than its registers change, and each
register behind it keeps its own enable. Every enable is formed from
registered signals, at most about five levels of logic deep, because a gate
is clocked earlier on the tree than its registers and must see its enable
set up at 1 GHz. All gates but ``u_regs.u_request_gate`` (on ``reg_clk``)
are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 32 10 14

   * - Gate
     - Registers behind it (bits)
     - Enable
     - Reset in the enable
     - Kind
   * - ``u_control.u_slot_gate``
     - both slots' registers and ``seq_q`` (576)
     - logic reset, ``desc_ready_q``, a solve of either slot, a slot in
       STEP, a slot in LOAD with its ``load_error``, the end of a patch
       check (``chk_valid_q`` with the checked slot in CHECKING)
     - yes
     - coarse, multiplexers kept, ``desc_valid`` left out
   * - ``u_control.u_check_gate``
     - patch check stage one: ``chk_slot_q`` and the four corner sums and
       differences (133)
     - ``chk_go``
     - no reset
     - exact
   * - ``u_control.u_result_gate``
     - ``res_data_q``, ``res_slot_q`` (129)
     - ``res_load``
     - no reset
     - exact
   * - ``u_control.u_solve_gate``
     - ``solve_cycles_q``, ``iter_count_q`` (48)
     - ``done`` or logic reset
     - yes
     - exact for ``solve_cycles_q``
   * - ``u_control.u_stall_gate``
     - stall window, count and maximum (33)
     - logic reset, ``patch_write``, window open, or count not 0
     - yes
     - coarse
   * - ``u_load.u_load_gate``
     - every register but ``ready_q`` (296 of 297)
     - logic reset, a request open or outstanding, ``done_q``, ``error_q``,
       ``pw_en_q``, ``tw_active_q``
     - yes
     - coarse, every register's multiplexer kept, no DMA input
   * - ``u_bist.u_run_gate``
     - request, run and done registers, ``bist_done`` and the done delay
       (11)
     - logic reset, either source's ``start``, armed, running, done, the
       last comparison, the done delay
     - yes
     - coarse
   * - ``u_bist.u_march_gate``
     - sequencer, operation registers, read pipeline and address stages
       (46)
     - logic reset, armed, stepping, any operation in the pipeline
     - yes
     - coarse
   * - ``u_bist.u_capture_gate``
     - ``pass``, ``fail_addr`` (90)
     - ``run_first`` or ``read_stage2``
     - no reset
     - coarse, each macro's condition kept
   * - ``u_bist.u_result_gate``
     - ``result_pass``, ``result_fail_addr`` (90)
     - ``last_stage2``
     - none, by design
     - exact
   * - ``u_regs.u_request_gate``
     - the held access and ``rdata_q`` (61), on ``reg_clk``
     - register reset, the port idle (no acknowledge and no access held),
       or a core access ending
     - yes
     - coarse, multiplexers kept, no port input
   * - ``u_regs.u_read_gate``
     - ``core_rdata_q`` (32)
     - ``access``
     - no reset
     - exact
   * - ``u_regs.u_config_gate``
     - ``THRESH``, ``ITER_LIMIT``, ``BIST_CTRL``, ``restart_q`` (35)
     - core reset, ``access``, or ``restart_q``
     - yes
     - coarse
   * - ``u_warp.u_parameter_gate``
     - step, row and column terms and the slot (193)
     - ``start``
     - no reset
     - exact
   * - ``u_warp.u_row_gate``
     - the row starts (128)
     - ``setup``, or a step in which lane 0 wraps
     - no reset
     - exact

A register that resets is written in the reset cycle through its open gate,
on the same edge as without a gate. ``u_control.u_stall_gate`` also opens
while the count is not 0, because the count is cleared in cycles with no
patch write and no window open. ``u_regs.u_config_gate`` opens on
``restart_q`` so that the restart pulse can end.

In the power window of the workload the gates are open in these shares of
the cycles (RTL simulation): the slot gate 0.9%, the check and solve gates
0.4%, the result, stall and load gates and every BIST gate 0%, the register
read gate 3%, the warp parameter gate 0.4% and the warp row gate 9.6%.

One internal register changes behaviour. A DMA beat that is consumed and
dropped while no load is open or outstanding no longer reaches ``u_load``'s
beat buffer ``beat_q``. The buffer is read only while a patch or template
write is under way, so no port shows the difference.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each ``patch_ram`` and ``template_ram`` wrapper gates its macro's clock
with a ``clock_gate``, ``u_macro_gate``, whose enable is the wrapper's final
chip enable ``ce`` and whose test enable is ``scan_en``. ``ce`` is high for
a BIST access, a DMA write and a sampler read, so the gate opens for every
access the macro makes. The macro's clock pin takes the gated clock, and its
``ce_in`` still takes ``ce``. The macro views charge clock power on every
edge whether or not the macro is enabled, so only the gate saves it. Each
wrapper takes ``scan_en`` for its gate, and ``klt_tracker`` wires it to all
ten, so every macro gate is open in shift.

Scan
~~~~

Sixteen chains of 781 or 782 flip-flops hold every ``core_clk`` and
``reg_clk`` register, as in release 2.0. ``scan_en`` opens every clock
gate, so every register shifts. The 144 spare flip-flops stay off the chains
under the exception of the scan rule (section "Test"), and the chain report
lists each of them as off the chains with that reason.

IDCODE version
~~~~~~~~~~~~~~

Bits 31:28 of IDCODE, the version field, come from four instances of a new
wrapper, ``revision_bit``, in ``u_tap``. Each holds one
``TIEHIx1_ASAP7_75t_R`` (``u_high``, pin H) and one ``TIELOx1_ASAP7_75t_R``
(``u_low``, pin L), and its output is taken from the one that its parameter
``VALUE`` selects. Synthesis keeps both cells by the ``keep`` attribute, and
the layout marks them dont-touch (setting ``keep_cells``) and fails if
either is gone after repair. The value stays 0x1B7AC001, which the bench
checks.

.. list-table::
   :header-rows: 1

   * - Instance
     - IDCODE bit
     - Value
     - Driven by
   * - ``u_tap.g_version[0].u_revision``
     - 28
     - 1
     - ``u_high``
   * - ``u_tap.g_version[1].u_revision``
     - 29
     - 0
     - ``u_low``
   * - ``u_tap.g_version[2].u_revision``
     - 30
     - 0
     - ``u_low``
   * - ``u_tap.g_version[3].u_revision``
     - 31
     - 0
     - ``u_low``

A later revision that changes only metal layers sets a new version by moving
the output of each bit that changes from one tie cell of its instance to the
other.

Spare islands
~~~~~~~~~~~~~

Spare cells stand in 72 islands of 14 RVT cells each, 1,008 cells and
138.6 um2 in all, 1.06% of the cell area (placement report of the current
layout, run ``ghz21d``). An island holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``,
       ``INVx2_ASAP7_75t_R``
     - 2 each
   * - ``BUFx4_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``,
       ``OAI22x1_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``,
       ``XOR2x2_ASAP7_75t_R``
     - 1 each
   * - ``TIELOx1_ASAP7_75t_R``
     - 1

The island's cells cover 1.925 um2. Every input of an island is tied to its
own ``TIELOx1`` (net ``spare_UNIT_N_low``), and the cells are named after
the island and their function, for example ``spare_accum_0_SDFHx1_1``. The
spare flip-flops are connected to the ``core_clk`` net before the tree is
built, and the tree builder gives them leaves. A register clock pin without
a clock would be unconstrained in every mode and fail sign-off's
``constrained`` check. Their D, SE and SI are tied. The gates and tie cells
are dont-touch, and the flip-flops are not, because the tree builder stops
on a kept register.

The islands are placed after global placement, before repair, and are then
legalized with the other cells. They are shared out over the units in
proportion to each unit's placed cells, the remaining islands going to the
largest remainders, with the SRAM wrappers left out. Each unit's cloud of
cells is cut in two across its longer side, in the ratio of the islands
on either side, until each part holds one island, and the island is placed
at the part's cell nearest the part's median.

.. list-table::
   :header-rows: 1

   * - Unit
     - Islands
   * - ``u_lane0``, ``u_lane1``, ``u_solver``
     - 15 each
   * - ``u_accum``
     - 14
   * - ``u_control``
     - 7
   * - ``u_warp``
     - 2
   * - ``u_load``, ``u_bist``, ``u_tap``, ``u_regs``
     - 1 each

The placement stage writes each island's centre in die coordinates, its unit
and its cells to ``spares.rpt`` in the layout's build folder
(``build/rel21/flow/spares.rpt``).

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked at the leaves' level beside its clock pin as in
section "Clock trees", with its own clock gate in the place of its clock
buffer. The gate drives the clock pin, so the gate's clock input is taken
off the net before the tree is built. After the tree the gate is placed
beside the clock pin and fed from the net that feeds the nearest leaf
buffer of the ungated register tree, and its cell is changed from
``ICGx1_ASAP7_75t_R`` to ``ICGx8DC_ASAP7_75t_L``. That cell drives the pin's
28 fF with a 29 ps edge at TT, within the tree's slew aim of 30 ps, where
ICGx4 gives 56 ps and ICGx5 47 ps. Each SRAM gate takes a feeder net that no
other SRAM gate takes. With four gates on one feeder, the edges at their
clock pins reached 65 ps at TT, over sign-off's 60 ps limit.

Threshold voltages and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan of section "Threshold voltages" holds, with two steps of leakage
recovery that only release 2.1's settings switch on:

- The repair on the global routes spends setup slack beyond its target on
  power, so that it no longer sizes cells for slack that no path needs.
- The ECO stage swaps SLVT cells to LVT on the routed layout where every
  output of the cell keeps setup slack above 12 ps. The cells have the same
  footprint and pins, so no wire moves. Registers, kept cells and cells that
  drive a clock net are left alone. The swaps are taken in batches from the
  most slack down, and a batch that brings the worst setup slack under
  12 ps is undone and tried again in halves.

The SRAM clock gates are ``ICGx8DC_ASAP7_75t_L``, LVT cells, where the plan
gives the other clock gates RVT.

.. list-table::
   :header-rows: 1

   * - Flavour, run ``ghz21d``
     - Cells
     - Leakage at TT (uW)
     - Leakage at SS (uW)
   * - RVT
     - 70,590
     - 8.34
     - 113.72
   * - LVT
     - 20,944
     - 19.72
     - 193.85
   * - SLVT
     - 1,368 (1.47%)
     - 10.66
     - 64.87
   * - all cells
     - 92,902
     - 38.72
     - 372.44

Release 2.0 has 59.0 uW at TT and 482 uW at SS. Why the recovery is needed,
and what each step gave, is recorded in ``runs/ghz21.rst``.

Release 2.2
-----------

Release 2.2 adds a clear of ``STALL_MAX`` from the register port to release
2.1, makes ``CTRL`` read 0x00000002 and sets IDCODE to 0x2B7AC001 (version
2). It is a change of the metal and via layers alone on release 2.1's
released layout, built from 2.1's spare cells and revision cells, so that a
fabricated 2.1 can take it. Every base layer, every cell and its place, the
clock tree and the power grid stay as in 2.1. What is seen at the ports is
given in the interface document (*klt_tracker interface*, section "Release
2.2").

Function
~~~~~~~~

The RTL change is a patch applied after release 2.1's patches. In
``u_regs`` a flop on the free ``core_clk``, ``clear_stall_q``, takes
``access && hold_we_q && hold_word_q == WORD_CTRL && hold_wdata_q[1]``, the
same terms that set ``restart_q`` with bit 1 in the place of bit 0. The flop
gives the long wire to ``u_control`` a whole cycle, and the clear acts in the
cycle after the access, as ``restart`` does. The flop has no reset, since no
reset term reaches the spare island below M5: during a core reset the
controller's own reset overrides the clear, and an access that a core reset
holds back is carried out again once the reset ends. In ``u_control`` the clear
enters the enable of ``u_stall_gate`` and forces the 16 next-state values of
``stall_max_q`` to 0, ahead of the update at a window's close, so a close in
the cycle of the clear is lost. The window's own registers, ``stall_open_q``
and ``stall_count_q``, do not see the clear, and a window open at the clear
goes on counting. The ``WORD_CTRL`` term of the core read multiplexer sets
bit 1 of the core read data. IDCODE's version field is 2.

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

The decode and the clear register use the ``u_regs`` island
``spare_regs_0``, the gating in the controller the ``u_control`` island
``spare_control_5``, the nearest to the 16 next-state gates of
``stall_max_q``. No cell is added, removed, moved or resized. The ECO stage
(``flow/eco22.tcl``) finds every net by query and writes the connections
that it changes to ``eco22_edits.rpt``. Cell names below drop the island's
prefix.

.. list-table::
   :header-rows: 1
   :widths: 14 20 38 28

   * - Island
     - Cells
     - Inputs
     - Output
   * - ``spare_regs_0``
     - ``NAND2x1_1``
     - the two halves of ``restart_q``'s ``WORD_CTRL`` decode, word bits 1:0
       through their existing hold buffers
     - ``WORD_CTRL``, inverted
   * - ``spare_regs_0``
     - ``NOR2x1_0``
     - ``NAND2x1_1``, and ``hold_wdata_q[1]``'s inverted output through its
       existing hold buffers
     - a word to ``CTRL`` with bit 1 set
   * - ``spare_regs_0``
     - ``NAND2x1_0``
     - the write access (``hold_we_q`` and ``access``) through its existing
       hold buffers, and ``NOR2x1_0``
     - the clear's next state, inverted
   * - ``spare_regs_0``
     - ``INVx2_0``, ``INVx2_1``, ``AO22x1_0``
     - ``NAND2x1_0``, in a chain; the AO22 is a buffer with its second pair
       tied low
     - D of the clear register, delayed for hold in shift mode
   * - ``spare_regs_0``
     - ``SDFHx1_0``
     - on its ``core_clk`` leaf as placed; scan enable and scan input from
       the chain link ``core_rdata_q[8]`` to ``core_rdata_q[11]``
     - the clear (its QN, as D is inverted), to ``spare_control_5`` and to
       the scan input of ``core_rdata_q[11]``
   * - ``spare_regs_0``
     - ``BUFx4_0``
     - ``core_rdata_q[8]``'s output
     - the clear register's scan input, for hold in shift mode
   * - ``spare_regs_0``
     - ``OAI22x1_0``
     - bit 1 of the core read multiplexer, inverted, and ``NAND2x1_1``
     - bit 1 of the read data, into the read register's hold buffers
   * - ``spare_control_5``
     - ``INVx2_0``
     - the clear
     - the clear, inverted
   * - ``spare_control_5``
     - ``AO22x1_0``, ``BUFx4_0``
     - the update term of the 16 next-state gates, and the inverted clear
     - the update term gated by the clear, to the 16 gates
   * - ``spare_control_5``
     - ``NOR2x1_0``, ``INVx2_1``
     - the update term, and the clear
     - the update term or the clear, to the two inverters that give the
       gates' inverted update term
   * - ``spare_control_5``
     - ``NAND2x1_0``, ``NAND2x1_1``
     - the idle term whose inverse enables ``u_stall_gate``, and the inverted
       clear
     - the idle term gated by the clear, to the inverter that drives the
       gate's enable

While the clear is high, both terms of each next-state gate are 0 and the
gate is enabled. The OAI22 takes the place of the inverter that drove the
read bit and of the first of its four hold buffers, since the detour to the
island costs that path about 25 ps at SS; the inverter and the buffer are
left with their inputs on the island's tie net and their outputs open.

The version field moves two loads from one tie cell to another. The other
constant of bits 28 and 29 stands far from its load in 2.1's placement, so
each bit takes the nearest tie cell of its new value among the eight.

.. list-table::
   :header-rows: 1

   * - IDCODE bit
     - Value in 2.1
     - Value in 2.2
     - Driven in 2.2 by
   * - 28
     - 1
     - 0
     - ``u_tap.g_version[2].u_revision.u_low``, which also drives bit 30
   * - 29
     - 0
     - 1
     - ``u_tap.g_version[0].u_revision.u_high``
   * - 30, 31
     - 0
     - 0
     - unchanged

The clear register joins the scan chain of ``core_rdata_q[8]`` and
``core_rdata_q[11]``, which then holds 783 flops, against 781 to 782 in the
others.

Masks
~~~~~

Every net whose connections change must lie below M5 in 2.1's layout, as
all of them do, and is routed again on M1 to M4 alone. Every other net keeps
its wiring: the router works on a scratch copy in which the other nets of
the window around the changed pins are fixed special wiring
(``flow/eco22_route.tcl``), and only the changed nets' wiring is taken back
(``scripts/def_splice.py``). M1 to M4 and the vias V1 to V3 may change. M5
to M9 and the vias from V4 upward are held, as are the base layers, and
``make rel22-masks`` compares 2.1's and 2.2's GDS layer by layer.

Verification
~~~~~~~~~~~~

The testbench gains the clear's tests inside its existing runs, since it
already has the twelve runs that the sign-off bench allows. The ``dma`` run
moves a window's close one core cycle at a time over a read of
``STALL_MAX`` and a clear written back to back, and checks each outcome.
``regs`` checks ``CTRL``'s value, a clear in quarantine and a clear with
``restart``, ``reset_core`` a clear and restart written in a core reset
and in the first cycle after one, and ``reset_reg`` a clear in the first
cycle after a register reset. Every IDCODE read expects 0x2B7AC001.

Proofs compare release 2.1's modules with 2.2's at their ports, with the
clock gates and tie cells modelled as cells, by k-induction with ``scan_en``
at 0 (``make rel22-proofs``). ``register_port`` and ``convergence_controller``
are each proved twice. With no clear written (no ``CTRL`` write with bit 1
set, or the controller's clear held at 0) every output and register is
equal in every cycle, but for the read data of a ``CTRL`` access. With
clears allowed, every output and register is equal but for ``STALL_MAX``,
and 2.2's ``STALL_MAX`` is never above 2.1's. ``jtag_tap`` is equal but for
IDCODE's bits 29:28, followed through the shift register to ``tdo``, and a
script holds the top to 2.1's but for the clear's wire. Cover tasks show
that no proof is vacuous, and each proof fails on a fault planted for it
(``make rel22-proofs-faults``).


Release 2.3
-----------

Release 2.3 is release 2.2 with the core's read word held through a core
reset, and IDCODE 0x3B7AC001 (version 3). It is a change of the metal and
via layers alone on release 2.2's released layout, built from 2.2's spare
and revision cells, so that a fabricated 2.1 or 2.2 can take it. Every base
layer, every cell and its place, the clock tree and the power grid stay as
in 2.2. What is seen at the ports is given in the interface document
(*klt_tracker interface*, section "Release 2.3").

Function
~~~~~~~~

In releases 1.0, 1.1, 2.0, 2.1 and 2.2 the logic reset holds
``core_done_q`` and ``core_ack_q`` at 0, while the register side's request
may still be up. The core then carries out the held request in every cycle
of its logic reset and loads ``core_rdata_q`` with the reset values, also
while the acknowledge of a read carried out before the reset is crossing to
``reg_clk``. The register side takes the reloaded word, so a read
acknowledged while ``core_rst_n`` is low can return the register's reset
value. The RTL change, a patch applied after release 2.2's patches, gates
``core_req`` in ``u_regs`` with ``!status_q[0]``, the registered copy of the
logic reset that ``STATUS`` bit 0 already carries. The core leaves the
request alone from the second cycle of the logic reset to the first cycle
after it. In the first cycle ``core_done_q`` or ``core_ack_q`` still stands
for an access carried out before the reset, and an access made in that
cycle is cleared by the reset and gets no acknowledge. An access whose
request is up when the reset ends is carried out one cycle later than in
2.2. Writes, the clear of ``STALL_MAX`` and ``restart`` are unchanged,
since the logic reset overrides them in every cycle in which the term acts.

The term relies on the minimum length of ``core_rst_n``. A proof (see
Verification) shows that the read word holds with a logic reset of 18
``core_clk`` cycles and up to five rising edges of either clock between two
of the other. With a reset of 7 cycles it holds up to four edges, and with
6 cycles it can change before the register side takes it.

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco23.tcl``) finds every net by query, as 2.2's does,
and writes the connections it changes to ``eco23_edits.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Cell
     - Inputs
     - Output
   * - ``spare_tap_0_AO22x1_0``, the free AO22 nearest to the request gate
       and its loads (9.6 um on average)
     - the request gate's output, and the inverted output of
       ``status_q[0]``. The second pair stays on the island's tie
     - the request net, to the four gates that read it
   * - the request gate (NOR2 of both request synchronizers' inverted
       outputs)
     - unchanged
     - a new net, ``eco23_request_raw``, to the AO22
   * - ``hold10733``, the second of three hold buffers on the write access
     - unchanged
     - open
   * - ``u_tap.g_version[0].u_revision.u_high``
     - 
     - bit 28 of IDCODE too, with bit 29

The AO22 and its wires cost the request about 65 ps at SS, where 2.2 left
64 ps of slack from it to the writes of ``THRESH``. The write access passes
three hold buffers, with about 48 ps of hold slack in every mode, so the
second is left out and the slack through the island is 35.6 ps in the ECO
stage's report. No cell is added, removed, moved or resized, and no flip-flop
joins or leaves a scan chain.

Masks
~~~~~

Every net whose connections change lies below M5 in 2.2's layout and is
routed again on M1 to M4 alone, with every other net of the window held as
fixed wiring, by 2.2's routing and finishing stages run under the name
``eco23``. ``make rel23-masks`` compares 2.2's and 2.3's GDS layer by layer.

Verification
~~~~~~~~~~~~

The ``reset_core`` run of the testbench sweeps the fall of ``core_rst_n``
over a read, in 50 steps a fifth of a ``reg_clk`` cycle apart, for
``THRESH`` and ``ITER_LIMIT``, and reads ``ITER_COUNT`` and ``STALL_MAX``
after tracking with the reset at one offset that gives an acknowledge while
``core_rst_n`` is low. Every read acknowledged while ``core_rst_n`` is low
must return the value from before the reset, and any other read that value
or the reset value. ``make reset-read-releases`` runs it on the RTL of
every release. Every IDCODE read expects 0x3B7AC001.

Proofs (``make rel23-proofs``) show that 2.3's ``register_port`` equals
2.2's at every port while the core is out of reset and was out of reset at
the edge before, that ``jtag_tap`` differs only in IDCODE's version field,
and that the top is 2.2's line for line. A proof on 2.3's ``register_port``
alone, with both clocks and the core reset free but for the bounds of the
section "Function" (18 cycles, five edges), shows that once ``core_ack_q`` rises, ``core_rdata_q``
keeps its word until the register side loads it, and that ``rdata_q``
takes that word. Release 2.2's ``register_port`` fails it, and each proof
fails on a fault planted for it (``make rel23-proofs-faults``).


Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with the core's read word held through a core
reset, as in release 2.3, and IDCODE 0x4B7AC001 (version 4). Release 1.0
has no spare cells, so the change is a functional ECO on 1.0's routed
database, made as release 1.1 was made on it, and it needs new base layers.
The pins, outline, abstract, floorplan, power grid and clock tree stay as in
1.0, and no cell of 1.0 is moved or resized. What is seen at the ports is
given in the interface document (*klt_tracker interface*, section "Release
1.0.1").

Function
~~~~~~~~

The RTL change is ``release101/rtl.patch`` on ``rtl/``. It is release 2.3's
change (section "Release 2.3"): ``core_req`` in ``u_regs`` is gated with
``!status_q[0]``, so the core leaves the register request alone from the
second cycle of its logic reset to the first cycle after it. ``jtag_tap``
gives IDCODE's version field the value 4. Every register reads as in 1.0,
``CTRL`` included. The gate relies on the minimum core reset, which is 16
``core_clk`` cycles at 1.111 ns (section "Clocks and resets").

Layout
~~~~~~

``make rel101-layout`` rebuilds release 1.0's layout and holds its final
DEF and netlist to 1.0's digests (``make layout-digests``). The design copy
is synthesized (76,245 cells) with ``register_port`` and ``jtag_tap`` kept
as modules, so that their logic comes from their own RTL. Sign-off's
``files.synth`` is 1.0's synthesized netlist with the same plan applied
(76,527 cells), since a whole resynthesis restructures logic that the patch
leaves alone.
``scripts/eco_cones.py`` compares that
netlist with the netlist of 1.0's layout, finds the changed points and has a
solver prove each of them. The plan replaces the cones of the changed
points: their cells in 1.0's layout are removed and the new cells, named
``rel101_*``, take their place in the netlist. The plan adds no register,
so no clock sink is added and the scan chains are 1.0's.

``flow/mend.tcl`` applies the plan to 1.0's database after its timing ECO
and before fill. Each new cell is placed at the mean position of the cells
it shares a net with, and the rows are legalized with every other cell
locked, so only new cells move. The nets whose pins changed are routed
again by incremental global and detailed routing. Repair of slews, loads
and setup works on new cells alone and adds buffers. Setup repair runs only
when a path falls below 30 ps, just under 1.0's worst setup slack, so that
it touches only paths that the patch made or slowed. Hold is mended at the
failing endpoints alone. Each gets one ``BUFx2`` for every 10 ps that it lacks,
placed before the input pin nearest the endpoint whose setup slack can take
the buffers (40 ps each at SS, and the setup margin), so that a slower path
into the same endpoint keeps its slack. Cells and nets that repair adds take
the prefix too. Fill, the final files and the GDS then follow by 1.0's own
finishing rules. The stage writes its record to ``mend_changes.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
   * - Cells added (patch and repair) and removed
     - 616 added (144 of new logic, 472 hold buffers), 399 removed (257 of them hold buffers)
   * - Hold buffers, share of the cell area (limit 8%)
     - 3.03%

The sign-off's ``[frozen]`` table holds the ports, pins, pin order, outline,
placement and clock tree to 1.0's database before fill, and lists the
removed cells. The new cells, named ``rel101_*``, are not in that database,
and none of them is a clock sink. ``scripts/mend_frozen.py`` writes
it from the stage's record (``make rel101-frozen``), with goals that bound
the cells added and removed by the size of the changed cones.

Verification
~~~~~~~~~~~~

The testbench is 1.0's with ``release23/tb_reset_read.patch`` and
``release101/tb.patch``. Its ``reset_core`` run sweeps the fall of
``core_rst_n`` over a read as in release 2.3 (section "Release 2.3"), with
core resets of 16 ``core_clk`` cycles, and every IDCODE read expects
0x4B7AC001. ``make reset-read-releases`` runs the sweep on 1.0.1's RTL and
expects it to pass. In sign-off the bench must fail on the copy with 1.0's
``register_port``, and equivalence must fail on the layout with the mend's
reset input taken with the wrong sense.

Proofs (``make rel101-proofs``, ``release101/proof``) show that 1.0.1's
``register_port`` equals 1.0's at every port while the core is out of reset
and was out of reset at the edge before, that ``jtag_tap`` differs only in
IDCODE's version field, and that the top is 1.0's line for line. A proof on
1.0.1's ``register_port`` alone (``read_word``) shows that once
``core_ack_q`` rises, ``core_rdata_q`` keeps its word until the register
side loads it, with a logic reset of at least 16 ``core_clk`` cycles and at
most five rising edges of either clock between two of the other. Release
1.0's ``register_port`` fails it, and each proof fails on a fault planted
for it (``make rel101-proofs-faults``).

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with the change of release 1.0.1 and IDCODE
0x5B7AC001 (version 5), a functional ECO on release 1.1's routed database,
which is itself 1.0's with 1.1's ECO. What is seen at the ports is given in
the interface document (*klt_tracker interface*, section "Release 1.1.1").
What differs from release 1.0.1 is given below, and everything else is
made and checked as there.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1.1
   * - Design copy
     - ``rtl/`` with ``eco/rtl.patch``, ``eco/tb.patch``,
       ``release111/rtl.patch``, ``release23/tb_reset_read.patch`` and
       ``release111/tb.patch``
   * - Start of the ECO
     - 1.1's database before fill, rebuilt and held to 1.1's digests
       (``make layout-digests``)
   * - Patch plan
     - the registers that 1.1's ECO named ``eco1_*`` are matched with their
       names in the synthesis, which lack the prefix
   * - New cells and nets
     - named ``rel111_*``. The hold-buffer share counts the hold buffers
       of 1.0, of 1.1's ECO (``eco1_*``) and of this one
   * - Setup repair
     - when a path falls below 30 ps, just under 1.1's worst setup slack
   * - Slew repair
     - ``flow/mend_slew.tcl`` follows the ECO stage. Where the final wires
       show a pin over its slew limit it repairs the new cells with a 10%
       margin, moves only new cells and routes their nets again. It added 7
       buffers and resized one inverter on the net of an AND3x1 into 24
       loads
   * - Bench sweep and ``read_word`` proof
     - core resets of 16 ``core_clk`` cycles, against 1.1's
       ``register_port``
   * - Cells synthesized, added (patch and repair) and removed
     - 75,894 (mended copy), 486 added (sign-off's count; the stages'
       records give 108 of new logic, 372 hold buffers and 7 slew
       buffers), 334 removed (208 of them hold buffers)
   * - Hold buffers, share of the cell area (limit 8%)
     - 2.95%

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the change of release 1.0.1 and IDCODE
0x6B7AC001 (version 6), a functional ECO on release 2.0's routed database
at 1 GHz. What is seen at the ports is given in the interface document
(*klt_tracker interface*, section "Release 2.0.1"). What differs from
release 1.0.1 is given below, and everything else is made and checked as
there.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0.1
   * - Design copy
     - ``rtl/`` with 2.0's patches (``eco/*.patch`` and
       ``release2/*.patch``), ``release201/rtl.patch``,
       ``release23/tb_reset_read.patch`` and ``release201/tb.patch``
   * - Constraints and settings
     - 2.0's, ``constraints/1ghz`` and ``flow/settings_1ghz.tcl``
   * - Start of the ECO
     - 2.0's database after its timing ECO and before fill, rebuilt and held
       to 2.0's digests (``make rel2-layout-digests``)
   * - New cells and nets
     - named ``rel201_*``
   * - Setup repair
     - when a path falls below 15 ps, under 2.0's worst setup slack
   * - Bench sweep and ``read_word`` proof
     - core resets of 18 ``core_clk`` cycles, the minimum at 1 GHz, against
       2.0's ``register_port``
   * - Cells synthesized, added (patch and repair) and removed
     - 78,855 (mended copy), 654 added (193 of new logic, 461 hold buffers),
       390 removed (201 of them hold buffers)
   * - Hold buffers, share of the cell area (limit 8%)
     - 3.29%
