// Slice contexts and hole update
module slice_holes
  import fre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  clk_root,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  hold,
  input  logic                                  timer_tick,
  input  logic [15:0]                           cfg_timeout,
  input  logic                                  evict_valid,
  input  logic [ENTRY_W-1:0]                    evict_entry,

  // S3 register
  input  logic                                  s3_valid,
  input  logic                                  s3_op,
  input  logic                                  s3_first,
  input  logic [7:0]                            s3_tos,
  input  logic [7:0]                            s3_ttl,
  input  logic [1:0]                            s3_flags,
  input  logic [31:0]                           s3_hash,
  input  logic [ENTRY_W-1:0]                    s3_entry,
  input  logic                                  s3_entry_same,
  input  logic [103:0]                          s3_key,
  input  logic                                  s3_route,
  input  logic                                  s3_alloc,
  input  logic [CTX_W-1:0]                      s3_ctx,
  input  logic [NUM_CONTEXTS-1:0]               s3_ctx_onehot,
  input  logic [7:0]                            s3_frag_first,
  input  logic [7:0]                            s3_frag_last,
  input  logic [7:0]                            s3_first_m1,
  input  logic [7:0]                            s3_last_p1,
  input  logic                                  s3_past_limit,
  input  logic                                  s3_mf,
  input  logic [2:0]                            s3_frag_tail,
  input  logic [3:0]                            s3_hole_valid,
  input  logic [3:0][7:0]                       s3_hole_first,
  input  logic [3:0][7:0]                       s3_hole_last,
  input  logic                                  s3_end_known,
  input  logic [7:0]                            s3_end,
  input  logic [2:0]                            s3_tail,
  input  logic [COUNT_W-1:0]                    s3_frags,

  // outcome towards S4
  output logic [1:0]                            s3_action,
  output logic                                  s3_job,
  output logic [CTX_W-1:0]                      s3_job_ctx,
  output logic                                  s3_expired,

  // hole update, forwarded to S2
  output logic                                  upd_valid,
  output logic [3:0]                            upd_hole_valid,
  output logic [3:0][7:0]                       upd_hole_first,
  output logic [3:0][7:0]                       upd_hole_last,
  output logic                                  upd_end_known,
  output logic [7:0]                            upd_end,
  output logic [2:0]                            upd_tail,
  output logic [COUNT_W-1:0]                    upd_frags,

  // end of a context's egress
  input  logic                                  job_done,
  input  logic [CTX_W-1:0]                      job_done_ctx,

  // context registers
  output logic [NUM_CONTEXTS-1:0]               ctx_valid,
  output logic [NUM_CONTEXTS-1:0]               ctx_done,
  output logic [NUM_CONTEXTS-1:0][103:0]        ctx_key,
  output logic [NUM_CONTEXTS-1:0][31:0]         ctx_hash,
  output logic [NUM_CONTEXTS-1:0][ENTRY_W-1:0]  ctx_entry,
  output logic [NUM_CONTEXTS-1:0][7:0]          ctx_tos,
  output logic [NUM_CONTEXTS-1:0][7:0]          ctx_ttl,
  output logic [NUM_CONTEXTS-1:0][1:0]          ctx_flags,
  output logic [NUM_CONTEXTS-1:0][3:0]          ctx_hole_valid,
  output logic [NUM_CONTEXTS-1:0][3:0][7:0]     ctx_hole_first,
  output logic [NUM_CONTEXTS-1:0][3:0][7:0]     ctx_hole_last,
  output logic [NUM_CONTEXTS-1:0]               ctx_end_known,
  output logic [NUM_CONTEXTS-1:0][7:0]          ctx_end,
  output logic [NUM_CONTEXTS-1:0][2:0]          ctx_tail,
  output logic [NUM_CONTEXTS-1:0][COUNT_W-1:0]  ctx_frags,
  output logic [NUM_CONTEXTS-1:0][USER_DROPS_W-1:0] ctx_drops,
  output logic                                  expire_valid,
  output logic [CTX_W-1:0]                      expire_ctx,
  output logic [3:0]                            contexts_used,
  output logic                                  wake
);

  // context states
  localparam logic [2:0] ST_FREE       = 3'd0;
  localparam logic [2:0] ST_COLLECT    = 3'd1;
  localparam logic [2:0] ST_DONE       = 3'd2;
  localparam logic [2:0] ST_UNASM_SEND = 3'd3;
  localparam logic [2:0] ST_UNASM_IDLE = 3'd4;
  localparam logic [2:0] ST_EXPIRED    = 3'd5;

  logic [NUM_CONTEXTS-1:0][2:0] state_q;
  logic [NUM_CONTEXTS-1:0]      expire_req;
  logic [NUM_CONTEXTS-1:0]      valid_next;
  logic [NUM_CONTEXTS-1:0]      timer_moves;
  logic [NUM_CONTEXTS-1:0]      state_moves;
  logic [NUM_CONTEXTS-1:0]      due_moves;
  logic [NUM_CONTEXTS-1:0]      drops_full;

  // register the strip inputs at the slice edge
  // The tick and eviction flags run on the free clock, so the root gate need
  // not see the strip's inputs. The root opens in the cycle after either.
  logic               tick_q;
  logic               evict_valid_q;
  logic [ENTRY_W-1:0] evict_entry_q;
  logic [15:0]        timeout_q;
  logic               clk_evict;
  logic               clk_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q        <= 1'b0;
      evict_valid_q <= 1'b0;
    end else begin
      tick_q        <= timer_tick;
      evict_valid_q <= evict_valid;
    end
  end

  fre_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_evict)
  );

  always_ff @(posedge clk_evict) begin
    evict_entry_q <= evict_entry;
  end

  // follow the timeout register whenever it changes
  // A TIMEOUT of 0 would hold this gate open, but the register block turns
  // it into 1 before it reaches the slice. The compare is registered first:
  // the gate is clocked about 130 ps ahead of its registers, and a 16-bit
  // compare of a slice input missed setup at its enable. The copy therefore
  // follows the register one cycle later.
  logic timeout_changed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_changed_q <= 1'b0;
    end else begin
      timeout_changed_q <= cfg_timeout != timeout_q;
    end
  end

  fre_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_changed_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_timeout)
  );

  always_ff @(posedge clk_timeout) begin
    timeout_q <= (cfg_timeout == '0) ? 16'd1 : cfg_timeout;
  end

  // The compares below are written as trees: a plain <= maps to a ripple of
  // majority cells, which is too slow for the one-cycle hole update.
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

  // read the state of the S3 context
  logic [2:0] state_sel;
  logic [2:0] state_cur;

  always_comb begin
    state_sel = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (s3_ctx_onehot[index]) begin
        state_sel = state_sel | state_q[index];
      end
    end
  end

  assign state_cur = s3_alloc ? ST_COLLECT : state_sel;

  // classify the fragment against the holes
  logic       frag;
  logic       use_ctx;
  logic       collect;
  logic [3:0] fits_hole;
  logic [3:0] overlap;
  logic [3:0] cut_head_at;
  logic [3:0] cut_tail_at;
  logic [3:0] top_at;
  logic       in_hole;
  logic       cut_head;
  logic       cut_tail;
  logic       at_top;
  logic       end_error;
  logic       beyond_data;
  logic       fifth_hole;
  logic       fits;
  logic       store;
  logic       duplicate;
  logic       unassembled;
  logic       freeing;
  logic       countable;
  logic       drop;

  assign frag    = s3_valid & !s3_op & s3_first;
  assign use_ctx = frag & s3_route;
  assign collect = use_ctx & (state_cur == ST_COLLECT);

  for (genvar hole = 0; hole < 4; hole++) begin : g_hole_test
    assign fits_hole[hole]   = s3_hole_valid[hole]
                             & at_most(16'(s3_hole_first[hole]), 16'(s3_frag_first))
                             & at_most(16'(s3_frag_last), 16'(s3_hole_last[hole]));
    assign overlap[hole]     = s3_hole_valid[hole]
                             & at_most(16'(s3_frag_first), 16'(s3_hole_last[hole]))
                             & at_most(16'(s3_hole_first[hole]), 16'(s3_frag_last));
    assign cut_head_at[hole] = (s3_frag_first != s3_hole_first[hole]);
    assign cut_tail_at[hole] = s3_mf & (s3_frag_last != s3_hole_last[hole]);
    assign top_at[hole]      = (s3_hole_last[hole] == 8'(MAX_UNIT));
  end

  assign in_hole     = |fits_hole;
  assign cut_head    = |(fits_hole & cut_head_at);
  assign cut_tail    = |(fits_hole & cut_tail_at);
  assign at_top      = |(fits_hole & top_at);
  assign end_error   = s3_end_known & (!at_most(16'(s3_frag_last), 16'(s3_end))
                                     | (!s3_mf & (s3_frag_last != s3_end)));
  assign beyond_data = !s3_mf & !s3_end_known & !at_top;
  assign fifth_hole  = cut_head & cut_tail & (&s3_hole_valid);
  assign fits        = !s3_past_limit & !end_error;
  assign store       = collect & fits & in_hole & !beyond_data & !fifth_hole;
  assign duplicate   = collect & fits & !(|overlap);
  assign unassembled = collect & !store & !duplicate;

  // A context counts the fragments dropped against it, and its last packet
  // reports them with its last beat. A fragment is bypassed instead when the
  // count is full, when its beat carries another entry (its context's entry
  // aged out after the context completed), or when it meets the context in
  // the cycle of the free, since the last beat can be loaded in that cycle.
  assign freeing   = job_done & (job_done_ctx == s3_ctx);
  assign countable = s3_entry_same & !(|(drops_full & s3_ctx_onehot)) & !freeing;
  assign drop      = countable & (duplicate | (use_ctx & (state_cur == ST_DONE)));

  // cut the hole
  logic [3:0] spare;
  logic [7:0] hole_last_sel;
  logic       complete;

  assign spare = ~s3_hole_valid & (s3_hole_valid + 1'b1);

  always_comb begin
    hole_last_sel = '0;
    for (int hole = 0; hole < 4; hole++) begin
      if (fits_hole[hole]) begin
        hole_last_sel = hole_last_sel | s3_hole_last[hole];
      end
    end
  end

  always_comb begin
    upd_hole_valid = s3_hole_valid;
    upd_hole_first = s3_hole_first;
    upd_hole_last  = s3_hole_last;
    upd_end_known  = s3_end_known;
    upd_end        = s3_end;
    upd_tail       = s3_tail;
    upd_frags      = s3_frags;
    if (store) begin
      for (int hole = 0; hole < 4; hole++) begin
        if (fits_hole[hole]) begin
          upd_hole_valid[hole] = cut_head | cut_tail;
          upd_hole_first[hole] = cut_head ? s3_hole_first[hole] : s3_last_p1;
          upd_hole_last[hole]  = cut_head ? s3_first_m1 : s3_hole_last[hole];
        end else if (spare[hole] & cut_head & cut_tail) begin
          upd_hole_valid[hole] = 1'b1;
          upd_hole_first[hole] = s3_last_p1;
          upd_hole_last[hole]  = hole_last_sel;
        end
      end
      if (!s3_mf) begin
        upd_end_known = 1'b1;
        upd_end       = s3_frag_last;
        upd_tail      = s3_frag_tail;
      end
      upd_frags = s3_frags + 1'b1;
    end
  end

  assign upd_valid = collect;
  assign complete  = !(|upd_hole_valid) & upd_end_known;

  // count the drop
  // The count stops at 127. A context holds at most 256 fragments, so its
  // stored fragments and its drops not yet reported stay well inside the
  // entry's 9-bit fragment count, with room for the fragments still on their
  // way to S3.
  logic [USER_DROPS_W-1:0] drops_sel;
  logic [USER_DROPS_W-1:0] upd_drops;

  always_comb begin
    drops_sel = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (s3_ctx_onehot[index]) begin
        drops_sel = drops_sel | ctx_drops[index];
      end
    end
  end

  assign upd_drops = s3_alloc ? '0 : drops_sel + USER_DROPS_W'(drop);

  // next state of the S3 context
  logic       op;
  logic       op_acts;
  logic [2:0] state_new;
  logic       state_write;

  assign op      = s3_valid & s3_op;
  assign op_acts = op & ((state_sel == ST_COLLECT) | (state_sel == ST_UNASM_SEND)
                       | (state_sel == ST_UNASM_IDLE));

  always_comb begin
    state_new = state_sel;
    if (op) begin
      case (state_sel)
        ST_COLLECT:    state_new = ST_EXPIRED;
        ST_UNASM_SEND: state_new = ST_EXPIRED;
        ST_UNASM_IDLE: state_new = ST_FREE;
        default:       state_new = state_sel;
      endcase
    end else if (store) begin
      state_new = complete ? ST_DONE : ST_COLLECT;
    end else if (unassembled) begin
      state_new = (s3_frags != '0) ? ST_UNASM_SEND : ST_UNASM_IDLE;
    end else begin
      state_new = ST_COLLECT;
    end
  end

  assign state_write = !hold & (collect | op);

  // outcome
  always_comb begin
    s3_action = ACT_NONE;
    if (frag) begin
      if (store) begin
        s3_action = ACT_STORE;
      end else if (drop) begin
        s3_action = ACT_DROP;
      end else begin
        s3_action = ACT_BYPASS;
      end
    end
  end

  assign s3_job     = (store & complete) | (unassembled & (s3_frags != '0))
                    | (op & (state_sel == ST_COLLECT));
  assign s3_job_ctx = s3_ctx;
  assign s3_expired = !hold & op_acts;

  // per-context registers
  for (genvar index = 0; index < NUM_CONTEXTS; index++) begin : g_ctx
    logic               hit;
    logic               alloc_here;
    logic               header_here;
    logic               dyn_here;
    logic               drops_here;
    logic               done_here;
    logic               evict_here;
    logic               expirable;
    logic               state_enable;
    logic               timer_enable;
    logic [15:0]        timer_q;
    logic               due_next;
    logic               due_q;
    logic               evict_pending_q;
    logic [2:0]         state_next;
    logic               clk_key;
    logic               clk_header;
    logic               clk_dyn;
    logic               clk_drops;
    logic [USER_DROPS_W-1:0] drops_q;
    logic               drops_full_q;
    logic               clk_state;
    logic               clk_timer;
    logic [103:0]       key_q;
    logic [31:0]        hash_q;
    logic [ENTRY_W-1:0] entry_q;
    logic [7:0]         tos_q;
    logic [7:0]         ttl_q;
    logic [1:0]         flags_q;
    logic [3:0]         hole_valid_q;
    logic [3:0][7:0]    hole_first_q;
    logic [3:0][7:0]    hole_last_q;
    logic               end_known_q;
    logic [7:0]         end_q;
    logic [2:0]         tail_q;
    logic [COUNT_W-1:0] frags_q;
    logic [2:0]         ctx_state_q;

    assign hit         = s3_ctx_onehot[index];
    assign alloc_here  = !hold & hit & frag & s3_alloc;
    assign header_here = alloc_here | (!hold & hit & store & (s3_frag_first == 8'd0));
    assign dyn_here    = !hold & hit & collect;
    assign drops_here  = !hold & hit & use_ctx;
    assign done_here   = job_done & (job_done_ctx == CTX_W'(index));
    assign expirable   = (state_q[index] == ST_COLLECT) | (state_q[index] == ST_UNASM_SEND)
                       | (state_q[index] == ST_UNASM_IDLE);
    assign evict_here  = evict_valid_q & expirable & (ctx_entry[index] == evict_entry_q);

    assign ctx_valid[index]  = (state_q[index] != ST_FREE);
    assign ctx_done[index]   = (state_q[index] == ST_DONE);
    assign expire_req[index] = expirable & (due_q | evict_pending_q);

    // key, flow hash and entry
    fre_clock_gate u_key_gate (
      .clk         (clk_root),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (clk_key)
    );

    always_ff @(posedge clk_key) begin
      key_q   <= s3_key;
      hash_q  <= s3_hash;
      entry_q <= s3_entry;
    end

    // stored header fields
    fre_clock_gate u_header_gate (
      .clk         (clk_root),
      .enable      (header_here),
      .test_enable (scan_en),
      .gated_clk   (clk_header)
    );

    always_ff @(posedge clk_header) begin
      tos_q   <= s3_tos;
      ttl_q   <= s3_ttl;
      flags_q <= s3_flags;
    end

    // holes, end and fragment count
    fre_clock_gate u_dyn_gate (
      .clk         (clk_root),
      .enable      (dyn_here | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_dyn)
    );

    always_ff @(posedge clk_dyn) begin
      if (!rst_n) begin
        hole_valid_q <= '0;
        end_known_q  <= 1'b0;
        frags_q      <= '0;
      end else begin
        hole_valid_q <= upd_hole_valid;
        end_known_q  <= upd_end_known;
        frags_q      <= upd_frags;
      end
    end

    always_ff @(posedge clk_dyn) begin
      hole_first_q <= upd_hole_first;
      hole_last_q  <= upd_hole_last;
      end_q        <= upd_end;
      tail_q       <= upd_tail;
    end

    // drops, written for every fragment routed to the context
    fre_clock_gate u_drops_gate (
      .clk         (clk_root),
      .enable      (drops_here | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_drops)
    );

    always_ff @(posedge clk_drops) begin
      if (!rst_n) begin
        drops_q      <= '0;
        drops_full_q <= 1'b0;
      end else begin
        drops_q      <= upd_drops;
        drops_full_q <= &upd_drops[USER_DROPS_W-2:0];
      end
    end

    assign ctx_drops[index]  = drops_q;
    assign drops_full[index] = drops_full_q;

    // state and pending early expiry
    always_comb begin
      state_next = state_q[index];
      if (state_write & hit) begin
        state_next = state_new;
      end
      if (done_here) begin
        case (state_next)
          ST_DONE:       state_next = ST_FREE;
          ST_EXPIRED:    state_next = ST_FREE;
          ST_UNASM_SEND: state_next = ST_UNASM_IDLE;
          default:       state_next = state_next;
        endcase
      end
    end

    assign state_enable = (state_write & hit) | done_here | evict_here;

    fre_clock_gate u_state_gate (
      .clk         (clk_root),
      .enable      (state_enable | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_state)
    );

    always_ff @(posedge clk_state) begin
      if (!rst_n) begin
        ctx_state_q     <= ST_FREE;
        evict_pending_q <= 1'b0;
      end else begin
        ctx_state_q     <= state_next;
        evict_pending_q <= evict_here | (evict_pending_q & !(state_write & hit & (op | s3_alloc)));
      end
    end

    assign state_q[index]        = ctx_state_q;
    assign ctx_key[index]        = key_q;
    assign ctx_hash[index]       = hash_q;
    assign ctx_entry[index]      = entry_q;
    assign ctx_tos[index]        = tos_q;
    assign ctx_ttl[index]        = ttl_q;
    assign ctx_flags[index]      = flags_q;
    assign ctx_hole_valid[index] = hole_valid_q;
    assign ctx_hole_first[index] = hole_first_q;
    assign ctx_hole_last[index]  = hole_last_q;
    assign ctx_end_known[index]  = end_known_q;
    assign ctx_end[index]        = end_q;
    assign ctx_tail[index]       = tail_q;
    assign ctx_frags[index]      = frags_q;

    // ticks since opening
    assign timer_enable = (tick_q & ctx_valid[index]) | alloc_here;

    fre_clock_gate u_timer_gate (
      .clk         (clk_root),
      .enable      (timer_enable | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_timer)
    );

    always_ff @(posedge clk_timer) begin
      if (!rst_n) begin
        timer_q <= '0;
      end else if (alloc_here) begin
        timer_q <= '0;
      end else if (timer_q != 16'hFFFF) begin
        timer_q <= timer_q + 1'b1;
      end
    end

    // The timeout compare is registered, one cycle behind the timer, so the
    // expiry request starts from a flop. Opening clears it at once, because
    // the flop still holds the previous occupant's result.
    assign due_next = !alloc_here & at_most(timeout_q, timer_q);

    always_ff @(posedge clk_root) begin
      if (!rst_n) begin
        due_q <= 1'b0;
      end else begin
        due_q <= due_next;
      end
    end

    assign valid_next[index]  = (state_next != ST_FREE);
    assign timer_moves[index] = timer_enable;
    assign state_moves[index] = state_enable;
    assign due_moves[index]   = due_next ^ due_q;
  end

  // pick the next expiry a cycle ahead
  // The context of an expiry in S3 is left out, since its state changes at
  // the end of the cycle and the request would otherwise repeat.
  logic [NUM_CONTEXTS-1:0] expire_next;
  logic [CTX_W-1:0]        expire_pick;

  assign expire_next = expire_req & ~((s3_valid & s3_op) ? s3_ctx_onehot : '0);

  always_comb begin
    expire_pick = '0;
    for (int index = NUM_CONTEXTS - 1; index >= 0; index--) begin
      if (expire_next[index]) begin
        expire_pick = CTX_W'(index);
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      expire_valid <= 1'b0;
    end else begin
      expire_valid <= |expire_next;
    end
  end

  always_ff @(posedge clk_root) begin
    expire_ctx <= expire_pick;
  end

  // contexts in use
  always_comb begin
    contexts_used = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      contexts_used = contexts_used + {3'd0, ctx_valid[index]};
    end
  end

  // flag the cycles after a timer, timeout, due flag or state changes
  // A due flag can only move in the cycle after its timer or the timeout,
  // and the expiry request only in the cycle after a due flag, a state or a
  // pending eviction, so each is announced by a flop a cycle ahead. The
  // timeout copy changes on the free clock, which therefore clocks this flag.
  logic due_check_q;
  logic expire_check_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_check_q <= 1'b0;
    end else begin
      due_check_q <= (|timer_moves) | (cfg_timeout != timeout_q);
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      expire_check_q <= 1'b0;
    end else begin
      expire_check_q <= (|state_moves) | (|due_moves);
    end
  end

  // note whether any context is open, for the timer ticks
  logic ctx_any_q;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      ctx_any_q <= 1'b0;
    end else begin
      ctx_any_q <= |valid_next;
    end
  end

  // request the root from flops alone
  // Every context gate but the timer's opens only for the fragment or
  // expiry in S3, an eviction, or the end of a job, which the egress planner
  // asks for. A context that waits for its fragments or its timeout needs no
  // clock.
  assign wake = s3_valid | evict_valid_q | (tick_q & ctx_any_q) | due_check_q | expire_check_q;

endmodule
