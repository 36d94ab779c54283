// Datagram egress
module fre_egress
  import fre_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // slot protocol
  input  logic [NUM_SLICES-1:0]               eg_req,
  input  logic [NUM_SLICES-1:0][LEN_W-1:0]    eg_len,
  output logic [NUM_SLICES-1:0]               eg_grant,
  output logic                                eg_slot,

  // slice output registers
  input  logic [NUM_SLICES-1:0]               eg_valid,
  input  logic [NUM_SLICES-1:0][DATA_W-1:0]   eg_data,
  input  logic [NUM_SLICES-1:0][KEEP_W-1:0]   eg_keep,
  input  logic [NUM_SLICES-1:0]               eg_last,
  input  logic [NUM_SLICES-1:0][USER_W-1:0]   eg_user,

  // packet completions still on their way to the pending table
  input  logic [NUM_SLICES-1:0]               cmp_pending,

  // fragments dropped against a context, from its last beat
  output logic                                drop_valid,
  output logic [ENTRY_W-1:0]                  drop_entry,
  output logic [USER_DROPS_W-1:0]             drop_count,

  // datagram port
  output logic                                dgram_tvalid,
  input  logic                                dgram_tready,
  output logic [DATA_W-1:0]                   dgram_tdata,
  output logic [KEEP_W-1:0]                   dgram_tkeep,
  output logic                                dgram_tlast,
  output logic [USER_W-1:0]                   dgram_tuser
);

  localparam int ZERO_LSB     = USER_DROPS_LSB;
  localparam int ZERO_W       = USER_DROPS_W;
  localparam int KEPT_USER_W  = USER_W - ZERO_W;
  localparam int BEAT_W       = DATA_W + KEEP_W + 1 + KEPT_USER_W;
  localparam int BUFFER_DEPTH = 4;
  localparam int POINTER_W    = $clog2(BUFFER_DEPTH);
  localparam int FILL_W      = $clog2(BUFFER_DEPTH + 1);
  localparam int SLICE_W      = $clog2(NUM_SLICES);

  // A slice needs up to two cycles after it sees its grant to drop eg_req
  // or present its next length, and eg_req is registered here, so a
  // granted slice is ignored for four cycles to avoid a second grant for
  // the same packet.
  localparam int HOLDOFF_CYCLES = 4;

  // Beats committed to the port: slots in flight (three register stages),
  // the centre register, the skid buffer and the port register. A slot is
  // issued only when all of them fit.
  localparam int CAPACITY = BUFFER_DEPTH + 1;

  // request registers
  logic [NUM_SLICES-1:0]            request_q;
  logic [NUM_SLICES-1:0][LEN_W-1:0] length_q;

  // arbiter
  logic [NUM_SLICES-1:0] grant_q;
  logic [NUM_SLICES-1:0] holdoff_q [HOLDOFF_CYCLES-1];
  logic [NUM_SLICES-1:0] last_grant_q;
  logic                  busy_q;
  logic                  unknown_q;
  logic                  armed_q;
  logic [1:0]            arm_delay_q;
  logic [LEN_W-1:0]      slots_left_q;

  // slot pipeline, with the slice that each slot serves
  logic               slot_q;
  logic               slot_slice_q;
  logic               slot_arrive_q;
  logic [SLICE_W-1:0] slot_slice_index_q;
  logic [SLICE_W-1:0] slot_arrive_index_q;

  // centre register
  logic               centre_valid_q;
  logic [BEAT_W-1:0]  centre_beat_q;
  logic [SLICE_W-1:0] centre_slice_q;
  logic [ZERO_W-1:0]  centre_drops_q;
  logic               after_last_q;

  // skid buffer
  logic [BEAT_W-1:0]       buffer_beat [BUFFER_DEPTH];
  logic [SLICE_W-1:0]      buffer_slice [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_wait;
  logic [POINTER_W-1:0]    write_pointer_q;
  logic [POINTER_W-1:0]    read_pointer_q;
  logic [FILL_W-1:0]      buffer_count_q;

  // port register
  logic               port_valid_q;
  logic [BEAT_W-1:0]  port_beat_q;
  logic [SLICE_W-1:0] port_slice_q;
  logic               port_hold_q;

  // collect the slices' output registers
  // Bits 47:40 of eg_user carry a context's drops on its last beat. They stop
  // at the centre register, and dgram_tuser has zero in their place. The
  // slices stand in a row with the centre between slices 3 and 4, so each
  // half is ORed as a chain from its outermost slice inward. Each link is
  // kept, so that synthesis leaves one OR stage per slice for the placer to
  // put beside that slice, and one bus, not one per slice, crosses each
  // slice on its way to the centre.
  localparam int WORD_W = BEAT_W + ZERO_W + 1;
  localparam int HALF   = NUM_SLICES / 2;
  logic              collect_valid;
  logic [ZERO_W-1:0] collect_drops;
  logic [BEAT_W-1:0] collect_beat;
  logic [NUM_SLICES-1:0][WORD_W-1:0] slice_word;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_word
    logic [USER_W-1:0] slice_user;
    assign slice_user        = eg_user[slice];
    assign slice_word[slice] = {eg_valid[slice], slice_user[ZERO_LSB +: ZERO_W], slice_user[USER_W-1:USER_TUNNEL_LSB],
                                slice_user[ZERO_LSB-1:0], eg_last[slice], eg_keep[slice], eg_data[slice]};
  end

  for (genvar stage = 0; stage < HALF; stage++) begin : g_chain
    (* keep *) logic [WORD_W-1:0] west_link;
    (* keep *) logic [WORD_W-1:0] east_link;
    if (stage == 0) begin : g_end
      assign west_link = slice_word[0];
      assign east_link = slice_word[NUM_SLICES-1];
    end else begin : g_link
      assign west_link = g_chain[stage-1].west_link | slice_word[stage];
      assign east_link = g_chain[stage-1].east_link | slice_word[NUM_SLICES-1-stage];
    end
  end
  assign {collect_valid, collect_drops, collect_beat} = g_chain[HALF-1].west_link | g_chain[HALF-1].east_link;

  // end of the current packet
  logic centre_last;
  logic last_slot_now;
  logic unknown_done;
  logic arbiter_free;

  assign centre_last   = centre_beat_q[DATA_W + KEEP_W];
  assign last_slot_now = !unknown_q && slot_q && slots_left_q == LEN_W'(1);
  assign unknown_done  = unknown_q && armed_q && centre_valid_q && centre_last;
  assign arbiter_free  = !busy_q || last_slot_now || unknown_done;

  // round robin after the last grant
  logic [NUM_SLICES-1:0] holdoff_mask;
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] eligible_after;
  logic [NUM_SLICES-1:0] after_last;
  logic [NUM_SLICES-1:0] pick;
  logic [NUM_SLICES-1:0] grant_d;
  logic [LEN_W-1:0]      grant_length;

  always_comb begin
    holdoff_mask = grant_q;
    for (int stage = 0; stage < HOLDOFF_CYCLES - 1; stage++) begin
      holdoff_mask = holdoff_mask | holdoff_q[stage];
    end
  end

  assign eligible       = request_q & ~holdoff_mask;
  assign after_last     = ~((last_grant_q << 1) - NUM_SLICES'(1)) & ~last_grant_q;
  assign eligible_after = eligible & after_last;
  assign pick           = (eligible_after != '0) ? (eligible_after & (~eligible_after + NUM_SLICES'(1)))
                                                 : (eligible & (~eligible + NUM_SLICES'(1)));
  assign grant_d        = arbiter_free ? pick : '0;

  always_comb begin
    grant_length = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (pick[slice]) begin
        grant_length = grant_length | length_q[slice];
      end
    end
  end

  // count slots of the packet in progress
  logic             granting;
  logic             busy_d;
  logic [LEN_W-1:0] slots_left_d;

  assign granting     = arbiter_free && eligible != '0;
  assign busy_d       = granting || (busy_q && !arbiter_free);
  assign slots_left_d = granting ? grant_length : slots_left_q - LEN_W'(slot_q);

  // issue a slot when every committed beat still fits
  logic               port_leave;
  logic [FILL_W+1:0] committed;
  logic               slot_d;

  // Both outcomes of the room check are formed from registers, so that
  // dgram_tready only selects between them.
  assign port_leave = dgram_tvalid && dgram_tready;
  assign committed  = (FILL_W+2)'(slot_q) + (FILL_W+2)'(slot_slice_q) + (FILL_W+2)'(slot_arrive_q) +
                      (FILL_W+2)'(centre_valid_q) + (FILL_W+2)'(buffer_count_q) + (FILL_W+2)'(port_valid_q);
  assign slot_d     = busy_d && (port_leave ? committed <= (FILL_W+2)'(CAPACITY)
                                            : committed < (FILL_W+2)'(CAPACITY));

  // move beats through the skid buffer
  logic buffer_empty;
  logic port_free;
  logic port_load;
  logic pass_through;
  logic buffer_write;
  logic buffer_read;

  assign buffer_empty = buffer_count_q == '0;
  assign port_free    = !port_valid_q || (!port_hold_q && dgram_tready);
  assign pass_through = centre_valid_q && buffer_empty && port_free;
  assign buffer_read  = !buffer_empty && port_free;
  assign buffer_write = centre_valid_q && !pass_through;
  assign port_load    = pass_through || buffer_read;

  // clock gates
  logic arbiter_clk;
  logic centre_clk;
  logic port_clk;
  logic port_valid_clk;

  fre_clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (request_q != '0 || busy_q || holdoff_mask != '0 || slot_q || slot_slice_q ||
                  slot_arrive_q || centre_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  fre_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (slot_arrive_q || centre_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  // The port register's gate opens on a load alone. With dgram_tready
  // selecting load or hold at its 345 data inputs instead, its fanout to
  // them missed setup by 151.2 ps after the tree (run top-t10c); the gate's
  // copies (cts_prepare.tcl) take it at nine pins.
  fre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  fre_clock_gate u_port_valid_gate (
    .clk         (clk),
    .enable      (port_valid_q || centre_valid_q || !buffer_empty || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_valid_clk)
  );

  // Requests and lengths are sampled on the free-running clock because a
  // slice can change them in any cycle, and a gate enable taken from the
  // far slices would not meet timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      length_q  <= '0;
    end else begin
      request_q <= eg_req;
      length_q  <= eg_len;
    end
  end

  // arbiter state
  always_ff @(posedge arbiter_clk) begin
    if (!rst_n) begin
      grant_q       <= '0;
      last_grant_q  <= NUM_SLICES'(1) << (NUM_SLICES - 1);
      busy_q        <= 1'b0;
      unknown_q     <= 1'b0;
      armed_q       <= 1'b0;
      arm_delay_q   <= '0;
      slots_left_q  <= '0;
      slot_q        <= 1'b0;
      slot_slice_q  <= 1'b0;
      slot_arrive_q <= 1'b0;
      for (int stage = 0; stage < HOLDOFF_CYCLES - 1; stage++) begin
        holdoff_q[stage] <= '0;
      end
    end else begin
      grant_q       <= grant_d;
      busy_q        <= busy_d;
      slots_left_q  <= slots_left_d;

      // Slots issued after the eg_last beat of a packet of unknown length
      // carry no beat. They are dropped from the pipeline when that beat
      // reaches the centre register, because counted as committed beats they
      // would hold back the slots of the packet granted next, and a short
      // dgram_tready dip would then split that packet.
      slot_q        <= slot_d;
      slot_slice_q  <= slot_q && !unknown_done;
      slot_arrive_q <= slot_slice_q && !unknown_done;
      holdoff_q[0]  <= grant_q;
      for (int stage = 1; stage < HOLDOFF_CYCLES - 1; stage++) begin
        holdoff_q[stage] <= holdoff_q[stage-1];
      end
      if (granting) begin
        last_grant_q <= grant_d;
        unknown_q    <= grant_length == '0;
      end

      // An unknown-length packet ends on its own eg_last at the centre
      // register. Beats of the packet before it can still arrive in the
      // first three cycles after the grant, so the check waits for them.
      if (granting) begin
        armed_q     <= 1'b0;
        arm_delay_q <= 2'd3;
      end else if (arm_delay_q != '0) begin
        arm_delay_q <= arm_delay_q - 2'd1;
        armed_q     <= arm_delay_q == 2'd1;
      end
    end
  end

  // follow each slot's slice to the centre
  // A slot serves the packet of the last grant, which is registered with the packet's first
  // slot, so the slot's beat reaches the centre register with the slice that it came from.
  logic [SLICE_W-1:0] serving_slice;

  always_comb begin
    serving_slice = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (last_grant_q[slice]) begin
        serving_slice = serving_slice | SLICE_W'(slice);
      end
    end
  end

  always_ff @(posedge arbiter_clk) begin
    slot_slice_index_q  <= serving_slice;
    slot_arrive_index_q <= slot_slice_index_q;
  end

  // centre register
  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      centre_valid_q <= 1'b0;
    end else begin
      centre_valid_q <= slot_arrive_q && collect_valid;
    end
  end

  always_ff @(posedge centre_clk) begin
    centre_beat_q  <= collect_beat;
    centre_drops_q <= collect_drops;
    centre_slice_q <= slot_arrive_index_q;
  end

  // register the drops for the pending table
  // The table takes them ahead of the slices' completions and writes them in
  // the cycle after the last beat is on dgram_*, so that a first beat taken
  // with the packet's REENTRY finds them applied.
  logic report;
  logic report_clk;
  logic report_data_clk;

  assign report = centre_valid_q && centre_drops_q != '0;

  fre_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report || drop_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  fre_clock_gate u_report_data_gate (
    .clk         (clk),
    .enable      (report),
    .test_enable (scan_en),
    .gated_clk   (report_data_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= report;
    end
  end

  always_ff @(posedge report_data_clk) begin
    drop_entry <= centre_beat_q[DATA_W + KEEP_W + 1 + USER_ENTRY_LSB +: ENTRY_W];
    drop_count <= centre_drops_q;
  end

  // mark the first beat of each packet
  // The flag follows the centre register, not the collection, so that the chain's last links
  // keep their single load.
  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      after_last_q <= 1'b1;
    end else if (centre_valid_q) begin
      after_last_q <= centre_last;
    end
  end

  // A first beat waits at the port register while its slice has a packet completion on the
  // way to the pending table. The flag is taken here, before the slice can post the
  // completion of its next packet, and the port only waits for the flag to fall.
  logic centre_wait;

  assign centre_wait = after_last_q && cmp_pending[centre_slice_q];

  // skid buffer entries
  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_buffer
    logic entry_clk;

    // An entry opens for every beat at the centre register while the write
    // pointer is on it, unless the beat surely passes through (the buffer is
    // empty and the port register free). A beat that passes through all the
    // same leaves the entry free, as the pointer stays. dgram_tready stays
    // off the enable: from the port, it missed setup at the gate by 206.4 ps
    // after the tree (run top-t9k).
    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      ((centre_valid_q && !(buffer_empty && !port_valid_q) &&
                     write_pointer_q == POINTER_W'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BEAT_W-1:0]  beat_q;
    logic [SLICE_W-1:0] slice_q;
    logic               wait_q;

    always_ff @(posedge entry_clk) begin
      beat_q  <= centre_beat_q;
      slice_q <= centre_slice_q;
      wait_q  <= centre_wait;
    end

    assign buffer_beat[index]  = beat_q;
    assign buffer_slice[index] = slice_q;
    assign buffer_wait[index]  = wait_q;
  end

  // hold a waiting first beat in the port register
  // dgram_tready only selects between the two outcomes, which are formed from registers.
  logic [SLICE_W-1:0] load_slice;
  logic               load_wait;
  logic               hold_if_free;
  logic               hold_if_stay;

  assign load_slice   = buffer_empty ? centre_slice_q : buffer_slice[read_pointer_q];
  assign load_wait    = buffer_empty ? centre_wait : buffer_wait[read_pointer_q];
  assign hold_if_free = (centre_valid_q || !buffer_empty) && load_wait && cmp_pending[load_slice];
  assign hold_if_stay = port_valid_q && port_hold_q && cmp_pending[port_slice_q];

  // skid buffer pointers and port valid
  always_ff @(posedge port_valid_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      buffer_count_q  <= '0;
      port_valid_q    <= 1'b0;
      port_hold_q     <= 1'b0;
    end else begin
      port_hold_q <= port_free ? hold_if_free : hold_if_stay;
      if (buffer_write) begin
        write_pointer_q <= write_pointer_q + POINTER_W'(1);
      end
      if (buffer_read) begin
        read_pointer_q <= read_pointer_q + POINTER_W'(1);
      end
      buffer_count_q <= buffer_count_q + FILL_W'(buffer_write) - FILL_W'(buffer_read);
      if (port_free) begin
        port_valid_q <= port_load;
      end
    end
  end

  // port register, from the buffer first to keep order
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_beat_q  <= '0;
      port_slice_q <= '0;
    end else begin
      port_beat_q  <= buffer_empty ? centre_beat_q : buffer_beat[read_pointer_q];
      port_slice_q <= load_slice;
    end
  end

  logic [KEPT_USER_W-1:0] port_user;

  // Valid is gated with the synchronized reset, which falls with core_rst_n
  // but reaches port_valid_q only at the next edge, so that no beat leaves
  // at that edge, and with the hold of a first beat.
  assign eg_grant     = grant_q;
  assign eg_slot      = slot_q;
  assign dgram_tvalid = port_valid_q && !port_hold_q && rst_n;
  assign dgram_tdata  = port_beat_q[0 +: DATA_W];
  assign dgram_tkeep  = port_beat_q[DATA_W +: KEEP_W];
  assign dgram_tlast  = port_beat_q[DATA_W + KEEP_W];
  assign port_user    = port_beat_q[DATA_W + KEEP_W + 1 +: KEPT_USER_W];
  assign dgram_tuser  = {port_user[KEPT_USER_W-1:ZERO_LSB], ZERO_W'(0), port_user[ZERO_LSB-1:0]};

endmodule
