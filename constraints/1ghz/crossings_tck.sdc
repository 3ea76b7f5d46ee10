# crossings between tck and core_clk
# The BIST start and background levels pass a synchronizer into the core, and
# the BIST status is held while its synchronized done is copied into tck
# registers. Both ways are bounded to one core_clk cycle, with hold cut.
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
