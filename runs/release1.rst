release1: release 1.0
=====================

Release 1.0 is the layout of run ``full5``, unchanged, with the bump array
offset that the block now requires, the hand-off views in every mode, and
the netlist simulations and planted faults that a release needs. The layout
was rebuilt in a build folder that began empty at commit ``697809a``, and
its DEF and netlist came out equal to ``full5``'s. Make then redid only what
the later commits changed, none of it a layout stage, and ran the whole
sign-off with the release bars at ``-j 8`` at commit ``1018a94``
(``make release``) in 77 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      19 of 19 items passed, 7 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 95 s
    PASS  bench        14 of 14 items passed, 113 s
    PASS  placement    4 of 4 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  crossings    16 of 16 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  rtl          7 of 7 items passed, 1076 s
    PASS  lvs          7 of 7 items passed, 1112 s
    PASS  grid         7 of 7 items passed, 1170 s
    PASS  gatesim      18 of 18 items passed, 1603 s
    PASS  parasitics   3 of 3 items passed, 1774 s
    PASS  electrical   31 of 31 items passed, 1776 s
    PASS  slack        120 of 120 items passed, 1785 s
    PASS  corners      20 of 20 items passed, 1786 s
    PASS  macros       11 of 11 items passed, 1859 s
    PASS  power        5 of 5 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 2215 s
    PASS  mutants      2 of 2 items passed, 2400 s
    PASS  ir           2 of 2 items passed, 2539 s
    PASS  routing      5 of 5 items passed, 2844 s
    PASS  exceptions   3 of 3 items passed, 3910 s
    PASS  constrained  40 of 40 items passed, 3911 s
    PASS  clocks       55 of 55 items passed, 3911 s
    PASS  sdc          49 of 49 items passed, 3912 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 678 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS klt_tracker: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - full5
     - release1
   * - Setup and hold slack, worst over modes and corners
     - +32.9 ps, +11.0 ps
     - +32.9 ps, +11.0 ps
   * - Power, tracking, TT
     - 100.3 mW
     - 100.3 mW
   * - Static drop, tracking, VDD and VSS
     - 2.39%, 1.70% at the offset (25, 0)
     - 1.49%, 1.54% at the required offset (50, 25)
   * - Static drop, BIST (own run)
     - 2.34%, 1.46%
     - 1.38%, 1.36%
   * - Feed points, VDD and VSS
     - 54, 67 (six sites a rail)
     - 75, 75 (ten sites a rail)
   * - Utilization, die area
     - 52.0%, 38,947 um2
     - 52.0%, 38,947 um2
   * - Clock-pin slew, port skew
     - 21.5 ps, 12.2 ps
     - 21.5 ps, 12.2 ps
   * - Coverage, mutants
     - 98.6% and 95.0%, 28/30 and 17/20
     - the same
   * - Hand-off views held equal to a rebuild
     - none listed
     - 19 items: abstract, 11 models, 5 constraints, chains, TAP table
   * - Planted faults caught
     - none listed
     - 3 of 3

The own checks on the release layout passed: SLVT 4.6%, hold buffers 2.93%
(4,709), 16 chains of 775 to 776 flops with two lockup latches flushed and
shifted, no control output unknown after reset, the routed netlist proved
equal to the RTL in 57 s, no wire in the reserved M7 bands, the hand-off
abstract, constraints and all ten timing models within their tolerance. The
TAP and BIST simulation of the final netlist
(``build/backend/tap_bist_sim.txt``) ended::

    PASS BYPASS shifts out c3a596e1 for c3a596e1, one cycle later
    PASS BIST background 0, no fault: done 1, pass1111111111
    PASS BIST background 1, u_patch_l1_b2.u_macro stuck at 0 in bit 44 of word 0xa7: done 1, pass1110111111, macro 6 first fails at 0xa7
    TAP BIST PASS

The planted faults, each caught by the check that the configuration names:
an always-passing BIST comparator by the bench (``tap_bist``), a bypassed
register-port request synchronizer by ``crossings``, and two swapped scan
inputs in the final netlist by the scan shift simulation.

Sign-off's ``record`` check held the run's figures to ``runs/signoff.csv`` of
``full5`` and found them within 2%. The file was not renewed, since a
release cannot write the record and the figures did not move.

Paths that limit timing
-----------------------

``make timing-paths`` times each mode at SS for setup and at FF for hold on
the final layout, one corner a session. Its worst figures agree with
sign-off's within 0.6 ps, except shift setup at SS, which reads 15.6 ps low
on ``tdo``: the router's timer takes the reference register's early clock
latency there and sign-off the late one.

