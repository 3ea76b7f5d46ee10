include = "signoff/klt_tracker.limits.toml"
design = "design.json"

[files]
synth = "build/synth/klt_tracker.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/ram_fault_pkg.sv", "models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/ram_fault_pkg.sv", "models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
