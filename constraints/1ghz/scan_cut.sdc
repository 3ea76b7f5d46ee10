# scan ports at speed
# No path reaches the scan ports until the layout has swapped in scan
# flip-flops, so the ports are constrained only once there are some.
set scan_flops 0
foreach register [all_registers -cells] {
    if {[string match SDF* [get_property $register ref_name]]} {
        incr scan_flops
    }
}

if {$scan_flops} {
    set outside [at_mean_arrival core_clk]
    set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

    # With scan_en held at 0 the chains are deselected, and the tester applies
    # and strobes scan data only in shift, so these ports carry no test data
    # here. A chain may begin on a reg_clk flop, so scan_in has no clock and
    # keeps a bound of one core_clk cycle instead of a cut.
    set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}