=======  ==========  ================  ====================  =================================  ============================================================================
Mode     Corner      Worst slack (ps)  Start                 End                                Limited by
=======  ==========  ================  ====================  =================================  ============================================================================
func     SS (setup)  +32.8             ``u_lane1.s8_uv[3]``  ``u_lane1.h01[26]``                sample lane 1 logic, s8_uv to h01, 2 full adders
func     FF (hold)   +16.8             ``u_lane1.s7_gx[0]``  ``u_lane0.h16[8]``                 scan chain hop into SI, timed in every mode (sample lane 1 to sample lane 0)
shift    SS (setup)  +363.7            ``u_tap.tdo``         ``tdo``                            output port budget (tdo from TAP)
shift    FF (hold)   +11.2             ``scan_in[5]``        ``u_accum.entry[12].running[20]``  shift path from scan_in[5] into normal accumulator
capture  SS (setup)  +32.8             ``u_lane1.s8_uv[3]``  ``u_lane1.h01[26]``                sample lane 1 logic, s8_uv to h01, 2 full adders
capture  FF (hold)   +16.8             ``u_lane1.s7_gx[0]``  ``u_lane0.h16[8]``                 scan chain hop into SI, timed in every mode (sample lane 1 to sample lane 0)
bist     SS (setup)  +32.8             ``u_lane1.s8_uv[3]``  ``u_lane1.h01[26]``                sample lane 1 logic, s8_uv to h01, 2 full adders
bist     FF (hold)   +16.8             ``u_lane1.s7_gx[0]``  ``u_lane0.h16[8]``                 scan chain hop into SI, timed in every mode (sample lane 1 to sample lane 0)
tap      SS (setup)  +32.8             ``u_lane1.s8_uv[3]``  ``u_lane1.h01[26]``                sample lane 1 logic, s8_uv to h01, 2 full adders
tap      FF (hold)   +16.8             ``u_lane1.s7_gx[0]``  ``u_lane0.h16[8]``                 scan chain hop into SI, timed in every mode (sample lane 1 to sample lane 0)
=======  ==========  ================  ====================  =================================  ============================================================================

Against sign-off, worst slack per mode and corner (ps), on the own extraction, on sign-off's, and sign-off's own:

=======  ==========  ========  =================================  =============================  =================================  =============  =======================
Mode     Corner      Own (ps)  Own worst end                      On sign-off's parasitics (ps)  Its worst end                      Sign-off (ps)  Own minus sign-off (ps)
=======  ==========  ========  =================================  =============================  =================================  =============  =======================
func     SS (setup)  +32.8     ``u_lane1.h01[26]``                +36.0                          ``u_load.count_q[9]``              +32.9          -0.1
shift    SS (setup)  +363.7    ``tdo``                            +363.1                         ``tdo``                            +379.3         -15.6
capture  SS (setup)  +32.8     ``u_lane1.h01[26]``                +36.0                          ``u_load.count_q[9]``              +32.9          -0.1
bist     SS (setup)  +32.8     ``u_lane1.h01[26]``                +36.0                          ``u_load.count_q[9]``              +32.9          -0.1
tap      SS (setup)  +32.8     ``u_lane1.h01[26]``                +36.2                          ``u_load.count_q[14]``             +33.0          -0.2
func     FF (hold)   +16.8     ``u_lane0.h16[8]``                 +16.2                          ``u_lane1.h22[21]``                +16.2          +0.6
shift    FF (hold)   +11.2     ``u_accum.entry[12].running[20]``  +11.4                          ``u_accum.entry[12].running[20]``  +11.0          +0.2
capture  FF (hold)   +16.8     ``u_lane0.h16[8]``                 +16.2                          ``u_lane1.h22[21]``                +16.2          +0.6
bist     FF (hold)   +16.8     ``u_lane0.h16[8]``                 +16.2                          ``u_lane1.h22[21]``                +16.2          +0.6
tap      FF (hold)   +16.8     ``u_lane0.h16[8]``                 +16.2                          ``u_lane1.h22[21]``                +16.2          +0.6
=======  ==========  ========  =================================  =============================  =================================  =============  =======================

