{
  "top": "afs_tile",
  "files": [
    "rtl/afs_pkg.sv",
    "rtl/afs_clock_gate.sv",
    "rtl/afs_tile_config.sv",
    "rtl/afs_tile_fir.sv",
    "rtl/afs_tile_post.sv",
    "rtl/afs_tile_flags.sv",
    "rtl/afs_tile_accum.sv",
    "rtl/afs_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "afs_tb",
    "files": [
      "rtl/afs_sync.sv",
      "rtl/afs_reset_mux.sv",
      "rtl/afs_reset_control.sv",
      "rtl/afs_reg_bridge.sv",
      "rtl/afs_reg_file.sv",
      "rtl/afs_config_loader.sv",
      "rtl/afs_tracker.sv",
      "rtl/afs_fifo.sv",
      "rtl/afs_pixel_input.sv",
      "rtl/afs_span_control.sv",
      "rtl/afs_broadcast.sv",
      "rtl/afs_record_unit.sv",
      "rtl/afs_sram.sv",
      "rtl/afs_readout.sv",
      "rtl/afs_top.sv",
      "tb/afs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_r0_l0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=commit",
      "+test=backpressure",
      "+test=phase_detect",
      "+test=bands",
      "+test=windows",
      "+test=saturation",
      "+test=registers",
      "+test=resets",
      "+test=reset_cycles",
      "+test=overrun"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/afs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/afs_tile/config.mk",
    "sdc": [
      "constraints/afs_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
