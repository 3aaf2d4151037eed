{
  "top": "grd_top",
  "files": [
    "build/f0/rtl/grd_pkg.sv",
    "build/f0/rtl/grd_clock_gate.sv",
    "build/f0/rtl/grd_sync.sv",
    "build/f0/rtl/grd_reset_sync.sv",
    "build/f0/rtl/grd_sram_256x34.sv",
    "build/f0/rtl/grd_sram_64x256.sv",
    "build/f0/rtl/grd_rf_64x64.sv",
    "build/f0/rtl/grd_kernel_register.sv",
    "build/f0/rtl/grd_kernel_queue.sv",
    "build/f0/rtl/grd_kernel_split.sv",
    "build/f0/rtl/grd_kernel_tables.sv",
    "build/f0/rtl/grd_kernel_tap.sv",
    "build/f0/rtl/grd_kernel_router.sv",
    "build/f0/rtl/grd_kernel_sequencer.sv",
    "build/f0/rtl/grd_kernel_regs.sv",
    "build/f0/rtl/grd_kernel.sv",
    "build/f0/rtl/grd_slice_lane.sv",
    "build/f0/rtl/grd_slice_yweight.sv",
    "build/f0/rtl/grd_slice.sv",
    "build/f0/rtl/grd_top_reset.sv",
    "build/f0/rtl/grd_top_fill.sv",
    "build/f0/rtl/grd_top_reg_port.sv",
    "build/f0/rtl/grd_top_reg_core.sv",
    "build/f0/rtl/grd_top_pair_sum.sv",
    "build/f0/rtl/grd_top_slice_sum.sv",
    "build/f0/rtl/grd_top_retime.sv",
    "build/f0/rtl/grd_top_saturate.sv",
    "build/f0/rtl/grd_top_z_stage.sv",
    "build/f0/rtl/grd_top_result.sv",
    "build/f0/rtl/grd_top_parity.sv",
    "build/f0/rtl/grd_top.sv"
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
      "build/f0/tb/grd_tb_pkg.sv",
      "build/f0/tb/grd_tb.sv"
    ],
    "inc": [
      "build/f0/tb"
    ],
    "defines": [
      "GRD_B1",
      "GRD_E1",
      "GRD_F0"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=sparse,parity_init",
      "+test=resets +seed=1",
      "+test=resets,queue_room,core_port_reset,reset_ready +seed=2",
      "+test=tlast,parity_partial",
      "+test=edges,parity_inject",
      "+test=backtoback,parity_bounds",
      "+test=registers,parity_clear,parity_resets",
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
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grd_top_f0.sdc",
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