On the router's extraction the worst setup path is in sample lane 1. On
sign-off's parasitics and in sign-off, it is the input ``dma_tag[3]`` into
the load controller, at +32.9 ps, bounded by the 610 ps budget. Excerpts of
the reports::

    Setup +32.8 ps, ``u_lane1.s8_uv[3]`` to ``u_lane1.h01[26]``::
    
      Fanout    Cap   Slew  Delay   Time   Description
                      25.8    0.8  265.5 ^ u_lane1.s8_uv[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           3    2.6   53.1  103.4  368.9 v u_lane1.s8_uv[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
          ...
           1    1.8   36.3   87.1  628.4 v _128340_/Y (OA332x1_ASAP7_75t_R)
          ...
           3    2.5  122.1  136.8  864.5 v _136849_/SN (FAx1_ASAP7_75t_R)
          ...
           2    1.9   35.2   71.5 1176.9 v _147212_/Y (OA331x1_ASAP7_75t_R)
          ...
                      17.0    0.0 1270.9 v u_lane1.h01[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
          ...
                      22.2    0.6 1343.0 ^ u_lane1.h01[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            -30.0 1313.0   clock uncertainty
                             12.9 1325.9   clock reconvergence pessimism
                            -22.2 1303.7   library setup time
                                    32.8   slack (MET)

    Setup +33.8 ps, ``dma_tag[3]`` to ``u_load.count_q[9]``::
    
      Fanout    Cap   Slew  Delay   Time   Description
                      25.4    1.1  268.2 ^ u_lane0.h04[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            610.0  878.2 ^ input external delay
           1    6.2   33.3   12.5  890.7 ^ dma_tag[3] (in)
          ...
           1    1.2   15.5   35.4  928.5 ^ hold10190/Y (BUFx2_ASAP7_75t_R)
          ...
           1    0.6   13.6   38.0  991.5 ^ hold10745/Y (BUFx4_ASAP7_75t_R)
          ...
           2    2.3   29.9   44.7 1224.6 v _132008_/Y (AO221x1_ASAP7_75t_L)
          ...
                      35.9    0.0 1241.0 ^ u_load.count_q[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
          ...
                      21.1    0.3 1341.7 ^ u_load.count_q[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            -30.0 1311.7   clock uncertainty
                              0.0 1311.7   clock reconvergence pessimism
                            -36.8 1274.9   library setup time
                                    33.8   slack (MET)

    Hold +11.2 ps, ``scan_in[5]`` to ``u_accum.entry[12].running[20]``::
    
      Fanout    Cap   Slew  Delay   Time   Description
                      12.8    0.7  138.4 ^ u_accum.entry[36].lane_sum[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0  138.4 v input external delay
           1    0.9    6.8    0.7  139.1 v scan_in[5] (in)
          ...
           1    9.1   20.4   21.0  160.1 v scan_in_buffer_5/Y (BUFx4_ASAP7_75t_R)
          ...
           1    0.6    5.7   17.9  184.3 v hold12184/Y (BUFx2_ASAP7_75t_R)
                       5.7    0.0  184.3 v u_accum.entry[12].running[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
          ...
                      14.3    0.5  157.2 ^ u_accum.entry[12].running[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              8.0  165.2   clock uncertainty
                              0.0  165.2   clock reconvergence pessimism
                              7.9  173.1   library hold time
                                    11.2   slack (MET)

The worst setup path at SS runs from ``u_lane1.s8_uv[3]`` to
``u_lane1.h01[26]``, the stage-9 product of a gradient square and the 8-bit
weight. It spends 103 ps in the launching flop, 894 ps in 15 cell arcs and
8 ps in wires. Nine of those cells are RVT (an OA332x1 of 87 ps, full adders
of 99 and 137 ps among them), and in a trial session swapping those nine to
LVT on the same wires raised the slack to +94.5 ps, which would buy the next
30 ps at the cost of some leakage. The first four cells after the flop take
166 ps only to decode ``s8_uv``, which is a plain copy of ``s7_uv`` and
arrives with 916 ps to spare, so moving that decoding back into stage 8 would
take well over 30 ps from stage 9, at the cost of an RTL change and a new
equivalence proof. Useful skew on the 16 flops of the capturing clock leaf
fits too, but hold into them has only 21 ps at FF. Sign-off's own worst path,
``dma_tag[3]`` to ``u_load.count_q[9]`` at +32.9 ps, starts after the 610 ps
input budget and passes two hold buffers behind the port (``hold10190`` and
``hold10745``, 73 ps together) before the load controller's count logic.
Thirty picoseconds there would come from smaller hold buffers, where the
port's hold (a 0 ps minimum budget) leaves room, and a faster Vt on the
count logic.

Not run or not checked
----------------------

Crosstalk, electromigration and dynamic drop are not analysed, as the
README's status says. The timing models are nominal, and the model check
leaves out the 19 latency-free bounds of each at-speed mode. The own drop
runs sweep the array at 12.5 um steps. DRC samples the die's windows.
