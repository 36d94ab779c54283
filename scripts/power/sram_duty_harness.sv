// SRAM duty harness
module sram_duty_harness;

  pauillac_fre_tb bench ();

endmodule

// attach the counters to every slice and to the sequencer
bind fre_slice sram_duty_slice u_duty (
  .clk        (clk),
  .enable     ({u_store.g_queue[7].u_bank.u_ram.ce_in, u_store.g_queue[6].u_bank.u_ram.ce_in,
                u_store.g_queue[5].u_bank.u_ram.ce_in, u_store.g_queue[4].u_bank.u_ram.ce_in,
                u_store.g_queue[3].u_bank.u_ram.ce_in, u_store.g_queue[2].u_bank.u_ram.ce_in,
                u_store.g_queue[1].u_bank.u_ram.ce_in, u_store.g_queue[0].u_bank.u_ram.ce_in}),
  .push       (u_store.queue_push),
  .queued     (u_store.queue_count_q),
  .beat_valid (u_read.b_valid_q),
  .beat_base  (u_read.b_base_q),
  .beat_first (u_read.b_first_q),
  .beat_last  (u_read.b_last_q),
  .beat_bytes (u_read.b_bytes_q)
);

bind fre_seq sram_duty_hold u_duty (
  .clk          (clk),
  .write_enable (u_hold.u_ram.wen_in),
  .read_enable  (u_hold.u_ram.ren_in),
  .held         (append),
  .drained      (inflight_valid)
);
