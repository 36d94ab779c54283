// Pauillac-FRE top-level testbench
module pauillac_fre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fre_packet::*;
  import fre_ref_model::*;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_TIMEOUT      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h00C;
  localparam logic [11:0] ADDR_FRAGMENTS    = 12'h010;
  localparam logic [11:0] ADDR_DESCRIPTORS  = 12'h014;
  localparam logic [11:0] ADDR_RELEASED     = 12'h018;
  localparam logic [11:0] ADDR_ORDER_BREAKS = 12'h01C;
  localparam logic [11:0] ADDR_AGED_OUT     = 12'h020;
  localparam logic [11:0] ADDR_EVICTIONS    = 12'h024;
  localparam int          SLICE_ASSEMBLED   = 'h00;
  localparam int          SLICE_PIECES      = 'h04;
  localparam int          SLICE_BYPASSED    = 'h08;
  localparam int          SLICE_DROPPED     = 'h0C;
  localparam int          SLICE_EXPIRED     = 'h10;
  localparam int          SLICE_BIST_CTRL   = 'h14;
  localparam int          SLICE_BIST_STATUS = 'h18;
  localparam int          SLICE_CONTEXTS    = 'h1C;
  localparam logic [31:0] ID_VALUE          = 32'h4652_4501;
  localparam int          TIMEOUT_DEFAULT   = 'h100;

  // figures that the runs must reach
  localparam int          LATENCY_LIMIT     = 18;
  localparam real         RATE_LIMIT_GBPS   = 240.0;

  // design ports

  logic         core_clk     = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         apb_pclk     = 1'b0;
  logic         apb_presetn  = 1'b1;
  logic         frag_tvalid  = 1'b0;
  logic         frag_tready;
  logic [255:0] frag_tdata   = '0;
  logic [31:0]  frag_tkeep   = '0;
  logic         frag_tlast   = 1'b0;
  logic [63:0]  frag_tuser   = '0;
  logic         dgram_tvalid;
  logic         dgram_tready = 1'b0;
  logic [255:0] dgram_tdata;
  logic [31:0]  dgram_tkeep;
  logic         dgram_tlast;
  logic [63:0]  dgram_tuser;
  logic         desc_valid   = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data    = '0;
  logic         rel_valid;
  logic         rel_ready    = 1'b0;
  logic [63:0]  rel_data;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [35:0]  scan_in      = '0;
  logic [35:0]  scan_out;

  pauillac_fre dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .frag_tvalid  (frag_tvalid),
    .frag_tready  (frag_tready),
    .frag_tdata   (frag_tdata),
    .frag_tkeep   (frag_tkeep),
    .frag_tlast   (frag_tlast),
    .frag_tuser   (frag_tuser),
    .dgram_tvalid (dgram_tvalid),
    .dgram_tready (dgram_tready),
    .dgram_tdata  (dgram_tdata),
    .dgram_tkeep  (dgram_tkeep),
    .dgram_tlast  (dgram_tlast),
    .dgram_tuser  (dgram_tuser),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_data     (rel_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench state
  string        test_name       = "smoke";
  real          period_ns       = 1.0;
  longint       cycle           = 0;
  longint       watchdog_cycles = 100000;
  bit           failed          = 1'b0;
  bit           trace           = 1'b0;
  fre_random    rng             = null;
  fre_model     model           = null;
  logic [15:0]  next_seq        = 16'hFF00;
  int           log_start       = 0;

  // fragment driver
  fre_fragment  frag_queue[$];
  fre_fragment  frag_current        = null;
  int           frag_beat           = 0;
  int           frag_idle           = 0;
  bit           frag_idle_set       = 1'b0;
  int           frag_gap_percent    = 0;
  bit           frag_pause          = 1'b0;
  bit           frag_ready_watch    = 1'b0;
  longint       frag_beats_accepted = 0;
  int           opening[NUM_SLICES];
  int           entry_openers       = 0;
  logic         frag_valid_next     = 1'b0;
  logic [255:0] frag_data_next      = '0;
  logic [31:0]  frag_keep_next      = '0;
  logic         frag_last_next      = 1'b0;
  logic [63:0]  frag_user_next      = '0;

  // descriptor driver
  fre_desc      desc_order[$];
  fre_desc      release_log[$];
  fre_desc      desc_current        = null;
  int           desc_idle           = 0;
  int           desc_gap_percent    = 0;
  bit           desc_pause          = 1'b0;
  int           reentry_delay_max   = 0;
  string        withhold_prefixes[$];
  bit           accepted_labels[string];
  fre_fragment  send_on_return[string];
  logic         desc_valid_next     = 1'b0;
  logic [63:0]  desc_data_next      = '0;

  // output stalls
  // dgram_stall_period N > 0 takes dgram_tready low in every cycle whose
  // number is a multiple of N, on top of the random stalls.
  int           dgram_stall_period  = 0;
  int           dgram_stall_percent = 0;
  int           rel_stall_percent   = 0;
  bit           dgram_hold          = 1'b0;
  longint       dgram_refused       = 0;

  // dgram monitor
  byte unsigned dgram_bytes[$];
  logic [63:0]  dgram_user          = '0;
  int           dgram_beats         = 0;
  int           dgram_gaps          = 0;
  bit           dgram_open          = 1'b0;
  longint       dgram_valid_cycle   = -1;
  bit           dgram_stalled       = 1'b0;
  logic [255:0] stalled_tdata       = '0;
  logic [31:0]  stalled_tkeep       = '0;
  logic         stalled_tlast       = 1'b0;
  logic [63:0]  stalled_tuser       = '0;

  // packets seen, for figures
  typedef struct {
    longint first_valid;
    longint last;
    int     beats;
    int     entry;
    string  label;
  } packet_record_t;
  packet_record_t packet_log[$];

  // rel monitor
  bit           rel_stalled         = 1'b0;
  logic [63:0]  stalled_rel_data    = '0;

  // random traffic settings
  fre_flow      flows[$];
  fre_flow      plain_flows[$];
  int           traffic_size_min       = 8;
  int           traffic_size_max       = 512;
  int           traffic_unit_min       = 1;
  int           traffic_unit_max       = 16;
  int           traffic_out_of_order   = 30;
  int           traffic_plain_percent  = 30;
  int           traffic_fresh_percent  = 50;
  int           traffic_bypass_percent = 5;
  int           traffic_active         = 4;
  int           traffic_context_limit  = NUM_CONTEXTS - 1;
  int           traffic_entry_limit    = 40;
  int           traffic_held_limit     = 40;
  int           traffic_queue_limit    = 24;
  bit           traffic_stop           = 1'b0;
  int           traffic_count          = 0;

  // reset observation
  int           core_low_edges      = 0;
  int           core_high_edges     = 100;
  bit           core_checks_on      = 1'b0;
  bit           expect_first_access = 1'b0;
  bit           first_access_seen   = 1'b0;

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts at an odd phase, so its edges never meet the core's.
  initial begin
    #3.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // reporting

  function automatic void fail(string why);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s", why);
    $error("%s", why);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void check_model();
    if (model.errors.size() > 0)
      fail(model.errors[0]);
  endfunction

  // fragment driver

  function automatic int random_idle(int percent);
    int idle;
    idle = 0;
    while (idle < 24 && rng.chance(percent))
      idle++;
    return idle;
  endfunction

  // count openers for the throttles
  function automatic void fragment_finished(fre_fragment frag);
    if (frag.opens_slice >= 0 && opening[frag.opens_slice] > 0)
      opening[frag.opens_slice]--;
  endfunction

  function automatic void frag_handshake();
    fre_fragment frag;
    if (!(frag_tvalid && frag_tready))
      return;
    frag = frag_current;
    frag_beats_accepted++;
    if (frag_beat == 0) begin
      if (trace)
        $display("[%0d] trace: first beat of %s, seq %04x, flow %08x, ident %04x", cycle, frag.label,
                 frag.seq, frag.tuser[31:0], frag.ident());
      frag.first_cycle    = cycle;
      frag.first_accepted = 1'b1;
      model.first_beat(frag, cycle);
      model.fragment_arrived(frag, cycle);
      frag.decision = model.decision;
      if (trace)
        $display("[%0d] trace: %s %s", cycle, frag.label, model.decision);
      if (frag.opens_entry && entry_openers > 0)
        entry_openers--;
    end
    if (frag_beat == frag.beats() - 1) begin
      frag.last_cycle = cycle;
      fragment_finished(frag);
      frag_current = null;
      frag_beat    = 0;
    end else begin
      frag_beat++;
    end
    frag_idle_set = 1'b0;
  endfunction

  function automatic void frag_drive(bit allowed);
    int index;
    if (!allowed) begin
      frag_valid_next = 1'b0;
      return;
    end
    if (frag_tvalid && !frag_tready)
      return;
    frag_valid_next = 1'b0;
    if (frag_current == null) begin
      if (frag_pause || frag_queue.size() == 0 || frag_queue[0].not_before > cycle)
        return;
      frag_current  = frag_queue.pop_front();
      frag_beat     = 0;
      frag_idle_set = 1'b0;
    end
    if (!frag_idle_set) begin
      if (frag_beat < frag_current.idle_before.size())
        frag_idle = frag_current.idle_before[frag_beat];
      else
        frag_idle = random_idle(frag_gap_percent);
      frag_idle_set = 1'b1;
    end
    if (frag_idle > 0) begin
      frag_idle--;
      return;
    end

    // present the beat, junk in unkept lanes
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      index = BEAT_BYTES * frag_beat + lane;
      if (index < frag_current.bytes.size()) begin
        frag_data_next[8*lane +: 8] = frag_current.bytes[index];
        frag_keep_next[lane]        = 1'b1;
      end else begin
        frag_data_next[8*lane +: 8] = 8'(rng.next());
        frag_keep_next[lane]        = 1'b0;
      end
    end
    frag_last_next  = (frag_beat == frag_current.beats() - 1);
    frag_user_next  = (frag_beat == 0) ? frag_current.tuser : {rng.next(), rng.next()};
    frag_valid_next = 1'b1;
  endfunction

  // descriptor driver

  // A PLAIN waits for the first beat of every fragment numbered before it.
  function automatic bit plain_allowed(fre_desc desc);
    fre_fragment oldest;
    oldest = null;
    if (frag_current != null && !frag_current.first_accepted)
      oldest = frag_current;
    else if (frag_queue.size() > 0)
      oldest = frag_queue[0];
    return (oldest == null) || serial_lt(desc.seq, oldest.seq);
  endfunction

  function automatic void desc_handshake();
    if (!(desc_valid && desc_ready))
      return;
    if (trace)
      $display("[%0d] trace: accepted %s seq %04x flow %08x %s", cycle, desc_current.reentry ? "REENTRY" : "PLAIN",
               desc_current.seq, desc_current.hash, desc_current.label);
    model.desc_accepted(desc_current, cycle);
    if (desc_current.label.len() > 0)
      accepted_labels[desc_current.label] = 1'b1;
    desc_current = null;
  endfunction

  function automatic bit plain_due(fre_desc desc);
    if (desc_pause || desc.not_before > cycle)
      return 1'b0;
    if (desc.after == null)
      return 1'b1;
    return desc.after.first_accepted && cycle >= desc.after.first_cycle + desc.after_delay - 1;
  endfunction

  // Take descriptors in sequence order. A REENTRY may pass a PLAIN that rule 1
  // still holds back, and nothing else passes.
  function automatic int next_desc();
    bit passing;
    passing = 1'b0;
    foreach (desc_order[i]) begin
      if (desc_order[i].reentry) begin
        if (desc_order[i].withheld || desc_order[i].not_before > cycle)
          return -1;
        return i;
      end
      if (passing || !plain_allowed(desc_order[i])) begin
        passing = 1'b1;
        continue;
      end
      if (!plain_due(desc_order[i]))
        return -1;
      return i;
    end
    return -1;
  endfunction

  function automatic void desc_drive(bit allowed);
    int index;
    if (!allowed) begin
      desc_valid_next = 1'b0;
      return;
    end
    if (desc_valid && !desc_ready)
      return;
    desc_valid_next = 1'b0;
    if (desc_idle > 0) begin
      desc_idle--;
      return;
    end
    index = next_desc();
    if (index < 0)
      return;
    desc_current    = desc_order[index];
    desc_order.delete(index);
    desc_valid_next = 1'b1;
    desc_data_next  = desc_current.data;
    desc_idle       = random_idle(desc_gap_percent);
  endfunction

  // Bit 62 and the pass-through bits of every descriptor are random, because
  // the block must ignore bit 62 on input and pass the others through.
  function automatic void make_reentry(fre_expect item, logic [63:0] tuser);
    fre_desc     desc;
    logic [63:0] data;
    logic [31:0] bits;
    bits = rng.next();
    data = {1'b1, bits[0], bits[15:8], tuser[37:32], next_seq, tuser[31:0]};
    next_seq++;
    desc = new(data);
    desc.entry      = model.entry_by_id[item.entry_id];
    desc.label      = {"R(", item.label, ")"};
    desc.not_before = cycle + rng.range(0, reentry_delay_max);
    desc.withheld   = 1'b0;
    foreach (withhold_prefixes[i])
      if (item.label.len() >= withhold_prefixes[i].len()
          && item.label.substr(0, withhold_prefixes[i].len() - 1) == withhold_prefixes[i])
        desc.withheld = 1'b1;
    desc_order.push_back(desc);
  endfunction

  // output monitors

  function automatic bit keep_is_valid(logic [31:0] keep, logic last);
    if (!last)
      return keep == 32'hFFFF_FFFF;
    return (keep != 0) && ((keep & (keep + 32'h1)) == 0);
  endfunction

  function automatic void dgram_monitor();
    fre_expect item;
    packet_record_t record;
    if (dgram_stalled && (dgram_tvalid !== 1'b1 || dgram_tdata !== stalled_tdata || dgram_tkeep !== stalled_tkeep
                          || dgram_tlast !== stalled_tlast || dgram_tuser !== stalled_tuser))
      model.error($sformatf("cycle %0d: dgram_* changed while dgram_tready was low", cycle));
    dgram_stalled = (dgram_tvalid === 1'b1) && !dgram_tready;
    if (dgram_stalled)
      dgram_refused++;
    stalled_tdata = dgram_tdata;
    stalled_tkeep = dgram_tkeep;
    stalled_tlast = dgram_tlast;
    stalled_tuser = dgram_tuser;

    if (dgram_tvalid === 1'b1 && !dgram_open && dgram_valid_cycle < 0)
      dgram_valid_cycle = cycle;
    if (dgram_tvalid === 1'b1 && dgram_tready) begin
      if (!dgram_open) begin
        dgram_open  = 1'b1;
        dgram_user  = dgram_tuser;
        dgram_bytes = {};
        dgram_beats = 0;
        dgram_gaps  = 0;
      end else if (dgram_tuser !== dgram_user) begin
        model.error($sformatf("cycle %0d: dgram_tuser changed inside a packet", cycle));
      end
      if (!keep_is_valid(dgram_tkeep, dgram_tlast))
        model.error($sformatf("cycle %0d: dgram_tkeep %08x with tlast %0b", cycle, dgram_tkeep, dgram_tlast));
      for (int lane = 0; lane < BEAT_BYTES; lane++)
        if (dgram_tkeep[lane])
          dgram_bytes.push_back(dgram_tdata[8*lane +: 8]);
      dgram_beats++;
      if (dgram_tlast) begin
        item = model.packet_seen(dgram_bytes, dgram_user, dgram_beats, dgram_gaps, cycle);
        if (trace)
          $display("[%0d] trace: packet %s, outcome %0d, entry %0d, %0d beats, first valid %0d", cycle,
                   (item != null) ? item.what : "?", dgram_user[39:38], dgram_user[37:32], dgram_beats,
                   dgram_valid_cycle);
        record.first_valid = dgram_valid_cycle;
        record.last        = cycle;
        record.beats       = dgram_beats;
        record.entry       = dgram_user[37:32];
        record.label       = (item != null) ? item.label : "";
        packet_log.push_back(record);
        if (item != null)
          make_reentry(item, dgram_user);

        // send a fragment held for this packet
        if (item != null && send_on_return.exists(item.label)) begin
          send_fragment(send_on_return[item.label]);
          send_on_return.delete(item.label);
        end
        dgram_open        = 1'b0;
        dgram_valid_cycle = -1;
      end
    end else if (dgram_open && dgram_tvalid !== 1'b1) begin
      dgram_gaps++;
    end
  endfunction

  function automatic void rel_monitor();
    fre_desc desc;
    if (rel_stalled && (rel_valid !== 1'b1 || rel_data !== stalled_rel_data))
      model.error($sformatf("cycle %0d: rel_* changed while rel_ready was low", cycle));
    rel_stalled      = (rel_valid === 1'b1) && !rel_ready;
    stalled_rel_data = rel_data;
    if (rel_valid === 1'b1 && rel_ready) begin
      desc = model.desc_released(rel_data, cycle);
      if (trace && desc != null)
        $display("[%0d] trace: released %s seq %04x flow %08x %s%s", cycle, desc.reentry ? "REENTRY" : "PLAIN",
                 desc.seq, desc.hash, desc.label, desc.flagged ? " flagged" : "");
      if (desc != null)
        release_log.push_back(desc);
    end
  endfunction

  // core reset

  function automatic void abandon_core_traffic();
    frag_current  = null;
    frag_queue.delete();
    frag_beat     = 0;
    frag_idle_set = 1'b0;
    desc_order.delete();
    desc_current  = null;
    desc_idle     = 0;
    dgram_open    = 1'b0;
    dgram_valid_cycle = -1;
    dgram_stalled = 1'b0;
    rel_stalled   = 1'b0;
    foreach (opening[s])
      opening[s] = 0;
    entry_openers = 0;
    send_on_return.delete();
    model.reset();
  endfunction

  function automatic void reset_monitor();
    if (core_rst_n !== 1'b1) begin
      if (core_low_edges == 0)
        abandon_core_traffic();
      core_low_edges++;
      core_high_edges = 0;
      if (core_checks_on
          && (frag_tready !== 1'b0 || desc_ready !== 1'b0 || dgram_tvalid !== 1'b0 || rel_valid !== 1'b0))
        model.error($sformatf("cycle %0d: edge %0d of core reset, frag_tready %b desc_ready %b dgram_tvalid %b rel_valid %b",
                              cycle, core_low_edges, frag_tready, desc_ready, dgram_tvalid, rel_valid));
      return;
    end
    core_low_edges = 0;
    if (core_high_edges < 100)
      core_high_edges++;
    if (!core_checks_on)
      return;
    if (trace && core_high_edges <= 6)
      $display("[%0d] trace: edge %0d after core reset release, frag %b/%b desc %b/%b dgram_tvalid %b rel_valid %b",
               cycle, core_high_edges, frag_tvalid, frag_tready, desc_valid, desc_ready, dgram_tvalid, rel_valid);

    // check quiet ports after the release
    if (core_high_edges <= 3
        && (frag_tready !== 1'b0 || desc_ready !== 1'b0 || dgram_tvalid !== 1'b0 || rel_valid !== 1'b0))
      model.error($sformatf("cycle %0d: edge %0d after core reset release, frag_tready %b desc_ready %b dgram_tvalid %b rel_valid %b",
                            cycle, core_high_edges, frag_tready, desc_ready, dgram_tvalid, rel_valid));

    // check the first transfers
    if (core_high_edges == 4 && expect_first_access) begin
      if (!(frag_tvalid && frag_tready))
        model.error($sformatf("cycle %0d: first beat after core reset not accepted four cycles after the release", cycle));
      if (!(desc_valid && desc_ready))
        model.error($sformatf("cycle %0d: first descriptor after core reset not accepted four cycles after the release", cycle));
      first_access_seen   = 1'b1;
      expect_first_access = 1'b0;
    end
  endfunction

  // core clock process

  always @(posedge core_clk) begin
    bit drive_allowed;
    cycle++;
    reset_monitor();
    drive_allowed = (core_rst_n === 1'b1) && (core_high_edges >= 3);
    if (core_rst_n === 1'b1) begin
      if (frag_ready_watch && frag_tvalid && frag_tready !== 1'b1)
        model.error($sformatf("cycle %0d: frag_tready low inside a datagram with credits to spare", cycle));
      // A REENTRY counts into its entry ahead of a first beat taken in the same cycle.
      desc_handshake();
      frag_handshake();
      dgram_monitor();
      rel_monitor();
      model.advance(cycle);
    end
    if (scan_out !== '0)
      model.error($sformatf("cycle %0d: scan_out %09x in functional mode", cycle, scan_out));
    check_model();
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog at cycle %0d: %s", cycle, model.pending_summary()));

    desc_drive(drive_allowed);
    frag_drive(drive_allowed);
    frag_tvalid  <= frag_valid_next;
    frag_tdata   <= frag_data_next;
    frag_tkeep   <= frag_keep_next;
    frag_tlast   <= frag_last_next;
    frag_tuser   <= frag_user_next;
    desc_valid   <= desc_valid_next;
    desc_data    <= desc_data_next;
    dgram_tready <= !dgram_hold && !rng.chance(dgram_stall_percent)
                    && !(dgram_stall_period > 0 && cycle % dgram_stall_period == 0);
    rel_ready    <= !rng.chance(rel_stall_percent);
  end

  // check the APB response in reset
  int apb_low_edges = 0;

  always @(posedge apb_pclk) begin
    if (apb_presetn !== 1'b1) begin
      apb_low_edges++;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        model.error($sformatf("cycle %0d: edge %0d of APB reset, apb_pready %b apb_pslverr %b",
                              cycle, apb_low_edges, apb_pready, apb_pslverr));
    end else begin
      apb_low_edges = 0;
    end
  end

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge apb_pclk);
    if (apb_presetn !== 1'b1) begin
      aborted = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waited++;
        if (waited > 200)
          fail($sformatf("APB access to %03x never completed", addr));
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, '0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("APB read of %03x: pslverr %0b, cut %0b", addr, error, aborted));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, addr, data, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("APB write of %03x: pslverr %0b, cut %0b", addr, error, aborted));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s reads %08x, expected %08x (mask %08x)", name, data, want, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input string name);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(write, addr, 32'hDEAD_BEEF, data, error, aborted);
    if (!error)
      fail($sformatf("%s: access to %03x completed without pslverr", name, addr));
    if (!write && data !== 32'h0)
      fail($sformatf("%s: read of %03x with pslverr returned %08x", name, addr, data));
  endtask

  function automatic logic [11:0] slice_addr(int slice, int offset);
    return 12'h100 + 12'(slice * 'h40) + 12'(offset);
  endfunction

  // With rel_ready never low, a descriptor with nothing to wait for leaves within this many cycles.
  localparam int PROMPT_CYCLES = 16;

  function automatic void set_rel_stalls(int percent);
    rel_stall_percent  = percent;
    model.prompt_limit = (percent == 0) ? PROMPT_CYCLES : 0;
  endfunction

  task automatic set_timeout(int ticks);
    model.begin_timeout(ticks);
    apb_write(ADDR_TIMEOUT, ticks);
    model.set_timeout(ticks);
  endtask

  // stimulus helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void send_fragment(fre_fragment frag);
    frag.seq        = next_seq;
    frag.tuser[47:32] = next_seq;
    next_seq++;
    frag_queue.push_back(frag);
  endfunction

  function automatic fre_desc send_plain(logic [31:0] hash, string label = "");
    fre_desc     desc;
    logic [31:0] bits;
    bits = rng.next();
    desc = new({1'b0, bits[0], bits[15:8], bits[21:16], next_seq, hash});
    desc.label = label;
    next_seq++;
    desc_order.push_back(desc);
    return desc;
  endfunction

  // cut a datagram in offset order
  function automatic void cut(fre_datagram datagram, int sizes[$], ref fre_fragment list[$]);
    int offset;
    list   = {};
    offset = 0;
    foreach (sizes[i]) begin
      fre_fragment frag;
      frag = datagram.fragment(offset, sizes[i], (i != sizes.size() - 1), rng);
      frag.label = $sformatf("%s/%0d", datagram.label, i);
      list.push_back(frag);
      offset += sizes[i];
    end
  endfunction

  // draw fragment sizes
  function automatic void random_sizes(int length, int unit_min, int unit_max, ref int sizes[$]);
    int left;
    int size;
    sizes = {};
    left  = length;
    while (left > 0) begin
      size = 8 * rng.range(unit_min, unit_max);
      if (size >= left)
        size = left;
      sizes.push_back(size);
      left -= size;
    end
  endfunction

  // reorder, never past two holes
  function automatic void shuffle_fragments(ref fre_fragment list[$], input int order);
    fre_fragment result[$];
    case (order)
      1: begin
        for (int i = list.size() - 1; i >= 0; i--)
          result.push_back(list[i]);
      end
      2: begin
        result.push_back(list[list.size() - 1]);
        for (int i = 0; i < list.size() - 1; i++)
          result.push_back(list[i]);
      end
      3: begin
        int i;
        i = 0;
        while (i < list.size()) begin
          if (i + 1 < list.size() && rng.chance(50)) begin
            result.push_back(list[i + 1]);
            result.push_back(list[i]);
            i += 2;
          end else begin
            result.push_back(list[i]);
            i++;
          end
        end
      end
      default: result = list;
    endcase
    list = result;
  endfunction

  // mark an opening fragment
  function automatic void mark_opener(fre_fragment frag, int slice, bit needs_context);
    frag.opens_entry = 1'b1;
    entry_openers++;
    if (needs_context) begin
      frag.opens_slice = slice;
      opening[slice]++;
    end
  endfunction

  function automatic fre_datagram datagram_in_slice(fre_flow flow, int length, int slice, string label);
    fre_datagram datagram;
    for (int attempt = 0; attempt < 256; attempt++) begin
      datagram = new(flow, length, rng);
      if (datagram.slice == slice)
        break;
    end
    if (datagram.slice != slice)
      fail($sformatf("no identification of the flow maps to slice %0d", slice));
    datagram.label = label;
    return datagram;
  endfunction

  function automatic fre_datagram make_datagram(fre_flow flow, int length, string label);
    fre_datagram datagram;
    datagram = new(flow, length, rng);
    datagram.label = label;
    return datagram;
  endfunction

  function automatic void send_all(fre_fragment list[$]);
    foreach (list[i])
      send_fragment(list[i]);
  endfunction

  // fragment with IP options
  function automatic fre_fragment options_fragment(fre_flow flow, int size, string label);
    fre_datagram datagram;
    fre_fragment frag;
    datagram = make_datagram(flow, size, label);
    frag = datagram.fragment(0, size, 1'b1, rng, 6);
    frag.label = label;
    return frag;
  endfunction

  // One-beat fragment with IP options of a given flow hash and identification,
  // steered to a slice through its tunnel identifier
  function automatic fre_fragment spread_fragment(fre_flow flow, logic [15:0] ident, int slice, string label,
                                                  int size = 8);
    fre_flow     twin;
    fre_datagram datagram;
    fre_fragment frag;
    twin = new(rng);
    twin.source      = flow.source;
    twin.destination = flow.destination;
    twin.protocol    = flow.protocol;
    twin.hash        = flow.hash;
    for (int attempt = 0; attempt < 256; attempt++) begin
      twin.tunnel = rng.next();
      if (slice_of(twin.key(ident)) == slice)
        break;
    end
    twin.next_ident = ident;
    datagram = make_datagram(twin, size, label);
    frag = datagram.fragment(0, size, 1'b1, rng, 6);
    frag.label = label;
    return frag;
  endfunction

  task automatic wait_first_beat(fre_fragment frag, int limit);
    int waited;
    waited = 0;
    while (!frag.first_accepted) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("first beat of %s not accepted within %0d cycles", frag.label, limit));
    end
  endtask

  function automatic bit returned(string label);
    foreach (packet_log[i])
      if (packet_log[i].label == label)
        return 1'b1;
    return 1'b0;
  endfunction

  // cycle of the last beat of a returned packet, -1 if none
  function automatic longint return_cycle(string label);
    foreach (packet_log[i])
      if (packet_log[i].label == label)
        return packet_log[i].last;
    return -1;
  endfunction

  // entry number that a returned packet carried in dgram_tuser, -1 if none
  function automatic int returned_entry(string label);
    foreach (packet_log[i])
      if (packet_log[i].label == label)
        return packet_log[i].entry;
    return -1;
  endfunction

  function automatic fre_desc find_release(string label);
    foreach (release_log[i])
      if (release_log[i].label == label)
        return release_log[i];
    return null;
  endfunction

  task automatic wait_release(string label, int limit);
    int waited;
    waited = 0;
    while (find_release(label) == null) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s not released within %0d cycles", label, limit));
    end
  endtask

  task automatic wait_accepted_reentry(string label, int limit);
    int waited;
    bit pending;
    waited = 0;
    forever begin
      pending = (desc_current != null && desc_current.label == label);
      foreach (desc_order[i])
        if (desc_order[i].label == label)
          pending = 1'b1;
      if (!pending && accepted_labels.exists(label))
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s not accepted within %0d cycles", label, limit));
    end
  endtask

  // A wanted label that ends in "*" matches any label with that start.
  function automatic bit label_matches(string seen, string want);
    int length;
    length = want.len();
    if (length == 0 || want.getc(length - 1) != "*")
      return seen == want;
    if (seen.len() < length - 1)
      return 1'b0;
    return length == 1 || seen.substr(0, length - 2) == want.substr(0, length - 2);
  endfunction

  // compare the release order of a flow
  function automatic void check_flow_order(logic [31:0] hash, string want[$], string name,
                                           int from, bit skip_flagged = 1'b0);
    string seen[$];
    for (int i = from; i < release_log.size(); i++)
      if (release_log[i].hash == hash && !(skip_flagged && release_log[i].flagged))
        seen.push_back(release_log[i].label);
    if (seen.size() != want.size()) begin
      fail($sformatf("%s: %0d releases of the flow, expected %0d", name, seen.size(), want.size()));
      return;
    end
    foreach (want[i])
      if (!label_matches(seen[i], want[i])) begin
        fail($sformatf("%s: release %0d of the flow is %s, expected %s", name, i, seen[i], want[i]));
        return;
      end
  endfunction

  // let withheld REENTRY descriptors go from a given cycle
  function automatic void release_withheld(string label = "", longint at = -1);
    foreach (desc_order[i])
      if (desc_order[i].withheld && (label.len() == 0 || desc_order[i].label == label)) begin
        desc_order[i].withheld   = 1'b0;
        desc_order[i].not_before = (at < 0) ? cycle : at;
      end
  endfunction

  // random traffic

  function automatic void make_flows(int count, int plain_count);
    flows.delete();
    plain_flows.delete();
    for (int i = 0; i < count; i++) begin
      fre_flow flow;
      flow = new(rng);
      flows.push_back(flow);
    end
    for (int i = 0; i < plain_count; i++) begin
      fre_flow flow;
      flow = new(rng);
      plain_flows.push_back(flow);
    end
  endfunction

  function automatic bit room_for_entry();
    return model.possible_entries(cycle) + entry_openers < traffic_entry_limit;
  endfunction

  function automatic bit room_in_slice(int slice);
    return model.busy_contexts(slice, cycle) + opening[slice] < traffic_context_limit;
  endfunction

  function automatic void random_plain();
    fre_flow flow;
    if (flows.size() > 0 && !rng.chance(traffic_fresh_percent)
        && model.held_now() + desc_order.size() < traffic_held_limit)
      flow = flows[rng.range(0, flows.size() - 1)];
    else
      flow = plain_flows[rng.range(0, plain_flows.size() - 1)];
    void'(send_plain(flow.hash, $sformatf("P%0d", traffic_count)));
  endfunction

  // start a datagram where a context is free
  function automatic fre_datagram start_datagram(int index);
    fre_datagram datagram;
    fre_flow     flow;
    int          length;
    for (int attempt = 0; attempt < 16; attempt++) begin
      flow   = flows[rng.range(0, flows.size() - 1)];
      length = rng.range(traffic_size_min, traffic_size_max);
      datagram = make_datagram(flow, length, $sformatf("D%0d", index));
      if (room_in_slice(datagram.slice))
        return datagram;
    end
    return null;
  endfunction

  task automatic run_traffic(int datagrams, longint until_cycle);
    fre_fragment active[$][$];
    fre_fragment list[$];
    fre_fragment frag;
    fre_datagram datagram;
    int          sizes[$];
    int          started;
    int          pick;
    traffic_stop = 1'b0;
    started = 0;
    forever begin
      if (traffic_stop || failed)
        break;
      if (started >= datagrams && active.size() == 0)
        break;
      if (until_cycle > 0 && cycle >= until_cycle && active.size() == 0)
        break;
      if (frag_queue.size() >= traffic_queue_limit) begin
        @(posedge core_clk);
        continue;
      end

      // open new datagrams
      while (active.size() < traffic_active && started < datagrams
             && !(until_cycle > 0 && cycle >= until_cycle) && room_for_entry()) begin
        datagram = start_datagram(traffic_count);
        if (datagram == null)
          break;
        traffic_count++;
        started++;
        random_sizes(datagram.length, traffic_unit_min, traffic_unit_max, sizes);
        cut(datagram, sizes, list);
        if (rng.chance(traffic_out_of_order))
          shuffle_fragments(list, rng.range(1, 3));
        mark_opener(list[0], datagram.slice, 1'b1);
        active.push_back(list);
      end
      if (active.size() == 0) begin
        @(posedge core_clk);
        continue;
      end

      // send a fragment of an open datagram
      pick = rng.range(0, active.size() - 1);
      frag = active[pick].pop_front();
      send_fragment(frag);
      if (active[pick].size() == 0)
        active.delete(pick);
      if (rng.chance(traffic_plain_percent))
        random_plain();
      if (rng.chance(traffic_bypass_percent) && room_for_entry()) begin
        fre_fragment extra;
        extra = options_fragment(flows[rng.range(0, flows.size() - 1)], rng.range(1, 90),
                                 $sformatf("O%0d", traffic_count));
        mark_opener(extra, 0, 1'b0);
        send_fragment(extra);
        traffic_count++;
      end
    end
  endtask

  // end of run

  // With settle clear, unassembled contexts may still wait for their timers.
  function automatic bit traffic_drained(bit settle);
    return frag_queue.size() == 0 && frag_current == null && desc_order.size() == 0 && desc_current == null
           && model.expected_count == 0 && model.outstanding.size() == 0 && model.live_entries() == 0
           && model.collecting_contexts() == 0 && (!settle || model.contexts_settled(cycle)) && !dgram_open;
  endfunction

  task automatic wait_quiet(longint limit, bit settle = 1'b1);
    longint start;
    start = cycle;
    while (!traffic_drained(settle)) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("traffic did not drain in %0d cycles: %s", limit, model.pending_summary()));
    end
    wait_cycles(ENTRY_SLACK + 8);
  endtask

  task automatic expect_count(logic [11:0] addr, fre_count count, string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (!count.holds(data))
      fail($sformatf("%s reads %0d, expected %s", name, data, count.text()));
  endtask

  task automatic check_registers();
    logic [31:0] data;
    note("counters and status over APB");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_read(ADDR_STATUS, data);
    if (data[6:0] != NUM_ENTRIES || data[14:8] != 0)
      fail($sformatf("STATUS reads %0d free entries and %0d held descriptors after the run",
                     data[6:0], data[14:8]));
    expect_count(ADDR_FRAGMENTS,    model.fragments,    "FRAGMENTS");
    expect_count(ADDR_DESCRIPTORS,  model.descriptors,  "DESCRIPTORS");
    expect_count(ADDR_RELEASED,     model.released,     "RELEASED");
    expect_count(ADDR_ORDER_BREAKS, model.order_breaks, "ORDER_BREAKS");
    expect_count(ADDR_AGED_OUT,     model.aged_out,     "AGED_OUT");
    expect_count(ADDR_EVICTIONS,    model.evictions,    "EVICTIONS");
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_count(slice_addr(s, SLICE_ASSEMBLED), model.assembled[s], $sformatf("slice %0d ASSEMBLED", s));
      expect_count(slice_addr(s, SLICE_PIECES),    model.pieces[s],    $sformatf("slice %0d PIECES", s));
      expect_count(slice_addr(s, SLICE_BYPASSED),  model.bypassed[s],  $sformatf("slice %0d BYPASSED", s));
      expect_count(slice_addr(s, SLICE_DROPPED),   model.dropped[s],   $sformatf("slice %0d DROPPED", s));
      expect_count(slice_addr(s, SLICE_EXPIRED),   model.expired[s],   $sformatf("slice %0d EXPIRED", s));
      apb_expect(slice_addr(s, SLICE_CONTEXTS), 32'h0, 32'hF, $sformatf("slice %0d CONTEXTS", s));
      apb_expect(slice_addr(s, SLICE_BIST_STATUS), 32'h0, 32'hFF01, $sformatf("slice %0d BIST_STATUS", s));
    end
  endtask

  task automatic finish_run();
    note("draining");
    wait_quiet(20000);
    check_registers();
    check_model();
    if (failed)
      return;
    note($sformatf("%0d fragments in, %0d packets out, %0d descriptors released",
                   model.fragments.low, model.packets_seen, model.released.low));
    $display("BENCH PASS");
    $finish;
  endtask

  // resets

  // The outputs are judged from the fall of each reset on, because until then
  // a gate-level start leaves every flop, the synchronizers' too, at random.
  task automatic check_power_up();
    note("handshake outputs from the power-on reset to the first edges");
    fork
      while (cycle == 0) begin
        if (frag_tready !== 1'b0 || desc_ready !== 1'b0 || dgram_tvalid !== 1'b0 || rel_valid !== 1'b0)
          model.error($sformatf("%0.3f ns: before the first core_clk edge, frag_tready %b desc_ready %b dgram_tvalid %b rel_valid %b",
                                $realtime, frag_tready, desc_ready, dgram_tvalid, rel_valid));
        #0.01;
      end
      while (apb_low_edges == 0) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          model.error($sformatf("%0.3f ns: before the first apb_pclk edge, apb_pready %b apb_pslverr %b",
                                $realtime, apb_pready, apb_pslverr));
        #0.01;
      end
    join
  endtask

  task automatic power_on_reset();
    #0.2;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    core_checks_on = 1'b1;
    fork
      begin
        #0.001;
        check_power_up();
      end
    join_none
    repeat (24) @(posedge core_clk);
    #(0.37 * period_ns);
    core_rst_n = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge core_clk);
    @(posedge apb_pclk);
  endtask

  // Fail a reset test that meets no datagram in reassembly, since it would not test a reset in mid-traffic.
  function automatic void require_traffic(string what);
    int queued;
    queued = frag_queue.size() + int'(frag_current != null);
    note($sformatf("%s with %0d fragments queued, %0d packets expected and %0d entries live",
                   what, queued, model.expected_count, model.live_entries()));
    if (model.live_entries() == 0 && model.expected_count == 0)
      fail($sformatf("%s meets no traffic", what));
  endfunction

  // pulse the core reset between edges
  task automatic core_reset(int length);
    @(posedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(0.45 * period_ns);
    core_rst_n = 1'b1;
  endtask

  // Times after a clock edge at which the reset trials drop a reset
  localparam int RESET_OFFSETS_PS[5] = '{60, 155, 250, 345, 440};

  // Drop the core reset while a beat and a descriptor are being taken and a
  // packet and a release wait at their ports.
  task automatic core_reset_on_busy_ports(int offset_ps);
    fre_fragment list[$];
    fre_fragment bypassed;
    fre_datagram datagram;
    string       name;
    int          rel_stalls;
    int          dgram_stalls;
    int          waited;
    name         = $sformatf("core reset %0d ps after an edge", offset_ps);
    rel_stalls   = rel_stall_percent;
    dgram_stalls = dgram_stall_percent;

    // hold a packet on dgram_* and a release on rel_*
    dgram_hold = 1'b1;
    set_rel_stalls(100);
    bypassed = bypass_fragment(flows[0], flows[0].next_ident, $sformatf("RB%0d", offset_ps));
    send_fragment(bypassed);
    void'(send_plain(plain_flows[0].hash, $sformatf("RP%0d", offset_ps)));

    // stream a stored fragment and PLAINs that its entry holds
    datagram = make_datagram(flows[1], 2000, $sformatf("RD%0d", offset_ps));
    cut(datagram, '{1480, 520}, list);
    send_fragment(list[0]);
    for (int i = 0; i < 48; i++)
      void'(send_plain(flows[1].hash, $sformatf("RH%0d.%0d", offset_ps, i)));

    // wait until all four handshake outputs are 1
    waited = 0;
    forever begin
      @(posedge core_clk);
      #0.05;
      if (frag_tvalid && frag_tready && desc_valid && desc_ready && dgram_tvalid === 1'b1 && rel_valid === 1'b1)
        break;
      waited++;
      if (waited > 200)
        fail($sformatf("%s: the ports never were busy together", name));
    end

    note(name);
    #((offset_ps - 50) / 1000.0);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #(0.45 * period_ns);
    core_rst_n = 1'b1;
    model.set_timeout(TIMEOUT_DEFAULT);
    dgram_hold          = 1'b0;
    dgram_stall_percent = dgram_stalls;
    set_rel_stalls(rel_stalls);
    wait_cycles(8);
  endtask

  task automatic core_reset_trials();
    note("core resets with every handshake output at 1");
    foreach (RESET_OFFSETS_PS[i])
      core_reset_on_busy_ports(RESET_OFFSETS_PS[i]);
  endtask

  // Drop the APB reset in the cycle in which an access completes, so that
  // apb_pready is 1 when it falls. Every second access is to an unmapped
  // address, so that apb_pslverr is 1 too.
  task automatic apb_reset_on_response(int offset_ps, bit unmapped);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    note($sformatf("APB reset %0d ps after the edge that raises apb_pready, apb_pslverr %0b", offset_ps, unmapped));
    fork
      apb_access(1'b0, unmapped ? 12'h028 : ADDR_ID, '0, data, error, aborted);
      begin
        @(posedge apb_pready);
        #(offset_ps / 1000.0);
        apb_presetn = 1'b0;
        repeat (3) @(posedge apb_pclk);
        #(4.1);
        apb_presetn = 1'b1;
      end
    join
    if (!aborted)
      fail($sformatf("APB access completed at the edge after the APB reset fell %0d ps after an edge", offset_ps));
  endtask

  task automatic apb_reset_trials();
    note("APB resets with apb_pready at 1");
    foreach (RESET_OFFSETS_PS[i])
      apb_reset_on_response(RESET_OFFSETS_PS[i], i % 2 == 0);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the APB reset trials");
  endtask

  // smoke

  task automatic test_smoke();
    fre_fragment list[$];
    fre_datagram datagram;
    make_flows(3, 2);
    note("identification and scratch registers");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_TIMEOUT, TIMEOUT_DEFAULT, 32'hFFFF, "TIMEOUT after reset");
    apb_write(ADDR_SCRATCH, 32'h5A5A_0F0F);
    apb_expect(ADDR_SCRATCH, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "SCRATCH");

    note("unmapped addresses and writes to read-only registers");
    apb_expect_error(1'b0, 12'h028, "read above the top registers");
    apb_expect_error(1'b0, 12'h0FC, "read below the slice pages");
    apb_expect_error(1'b0, slice_addr(2, 'h20), "read past the slice registers");
    apb_expect_error(1'b0, 12'h300, "read past the last slice");
    apb_expect_error(1'b1, 12'hFFC, "write to an unmapped address");
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_FRAGMENTS, 32'h1234);
    apb_write(slice_addr(5, SLICE_ASSEMBLED), 32'h55);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(ADDR_FRAGMENTS, 32'h0, 32'hFFFF_FFFF, "FRAGMENTS after a write");
    apb_expect(slice_addr(5, SLICE_ASSEMBLED), 32'h0, 32'hFFFF_FFFF, "ASSEMBLED after a write");
    apb_write(ADDR_TIMEOUT, 32'hFFFF_0123);
    apb_expect(ADDR_TIMEOUT, 32'h0123, 32'hFFFF, "TIMEOUT");
    set_timeout(TIMEOUT_DEFAULT);

    note("two fragments in order, then a PLAIN of the flow");
    frag_ready_watch = 1'b1;
    datagram = make_datagram(flows[0], 100, "D1");
    cut(datagram, '{48, 52}, list);
    send_all(list);
    void'(send_plain(flows[0].hash, "P1"));

    note("three fragments in reverse order");
    datagram = make_datagram(flows[1], 200, "D2");
    cut(datagram, '{64, 64, 72}, list);
    shuffle_fragments(list, 1);
    send_all(list);

    note("an unfragmented datagram and a PLAIN of another flow");
    datagram = make_datagram(flows[1], 40, "D3");
    cut(datagram, '{40}, list);
    send_all(list);
    void'(send_plain(plain_flows[0].hash, "P2"));
    wait_quiet(4000);
    frag_ready_watch = 1'b0;

    note("a short burst of random datagrams");
    traffic_size_max = 300;
    run_traffic(12, 0);
  endtask

  // order

  // one-beat fragment with IP options, so bypassed, of a flow and identification
  function automatic fre_fragment bypass_fragment(fre_flow flow, logic [15:0] ident, string label);
    fre_datagram datagram;
    fre_fragment frag;
    logic [15:0] saved;
    saved = flow.next_ident;
    flow.next_ident = ident;
    datagram = make_datagram(flow, 8, label);
    flow.next_ident = saved;
    frag = datagram.fragment(0, 8, 1'b1, rng, 6);
    frag.label = label;
    return frag;
  endfunction

  // PLAIN accepted a given number of cycles after the first beat of a fragment
  function automatic fre_desc plain_after(logic [31:0] hash, string label, fre_fragment frag, int delay);
    fre_desc desc;
    desc = send_plain(hash, label);
    desc.after       = frag;
    desc.after_delay = delay;
    return desc;
  endfunction

  task automatic wait_returned(string label, int limit);
    int waited;
    waited = 0;
    while (!returned(label)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s not returned within %0d cycles", label, limit));
    end
  endtask

  function automatic longint release_cycle(fre_desc desc);
    return (desc == null) ? 64'sh7FFF_FFFF_FFFF : desc.release_cycle;
  endfunction

  function automatic void expect_unflagged(string labels[$], string name);
    foreach (labels[i]) begin
      fre_desc desc;
      desc = find_release(labels[i]);
      if (desc == null)
        fail($sformatf("%s: %s was not released", name, labels[i]));
      else if (desc.flagged)
        fail($sformatf("%s: %s was released with bit 62 set", name, labels[i]));
    end
  endfunction

  // D1 pending, P2, then D3 returns as a piece and a bypass
  task automatic order_p1();
    fre_fragment first[$];
    fre_fragment piece;
    fre_fragment overlap;
    fre_datagram datagram;
    fre_flow     flow;
    note("P1 REENTRY of a later datagram waits behind a held PLAIN (DR-3)");
    log_start = release_log.size();
    flow = new(rng);
    datagram = make_datagram(flow, 64, "D1");
    cut(datagram, '{32, 32}, first);
    send_fragment(first[0]);
    void'(plain_after(flow.hash, "P2", first[0], 1));
    datagram = make_datagram(flow, 48, "D3");
    piece = datagram.fragment(0, 32, 1'b1, rng);
    piece.label = "D3/a";
    overlap = datagram.fragment(16, 32, 1'b1, rng);
    overlap.label = "D3/b";
    send_fragment(piece);
    send_fragment(overlap);
    wait_accepted_reentry("R(D3/a)", 400);
    wait_accepted_reentry("R(D3/b)", 400);
    wait_cycles(40);
    if (find_release("P2") != null || find_release("R(D3/a)") != null || find_release("R(D3/b)") != null)
      fail("P1: P2 or a REENTRY of D3 left while D1 was pending");
    send_fragment(first[1]);
    wait_quiet(4000, 1'b0);
    check_flow_order(flow.hash, '{"R(D1/0)", "P2", "R(D3/*", "R(D3/*"}, "P1", log_start);
  endtask

  // REENTRY held behind an older entry leaves as soon as that entry frees
  task automatic order_p6();
    fre_fragment list[$];
    fre_fragment later;
    fre_datagram datagram;
    fre_flow     flow;
    fre_desc     older;
    fre_desc     held;
    note("P6 held REENTRY leaves once its entry becomes the oldest");
    log_start = release_log.size();
    flow = new(rng);
    datagram = make_datagram(flow, 80, "P6d");
    cut(datagram, '{40, 40}, list);
    send_fragment(list[0]);
    later = bypass_fragment(flow, flow.next_ident, "P6b");
    send_fragment(later);
    wait_accepted_reentry("R(P6b)", 400);
    wait_cycles(20);
    send_fragment(list[1]);
    wait_release("R(P6b)", 400);
    older = find_release("R(P6d/0)");
    held  = find_release("R(P6b)");
    if (older == null)
      fail("P6: REENTRY of the held entry left before the older entry's");
    else if (release_cycle(held) - release_cycle(older) > 16)
      fail($sformatf("P6: held REENTRY left %0d cycles after the older entry's", release_cycle(held) - release_cycle(older)));
    wait_quiet(4000, 1'b0);
    check_flow_order(flow.hash, '{"R(P6d/0)", "R(P6b)"}, "P6", log_start);
  endtask

  // Entry of one fragment, made with a duplicate of a stored fragment that
  // carries another flow hash. Its entry is not its context's, so the slice
  // returns it, and its REENTRY completes the entry.
  task automatic order_p2_p8();
    fre_fragment held[$];
    fre_fragment copy;
    fre_fragment later;
    fre_datagram datagram;
    fre_flow     owner;
    fre_flow     flow;
    fre_desc     first;
    fre_desc     second;
    string       name;
    longint      at;
    owner = new(rng);
    flow  = new(rng);
    datagram = make_datagram(owner, 64, "K");
    cut(datagram, '{32, 32}, held);
    send_fragment(held[0]);
    wait_first_beat(held[0], 200);

    // A copy of K's stored fragment with another flow hash opens an entry of
    // its own, and the slice returns it, because the copy's entry is not its
    // context's. The walk starts a few cycles after the copy's REENTRY, at a
    // time that only the design knows, so the second PLAIN is swept across it.
    note("P2 PLAINs behind an entry completed by a returned copy's REENTRY, swept over 8 cycles");
    for (int k = 1; k <= 8; k++) begin
      log_start = release_log.size();
      name = $sformatf("P2 %0d", k);
      copy = held[0].duplicate();
      copy.tuser[31:0] = flow.hash;
      copy.label = {name, " copy"};
      withhold_prefixes = '{copy.label};
      send_fragment(copy);
      void'(plain_after(flow.hash, {name, " a"}, copy, 1));
      wait_returned(copy.label, 400);
      withhold_prefixes = {};
      at = cycle + 4;
      release_withheld({"R(", copy.label, ")"}, at);
      second = send_plain(flow.hash, {name, " b"});
      second.not_before = at + k - 1;
      wait_release({name, " b"}, 400);
      check_flow_order(flow.hash, '{{"R(", copy.label, ")"}, {name, " a"}, {name, " b"}}, name, log_start);
      expect_unflagged('{{"R(", copy.label, ")"}, {name, " a"}, {name, " b"}}, name);
      wait_cycles(COMPLETE_WINDOW + 8);
    end

    // Either outcome is correct, depending on whether the first beat came
    // before the REENTRY. The model settles it from the release order.
    note("P8 first beat of the flow around the REENTRY that completes its entry, swept over 14 cycles");
    for (int k = 1; k <= 14; k++) begin
      log_start = release_log.size();
      name = $sformatf("P8 %0d", k);
      copy = held[0].duplicate();
      copy.tuser[31:0] = flow.hash;
      copy.label = {name, " copy"};
      withhold_prefixes = '{copy.label};
      send_fragment(copy);
      first = plain_after(flow.hash, {name, " a"}, copy, 1);
      wait_returned(copy.label, 400);
      withhold_prefixes = {};
      at = cycle + 8;
      release_withheld({"R(", copy.label, ")"}, at);
      later = bypass_fragment(flow, datagram.ident, {name, " late"});
      later.not_before = at - 4 + k;
      send_fragment(later);
      second = plain_after(flow.hash, {name, " b"}, later, 1);
      wait_release({name, " b"}, 600);
      expect_unflagged('{{"R(", copy.label, ")"}, {name, " a"}, {name, " b"}, {"R(", name, " late)"}}, name);
      check_flow_order(flow.hash, '{{"R(", copy.label, ")"}, "*", "*", {name, " b"}}, name, log_start);
      wait_cycles(COMPLETE_WINDOW + 8);
    end
    send_fragment(held[1]);
    wait_quiet(4000, 1'b0);
  endtask

  // PLAIN numbered before an accepted fragment, accepted around its opening
  task automatic order_p3();
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    fre_desc     plain;
    string       name;
    note("P3 PLAIN numbered before a fragment, accepted around the opening of its entry, swept over 6 cycles");
    flow = new(rng);
    for (int k = -1; k <= 4; k++) begin
      log_start = release_log.size();
      name = $sformatf("P3 %0d", k);
      plain = send_plain(flow.hash, {name, " p"});
      datagram = make_datagram(flow, 40, name);
      cut(datagram, '{40}, list);
      list[0].not_before = cycle + 2;
      plain.not_before   = cycle + 2 + k;
      send_fragment(list[0]);
      wait_release({"R(", name, "/0)"}, 400);
      check_flow_order(flow.hash, '{{name, " p"}, {"R(", name, "/0)"}}, name, log_start);
      expect_unflagged('{{name, " p"}}, name);
    end
    wait_quiet(4000, 1'b0);
  endtask

  // first beat accepted while its slice has no credit
  task automatic order_credit_wait();
    fre_fragment frag;
    fre_fragment list[$];
    fre_fragment pending[$];
    fre_fragment firsts[$];
    fre_datagram datagrams[$];
    fre_datagram datagram;
    fre_flow     flow;
    int          slice;
    int          drawn;
    bit          stalled;
    int          waited;
    note("P4 PLAIN in the cycle after a first beat that waits for a slice credit");
    flow    = flows[3];
    slice   = rng.range(0, NUM_SLICES - 1);
    drawn   = slice;

    // Move on to a slice with every context free. A context that an earlier
    // case left unassembled stays busy until its timer expires, so the sixth
    // datagram would be bypassed and its second fragment would then need a
    // context while the five completed ones free.
    for (int step = 0; step < NUM_SLICES && model.busy_contexts(slice, cycle) > 0; step++)
      slice = (slice + 1) % NUM_SLICES;
    if (model.busy_contexts(slice, cycle) > 0)
      fail("P4: no slice has every context free");
    else if (slice != drawn)
      note($sformatf("slice %0d has busy contexts, slice %0d is used", drawn, slice));

    stalled = 1'b0;
    dgram_hold = 1'b1;
    for (int i = 0; i < 44 && !stalled; i++) begin
      datagram = datagram_in_slice(flow, 64, slice, $sformatf("C%0d", i));
      cut(datagram, '{8, 56}, list);
      datagrams.push_back(datagram);
      pending.push_back(list[1]);
      frag = list[0];
      firsts.push_back(frag);
      send_fragment(frag);
      void'(plain_after(flow.hash, $sformatf("CP%0d", i), frag, 1));
      waited = 0;
      while (!frag.first_accepted && waited < 64) begin
        @(posedge core_clk);
        waited++;
      end
      stalled = !frag.first_accepted;
    end
    if (!stalled)
      fail("slice never ran out of credits with 44 fragments waiting on a held dgram_tready");
    note($sformatf("slice %0d stalled after %0d fragments", slice, datagrams.size() - 1));
    wait_cycles(20);
    dgram_hold = 1'b0;

    // Check that the model stored every first fragment in this slice before
    // any second fragment goes out. A bypassed one would leave its second
    // fragment needing a context while the five completed ones free.
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (i >= firsts.size())
        fail($sformatf("P4: only %0d first fragments were sent to slice %0d, %0d are needed",
                       firsts.size(), slice, NUM_CONTEXTS));
      else if (!firsts[i].first_accepted)
        fail($sformatf("P4: first fragment %s was not accepted before the second fragments", firsts[i].label));
      else if (firsts[i].stored_slice != slice)
        fail($sformatf("P4: first fragment %s was not stored in a context of slice %0d, the model decided \"%s\"",
                       firsts[i].label, slice, firsts[i].decision));
    end
    if (!failed)
      note($sformatf("first fragments C0/0 to C%0d/0 hold contexts of slice %0d", NUM_CONTEXTS - 1, slice));

    // complete the datagrams that hold a context
    for (int i = 0; i < NUM_CONTEXTS && i < pending.size(); i++)
      send_fragment(pending[i]);
    wait_quiet(8000, 1'b0);
  endtask

  // Second REENTRY of an entry arrives as the entry becomes the oldest. The
  // entry holds a bypassed fragment and a stored one, and the stored one
  // returns as a piece when an overlapping fragment ends the reassembly.
  task automatic order_p5();
    fre_fragment list[$];
    fre_fragment bypassed;
    fre_fragment stored;
    fre_fragment overlap;
    fre_datagram older;
    fre_datagram younger;
    fre_flow     flow;
    string       name;
    note("P5 second REENTRY of an entry arrives as the entry becomes the oldest, swept over 8 cycles");
    flow = new(rng);
    for (int k = 1; k <= 8; k++) begin
      log_start = release_log.size();
      name  = $sformatf("P5 %0d", k);
      older = make_datagram(flow, 64, {name, " d"});
      cut(older, '{32, 32}, list);
      younger  = make_datagram(flow, 64, {name, " y"});
      bypassed = bypass_fragment(flow, younger.ident, {name, " b"});
      stored   = younger.fragment(0, 32, 1'b1, rng);
      stored.label  = {name, " y/x"};
      overlap  = younger.fragment(16, 32, 1'b1, rng);
      overlap.label = {name, " y/z"};
      send_fragment(list[0]);
      send_fragment(bypassed);
      send_fragment(stored);
      wait_accepted_reentry({"R(", name, " b)"}, 400);
      withhold_prefixes = '{{name, " d"}, {name, " y"}};
      send_fragment(list[1]);
      wait_returned({name, " d/0"}, 400);
      send_fragment(overlap);
      wait_returned({name, " y/x"}, 400);
      wait_returned({name, " y/z"}, 400);
      withhold_prefixes = {};
      wait_cycles(2);
      release_withheld({"R(", name, " d/0)"}, cycle + 2);
      release_withheld({"R(", name, " y/x)"}, cycle + 2 + k);
      release_withheld({"R(", name, " y/z)"}, cycle + 2 + k);
      wait_quiet(4000, 1'b0);
      check_flow_order(flow.hash, '{{"R(", name, " d/0)"}, {"R(", name, " b)"}, {"R(", name, " y/*"},
                                    {"R(", name, " y/*"}}, name, log_start);
    end
  endtask

  // A REENTRY waits for a PLAIN numbered before its datagram, however late
  task automatic order_p7();
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    fre_desc     plain;
    fre_desc     reentry;
    note("P7 the bench presents a late PLAIN before the REENTRY of a later datagram");
    log_start = release_log.size();
    flow  = new(rng);
    plain = send_plain(flow.hash, "P7p");
    plain.not_before = cycle + 80;
    datagram = make_datagram(flow, 40, "P7d");
    cut(datagram, '{40}, list);
    send_fragment(list[0]);
    wait_returned("P7d/0", 400);
    if (accepted_labels.exists("P7p"))
      fail("P7: the late PLAIN was accepted before the datagram returned");
    wait_release("R(P7d/0)", 400);
    reentry = find_release("R(P7d/0)");
    if (reentry.accept_cycle <= plain.accept_cycle)
      fail("P7: the bench presented the REENTRY ahead of a PLAIN numbered before it");
    check_flow_order(flow.hash, '{"P7p", "R(P7d/0)"}, "P7", log_start);
    expect_unflagged('{"P7p", "R(P7d/0)"}, "P7");
  endtask

  // PLAIN in the cycle after the first beat of a new datagram
  task automatic order_q5();
    fre_fragment list[$];
    fre_fragment younger;
    fre_datagram datagram;
    fre_flow     flow;
    string       name;
    note("Q5 PLAIN right behind the first beat of a new datagram joins its entry, swept over 4 cycles");
    flow = new(rng);
    for (int k = 1; k <= 4; k++) begin
      log_start = release_log.size();
      name = $sformatf("Q5 %0d", k);
      datagram = make_datagram(flow, 64, {name, " d"});
      cut(datagram, '{32, 32}, list);
      send_fragment(list[0]);
      younger = bypass_fragment(flow, flow.next_ident, {name, " b"});
      flow.next_ident++;
      send_fragment(younger);
      void'(plain_after(flow.hash, {name, " p"}, younger, k));
      wait_accepted_reentry({"R(", name, " b)"}, 400);
      wait_cycles(20);
      if (find_release({name, " p"}) != null)
        fail({name, ": PLAIN left while its datagram was pending"});
      send_fragment(list[1]);
      wait_quiet(4000, 1'b0);
      check_flow_order(flow.hash, '{{"R(", name, " d/0)"}, {"R(", name, " b)"}, {name, " p"}}, name, log_start);
    end
  endtask

  // PLAIN appended while the walk reads the last held PLAIN
  task automatic order_q7();
    fre_fragment frag;
    fre_flow     flow;
    fre_desc     last;
    string       name;
    note("Q7 PLAIN appended while the walk reads the last held PLAIN, swept over 8 cycles");
    flow = new(rng);
    for (int k = 1; k <= 8; k++) begin
      log_start = release_log.size();
      name = $sformatf("Q7 %0d", k);
      frag = bypass_fragment(flow, flow.next_ident, name);
      flow.next_ident++;
      withhold_prefixes = '{name};
      send_fragment(frag);
      void'(plain_after(flow.hash, {name, " a"}, frag, 1));
      wait_returned(name, 400);
      wait_accepted_reentry({name, " a"}, 100);
      withhold_prefixes = {};
      last = send_plain(flow.hash, {name, " b"});
      wait_cycles(2);
      release_withheld({"R(", name, ")"}, cycle + 2);
      last.not_before = cycle + 2 + k;
      wait_release({name, " b"}, 400);
      check_flow_order(flow.hash, '{{"R(", name, ")"}, {name, " a"}, {name, " b"}}, name, log_start);
      expect_unflagged('{{"R(", name, ")"}, {name, " a"}, {name, " b"}}, name);
    end
  endtask

  // First beat of a datagram around the REENTRY that completes its entry
  task automatic order_q8();
    fre_fragment first;
    fre_fragment later;
    fre_flow     flow;
    logic [15:0] ident;
    string       name;
    int          counted;
    fre_desc     plain;
    fre_desc     reentry;
    note("Q8 first beat of a datagram around the REENTRY that completes its entry, swept over 7 cycles");
    flow    = new(rng);
    counted = 0;
    for (int k = -2; k <= 4; k++) begin
      log_start = release_log.size();
      name  = $sformatf("Q8 %0d", k);
      ident = flow.next_ident;
      flow.next_ident++;
      first = bypass_fragment(flow, ident, {name, " a"});
      later = bypass_fragment(flow, ident, {name, " b"});
      later.not_before = cycle + 100000;
      withhold_prefixes = '{{name, " a"}};
      send_fragment(first);
      void'(plain_after(flow.hash, {name, " p"}, first, 1));
      send_fragment(later);
      wait_returned({name, " a"}, 400);
      wait_accepted_reentry({name, " p"}, 100);
      withhold_prefixes = {};
      wait_cycles(2);
      release_withheld({"R(", name, " a)"}, cycle + 2);
      later.not_before = cycle + 2 + k;
      wait_quiet(4000, 1'b0);
      expect_unflagged('{{"R(", name, " a)"}, {name, " p"}, {"R(", name, " b)"}}, name);
      plain   = find_release({name, " p"});
      reentry = find_release({"R(", name, " b)"});
      if (release_cycle(reentry) < release_cycle(plain))
        counted++;
    end
    note($sformatf("Q8: the later first beat was counted into the completing entry in %0d of 7 cases", counted));
  endtask

  // PLAINs during a list drain
  task automatic order_drain_tail();
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    string       want[$];
    note("DR-4 PLAINs join the tail of a draining entry");
    log_start = release_log.size();
    flow = flows[1];
    datagram = make_datagram(flow, 96, "D4");
    cut(datagram, '{48, 48}, list);
    send_fragment(list[0]);
    wait_first_beat(list[0], 200);
    want.push_back("R(D4/0)");
    for (int i = 0; i < 12; i++) begin
      void'(send_plain(flow.hash, $sformatf("Q%0d", i)));
      want.push_back($sformatf("Q%0d", i));
    end
    wait_cycles(30);
    send_fragment(list[1]);
    wait_accepted_reentry("R(D4/0)", 400);
    for (int i = 12; i < 24; i++) begin
      void'(send_plain(flow.hash, $sformatf("Q%0d", i)));
      want.push_back($sformatf("Q%0d", i));
    end
    wait_quiet(4000, 1'b0);
    check_flow_order(flow.hash, want, "DR-4", log_start);
  endtask

  // full hold memory
  task automatic order_hold_full();
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    logic [31:0] status;
    string       want[$];
    note("hold memory full, descriptors past 64 leave at once with bit 62");
    log_start = release_log.size();
    flow = flows[5];
    datagram = make_datagram(flow, 64, "D8");
    cut(datagram, '{32, 32}, list);
    send_fragment(list[0]);
    wait_first_beat(list[0], 200);
    want.push_back("R(D8/0)");
    for (int i = 0; i < HOLD_DEPTH + 4; i++) begin
      void'(send_plain(flow.hash, $sformatf("H%0d", i)));
      if (i < HOLD_DEPTH)
        want.push_back($sformatf("H%0d", i));
    end
    wait_cycles(200);
    apb_read(ADDR_STATUS, status);
    if (status[14:8] != HOLD_DEPTH)
      fail($sformatf("STATUS shows %0d held descriptors, expected %0d", status[14:8], HOLD_DEPTH));
    for (int i = HOLD_DEPTH; i < HOLD_DEPTH + 4; i++) begin
      fre_desc desc;
      desc = find_release($sformatf("H%0d", i));
      if (desc == null || !desc.flagged)
        fail($sformatf("H%0d was not released at once with bit 62 set", i));
    end
    for (int i = 0; i < HOLD_DEPTH; i++)
      if (find_release($sformatf("H%0d", i)) != null)
        fail($sformatf("H%0d left while its entry was pending", i));
    send_fragment(list[1]);
    wait_quiet(4000, 1'b0);
    check_flow_order(flow.hash, want, "hold memory full", log_start, 1'b1);
  endtask

  // full pending table
  task automatic order_table_full();
    fre_fragment frag;
    fre_fragment fillers[$];
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    logic [31:0] status;
    int          accepted;
    note("DR-8 fill the pending table behind an incomplete datagram, then a 65th datagram");
    log_start = release_log.size();
    datagram = make_datagram(flows[7], 96, "DOLD");
    cut(datagram, '{64, 32}, list);
    send_fragment(list[0]);
    wait_first_beat(list[0], 200);
    withhold_prefixes = '{"F"};
    for (int i = 0; i < NUM_ENTRIES + 2; i++) begin
      frag = options_fragment(flows[i % 6], 8 + 8 * (i % 3), $sformatf("F%0d", i));
      fillers.push_back(frag);
      send_fragment(frag);
    end
    flow = flows[6];
    datagram = make_datagram(flow, 40, "D65");
    cut(datagram, '{40}, list);
    send_all(list);
    void'(send_plain(flow.hash, "P65"));
    wait_cycles(400);
    accepted = 0;
    foreach (fillers[i])
      if (fillers[i].first_accepted)
        accepted++;
    note($sformatf("%0d first beats accepted with every REENTRY held back", accepted));
    if (accepted < NUM_ENTRIES - 3 || accepted > NUM_ENTRIES)
      fail($sformatf("DR-8: %0d first beats accepted with no entry freed, expected %0d to %0d",
                     accepted, NUM_ENTRIES - 3, NUM_ENTRIES));
    if (list[0].first_accepted)
      fail("DR-8: the 65th datagram was accepted with the table full");
    // The REENTRY of the expired datagram is numbered behind the held ones,
    // so its entry stays live as well.
    if (!accepted_labels.exists("R(DOLD/0)"))
      accepted++;
    apb_read(ADDR_STATUS, status);
    if (status[6:0] != NUM_ENTRIES - accepted)
      fail($sformatf("STATUS shows %0d free entries, expected %0d", status[6:0], NUM_ENTRIES - accepted));
    if (!returned("DOLD/0"))
      fail("the oldest incomplete datagram was not expired early while the table was nearly full");
    apb_read(ADDR_EVICTIONS, status);
    if (status == 0)
      fail("EVICTIONS is 0 after an early expiry");
    withhold_prefixes = {};
    release_withheld();
    wait_quiet(8000, 1'b0);
    check_flow_order(flow.hash, '{"R(D65/0)", "P65"}, "DR-8", log_start);
  endtask

  task automatic test_order();
    make_flows(8, 4);
    reentry_delay_max = 0;

    // Unassembled contexts stay allocated until their timers expire, so the
    // run uses a short TIMEOUT that still outlasts every case.
    set_timeout(16);
    order_p1();
    order_p6();
    order_p2_p8();
    order_p3();
    order_credit_wait();
    order_p5();
    order_p7();
    order_q5();
    order_q7();
    order_q8();
    order_drain_tail();
    order_hold_full();
    order_table_full();

    note("random ordering traffic with stalls");
    reentry_delay_max   = 30;
    set_rel_stalls(30);
    dgram_stall_percent = 20;
    frag_gap_percent    = 10;
    desc_gap_percent    = 10;
    traffic_plain_percent   = 60;
    traffic_fresh_percent   = 20;
    traffic_size_max        = 256;
    traffic_unit_max        = 6;
    traffic_out_of_order    = 50;
    traffic_active          = 6;
    make_flows(4, 2);
    run_traffic(60, 0);
  endtask

  // errors

  task automatic test_errors();
    fre_fragment list[$];
    fre_fragment second[$];
    fre_fragment frag;
    fre_fragment bad;
    fre_datagram datagram;
    fre_datagram datagrams[$];
    int          slice;
    make_flows(6, 2);
    set_timeout(4);
    frag_gap_percent    = 15;
    dgram_stall_percent = 10;
    set_rel_stalls(10);

    note("no free context: one datagram more than a slice has contexts");
    slice = rng.range(0, NUM_SLICES - 1);
    for (int i = 0; i < NUM_CONTEXTS + 1; i++) begin
      datagram = datagram_in_slice(flows[i % 3], 96 + i, slice, $sformatf("N%0d", i));
      datagrams.push_back(datagram);
      cut(datagram, '{64, 32 + i}, list);
      send_fragment(list[0]);
      second.push_back(list[1]);
    end
    send_fragment(second[NUM_CONTEXTS]);
    wait_cycles(100);
    for (int i = 0; i < NUM_CONTEXTS; i++)
      send_fragment(second[i]);
    wait_quiet(4000);

    // Contexts opened within one tick expire together, so each slice queues
    // about 20 pieces at once. The contexts take turns at five layouts, given
    // as first unit and units of each fragment in the order sent (0 units
    // marks the last fragment, which has no MF). They return four and five
    // pieces, one-unit ranges before one-unit holes, holes that end on even
    // units, and holes whose slots are not in address order.
    note("every context of every slice times out holding three to five pieces");
    set_timeout(2);
    for (int half = 0; half < 2; half++) begin
      for (int s = 4 * half; s < 4 * half + 4; s++)
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          int firsts[$];
          int units[$];
          int sizes[$];
          int length;
          case (c % 5)
            0: begin
              firsts = '{2, 6, 10};
              units  = '{2, 2, 0};
            end
            1: begin
              firsts = '{0, 2, 4, 6, 8};
              units  = '{1, 1, 1, 1, 0};
            end
            2: begin
              firsts = '{0, 3, 6, 9};
              units  = '{1, 1, 1, 0};
            end
            3: begin
              firsts = '{20, 16, 0, 23};
              units  = '{1, 1, 16, 1};
            end
            default: begin
              firsts = '{20, 16, 23};
              units  = '{1, 1, 1};
            end
          endcase
          length = 0;
          foreach (firsts[i]) begin
            sizes.push_back((units[i] == 0) ? 16 + (c ^ 2) : 8 * units[i]);
            if (8 * firsts[i] + sizes[i] > length)
              length = 8 * firsts[i] + sizes[i];
          end
          datagram = datagram_in_slice(flows[c % 6], length, s, $sformatf("X%0d.%0d", s, c));
          foreach (firsts[i]) begin
            frag = datagram.fragment(8 * firsts[i], sizes[i], units[i] != 0, rng);
            frag.label = $sformatf("X%0d.%0d/%0d", s, c, i);
            send_fragment(frag);
          end
        end
      wait_quiet(3000);
    end
    set_timeout(4);

    note("duplicate fragment");
    datagram = make_datagram(flows[0], 192, "E1");
    cut(datagram, '{64, 64, 64}, list);
    send_fragment(list[0]);
    send_fragment(list[0].duplicate());
    send_fragment(list[1]);
    send_fragment(list[2]);

    note("DR-7: duplicate one cycle behind the completing fragment");
    frag_gap_percent = 0;
    datagram = make_datagram(flows[1], 36, "E2");
    cut(datagram, '{24, 12}, list);
    send_fragment(list[0]);
    send_fragment(list[1]);
    send_fragment(list[1].duplicate());
    void'(send_plain(flows[1].hash, "E2P"));
    wait_quiet(4000);
    frag_gap_percent = 15;

    note("partial overlap, then a later fragment of the unassembled datagram");
    datagram = make_datagram(flows[2], 128, "E3");
    send_fragment(datagram.fragment(0, 64, 1'b1, rng));
    bad = datagram.fragment(32, 64, 1'b1, rng);
    bad.label = "E3/overlap";
    send_fragment(bad);
    frag = datagram.fragment(96, 32, 1'b0, rng);
    frag.label = "E3/late";
    send_fragment(frag);

    note("datagram over 2 KB");
    datagram = make_datagram(flows[3], 2100, "E4");
    cut(datagram, '{1600, 500}, list);
    send_all(list);

    note("fifth hole");
    datagram = make_datagram(flows[4], 256, "E5");
    for (int i = 0; i < 4; i++) begin
      frag = datagram.fragment(16 + 32 * i, 16, 1'b1, rng);
      frag.label = $sformatf("E5/%0d", i);
      send_fragment(frag);
    end

    note("second end and an end passed");
    datagram = make_datagram(flows[5], 160, "E6");
    send_fragment(datagram.fragment(0, 64, 1'b1, rng));
    send_fragment(datagram.fragment(128, 32, 1'b0, rng));
    frag = datagram.fragment(64, 36, 1'b0, rng);
    frag.label = "E6/end";
    send_fragment(frag);
    datagram = make_datagram(flows[0], 128, "E7");
    send_fragment(datagram.fragment(64, 32, 1'b0, rng));
    frag = datagram.fragment(96, 32, 1'b1, rng);
    frag.label = "E7/past";
    send_fragment(frag);

    note("MF with a partial unit and with no payload leave the context alone");
    datagram = make_datagram(flows[1], 120, "E8");
    cut(datagram, '{64, 56}, list);
    send_fragment(list[0]);
    bad = datagram.fragment(64, 12, 1'b1, rng);
    bad.label = "E8/partial";
    send_fragment(bad);
    bad = datagram.fragment(64, 0, 1'b1, rng);
    bad.label = "E8/empty";
    send_fragment(bad);
    bad = datagram.fragment(64, 0, 1'b0, rng);
    bad.label = "E8/empty last";
    send_fragment(bad);

    // bytes past the total length are ignored
    repeat (8)
      list[1].bytes.push_back(8'(rng.next()));
    send_fragment(list[1]);

    note("last fragment in a hole before received data, and a first fragment past 2 KB");
    datagram = make_datagram(flows[2], 128, "E14");
    frag = datagram.fragment(64, 32, 1'b1, rng);
    frag.label = "E14/stored";
    send_fragment(frag);
    bad = datagram.fragment(0, 32, 1'b0, rng);
    bad.label = "E14/early end";
    send_fragment(bad);
    datagram = make_datagram(flows[3], 2100, "E15");
    bad = datagram.fragment(2040, 16, 1'b1, rng);
    bad.label = "E15/past";
    send_fragment(bad);
    frag = datagram.fragment(0, 32, 1'b1, rng);
    frag.label = "E15/later";
    send_fragment(frag);

    note("IP options and another version pass unchanged, with frag_tvalid gaps (DR-6)");
    frag = options_fragment(flows[2], 300, "E9");
    frag.idle_before = '{0, 0, 0, 3, 0, 2, 0, 5, 1, 0};
    send_fragment(frag);
    datagram = make_datagram(flows[3], 200, "E10");
    frag = datagram.fragment(0, 200, 1'b0, rng, 5, 6);
    frag.label = "E10";
    frag.idle_before = '{0, 4, 0, 0, 7, 0, 1};
    send_fragment(frag);

    note("bypassed fragment of 132 beats");
    frag = options_fragment(flows[4], 4200, "E18");
    send_fragment(frag);

    note("timeout of an incomplete datagram");
    datagram = make_datagram(flows[4], 96, "E11");
    cut(datagram, '{48, 48}, list);
    send_fragment(list[0]);

    note("random traffic with gaps while the timers run");
    traffic_size_max = 400;
    traffic_bypass_percent = 10;
    run_traffic(20, 0);
    wait_quiet(6000);

    note("TIMEOUT 0 acts as 1");
    set_timeout(0);
    datagram = make_datagram(flows[0], 96, "E12");
    cut(datagram, '{48, 48}, list);
    send_fragment(list[0]);
    wait_quiet(2000);

    // Back-to-back fragments keep the slice input full, so one of them
    // follows the expiry through the pipeline and meets the freed context.
    // The stream stays shorter than twice TIMEOUT, so its pending entry never ages out.
    note("fragments past 2 KB stream through the expiry of their unassembled context");
    set_timeout(2);
    frag_gap_percent = 0;
    datagram = make_datagram(flows[1], 2100, "E16");
    frag = datagram.fragment(2048, 8, 1'b1, rng);
    frag.label = "E16/open";
    send_fragment(frag);
    wait_first_beat(frag, 200);
    wait_cycles(150);
    for (int i = 0; i < 140; i++) begin
      frag = datagram.fragment(2048, 8, 1'b1, rng);
      frag.label = $sformatf("E16/%0d", i);
      send_fragment(frag);
    end
    wait_quiet(3000);
    frag_gap_percent = 15;

    // The pieces wait behind a held dgram_tready, so the timer runs out while
    // the unassembled context still has pieces to send.
    note("timer expiry of an unassembled context that is still returning pieces");
    dgram_hold = 1'b1;
    datagram = make_datagram(flows[3], 2048, "E17");
    for (int i = 0; i < 3; i++) begin
      frag = datagram.fragment(800 * i, 400, 1'b1, rng);
      frag.label = $sformatf("E17/%0d", i);
      send_fragment(frag);
    end
    bad = datagram.fragment(392, 16, 1'b1, rng);
    bad.label = "E17/overlap";
    send_fragment(bad);
    wait_first_beat(bad, 400);
    wait_cycles(650);
    dgram_hold = 1'b0;
    wait_quiet(3000);

    note("entry aged out after twice TIMEOUT, with PLAINs held and a late REENTRY");
    set_timeout(4);
    log_start = release_log.size();
    withhold_prefixes = '{"AGE"};
    frag = options_fragment(flows[5], 16, "AGE");
    send_fragment(frag);
    for (int i = 0; i < 3; i++)
      void'(plain_after(flows[5].hash, $sformatf("AP%0d", i), frag, 1 + i));
    wait_returned("AGE", 400);
    for (int i = 0; i < 3; i++)
      wait_release($sformatf("AP%0d", i), 4 * TICK_CYCLES * 4);
    begin
      longint age;
      age = release_cycle(find_release("AP0")) - frag.first_cycle;
      note($sformatf("entry aged out %0d cycles after its opening", age));
      if (age < (2 * 4 - 1) * TICK_CYCLES || age > (10 + 1) * TICK_CYCLES + AGE_SLACK)
        fail($sformatf("entry aged out %0d cycles after its opening, TIMEOUT 4", age));
    end
    for (int i = 0; i < 3; i++)
      if (!find_release($sformatf("AP%0d", i)).flagged)
        fail($sformatf("AP%0d left an aged entry without bit 62", i));
    apb_expect(ADDR_AGED_OUT, 32'h1, 32'hFFFF_FFFF, "AGED_OUT");
    withhold_prefixes = {};
    release_withheld("R(AGE)");
    wait_release("R(AGE)", 200);
    if (!find_release("R(AGE)").flagged)
      fail("REENTRY of an aged entry left without bit 62");
    wait_quiet(2000);
  endtask

  // reset_core

  task automatic test_reset_core();
    fre_fragment list[$];
    fre_datagram datagram;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    make_flows(6, 3);
    core_reset_trials();
    set_rel_stalls(20);
    dgram_stall_percent = 20;
    reentry_delay_max   = 10;
    apb_write(ADDR_SCRATCH, 32'hC0DE_0001);
    set_timeout('h300);

    note("traffic, then a core reset of 16 cycles in mid-traffic");
    fork
      run_traffic(1000, 0);
      begin
        wait_cycles(1500);
        traffic_stop = 1'b1;
      end
    join
    require_traffic("core reset of 16 cycles");
    core_reset(16);
    model.set_timeout(TIMEOUT_DEFAULT);

    // access every core port at the first chance
    void'(send_plain(flows[1].hash, "A2"));
    datagram = make_datagram(flows[0], 24, "A1");
    cut(datagram, '{24}, list);
    send_all(list);
    expect_first_access = 1'b1;
    wait_cycles(6);
    if (!first_access_seen)
      fail("first accesses after the core reset were not observed");
    wait_quiet(4000);

    note("registers after the core reset");
    apb_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after core reset");
    apb_expect(ADDR_TIMEOUT, TIMEOUT_DEFAULT, 32'hFFFF, "TIMEOUT after core reset");
    apb_write(ADDR_SCRATCH, 32'hC0DE_0002);

    note("traffic, then a long core reset with APB accesses across and during it");
    fork
      run_traffic(1000, 0);
      begin
        wait_cycles(1200);
        traffic_stop = 1'b1;
      end
    join
    fork
      begin
        logic [31:0] cut_data;
        bit          cut_error;
        bit          cut_aborted;
        // this access straddles the assertion, so either answer is accepted
        apb_access(1'b0, ADDR_SCRATCH, '0, cut_data, cut_error, cut_aborted);
        if (!cut_error && cut_data !== 32'hC0DE_0002)
          fail($sformatf("SCRATCH read across the core reset returned %08x without pslverr", cut_data));
      end
      begin
        repeat (3) @(posedge apb_pclk);
        require_traffic("long core reset");
        core_reset(600);
      end
      begin
        repeat (16) @(posedge apb_pclk);
        note("APB accesses while the core is in reset");
        apb_access(1'b0, ADDR_ID, '0, data, error, aborted);
        if (!error || data !== 32'h0)
          fail($sformatf("ID read during core reset: pslverr %0b, data %08x", error, data));
        apb_access(1'b1, ADDR_SCRATCH, 32'h1234_5678, data, error, aborted);
        if (!error)
          fail("SCRATCH write during core reset completed without pslverr");
        apb_access(1'b0, slice_addr(3, SLICE_ASSEMBLED), '0, data, error, aborted);
        if (!error || data !== 32'h0)
          fail($sformatf("slice register read during core reset: pslverr %0b, data %08x", error, data));
      end
    join
    model.set_timeout(TIMEOUT_DEFAULT);

    // access APB right after the synchronizer
    wait_cycles(2);
    apb_access(1'b0, ADDR_SCRATCH, '0, data, error, aborted);
    if (error || data !== 32'h0)
      fail($sformatf("first SCRATCH read after core reset: pslverr %0b, data %08x", error, data));
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");

    note("traffic after the core reset");
    run_traffic(40, 0);
  endtask

  // reset_apb

  task automatic apb_reset_pulse(int cycles);
    require_traffic("APB reset");
    #(1.3);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(4.1);
    apb_presetn = 1'b1;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    make_flows(6, 3);
    set_rel_stalls(10);
    dgram_stall_percent = 10;
    apb_write(ADDR_SCRATCH, 32'hAAAA_0001);
    set_timeout('h280);

    fork
      begin
        note("traffic runs through every APB reset");
        run_traffic(100000, cycle + 6000);
      end
      begin
        wait_cycles(500);
        note("APB reset in the middle of a write");
        fork
          apb_access(1'b1, ADDR_SCRATCH, 32'hBBBB_0002, data, error, aborted);
          begin
            repeat (3) @(posedge apb_pclk);
            apb_reset_pulse(4);
          end
        join
        apb_access(1'b0, ADDR_SCRATCH, '0, data, error, aborted);
        if (error || aborted)
          fail("first APB read after the APB reset failed");
        // the cut write may or may not have taken effect
        if (data !== 32'hAAAA_0001 && data !== 32'hBBBB_0002)
          fail($sformatf("SCRATCH reads %08x after a write cut by the APB reset", data));
        apb_write(ADDR_SCRATCH, 32'hCCCC_0003);
        apb_expect(ADDR_SCRATCH, 32'hCCCC_0003, 32'hFFFF_FFFF, "SCRATCH after the APB reset");
        apb_expect(ADDR_TIMEOUT, 'h280, 32'hFFFF, "TIMEOUT after the APB reset");

        wait_cycles(500);
        note("APB reset in the middle of a read");
        fork
          apb_access(1'b0, ADDR_FRAGMENTS, '0, data, error, aborted);
          begin
            repeat (4) @(posedge apb_pclk);
            apb_reset_pulse(3);
          end
        join
        apb_access(1'b0, ADDR_ID, '0, data, error, aborted);
        if (error || aborted || data !== ID_VALUE)
          fail($sformatf("first ID read after the APB reset: pslverr %0b, data %08x", error, data));

        wait_cycles(500);
        note("APB reset while idle");
        apb_reset_pulse(5);
        apb_access(1'b0, ADDR_SCRATCH, '0, data, error, aborted);
        if (error || aborted || data !== 32'hCCCC_0003)
          fail($sformatf("SCRATCH after an idle APB reset: pslverr %0b, data %08x", error, data));
        apb_expect(ADDR_TIMEOUT, 'h280, 32'hFFFF, "TIMEOUT after the idle APB reset");
        apb_reset_trials();
      end
    join
  endtask

  // mbist

  // March C- makes ten accesses to each of the 256 words of a bank, and a
  // single-port bank takes one access a cycle, so no slice can finish sooner.
  localparam int BIST_MIN_CYCLES = 10 * 256;

  task automatic test_mbist();
    logic [31:0] data;
    fre_fragment list[$];
    fre_datagram datagram;
    longint      started[NUM_SLICES];
    bit          finished[NUM_SLICES];
    int          left;
    int          rounds;
    make_flows(6, 2);
    note("start March C- on every slice");
    for (int s = 0; s < NUM_SLICES; s++) begin
      started[s]  = cycle;
      finished[s] = 1'b0;
      apb_write(slice_addr(s, SLICE_BIST_CTRL), 32'h1);
    end
    apb_expect(slice_addr(0, SLICE_BIST_CTRL), 32'h0, 32'h1, "BIST_CTRL");

    note("a datagram arrives while the slices test their banks");
    datagram = make_datagram(flows[0], 40, "M1");
    cut(datagram, '{40}, list);
    send_all(list);

    // Poll the slices in turn, so that a test that ends early is read soon after.
    left   = NUM_SLICES;
    rounds = 0;
    while (left > 0) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (finished[s])
          continue;
        apb_read(slice_addr(s, SLICE_BIST_STATUS), data);
        if (data[0] || !data[1])
          continue;
        finished[s] = 1'b1;
        left--;
        if (data[15:8] != 0)
          fail($sformatf("slice %0d BIST reports failing banks %02x", s, data[15:8]));
        if (cycle - started[s] < BIST_MIN_CYCLES)
          fail($sformatf("slice %0d BIST done %0d cycles after its start, March C- needs %0d",
                         s, cycle - started[s], BIST_MIN_CYCLES));
        note($sformatf("slice %0d BIST done, status %08x, seen %0d cycles after the start",
                       s, data, cycle - started[s]));
      end
      rounds++;
      if (rounds > 400)
        fail($sformatf("BIST still busy on %0d slices", left));
    end
    wait_quiet(4000);

    // Touch no slice register until the datagrams are back: each slice must
    // take its waiting beat when its test ends, with nothing else to wake it.
    note("a one-beat datagram for every slice waits through a second test");
    for (int s = 0; s < NUM_SLICES; s++)
      apb_write(slice_addr(s, SLICE_BIST_CTRL), 32'h1);
    for (int s = 0; s < NUM_SLICES; s++) begin
      datagram = datagram_in_slice(flows[s % flows.size()], 8, s, $sformatf("N%0d", s));
      cut(datagram, '{8}, list);
      send_all(list);
    end
    wait_quiet(8000);
    for (int s = 0; s < NUM_SLICES; s++)
      apb_expect(slice_addr(s, SLICE_BIST_STATUS), 32'h2, 32'hFF03, $sformatf("slice %0d BIST_STATUS", s));

    note("traffic after BIST");
    run_traffic(30, 0);
    wait_quiet(8000);
    for (int s = 0; s < NUM_SLICES; s++)
      apb_expect(slice_addr(s, SLICE_BIST_STATUS), 32'h2, 32'hFF03, $sformatf("slice %0d BIST_STATUS", s));
  endtask

  // latency

  task automatic test_latency();
    fre_fragment list[$];
    fre_datagram datagram;
    longint      latency;
    make_flows(1, 1);
    note("one datagram of two fragments, nothing else");
    datagram = make_datagram(flows[0], 2000, "L1");
    cut(datagram, '{1480, 520}, list);
    frag_ready_watch = 1'b1;
    send_all(list);
    while (packet_log.size() == 0) begin
      @(posedge core_clk);
      if (cycle > 4000)
        fail("latency: the datagram never came back");
    end
    frag_ready_watch = 1'b0;
    latency = packet_log[0].first_valid - list[1].last_cycle;
    $display("FIGURE reentry_latency_cycles %0d", latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("reentry latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
  endtask

  // throughput

  task automatic test_throughput();
    fre_datagram datagrams[$];
    fre_fragment lists[$][$];
    fre_fragment lasts[$];
    fre_fragment list[$];
    fre_fragment frag;
    fre_datagram datagram;
    int          sizes[$];
    int          fragments;
    longint      window_start;
    longint      window_beats;
    real         ingress;
    real         egress;
    longint      first;
    longint      last;
    longint      beats;
    int          held_plains;
    make_flows(24, 16);
    for (int i = 0; i < 127; i++)
      sizes.push_back(8);
    sizes.push_back(8);

    note("24 datagrams of 1 KB in 8-byte fragments over every slice, PLAINs alongside");
    for (int i = 0; i < 24; i++) begin
      datagram = datagram_in_slice(flows[i], 1024, i % NUM_SLICES, $sformatf("T%0d", i));
      datagrams.push_back(datagram);
      cut(datagram, sizes, list);
      lasts.push_back(list.pop_back());
      lists.push_back(list);
    end
    fragments   = 0;
    held_plains = 0;
    for (int k = 0; k < 127; k++) begin
      for (int i = 0; i < 24; i++) begin
        send_fragment(lists[i][k]);
        fragments++;
        if (rng.chance(50)) begin
          if (held_plains < 30 && rng.chance(10)) begin
            void'(send_plain(flows[rng.range(0, 23)].hash, $sformatf("TP%0d", fragments)));
            held_plains++;
          end else begin
            void'(send_plain(plain_flows[rng.range(0, 15)].hash, $sformatf("TP%0d", fragments)));
          end
        end
      end
    end

    // measure the steady ingress
    wait_cycles(300);
    frag_ready_watch = 1'b1;
    window_start = cycle;
    window_beats = frag_beats_accepted;
    wait_cycles(2000);
    frag_ready_watch = 1'b0;
    ingress = 256.0 * real'(frag_beats_accepted - window_beats) / (real'(cycle - window_start) * period_ns);
    $display("FIGURE throughput_gbps %0.1f", ingress);
    if (ingress < RATE_LIMIT_GBPS)
      fail($sformatf("ingress %0.1f Gb/s, below %0.1f", ingress, RATE_LIMIT_GBPS));

    note("last fragments, a long fragment into a draining slice (DR-1), one-beat bypasses");
    foreach (lasts[i])
      send_fragment(lasts[i]);
    datagram = make_datagram(flows[0], 2000, "X");
    cut(datagram, '{1480, 520}, list);
    send_fragment(list[0]);
    // Eight groups share flow hash and identification, so the 128 bypasses hold
    // only eight pending entries. The tunnel identifier spreads them over the slices.
    for (int i = 0; i < 128; i++) begin
      frag = spread_fragment(flows[i % 8], flows[i % 8].next_ident, i % NUM_SLICES, $sformatf("B%0d", i));
      send_fragment(frag);
    end
    while (frag_queue.size() > 0 || model.expected_count > 0) begin
      @(posedge core_clk);
      if (cycle > 30000)
        fail("throughput: drain did not finish");
    end

    // measure the egress over the drain
    first = -1;
    last  = -1;
    beats = 0;
    foreach (packet_log[i]) begin
      string label;
      label = packet_log[i].label;
      if (label.len() > 0 && (label.getc(0) == "T" || label.getc(0) == "B")) begin
        if (first < 0 || packet_log[i].first_valid < first)
          first = packet_log[i].first_valid;
        if (packet_log[i].last > last)
          last = packet_log[i].last;
      end
    end
    foreach (packet_log[i])
      if (packet_log[i].first_valid >= first && packet_log[i].last <= last)
        beats += packet_log[i].beats;
    egress = 256.0 * real'(beats) / (real'(last - first + 1) * period_ns);
    $display("FIGURE egress_gbps %0.1f", egress);
    if (egress < RATE_LIMIT_GBPS)
      fail($sformatf("egress %0.1f Gb/s, below %0.1f", egress, RATE_LIMIT_GBPS));
    send_fragment(list[1]);

    note("a long fragment into every slice while it sends a 2 KB datagram (DR-1)");
    for (int s = 0; s < NUM_SLICES; s++) begin
      fre_fragment later[$];
      datagram = datagram_in_slice(flows[s], 2000, s, $sformatf("W%0d", s));
      cut(datagram, '{1480, 520}, list);
      send_all(list);
      datagram = datagram_in_slice(flows[s + 8], 1600, s, $sformatf("V%0d", s));
      cut(datagram, '{1480, 120}, later);
      send_fragment(later[0]);
      for (int i = 0; i < 6; i++)
        send_fragment(spread_fragment(flows[i], flows[i].next_ident, s, $sformatf("S%0d.%0d", s, i), 8 + 13 * i));
      send_fragment(later[1]);
    end

    note("every slice backed up behind a held dgram_tready");
    wait_cycles(600);
    dgram_hold = 1'b1;
    for (int i = 0; i < 96; i++) begin
      frag = spread_fragment(flows[i % 8], flows[i % 8].next_ident, i % NUM_SLICES, $sformatf("U%0d", i),
                             40 + 9 * (i % 7));
      send_fragment(frag);
    end
    wait_cycles(400);
    dgram_hold = 1'b0;
    wait_quiet(8000);
    completion_burst();
    store_behind_bypass();
    short_packets_behind_dips();
  endtask

  // Packets of three to six beats on every slice, with frag_tvalid gaps and
  // dgram_tready low in 20 to 40% of cycles. Even slices get bypassed
  // fragments of five or six beats, which have an unknown length, and odd
  // slices small datagrams or bypassed fragments of three or four beats, so
  // that the round robin grants a packet of known length after most packets
  // of unknown length. Every packet of known length must leave as
  // consecutive beats.
  localparam int SHORT_PACKETS = 800;

  task automatic short_packets_behind_dips();
    fre_fragment list[$];
    fre_fragment frag;
    fre_datagram datagram;
    fre_flow     flow;
    int          slice;
    int          length;
    int          first;
    note($sformatf("%0d packets of three to six beats with frag_tvalid gaps and dgram_tready dips", SHORT_PACKETS));
    frag_gap_percent = 10;
    for (int i = 0; i < SHORT_PACKETS; i++) begin
      if (i % 50 == 0)
        dgram_stall_percent = rng.range(20, 40);
      while (frag_queue.size() >= 12 || !room_for_entry())
        @(posedge core_clk);
      flow  = flows[rng.range(0, flows.size() - 1)];
      slice = i % NUM_SLICES;

      // send a small datagram in two fragments where a context is free
      if (slice % 2 == 1 && rng.chance(50) && room_in_slice(slice)) begin
        length   = rng.range(45, 172);
        datagram = datagram_in_slice(flow, length, slice, $sformatf("SD%0d", i));
        first    = 8 * rng.range(1, (length - 1) / 8);
        cut(datagram, '{first, length - first}, list);
        mark_opener(list[0], slice, 1'b1);
        send_all(list);
        continue;
      end

      // else a bypassed fragment, whose header is 24 bytes
      length = (slice % 2 == 0) ? rng.range(105, 168) : rng.range(41, 104);
      frag = spread_fragment(flow, flow.next_ident, slice, $sformatf("SB%0d", i), length);
      flow.next_ident++;
      mark_opener(frag, 0, 1'b0);
      send_fragment(frag);
    end
    wait_quiet(8000);
    frag_gap_percent    = 0;
    dgram_stall_percent = 0;
  endtask

  // A slice whose egress waits on a held dgram_tready keeps a four-beat
  // bypassed fragment in its bypass buffer, which is then full. Only a
  // bypassed beat waits for that buffer, so a fragment stored behind it must
  // still stream in without a stall.
  task automatic store_behind_bypass();
    fre_fragment list[$];
    fre_fragment stored[$];
    fre_fragment bypassed;
    fre_datagram datagram;
    note("a long fragment stored behind a full bypass buffer, in every slice");
    for (int s = 0; s < NUM_SLICES; s++) begin
      dgram_hold = 1'b1;

      // block the egress with a datagram of the slice
      datagram = datagram_in_slice(flows[s], 2000, s, $sformatf("K%0d", s));
      cut(datagram, '{1480, 520}, list);
      send_all(list);
      wait_first_beat(list[1], 400);
      wait_cycles(120);

      // fill the bypass buffer
      bypassed = spread_fragment(flows[s + 8], flows[s + 8].next_ident, s, $sformatf("KB%0d", s), 96);
      send_fragment(bypassed);
      wait_first_beat(bypassed, 200);
      wait_cycles(20);

      // store a fragment behind it with frag_tready watched
      datagram = datagram_in_slice(flows[s + 16], 1600, s, $sformatf("KS%0d", s));
      cut(datagram, '{1480, 120}, stored);
      frag_ready_watch = 1'b1;
      send_fragment(stored[0]);
      while (frag_current != null || frag_queue.size() > 0)
        @(posedge core_clk);
      frag_ready_watch = 1'b0;

      dgram_hold = 1'b0;
      send_fragment(stored[1]);
      wait_quiet(4000);
    end
  endtask

  // Each slice holds four one-beat datagrams behind a held dgram_tready and a
  // fifth that collects. Its duplicates are dropped while the datagrams leave
  // back to back, and the fifth reports them on its last beat.
  task automatic completion_burst();
    fre_fragment openers[$];
    fre_fragment lasts[$];
    fre_fragment list[$];
    fre_fragment copy;
    fre_fragment first_copy;
    fre_datagram datagram;
    note("completions from every slice at once, and drops counted in the collecting contexts");
    dgram_hold = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < 4; i++) begin
        datagram = datagram_in_slice(flows[4 * i + s % 4], 8, s, $sformatf("G%0d.%0d", s, i));
        cut(datagram, '{8}, list);
        send_all(list);
      end
      datagram = datagram_in_slice(flows[16 + s], 16, s, $sformatf("G%0d", s));
      cut(datagram, '{8, 8}, list);
      send_fragment(list[0]);
      openers.push_back(list[0]);
      lasts.push_back(list[1]);
    end
    wait_first_beat(openers[NUM_SLICES - 1], 2000);
    wait_cycles(60);

    // drops on every slice, in step with the released egress
    for (int k = 0; k < 6; k++)
      foreach (openers[s]) begin
        copy = openers[s].duplicate();
        send_fragment(copy);
        if (k == 0 && s == 0)
          first_copy = copy;
      end
    wait_first_beat(first_copy, 200);
    wait_cycles(4);
    dgram_hold = 1'b0;
    send_all(lasts);
    wait_quiet(4000);
  endtask

  // workload, load25 and idle

  // Mark the steady part of a power run, so that warm-up and the register
  // reads at the end stay out of the power window.
  task automatic power_window(longint length);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(int'(length));
    $display("FIGURE window_end_ns %0.1f", $realtime);
  endtask

  task automatic full_load(int gap_percent, longint length);
    make_flows(32, 16);
    frag_gap_percent   = gap_percent;
    traffic_size_min       = 256;
    traffic_size_max       = 512;
    traffic_unit_min       = 1;
    traffic_unit_max       = 1;
    traffic_out_of_order   = 0;
    traffic_plain_percent  = 50;
    traffic_fresh_percent  = 80;
    traffic_bypass_percent = 2;
    traffic_active         = 40;
    traffic_entry_limit    = 44;
    traffic_queue_limit    = 32;
    fork
      run_traffic(100000, cycle + length);
      begin
        wait_cycles(1000);
        power_window(length - 1000);
      end
    join
  endtask

  task automatic test_workload();
    note("minimum-size fragments on every slice while datagrams drain, 10 us");
    full_load(0, longint'(10000.0 / period_ns));
  endtask

  task automatic test_load25();
    note("the same traffic offered on one cycle in four, 8 us");
    full_load(75, longint'(8000.0 / period_ns));
  endtask

  task automatic test_idle();
    note("configuration, then no traffic");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    set_timeout('h100);
    apb_write(ADDR_SCRATCH, 32'h0000_1D1E);
    power_window(longint'(4000.0 / period_ns));
    if (model.packets_seen != 0 || release_log.size() != 0)
      fail("output seen with no traffic");
  endtask

  // sequencer

  // REENTRY that names an entry that is not live
  function automatic fre_desc send_stray_reentry(logic [31:0] hash, logic [5:0] entry, string label);
    fre_desc     desc;
    logic [31:0] bits;
    bits = rng.next();
    desc = new({1'b1, bits[0], bits[15:8], entry, next_seq, hash});
    desc.label = label;
    next_seq++;
    desc_order.push_back(desc);
    return desc;
  endfunction

  // Let exactly this many descriptors leave on rel_*. The driver sets
  // rel_ready from the stall setting one edge later, so the setting is
  // changed just after an edge.
  task automatic let_releases(int count);
    int start;
    start = release_log.size();
    @(posedge core_clk);
    #(0.1 * period_ns);
    rel_stall_percent = 0;
    repeat (count) @(posedge core_clk);
    #(0.1 * period_ns);
    rel_stall_percent = 100;
    wait_cycles(4);
    if (release_log.size() != start + count)
      fail($sformatf("%0d descriptors left on rel_*, %0d were let go", release_log.size() - start, count));
  endtask

  // Fill the release queue and the release port register behind a low
  // rel_ready with PLAINs of flows that have no entry, so that the sequencer
  // stops taking descriptors from its port register.
  task automatic fill_release_queue(string name);
    rel_stall_percent = 100;
    for (int i = 0; i < 10; i++)
      void'(send_plain(plain_flows[i % plain_flows.size()].hash, $sformatf("%s f%0d", name, i)));
    wait_cycles(40);
  endtask

  // same flow hash and addresses, another tunnel, so another key
  function automatic fre_flow twin_flow(fre_flow flow, logic [15:0] ident);
    fre_flow twin;
    twin = new(rng);
    twin.source      = flow.source;
    twin.destination = flow.destination;
    twin.protocol    = flow.protocol;
    twin.hash        = flow.hash;
    twin.next_ident  = ident;
    if (twin.tunnel == flow.tunnel)
      twin.tunnel++;
    return twin;
  endfunction

  // same flow hash and addresses, a tunnel that steers the key to a slice
  function automatic fre_flow twin_in_slice(fre_flow flow, logic [15:0] ident, int slice);
    fre_flow twin;
    twin = twin_flow(flow, ident);
    for (int attempt = 0; attempt < 256 && slice_of(twin.key(ident)) != slice; attempt++)
      twin.tunnel = rng.next();
    if (slice_of(twin.key(ident)) != slice || twin.tunnel == flow.tunnel)
      fail($sformatf("no tunnel steers identification %04x of the flow to slice %0d", ident, slice));
    return twin;
  endfunction

  function automatic int entry_number(fre_fragment frag);
    return model.entry_by_id[frag.entry_id].number;
  endfunction

  task automatic sequencer_counters();
    string flagged[$];
    note("RELEASED and ORDER_BREAKS with rel_ready low: two REENTRYs for entries that are not live, two PLAINs");
    model.prompt_limit = 0;
    rel_stall_percent  = 100;
    void'(send_stray_reentry(plain_flows[0].hash, 6'd61, "S2 r0"));
    void'(send_stray_reentry(plain_flows[1].hash, 6'd62, "S2 r1"));
    void'(send_plain(plain_flows[2].hash, "S2 p0"));
    void'(send_plain(plain_flows[3].hash, "S2 p1"));
    wait_cycles(150);
    if (release_log.size() != 0)
      fail("S2: a descriptor left on rel_* with rel_ready low");
    expect_count(ADDR_RELEASED,     model.released,     "RELEASED with nothing taken on rel_*");
    expect_count(ADDR_ORDER_BREAKS, model.order_breaks, "ORDER_BREAKS with nothing taken on rel_*");
    for (int round = 1; round <= 2; round++) begin
      note($sformatf("two more descriptors taken on rel_*, round %0d", round));
      let_releases(2);
      expect_count(ADDR_RELEASED,     model.released,     "RELEASED");
      expect_count(ADDR_ORDER_BREAKS, model.order_breaks, "ORDER_BREAKS");
    end
    foreach (release_log[i])
      if (release_log[i].flagged)
        flagged.push_back(release_log[i].label);
    if (flagged.size() != 2 || flagged[0] != "S2 r0" || flagged[1] != "S2 r1")
      fail($sformatf("S2: released with bit 62: %p, expected the two REENTRYs", flagged));
    rel_stall_percent = 0;
    wait_quiet(2000, 1'b0);
    model.prompt_limit = PROMPT_CYCLES;
  endtask

  // A REENTRY taken on desc_* counts into its entry at once, also while it
  // waits in the port register behind a full release queue.
  task automatic sequencer_port_reentry();
    fre_fragment list[$];
    fre_fragment later[$];
    fre_fragment missing;
    fre_datagram datagram;
    fre_flow     flow;
    fre_flow     twin;
    logic [15:0] ident;
    string       name;
    bit          counted;
    note("REENTRY waiting in the descriptor port register, then a new datagram of its flow hash and identification");
    model.prompt_limit = 0;
    log_start = release_log.size();
    flow = new(rng);
    datagram = make_datagram(flow, 64, "S3 a");
    cut(datagram, '{32, 32}, list);
    missing = list[1];
    send_fragment(list[0]);
    wait_first_beat(list[0], 200);
    fill_release_queue("S3");
    datagram = make_datagram(flow, 40, "S3 d1");
    ident = datagram.ident;
    cut(datagram, '{40}, list);
    send_fragment(list[0]);
    wait_accepted_reentry("R(S3 d1/0)", 400);
    void'(send_plain(flow.hash, "S3 p"));
    wait_cycles(COMPLETE_WINDOW + 16);
    twin = twin_flow(flow, ident);
    datagram = make_datagram(twin, 40, "S3 d2");
    cut(datagram, '{40}, later);
    send_fragment(later[0]);
    wait_returned("S3 d2/0", 400);
    if (entry_number(later[0]) == entry_number(list[0]))
      fail($sformatf("S3: the new datagram came back with entry %0d, the entry of the REENTRY taken before it",
                     entry_number(later[0])));
    wait_cycles(20);
    rel_stall_percent = 0;
    send_fragment(missing);
    wait_quiet(4000, 1'b0);
    check_flow_order(flow.hash, '{"R(S3 a/0)", "R(S3 d1/0)", "S3 p", "R(S3 d2/0)"}, "S3", log_start);
    expect_unflagged('{"R(S3 a/0)", "R(S3 d1/0)", "S3 p", "R(S3 d2/0)"}, "S3");

    // The count must come before the allocate stage of a first beat taken in
    // the same cycle as the REENTRY, and after that of one taken a cycle earlier.
    note("first beat of the same key one cycle before, with and after a REENTRY that waits in the port register");
    flow = new(rng);
    for (int k = -1; k <= 1; k++) begin
      name = $sformatf("S3 %0d", k);
      datagram = make_datagram(flow, 40, {name, " d1"});
      ident = datagram.ident;
      cut(datagram, '{40}, list);
      withhold_prefixes = '{{name, " d1"}};
      send_fragment(list[0]);
      wait_returned({name, " d1/0"}, 400);
      withhold_prefixes = {};
      fill_release_queue(name);
      twin = twin_flow(flow, ident);
      datagram = make_datagram(twin, 40, {name, " d2"});
      cut(datagram, '{40}, later);
      release_withheld({"R(", name, " d1/0)"}, cycle + 2);
      later[0].not_before = cycle + 2 + k;
      send_fragment(later[0]);
      wait_returned({name, " d2/0"}, 400);
      counted = (entry_number(later[0]) == entry_number(list[0]));
      if (counted != (k < 0))
        fail($sformatf("%s: first beat taken %0d cycles after the REENTRY was %s its entry", name, k,
                       counted ? "counted into" : "not counted into"));
      wait_cycles(20);
      rel_stall_percent = 0;
      wait_quiet(4000, 1'b0);
    end

    // A held PLAIN waits in the REENTRY's own entry while the release queue
    // is full. A drain that waited takes the next free place ahead of the
    // port register, so the entry, complete by the count, must not ask to
    // drain while its REENTRY waits there.
    note("REENTRY waiting in the port register behind a full release queue, with a PLAIN held in its own entry");
    log_start = release_log.size();
    flow = new(rng);
    withhold_prefixes = '{"S3 h"};
    rel_stall_percent = 100;
    missing = options_fragment(flow, 8, "S3 h");
    send_fragment(missing);
    void'(plain_after(flow.hash, "S3 hp", missing, 1));
    for (int i = 0; i < 10; i++)
      void'(send_plain(plain_flows[i % plain_flows.size()].hash, $sformatf("S3 hf%0d", i)));
    wait_returned("S3 h", 400);
    wait_cycles(40);
    withhold_prefixes = {};
    release_withheld("R(S3 h)");
    wait_accepted_reentry("R(S3 h)", 100);
    wait_cycles(10);
    rel_stall_percent = 60;
    wait_cycles(100);
    rel_stall_percent = 0;
    wait_quiet(4000, 1'b0);
    check_flow_order(flow.hash, '{"R(S3 h)", "S3 hp"}, "S3 held PLAIN", log_start);
    expect_unflagged('{"R(S3 h)", "S3 hp"}, "S3 held PLAIN");
    model.prompt_limit = PROMPT_CYCLES;
  endtask

  // Ageing across a lower TIMEOUT. Entry ages are kept in epochs of half a
  // TIMEOUT, and the epoch phase that runs up at 0x100 must not carry over.
  task automatic sequencer_timeout_lowered();
    fre_fragment first[$];
    fre_fragment second[$];
    fre_fragment last;
    fre_datagram datagram;
    fre_flow     flow;
    fre_desc     plain;
    logic [31:0] aged_before;
    longint      age;
    note("TIMEOUT 0x100 since reset, then lowered to 8 with one datagram open, and a datagram opened after");
    while (cycle < 6500)
      @(posedge core_clk);
    apb_read(ADDR_AGED_OUT, aged_before);
    log_start = release_log.size();
    flow = new(rng);
    datagram = make_datagram(flow, 64, "S4 b");
    cut(datagram, '{32, 32}, first);
    send_fragment(first[0]);
    void'(plain_after(flow.hash, "S4 bp", first[0], 1));
    wait_first_beat(first[0], 200);
    set_timeout(8);
    datagram = make_datagram(flow, 64, "S4 a");
    cut(datagram, '{32, 32}, second);
    send_fragment(second[0]);
    void'(plain_after(flow.hash, "S4 ap", second[0], 1));

    // Each slice returns its piece at its timer, before twice TIMEOUT.
    wait_release("S4 ap", 3000);
    age = release_cycle(find_release("S4 ap")) - second[0].first_cycle;
    note($sformatf("PLAIN of the datagram opened after the change released %0d cycles after its opening", age));
    check_flow_order(flow.hash, '{"R(S4 b/0)", "S4 bp", "R(S4 a/0)", "S4 ap"}, "S4", log_start);
    expect_unflagged('{"R(S4 b/0)", "S4 bp", "R(S4 a/0)", "S4 ap"}, "S4");
    apb_expect(ADDR_AGED_OUT, aged_before, 32'hFFFF_FFFF, "AGED_OUT before twice the lower TIMEOUT");

    // An entry opened at the lower TIMEOUT ages out within the stated bounds.
    note("entry opened at TIMEOUT 8 with its REENTRY held back");
    flow = new(rng);
    withhold_prefixes = '{"S4 c"};
    last = options_fragment(flow, 16, "S4 c");
    send_fragment(last);
    void'(plain_after(flow.hash, "S4 cp", last, 1));
    wait_release("S4 cp", 6000);
    plain = find_release("S4 cp");
    age = plain.release_cycle - last.first_cycle;
    note($sformatf("entry aged out %0d cycles after its opening", age));
    if (!plain.flagged)
      fail("S4: PLAIN of the aged entry left without bit 62");
    if (age < 2 * 8 * TICK_CYCLES || age > 20 * TICK_CYCLES + AGE_SLACK + 16)
      fail($sformatf("S4: entry aged out %0d cycles after its opening, TIMEOUT 8", age));
    apb_expect(ADDR_AGED_OUT, aged_before + 1, 32'hFFFF_FFFF, "AGED_OUT after the ageing");
    withhold_prefixes = {};
    release_withheld("R(S4 c)");
    wait_release("R(S4 c)", 400);
    if (!find_release("R(S4 c)").flagged)
      fail("S4: late REENTRY of the aged entry left without bit 62");
    wait_quiet(2000, 1'b0);
  endtask

  // An aged entry keeps its number until it is complete: one whose REENTRY
  // comes late, and one whose piece waits behind a held dgram_tready.
  task automatic sequencer_aged_number();
    fre_fragment list[$];
    fre_fragment late;
    fre_fragment younger_late;
    fre_fragment younger_held;
    fre_datagram datagram;
    fre_flow     late_flow;
    fre_flow     held_flow;
    logic [31:0] aged_before;
    logic [31:0] status;
    note("aged entries, one with its REENTRY held back and one with a piece waiting in its slice");
    set_timeout(4);
    apb_read(ADDR_AGED_OUT, aged_before);
    log_start = release_log.size();
    late_flow = new(rng);
    held_flow = new(rng);
    withhold_prefixes = '{"S6 x", "S6 c"};
    late = options_fragment(late_flow, 16, "S6 x");
    send_fragment(late);
    void'(plain_after(late_flow.hash, "S6 xp", late, 1));
    datagram = make_datagram(held_flow, 64, "S6 a");
    cut(datagram, '{32, 32}, list);
    send_fragment(list[0]);
    void'(plain_after(held_flow.hash, "S6 ap", list[0], 1));
    wait_returned("S6 x", 400);
    dgram_hold = 1'b1;
    wait_release("S6 xp", 4000);
    wait_release("S6 ap", 4000);
    if (!find_release("S6 xp").flagged || !find_release("S6 ap").flagged)
      fail("S6: a PLAIN of an aged entry left without bit 62");
    wait_cycles(ENTRY_SLACK);
    apb_read(ADDR_STATUS, status);
    note($sformatf("STATUS shows %0d free entries with both aged entries waiting", status[6:0]));
    if (status[6:0] != NUM_ENTRIES - 2)
      fail($sformatf("S6: STATUS shows %0d free entries while two aged entries wait, expected %0d",
                     status[6:0], NUM_ENTRIES - 2));
    apb_expect(ADDR_AGED_OUT, aged_before + 2, 32'hFFFF_FFFF, "AGED_OUT");

    // Open new entries of both flows, then send the late REENTRY and let the
    // packets go. The new entries' REENTRYs follow those of the aged entries.
    note("new entries of both flows, then the late REENTRY and the waiting piece");
    younger_late = options_fragment(late_flow, 8, "S6 cx");
    younger_held = options_fragment(held_flow, 8, "S6 ca");
    send_fragment(younger_late);
    void'(plain_after(late_flow.hash, "S6 cxp", younger_late, 1));
    send_fragment(younger_held);
    void'(plain_after(held_flow.hash, "S6 cap", younger_held, 1));
    wait_first_beat(younger_held, 200);
    wait_cycles(20);
    release_withheld("R(S6 x)");
    wait_release("R(S6 x)", 400);
    dgram_hold = 1'b0;
    wait_returned("S6 a/0", 400);
    wait_returned("S6 cx", 400);
    wait_returned("S6 ca", 400);
    if (entry_number(younger_late) == entry_number(late) || entry_number(younger_held) == entry_number(list[0]))
      fail("S6: a new entry took the number of an aged entry that was not complete");
    wait_release("R(S6 a/0)", 400);
    withhold_prefixes = {};
    release_withheld();
    wait_quiet(4000, 1'b0);
    check_flow_order(late_flow.hash, '{"S6 xp", "R(S6 x)", "R(S6 cx)", "S6 cxp"}, "S6", log_start);
    check_flow_order(held_flow.hash, '{"S6 ap", "R(S6 a/0)", "R(S6 ca)", "S6 cap"}, "S6", log_start);
    if (!find_release("R(S6 x)").flagged || !find_release("R(S6 a/0)").flagged)
      fail("S6: the late REENTRY of an aged entry left without bit 62");
    expect_unflagged('{"R(S6 cx)", "S6 cxp", "R(S6 ca)", "S6 cap"}, "S6");
  endtask

  // Every slice returns a one-beat piece on the same tick. The egress and the
  // completion round robin last served slice k, so the piece of slice k+1
  // leaves first, and its piece also reports a copy dropped in its context. A first beat of the piece's flow hash and identification,
  // taken with the piece's REENTRY, must open an entry of its own.
  task automatic sequencer_completion_trail(int slice);
    fre_flow     trail_flows[NUM_SLICES];
    fre_fragment openers[NUM_SLICES];
    fre_fragment followers[NUM_SLICES];
    fre_fragment list[$];
    fre_fragment bypassed;
    fre_datagram datagram;
    fre_flow     flow;
    fre_flow     other;
    fre_desc     reentry;
    string       name;
    string       plain;
    int          next;
    int          first_slice;
    longint      tick_seen;
    longint      start;
    longint      left;
    longint      first_left;
    longint      last_left;
    name = $sformatf("S7.%0d", slice);
    next = (slice + 1) % NUM_SLICES;
    note($sformatf("pieces of every slice on one tick after the egress served slice %0d, each followed by a first beat of its flow hash and identification",
                   slice));
    wait_quiet(4000);
    set_timeout(2);

    // learn the tick phase from a piece returned at its timer
    flow = new(rng);
    datagram = make_datagram(flow, 16, {name, " t"});
    cut(datagram, '{8, 8}, list);
    send_fragment(list[0]);
    wait_returned({name, " t/0"}, 1200);
    tick_seen = return_cycle({name, " t/0"});

    // let a bypassed packet leave from slice k
    flow = new(rng);
    datagram = datagram_in_slice(flow, 8, slice, {name, " v"});
    bypassed = datagram.fragment(0, 8, 1'b1, rng, 5, 6);
    bypassed.label = {name, " v"};
    send_fragment(bypassed);
    wait_accepted_reentry({"R(", name, " v)"}, 400);
    wait_accepted_reentry({"R(", name, " t/0)"}, 400);

    // A piece leaves a few tens of cycles after its tick, so first beats
    // taken 100 cycles after one lie well inside a tick, and the eight
    // contexts that they open expire together.
    start = tick_seen + 100;
    while (start < cycle + 16)
      start += TICK_CYCLES;
    log_start = release_log.size();
    for (int s = 0; s < NUM_SLICES; s++) begin
      trail_flows[s] = new(rng);
      datagram = datagram_in_slice(trail_flows[s], 16, s, $sformatf("%s d%0d", name, s));
      cut(datagram, '{8, 8}, list);
      openers[s] = list[0];
      openers[s].not_before = start;
      send_fragment(openers[s]);

      // hold a datagram of the piece's flow hash and identification
      other = twin_flow(trail_flows[s], datagram.ident);
      other.tunnel = trail_flows[s].tunnel;
      other.source = ~trail_flows[s].source;
      datagram = make_datagram(other, 8, $sformatf("%s n%0d", name, s));
      cut(datagram, '{8}, list);
      followers[s] = list[0];
      send_on_return[openers[s].label] = followers[s];
    end
    for (int s = 0; s < NUM_SLICES; s++)
      void'(send_plain(trail_flows[s].hash, $sformatf("%s p%0d", name, s)));

    // drop a copy in slice k+1, which its piece reports
    send_fragment(openers[next].duplicate());

    // wait for the new datagrams
    for (int s = 0; s < NUM_SLICES; s++)
      wait_returned(followers[s].label, 1200);
    first_slice = -1;
    first_left  = 0;
    last_left   = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      left = return_cycle(openers[s].label);
      if (first_slice < 0 || left < first_left) begin
        first_slice = s;
        first_left  = left;
      end
      if (left > last_left)
        last_left = left;
    end
    note($sformatf("pieces left from cycle %0d to %0d, the first from slice %0d", first_left, last_left, first_slice));
    if (first_slice != next || last_left - first_left > 64)
      fail($sformatf("%s: the pieces did not leave together with the piece of slice %0d first", name, next));

    // check the entry that each new datagram carried
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (followers[s].first_cycle != return_cycle(openers[s].label) + 1)
        fail($sformatf("%s: the first beat of %s was taken at cycle %0d, not in the cycle after the piece's last beat",
                       name, followers[s].label, followers[s].first_cycle));
      if (returned_entry(followers[s].label) == returned_entry(openers[s].label))
        fail($sformatf("%s: %s, taken with the REENTRY of the piece of slice %0d, came back with that piece's entry %0d",
                       name, followers[s].label, s, returned_entry(openers[s].label)));
    end
    wait_quiet(4000);

    // check each flow's order
    for (int s = 0; s < NUM_SLICES; s++) begin
      plain = $sformatf("%s p%0d", name, s);
      reentry = find_release({"R(", openers[s].label, ")"});
      if (reentry == null || reentry.accept_cycle != followers[s].first_cycle)
        fail($sformatf("%s: the REENTRY of the piece of slice %0d was not taken with the first beat of %s",
                       name, s, followers[s].label));
      check_flow_order(trail_flows[s].hash, '{{"R(", openers[s].label, ")"}, plain, {"R(", followers[s].label, ")"}},
                       $sformatf("%s slice %0d", name, s), log_start);
      expect_unflagged('{plain, {"R(", followers[s].label, ")"}}, $sformatf("%s slice %0d", name, s));
    end
  endtask

  localparam int SHARE_TIMEOUT = 8;

  // Datagram A opens entry E and a PLAIN is held in it. A's piece leaves at
  // its timer, with its REENTRY held back. Datagram B of the same flow hash
  // and identification but another key counts into E, and its last fragment
  // follows once E has aged out. E must take that fragment, B must come back
  // with E, and E must free once both REENTRYs are taken.
  task automatic aged_shared_round(string name, int count);
    fre_flow     flow;
    fre_flow     twin;
    fre_fragment first_a[$];
    fre_fragment first_b[$];
    fre_fragment last_b[$];
    fre_fragment list[$];
    fre_datagram datagram;
    fre_desc     desc;
    string       label;
    logic [31:0] aged_before;
    logic [31:0] status;
    longint      share_delay;
    share_delay = 19 * SHARE_TIMEOUT * TICK_CYCLES / 10;
    note($sformatf("%s: %0d flows at a time, each with an aged entry that a collecting datagram shares", name, count));
    apb_read(ADDR_AGED_OUT, aged_before);
    log_start = release_log.size();
    withhold_prefixes = '{{name, " "}};

    // open E with A's first fragment and hold a PLAIN in it
    for (int i = 0; i < count; i++) begin
      flow = new(rng);
      datagram = datagram_in_slice(flow, 16, i % NUM_SLICES, $sformatf("%s a%0d", name, i));
      cut(datagram, '{8, 8}, list);
      first_a.push_back(list[0]);
      send_fragment(list[0]);
      void'(plain_after(flow.hash, $sformatf("%s p%0d", name, i), list[0], 1));
      twin = twin_in_slice(flow, datagram.ident, i % NUM_SLICES);
      datagram = make_datagram(twin, 16, $sformatf("%s b%0d", name, i));
      cut(datagram, '{8, 8}, list);
      first_b.push_back(list[0]);
      last_b.push_back(list[1]);
    end

    // wait for A's pieces, whose REENTRY descriptors are held back
    foreach (first_a[i])
      wait_returned(first_a[i].label, 3000);

    // Count B's first fragment into E at 1.9 TIMEOUT. E can't age before
    // twice TIMEOUT, and B's context still collects when E has aged out by
    // two and a half.
    foreach (first_b[i]) begin
      first_b[i].not_before = first_a[i].first_cycle + share_delay;
      send_fragment(first_b[i]);
    end
    foreach (first_b[i])
      wait_first_beat(first_b[i], int'(share_delay));

    // send B's last fragment once E has aged out
    foreach (last_b[i]) begin
      label = $sformatf("%s p%0d", name, i);
      wait_release(label, 2500);
      if (!find_release(label).flagged)
        fail($sformatf("%s: %s left its aged entry without bit 62", name, label));
      send_fragment(last_b[i]);
    end
    apb_expect(ADDR_AGED_OUT, aged_before + count, 32'hFFFF_FFFF, {name, " AGED_OUT"});

    // check that B comes back with E
    foreach (first_b[i]) begin
      wait_returned(first_b[i].label, 1000);
      if (returned_entry(first_b[i].label) != returned_entry(first_a[i].label))
        fail($sformatf("%s: %s came back with entry %0d, the piece of %s with entry %0d", name, first_b[i].label,
                       returned_entry(first_b[i].label), first_a[i].label, returned_entry(first_a[i].label)));
    end

    // send every REENTRY, each released at once with bit 62
    withhold_prefixes = {};
    release_withheld();
    foreach (first_a[i]) begin
      for (int k = 0; k < 2; k++) begin
        label = {"R(", (k == 0) ? first_a[i].label : first_b[i].label, ")"};
        wait_release(label, 400);
        desc = find_release(label);
        if (!desc.flagged)
          fail($sformatf("%s: %s of an aged entry left without bit 62", name, label));
        if (desc.release_cycle - desc.accept_cycle > PROMPT_CYCLES)
          fail($sformatf("%s: %s of an aged entry left %0d cycles after it was taken", name, label,
                         desc.release_cycle - desc.accept_cycle));
      end
    end

    // check the table with nothing in flight
    wait_quiet(4000, 1'b0);
    apb_read(ADDR_STATUS, status);
    note($sformatf("%s: STATUS shows %0d free entries and %0d held descriptors", name, status[6:0], status[14:8]));
    if (status[6:0] != NUM_ENTRIES || status[14:8] != 0)
      fail($sformatf("%s: STATUS shows %0d free entries and %0d held descriptors with nothing in flight",
                     name, status[6:0], status[14:8]));

    // check that a new datagram is still taken
    flow = new(rng);
    datagram = make_datagram(flow, 40, {name, " f"});
    cut(datagram, '{40}, list);
    send_fragment(list[0]);
    wait_returned({name, " f/0"}, 400);
    wait_quiet(2000, 1'b0);
  endtask

  task automatic sequencer_aged_shared();
    note("aged entries shared with collecting datagrams, one flow, then two rounds of sixteen");
    set_timeout(SHARE_TIMEOUT);
    aged_shared_round("S8.0", 1);
    aged_shared_round("S8.1", 16);
    aged_shared_round("S8.2", 16);
  endtask

  // Two one-beat packets of one slice leave back to back while the other
  // seven slices drop copies, which their datagrams report later. A first beat of the second packet's flow hash and
  // identification, taken with its REENTRY, must open an entry of its own.
  task automatic sequencer_queued_completions(int slice);
    fre_fragment openers[NUM_SLICES];
    fre_fragment lasts[NUM_SLICES];
    fre_fragment packets[2];
    fre_fragment follower;
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    fre_flow     other;
    fre_desc     reentry;
    string       name;
    name = $sformatf("S9.%0d", slice);
    note($sformatf("two packets of slice %0d back to back while the other slices drop copies", slice));
    wait_quiet(4000);
    set_timeout(TIMEOUT_DEFAULT);
    log_start = release_log.size();

    // open a datagram in every other slice
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s == slice)
        continue;
      flow = new(rng);
      datagram = datagram_in_slice(flow, 16, s, $sformatf("%s d%0d", name, s));
      cut(datagram, '{8, 8}, list);
      openers[s] = list[0];
      lasts[s]   = list[1];
      send_fragment(openers[s]);
    end
    foreach (openers[s])
      if (s != slice)
        wait_first_beat(openers[s], 200);
    wait_cycles(40);

    // drop copies around two bypassed packets of the slice
    for (int s = 0; s < NUM_SLICES; s++)
      if (s != slice)
        send_fragment(openers[s].duplicate());
    for (int k = 0; k < 2; k++) begin
      flow = new(rng);
      datagram = datagram_in_slice(flow, 8, slice, $sformatf("%s b%0d", name, k));
      packets[k] = datagram.fragment(0, 8, 1'b1, rng, 5, 6);
      packets[k].label = $sformatf("%s b%0d", name, k);
      send_fragment(packets[k]);
    end
    void'(plain_after(flow.hash, {name, " p"}, packets[1], 1));
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < NUM_SLICES; s++)
        if (s != slice)
          send_fragment(openers[s].duplicate());

    // hold a datagram of the second packet's flow hash and identification
    other = twin_flow(flow, datagram.ident);
    other.tunnel = flow.tunnel;
    other.source = ~flow.source;
    datagram = make_datagram(other, 8, {name, " n"});
    cut(datagram, '{8}, list);
    follower = list[0];
    send_on_return[packets[1].label] = follower;

    // check the entry that the new datagram carried
    wait_returned(follower.label, 1000);
    note($sformatf("packets left at cycles %0d and %0d, the new datagram's first beat was taken at %0d",
                   return_cycle(packets[0].label), return_cycle(packets[1].label), follower.first_cycle));
    if (return_cycle(packets[1].label) - return_cycle(packets[0].label) > 8)
      fail($sformatf("%s: the two packets of slice %0d did not leave together", name, slice));
    if (follower.first_cycle != return_cycle(packets[1].label) + 1)
      fail($sformatf("%s: the first beat of %s was taken at cycle %0d, not in the cycle after the packet's last beat",
                     name, follower.label, follower.first_cycle));
    if (returned_entry(follower.label) == returned_entry(packets[1].label))
      fail($sformatf("%s: %s, taken with the REENTRY of %s, came back with that packet's entry %0d",
                     name, follower.label, packets[1].label, returned_entry(packets[1].label)));

    // complete the other datagrams and check the flow's order
    foreach (lasts[s])
      if (s != slice)
        send_fragment(lasts[s]);
    wait_quiet(4000);
    reentry = find_release({"R(", packets[1].label, ")"});
    if (reentry == null || reentry.accept_cycle != follower.first_cycle)
      fail($sformatf("%s: the REENTRY of %s was not taken with the first beat of %s", name, packets[1].label,
                     follower.label));
    check_flow_order(flow.hash, '{{"R(", packets[1].label, ")"}, {name, " p"}, {"R(", follower.label, ")"}},
                     name, log_start);
    expect_unflagged('{{name, " p"}, {"R(", follower.label, ")"}}, name);
  endtask

  // cycles from the first beat of a 2,048-byte datagram's first fragment to
  // its last beat on dgram_*, as S10.0 measures them on an idle block
  longint late_drop_span = -1;

  // Copies of a datagram's first fragment, the last taken a few cycles
  // before the datagram's last beat leaves, meet the complete context and are
  // dropped. A first beat of the datagram's flow hash and identification,
  // taken with the datagram's REENTRY, must open an entry of its own, and the
  // PLAIN held behind the datagram must leave right after its REENTRY.
  task automatic late_drop_case(string name, int slice, int lead, int copies, longint not_before,
                                bit queue_next);
    fre_fragment list[$];
    fre_fragment copy[$];
    fre_fragment next;
    fre_fragment follower;
    fre_datagram datagram;
    fre_datagram twin_datagram;
    fre_datagram next_datagram;
    fre_flow     flow;
    fre_flow     other;
    fre_desc     reentry;
    string       label;
    string       plain;
    longint      first_valid;
    longint      left;
    log_start = release_log.size();

    // send a datagram of two 1,024-byte fragments and a PLAIN behind it
    flow = new(rng);
    datagram = datagram_in_slice(flow, 2048, slice, {name, " d"});
    cut(datagram, '{1024, 1024}, list);
    list[0].not_before = not_before;
    send_all(list);
    label = list[0].label;
    plain = {name, " p"};
    void'(plain_after(flow.hash, plain, list[1], 1));

    // hold a datagram of the flow hash and identification for the REENTRY
    other = twin_flow(flow, datagram.ident);
    other.tunnel = flow.tunnel;
    other.source = ~flow.source;
    twin_datagram = make_datagram(other, 8, {name, " n"});
    follower = twin_datagram.fragment(0, 8, 1'b0, rng);
    follower.label = {name, " n"};
    send_on_return[label] = follower;

    // wait for the datagram's first beat on dgram_*
    while (dgram_valid_cycle < 0)
      @(posedge core_clk);
    first_valid = dgram_valid_cycle;

    // queue a bypassed packet of the slice behind the datagram
    if (queue_next) begin
      flow = new(rng);
      next_datagram = datagram_in_slice(flow, 8, slice, {name, " q"});
      next = next_datagram.fragment(0, 8, 1'b1, rng, 5, 6);
      next.label = {name, " q"};
      send_fragment(next);
    end

    // time the copies from the datagram's first beat on dgram_*, one a cycle
    for (int k = 0; k < copies; k++) begin
      copy.push_back(datagram.fragment(0, 8, 1'b1, rng));
      copy[k].label         = $sformatf("%s c%0d", name, k);
      copy[k].ahead_of_free = 1'b1;
      copy[k].not_before    = first_valid + (HEADER_BYTES + 2048 + BEAT_BYTES - 1) / BEAT_BYTES - 1
                            - lead - (copies - 1) + k - 1;
      send_fragment(copy[k]);
    end

    // check the timing and the entry that the new datagram carried
    wait_returned(follower.label, 1000);
    left = return_cycle(label);
    late_drop_span = left - list[0].first_cycle;
    note($sformatf("%s: datagram left from cycle %0d to %0d, last copy taken at %0d, new datagram at %0d", name,
                   first_valid, left, copy[copies - 1].first_cycle, follower.first_cycle));
    foreach (copy[k])
      if (left - copy[k].first_cycle != lead + copies - 1 - k)
        fail($sformatf("%s: %s was taken %0d cycles before the datagram's last beat, not %0d", name, copy[k].label,
                       left - copy[k].first_cycle, lead + copies - 1 - k));
    if (follower.first_cycle != left + 1)
      fail($sformatf("%s: the first beat of %s was taken at cycle %0d, not in the cycle after the datagram's last beat",
                     name, follower.label, follower.first_cycle));
    if (returned_entry(follower.label) == returned_entry(label))
      fail($sformatf("%s: %s, taken with the REENTRY of %s, came back with that datagram's entry %0d",
                     name, follower.label, label, returned_entry(label)));

    // check the flow's order
    wait_quiet(4000);
    reentry = find_release({"R(", label, ")"});
    if (reentry == null || reentry.accept_cycle != follower.first_cycle)
      fail($sformatf("%s: the REENTRY of %s was not taken with the first beat of %s", name, label, follower.label));
    check_flow_order(datagram.flow.hash, '{{"R(", label, ")"}, plain, {"R(", follower.label, ")"}}, name, log_start);
    expect_unflagged('{{"R(", label, ")"}, plain, {"R(", follower.label, ")"}}, name);
  endtask

  task automatic sequencer_late_drop(int slice, int lead);
    note($sformatf("S10.0: copy of a first fragment in slice %0d, taken %0d cycles before its datagram's last beat",
                   slice, lead));
    wait_quiet(4000);
    set_timeout(TIMEOUT_DEFAULT);
    late_drop_case("S10.0", slice, lead, 1, 0, 1'b0);
  endtask

  // The same with four copies, while the seven other slices post completions
  // of pieces that expire on one tick and a bypassed packet of the slice
  // waits behind the datagram. The datagram's drops reach the pending table's
  // apply stage while the pieces' completions are granted to it, so the drops
  // must take the stage ahead of them.
  task automatic sequencer_late_drop_crowded(int slice, int lead);
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    string       name;
    longint      tick_left;
    longint      base;
    longint      last;
    note("S10: the same while the other slices post on one tick and the slice's next packet waits");
    wait_quiet(4000);
    set_timeout(2);

    // learn the tick phase from a piece returned at its timer
    flow = new(rng);
    datagram = datagram_in_slice(flow, 16, (slice + 1) % NUM_SLICES, "S10 t");
    cut(datagram, '{8, 8}, list);
    send_fragment(list[0]);
    wait_returned("S10 t/0", 1200);
    tick_left = return_cycle("S10 t/0");
    wait_quiet(4000);

    // A piece's completion reaches the completion port 6 cycles before its
    // only beat leaves dgram_*, and the pieces are granted one a cycle from 2
    // cycles later. The datagram's drops take the apply stage in the cycle in
    // which its last beat is on dgram_*. The offset counts the pieces granted
    // before the drops come.
    for (int offset = 0; offset <= 5; offset++) begin
      name = $sformatf("S10.%0d", offset + 1);
      note($sformatf("%s: the datagram's drops after %0d of the pieces' completions", name, offset));
      base = tick_left;
      while (base < cycle + 16)
        base += TICK_CYCLES;

      // A piece leaves a few tens of cycles after its tick, so first beats
      // taken 100 cycles after one open contexts that expire together.
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (s == slice)
          continue;
        flow = new(rng);
        datagram = datagram_in_slice(flow, 16, s, $sformatf("%s e%0d", name, s));
        cut(datagram, '{8, 8}, list);
        list[0].not_before = base + 100;
        send_fragment(list[0]);
      end

      // place the datagram's last beat so that its drops meet them
      last = base + 2 * TICK_CYCLES - 6 + 2 + offset;
      late_drop_case(name, slice, lead, 4, last - late_drop_span - 1, 1'b1);
    end
  endtask

  // A three-beat datagram collects three drops while dgram_tready is held and
  // a packet of the next slice fills the port's buffer, so its job ends, and
  // its count waits in the packet queue, while the slice plans a one-beat
  // datagram behind it. The PLAIN behind the first datagram leaves only if
  // its drops reach its entry. With flip set, a bypassed packet goes first,
  // so that the datagram takes the other place of the queue.
  task automatic sequencer_drops_queued(int slice, bit flip);
    fre_fragment list[$];
    fre_fragment behind[$];
    fre_fragment copy;
    fre_datagram datagram;
    fre_flow     flow;
    string       name;
    name = $sformatf("S11.%0d%s", slice, flip ? "b" : "a");
    note($sformatf("%s: drops of a held datagram while the slice plans the next one", name));
    wait_quiet(4000);
    set_timeout(TIMEOUT_DEFAULT);
    log_start = release_log.size();
    if (flip) begin
      flow = new(rng);
      datagram = datagram_in_slice(flow, 8, slice, {name, " v"});
      copy = datagram.fragment(0, 8, 1'b1, rng, 5, 6);
      copy.label = {name, " v"};
      send_fragment(copy);
      wait_returned(copy.label, 400);
    end

    // fill the port's buffer with a seven-beat bypassed packet
    dgram_hold = 1'b1;
    flow = new(rng);
    datagram = datagram_in_slice(flow, 192, (slice + 1) % NUM_SLICES, {name, " x"});
    copy = datagram.fragment(0, 192, 1'b1, rng, 5, 6);
    copy.label = {name, " x"};
    send_fragment(copy);
    wait_first_beat(copy, 200);
    wait_cycles(30);

    // a 64-byte datagram behind it, and a PLAIN behind the datagram
    flow = new(rng);
    datagram = datagram_in_slice(flow, 64, slice, {name, " d"});
    cut(datagram, '{32, 32}, list);
    send_all(list);
    void'(plain_after(flow.hash, {name, " p"}, list[1], 1));
    wait_first_beat(list[1], 400);

    // copies that meet the complete context
    for (int k = 0; k < 3; k++) begin
      copy = datagram.fragment(0, 8, 1'b1, rng);
      copy.label         = $sformatf("%s c%0d", name, k);
      copy.ahead_of_free = 1'b1;
      send_fragment(copy);
    end
    wait_first_beat(copy, 200);

    // a one-beat datagram of the same slice behind it
    flow = new(rng);
    datagram = datagram_in_slice(flow, 8, slice, {name, " e"});
    cut(datagram, '{8}, behind);
    send_all(behind);
    wait_first_beat(behind[0], 200);
    wait_cycles(30);
    dgram_hold = 1'b0;
    wait_quiet(4000);
    check_flow_order(list[0].tuser[31:0], '{{"R(", name, " d/0)"}, {name, " p"}}, name, log_start);
    expect_unflagged('{{"R(", name, " d/0)"}, {name, " p"}}, name);
  endtask

  // Three pieces of every slice expire on one tick, each from a context that
  // dropped a copy of its fragment, so that the last beat of each carries a
  // drop count, which takes the pending table's apply stage ahead of the
  // completions. dgram_tready falls in every cycle whose number is a multiple
  // of the period, so that first beats reach the port register from the skid
  // buffer while completions of their slices are still on the way. A first beat of each piece's
  // flow hash and identification, taken with the piece's REENTRY, must open
  // an entry of its own.
  task automatic sequencer_buffered_pieces(string name, int period);
    localparam int ROUNDS = 3;
    fre_fragment openers[$];
    fre_fragment followers[$];
    fre_fragment list[$];
    fre_datagram datagram;
    fre_flow     flow;
    fre_flow     other;
    fre_desc     reentry;
    longint      tick_seen;
    longint      start;
    longint      left;
    longint      first_left;
    longint      last_left;
    longint      refused;
    note($sformatf("%s: %0d pieces with drops of every slice on one tick, dgram_tready low in one cycle of every %0d",
                   name, ROUNDS, period));
    wait_quiet(4000);
    set_timeout(2);

    // learn the tick phase from a piece returned at its timer
    flow = new(rng);
    datagram = make_datagram(flow, 16, {name, " t"});
    cut(datagram, '{8, 8}, list);
    send_fragment(list[0]);
    wait_returned({name, " t/0"}, 1200);
    tick_seen = return_cycle({name, " t/0"});

    // First fragments taken from 100 cycles after a tick open contexts that
    // expire together. Each copy is dropped while its context collects.
    start = tick_seen + 100;
    while (start < cycle + 16)
      start += TICK_CYCLES;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        flow = new(rng);
        datagram = datagram_in_slice(flow, 16, s, $sformatf("%s d%0d.%0d", name, s, round));
        cut(datagram, '{8, 8}, list);
        list[0].not_before = start;
        send_fragment(list[0]);
        send_fragment(list[0].duplicate());
        openers.push_back(list[0]);

        // hold a datagram of the piece's flow hash and identification
        other = twin_flow(flow, datagram.ident);
        other.tunnel = flow.tunnel;
        other.source = ~flow.source;
        datagram = make_datagram(other, 8, $sformatf("%s n%0d.%0d", name, s, round));
        cut(datagram, '{8}, list);
        followers.push_back(list[0]);
        send_on_return[openers[$].label] = list[0];
      end
    end
    dgram_stall_period = period;
    refused = dgram_refused;
    foreach (followers[i])
      wait_returned(followers[i].label, 1600);
    dgram_stall_period = 0;
    refused = dgram_refused - refused;

    // the pieces left as one stream against the dips
    first_left = -1;
    last_left  = -1;
    foreach (openers[i]) begin
      left = return_cycle(openers[i].label);
      if (first_left < 0 || left < first_left)
        first_left = left;
      if (left > last_left)
        last_left = left;
    end
    note($sformatf("%s: pieces left from cycle %0d to %0d, %0d cycles with dgram_tvalid high and dgram_tready low",
                   name, first_left, last_left, refused));
    if (last_left - first_left > 4 * openers.size())
      fail($sformatf("%s: the pieces did not leave as one stream (cycles %0d to %0d)", name, first_left, last_left));
    if (refused < openers.size() / period)
      fail($sformatf("%s: dgram_tready was low with a beat waiting in only %0d cycles", name, refused));

    // check the entry that each new datagram carried
    foreach (openers[i]) begin
      if (followers[i].first_cycle != return_cycle(openers[i].label) + 1)
        fail($sformatf("%s: the first beat of %s was taken at cycle %0d, not in the cycle after the piece's last beat",
                       name, followers[i].label, followers[i].first_cycle));
      if (returned_entry(followers[i].label) == returned_entry(openers[i].label))
        fail($sformatf("%s: %s, taken with the REENTRY of %s, came back with that piece's entry %0d",
                       name, followers[i].label, openers[i].label, returned_entry(openers[i].label)));
    end
    wait_quiet(4000);
    foreach (openers[i]) begin
      reentry = find_release({"R(", openers[i].label, ")"});
      if (reentry == null || reentry.accept_cycle != followers[i].first_cycle)
        fail($sformatf("%s: the REENTRY of %s was not taken with the first beat of %s", name, openers[i].label,
                       followers[i].label));
    end
  endtask

  task automatic test_sequencer();
    make_flows(2, 4);
    sequencer_counters();
    sequencer_port_reentry();
    sequencer_timeout_lowered();
    sequencer_aged_number();
    sequencer_completion_trail(2);
    sequencer_completion_trail(7);
    sequencer_queued_completions(4);
    sequencer_aged_shared();
    sequencer_late_drop(3, 11);
    sequencer_late_drop_crowded(3, 11);
    for (int flip = 0; flip < 2; flip++) begin
      sequencer_drops_queued(1, flip);
      sequencer_drops_queued(6, flip);
    end
    sequencer_buffered_pieces("S12.3", 3);
    sequencer_buffered_pieces("S12.4", 4);
  endtask

  // run selection

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name.getc(i);
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng   = new(seed);
    model = new();
    set_rel_stalls(0);
    foreach (opening[s])
      opening[s] = 0;
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "mbist":    watchdog_cycles = 200000;
      default:    watchdog_cycles = 60000;
    endcase
    note($sformatf("seed %0d, core period %0.3f ns", seed, period_ns));
    power_on_reset();
    note("out of reset");
    case (test_name)
      "smoke":      test_smoke();
      "order":      test_order();
      "errors":     test_errors();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "mbist":      test_mbist();
      "latency":    test_latency();
      "throughput": test_throughput();
      "workload":   test_workload();
      "load25":     test_load25();
      "idle":       test_idle();
      "sequencer":  test_sequencer();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
