{
  "top": "fre_slice",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_sram_sp.sv",
    "rtl/slice_input.sv",
    "rtl/slice_match.sv",
    "rtl/slice_holes.sv",
    "rtl/slice_store.sv",
    "rtl/slice_read.sv",
    "rtl/slice_regs.sv",
    "rtl/fre_mbist.sv",
    "rtl/fre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pauillac_fre_tb",
    "files": [
      "rtl/fre_sram_tp.sv",
      "rtl/fre_skid.sv",
      "rtl/fre_ingress.sv",
      "rtl/fre_egress.sv",
      "rtl/fre_apb.sv",
      "rtl/fre_regs.sv",
      "rtl/seq_entry.sv",
      "rtl/seq_release_queue.sv",
      "rtl/fre_seq.sv",
      "rtl/pauillac_fre.sv",
      "tb/fre_packet.sv",
      "tb/fre_ref_model.sv",
      "tb/pauillac_fre_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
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
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/index.rst",
  "model": "tb/fre_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fre_slice/config.mk",
    "sdc": [
      "constraints/fre_slice_func.sdc"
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
