{
  "top": "pauillac_fre",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_sram_sp.sv",
    "rtl/fre_sram_tp.sv",
    "rtl/slice_input.sv",
    "rtl/slice_match.sv",
    "rtl/slice_holes.sv",
    "rtl/slice_store.sv",
    "rtl/slice_read.sv",
    "rtl/slice_regs.sv",
    "rtl/fre_mbist.sv",
    "rtl/fre_slice.sv",
    "rtl/fre_skid.sv",
    "rtl/fre_ingress.sv",
    "rtl/fre_egress.sv",
    "rtl/fre_apb.sv",
    "rtl/fre_regs.sv",
    "rtl/seq_entry.sv",
    "rtl/seq_release_queue.sv",
    "rtl/fre_seq.sv",
    "rtl/pauillac_fre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pauillac_fre_tb",
    "files": [
      "tb/fre_packet.sv",
      "tb/fre_ref_model.sv",
      "tb/pauillac_fre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=order",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=mbist",
      "+test=latency",
      "+test=throughput",
      "+test=workload",
      "+test=idle",
      "+test=load25",
      "+test=sequencer"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/index.rst",
  "model": "tb/fre_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pauillac_fre/config.mk",
    "sdc": [
      "constraints/pauillac_fre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
