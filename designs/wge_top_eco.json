{
  "top": "wge_top",
  "files": [
    "build/wge_top_eco/rtl/wge_clock_gate.v",
    "build/wge_top_eco/rtl/wge_cmd_cdc.v",
    "build/wge_top_eco/rtl/wge_delay.v",
    "build/wge_top_eco/rtl/wge_delay_reset.v",
    "build/wge_top_eco/rtl/wge_elem.v",
    "build/wge_top_eco/rtl/wge_fold.v",
    "build/wge_top_eco/rtl/wge_fp_add.v",
    "build/wge_top_eco/rtl/wge_fp_mul.v",
    "build/wge_top_eco/rtl/wge_grad_entry.v",
    "build/wge_top_eco/rtl/wge_linebuf.v",
    "build/wge_top_eco/rtl/wge_linebuf_ram.v",
    "build/wge_top_eco/rtl/wge_prefix_add.v",
    "build/wge_top_eco/rtl/wge_readout.v",
    "build/wge_top_eco/rtl/wge_register.v",
    "build/wge_top_eco/rtl/wge_reset_sync.v",
    "build/wge_top_eco/rtl/wge_ring_node.v",
    "build/wge_top_eco/rtl/wge_seq.v",
    "build/wge_top_eco/rtl/wge_status_cdc.v",
    "build/wge_top_eco/rtl/wge_store_ram.v",
    "build/wge_top_eco/rtl/wge_stream_in.v",
    "build/wge_top_eco/rtl/wge_sync.v",
    "build/wge_top_eco/rtl/wge_tile.v",
    "build/wge_top_eco/rtl/wge_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wge_top_tb",
    "files": [
      "model/wge_model.sv",
      "tb/wge_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=modes",
      "+test=backpressure",
      "+test=small",
      "+test=wide",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commands",
      "+test=malformed",
      "+test=special"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wge_model.sv",
  "macros": [
    "wge_tile",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wge_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
