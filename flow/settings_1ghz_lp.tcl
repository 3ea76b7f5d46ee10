# release 2.1 over release 2.0's settings

# placement: kept cells
# The tie cells of the revision bits drive IDCODE's version field, which a
# metal-only change sets, so no repair may replace or merge them.
set keep_cells {u_tap.g_version*.u_revision.*}

# placement: spare cells
# Islands of spare gates and scan flops for metal-only changes, spread over
# the units in proportion to their cells. Each island's tie cell holds every
# input low. The SRAM wrappers' few cells count for no unit.
set spare_islands 72
set spare_cells {
  SDFHx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_excluded_units {u_patch_* u_template_*}

# scan: spare flops stay off the chains
set spare_pattern spare_*

# routing: repair on the global routes spends slack on leakage
# In run ghz21a the repair on the global routes doubled the SLVT cells (5.1%
# to 11.6%) and the cells' leakage (117 against 2.0's 59 uW at TT), sizing
# every cell for slack alone while no path failed. Slack beyond the target
# now goes to power.
set route_opt_config {-spend_slack 1}

# ECO: leakage recovery on the routed layout
# SLVT cells beside paths with setup slack to spare go to LVT.
set eco_leakage_margin 12
