// Pauillac-FRE top level
module pauillac_fre
  import fre_pkg::*;
(
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,

  // fragment stream in
  input  logic          frag_tvalid,
  output logic          frag_tready,
  input  logic [255:0]  frag_tdata,
  input  logic [31:0]   frag_tkeep,
  input  logic          frag_tlast,
  input  logic [63:0]   frag_tuser,

  // datagram stream out
  output logic          dgram_tvalid,
  input  logic          dgram_tready,
  output logic [255:0]  dgram_tdata,
  output logic [31:0]   dgram_tkeep,
  output logic          dgram_tlast,
  output logic [63:0]   dgram_tuser,

  // descriptors in
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [63:0]   desc_data,

  // release out
  output logic          rel_valid,
  input  logic          rel_ready,
  output logic [63:0]   rel_data,

  // APB3
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  // top chains 3:0 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // core reset
  // The synchronizer gives each unit a copy of its output stage, because one flop cannot
  // drive the resets of the whole centre in a cycle. The copies release on the same edge.
  localparam int RESET_SLICES  = 0;
  localparam int RESET_INGRESS = 1;
  localparam int RESET_EGRESS  = 2;
  localparam int RESET_PORTS   = 3;
  localparam int RESET_SEQ     = 4;
  localparam int RESET_REGS    = 5;
  localparam int RESET_COPIES  = 6;

  logic [RESET_COPIES-1:0] rst_n;

  fre_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (rst_n)
  );

  // broadcast bus
  logic [NUM_SLICES-1:0] ing_valid;
  logic [1:0][DATA_W-1:0]  ing_data;
  logic [1:0][KEEP_W-1:0]  ing_keep;
  logic [1:0]              ing_last;
  logic [1:0]              ing_first;
  logic [1:0][USER_W-1:0]  ing_user;
  logic [1:0][ENTRY_W-1:0] ing_entry;
  logic [NUM_SLICES-1:0] ing_credit;

  // egress slots and collection
  logic [NUM_SLICES-1:0]              eg_req;
  logic [NUM_SLICES-1:0][LEN_W-1:0]   eg_len;
  logic [NUM_SLICES-1:0]              eg_grant;
  logic                               eg_slot;
  logic [NUM_SLICES-1:0]              eg_valid;
  logic [NUM_SLICES-1:0][DATA_W-1:0]  eg_data;
  logic [NUM_SLICES-1:0][KEEP_W-1:0]  eg_keep;
  logic [NUM_SLICES-1:0]              eg_last;
  logic [NUM_SLICES-1:0][USER_W-1:0]  eg_user;

  // completions and early expiry
  logic [NUM_SLICES-1:0]               cmp_valid;
  logic [NUM_SLICES-1:0]               cmp_ready;
  logic [NUM_SLICES-1:0][ENTRY_W-1:0]  cmp_entry;
  logic [NUM_SLICES-1:0][COUNT_W-1:0]  cmp_frags;
  logic [NUM_SLICES-1:0][PKTS_W-1:0]   cmp_pkts;
  logic [NUM_SLICES-1:0]               cmp_pending;
  logic                                evict_valid;
  logic [ENTRY_W-1:0]                  evict_entry;

  // register bus
  logic [NUM_SLICES-1:0]       rb_sel;
  logic                        rb_write;
  logic [3:0]                  rb_addr;
  logic [31:0]                 rb_wdata;
  logic [NUM_SLICES-1:0]       rb_ack;
  logic [NUM_SLICES-1:0][31:0] rb_rdata;

  // configuration, timer and status
  logic [15:0] cfg_timeout;
  logic [1:0][15:0] slice_timeout;
  logic        timer_tick;
  logic [6:0]  status_free;
  logic [6:0]  status_held;
  logic        cnt_release;
  logic        cnt_order_break;
  logic        cnt_aged_out;
  logic        cnt_evict;

  // fragment lookup
  logic               fl_valid;
  logic [31:0]        fl_hash;
  logic [15:0]        fl_ident;
  logic [15:0]        fl_seq;
  logic               fl_entry_valid;
  logic [ENTRY_W-1:0] fl_entry;
  logic               fl_room;

  // descriptor and release port registers
  logic              seq_desc_valid;
  logic              seq_desc_ready;
  logic [DESC_W-1:0] seq_desc_data;
  logic              seq_rel_valid;
  logic              seq_rel_ready;
  logic [DESC_W-1:0] seq_rel_data;

  // APB crossing
  logic        xfer_req;
  logic        xfer_write;
  logic [9:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  // fragment ingress
  fre_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n[RESET_INGRESS]),
    .scan_en        (scan_en),
    .frag_tvalid    (frag_tvalid),
    .frag_tready    (frag_tready),
    .frag_tdata     (frag_tdata),
    .frag_tkeep     (frag_tkeep),
    .frag_tlast     (frag_tlast),
    .frag_tuser     (frag_tuser),
    .fl_valid       (fl_valid),
    .fl_hash        (fl_hash),
    .fl_ident       (fl_ident),
    .fl_seq         (fl_seq),
    .fl_entry_valid (fl_entry_valid),
    .fl_entry       (fl_entry),
    .fl_room        (fl_room),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_keep       (ing_keep),
    .ing_last       (ing_last),
    .ing_first      (ing_first),
    .ing_user       (ing_user),
    .ing_entry      (ing_entry),
    .ing_credit     (ing_credit)
  );

  // datagram egress
  logic                    drop_valid;
  logic [ENTRY_W-1:0]      drop_entry;
  logic [USER_DROPS_W-1:0] drop_count;

  fre_egress u_egress (
    .clk          (core_clk),
    .rst_n        (rst_n[RESET_EGRESS]),
    .scan_en      (scan_en),
    .eg_req       (eg_req),
    .eg_len       (eg_len),
    .eg_grant     (eg_grant),
    .eg_slot      (eg_slot),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_keep      (eg_keep),
    .eg_last      (eg_last),
    .eg_user      (eg_user),
    .cmp_pending  (cmp_pending),
    .drop_valid   (drop_valid),
    .drop_entry   (drop_entry),
    .drop_count   (drop_count),
    .dgram_tvalid (dgram_tvalid),
    .dgram_tready (dgram_tready),
    .dgram_tdata  (dgram_tdata),
    .dgram_tkeep  (dgram_tkeep),
    .dgram_tlast  (dgram_tlast),
    .dgram_tuser  (dgram_tuser)
  );

  // descriptor port register
  fre_skid #(
    .WIDTH (DESC_W)
  ) u_desc_port (
    .clk       (core_clk),
    .rst_n     (rst_n[RESET_PORTS]),
    .scan_en   (scan_en),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (seq_desc_valid),
    .out_ready (seq_desc_ready),
    .out_data  (seq_desc_data)
  );

  // release port register
  fre_skid #(
    .WIDTH (DESC_W)
  ) u_rel_port (
    .clk       (core_clk),
    .rst_n     (rst_n[RESET_PORTS]),
    .scan_en   (scan_en),
    .in_valid  (seq_rel_valid),
    .in_ready  (seq_rel_ready),
    .in_data   (seq_rel_data),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  (rel_data)
  );

  // REENTRY taken at the pins
  logic reentry_taken;

  assign reentry_taken = desc_valid && desc_ready && desc_data[DESC_KIND_BIT];

  // reentry sequencer
  fre_seq u_seq (
    .clk             (core_clk),
    .rst_n           (rst_n[RESET_SEQ]),
    .scan_en         (scan_en),
    .fl_valid        (fl_valid),
    .fl_hash         (fl_hash),
    .fl_ident        (fl_ident),
    .fl_seq          (fl_seq),
    .fl_entry_valid  (fl_entry_valid),
    .fl_entry        (fl_entry),
    .fl_room         (fl_room),
    .desc_valid      (seq_desc_valid),
    .desc_ready      (seq_desc_ready),
    .desc_data       (seq_desc_data),
    .rel_valid       (seq_rel_valid),
    .rel_ready       (seq_rel_ready),
    .rel_data        (seq_rel_data),
    .port_reentry    (reentry_taken),
    .port_entry      (desc_data[DESC_ENTRY_LSB +: ENTRY_W]),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready),
    .cmp_entry       (cmp_entry),
    .cmp_frags       (cmp_frags),
    .cmp_pkts        (cmp_pkts),
    .cmp_pending     (cmp_pending),
    .drop_valid      (drop_valid),
    .drop_entry      (drop_entry),
    .drop_count      (drop_count),
    .evict_valid     (evict_valid),
    .evict_entry     (evict_entry),
    .timer_tick      (timer_tick),
    .cfg_timeout     (cfg_timeout),
    .status_free     (status_free),
    .status_held     (status_held),
    .cnt_aged_out    (cnt_aged_out),
    .cnt_evict       (cnt_evict)
  );

  // APB slave
  fre_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error)
  );

  // count accepted fragments and descriptors
  logic descriptor_accept;

  assign descriptor_accept = desc_valid && desc_ready;

  // Count releases as they leave on rel_*, registered so that rel_ready reaches no counter
  // gate in its own cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n[RESET_REGS]) begin
      cnt_release     <= 1'b0;
      cnt_order_break <= 1'b0;
    end else begin
      cnt_release     <= rel_valid && rel_ready;
      cnt_order_break <= rel_valid && rel_ready && rel_data[DESC_FLAG_BIT];
    end
  end

  // registers, counters and timer
  fre_regs u_regs (
    .clk               (core_clk),
    .rst_n             (rst_n[RESET_REGS]),
    .apb_presetn       (apb_presetn),
    .scan_en           (scan_en),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .xfer_error        (xfer_error),
    .rb_sel            (rb_sel),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata),
    .cfg_timeout       (cfg_timeout),
    .slice_timeout     (slice_timeout),
    .timer_tick        (timer_tick),
    .status_free       (status_free),
    .status_held       (status_held),
    .fragment_accept   (fl_valid),
    .descriptor_accept (descriptor_accept),
    .cnt_release       (cnt_release),
    .cnt_order_break   (cnt_order_break),
    .cnt_aged_out      (cnt_aged_out),
    .cnt_evict         (cnt_evict)
  );

  // slice 0
  fre_slice u_slice_0 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .slice_id    (3'd0),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[0]),
    .ing_valid   (ing_valid[0]),
    .ing_data    (ing_data[0]),
    .ing_keep    (ing_keep[0]),
    .ing_last    (ing_last[0]),
    .ing_first   (ing_first[0]),
    .ing_user    (ing_user[0]),
    .ing_entry   (ing_entry[0]),
    .ing_credit  (ing_credit[0]),
    .eg_req      (eg_req[0]),
    .eg_len      (eg_len[0]),
    .eg_grant    (eg_grant[0]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[0]),
    .eg_data     (eg_data[0]),
    .eg_keep     (eg_keep[0]),
    .eg_last     (eg_last[0]),
    .eg_user     (eg_user[0]),
    .cmp_valid   (cmp_valid[0]),
    .cmp_ready   (cmp_ready[0]),
    .cmp_entry   (cmp_entry[0]),
    .cmp_frags   (cmp_frags[0]),
    .cmp_pkts    (cmp_pkts[0]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[0]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[0]),
    .rb_rdata    (rb_rdata[0])
  );

  // slice 1
  fre_slice u_slice_1 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .slice_id    (3'd1),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[0]),
    .ing_valid   (ing_valid[1]),
    .ing_data    (ing_data[0]),
    .ing_keep    (ing_keep[0]),
    .ing_last    (ing_last[0]),
    .ing_first   (ing_first[0]),
    .ing_user    (ing_user[0]),
    .ing_entry   (ing_entry[0]),
    .ing_credit  (ing_credit[1]),
    .eg_req      (eg_req[1]),
    .eg_len      (eg_len[1]),
    .eg_grant    (eg_grant[1]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[1]),
    .eg_data     (eg_data[1]),
    .eg_keep     (eg_keep[1]),
    .eg_last     (eg_last[1]),
    .eg_user     (eg_user[1]),
    .cmp_valid   (cmp_valid[1]),
    .cmp_ready   (cmp_ready[1]),
    .cmp_entry   (cmp_entry[1]),
    .cmp_frags   (cmp_frags[1]),
    .cmp_pkts    (cmp_pkts[1]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[1]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[1]),
    .rb_rdata    (rb_rdata[1])
  );

  // slice 2
  fre_slice u_slice_2 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .slice_id    (3'd2),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[0]),
    .ing_valid   (ing_valid[2]),
    .ing_data    (ing_data[0]),
    .ing_keep    (ing_keep[0]),
    .ing_last    (ing_last[0]),
    .ing_first   (ing_first[0]),
    .ing_user    (ing_user[0]),
    .ing_entry   (ing_entry[0]),
    .ing_credit  (ing_credit[2]),
    .eg_req      (eg_req[2]),
    .eg_len      (eg_len[2]),
    .eg_grant    (eg_grant[2]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[2]),
    .eg_data     (eg_data[2]),
    .eg_keep     (eg_keep[2]),
    .eg_last     (eg_last[2]),
    .eg_user     (eg_user[2]),
    .cmp_valid   (cmp_valid[2]),
    .cmp_ready   (cmp_ready[2]),
    .cmp_entry   (cmp_entry[2]),
    .cmp_frags   (cmp_frags[2]),
    .cmp_pkts    (cmp_pkts[2]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[2]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[2]),
    .rb_rdata    (rb_rdata[2])
  );

  // slice 3
  fre_slice u_slice_3 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .slice_id    (3'd3),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[0]),
    .ing_valid   (ing_valid[3]),
    .ing_data    (ing_data[0]),
    .ing_keep    (ing_keep[0]),
    .ing_last    (ing_last[0]),
    .ing_first   (ing_first[0]),
    .ing_user    (ing_user[0]),
    .ing_entry   (ing_entry[0]),
    .ing_credit  (ing_credit[3]),
    .eg_req      (eg_req[3]),
    .eg_len      (eg_len[3]),
    .eg_grant    (eg_grant[3]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[3]),
    .eg_data     (eg_data[3]),
    .eg_keep     (eg_keep[3]),
    .eg_last     (eg_last[3]),
    .eg_user     (eg_user[3]),
    .cmp_valid   (cmp_valid[3]),
    .cmp_ready   (cmp_ready[3]),
    .cmp_entry   (cmp_entry[3]),
    .cmp_frags   (cmp_frags[3]),
    .cmp_pkts    (cmp_pkts[3]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[3]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[3]),
    .rb_rdata    (rb_rdata[3])
  );

  // slice 4
  fre_slice u_slice_4 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .slice_id    (3'd4),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[1]),
    .ing_valid   (ing_valid[4]),
    .ing_data    (ing_data[1]),
    .ing_keep    (ing_keep[1]),
    .ing_last    (ing_last[1]),
    .ing_first   (ing_first[1]),
    .ing_user    (ing_user[1]),
    .ing_entry   (ing_entry[1]),
    .ing_credit  (ing_credit[4]),
    .eg_req      (eg_req[4]),
    .eg_len      (eg_len[4]),
    .eg_grant    (eg_grant[4]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[4]),
    .eg_data     (eg_data[4]),
    .eg_keep     (eg_keep[4]),
    .eg_last     (eg_last[4]),
    .eg_user     (eg_user[4]),
    .cmp_valid   (cmp_valid[4]),
    .cmp_ready   (cmp_ready[4]),
    .cmp_entry   (cmp_entry[4]),
    .cmp_frags   (cmp_frags[4]),
    .cmp_pkts    (cmp_pkts[4]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[4]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[4]),
    .rb_rdata    (rb_rdata[4])
  );

  // slice 5
  fre_slice u_slice_5 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .slice_id    (3'd5),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[1]),
    .ing_valid   (ing_valid[5]),
    .ing_data    (ing_data[1]),
    .ing_keep    (ing_keep[1]),
    .ing_last    (ing_last[1]),
    .ing_first   (ing_first[1]),
    .ing_user    (ing_user[1]),
    .ing_entry   (ing_entry[1]),
    .ing_credit  (ing_credit[5]),
    .eg_req      (eg_req[5]),
    .eg_len      (eg_len[5]),
    .eg_grant    (eg_grant[5]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[5]),
    .eg_data     (eg_data[5]),
    .eg_keep     (eg_keep[5]),
    .eg_last     (eg_last[5]),
    .eg_user     (eg_user[5]),
    .cmp_valid   (cmp_valid[5]),
    .cmp_ready   (cmp_ready[5]),
    .cmp_entry   (cmp_entry[5]),
    .cmp_frags   (cmp_frags[5]),
    .cmp_pkts    (cmp_pkts[5]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[5]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[5]),
    .rb_rdata    (rb_rdata[5])
  );

  // slice 6
  fre_slice u_slice_6 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .slice_id    (3'd6),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[1]),
    .ing_valid   (ing_valid[6]),
    .ing_data    (ing_data[1]),
    .ing_keep    (ing_keep[1]),
    .ing_last    (ing_last[1]),
    .ing_first   (ing_first[1]),
    .ing_user    (ing_user[1]),
    .ing_entry   (ing_entry[1]),
    .ing_credit  (ing_credit[6]),
    .eg_req      (eg_req[6]),
    .eg_len      (eg_len[6]),
    .eg_grant    (eg_grant[6]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[6]),
    .eg_data     (eg_data[6]),
    .eg_keep     (eg_keep[6]),
    .eg_last     (eg_last[6]),
    .eg_user     (eg_user[6]),
    .cmp_valid   (cmp_valid[6]),
    .cmp_ready   (cmp_ready[6]),
    .cmp_entry   (cmp_entry[6]),
    .cmp_frags   (cmp_frags[6]),
    .cmp_pkts    (cmp_pkts[6]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[6]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[6]),
    .rb_rdata    (rb_rdata[6])
  );

  // slice 7
  fre_slice u_slice_7 (
    .clk         (core_clk),
    .rst_n       (rst_n[RESET_SLICES]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[35:32]),
    .scan_out    (scan_out[35:32]),
    .slice_id    (3'd7),
    .timer_tick  (timer_tick),
    .cfg_timeout (slice_timeout[1]),
    .ing_valid   (ing_valid[7]),
    .ing_data    (ing_data[1]),
    .ing_keep    (ing_keep[1]),
    .ing_last    (ing_last[1]),
    .ing_first   (ing_first[1]),
    .ing_user    (ing_user[1]),
    .ing_entry   (ing_entry[1]),
    .ing_credit  (ing_credit[7]),
    .eg_req      (eg_req[7]),
    .eg_len      (eg_len[7]),
    .eg_grant    (eg_grant[7]),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid[7]),
    .eg_data     (eg_data[7]),
    .eg_keep     (eg_keep[7]),
    .eg_last     (eg_last[7]),
    .eg_user     (eg_user[7]),
    .cmp_valid   (cmp_valid[7]),
    .cmp_ready   (cmp_ready[7]),
    .cmp_entry   (cmp_entry[7]),
    .cmp_frags   (cmp_frags[7]),
    .cmp_pkts    (cmp_pkts[7]),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .rb_sel      (rb_sel[7]),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[7]),
    .rb_rdata    (rb_rdata[7])
  );

  // Top chains are stitched after synthesis, so their outputs are 0 here.
  assign scan_out[3:0] = '0;

endmodule
