// Slice store and banks
module slice_store
  import fre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // S3 register and outcome
  input  logic                         s3_valid,
  input  logic                         s3_op,
  input  logic                         s3_first,
  input  logic                         s3_last,
  input  logic [DATA_W-1:0]            s3_data,
  input  logic [5:0]                   s3_bytes,
  input  logic [31:0]                  s3_hash,
  input  logic [15:0]                  s3_tunnel,
  input  logic [ENTRY_W-1:0]           s3_entry,
  input  logic [CTX_W-1:0]             s3_ctx,
  input  logic [7:0]                   s3_frag_first,
  input  logic [7:0]                   s3_frag_last,
  input  logic [1:0]                   s3_action,
  input  logic                         s3_job,
  input  logic [CTX_W-1:0]             s3_job_ctx,
  output logic                         hold,

  // egress jobs
  output logic                         job_offer,
  output logic                         job_push,
  output logic                         job_has_ctx,
  output logic [CTX_W-1:0]             job_ctx,
  output logic                         job_has_bypass,
  input  logic                         job_full,

  // bypassed beats
  output logic                         bypass_push,
  output logic [DATA_W-1:0]            bypass_data,
  output logic [5:0]                   bypass_bytes,
  output logic                         bypass_last,
  output logic [31:0]                  bypass_hash,
  output logic [15:0]                  bypass_tunnel,
  output logic [ENTRY_W-1:0]           bypass_entry,
  input  logic                         bypass_full,

  // dropped fragments, for the counter
  output logic                         drop_push,

  // bank reads and memory BIST
  input  logic [NUM_BANKS-1:0]         read_valid,
  input  logic [NUM_BANKS-1:0][7:0]    read_addr,
  output logic [NUM_BANKS-1:0][63:0]   read_data,
  input  logic                         bist_active,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic [63:0]                  bist_wdata,
  output logic                         wake
);

  // S4 register
  logic                 s4_valid_q;
  logic                 s4_op_q;
  logic                 s4_first_q;
  logic                 s4_last_q;
  logic [DATA_W-1:0]    s4_data_q;
  logic [5:0]           s4_bytes_q;
  logic [31:0]          s4_hash_q;
  logic [15:0]          s4_tunnel_q;
  logic [ENTRY_W-1:0]   s4_entry_q;
  logic [CTX_W-1:0]     s4_ctx_q;
  logic [7:0]           s4_frag_first_q;
  logic [7:0]           s4_span_q;
  logic [1:0]           s4_action_q;
  logic                 s4_job_q;
  logic [CTX_W-1:0]     s4_job_ctx_q;
  logic [NUM_BANKS-1:0] s4_touch_q;
  logic                 s4_enable;
  logic                 clk_s4;

  // The stall looks at a conservative set of five banks per beat, from the
  // first unit position on. It is kept as a mask that turns by four banks a
  // beat, so that no adder sits on the stall path.
  logic [NUM_BANKS-1:0] touch_first;
  logic [2:0]           touch_base;

  assign touch_base  = s3_frag_first[2:0] - 3'd3;
  assign touch_first = NUM_BANKS'({2{8'h1F}} >> (4'd8 - {1'b0, touch_base}));

  assign s4_enable = !hold & (s4_valid_q | s3_valid);

  fre_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s4_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
      s4_op_q    <= 1'b0;
      s4_job_q   <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid;
      s4_op_q    <= s3_op;
      s4_job_q   <= s3_job & s3_valid;
    end
  end

  always_ff @(posedge clk_s4) begin
    s4_first_q      <= s3_first;
    s4_last_q       <= s3_last;
    s4_data_q       <= s3_data;
    s4_bytes_q      <= s3_bytes;
    s4_hash_q       <= s3_hash;
    s4_tunnel_q     <= s3_tunnel;
    s4_entry_q      <= s3_entry;
    s4_ctx_q        <= s3_ctx;
    s4_frag_first_q <= s3_frag_first;
    s4_span_q       <= s3_frag_last - s3_frag_first;
    s4_action_q     <= s3_action;
    s4_job_ctx_q    <= s3_job_ctx;
    s4_touch_q      <= touch_first;
  end

  // packet state for the beats after the first
  logic               pkt_store_q;
  logic               pkt_bypass_q;
  logic [CTX_W-1:0]   pkt_ctx_q;
  logic [7:0]         pkt_frag_first_q;
  logic [7:0]         pkt_span_q;
  logic [6:0]         pkt_beat_q;
  logic [31:0]        carry_q;
  logic [NUM_BANKS-1:0] pkt_touch_q;
  logic               job_wait_q;
  logic [CTX_W-1:0]   job_wait_ctx_q;

  logic               beat;
  logic               go;
  logic               store_now;
  logic               bypass_now;
  logic [CTX_W-1:0]   ctx_now;
  logic [7:0]         frag_first_now;
  logic [7:0]         span_now;
  logic [6:0]         beat_now;

  assign beat           = s4_valid_q & !s4_op_q;
  assign go             = s4_valid_q & !hold;
  assign store_now      = beat & (s4_first_q ? (s4_action_q == ACT_STORE) : pkt_store_q);
  assign bypass_now     = beat & (s4_first_q ? (s4_action_q == ACT_BYPASS) : pkt_bypass_q);
  assign ctx_now        = s4_first_q ? s4_ctx_q : pkt_ctx_q;
  assign frag_first_now = s4_first_q ? s4_frag_first_q : pkt_frag_first_q;
  assign span_now       = s4_first_q ? s4_span_q : pkt_span_q;
  assign beat_now       = s4_first_q ? 7'd0 : pkt_beat_q;

  // realign the beat into units; position j holds unit 4k-3+j of beat k
  logic signed [9:0]  rel_base;
  logic [4:0]         unit_valid;
  logic [4:0][7:0]    unit_abs;
  logic [4:0][63:0]   unit_data;

  assign rel_base = $signed({1'b0, beat_now, 2'b00}) - 10'sd3;

  assign unit_data[0] = {s4_data_q[31:0], carry_q};
  assign unit_data[1] = s4_data_q[95:32];
  assign unit_data[2] = s4_data_q[159:96];
  assign unit_data[3] = s4_data_q[223:160];
  assign unit_data[4] = {32'd0, s4_data_q[255:224]};

  for (genvar position = 0; position < 5; position++) begin : g_unit
    logic signed [9:0] rel;

    assign rel                = rel_base + 10'(position);
    assign unit_abs[position] = frag_first_now + rel[7:0];
    assign unit_valid[position] = store_now & (rel >= 0) & (rel <= $signed({2'b00, span_now}))
                                & ((position != 4) | s4_last_q);
  end

  // spread the units over the banks
  logic [NUM_BANKS-1:0]        bank_push;
  logic [NUM_BANKS-1:0][7:0]   bank_addr;
  logic [NUM_BANKS-1:0][63:0]  bank_data;
  logic [NUM_BANKS-1:0]        bank_touch;
  logic [7:0]                  ctx_base;

  assign bank_touch = store_now ? (s4_first_q ? s4_touch_q : pkt_touch_q) : '0;
  assign ctx_base   = 8'(ctx_now * CONTEXT_WORDS);

  always_comb begin
    bank_push  = '0;
    bank_addr  = '0;
    bank_data  = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int position = 0; position < 5; position++) begin
        if (unit_valid[position] & (3'(unit_abs[position]) == 3'(bank))) begin
          bank_push[bank] = 1'b1;
          bank_addr[bank] = bank_addr[bank] | (ctx_base + 8'(unit_abs[position] >> 3));
          bank_data[bank] = bank_data[bank] | unit_data[position];
        end
      end
    end
  end

  // write queues, two entries per bank
  logic [NUM_BANKS-1:0][1:0]   queue_count_q;
  logic [NUM_BANKS-1:0]        queue_wr_q;
  logic [NUM_BANKS-1:0]        queue_rd_q;
  logic [NUM_BANKS-1:0][1:0][7:0]  queue_addr_q;
  logic [NUM_BANKS-1:0][1:0][63:0] queue_data_q;
  logic [NUM_BANKS-1:0]        queue_pop;
  logic [NUM_BANKS-1:0]        queue_stuck;
  logic [NUM_BANKS-1:0]        queue_push;
  logic [NUM_BANKS-1:0]        queue_left;

  // The queues drain even while BIST holds the banks, so that its wide
  // select stays off the queue counts. BIST runs with the slice idle and
  // overwrites every word anyway.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_queue
    assign queue_pop[bank]   = (queue_count_q[bank] != 2'd0) & !read_valid[bank];
    assign queue_stuck[bank] = (queue_count_q[bank] == 2'd2) & !queue_pop[bank];
    assign queue_push[bank]  = go & bank_push[bank];
    assign queue_left[bank]  = queue_push[bank] | (queue_count_q[bank] == 2'd2)
                             | ((queue_count_q[bank] == 2'd1) & !queue_pop[bank]);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic        clk_slot;
      logic [7:0]  addr_q;
      logic [63:0] data_q;

      fre_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (queue_push[bank] & (queue_wr_q[bank] == 1'(slot))),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
      );

      always_ff @(posedge clk_slot) begin
        addr_q <= bank_addr[bank];
        data_q <= bank_data[bank];
      end

      assign queue_addr_q[bank][slot] = addr_q;
      assign queue_data_q[bank][slot] = data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count_q[bank] <= '0;
        queue_wr_q[bank]    <= 1'b0;
        queue_rd_q[bank]    <= 1'b0;
      end else begin
        if (queue_push[bank]) begin
          queue_wr_q[bank] <= !queue_wr_q[bank];
        end
        if (queue_pop[bank]) begin
          queue_rd_q[bank] <= !queue_rd_q[bank];
        end
        if (queue_push[bank] & !queue_pop[bank]) begin
          queue_count_q[bank] <= queue_count_q[bank] + 2'd1;
        end else if (queue_pop[bank] & !queue_push[bank]) begin
          queue_count_q[bank] <= queue_count_q[bank] - 2'd1;
        end
      end
    end

    // drive the bank; BIST first, then reads, then the queue head
    logic        bank_ce;
    logic        bank_we;
    logic [7:0]  bank_port_addr;
    logic [63:0] bank_wdata;

    assign bank_ce        = bist_active ? bist_ce : (read_valid[bank] | queue_pop[bank]);
    assign bank_we        = bist_active ? bist_we : queue_pop[bank];
    assign bank_port_addr = bist_active ? bist_addr
                          : (read_valid[bank] ? read_addr[bank] : queue_addr_q[bank][queue_rd_q[bank]]);
    assign bank_wdata     = bist_active ? bist_wdata : queue_data_q[bank][queue_rd_q[bank]];

    fre_sram_sp u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_port_addr),
      .wdata (bank_wdata),
      .rdata (read_data[bank])
    );
  end

  // jobs, bypassed beats and drops
  logic job_defer;
  logic job_release;
  logic job_now;
  logic drop_now;

  assign job_defer   = s4_job_q & store_now & s4_first_q & !s4_last_q;
  assign job_release = job_wait_q & beat & s4_last_q;
  assign job_now     = (s4_job_q & !job_defer) | job_release | (bypass_now & s4_first_q);
  assign drop_now    = beat & s4_first_q & (s4_action_q == ACT_DROP);

  assign hold = s4_valid_q & (|(bank_touch & queue_stuck)
                            | (bypass_now & bypass_full)
                            | (job_now & job_full));

  assign job_offer      = job_now;
  assign job_push       = go & job_now;
  assign job_has_ctx    = (s4_job_q & !job_defer) | job_release;
  assign job_ctx        = job_release ? job_wait_ctx_q : s4_job_ctx_q;
  assign job_has_bypass = bypass_now & s4_first_q;

  assign bypass_push   = go & bypass_now;
  assign bypass_data   = s4_data_q;
  assign bypass_bytes  = s4_bytes_q;
  assign bypass_last   = s4_last_q;
  assign bypass_hash   = s4_hash_q;
  assign bypass_tunnel = s4_tunnel_q;
  assign bypass_entry  = s4_entry_q;

  assign drop_push = go & drop_now;

  // advance the packet state
  always_ff @(posedge clk_s4) begin
    if (!rst_n) begin
      pkt_store_q  <= 1'b0;
      pkt_bypass_q <= 1'b0;
      pkt_beat_q   <= '0;
      job_wait_q   <= 1'b0;
    end else if (go & beat) begin
      pkt_store_q  <= store_now;
      pkt_bypass_q <= bypass_now;
      pkt_beat_q   <= (beat_now == 7'h7F) ? beat_now : beat_now + 7'd1;
      if (job_defer) begin
        job_wait_q <= 1'b1;
      end else if (job_release) begin
        job_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_s4) begin
    if (go & beat) begin
      pkt_ctx_q        <= ctx_now;
      pkt_frag_first_q <= frag_first_now;
      pkt_span_q       <= span_now;
      carry_q          <= s4_data_q[255:224];
      pkt_touch_q      <= s4_first_q ? {s4_touch_q[3:0], s4_touch_q[7:4]}
                                     : {pkt_touch_q[3:0], pkt_touch_q[7:4]};
      if (job_defer) begin
        job_wait_ctx_q <= s4_job_ctx_q;
      end
    end
  end

  // note whether any write queue holds a unit
  logic writes_waiting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_waiting_q <= 1'b0;
    end else begin
      writes_waiting_q <= |queue_left;
    end
  end

  // request the root from flops alone
  // The banks and queue counts take the root clock, so a waiting write or a
  // BIST access opens it. A push needs a beat in S4, and a read asks through
  // the egress's read stage.
  assign wake = s3_valid | s4_valid_q | writes_waiting_q | bist_active;

endmodule
