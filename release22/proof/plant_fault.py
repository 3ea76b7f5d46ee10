import argparse
import pathlib
import sys

# One planted fault for each proof task, of a kind that the task is there to
# catch. Each replaces one exact text of 2.2's copy.

FAULTS = {
    "register_port:noclear": ("rtl/register_port.sv", "hold_word_q == WORD_CTRL && hold_wdata_q[1];",
                              "hold_word_q == WORD_CTRL && hold_wdata_q[0];",
                              "a restart alone clears STALL_MAX"),
    "register_port:clear": ("rtl/register_port.sv", "WORD_CTRL: core_read = 32'd2;", "WORD_CTRL: core_read = 32'd3;",
                            "CTRL reads 3"),
    "convergence_controller:noclear": ("rtl/convergence_controller.sv", "if (clear_stall) begin",
                                       "if (clear_stall || restart) begin", "a restart also clears STALL_MAX"),
    "convergence_controller:clear": ("rtl/convergence_controller.sv",
                                     "if (patch_write) begin\n        stall_open_q <= 1'b1;",
                                     "if (patch_write || clear_stall) begin\n        stall_open_q <= 1'b1;",
                                     "the clear opens a stall window"),
    "jtag_tap:prove": ("rtl/jtag_tap.sv", "IDCODE_VALUE = 32'h2B7AC001;", "IDCODE_VALUE = 32'h3B7AC001;",
                       "IDCODE version 3"),
    "top_wiring:check": ("rtl/klt_tracker.sv", "    .clear_stall   (clear_stall),\n    .bist_armed",
                         "    .clear_stall   (restart),\n    .bist_armed", "the controller's clear taken from restart"),
}

parser = argparse.ArgumentParser(description="plant the fault of one proof task in a copy of 2.2's sources")
parser.add_argument("--fault", required=True, choices=sorted(FAULTS), help="proof:task")
parser.add_argument("--copy", required=True, help="copy of 2.2's sources, with rtl/")
arguments = parser.parse_args()

name, old, new, reason = FAULTS[arguments.fault]
path = pathlib.Path(arguments.copy) / name
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"Error: the text of the {arguments.fault} fault stands {text.count(old)} times in {path}")
path.write_text(text.replace(old, new))
print(f"{arguments.fault}: {reason}")
