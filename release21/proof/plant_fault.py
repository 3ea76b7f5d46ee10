import argparse
import pathlib
import sys

# One planted fault for each proof, of a kind that the proof is there to
# catch. Each replaces one exact text of 2.1's copy.

FAULTS = {
    "patch_ram": ("rtl/patch_ram.sv", ".enable      (ce),", ".enable      (rd_en),",
                  "the macro's clock opens for sampler reads only, not for load writes or BIST"),
    "template_ram": ("rtl/template_ram.sv", ".enable      (ce),", ".enable      (rd_en || bist_running),",
                     "the macro's clock misses the load's writes"),
    "convergence_controller": ("rtl/convergence_controller.sv", "assign solve_enable = done || !rst_n;",
                               "assign solve_enable = done;", "the solve gate's enable without the logic reset"),
    "load_controller": ("rtl/load_controller.sv", "    || outstanding_q != 2'b00\n", "",
                        "the load gate closes once the request pulse has passed"),
    "memory_bist": ("rtl/memory_bist.sv", "assign march_enable = !rst_n\n", "assign march_enable = 1'b0\n",
                    "the march gate's enable without the logic reset"),
    "register_port": ("rtl/register_port.sv", "assign config_enable = !core_rst_n || access || restart_q;",
                      "assign config_enable = !core_rst_n || access;", "the restart pulse cannot end"),
    "warp_generator": ("rtl/warp_generator.sv", "assign row_enable = setup || (advance && wrap0);",
                       "assign row_enable = advance && wrap0;", "the row starts miss the setup of an iteration"),
    "jtag_tap": ("rtl/jtag_tap.sv", ".VALUE (IDCODE_VALUE[28 + i])", ".VALUE (IDCODE_VALUE[27 + i])",
                 "a wrong revision bit, version 0x3"),
    "top_wiring": ("rtl/klt_tracker.sv", "    .rd_en         (lane1_bank_ce[3]),", "    .rd_en         (lane1_bank_ce[2]),",
                   "a bank select connected to the wrong macro"),
}

parser = argparse.ArgumentParser(description="plant the fault of one proof in a copy of 2.1's sources")
parser.add_argument("--proof", required=True, choices=sorted(FAULTS))
parser.add_argument("--copy", required=True, help="copy of 2.1's sources, with rtl/")
arguments = parser.parse_args()

name, old, new, reason = FAULTS[arguments.proof]
path = pathlib.Path(arguments.copy) / name
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"Error: the text of the {arguments.proof} fault stands {text.count(old)} times in {path}")
path.write_text(text.replace(old, new))
print(f"{arguments.proof}: {reason}")
