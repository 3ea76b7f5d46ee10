# crossings between reg_clk and core_clk
# The register handshake passes its request and acknowledge through
# synchronizers and holds address and data until they are taken, and the
# status reaches reg_clk through synchronizers. Lockup latches join scan
# segments of the two trees. Both ways are bounded to one core_clk cycle, with
# hold cut.
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
