# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers once the
# tree is built, and from the clock edge before.
source /opt/signoff/sdc.tcl

# descriptors
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# pyramid load
set_input_delay {*}$outside -max 610 [get_ports {dma_valid dma_data[*] dma_tag[*] dma_last}]
set_input_delay {*}$outside -min 0 [get_ports {dma_valid dma_data[*] dma_tag[*] dma_last}]
set_output_delay {*}$outside -max 610 [get_ports dma_ready]
set_output_delay {*}$outside -min 0 [get_ports dma_ready]

# results
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# scan enable, held at 0 by case analysis at speed
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# TAP
# tdo and tdo_en leave falling-edge registers and are strobed at the next
# rising edge of tck.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 9000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 9000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]
