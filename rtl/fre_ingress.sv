// Fragment ingress
module fre_ingress
  import fre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // fragment port
  input  logic                          frag_tvalid,
  output logic                          frag_tready,
  input  logic [DATA_W-1:0]             frag_tdata,
  input  logic [KEEP_W-1:0]             frag_tkeep,
  input  logic                          frag_tlast,
  input  logic [USER_W-1:0]             frag_tuser,

  // pending table lookup
  output logic                          fl_valid,
  output logic [31:0]                   fl_hash,
  output logic [15:0]                   fl_ident,
  output logic [15:0]                   fl_seq,
  input  logic                          fl_entry_valid,
  input  logic [ENTRY_W-1:0]            fl_entry,
  input  logic                          fl_room,

  // broadcast bus to the slices, one copy for each half of the strip
  output logic [NUM_SLICES-1:0]         ing_valid,
  output logic [1:0][DATA_W-1:0]        ing_data,
  output logic [1:0][KEEP_W-1:0]        ing_keep,
  output logic [1:0]                    ing_last,
  output logic [1:0]                    ing_first,
  output logic [1:0][USER_W-1:0]        ing_user,
  output logic [1:0][ENTRY_W-1:0]       ing_entry,
  input  logic [NUM_SLICES-1:0]         ing_credit
);

  localparam int BUFFER_DEPTH = 4;
  localparam int POINTER_W    = $clog2(BUFFER_DEPTH);
  localparam int FILL_W      = $clog2(BUFFER_DEPTH + 1);
  localparam int SLICE_W      = $clog2(NUM_SLICES);
  localparam int KEY_W        = 104;

  // CRC-16 of a key, most significant bit first, polynomial 0x1021
  function automatic logic [15:0] crc16(input logic [KEY_W-1:0] key, input logic [15:0] seed);
    logic [15:0] crc;
    logic        feedback;
    crc = seed;
    for (int bit_index = KEY_W - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ key[bit_index];
      crc      = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // fold a CRC to a slice number
  function automatic logic [SLICE_W-1:0] fold(input logic [15:0] crc);
    return crc[2:0] ^ crc[5:3] ^ crc[8:6] ^ crc[11:9] ^ crc[14:12] ^ {2'b00, crc[15]};
  endfunction

  // key bits that feed one bit of the slice number
  function automatic logic [KEY_W-1:0] slice_mask(input logic [1:0] slice_bit);
    logic [KEY_W-1:0] mask;
    logic [SLICE_W-1:0] folded;
    mask = '0;
    for (int bit_index = 0; bit_index < KEY_W; bit_index++) begin
      folded = fold(crc16(KEY_W'(1) << bit_index, 16'h0000));
      mask[bit_index] = folded[slice_bit];
    end
    return mask;
  endfunction

  // The CRC is linear, so each slice bit is a parity over a fixed key mask
  // plus the contribution of the 0xFFFF seed. This keeps the hash to one
  // balanced XOR tree per bit.
  localparam logic [KEY_W-1:0]   SLICE_MASK_0 = slice_mask(2'd0);
  localparam logic [KEY_W-1:0]   SLICE_MASK_1 = slice_mask(2'd1);
  localparam logic [KEY_W-1:0]   SLICE_MASK_2 = slice_mask(2'd2);
  localparam logic [SLICE_W-1:0] SLICE_SEED   = fold(crc16('0, 16'hFFFF));

  // port register
  logic                frag_tready_q;
  logic                expect_first_q;
  logic                port_valid_q;
  logic                port_first_q;
  logic [DATA_W-1:0]   port_data_q;
  logic [KEEP_W-1:0]   port_keep_q;
  logic                port_last_q;
  logic [USER_W-1:0]   port_user_q;

  // beat buffer
  localparam int BEAT_W = SLICE_W + 1 + USER_W + 1 + KEEP_W + DATA_W;

  logic [BEAT_W-1:0]   buffer_beat [BUFFER_DEPTH];
  logic [BEAT_W-1:0]   port_beat;
  logic [BEAT_W-1:0]   head_beat;
  logic [BUFFER_DEPTH-1:0] buffer_valid_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [FILL_W-1:0]   buffer_count_q;
  logic [SLICE_W-1:0]   packet_slice_q;

  // entry numbers returned by the lookup
  logic [ENTRY_W-1:0]   entry_q [BUFFER_DEPTH];
  logic [POINTER_W-1:0] entry_write_pointer_q;
  logic [POINTER_W-1:0] entry_read_pointer_q;
  logic [FILL_W-1:0]   entry_count_q;

  // credits, one thermometer code per slice
  logic [SLICE_CREDITS-1:0] credit_q [NUM_SLICES];
  logic [NUM_SLICES-1:0]    credit_return_q;
  logic [NUM_SLICES-1:0]    has_credit;

  // launch register
  logic [NUM_SLICES-1:0] launch_valid_q;

  // accept at the pin
  // Ready is gated with the synchronized reset, which falls with core_rst_n
  // but reaches frag_tready_q only at the next edge, so that no beat is
  // taken at that edge or before the first edge after power-up.
  logic frag_accept;
  logic expect_first_d;

  assign frag_tready    = frag_tready_q && rst_n;
  assign frag_accept    = frag_tvalid && frag_tready;
  assign expect_first_d = frag_accept ? frag_tlast : expect_first_q;

  // extract the key from the first beat
  logic [KEY_W-1:0]   port_key;
  logic [SLICE_W-1:0] port_hash_slice;
  logic [SLICE_W-1:0] port_slice;

  assign port_key = {port_data_q[12*8 +: 8], port_data_q[13*8 +: 8],
                     port_data_q[14*8 +: 8], port_data_q[15*8 +: 8],
                     port_data_q[16*8 +: 8], port_data_q[17*8 +: 8],
                     port_data_q[18*8 +: 8], port_data_q[19*8 +: 8],
                     port_data_q[4*8 +: 8],  port_data_q[5*8 +: 8],
                     port_data_q[9*8 +: 8],
                     port_user_q[USER_TUNNEL_LSB+8 +: 8], port_user_q[USER_TUNNEL_LSB +: 8]};

  assign port_hash_slice[0] = ^(port_key & SLICE_MASK_0) ^ SLICE_SEED[0];
  assign port_hash_slice[1] = ^(port_key & SLICE_MASK_1) ^ SLICE_SEED[1];
  assign port_hash_slice[2] = ^(port_key & SLICE_MASK_2) ^ SLICE_SEED[2];
  assign port_slice         = port_first_q ? port_hash_slice : packet_slice_q;

  // drive the lookup from the port register
  assign fl_valid = port_valid_q && port_first_q;
  assign fl_hash  = port_user_q[USER_HASH_LSB +: 32];
  assign fl_ident = {port_data_q[4*8 +: 8], port_data_q[5*8 +: 8]};
  assign fl_seq   = port_user_q[USER_SEQ_LSB +: 16];

  // select the head of the buffer
  logic [SLICE_W-1:0] head_slice;
  logic               head_first;
  logic               head_valid;
  logic               entry_ready;
  logic [ENTRY_W-1:0] head_entry;
  logic               launch;
  logic               launch_first;
  logic               buffer_write;
  logic               entry_write;

  assign port_beat   = {port_slice, port_first_q, port_user_q, port_last_q, port_keep_q, port_data_q};
  assign head_beat   = buffer_beat[read_pointer_q];
  assign head_valid  = buffer_valid_q[read_pointer_q];
  assign head_slice  = head_beat[BEAT_W-1 -: SLICE_W];
  assign head_first  = head_beat[BEAT_W-1-SLICE_W];

  // A first beat may leave in the cycle its entry number arrives, so the
  // lookup answer bypasses the entry queue when the queue is empty.
  assign entry_ready = (entry_count_q != '0) || fl_entry_valid;
  assign head_entry  = (entry_count_q != '0) ? entry_q[entry_read_pointer_q] : fl_entry;

  assign launch       = head_valid && has_credit[head_slice] && (!head_first || entry_ready);
  assign launch_first = launch && head_first;
  assign buffer_write = port_valid_q;
  assign entry_write  = fl_entry_valid && !(launch_first && entry_count_q == '0);

  // Ready counts the beats in the buffer, in the port register and the one
  // that may be accepted this cycle, less one launched now, so that a beat
  // accepted next cycle always finds room. The launch decision arrives
  // late, so it only selects between two checks formed from registers.
  logic [FILL_W+1:0] buffer_held;
  logic               buffer_room;
  logic               frag_tready_d;

  assign buffer_held   = (FILL_W+2)'(buffer_count_q) + (FILL_W+2)'(port_valid_q) + (FILL_W+2)'(frag_tready_q);
  assign buffer_room   = launch ? buffer_held <= (FILL_W+2)'(BUFFER_DEPTH)
                                : buffer_held < (FILL_W+2)'(BUFFER_DEPTH);
  assign frag_tready_d = buffer_room && (fl_room || !expect_first_d);

  // credit bookkeeping
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      has_credit[slice]  = credit_q[slice][0];
    end
  end

  // clock gates
  logic control_clk;
  logic port_clk;
  logic launch_clk;
  logic launch_entry_clk;

  // Open the control registers only when one of them can change: a beat
  // accepted or moving on, an entry number, a credit coming back or a change
  // of ready.
  fre_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (frag_accept || frag_tready_d != frag_tready_q || port_valid_q || launch ||
                  fl_entry_valid || launch_valid_q != '0 || credit_return_q != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  fre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (frag_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  fre_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  fre_clock_gate u_launch_entry_gate (
    .clk         (clk),
    .enable      (launch_first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (launch_entry_clk)
  );

  // port control and ready
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      frag_tready_q  <= 1'b0;
      expect_first_q <= 1'b1;
      port_valid_q   <= 1'b0;
      packet_slice_q <= '0;
    end else begin
      frag_tready_q  <= frag_tready_d;
      expect_first_q <= expect_first_d;
      port_valid_q   <= frag_accept;
      if (port_valid_q) begin
        packet_slice_q <= port_slice;
      end
    end
  end

  // port register
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_first_q <= 1'b0;
    end else begin
      port_first_q <= expect_first_q;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data_q <= frag_tdata;
    port_keep_q <= frag_tkeep;
    port_last_q <= frag_tlast;
    port_user_q <= frag_tuser;
  end

  // beat buffer entries
  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_buffer
    logic entry_clk;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      ((buffer_write && write_pointer_q == POINTER_W'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BEAT_W-1:0] beat_q;

    always_ff @(posedge entry_clk) begin
      beat_q <= port_beat;
    end

    assign buffer_beat[index] = beat_q;
  end

  // buffer pointers and valid flags
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      buffer_valid_q  <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      buffer_count_q  <= '0;
    end else begin
      for (int index = 0; index < BUFFER_DEPTH; index++) begin
        if (buffer_write && write_pointer_q == POINTER_W'(index)) begin
          buffer_valid_q[index] <= 1'b1;
        end else if (launch && read_pointer_q == POINTER_W'(index)) begin
          buffer_valid_q[index] <= 1'b0;
        end
      end
      if (buffer_write) begin
        write_pointer_q <= write_pointer_q + POINTER_W'(1);
      end
      if (launch) begin
        read_pointer_q <= read_pointer_q + POINTER_W'(1);
      end
      buffer_count_q <= buffer_count_q + FILL_W'(buffer_write) - FILL_W'(launch);
    end
  end

  // entry queue
  // Its gate opens on every lookup answer, which keeps the late launch
  // decision off the enable; the write itself still waits for entry_write.
  logic entry_clk;

  fre_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fl_entry_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (entry_write) begin
      entry_q[entry_write_pointer_q] <= fl_entry;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      entry_write_pointer_q <= '0;
      entry_read_pointer_q  <= '0;
      entry_count_q         <= '0;
    end else begin
      if (entry_write) begin
        entry_write_pointer_q <= entry_write_pointer_q + POINTER_W'(1);
      end
      if (launch_first && entry_count_q != '0) begin
        entry_read_pointer_q <= entry_read_pointer_q + POINTER_W'(1);
      end
      entry_count_q <= entry_count_q + FILL_W'(entry_write) - FILL_W'(launch_first && entry_count_q != '0);
    end
  end

  // credit counters
  // The returns land on the free clock, so the slices' credit pins stay off
  // the control gate's enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= ing_credit;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        credit_q[slice] <= '1;
      end
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (launch && head_slice == SLICE_W'(slice) && !credit_return_q[slice]) begin
          credit_q[slice] <= credit_q[slice] >> 1;
        end else if (credit_return_q[slice] && !(launch && head_slice == SLICE_W'(slice))) begin
          credit_q[slice] <= {credit_q[slice][SLICE_CREDITS-2:0], 1'b1};
        end
      end
    end
  end

  // launch valid
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      launch_valid_q <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        launch_valid_q[slice] <= launch && head_slice == SLICE_W'(slice);
      end
    end
  end

  // Load one launch register for each half of the strip, so that each copy stands at the
  // centre's edge on its side. With one copy, the bus to the far slices crossed the centre
  // first and missed setup at slice 7 by 201.2 ps after the tree (run top-t5n). The keep
  // attributes stop synthesis from merging the copies. The slices take the beat only with
  // ing_valid, so only the valid bits are reset.
  for (genvar half = 0; half < 2; half++) begin : g_launch
    (* keep *) logic [DATA_W-1:0]  data_q;
    (* keep *) logic [KEEP_W-1:0]  keep_q;
    (* keep *) logic               last_q;
    (* keep *) logic               first_q;
    (* keep *) logic [USER_W-1:0]  user_q;
    (* keep *) logic [ENTRY_W-1:0] launch_entry_q;

    (* keep *)
    always_ff @(posedge launch_clk) begin
      data_q  <= head_beat[0 +: DATA_W];
      keep_q  <= head_beat[DATA_W +: KEEP_W];
      last_q  <= head_beat[DATA_W + KEEP_W];
      first_q <= head_first;
      user_q  <= head_beat[DATA_W + KEEP_W + 1 +: USER_W];
    end

    (* keep *)
    always_ff @(posedge launch_entry_clk) begin
      launch_entry_q <= head_entry;
    end

    assign ing_data[half]  = data_q;
    assign ing_keep[half]  = keep_q;
    assign ing_last[half]  = last_q;
    assign ing_first[half] = first_q;
    assign ing_user[half]  = user_q;
    assign ing_entry[half] = launch_entry_q;
  end

  assign ing_valid = launch_valid_q;

endmodule
