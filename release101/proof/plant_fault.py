import argparse
import pathlib
import sys

# Each fault replaces one exact text in a copy of 1.0.1's sources. The read
# word's fault puts back 1.0's request, and a cover task's fault takes away
# what it must reach.

REQUEST = "assign core_req = core_req_sync && reg_up_sync && !status_q[0];"

FAULTS = {
    "register_port:prove": ("rtl/register_port.sv", REQUEST, "assign core_req = core_req_sync && !status_q[0];",
                            "the core follows the request through a register reset"),
    "register_port:cover": ("rtl/register_port.sv", "assign access = core_req && !core_done_q && !core_ack_q;",
                            "assign access = 1'b0;", "the core makes no access"),
    "read_word:prove": ("rtl/register_port.sv", REQUEST, "assign core_req = core_req_sync && reg_up_sync;",
                        "1.0's request, which the core follows through its own reset"),
    "read_word:cover": ("rtl/register_port.sv", "core_ack_q <= 1'b1;", "core_ack_q <= 1'b0;",
                        "the core never acknowledges"),
    "jtag_tap:prove": ("rtl/jtag_tap.sv", "IDCODE_VALUE = 32'h4B7AC001;", "IDCODE_VALUE = 32'h5B7AC001;",
                       "IDCODE version 5"),
    "jtag_tap:cover": ("rtl/jtag_tap.sv", "IDCODE_VALUE = 32'h4B7AC001;", "IDCODE_VALUE = 32'h1B7AC001;",
                       "IDCODE version 1"),
    "top_wiring:check": ("rtl/klt_tracker.sv", ".reg_rst_raw_n  (reg_rst_n),", ".reg_rst_raw_n  (reg_logic_rst_n),",
                         "the register port's raw reset taken from the logic reset"),
}

parser = argparse.ArgumentParser(description="plant the fault of one proof task in a copy of 1.0.1's sources")
parser.add_argument("--fault", required=True, choices=sorted(FAULTS), help="proof:task")
parser.add_argument("--copy", required=True, help="copy of 1.0.1's sources, with rtl/")
arguments = parser.parse_args()

name, old, new, reason = FAULTS[arguments.fault]
path = pathlib.Path(arguments.copy) / name
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"Error: the text of the {arguments.fault} fault stands {text.count(old)} times in {path}")
path.write_text(text.replace(old, new))
print(f"{arguments.fault}: {reason}")
