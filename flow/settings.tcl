# design and inputs
set design klt_tracker
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/klt_tracker.v"}]
set func_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set threads 4

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

# floorplan: core size
# Utilization counts cells, taps and macros over the core, at the size that the
# layout is expected to reach after the clock tree and hold repair. Growth is a
# share of the scan netlist's cell area: repair during placement, then the
# clock tree and timing repair. The figures are those measured on the routed
# layout of run full3, whose core, sized with 10% and 250 um2, ended at 50.8%.
set target_utilization 0.52
set core_aspect 1.5
set growth_by_placement 0.02
set growth_after_placement 0.032
set hold_buffer_area 365.0
set core_margin 2.16

# floorplan: macros
# Each lane's four patch macros form a 2x2 cluster against the north edge. The
# left column is mirrored (MY) so that both columns' pins, on the macros' left
# edge in R0, face one vertical channel. The template pair sits between the
# lanes in the same way.
set patch_wrappers {
  {u_patch_l0_b0 u_patch_l0_b1 u_patch_l0_b2 u_patch_l0_b3}
  {u_patch_l1_b0 u_patch_l1_b1 u_patch_l1_b2 u_patch_l1_b3}
}
set template_wrappers {u_template_s0 u_template_s1}
set macro_instance u_macro
set pin_channel 12.0
set lane0_west_offset 20.0
set lane1_east_offset 38.0
set cluster_row_gap 0.0
set macro_halo 1.08

# floorplan: pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_sides {
  west  {desc_* dma_*}
  east  {res_*}
  south {reg_* scan_* test_mode tms tdi tdo tdo_en core_clk core_rst_n reg_clk reg_rst_n tck trst_n}
}
# stretches along each edge as fractions of its length, from the south or west end
set pin_regions {
  dma_*      {west 0.36 1.00}
  desc_*     {west 0.02 0.34}
  res_*      {east 0.10 0.90}
  reg_*      {south 0.02 0.30}
  reg_clk    {south 0.02 0.30}
  reg_rst_n  {south 0.02 0.30}
  tms        {south 0.31 0.40}
  tdi        {south 0.31 0.40}
  tdo        {south 0.31 0.40}
  tdo_en     {south 0.31 0.40}
  tck        {south 0.31 0.40}
  trst_n     {south 0.31 0.40}
  test_mode  {south 0.42 0.48}
  core_rst_n {south 0.52 0.58}
  scan_*     {south 0.60 0.98}
}
set clock_pin core_clk

# floorplan: chip bus reservation on M7
set reserved_layer M7
set reserved_band 8.0
set reserved_pitch 24.0

# floorplan: routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# floorplan: taps
# The kit allows 30 um from any cell to a tap along each well. Taps stand
# tap_distance apart in a row and alternate between rows, so no cell is more
# than half that from a tap on either well. Row pieces beside macros end in taps.
set tap_distance 50.0

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_core {width 0.120 spacing 0.072 pitch 2.160 offset 1.500}
set m6_core {width 0.288 spacing 0.096 pitch 4.320 offset 1.504}
set m5_macro {width 0.216 spacing 0.288 pitch 1.440 offset 0.480}
# M7 straps stay in the gaps between the reserved bands, one pair a gap
set m7_strap {width 0.544 spacing 2.000}
# M8 and M9 carry supply only and set most of the drop at the macro clusters;
# 1 um is the deck's least spacing between straps 1 um wide and wider
set m8_strap {width 1.600 spacing 1.000 pitch 5.200}
set m9_strap {width 1.600 spacing 1.000 pitch 5.200}
# cut pitches that keep the via arrays within the deck's spacing
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# static drop at the floorplan
# Bumps form one array at bump_pitch, VDD and VSS on alternate sites, fed at
# the strap crossings under each bump_pad on M9. bump_alignment is the offset
# of a VDD site from the core centre that the block requires of the chip. It
# puts a row of sites over the SRAMs along the north edge, which draw most of
# the current. The array repeats itself at 100 um and swaps its rails at 50 um
# in x or y, so bump_alignment_sweep covers every offset at 12.5 um steps.
# bump_alignments are its neighbours, reported at the floorplan.
set bump_pitch 50.0
set bump_pad 16.0
set bump_first_rail VDD
set bump_alignment {50.0 25.0}
set bump_alignments {{37.5 25.0} {62.5 25.0} {50.0 12.5} {50.0 37.5}}
set bump_alignment_sweep {}
foreach offset_x {0.0 12.5 25.0 37.5 50.0 62.5 75.0 87.5} {
  foreach offset_y {0.0 12.5 25.0 37.5} {
    lappend bump_alignment_sweep [list $offset_x $offset_y]
  }
}
# the drop is judged at the typical corner's supply
set ir_supply 0.70
set ir_limit_pct 2.4
set macro_power_mw {fakeram_256x64 4.0 fakeram7_256x32 2.5}
# ohms a square or a cut: the platform's wire values at minimum width, and M8
# and M9, which it leaves out, as M7
set grid_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# scan
set scan_enable_port scan_en
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
# the TAP keeps its asynchronous reset, so its clock stays off the chains
set scan_excluded_clocks {tck}

# placement
set place_density 0.60
set port_buffer_cell BUFx4_ASAP7_75t_R
# static inputs that the func constraints hold by case analysis; scan_en gets
# its buffer tree with the chains
set case_held_ports {test_mode}
set report_paths 5

# repair
# Cells that no repair may use: the smallest gates, as in the platform, flops
# without a scan twin, scan flops and clock gates.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set place_setup_options {}
set cts_setup_options {}
set route_setup_options {}
set cts_hold_margin 10
set route_hold_margin 10
set detail_route_setup_floor -20

# ECO on the routed layout
# Sign-off's extraction read hold 8 to 11 ps worse than the router's own on
# the scan input paths into gated branches (full2: scan_in[14], -7.1 ps at
# FF against +4 ps here), so the round repairs hold to this margin.
set eco_setup_margin 0
set eco_hold_margin 15
