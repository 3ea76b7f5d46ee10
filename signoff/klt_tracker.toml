include = "signoff/klt_tracker.limits.toml"
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/flow"

[files]
synth = "$synth/klt_tracker.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist", "tap"]
reason = "reset ports, synchronized in assertion and release by reset_sync; reg_rst_n also qualifies the register request in the core"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist", "tap"]
reason = "TRST clears the TAP and its reset synchronizer asynchronously, as IEEE 1149.1 requires, and is released through two tck stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode hands each reset to its port so that the tester controls it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start", "u_bist.bist_done", "u_regs.hold_req_q", "u_regs.core_ack_q", "u_regs.status_q"]
reason = "BIST start and done levels, the four-phase register request and acknowledge, and the status bits"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_background", "u_bist.pass", "u_bist.fail_addr", "u_regs.hold_word_q", "u_regs.hold_we_q", "u_regs.hold_wdata_q", "u_regs.core_rdata_q"]
reason = "held words read only after the synchronized start, done, request or acknowledge that follows them"
