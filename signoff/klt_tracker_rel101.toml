# release 1.0.1: release 1.0 with the read word of a core register held
# through a core reset, a functional ECO on the routed database of release
# 1.0
include = ["signoff/klt_tracker.limits.toml", "signoff/klt_tracker.power.toml", "signoff/klt_tracker_rel101.frozen.toml"]
design = "build/rel101/design.json"

# In shift mode core_clk and reg_clk run in phase from the tester and are timed
# together; in every other mode the constraints time them apart.
related_clocks = [["core_clk", "reg_clk"]]

[vars]
synth = "build/rel101/synth"
layout = "build/rel101/flow"

[files]
synth = "$synth/klt_tracker_patched.v"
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
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func", "capture", "bist", "tap"]
reason = "chain ends: scan_out carries test data only in shift mode, where the chains are timed with the shift clocks and the tester strobes it"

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


# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = [
  "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]",
  "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]",
  "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]",
  "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]",
  "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]",
  "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]",
  "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
  "desc_data[125]", "desc_data[126]", "desc_data[127]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "descriptor bits 127:83, byte address bits 1:0 and write data bits 31:24 reach no register, as the interface specifies"

# hand-off views of release 1.0.1, rebuilt by make rel101-handoff and renewed by
# make rel101-views-commit
[[rebuilt]]
committed = "views/rel101/klt_tracker.lef"
built = "build/rel101/handoff/klt_tracker.lef"

[[rebuilt]]
committed = "views/rel101/klt_tracker_*.lib"
built = "build/rel101/handoff/klt_tracker_*.lib"

[[rebuilt]]
committed = "views/rel101/klt_tracker_*.sdc"
built = "build/rel101/handoff/klt_tracker_*.sdc"

[[rebuilt]]
committed = "views/rel101/scan_chains.txt"
built = "build/rel101/handoff/scan_chains.txt"

[[rebuilt]]
committed = "views/rel101/tap_instructions.rst"
built = "build/rel101/handoff/tap_instructions.rst"

# faults of release 1.0 on this design copy and layout, and the register
# port of release 1.0, whose read word the sweep of a core reset over
# reads finds reloaded
[[fault]]
patch = "tests/faults/rel101_bist_compare_always_pass.patch"
fails = "bench"

[[fault]]
name = "request_synchronizer_bypassed"
build = "python3 tests/faults/bypass_request_sync.py build/rel101/flow/final.def"
needs = ["build/rel101/flow/final.def"]
fails = "crossings"

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan.py build/rel101/flow/final.v build/rel101/backend/scan_shift_sim.txt"
needs = ["build/rel101/flow/final.v", "build/rel101/flow/scan_chains.txt"]
command = "make SIM_THREADS=2 -o build/rel101/flow/final.v -o build/rel101/flow/scan_chains.txt rel101-scan-shift-sim"
says = "the scan shift simulation failed"

[[fault]]
patch = "tests/faults/rel101_read_reloaded_in_reset.patch"
fails = "bench"

# the ECO's own targets, against release 1.0's sign-off figures (run release1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "ir_drop_pct"
max = 1.60

# The mend's new logic reads the logic reset a cycle late. With the wrong
# sense the layout no longer matches the RTL.
[[fault]]
name = "request_gate_sense"
build = "python3 tests/faults/mend_reset_sense.py build/rel101/flow/final.def rel101_"
needs = ["build/rel101/flow/final.def"]
fails = "equiv"
