// Slice input buffer
module slice_input
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               clk_root,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ing_valid,
  input  logic [DATA_W-1:0]  ing_data,
  input  logic [KEEP_W-1:0]  ing_keep,
  input  logic               ing_last,
  input  logic               ing_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [USER_W-1:0]  ing_user,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENTRY_W-1:0] ing_entry,
  input  logic               take,
  output logic               head_valid,
  output logic [DATA_W-1:0]  head_data,
  output logic [5:0]         head_bytes,
  output logic               head_last,
  output logic               head_first,
  output logic [31:0]        head_hash,
  output logic [15:0]        head_tunnel,
  output logic [ENTRY_W-1:0] head_entry,
  output logic               head_hdr_ok,
  output logic [12:0]        head_span,
  output logic [2:0]         head_tail,
  output logic               ing_credit,
  output logic               wake
);

  // The landing register is the sixth slot of the credit buffer, so the
  // queue behind it holds one beat less than the credits.
  localparam int DEPTH = SLICE_CREDITS - 1;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int SLOT_W = DATA_W + 6 + 2 + 32 + 16 + ENTRY_W + 1 + 13 + 3;

  logic                clk_land;
  logic                land_valid_q;
  logic [DATA_W-1:0]   land_data_q;
  logic [KEEP_W-1:0]   land_keep_q;
  logic                land_last_q;
  logic                land_first_q;
  logic [31:0]         land_hash_q;
  logic [15:0]         land_tunnel_q;
  logic [ENTRY_W-1:0]  land_entry_q;

  // land the beat
  fre_clock_gate u_land_gate (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_land)
  );

  always_ff @(posedge clk_land) begin
    land_data_q   <= ing_data;
    land_keep_q   <= ing_keep;
    land_last_q   <= ing_last;
    land_first_q  <= ing_first;
    land_hash_q   <= ing_user[USER_HASH_LSB +: 32];
    land_tunnel_q <= ing_user[USER_TUNNEL_LSB +: 16];
    land_entry_q  <= ing_entry;
  end

  // decode the header fields
  logic [15:0] total_len;
  logic        more_fragments;
  logic [15:0] payload_m1;
  logic        land_hdr_ok;
  logic [5:0]  land_bytes;

  assign total_len  = {land_data_q[23:16], land_data_q[31:24]};
  assign more_fragments = land_data_q[53];
  assign payload_m1 = total_len - 16'd21;

  // An empty payload is bypassed with either MF value, because a fragment
  // that carries no unit cannot be placed in the hole list.
  assign land_hdr_ok = (land_data_q[7:0] == 8'h45)
                     & (total_len > 16'd20)
                     & (!more_fragments | (payload_m1[2:0] == 3'd7));

  // count the valid bytes of a contiguous keep
  always_comb begin
    land_bytes = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int step = 1; step * (1 << bit_index) <= KEEP_W; step++) begin
        land_bytes[bit_index] = land_bytes[bit_index] ^ land_keep_q[step * (1 << bit_index) - 1];
      end
    end
  end

  // queue behind the landing register
  logic [SLOT_W-1:0]    land_slot;
  logic [SLOT_W-1:0]    queue_slot_q [DEPTH];
  logic [SLOT_W-1:0]    head_slot;
  logic [PTR_W-1:0]     wr_ptr_q;
  logic [PTR_W-1:0]     rd_ptr_q;
  logic [PTR_W:0]       count_q;
  logic [PTR_W:0]       count_next;
  logic                 queued_q;
  logic                 queue_empty;
  logic                 queue_full;
  logic                 push;
  logic                 pop;
  logic                 land_used;
  logic                 credit_q;

  assign land_slot = {land_data_q, land_bytes, land_last_q, land_first_q, land_hash_q,
                      land_tunnel_q, land_entry_q, land_hdr_ok, payload_m1[15:3],
                      payload_m1[2:0] + 3'd1};

  assign queue_empty = (count_q == '0);
  assign queue_full  = (count_q == (PTR_W + 1)'(DEPTH));
  assign head_valid  = !queue_empty | land_valid_q;
  assign head_slot   = queue_empty ? land_slot : queue_slot_q[rd_ptr_q];
  assign pop         = take & !queue_empty;
  assign push        = land_valid_q & !(queue_empty & take) & (!queue_full | pop);
  assign land_used   = push | (take & queue_empty);

  assign {head_data, head_bytes, head_last, head_first, head_hash, head_tunnel, head_entry,
          head_hdr_ok, head_span, head_tail} = head_slot;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic              clk_slot;
    logic [SLOT_W-1:0] slot_q;

    fre_clock_gate u_slot_gate (
      .clk         (clk_root),
      .enable      (push & (wr_ptr_q == PTR_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      slot_q <= land_slot;
    end

    assign queue_slot_q[slot] = slot_q;
  end

  // The landing flag runs on the free clock, so the root gate need not see
  // ing_valid. The root opens in the cycle after the beat lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= ing_valid | (land_valid_q & !land_used);
    end
  end

  // pointers, occupancy and credit return
  // queued_q repeats count_q != 0 from a flop of its own, since count_q
  // drives the head select and reaches the root gate only through its buffers.
  assign count_next = (push & !pop) ? count_q + 1'b1
                    : (pop & !push) ? count_q - 1'b1 : count_q;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      wr_ptr_q     <= '0;
      rd_ptr_q     <= '0;
      count_q      <= '0;
      queued_q     <= 1'b0;
      credit_q     <= 1'b0;
    end else begin
      credit_q     <= take;
      count_q      <= count_next;
      queued_q     <= (count_next != '0);
      if (push) begin
        wr_ptr_q <= (wr_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr_q + 1'b1;
      end
      if (pop) begin
        rd_ptr_q <= (rd_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr_q + 1'b1;
      end
    end
  end

  assign ing_credit = credit_q;

  // request the root from flops alone
  assign wake = land_valid_q | queued_q | credit_q;

endmodule
