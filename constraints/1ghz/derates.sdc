# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have typical views only, so they are derated twice as far.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
