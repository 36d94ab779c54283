// Bank held enabled
module sram_always_enabled;

  initial
    force sram_duty_harness.bench.dut.u_slice_0.u_store.g_queue[0].u_bank.ce = 1'b1;

endmodule

bind pauillac_fre sram_always_enabled u_fault ();
