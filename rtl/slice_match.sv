// Slice key match
module slice_match
  import fre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 hold,
  input  logic                                 bist_busy,

  // buffer head
  input  logic                                 head_valid,
  input  logic [DATA_W-1:0]                    head_data,
  input  logic [5:0]                           head_bytes,
  input  logic                                 head_last,
  input  logic                                 head_first,
  input  logic [31:0]                          head_hash,
  input  logic [15:0]                          head_tunnel,
  input  logic [ENTRY_W-1:0]                   head_entry,
  input  logic                                 head_hdr_ok,
  input  logic [12:0]                          head_span,
  input  logic [2:0]                           head_tail,
  output logic                                 take,

  // context registers
  input  logic [NUM_CONTEXTS-1:0]              ctx_valid,
  input  logic [NUM_CONTEXTS-1:0][103:0]       ctx_key,
  input  logic [NUM_CONTEXTS-1:0][ENTRY_W-1:0] ctx_entry,
  input  logic [NUM_CONTEXTS-1:0][3:0]         ctx_hole_valid,
  input  logic [NUM_CONTEXTS-1:0][3:0][7:0]    ctx_hole_first,
  input  logic [NUM_CONTEXTS-1:0][3:0][7:0]    ctx_hole_last,
  input  logic [NUM_CONTEXTS-1:0]              ctx_end_known,
  input  logic [NUM_CONTEXTS-1:0][7:0]         ctx_end,
  input  logic [NUM_CONTEXTS-1:0][2:0]         ctx_tail,
  input  logic [NUM_CONTEXTS-1:0][COUNT_W-1:0] ctx_frags,
  input  logic                                 expire_valid,
  input  logic [CTX_W-1:0]                     expire_ctx,

  // hole update of S3, forwarded
  input  logic                                 upd_valid,
  input  logic [3:0]                           upd_hole_valid,
  input  logic [3:0][7:0]                      upd_hole_first,
  input  logic [3:0][7:0]                      upd_hole_last,
  input  logic                                 upd_end_known,
  input  logic [7:0]                           upd_end,
  input  logic [2:0]                           upd_tail,
  input  logic [COUNT_W-1:0]                   upd_frags,

  // S3 register
  output logic                                 s3_valid,
  output logic                                 s3_op,
  output logic                                 s3_first,
  output logic                                 s3_last,
  output logic [DATA_W-1:0]                    s3_data,
  output logic [5:0]                           s3_bytes,
  output logic [31:0]                          s3_hash,
  output logic [15:0]                          s3_tunnel,
  output logic [ENTRY_W-1:0]                   s3_entry,
  output logic                                 s3_entry_same,
  output logic [103:0]                         s3_key,
  output logic                                 s3_route,
  output logic                                 s3_alloc,
  output logic [CTX_W-1:0]                     s3_ctx,
  output logic [NUM_CONTEXTS-1:0]              s3_ctx_onehot,
  output logic [7:0]                           s3_frag_first,
  output logic [7:0]                           s3_frag_last,
  output logic [7:0]                           s3_first_m1,
  output logic [7:0]                           s3_last_p1,
  output logic                                 s3_past_limit,
  output logic                                 s3_mf,
  output logic [2:0]                           s3_frag_tail,
  output logic [3:0]                           s3_hole_valid,
  output logic [3:0][7:0]                      s3_hole_first,
  output logic [3:0][7:0]                      s3_hole_last,
  output logic                                 s3_end_known,
  output logic [7:0]                           s3_end,
  output logic [2:0]                           s3_tail,
  output logic [COUNT_W-1:0]                   s3_frags,
  output logic                                 wake
);

  // S2 register
  logic                 s2_valid_q;
  logic                 s2_op_q;
  logic [CTX_W-1:0]     s2_op_ctx_q;
  logic [DATA_W-1:0]    s2_data_q;
  logic [5:0]           s2_bytes_q;
  logic                 s2_last_q;
  logic                 s2_first_q;
  logic [31:0]          s2_hash_q;
  logic [15:0]          s2_tunnel_q;
  logic [ENTRY_W-1:0]   s2_entry_q;
  logic                 s2_hdr_ok_q;
  logic [12:0]          s2_span_q;
  logic [2:0]           s2_tail_q;
  logic                 in_packet_q;
  logic                 op_go;
  logic                 op_busy;
  logic                 s2_enable;
  logic                 s3_enable;
  logic                 clk_s2;
  logic                 clk_s3;

  // insert an expiry between packets
  assign op_busy = (s2_valid_q & s2_op_q) | (s3_valid & s3_op);
  assign op_go   = !hold & !bist_busy & expire_valid & !in_packet_q & !op_busy;
  assign take    = !hold & !bist_busy & head_valid & !op_go;

  assign s2_enable = !hold & (s2_valid_q | take | op_go);

  fre_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    if (!rst_n) begin
      s2_valid_q  <= 1'b0;
      s2_op_q     <= 1'b0;
      in_packet_q <= 1'b0;
    end else begin
      s2_valid_q <= take | op_go;
      s2_op_q    <= op_go;
      if (take) begin
        in_packet_q <= !head_last;
      end
    end
  end

  always_ff @(posedge clk_s2) begin
    s2_op_ctx_q <= expire_ctx;
    s2_data_q   <= head_data;
    s2_bytes_q  <= head_bytes;
    s2_last_q   <= head_last;
    s2_first_q  <= head_first;
    s2_hash_q   <= head_hash;
    s2_tunnel_q <= head_tunnel;
    s2_entry_q  <= head_entry;
    s2_hdr_ok_q <= head_hdr_ok;
    s2_span_q   <= head_span;
    s2_tail_q   <= head_tail;
  end

  // extract the key and fragment extent
  logic [103:0] s2_key;
  logic         more_fragments;
  logic [12:0]  offset;
  logic [13:0]  frag_last_wide;

  assign s2_key         = {s2_tunnel_q, s2_data_q[159:96], s2_data_q[79:72], s2_data_q[47:32]};
  assign more_fragments = s2_data_q[53];
  assign offset         = {s2_data_q[52:48], s2_data_q[63:56]};
  assign frag_last_wide = {1'b0, offset} + {1'b0, s2_span_q};

  // compare the key with every context and with the one S3 opens
  logic [NUM_CONTEXTS-1:0] key_equal;
  logic                    s3_opening;
  logic                    forward_open;
  logic [NUM_CONTEXTS-1:0] match;
  logic                    match_any;
  logic [NUM_CONTEXTS-1:0] free;
  logic [NUM_CONTEXTS-1:0] free_first;
  logic                    free_any;
  logic                    s2_alloc;
  logic                    s2_route;
  logic [NUM_CONTEXTS-1:0] target;
  logic [CTX_W-1:0]        target_index;
  logic                    forward_update;

  for (genvar index = 0; index < NUM_CONTEXTS; index++) begin : g_compare
    assign key_equal[index] = ctx_valid[index] & (ctx_key[index] == s2_key);
  end

  assign s3_opening   = s3_valid & !s3_op & s3_first & s3_alloc;
  assign forward_open = s3_opening & (s3_key == s2_key);
  assign match        = key_equal | (forward_open ? s3_ctx_onehot : '0);
  assign match_any    = |match;
  assign free         = ~ctx_valid & ~(s3_opening ? s3_ctx_onehot : '0);
  assign free_first   = free & (~free + 1'b1);
  assign free_any     = |free;
  assign s2_alloc     = s2_hdr_ok_q & !match_any & free_any;
  assign s2_route     = s2_hdr_ok_q & (match_any | free_any);
  assign target       = match_any ? match : free_first;

  always_comb begin
    target_index = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (target[index]) begin
        target_index = CTX_W'(index);
      end
    end
  end

  // compare the beat's entry with the one its context opened with
  logic [NUM_CONTEXTS-1:0] entry_equal;
  logic                    entry_same;

  for (genvar index = 0; index < NUM_CONTEXTS; index++) begin : g_entry
    assign entry_equal[index] = (ctx_entry[index] == s2_entry_q);
  end

  assign entry_same = (|(key_equal & entry_equal)) | (forward_open & (s3_entry == s2_entry_q));

  // select the holes as S3 leaves them
  logic [3:0]         sel_hole_valid;
  logic [3:0][7:0]    sel_hole_first;
  logic [3:0][7:0]    sel_hole_last;
  logic               sel_end_known;
  logic [7:0]         sel_end;
  logic [2:0]         sel_tail;
  logic [COUNT_W-1:0] sel_frags;

  assign forward_update = upd_valid & |(match & s3_ctx_onehot);

  always_comb begin
    sel_hole_valid = '0;
    sel_hole_first = '0;
    sel_hole_last  = '0;
    sel_end_known  = 1'b0;
    sel_end        = '0;
    sel_tail       = '0;
    sel_frags      = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (match[index]) begin
        sel_hole_valid = sel_hole_valid | ctx_hole_valid[index];
        sel_hole_first = sel_hole_first | ctx_hole_first[index];
        sel_hole_last  = sel_hole_last | ctx_hole_last[index];
        sel_end_known  = sel_end_known | ctx_end_known[index];
        sel_end        = sel_end | ctx_end[index];
        sel_tail       = sel_tail | ctx_tail[index];
        sel_frags      = sel_frags | ctx_frags[index];
      end
    end
    if (forward_update) begin
      sel_hole_valid = upd_hole_valid;
      sel_hole_first = upd_hole_first;
      sel_hole_last  = upd_hole_last;
      sel_end_known  = upd_end_known;
      sel_end        = upd_end;
      sel_tail       = upd_tail;
      sel_frags      = upd_frags;
    end
    if (!match_any) begin
      sel_hole_valid    = 4'b0001;
      sel_hole_first    = '0;
      sel_hole_last     = '0;
      sel_hole_last[0]  = 8'(MAX_UNIT);
      sel_end_known     = 1'b0;
      sel_end           = '0;
      sel_tail          = '0;
      sel_frags         = '0;
    end
  end

  // S3 register
  assign s3_enable = !hold & (s3_valid | s2_valid_q);

  fre_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_op    <= 1'b0;
    end else begin
      s3_valid <= s2_valid_q;
      s3_op    <= s2_op_q;
    end
  end

  always_ff @(posedge clk_s3) begin
    s3_first      <= s2_first_q & !s2_op_q;
    s3_last       <= s2_last_q;
    s3_data       <= s2_data_q;
    s3_bytes      <= s2_bytes_q;
    s3_hash       <= s2_hash_q;
    s3_tunnel     <= s2_tunnel_q;
    s3_entry      <= s2_entry_q;
    s3_entry_same <= entry_same;
    s3_key        <= s2_key;
    s3_route      <= s2_route & !s2_op_q;
    s3_alloc      <= s2_alloc & s2_first_q & !s2_op_q;
    s3_ctx        <= s2_op_q ? s2_op_ctx_q : target_index;
    s3_ctx_onehot <= s2_op_q ? NUM_CONTEXTS'(1) << s2_op_ctx_q : target;
    s3_frag_first <= offset[7:0];
    s3_frag_last  <= frag_last_wide[7:0];
    s3_first_m1   <= offset[7:0] - 8'd1;
    s3_last_p1    <= frag_last_wide[7:0] + 8'd1;
    s3_past_limit <= (frag_last_wide > 14'(MAX_UNIT));
    s3_mf         <= more_fragments;
    s3_frag_tail  <= s2_tail_q;
    s3_hole_valid <= sel_hole_valid;
    s3_hole_first <= sel_hole_first;
    s3_hole_last  <= sel_hole_last;
    s3_end_known  <= sel_end_known;
    s3_end        <= sel_end;
    s3_tail       <= sel_tail;
    s3_frags      <= sel_frags;
  end

  // request the root from flops alone
  // A beat at the buffer head asks through the input buffer's own request.
  assign wake = s2_valid_q | s3_valid | (expire_valid & !in_packet_q);

endmodule
