{
  "top": "ssu_top",
  "files": [
    "rtl/ssu_pkg.sv",
    "rtl/prim/ssu_clk_gate.sv",
    "rtl/slice/lane_in.sv",
    "rtl/slice/stage_ram.sv",
    "rtl/slice/idx_buf.sv",
    "rtl/slice/agen.sv",
    "rtl/slice/pack.sv",
    "rtl/slice/sub_out.sv",
    "rtl/slice/slice_ctl.sv",
    "rtl/slice/mbist.sv",
    "rtl/slice/ssu_slice.sv",
    "rtl/top/clk_rst.sv",
    "rtl/top/uop_buf.sv",
    "rtl/top/uop_dec.sv",
    "rtl/top/seq.sv",
    "rtl/top/addr_q.sv",
    "rtl/top/merge_plan.sv",
    "rtl/top/steer.sv",
    "rtl/top/merge_data.sv",
    "rtl/top/lw_out.sv",
    "rtl/top/bist_ctl.sv",
    "rtl/top/ssu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssu_tb",
    "files": [
      "tb/ssu_fault_pkg.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/ssu_gate_pkg.sv",
      "tb/ssu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scatter",
      "+test=strided",
      "+test=formats",
      "+test=vl_edges",
      "+test=credits",
      "+test=stalls",
      "+test=config",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=cross"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "ssu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssu_top/setup.tcl",
    "sdc": [
      "constraints/ssu_top.sdc"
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
