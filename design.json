{
  "top": "mld_top",
  "files": [
    "rtl/mld_pkg.sv",
    "rtl/mld_sync.sv",
    "rtl/mld_reset_sync.sv",
    "rtl/mld_clock_gate.sv",
    "rtl/mld_sram_256x128.sv",
    "rtl/mld_sram_32x46.sv",
    "rtl/mld_apb.sv",
    "rtl/mld_regs.sv",
    "rtl/mld_slc_in.sv",
    "rtl/mld_detect.sv",
    "rtl/mld_range.sv",
    "rtl/mld_azimuth.sv",
    "rtl/mld_geometry.sv",
    "rtl/mld_resample_lane.sv",
    "rtl/mld_resample.sv",
    "rtl/mld_out.sv",
    "rtl/mld_passthru.sv",
    "rtl/mld_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mld",
    "files": [
      "tb/mld_ref_pkg.sv",
      "tb/mld_stimulus_pkg.sv",
      "tb/tb_mld.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slow_output",
      "+test=azimuth_d2",
      "+test=azimuth_d34",
      "+test=frames",
      "+test=steps",
      "+test=records",
      "+test=stream",
      "+test=registers",
      "+test=reset_sweep",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mld_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mld_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
