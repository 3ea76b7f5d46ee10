source flow/common.tcl

# the start layout's netlist, for the patch plan
read_libraries
read_db $::env(ECO_START)
write_verilog $::env(ECO_START_NETLIST)
