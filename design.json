{
  "top": "klt_tracker",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/patch_ram.sv",
    "rtl/template_ram.sv",
    "rtl/warp_generator.sv",
    "rtl/bilinear_channel.sv",
    "rtl/sample_lane.sv",
    "rtl/normal_accumulator.sv",
    "rtl/fp_leading_zeros.sv",
    "rtl/fp_convert.sv",
    "rtl/fp_fma.sv",
    "rtl/fp_rsqrt.sv",
    "rtl/fp_increment.sv",
    "rtl/solver_registers.sv",
    "rtl/solver_sequencer.sv",
    "rtl/cholesky_solver.sv",
    "rtl/load_controller.sv",
    "rtl/convergence_controller.sv",
    "rtl/register_port.sv",
    "rtl/memory_bist.sv",
    "rtl/tap_controller.sv",
    "rtl/jtag_tap.sv",
    "rtl/klt_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "klt_tracker_tb",
    "files": [
      "models/ram_fault_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/register_master.sv",
      "tb/tap_master.sv",
      "tb/klt_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exits",
      "+test=dma",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=reset_all +random_start",
      "+test=tap_bist",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/klt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
