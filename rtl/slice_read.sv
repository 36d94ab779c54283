// Slice egress
module slice_read
  import fre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  clk_root,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // egress jobs
  input  logic                                  job_offer,
  input  logic                                  job_push,
  input  logic                                  job_has_ctx,
  input  logic [CTX_W-1:0]                      job_ctx,
  input  logic                                  job_has_bypass,
  output logic                                  job_full,

  // bypassed beats
  input  logic                                  bypass_push,
  input  logic [DATA_W-1:0]                     bypass_data,
  input  logic [5:0]                            bypass_bytes,
  input  logic                                  bypass_last,
  input  logic [31:0]                           bypass_hash,
  input  logic [15:0]                           bypass_tunnel,
  input  logic [ENTRY_W-1:0]                    bypass_entry,
  output logic                                  bypass_full,

  // context registers
  input  logic [NUM_CONTEXTS-1:0]               ctx_done,
  input  logic [NUM_CONTEXTS-1:0][103:0]        ctx_key,
  input  logic [NUM_CONTEXTS-1:0][31:0]         ctx_hash,
  input  logic [NUM_CONTEXTS-1:0][ENTRY_W-1:0]  ctx_entry,
  input  logic [NUM_CONTEXTS-1:0][7:0]          ctx_tos,
  input  logic [NUM_CONTEXTS-1:0][7:0]          ctx_ttl,
  input  logic [NUM_CONTEXTS-1:0][1:0]          ctx_flags,
  input  logic [NUM_CONTEXTS-1:0][3:0]          ctx_hole_valid,
  input  logic [NUM_CONTEXTS-1:0][3:0][7:0]     ctx_hole_first,
  input  logic [NUM_CONTEXTS-1:0][3:0][7:0]     ctx_hole_last,
  input  logic [NUM_CONTEXTS-1:0]               ctx_end_known,
  input  logic [NUM_CONTEXTS-1:0][7:0]          ctx_end,
  input  logic [NUM_CONTEXTS-1:0][2:0]          ctx_tail,
  input  logic [NUM_CONTEXTS-1:0][COUNT_W-1:0]  ctx_frags,
  input  logic [NUM_CONTEXTS-1:0][USER_DROPS_W-1:0] ctx_drops,
  output logic                                  job_done,
  output logic [CTX_W-1:0]                      job_done_ctx,

  // bank reads
  output logic [NUM_BANKS-1:0]                  read_valid,
  output logic [NUM_BANKS-1:0][7:0]             read_addr,
  input  logic [NUM_BANKS-1:0][63:0]            read_data,

  // egress slots
  input  logic                                  eg_grant,
  input  logic                                  eg_slot,
  output logic                                  eg_req,
  output logic [LEN_W-1:0]                      eg_len,
  output logic                                  eg_valid,
  output logic [DATA_W-1:0]                     eg_data,
  output logic [KEEP_W-1:0]                     eg_keep,
  output logic                                  eg_last,
  output logic [USER_W-1:0]                     eg_user,

  // completions
  output logic                                  cmp_valid,
  input  logic                                  cmp_ready,
  output logic [ENTRY_W-1:0]                    cmp_entry,
  output logic [COUNT_W-1:0]                    cmp_frags,
  output logic [PKTS_W-1:0]                     cmp_pkts,

  // counter events
  output logic                                  sent_assembled,
  output logic                                  sent_piece,
  output logic                                  sent_bypass,
  output logic                                  wake
);

  localparam int JOB_DEPTH    = 8;
  localparam int BYPASS_DEPTH = 4;
  localparam int FIFO_DEPTH   = 4;
  localparam int PKT_DEPTH    = 2;

  // Magnitude compares are written as trees: a plain <= maps to a ripple of
  // majority cells, which is too slow here.
  function automatic logic at_most(input logic [15:0] low, input logic [15:0] high);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = low & ~high;
    equal   = ~(low ^ high);
    for (int width = 1; width < 16; width = width * 2) begin
      for (int bit_index = 0; bit_index < 16; bit_index = bit_index + 2 * width) begin
        greater[bit_index] = greater[bit_index + width] | (equal[bit_index + width] & greater[bit_index]);
        equal[bit_index]   = equal[bit_index + width] & equal[bit_index];
      end
    end
    return !greater[0];
  endfunction

  // three-to-two carry-save adder, carry in the upper half
  function automatic logic [1:0][18:0] compress(input logic [18:0] first, input logic [18:0] second,
                                                input logic [18:0] third);
    logic [18:0] sum;
    logic [18:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // job queue
  logic [JOB_DEPTH-1:0]              job_has_ctx_q;
  logic [JOB_DEPTH-1:0][CTX_W-1:0]   job_ctx_q;
  logic [JOB_DEPTH-1:0]              job_has_bypass_q;
  logic [2:0]                        job_wr_q;
  logic [2:0]                        job_rd_q;
  logic [3:0]                        job_count_q;
  logic [3:0]                        job_count_next;
  logic                              jobs_waiting_q;
  logic                              job_pop;
  logic                              job_head_ctx_q;
  logic [CTX_W-1:0]                  job_head_index_q;
  logic                              job_head_bypass_q;
  logic                              clk_job;

  fre_clock_gate u_job_gate (
    .clk         (clk_root),
    .enable      (job_push),
    .test_enable (scan_en),
    .gated_clk   (clk_job)
  );

  always_ff @(posedge clk_job) begin
    job_has_ctx_q[job_wr_q]    <= job_has_ctx;
    job_ctx_q[job_wr_q]        <= job_ctx;
    job_has_bypass_q[job_wr_q] <= job_has_bypass;
  end

  // jobs_waiting_q repeats a count != 0 from a flop of its own for the root
  // gate, away from the count's other loads.
  assign job_count_next = (job_push & !job_pop) ? job_count_q + 4'd1
                        : (job_pop & !job_push) ? job_count_q - 4'd1 : job_count_q;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      job_wr_q       <= '0;
      job_rd_q       <= '0;
      job_count_q    <= '0;
      jobs_waiting_q <= 1'b0;
    end else begin
      job_count_q    <= job_count_next;
      jobs_waiting_q <= (job_count_next != '0);
      if (job_push) begin
        job_wr_q <= job_wr_q + 3'd1;
      end
      if (job_pop) begin
        job_rd_q <= job_rd_q + 3'd1;
      end
    end
  end

  assign job_full = (job_count_q == 4'(JOB_DEPTH));

  // Keep a copy of the head job in flops, so the planner reads the context
  // registers through a registered select in its first step. The copy is
  // loaded from the offered job even while S4 stalls, which keeps the stall
  // off its enable. The offer only lands while the queue is empty or about to
  // be, where the copy has no meaning until the push.
  logic [2:0] job_next_rd;
  logic       job_head_from_queue;
  logic       job_head_from_push;
  logic       clk_copy;

  assign job_next_rd         = job_rd_q + 3'd1;
  assign job_head_from_queue = job_pop & (job_count_q > 4'd1);
  assign job_head_from_push  = job_offer & ((job_count_q == '0) | (job_pop & (job_count_q == 4'd1)));

  fre_clock_gate u_copy_gate (
    .clk         (clk_root),
    .enable      (job_head_from_queue | job_head_from_push),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    if (job_head_from_queue) begin
      job_head_ctx_q    <= job_has_ctx_q[job_next_rd];
      job_head_index_q  <= job_ctx_q[job_next_rd];
      job_head_bypass_q <= job_has_bypass_q[job_next_rd];
    end else begin
      job_head_ctx_q    <= job_has_ctx;
      job_head_index_q  <= job_ctx;
      job_head_bypass_q <= job_has_bypass;
    end
  end

  // Copy the holes and end of the head job's context as well. A context
  // with a job no longer collects, so the copy stays exact until the job
  // leaves the queue.
  logic [CTX_W-1:0]    copy_ctx;
  logic [3:0]          hole_valid;
  logic [3:0][7:0]     hole_first;
  logic [3:0][7:0]     hole_last;
  logic                end_known;
  logic [7:0]          end_unit;
  logic [2:0]          end_tail;
  logic [1:0]          flags;
  logic                done;
  logic [COUNT_W-1:0]  frags;

  assign copy_ctx = job_head_from_queue ? job_ctx_q[job_next_rd] : job_ctx;

  always_ff @(posedge clk_copy) begin
    hole_valid <= ctx_hole_valid[copy_ctx];
    hole_first <= ctx_hole_first[copy_ctx];
    hole_last  <= ctx_hole_last[copy_ctx];
    end_known  <= ctx_end_known[copy_ctx];
    end_unit   <= ctx_end[copy_ctx];
    end_tail   <= ctx_tail[copy_ctx];
    flags      <= ctx_flags[copy_ctx];
    done       <= ctx_done[copy_ctx];
    frags      <= ctx_frags[copy_ctx];
  end

  // bypass buffer
  logic [BYPASS_DEPTH-1:0][DATA_W-1:0]   bp_data_q;
  logic [BYPASS_DEPTH-1:0][5:0]          bp_bytes_q;
  logic [BYPASS_DEPTH-1:0]               bp_last_q;
  logic [BYPASS_DEPTH-1:0][31:0]         bp_hash_q;
  logic [BYPASS_DEPTH-1:0][15:0]         bp_tunnel_q;
  logic [BYPASS_DEPTH-1:0][ENTRY_W-1:0]  bp_entry_q;
  logic [1:0]                            bp_wr_q;
  logic [1:0]                            bp_rd_q;
  logic [2:0]                            bp_count_q;
  logic                                  bp_pop;

  for (genvar slot = 0; slot < BYPASS_DEPTH; slot++) begin : g_bypass
    logic               clk_slot;
    logic [DATA_W-1:0]  data_q;
    logic [5:0]         bytes_q;
    logic               last_q;
    logic [31:0]        hash_q;
    logic [15:0]        tunnel_q;
    logic [ENTRY_W-1:0] entry_q;

    fre_clock_gate u_slot_gate (
      .clk         (clk_root),
      .enable      (bypass_push & (bp_wr_q == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      data_q   <= bypass_data;
      bytes_q  <= bypass_bytes;
      last_q   <= bypass_last;
      hash_q   <= bypass_hash;
      tunnel_q <= bypass_tunnel;
      entry_q  <= bypass_entry;
    end

    assign bp_data_q[slot]   = data_q;
    assign bp_bytes_q[slot]  = bytes_q;
    assign bp_last_q[slot]   = last_q;
    assign bp_hash_q[slot]   = hash_q;
    assign bp_tunnel_q[slot] = tunnel_q;
    assign bp_entry_q[slot]  = entry_q;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      bp_wr_q    <= '0;
      bp_rd_q    <= '0;
      bp_count_q <= '0;
    end else begin
      if (bypass_push) begin
        bp_wr_q <= bp_wr_q + 2'd1;
      end
      if (bp_pop) begin
        bp_rd_q <= bp_rd_q + 2'd1;
      end
      if (bypass_push & !bp_pop) begin
        bp_count_q <= bp_count_q + 3'd1;
      end else if (bp_pop & !bypass_push) begin
        bp_count_q <= bp_count_q - 3'd1;
      end
    end
  end

  assign bypass_full = (bp_count_q == 3'(BYPASS_DEPTH));

  // planner states
  typedef enum logic [2:0] {
    P_IDLE,
    P_STEP,
    P_SIZE,
    P_READ,
    P_DRAIN,
    P_BYPASS
  } plan_state_t;

  plan_state_t         plan_q;
  logic                plan_busy_q;
  logic [7:0]          limit_q;
  logic [PKTS_W-1:0]   pieces_q;
  logic                assembled_q;
  logic [18:0]         const_sum_q;
  logic                first_piece_q;
  logic [8:0]          position_q;
  logic [7:0]          piece_first_q;
  logic [7:0]          piece_last_q;
  logic [11:0]         total_len_q;
  logic [LEN_W-1:0]    beats_q;
  logic [5:0]          tail_bytes_q;
  logic [15:0]         frag_word_q;
  logic [19:0]         sum_q;
  logic [LEN_W-1:0]    read_beat_q;
  logic [7:0]          read_unit_q;
  logic [8:0]          read_span_q;
  logic                clk_plan;

  // packet queue towards the egress port
  logic [PKT_DEPTH-1:0]                pq_bypass_q;
  logic [PKT_DEPTH-1:0][LEN_W-1:0]     pq_len_q;
  logic [PKT_DEPTH-1:0][USER_W-1:0]    pq_user_q;
  logic [PKT_DEPTH-1:0]                pq_cmp_q;
  logic [PKT_DEPTH-1:0][COUNT_W-1:0]   pq_frags_q;
  logic [PKT_DEPTH-1:0][PKTS_W-1:0]    pq_pkts_q;
  logic [PKT_DEPTH-1:0][USER_DROPS_W-1:0] pq_drops_q;
  logic                                pq_wr_q;
  logic                                pq_rd_q;
  logic [1:0]                          pq_count_q;
  logic                                pq_push;
  logic                                pq_push_bypass;
  logic [LEN_W-1:0]                    pq_push_len;
  logic [USER_W-1:0]                   pq_push_user;
  logic                                pq_pop;
  logic                                pq_room;

  assign pq_room = (pq_count_q != 2'(PKT_DEPTH));

  // read pipeline and egress FIFO occupancy
  logic                   a_valid_q;
  logic                   b_valid_q;
  logic [2:0]             fifo_count_q;
  logic                   read_room;
  logic                   read_issue;

  assign read_room = ({1'b0, fifo_count_q} + {3'd0, a_valid_q} + {3'd0, b_valid_q}) < 4'(FIFO_DEPTH);

  // header fields of the planned context, which is the head job's
  logic [CTX_W-1:0] view_ctx;
  logic [103:0]     key;
  logic [7:0]       tos;
  logic [7:0]       ttl;

  assign view_ctx = job_head_index_q;
  assign key      = ctx_key[view_ctx];
  assign tos      = ctx_tos[view_ctx];
  assign ttl      = ctx_ttl[view_ctx];

  // count the pieces and sum the fixed header words
  logic [7:0]          limit;
  logic [PKTS_W-1:0]   pieces;
  logic                last_received;
  logic [18:0]         const_sum;

  assign limit = end_known ? end_unit : 8'(MAX_UNIT);

  always_comb begin
    pieces        = '0;
    last_received = 1'b1;
    for (int hole = 0; hole < 4; hole++) begin
      if (hole_valid[hole] & (hole_first[hole] != 8'd0)) begin
        pieces = pieces + 1'b1;
      end
      if (hole_valid[hole] & (hole_last[hole] == limit)) begin
        last_received = 1'b0;
      end
    end
    pieces = pieces + PKTS_W'(last_received);
  end

  // The sum takes two steps. The seven words are first reduced to two in
  // carry-save form, because the planner needs the sum only once a piece is
  // sized, two cycles after the head job is registered.
  logic [6:0][18:0] const_word;
  logic [3:0][18:0] save_sum;
  logic [3:0][18:0] save_carry;
  logic [1:0][18:0] const_save_q;

  assign const_word[0] = 19'({8'h45, tos});
  assign const_word[1] = 19'({key[7:0], key[15:8]});
  assign const_word[2] = 19'({ttl, key[23:16]});
  assign const_word[3] = 19'({key[31:24], key[39:32]});
  assign const_word[4] = 19'({key[47:40], key[55:48]});
  assign const_word[5] = 19'({key[63:56], key[71:64]});
  assign const_word[6] = 19'({key[79:72], key[87:80]});

  assign {save_carry[0], save_sum[0]} = compress(const_word[0], const_word[1], const_word[2]);
  assign {save_carry[1], save_sum[1]} = compress(const_word[3], const_word[4], const_word[5]);
  assign {save_carry[2], save_sum[2]} = compress(save_sum[0], save_carry[0], save_sum[1]);
  assign {save_carry[3], save_sum[3]} = compress(save_sum[2], save_carry[2], save_carry[1]);

  assign const_sum = const_save_q[0] + const_save_q[1];

  // find the next received range from the position, which is 0 while idle
  // Holes never overlap and lie below the limit, so the range ends just
  // before the lowest hole that starts past the position.
  logic [3:0]       covers;
  logic [3:0]       starts_after;
  logic [3:0]       nearest;
  logic             in_hole;
  logic [8:0]       skip_to;
  logic [7:0]       range_end;
  logic [8:0]       range_next;

  for (genvar hole = 0; hole < 4; hole++) begin : g_range
    assign covers[hole]       = hole_valid[hole] & at_most(16'(hole_first[hole]), 16'(position_q))
                              & at_most(16'(position_q), 16'(hole_last[hole]));
    assign starts_after[hole] = hole_valid[hole] & !at_most(16'(hole_first[hole]), 16'(position_q));
  end

  always_comb begin
    for (int hole = 0; hole < 4; hole++) begin
      nearest[hole] = starts_after[hole];
      for (int other = 0; other < 4; other++) begin
        if ((other != hole) & starts_after[other]
            & !at_most(16'(hole_first[hole]), 16'(hole_first[other]))) begin
          nearest[hole] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    skip_to    = '0;
    range_end  = (|starts_after) ? '0 : limit;
    range_next = (|starts_after) ? '0 : {1'b0, limit} + 9'd1;
    for (int hole = 0; hole < 4; hole++) begin
      if (covers[hole]) begin
        skip_to = skip_to | ({1'b0, hole_last[hole]} + 9'd1);
      end
      if (nearest[hole]) begin
        range_end  = range_end | (hole_first[hole] - 8'd1);
        range_next = range_next | {1'b0, hole_first[hole]};
      end
    end
  end

  assign in_hole = |covers;

  // size the piece
  logic        at_end;
  logic [3:0]  last_unit_bytes;
  logic [11:0] total_len;
  logic [15:0] frag_word;

  assign at_end          = end_known & (piece_last_q == end_unit);
  assign last_unit_bytes = at_end ? ((end_tail == 3'd0) ? 4'd8 : {1'b0, end_tail}) : 4'd8;
  assign total_len       = {1'b0, piece_last_q - piece_first_q, 3'b000} + 12'(last_unit_bytes) + 12'd20;
  assign frag_word       = assembled_q ? {1'b0, flags[0], 14'd0}
                                       : {flags, !at_end, 5'd0, piece_first_q};

  // fold the header checksum
  logic [16:0] fold_once;
  logic [15:0] fold_twice;
  logic [15:0] checksum;

  assign fold_once  = {1'b0, sum_q[15:0]} + {13'd0, sum_q[19:16]};
  assign fold_twice = fold_once[15:0] + {15'd0, fold_once[16]};
  assign checksum   = ~fold_twice;

  // planner
  logic [USER_W-1:0] context_user;
  logic              job_head_ctx;
  logic              job_head_bypass;
  logic              last_read;

  logic [LEN_W-1:0] beats;

  assign beats           = total_len[11:5] + {6'd0, (total_len[4:0] != 5'd0)};
  assign job_head_ctx    = job_head_ctx_q;
  assign job_head_bypass = job_head_bypass_q;
  assign last_read       = (read_beat_q == beats_q - 1'b1);
  assign read_issue      = (plan_q == P_READ) & read_room;
  assign job_done        = (plan_q == P_DRAIN) & !a_valid_q & !b_valid_q;
  assign job_done_ctx    = view_ctx;
  assign context_user    = {key[103:88], 8'd0, assembled_q ? OUTCOME_ASSEMBLED : OUTCOME_PIECE,
                            ctx_entry[view_ctx], ctx_hash[view_ctx]};

  always_comb begin
    job_pop        = 1'b0;
    pq_push        = 1'b0;
    pq_push_bypass = 1'b0;
    pq_push_len    = beats;
    pq_push_user   = context_user;
    case (plan_q)
      P_SIZE: begin
        pq_push = pq_room;
      end
      P_DRAIN: begin
        job_pop = job_done & !job_head_bypass;
      end
      P_BYPASS: begin
        pq_push        = pq_room;
        pq_push_bypass = 1'b1;
        job_pop        = pq_room;
      end
      default: begin
      end
    endcase
  end

  fre_clock_gate u_plan_gate (
    .clk         (clk_root),
    .enable      ((plan_q != P_IDLE) | (job_count_q != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_plan)
  );

  always_ff @(posedge clk_plan) begin
    if (!rst_n) begin
      plan_q      <= P_IDLE;
      position_q  <= '0;
      read_beat_q <= '0;
    end else begin
      case (plan_q)
        P_IDLE: begin
          if (job_count_q != '0) begin
            if (!job_head_ctx) begin
              plan_q <= P_BYPASS;
            end else if (in_hole) begin
              position_q <= skip_to;
              plan_q     <= P_STEP;
            end else begin
              position_q <= range_next;
              plan_q     <= P_SIZE;
            end
          end
        end
        P_STEP: begin
          if (!at_most(16'(position_q), 16'(limit_q))) begin
            plan_q <= P_DRAIN;
          end else if (in_hole) begin
            position_q <= skip_to;
          end else begin
            position_q <= range_next;
            plan_q     <= P_SIZE;
          end
        end
        P_SIZE: begin
          read_beat_q <= '0;
          if (pq_room) begin
            plan_q <= P_READ;
          end
        end
        P_READ: begin
          if (read_room) begin
            read_beat_q <= read_beat_q + 1'b1;
            if (last_read) begin
              plan_q <= P_STEP;
            end
          end
        end
        P_DRAIN: begin
          position_q <= '0;
          if (job_done) begin
            plan_q <= plan_state_t'(job_head_bypass ? P_BYPASS : P_IDLE);
          end
        end
        P_BYPASS: begin
          position_q <= '0;
          if (pq_room) begin
            plan_q <= P_IDLE;
          end
        end
        default: begin
          plan_q <= P_IDLE;
        end
      endcase
    end
  end

  // repeat plan_q != P_IDLE from a flop of its own for the root gate
  logic plan_idle_next;

  always_comb begin
    case (plan_q)
      P_IDLE:   plan_idle_next = (job_count_q == '0);
      P_DRAIN:  plan_idle_next = job_done & !job_head_bypass;
      P_BYPASS: plan_idle_next = pq_room;
      default:  plan_idle_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk_plan) begin
    if (!rst_n) begin
      plan_busy_q <= 1'b0;
    end else begin
      plan_busy_q <= !plan_idle_next;
    end
  end

  // capture the job and the piece being planned
  always_ff @(posedge clk_plan) begin
    case (plan_q)
      P_IDLE: begin
        if (job_count_q != '0) begin
          limit_q       <= limit;
          pieces_q      <= pieces;
          assembled_q   <= done;
          first_piece_q <= 1'b1;
          piece_first_q <= '0;
          piece_last_q  <= range_end;
        end
      end
      P_STEP: begin
        piece_first_q <= position_q[7:0];
        piece_last_q  <= range_end;
      end
      P_SIZE: begin
        total_len_q  <= total_len;
        beats_q      <= beats;
        tail_bytes_q <= (total_len[4:0] == 5'd0) ? 6'd32 : {1'b0, total_len[4:0]};
        frag_word_q  <= frag_word;
        read_unit_q  <= piece_first_q - 8'd2;
        read_span_q  <= {1'b0, piece_last_q - piece_first_q} + 9'd2;
      end
      P_READ: begin
        first_piece_q <= 1'b0;
        if (read_room) begin
          read_unit_q <= read_unit_q + 8'd4;
        end
      end
      default: begin
      end
    endcase
  end

  // sum the header behind the sizing; the checksum is ready when the first
  // beat reaches the realignment, two cycles after its read is issued
  logic [15:0] checksum_q;

  always_ff @(posedge clk_plan) begin
    const_save_q <= compress(save_sum[3], save_carry[3], const_word[6]);
    const_sum_q  <= const_sum;
    sum_q        <= {1'b0, const_sum_q} + {8'd0, total_len_q} + {4'd0, frag_word_q};
    checksum_q   <= checksum;
  end

  // issue four bank reads per beat; position i holds unit 4k-2+i
  // The first unit of the beat and the piece's span plus two are kept in
  // flops, so no subtraction sits in front of the bank select.
  logic [3:0]                 pos_valid;
  logic [3:0][7:0]            pos_abs;
  logic [NUM_BANKS-1:0]       issue_banks;
  logic [NUM_BANKS-1:0][7:0]  issue_addr;
  logic [7:0]                 ctx_base;

  assign ctx_base = 8'(view_ctx * CONTEXT_WORDS);

  for (genvar position = 0; position < 4; position++) begin : g_pos
    assign pos_abs[position]   = read_unit_q + 8'(position);
    assign pos_valid[position] = ((read_beat_q != '0) | (position >= 2))
                               & at_most(16'({read_beat_q, 2'(position)}), 16'(read_span_q));
  end

  always_comb begin
    issue_banks = '0;
    issue_addr  = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int position = 0; position < 4; position++) begin
        if (pos_valid[position] & (3'(pos_abs[position]) == 3'(bank))) begin
          issue_banks[bank] = 1'b1;
          issue_addr[bank]  = issue_addr[bank] | (ctx_base + 8'(pos_abs[position] >> 3));
        end
      end
    end
  end

  // read stages: A drives the banks, B realigns the data
  logic [NUM_BANKS-1:0]       a_banks_q;
  logic [NUM_BANKS-1:0][7:0]  a_addr_q;
  logic [2:0]                 a_base_q;
  logic                       a_first_q;
  logic                       a_last_q;
  logic [5:0]                 a_bytes_q;
  logic [2:0]                 b_base_q;
  logic                       b_first_q;
  logic                       b_last_q;
  logic [5:0]                 b_bytes_q;
  logic [31:0]                carry_q;
  logic                       clk_read;

  fre_clock_gate u_read_gate (
    .clk         (clk_root),
    .enable      (read_issue | a_valid_q | b_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_banks_q <= '0;
      b_valid_q <= 1'b0;
    end else begin
      a_valid_q <= read_issue;
      a_banks_q <= read_issue ? issue_banks : '0;
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk_read) begin
    a_addr_q  <= issue_addr;
    a_base_q  <= read_unit_q[2:0];
    a_first_q <= (read_beat_q == '0);
    a_last_q  <= last_read;
    a_bytes_q <= last_read ? tail_bytes_q : 6'd32;
    b_base_q  <= a_base_q;
    b_first_q <= a_first_q;
    b_last_q  <= a_last_q;
    b_bytes_q <= a_bytes_q;
  end

  assign read_valid = a_banks_q;
  assign read_addr  = a_addr_q;

  // realign behind the rebuilt header
  logic [3:0][63:0]   unit;
  logic [159:0]       header;
  logic [DATA_W-1:0]  beat_raw;
  logic [DATA_W-1:0]  beat;

  for (genvar position = 0; position < 4; position++) begin : g_unit
    assign unit[position] = read_data[3'(b_base_q + 3'(position))];
  end

  assign header = {key[87:24], checksum_q[7:0], checksum_q[15:8], key[23:16], ttl,
                   frag_word_q[7:0], frag_word_q[15:8], key[15:0],
                   total_len_q[7:0], 4'd0, total_len_q[11:8], tos, 8'h45};

  assign beat_raw = {unit[3][31:0], unit[2], b_first_q ? header : {unit[1], unit[0], carry_q}};

  for (genvar lane = 0; lane < KEEP_W; lane++) begin : g_mask
    assign beat[8*lane +: 8] = (lane < b_bytes_q) ? beat_raw[8*lane +: 8] : 8'd0;
  end

  always_ff @(posedge clk_read) begin
    if (b_valid_q) begin
      carry_q <= unit[3][63:32];
    end
  end

  // egress FIFO
  logic [FIFO_DEPTH-1:0][DATA_W-1:0]  fifo_data_q;
  logic [FIFO_DEPTH-1:0][5:0]         fifo_bytes_q;
  logic [FIFO_DEPTH-1:0]              fifo_last_q;
  logic [1:0]                         fifo_wr_q;
  logic [1:0]                         fifo_rd_q;
  logic                               fifo_pop;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic              clk_slot;
    logic [DATA_W-1:0] data_q;
    logic [5:0]        bytes_q;
    logic              last_q;

    fre_clock_gate u_slot_gate (
      .clk         (clk_root),
      .enable      (b_valid_q & (fifo_wr_q == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      data_q  <= beat;
      bytes_q <= b_bytes_q;
      last_q  <= b_last_q;
    end

    assign fifo_data_q[slot]  = data_q;
    assign fifo_bytes_q[slot] = bytes_q;
    assign fifo_last_q[slot]  = last_q;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      fifo_wr_q    <= '0;
      fifo_rd_q    <= '0;
      fifo_count_q <= '0;
    end else begin
      if (b_valid_q) begin
        fifo_wr_q <= fifo_wr_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd_q <= fifo_rd_q + 2'd1;
      end
      if (b_valid_q & !fifo_pop) begin
        fifo_count_q <= fifo_count_q + 3'd1;
      end else if (fifo_pop & !b_valid_q) begin
        fifo_count_q <= fifo_count_q - 3'd1;
      end
    end
  end

  // packet queue
  for (genvar slot = 0; slot < PKT_DEPTH; slot++) begin : g_packet
    logic               clk_slot;
    logic               bypass_q;
    logic [LEN_W-1:0]   len_q;
    logic [USER_W-1:0]  user_q;
    logic               cmp_q;
    logic [COUNT_W-1:0] frags_q;
    logic [PKTS_W-1:0]  pkts_q;

    fre_clock_gate u_slot_gate (
      .clk         (clk_root),
      .enable      (pq_push & (pq_wr_q == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      bypass_q <= pq_push_bypass;
      len_q    <= pq_push_len;
      user_q   <= pq_push_user;
      cmp_q    <= !pq_push_bypass & first_piece_q;
      frags_q  <= frags;
      pkts_q   <= pieces_q;
    end

    assign pq_bypass_q[slot] = bypass_q;
    assign pq_len_q[slot]    = len_q;
    assign pq_user_q[slot]   = user_q;
    assign pq_cmp_q[slot]    = cmp_q;
    assign pq_frags_q[slot]  = frags_q;
    assign pq_pkts_q[slot]   = pkts_q;

    // Clear the drops on the push and take the context's count as its job
    // ends, which is the free. The last packet pushed is the job's last.
    logic       clk_drops;
    logic [USER_DROPS_W-1:0] drops_q;

    fre_clock_gate u_drops_gate (
      .clk         (clk_root),
      .enable      ((pq_push & (pq_wr_q == 1'(slot))) | (job_done & (pq_wr_q != 1'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (clk_drops)
    );

    always_ff @(posedge clk_drops) begin
      drops_q <= pq_push ? '0 : ctx_drops[view_ctx];
    end

    assign pq_drops_q[slot] = drops_q;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      pq_wr_q    <= 1'b0;
      pq_rd_q    <= 1'b0;
      pq_count_q <= '0;
    end else begin
      if (pq_push) begin
        pq_wr_q <= !pq_wr_q;
      end
      if (pq_pop) begin
        pq_rd_q <= !pq_rd_q;
      end
      if (pq_push & !pq_pop) begin
        pq_count_q <= pq_count_q + 2'd1;
      end else if (pq_pop & !pq_push) begin
        pq_count_q <= pq_count_q - 2'd1;
      end
    end
  end

  // egress controller
  typedef enum logic [1:0] {
    E_IDLE,
    E_POST,
    E_REQ,
    E_SEND
  } egress_state_t;

  egress_state_t      egress_q;
  egress_state_t      egress_next;
  logic               grant_q;
  logic               slot_q;
  logic               cur_bypass_q;
  logic [3:0]         cur_bypass_lane_q;
  logic [LEN_W-1:0]   cur_len_q;
  logic [USER_W-1:0]  cur_user_q;
  logic               cur_cmp_q;
  logic [ENTRY_W-1:0] cur_cmp_entry_q;
  logic [COUNT_W-1:0] cur_cmp_frags_q;
  logic [PKTS_W-1:0]  cur_cmp_pkts_q;
  logic               eg_req_q;
  logic [LEN_W-1:0]   eg_len_q;

  // length of the bypassed packet at the head of the buffer
  logic             bp_known;
  logic [LEN_W-1:0] bp_len;

  always_comb begin
    bp_known = 1'b0;
    bp_len   = '0;
    for (int step = BYPASS_DEPTH - 1; step >= 0; step--) begin
      if ((3'(step) < bp_count_q) & bp_last_q[2'(bp_rd_q + 2'(step))]) begin
        bp_known = 1'b1;
        bp_len   = LEN_W'(step + 1);
      end
    end
  end

  logic             head_bypass;
  logic             head_cmp;
  logic [ENTRY_W-1:0] head_cmp_entry;
  logic [COUNT_W-1:0] head_cmp_frags;
  logic [PKTS_W-1:0]  head_cmp_pkts;
  logic [LEN_W-1:0] head_len;
  logic [LEN_W-1:0] head_len_eff;
  logic             head_ready;
  logic             cmp_free;
  logic             start;
  logic             post_want;
  logic             active;
  logic             beat_ready;
  logic             load;
  logic             load_last;

  assign head_bypass = pq_bypass_q[pq_rd_q];
  assign head_len    = pq_len_q[pq_rd_q];
  assign head_len_eff = head_bypass ? (bp_known ? bp_len : '0) : head_len;
  assign head_cmp    = head_bypass | pq_cmp_q[pq_rd_q];
  assign head_cmp_entry = head_bypass ? bp_entry_q[bp_rd_q] : ENTRY_W'(pq_user_q[pq_rd_q] >> USER_ENTRY_LSB);
  assign head_cmp_frags = head_bypass ? COUNT_W'(1) : pq_frags_q[pq_rd_q];
  assign head_cmp_pkts  = head_bypass ? PKTS_W'(1) : pq_pkts_q[pq_rd_q];
  // The first read of the head packet is enough: the grant comes back no
  // sooner than two cycles after eg_req, and the reads then stay ahead.
  assign head_ready  = head_bypass ? (bp_known | (bp_count_q == 3'(BYPASS_DEPTH)))
                                   : ((fifo_count_q != '0) | a_valid_q | b_valid_q | read_issue);
  // cmp_ready arrives late from the strip, so it only gates what is
  // decided without it.
  assign cmp_free    = !cmp_valid | cmp_ready;
  assign start       = (egress_q == E_IDLE) & (pq_count_q != '0) & head_ready;
  assign post_want   = (start & head_cmp) | ((egress_q == E_POST) & cur_cmp_q);
  assign active      = ((egress_q == E_REQ) & grant_q) | (egress_q == E_SEND);
  assign beat_ready  = cur_bypass_q ? (bp_count_q != '0) : (fifo_count_q != '0);
  assign load        = active & slot_q & beat_ready;
  assign load_last   = cur_bypass_q ? bp_last_q[bp_rd_q] : fifo_last_q[fifo_rd_q];
  assign bp_pop      = load & cur_bypass_q;
  assign fifo_pop    = load & !cur_bypass_q;
  assign pq_pop      = load & load_last;

  always_comb begin
    egress_next = egress_q;
    case (egress_q)
      E_IDLE: begin
        if (start) begin
          egress_next = egress_state_t'((!head_cmp | cmp_free) ? E_REQ : E_POST);
        end
      end
      E_POST: begin
        if (cmp_free) begin
          egress_next = E_REQ;
        end
      end
      E_REQ: begin
        if (grant_q) begin
          egress_next = egress_state_t'((load & load_last) ? E_IDLE : E_SEND);
        end
      end
      E_SEND: begin
        if (load & load_last) begin
          egress_next = E_IDLE;
        end
      end
      default: begin
        egress_next = E_IDLE;
      end
    endcase
  end

  // The grant and slot flags run on the free clock, so the root gate need not
  // see the strip's inputs. A slice that waits for its grant stays closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      slot_q  <= 1'b0;
    end else begin
      grant_q <= eg_grant;
      slot_q  <= eg_slot;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      egress_q     <= E_IDLE;
      cur_bypass_q <= 1'b0;
      cur_cmp_q    <= 1'b0;
      eg_req_q     <= 1'b0;
      eg_len_q     <= '0;
    end else begin
      egress_q <= egress_next;
      eg_req_q <= (egress_next == E_REQ);
      eg_len_q <= (egress_next != E_REQ) ? '0 : ((egress_q == E_IDLE) ? head_len_eff : cur_len_q);
      if (start) begin
        cur_bypass_q <= head_bypass;
        cur_cmp_q    <= head_cmp;
      end
    end
  end

  // Copy the bypass select once per 64-bit lane of the output word. The
  // routed slice missed setup by 16 ps from cur_bypass_q through four
  // buffers of 32 to 49 loads into eg_data, and keep stops synthesis from
  // merging the copies.
  (* keep *)
  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      cur_bypass_lane_q <= '0;
    end else begin
      if (start) begin
        cur_bypass_lane_q <= {4{head_bypass}};
      end
    end
  end

  // hold the head packet while it is sent
  logic clk_start;

  fre_clock_gate u_start_gate (
    .clk         (clk_root),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_start)
  );

  always_ff @(posedge clk_start) begin
    cur_len_q       <= head_len_eff;
    cur_user_q      <= head_bypass ? {bp_tunnel_q[bp_rd_q], 8'd0, OUTCOME_BYPASS, bp_entry_q[bp_rd_q],
                                      bp_hash_q[bp_rd_q]}
                                   : pq_user_q[pq_rd_q];
    cur_cmp_entry_q <= head_cmp_entry;
    cur_cmp_frags_q <= head_cmp_frags;
    cur_cmp_pkts_q  <= head_cmp_pkts;
  end

  assign eg_req = eg_req_q;
  assign eg_len = eg_len_q;

  // output register, cleared between beats
  logic [DATA_W-1:0] load_data;
  logic [5:0]        load_bytes;
  logic              clk_out;
  logic              eg_valid_q;
  logic [DATA_W-1:0] eg_data_q;
  logic [KEEP_W-1:0] eg_keep_q;
  logic              eg_last_q;
  logic [USER_W-1:0] eg_user_q;

  // Pick each buffer's head word first, since Icarus Verilog can't elaborate a
  // part-select of a variable element of the packed arrays.
  logic [DATA_W-1:0] bp_head_data;
  logic [DATA_W-1:0] fifo_head_data;

  assign bp_head_data   = bp_data_q[bp_rd_q];
  assign fifo_head_data = fifo_data_q[fifo_rd_q];

  for (genvar lane = 0; lane < 4; lane++) begin : g_load_lane
    assign load_data[lane*64 +: 64] = cur_bypass_lane_q[lane] ? bp_head_data[lane*64 +: 64]
                                                              : fifo_head_data[lane*64 +: 64];
  end
  assign load_bytes = cur_bypass_q ? bp_bytes_q[bp_rd_q] : fifo_bytes_q[fifo_rd_q];

  // report the context's drops on its last beat
  // A job can end in the cycle that loads its last beat, so its count is then
  // taken from the context directly.
  logic [USER_DROPS_W-1:0] head_drops;
  logic [USER_DROPS_W-1:0] last_drops;

  assign head_drops = (job_done & (pq_rd_q != pq_wr_q)) ? ctx_drops[view_ctx] : pq_drops_q[pq_rd_q];
  assign last_drops = (load_last & !cur_bypass_q) ? head_drops : '0;

  fre_clock_gate u_out_gate (
    .clk         (clk_root),
    .enable      (load | eg_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    if (!rst_n) begin
      eg_valid_q <= 1'b0;
      eg_data_q  <= '0;
      eg_keep_q  <= '0;
      eg_last_q  <= 1'b0;
      eg_user_q  <= '0;
    end else begin
      eg_valid_q <= load;
      eg_data_q  <= load ? load_data : '0;
      eg_last_q  <= load & load_last;
      eg_user_q  <= load ? {cur_user_q[USER_W-1:USER_TUNNEL_LSB], last_drops, cur_user_q[USER_DROPS_LSB-1:0]} : '0;
      for (int lane = 0; lane < KEEP_W; lane++) begin
        eg_keep_q[lane] <= load & (lane < load_bytes);
      end
    end
  end

  assign eg_valid = eg_valid_q;
  assign eg_data  = eg_data_q;
  assign eg_keep  = eg_keep_q;
  assign eg_last  = eg_last_q;
  assign eg_user  = eg_user_q;

  // completion register
  logic               cmp_valid_q;
  logic [ENTRY_W-1:0] cmp_entry_q;
  logic [COUNT_W-1:0] cmp_frags_q;
  logic [PKTS_W-1:0]  cmp_pkts_q;

  logic               cmp_load;
  logic [ENTRY_W-1:0] cmp_entry_next;
  logic [COUNT_W-1:0] cmp_frags_next;
  logic [PKTS_W-1:0]  cmp_pkts_next;

  assign cmp_load = post_want;

  always_comb begin
    if (egress_q == E_IDLE) begin
      cmp_entry_next = head_cmp_entry;
      cmp_frags_next = head_cmp_frags;
      cmp_pkts_next  = head_cmp_pkts;
    end else begin
      cmp_entry_next = cur_cmp_entry_q;
      cmp_frags_next = cur_cmp_frags_q;
      cmp_pkts_next  = cur_cmp_pkts_q;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      cmp_valid_q <= 1'b0;
    end else if (cmp_free) begin
      cmp_valid_q <= cmp_load;
    end
  end

  // The gate leaves cmp_ready out, since it arrives late from the strip, and
  // the enable below keeps a waiting completion.
  logic clk_cmp;

  fre_clock_gate u_cmp_gate (
    .clk         (clk_root),
    .enable      (cmp_load),
    .test_enable (scan_en),
    .gated_clk   (clk_cmp)
  );

  always_ff @(posedge clk_cmp) begin
    if (cmp_free) begin
      cmp_entry_q <= cmp_entry_next;
      cmp_frags_q <= cmp_frags_next;
      cmp_pkts_q  <= cmp_pkts_next;
    end
  end

  assign cmp_valid = cmp_valid_q;
  assign cmp_entry = cmp_entry_q;
  assign cmp_frags = cmp_frags_q;
  assign cmp_pkts  = cmp_pkts_q;

  // counter events at the last beat
  logic [1:0] cur_outcome;

  assign cur_outcome    = cur_user_q[USER_OUTCOME_LSB +: 2];
  assign sent_assembled = load & load_last & (cur_outcome == OUTCOME_ASSEMBLED);
  assign sent_piece     = load & load_last & (cur_outcome == OUTCOME_PIECE);
  assign sent_bypass    = load & load_last & (cur_outcome == OUTCOME_BYPASS);

  // request the root from flops alone
  // Each term is a state in which a gate below the root can open or a root
  // register can change: the planner busy or a job waiting, the read stages,
  // a packet waiting to start, a posting, a grant or a slot while sending, the
  // output register or a completion held. Pushes from S4 ask
  // through the store's request. A completion that waits for cmp_ready keeps
  // the root open through cmp_valid_q, so cmp_ready stays out of the enable.
  assign wake = plan_busy_q | jobs_waiting_q | a_valid_q | b_valid_q
              | ((egress_q == E_IDLE) & (pq_count_q != '0)) | (egress_q == E_POST)
              | ((egress_q == E_REQ) & grant_q) | ((egress_q == E_SEND) & slot_q)
              | eg_valid_q | cmp_valid_q;

endmodule
