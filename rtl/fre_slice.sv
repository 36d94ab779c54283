// Reassembly slice
module fre_slice
  import fre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              slice_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    timer_tick,
  input  logic [15:0]             cfg_timeout,
  input  logic                    ing_valid,
  input  logic [DATA_W-1:0]       ing_data,
  input  logic [KEEP_W-1:0]       ing_keep,
  input  logic                    ing_last,
  input  logic                    ing_first,
  input  logic [USER_W-1:0]       ing_user,
  input  logic [ENTRY_W-1:0]      ing_entry,
  output logic                    ing_credit,
  output logic                    eg_req,
  output logic [LEN_W-1:0]        eg_len,
  input  logic                    eg_grant,
  input  logic                    eg_slot,
  output logic                    eg_valid,
  output logic [DATA_W-1:0]       eg_data,
  output logic [KEEP_W-1:0]       eg_keep,
  output logic                    eg_last,
  output logic [USER_W-1:0]       eg_user,
  output logic                    cmp_valid,
  input  logic                    cmp_ready,
  output logic [ENTRY_W-1:0]      cmp_entry,
  output logic [COUNT_W-1:0]      cmp_frags,
  output logic [PKTS_W-1:0]       cmp_pkts,
  input  logic                    evict_valid,
  input  logic [ENTRY_W-1:0]      evict_entry,
  input  logic                    rb_sel,
  input  logic                    rb_write,
  input  logic [3:0]              rb_addr,
  input  logic [31:0]             rb_wdata,
  output logic                    rb_ack,
  output logic [31:0]             rb_rdata
);

  // register the reset once at the slice edge
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // root clock gate
  // Each unit asks for the root in the states in which a gate below it can
  // open or one of its root registers or banks can change, so a slice that
  // only holds contexts or waits for its grant stays closed. The requests are
  // ORs of flops, because the gate sits at the root of the tree, about 450 ps
  // ahead of the registers that launch its enable.
  logic clk_root;
  logic input_wake;
  logic match_wake;
  logic holes_wake;
  logic store_wake;
  logic read_wake;
  logic regs_wake;
  logic bist_busy;
  logic bist_start;

  fre_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (input_wake | match_wake | holes_wake | store_wake | read_wake | regs_wake
                  | !slice_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // S1 input buffer
  logic               take;
  logic               head_valid;
  logic [DATA_W-1:0]  head_data;
  logic [5:0]         head_bytes;
  logic               head_last;
  logic               head_first;
  logic [31:0]        head_hash;
  logic [15:0]        head_tunnel;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_hdr_ok;
  logic [12:0]        head_span;
  logic [2:0]         head_tail;

  slice_input u_input (
    .clk         (clk),
    .clk_root    (clk_root),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_keep    (ing_keep),
    .ing_last    (ing_last),
    .ing_first   (ing_first),
    .ing_user    (ing_user),
    .ing_entry   (ing_entry),
    .take        (take),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_bytes  (head_bytes),
    .head_last   (head_last),
    .head_first  (head_first),
    .head_hash   (head_hash),
    .head_tunnel (head_tunnel),
    .head_entry  (head_entry),
    .head_hdr_ok (head_hdr_ok),
    .head_span   (head_span),
    .head_tail   (head_tail),
    .ing_credit  (ing_credit),
    .wake        (input_wake)
  );

  // context registers
  logic [NUM_CONTEXTS-1:0]               ctx_valid;
  logic [NUM_CONTEXTS-1:0]               ctx_done;
  logic [NUM_CONTEXTS-1:0][103:0]        ctx_key;
  logic [NUM_CONTEXTS-1:0][31:0]         ctx_hash;
  logic [NUM_CONTEXTS-1:0][ENTRY_W-1:0]  ctx_entry;
  logic [NUM_CONTEXTS-1:0][7:0]          ctx_tos;
  logic [NUM_CONTEXTS-1:0][7:0]          ctx_ttl;
  logic [NUM_CONTEXTS-1:0][1:0]          ctx_flags;
  logic [NUM_CONTEXTS-1:0][3:0]          ctx_hole_valid;
  logic [NUM_CONTEXTS-1:0][3:0][7:0]     ctx_hole_first;
  logic [NUM_CONTEXTS-1:0][3:0][7:0]     ctx_hole_last;
  logic [NUM_CONTEXTS-1:0]               ctx_end_known;
  logic [NUM_CONTEXTS-1:0][7:0]          ctx_end;
  logic [NUM_CONTEXTS-1:0][2:0]          ctx_tail;
  logic [NUM_CONTEXTS-1:0][COUNT_W-1:0]  ctx_frags;
  logic [NUM_CONTEXTS-1:0][USER_DROPS_W-1:0] ctx_drops;
  logic                                  expire_valid;
  logic [CTX_W-1:0]                      expire_ctx;
  logic [3:0]                            contexts_used;

  // S2 match and S3 register
  logic                    hold;
  logic                    upd_valid;
  logic [3:0]              upd_hole_valid;
  logic [3:0][7:0]         upd_hole_first;
  logic [3:0][7:0]         upd_hole_last;
  logic                    upd_end_known;
  logic [7:0]              upd_end;
  logic [2:0]              upd_tail;
  logic [COUNT_W-1:0]      upd_frags;
  logic                    s3_valid;
  logic                    s3_op;
  logic                    s3_first;
  logic                    s3_last;
  logic [DATA_W-1:0]       s3_data;
  logic [5:0]              s3_bytes;
  logic [31:0]             s3_hash;
  logic [15:0]             s3_tunnel;
  logic [ENTRY_W-1:0]      s3_entry;
  logic                    s3_entry_same;
  logic [103:0]            s3_key;
  logic                    s3_route;
  logic                    s3_alloc;
  logic [CTX_W-1:0]        s3_ctx;
  logic [NUM_CONTEXTS-1:0] s3_ctx_onehot;
  logic [7:0]              s3_frag_first;
  logic [7:0]              s3_frag_last;
  logic [7:0]              s3_first_m1;
  logic [7:0]              s3_last_p1;
  logic                    s3_past_limit;
  logic                    s3_mf;
  logic [2:0]              s3_frag_tail;
  logic [3:0]              s3_hole_valid;
  logic [3:0][7:0]         s3_hole_first;
  logic [3:0][7:0]         s3_hole_last;
  logic                    s3_end_known;
  logic [7:0]              s3_end;
  logic [2:0]              s3_tail;
  logic [COUNT_W-1:0]      s3_frags;

  slice_match u_match (
    .clk            (clk_root),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .bist_busy      (bist_busy),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_bytes     (head_bytes),
    .head_last      (head_last),
    .head_first     (head_first),
    .head_hash      (head_hash),
    .head_tunnel    (head_tunnel),
    .head_entry     (head_entry),
    .head_hdr_ok    (head_hdr_ok),
    .head_span      (head_span),
    .head_tail      (head_tail),
    .take           (take),
    .ctx_valid      (ctx_valid),
    .ctx_key        (ctx_key),
    .ctx_entry      (ctx_entry),
    .ctx_hole_valid (ctx_hole_valid),
    .ctx_hole_first (ctx_hole_first),
    .ctx_hole_last  (ctx_hole_last),
    .ctx_end_known  (ctx_end_known),
    .ctx_end        (ctx_end),
    .ctx_tail       (ctx_tail),
    .ctx_frags      (ctx_frags),
    .expire_valid   (expire_valid),
    .expire_ctx     (expire_ctx),
    .upd_valid      (upd_valid),
    .upd_hole_valid (upd_hole_valid),
    .upd_hole_first (upd_hole_first),
    .upd_hole_last  (upd_hole_last),
    .upd_end_known  (upd_end_known),
    .upd_end        (upd_end),
    .upd_tail       (upd_tail),
    .upd_frags      (upd_frags),
    .s3_valid       (s3_valid),
    .s3_op          (s3_op),
    .s3_first       (s3_first),
    .s3_last        (s3_last),
    .s3_data        (s3_data),
    .s3_bytes       (s3_bytes),
    .s3_hash        (s3_hash),
    .s3_tunnel      (s3_tunnel),
    .s3_entry       (s3_entry),
    .s3_entry_same  (s3_entry_same),
    .s3_key         (s3_key),
    .s3_route       (s3_route),
    .s3_alloc       (s3_alloc),
    .s3_ctx         (s3_ctx),
    .s3_ctx_onehot  (s3_ctx_onehot),
    .s3_frag_first  (s3_frag_first),
    .s3_frag_last   (s3_frag_last),
    .s3_first_m1    (s3_first_m1),
    .s3_last_p1     (s3_last_p1),
    .s3_past_limit  (s3_past_limit),
    .s3_mf          (s3_mf),
    .s3_frag_tail   (s3_frag_tail),
    .s3_hole_valid  (s3_hole_valid),
    .s3_hole_first  (s3_hole_first),
    .s3_hole_last   (s3_hole_last),
    .s3_end_known   (s3_end_known),
    .s3_end         (s3_end),
    .s3_tail        (s3_tail),
    .s3_frags       (s3_frags),
    .wake           (match_wake)
  );

  // S3 hole update and contexts
  logic [1:0]       s3_action;
  logic             s3_job;
  logic [CTX_W-1:0] s3_job_ctx;
  logic             s3_expired;
  logic             job_done;
  logic [CTX_W-1:0] job_done_ctx;

  slice_holes u_holes (
    .clk            (clk),
    .clk_root       (clk_root),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .timer_tick     (timer_tick),
    .cfg_timeout    (cfg_timeout),
    .evict_valid    (evict_valid),
    .evict_entry    (evict_entry),
    .s3_valid       (s3_valid),
    .s3_op          (s3_op),
    .s3_first       (s3_first),
    .s3_tos         (s3_data[15:8]),
    .s3_ttl         (s3_data[71:64]),
    .s3_flags       (s3_data[55:54]),
    .s3_hash        (s3_hash),
    .s3_entry       (s3_entry),
    .s3_entry_same  (s3_entry_same),
    .s3_key         (s3_key),
    .s3_route       (s3_route),
    .s3_alloc       (s3_alloc),
    .s3_ctx         (s3_ctx),
    .s3_ctx_onehot  (s3_ctx_onehot),
    .s3_frag_first  (s3_frag_first),
    .s3_frag_last   (s3_frag_last),
    .s3_first_m1    (s3_first_m1),
    .s3_last_p1     (s3_last_p1),
    .s3_past_limit  (s3_past_limit),
    .s3_mf          (s3_mf),
    .s3_frag_tail   (s3_frag_tail),
    .s3_hole_valid  (s3_hole_valid),
    .s3_hole_first  (s3_hole_first),
    .s3_hole_last   (s3_hole_last),
    .s3_end_known   (s3_end_known),
    .s3_end         (s3_end),
    .s3_tail        (s3_tail),
    .s3_frags       (s3_frags),
    .s3_action      (s3_action),
    .s3_job         (s3_job),
    .s3_job_ctx     (s3_job_ctx),
    .s3_expired     (s3_expired),
    .upd_valid      (upd_valid),
    .upd_hole_valid (upd_hole_valid),
    .upd_hole_first (upd_hole_first),
    .upd_hole_last  (upd_hole_last),
    .upd_end_known  (upd_end_known),
    .upd_end        (upd_end),
    .upd_tail       (upd_tail),
    .upd_frags      (upd_frags),
    .job_done       (job_done),
    .job_done_ctx   (job_done_ctx),
    .ctx_valid      (ctx_valid),
    .ctx_done       (ctx_done),
    .ctx_key        (ctx_key),
    .ctx_hash       (ctx_hash),
    .ctx_entry      (ctx_entry),
    .ctx_tos        (ctx_tos),
    .ctx_ttl        (ctx_ttl),
    .ctx_flags      (ctx_flags),
    .ctx_hole_valid (ctx_hole_valid),
    .ctx_hole_first (ctx_hole_first),
    .ctx_hole_last  (ctx_hole_last),
    .ctx_end_known  (ctx_end_known),
    .ctx_end        (ctx_end),
    .ctx_tail       (ctx_tail),
    .ctx_frags      (ctx_frags),
    .ctx_drops      (ctx_drops),
    .expire_valid   (expire_valid),
    .expire_ctx     (expire_ctx),
    .contexts_used  (contexts_used),
    .wake           (holes_wake)
  );

  // S4 realignment, write queues and banks
  logic                              job_offer;
  logic                              job_push;
  logic                              job_has_ctx;
  logic [CTX_W-1:0]                  job_ctx;
  logic                              job_has_bypass;
  logic                              job_full;
  logic                              bypass_push;
  logic [DATA_W-1:0]                 bypass_data;
  logic [5:0]                        bypass_bytes;
  logic                              bypass_last;
  logic [31:0]                       bypass_hash;
  logic [15:0]                       bypass_tunnel;
  logic [ENTRY_W-1:0]                bypass_entry;
  logic                              bypass_full;
  logic                              drop_push;
  logic [NUM_BANKS-1:0]              read_valid;
  logic [NUM_BANKS-1:0][7:0]         read_addr;
  logic [NUM_BANKS-1:0][63:0]        read_data;
  logic                              bist_ce;
  logic                              bist_we;
  logic [7:0]                        bist_addr;
  logic [63:0]                       bist_wdata;

  slice_store u_store (
    .clk            (clk_root),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .s3_valid       (s3_valid),
    .s3_op          (s3_op),
    .s3_first       (s3_first),
    .s3_last        (s3_last),
    .s3_data        (s3_data),
    .s3_bytes       (s3_bytes),
    .s3_hash        (s3_hash),
    .s3_tunnel      (s3_tunnel),
    .s3_entry       (s3_entry),
    .s3_ctx         (s3_ctx),
    .s3_frag_first  (s3_frag_first),
    .s3_frag_last   (s3_frag_last),
    .s3_action      (s3_action),
    .s3_job         (s3_job),
    .s3_job_ctx     (s3_job_ctx),
    .hold           (hold),
    .job_offer      (job_offer),
    .job_push       (job_push),
    .job_has_ctx    (job_has_ctx),
    .job_ctx        (job_ctx),
    .job_has_bypass (job_has_bypass),
    .job_full       (job_full),
    .bypass_push    (bypass_push),
    .bypass_data    (bypass_data),
    .bypass_bytes   (bypass_bytes),
    .bypass_last    (bypass_last),
    .bypass_hash    (bypass_hash),
    .bypass_tunnel  (bypass_tunnel),
    .bypass_entry   (bypass_entry),
    .bypass_full    (bypass_full),
    .drop_push      (drop_push),
    .read_valid     (read_valid),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .bist_active    (bist_busy),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .wake           (store_wake)
  );

  // S5 to S9 egress
  logic sent_assembled;
  logic sent_piece;
  logic sent_bypass;

  slice_read u_read (
    .clk            (clk),
    .clk_root       (clk_root),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .job_offer      (job_offer),
    .job_push       (job_push),
    .job_has_ctx    (job_has_ctx),
    .job_ctx        (job_ctx),
    .job_has_bypass (job_has_bypass),
    .job_full       (job_full),
    .bypass_push    (bypass_push),
    .bypass_data    (bypass_data),
    .bypass_bytes   (bypass_bytes),
    .bypass_last    (bypass_last),
    .bypass_hash    (bypass_hash),
    .bypass_tunnel  (bypass_tunnel),
    .bypass_entry   (bypass_entry),
    .bypass_full    (bypass_full),
    .ctx_done       (ctx_done),
    .ctx_key        (ctx_key),
    .ctx_hash       (ctx_hash),
    .ctx_entry      (ctx_entry),
    .ctx_tos        (ctx_tos),
    .ctx_ttl        (ctx_ttl),
    .ctx_flags      (ctx_flags),
    .ctx_hole_valid (ctx_hole_valid),
    .ctx_hole_first (ctx_hole_first),
    .ctx_hole_last  (ctx_hole_last),
    .ctx_end_known  (ctx_end_known),
    .ctx_end        (ctx_end),
    .ctx_tail       (ctx_tail),
    .ctx_frags      (ctx_frags),
    .ctx_drops      (ctx_drops),
    .job_done       (job_done),
    .job_done_ctx   (job_done_ctx),
    .read_valid     (read_valid),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .eg_grant       (eg_grant),
    .eg_slot        (eg_slot),
    .eg_req         (eg_req),
    .eg_len         (eg_len),
    .eg_valid       (eg_valid),
    .eg_data        (eg_data),
    .eg_keep        (eg_keep),
    .eg_last        (eg_last),
    .eg_user        (eg_user),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_entry      (cmp_entry),
    .cmp_frags      (cmp_frags),
    .cmp_pkts       (cmp_pkts),
    .sent_assembled (sent_assembled),
    .sent_piece     (sent_piece),
    .sent_bypass    (sent_bypass),
    .wake           (read_wake)
  );

  // registers and memory BIST
  logic                 bist_done;
  logic [NUM_BANKS-1:0] bist_fail;

  slice_regs u_regs (
    .clk             (clk),
    .clk_root        (clk_root),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .rb_sel          (rb_sel),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .count_assembled (sent_assembled),
    .count_piece     (sent_piece),
    .count_bypass    (sent_bypass),
    .count_drop      (drop_push),
    .count_expired   (s3_expired),
    .contexts_used   (contexts_used),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_start      (bist_start),
    .wake            (regs_wake)
  );

  fre_mbist u_mbist (
    .clk        (clk_root),
    .rst_n      (slice_rst_n),
    .start      (bist_start),
    .read_data  (read_data),
    .active     (bist_busy),
    .bank_ce    (bist_ce),
    .bank_we    (bist_we),
    .bank_addr  (bist_addr),
    .bank_wdata (bist_wdata),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
