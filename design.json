{
  "top": "quartzite_sgm",
  "files": [
    "rtl/sgm_pkg.sv",
    "rtl/sgm_sync.sv",
    "rtl/sgm_reset_sync.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_sram_volume.sv",
    "rtl/sgm_sram_row.sv",
    "rtl/sgm_regs.sv",
    "rtl/sgm_fill.sv",
    "rtl/sgm_region.sv",
    "rtl/sgm_volume.sv",
    "rtl/sgm_path_lr.sv",
    "rtl/sgm_path_down.sv",
    "rtl/sgm_wta.sv",
    "rtl/sgm_out.sv",
    "rtl/quartzite_sgm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "sgm_tb",
    "files": [
      "tests/sgm_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SGM_MACRO_CHECKS"
    ],
    "rtl_defines": [
      "SGM_RTL_PROBES"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=errors +seed=1",
      "+test=registers +seed=1",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=directed +seed=1",
      "+test=order_free +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sgm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_region",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}