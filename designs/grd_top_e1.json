{
  "top": "grd_top",
  "files": [
    "build/e1/rtl/grd_pkg.sv",
    "build/e1/rtl/grd_clock_gate.sv",
    "build/e1/rtl/grd_sync.sv",
    "build/e1/rtl/grd_reset_sync.sv",
    "build/e1/rtl/grd_sram_256x32.sv",
    "build/e1/rtl/grd_sram_64x256.sv",
    "build/e1/rtl/grd_rf_64x64.sv",
    "build/e1/rtl/grd_kernel_register.sv",
    "build/e1/rtl/grd_kernel_queue.sv",
    "build/e1/rtl/grd_kernel_split.sv",
    "build/e1/rtl/grd_kernel_tables.sv",
    "build/e1/rtl/grd_kernel_tap.sv",
    "build/e1/rtl/grd_kernel_router.sv",
    "build/e1/rtl/grd_kernel_sequencer.sv",
    "build/e1/rtl/grd_kernel_regs.sv",
    "build/e1/rtl/grd_kernel.sv",
    "build/e1/rtl/grd_slice_lane.sv",
    "build/e1/rtl/grd_slice_yweight.sv",
    "build/e1/rtl/grd_slice.sv",
    "build/e1/rtl/grd_top_reset.sv",
    "build/e1/rtl/grd_top_fill.sv",
    "build/e1/rtl/grd_top_reg_port.sv",
    "build/e1/rtl/grd_top_reg_core.sv",
    "build/e1/rtl/grd_top_pair_sum.sv",
    "build/e1/rtl/grd_top_slice_sum.sv",
    "build/e1/rtl/grd_top_retime.sv",
    "build/e1/rtl/grd_top_saturate.sv",
    "build/e1/rtl/grd_top_z_stage.sv",
    "build/e1/rtl/grd_top_result.sv",
    "build/e1/rtl/grd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grd_tb",
    "files": [
      "build/e1/tb/grd_tb_pkg.sv",
      "build/e1/tb/grd_tb.sv"
    ],
    "inc": [
      "build/e1/tb"
    ],
    "defines": [
      "GRD_B1",
      "GRD_E1"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=sparse",
      "+test=resets +seed=1",
      "+test=resets,queue_room,core_port_reset,reset_ready +seed=2",
      "+test=tlast",
      "+test=edges",
      "+test=backtoback",
      "+test=registers",
      "+test=vectors",
      "+test=overlap,late_release,drain_write",
      "+test=halo,saturation,e1_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/grd_model.py",
  "macros": [
    "grd_kernel",
    "grd_slice",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grd_top_e1.sdc",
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
