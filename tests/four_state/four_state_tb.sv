// Four-state reset and idle testbench
`timescale 1ns/1ps
module four_state_tb;

  localparam int RESET_CYCLES = 64;
  localparam int ACTED_CYCLES = 16;
  localparam int IDLE_CYCLES  = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;

  logic         frag_tvalid = 1'b0;
  wire          frag_tready;
  logic [255:0] frag_tdata = '0;
  logic [31:0]  frag_tkeep = '0;
  logic         frag_tlast = 1'b0;
  logic [63:0]  frag_tuser = '0;

  wire          dgram_tvalid;
  logic         dgram_tready = 1'b1;
  wire  [255:0] dgram_tdata;
  wire  [31:0]  dgram_tkeep;
  wire          dgram_tlast;
  wire  [63:0]  dgram_tuser;

  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [63:0]  desc_data = '0;

  wire          rel_valid;
  logic         rel_ready = 1'b1;
  wire  [63:0]  rel_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  pauillac_fre dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #5 apb_pclk = ~apb_pclk;

  // checking starts once each reset has acted, while it is still asserted
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;
  int   core_edges;
  int   apb_edges;
  int   unknown_control;
  int   unknown_data;
  int   dgram_beats;
  int   dgram_packets;
  int   releases;

  // Icarus gets $isunknown wrong on a concatenation, so reduce the bits instead.
  function automatic bit has_unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  // check the core outputs at every core clock edge
  always @(posedge core_clk) begin
    if (core_checking) begin
      core_edges++;
      if (has_unknown({frag_tready, dgram_tvalid, dgram_tlast, desc_ready, rel_valid, scan_out})) begin
        unknown_control++;
        if (unknown_control <= 10) begin
          $display("four-state: FAIL at %0t: frag_tready %b dgram_tvalid %b dgram_tlast %b desc_ready %b rel_valid %b scan_out %h",
                   $realtime, frag_tready, dgram_tvalid, dgram_tlast, desc_ready, rel_valid, scan_out);
        end
      end
      if (dgram_tvalid === 1'b1 && has_unknown({dgram_tkeep, dgram_tuser})) begin
        unknown_data++;
        if (unknown_data <= 10) begin
          $display("four-state: FAIL at %0t: dgram_tkeep %h dgram_tuser %h while dgram_tvalid is 1",
                   $realtime, dgram_tkeep, dgram_tuser);
        end
      end
      if (dgram_tvalid === 1'b1) begin
        for (int lane = 0; lane < 32; lane++) begin
          if (dgram_tkeep[lane] === 1'b1 && has_unknown(dgram_tdata[8 * lane +: 8])) begin
            unknown_data++;
            if (unknown_data <= 10) begin
              $display("four-state: FAIL at %0t: dgram_tdata lane %0d is %h under a set tkeep bit",
                       $realtime, lane, dgram_tdata[8 * lane +: 8]);
            end
          end
        end
      end
      if (rel_valid === 1'b1 && has_unknown(rel_data)) begin
        unknown_data++;
        if (unknown_data <= 10) begin
          $display("four-state: FAIL at %0t: rel_data %h while rel_valid is 1", $realtime, rel_data);
        end
      end
      if (dgram_tvalid === 1'b1 && dgram_tready === 1'b1) begin
        dgram_beats++;
        if (dgram_tlast === 1'b1) begin
          dgram_packets++;
          $display("four-state: packet out, outcome %0d, %0d beats so far", dgram_tuser[39:38], dgram_beats);
        end
      end
      if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
        releases++;
        $display("four-state: descriptor released, %h", rel_data);
      end
    end
  end

  // check the APB outputs at every APB clock edge
  always @(posedge apb_pclk) begin
    if (apb_checking) begin
      apb_edges++;
      if (has_unknown({apb_pready, apb_pslverr})) begin
        unknown_control++;
        if (unknown_control <= 10) begin
          $display("four-state: FAIL at %0t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && has_unknown(apb_prdata)) begin
        unknown_data++;
        $display("four-state: FAIL at %0t: apb_prdata %h on a completed read", $realtime, apb_prdata);
      end
    end
  end

  // Send one packet of the given bytes on frag_*.
  task automatic send_packet(input logic [7:0] bytes [], input logic [63:0] user);
    int offset;
    offset = 0;
    while (offset < bytes.size()) begin
      @(negedge core_clk);
      frag_tvalid = 1'b1;
      frag_tuser  = user;
      frag_tdata  = '0;
      frag_tkeep  = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (offset + lane < bytes.size()) begin
          frag_tdata[8 * lane +: 8] = bytes[offset + lane];
          frag_tkeep[lane] = 1'b1;
        end
      end
      frag_tlast = (offset + 32 >= bytes.size());
      @(posedge core_clk);
      while (frag_tready !== 1'b1) begin
        @(posedge core_clk);
      end
      offset += 32;
    end
    @(negedge core_clk);
    frag_tvalid = 1'b0;
    frag_tlast  = 1'b0;
  endtask

  // Build an IPv4 fragment with a counting payload.
  task automatic make_fragment(output logic [7:0] bytes [], input logic [7:0] version_ihl,
                               input int payload, input int unit_offset, input bit more);
    int total;
    total = 20 + payload;
    bytes = new[total];
    for (int index = 0; index < total; index++) begin
      bytes[index] = 8'(index + unit_offset * 8);
    end
    bytes[0]  = version_ihl;
    bytes[1]  = 8'h00;
    bytes[2]  = 8'(total >> 8);
    bytes[3]  = 8'(total);
    bytes[4]  = 8'h12;
    bytes[5]  = 8'h34;
    bytes[6]  = {2'b00, more, 5'(unit_offset >> 8)};
    bytes[7]  = 8'(unit_offset);
    bytes[8]  = 8'd64;
    bytes[9]  = 8'd17;
    bytes[10] = 8'h00;
    bytes[11] = 8'h00;
    bytes[12] = 8'd10;
    bytes[13] = 8'd0;
    bytes[14] = 8'd0;
    bytes[15] = 8'd1;
    bytes[16] = 8'd10;
    bytes[17] = 8'd0;
    bytes[18] = 8'd0;
    bytes[19] = 8'd2;
  endtask

  // Run one APB access and return its read data.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge apb_pclk);
    end
    read_data = apb_prdata;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [7:0]  first_fragment [];
  logic [7:0]  last_fragment [];
  logic [7:0]  bypassed [];
  logic [31:0] read_data;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("four-state: resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (ACTED_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_checking = 1'b1;
    apb_checking = 1'b1;
    $display("four-state: checking every edge from %0t, %0d core cycles into reset", $realtime, ACTED_CYCLES);
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    $display("four-state: resets released at %0t", $realtime);

    // idle
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("four-state: %0d idle cycles done", IDLE_CYCLES);

    // registers
    apb_access(1'b0, 12'h000, 32'h0, read_data);
    $display("four-state: ID reads %h", read_data);
    apb_access(1'b1, 12'h00C, 32'hA5A5_0F0F, read_data);
    apb_access(1'b0, 12'h00C, 32'h0, read_data);
    $display("four-state: SCRATCH reads %h", read_data);

    // a datagram in two fragments, then a bypassed packet
    make_fragment(first_fragment, 8'h45, 32, 0, 1'b1);
    make_fragment(last_fragment, 8'h45, 16, 4, 1'b0);
    make_fragment(bypassed, 8'h46, 40, 0, 1'b0);
    send_packet(first_fragment, {16'h0001, 16'd1, 32'hCAFE_0001});
    send_packet(last_fragment, {16'h0001, 16'd2, 32'hCAFE_0001});
    send_packet(bypassed, {16'h0002, 16'd3, 32'hBEEF_0002});
    $display("four-state: 3 fragments sent");

    // a PLAIN descriptor of another flow
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_data  = {1'b0, 1'b0, 8'h00, 6'h00, 16'd4, 32'h0000_7777};
    @(posedge core_clk);
    while (desc_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    desc_valid = 1'b0;

    repeat (200) @(posedge core_clk);

    $display("four-state: %0d core edges and %0d APB edges checked, %0d packets (%0d beats) and %0d descriptors out",
             core_edges, apb_edges, dgram_packets, dgram_beats, releases);
    if (unknown_control == 0 && unknown_data == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d edges with an unknown control output, %0d with unknown data under a valid",
               unknown_control, unknown_data);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("FOUR STATE FAIL: watchdog expired");
    $finish;
  end

endmodule
