{
  "top": "imd_engine",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_apb.sv",
    "rtl/imd_clock_gate.sv",
    "rtl/imd_core_link.sv",
    "rtl/imd_cost.sv",
    "rtl/imd_iqr.sv",
    "rtl/imd_iqr_inverse8.sv",
    "rtl/imd_lvl_buf.sv",
    "rtl/imd_nbr.sv",
    "rtl/imd_nbr_edge.sv",
    "rtl/imd_nbr_edge8.sv",
    "rtl/imd_nbr_prep.sv",
    "rtl/imd_nbr_query.sv",
    "rtl/imd_out_queue.sv",
    "rtl/imd_pred.sv",
    "rtl/imd_pred_filter8.sv",
    "rtl/imd_pred_lanes.sv",
    "rtl/imd_pred_plane.sv",
    "rtl/imd_rec_buf.sv",
    "rtl/imd_reset_sync.sv",
    "rtl/imd_seq.sv",
    "rtl/imd_sram_256x32.sv",
    "rtl/imd_sram_512x32.sv",
    "rtl/imd_src_in.sv",
    "rtl/imd_sync.sv",
    "rtl/imd_tie.sv",
    "rtl/imd_xq.sv",
    "rtl/imd_xq_dc.sv",
    "rtl/imd_xq_forward8.sv",
    "rtl/imd_xq_quant.sv",
    "rtl/imd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "imd_engine_tb",
    "files": [
      "tb/imd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=slices",
      "+test=qp_extremes",
      "+test=no8x8",
      "+test=hdr_errors",
      "+test=backpressure +seed=1",
      "+test=src_stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=apb_regs +seed=5",
      "+test=cdc_reset +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/imd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/imd_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": 3490
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
