# release 2.0, core_clk at 1.0 GHz, over the shared settings

# floorplan
# Release 1.0's die, core, rows and pins, so that either part fits the same
# slot. Utilization is measured against them.
set fixed_die {242.028 160.920}
set fixed_core {2.160 2.160 239.868 158.760}
set fixed_pin_abstract views/klt_tracker.lef

# static drop
# macro figures scaled with the clock from 900 MHz
set macro_power_mw {fakeram_256x64 4.45 fakeram7_256x32 2.78}

# repair
# Setup repair on the global routes took the port buffer out of two DMA
# inputs (run ghz3, sign-off's port buffer rule), so the nets from the pins
# to their port buffers are held from the route stage on.
set hold_port_nets 1
