{
  "top": "vdi",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_sram.sv",
    "rtl/pixel_input.sv",
    "rtl/geometry_lane.sv",
    "rtl/bin_update.sv",
    "rtl/combine_unit.sv",
    "rtl/mask_integrator.sv",
    "rtl/center_tracker.sv",
    "rtl/command_interface.sv",
    "rtl/register_file.sv",
    "rtl/output_stream.sv",
    "rtl/vdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cmd",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cmd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdi_tb",
    "files": [
      "tb/vdi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=framing",
      "+test=center",
      "+test=commands",
      "+test=backpressure",
      "+test=tracker",
      "+test=geometry",
      "+test=cut",
      "+test=window",
      "+test=resets",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/vdi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
