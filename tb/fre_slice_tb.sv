// Slice testbench for drop reports
module fre_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int         CREDITS      = 6;
  localparam int         BEAT_BYTES   = 32;
  localparam int         HEADER_BYTES = 20;
  localparam int         TICK_CYCLES  = 256;
  localparam int         BYPASSED     = 2;
  localparam int         ASSEMBLED    = 0;
  localparam logic [3:0] REG_DROPPED  = 4'h3;

  // design ports
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [3:0]   scan_out;
  logic         timer_tick  = 1'b0;
  logic         ing_valid   = 1'b0;
  logic [255:0] ing_data    = '0;
  logic [31:0]  ing_keep    = '0;
  logic         ing_last    = 1'b0;
  logic         ing_first   = 1'b0;
  logic [63:0]  ing_user    = '0;
  logic [5:0]   ing_entry   = '0;
  logic         ing_credit;
  logic         eg_req;
  logic [6:0]   eg_len;
  logic         eg_grant    = 1'b0;
  logic         eg_slot     = 1'b0;
  logic         eg_valid;
  logic [255:0] eg_data;
  logic [31:0]  eg_keep;
  logic         eg_last;
  logic [63:0]  eg_user;
  logic         cmp_valid;
  logic         cmp_ready   = 1'b0;
  logic [5:0]   cmp_entry;
  logic [8:0]   cmp_frags;
  logic [2:0]   cmp_pkts;
  logic         rb_sel      = 1'b0;
  logic [3:0]   rb_addr     = '0;
  logic         rb_ack;
  logic [31:0]  rb_rdata;

  fre_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .slice_id    (3'd0),
    .timer_tick  (timer_tick),
    .cfg_timeout (16'd1),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_keep    (ing_keep),
    .ing_last    (ing_last),
    .ing_first   (ing_first),
    .ing_user    (ing_user),
    .ing_entry   (ing_entry),
    .ing_credit  (ing_credit),
    .eg_req      (eg_req),
    .eg_len      (eg_len),
    .eg_grant    (eg_grant),
    .eg_slot     (eg_slot),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_keep     (eg_keep),
    .eg_last     (eg_last),
    .eg_user     (eg_user),
    .cmp_valid   (cmp_valid),
    .cmp_ready   (cmp_ready),
    .cmp_entry   (cmp_entry),
    .cmp_frags   (cmp_frags),
    .cmp_pkts    (cmp_pkts),
    .evict_valid (1'b0),
    .evict_entry (6'd0),
    .rb_sel      (rb_sel),
    .rb_write    (1'b0),
    .rb_addr     (rb_addr),
    .rb_wdata    (32'd0),
    .rb_ack      (rb_ack),
    .rb_rdata    (rb_rdata)
  );

  // bench state
  real    period_ns = 1.0;
  longint cycle     = 0;
  bit     failed    = 1'b0;
  string  test_name = "drops";
  string  only      = "";

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         first;
    logic [63:0]  user;
    logic [5:0]   entry;
    longint       not_before;
  } beat_t;

  typedef struct {
    int     outcome;
    int     entry;
    int     bytes;
    int     drops;
    longint last_cycle;
  } packet_t;

  typedef struct {
    int     entry;
    int     frags;
    int     pkts;
    longint at;
  } completion_t;

  beat_t       beats[$];
  packet_t     packets[$];
  completion_t completions[$];
  int          credits        = CREDITS;
  bit          grant_hold     = 1'b0;
  bit          cmp_hold       = 1'b0;
  longint      grant_at       = 0;
  longint      grant_cycle    = -1;
  longint      first_grant    = -1;
  bit          sending        = 1'b0;
  int          cooldown       = 0;
  int          packet_bytes   = 0;
  logic [63:0] packet_user    = '0;
  longint      drops_counted  = 0;
  bit          answered       = 1'b0;
  bit          read_request   = 1'b0;
  logic [3:0]  read_address   = '0;
  logic [31:0] answer         = '0;

  // clock and timer ticks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    timer_tick <= (cycle % TICK_CYCLES) == TICK_CYCLES - 1;
    if (cycle > 200000)
      fail("watchdog: the run did not end within 200,000 cycles");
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

  // feed beats while the slice has credits
  always @(posedge clk) begin
    if (ing_credit)
      credits = credits + 1;
    ing_valid <= 1'b0;
    if (rst_n && beats.size() > 0 && credits > 0 && beats[0].not_before <= cycle) begin
      ing_valid <= 1'b1;
      ing_data  <= beats[0].data;
      ing_keep  <= beats[0].keep;
      ing_last  <= beats[0].last;
      ing_first <= beats[0].first;
      ing_user  <= beats[0].user;
      ing_entry <= beats[0].entry;
      credits    = credits - 1;
      void'(beats.pop_front());
    end
  end

  // grant one packet at a time and offer a slot in every cycle
  always @(posedge clk) begin
    eg_grant <= 1'b0;
    eg_slot  <= rst_n;
    if (sending) begin
      if (eg_valid && eg_last)
        sending = 1'b0;
    end else if (cooldown > 0) begin
      cooldown = cooldown - 1;
    end else if (eg_req && !grant_hold && cycle >= grant_at) begin
      eg_grant   <= 1'b1;
      grant_cycle = cycle;
      if (first_grant < 0)
        first_grant = cycle;
      sending     = 1'b1;
      cooldown    = 4;
    end
  end

  // collect packets, completions and register answers
  always @(posedge clk) begin
    cmp_ready <= rst_n && !cmp_hold;
    rb_addr   <= read_address;
    rb_sel    <= read_request;
    read_request = 1'b0;
    if (rb_ack) begin
      answered = 1'b1;
      answer   = rb_rdata;
    end
    if (cmp_valid && cmp_ready)
      completions.push_back('{int'(cmp_entry), int'(cmp_frags), int'(cmp_pkts), cycle});
    if (eg_valid) begin
      for (int lane = 0; lane < 32; lane++)
        packet_bytes += int'(eg_keep[lane]);
      if (!eg_last && eg_user[47:40] != '0)
        fail($sformatf("cycle %0d: a beat before the last carries %0d in eg_user[47:40]", cycle, eg_user[47:40]));
      if (eg_last) begin
        packets.push_back('{int'(eg_user[39:38]), int'(eg_user[37:32]), packet_bytes, int'(eg_user[47:40]), cycle});
        packet_bytes = 0;
      end
    end
  end

  // stimulus helpers

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // queue one fragment: a 20-byte header, then its payload
  function automatic void send_fragment(logic [15:0] ident, int offset_units, int payload, bit more,
                                        logic [5:0] entry, longint not_before);
    byte unsigned bytes[$];
    int          total;
    int          count;
    beat_t       beat;
    total = HEADER_BYTES + payload;
    bytes = {8'h45, 8'h00, 8'(total >> 8), 8'(total), ident[15:8], ident[7:0],
             8'({more, 13'(offset_units)} >> 8), 8'(offset_units), 8'd64, 8'd17, 8'd0, 8'd0,
             8'd10, 8'd1, 8'd2, 8'd3, 8'd10, 8'd4, 8'd5, 8'd6};
    for (int index = 0; index < payload; index++)
      bytes.push_back(8'(offset_units * 8 + index));
    for (int start = 0; start < total; start += BEAT_BYTES) begin
      count      = (total - start < BEAT_BYTES) ? total - start : BEAT_BYTES;
      beat.data  = '0;
      beat.keep  = '0;
      for (int lane = 0; lane < count; lane++) begin
        beat.data[8*lane +: 8] = bytes[start + lane];
        beat.keep[lane]        = 1'b1;
      end
      beat.first      = (start == 0);
      beat.last       = (start + BEAT_BYTES >= total);
      beat.user       = {16'h00A5, 16'd0, 32'h1234_5678};
      beat.entry      = entry;
      beat.not_before = not_before;
      beats.push_back(beat);
    end
  endfunction

  // the two fragments of a 128-byte datagram
  function automatic void send_datagram(logic [15:0] ident, logic [5:0] entry);
    send_fragment(ident, 0, 64, 1'b1, entry, 0);
    send_fragment(ident, 8, 64, 1'b0, entry, 0);
  endfunction

  task automatic wait_request(string name);
    for (int wait_count = 0; !eg_req; wait_count++) begin
      if (wait_count > 500)
        fail($sformatf("%s: the slice did not ask for its egress", name));
      @(posedge clk);
    end
  endtask

  task automatic wait_packets(string name, int count);
    for (int wait_count = 0; packets.size() < count || beats.size() > 0; wait_count++) begin
      if (wait_count > 2000)
        fail($sformatf("%s: %0d of %0d packets came back", name, packets.size(), count));
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  // The select is driven from the clocked block below, with the address
  // set a cycle ahead and held, as the top's request register does.
  task automatic read_register(input logic [3:0] addr, output logic [31:0] data);
    read_address = addr;
    wait_cycles(2);
    answered     = 1'b0;
    read_request = 1'b1;
    for (int wait_count = 0; !answered; wait_count++) begin
      if (wait_count > 8)
        fail("the slice did not answer a register read");
      @(posedge clk);
    end
    data = answer;
  endtask

  // The completions of a case: every packet's completion, and none for a
  // drop, since drops ride on the last beat.
  function automatic void check_completions(string name, completion_t want[$]);
    if (completions.size() != want.size())
      fail($sformatf("%s: %0d completions, not %0d (first: entry %0d, %0d fragments, %0d packets)", name,
                     completions.size(), want.size(), completions.size() > 0 ? completions[0].entry : -1,
                     completions.size() > 0 ? completions[0].frags : -1,
                     completions.size() > 0 ? completions[0].pkts : -1));
    foreach (want[index])
      if (index < completions.size()
          && (completions[index].entry != want[index].entry || completions[index].frags != want[index].frags
              || completions[index].pkts != want[index].pkts))
        fail($sformatf("%s: completion %0d is entry %0d, %0d fragments, %0d packets, not entry %0d, %0d and %0d",
                       name, index, completions[index].entry, completions[index].frags, completions[index].pkts,
                       want[index].entry, want[index].frags, want[index].pkts));
  endfunction

  function automatic void check_datagram(string name, packet_t packet, int entry, int drops);
    if (packet.outcome != ASSEMBLED || packet.bytes != HEADER_BYTES + 128 || packet.entry != entry)
      fail($sformatf("%s: expected the assembled datagram of entry %0d, got outcome %0d, %0d bytes, entry %0d",
                     name, entry, packet.outcome, packet.bytes, packet.entry));
    if (packet.drops != drops)
      fail($sformatf("%s: the datagram's last beat reports %0d drops in eg_user[47:40], not %0d", name,
                     packet.drops, drops));
  endfunction

  function automatic void check_bypassed(string name, packet_t packet, int entry, int bytes);
    if (packet.outcome != BYPASSED || packet.entry != entry || packet.bytes != bytes)
      fail($sformatf("%s: expected a bypassed copy of %0d bytes with entry %0d, got outcome %0d, %0d bytes, entry %0d",
                     name, bytes, entry, packet.outcome, packet.bytes, packet.entry));
    if (packet.drops != 0)
      fail($sformatf("%s: a bypassed packet reports %0d drops", name, packet.drops));
  endfunction

  // DROPPED counts the drops that the last beats report
  task automatic check_dropped(string name);
    logic [31:0] dropped;
    read_register(REG_DROPPED, dropped);
    if (longint'(dropped) != drops_counted)
      fail($sformatf("%s: DROPPED reads %0d, not %0d", name, dropped, drops_counted));
  endtask

  function automatic void start_case(string name, string what);
    note({name, ": ", what});
    packets     = {};
    completions = {};
    first_grant = -1;
  endfunction

  // cases

  // Copies of the first fragment meet the complete context before it is read
  // out. Each is counted, and the count leaves on the datagram's last beat.
  task automatic case_counted();
    start_case("D1", "three copies dropped against a complete context");
    grant_hold = 1'b1;
    send_datagram(16'h0101, 6'd5);
    wait_request("D1");
    repeat (3)
      send_fragment(16'h0101, 0, 64, 1'b1, 6'd5, 0);
    wait_cycles(30);
    grant_hold = 1'b0;
    wait_packets("D1", 1);
    check_datagram("D1", packets[0], 5, 3);
    check_completions("D1", '{'{5, 2, 1, 0}});
    drops_counted += 3;
    check_dropped("D1");
  endtask

  // A duplicate while the context collects is counted in the same way.
  task automatic case_duplicate();
    start_case("D2", "a duplicate dropped while the context collects");
    send_fragment(16'h0202, 0, 64, 1'b1, 6'd6, 0);
    send_fragment(16'h0202, 0, 64, 1'b1, 6'd6, 0);
    send_fragment(16'h0202, 8, 64, 1'b0, 6'd6, 0);
    wait_packets("D2", 1);
    check_datagram("D2", packets[0], 6, 1);
    check_completions("D2", '{'{6, 2, 1, 0}});
    drops_counted += 1;
    check_dropped("D2");
  endtask

  // A copy whose entry is not the context's comes back, since the context
  // can report drops only to its own entry.
  task automatic case_other_entry();
    start_case("D3", "a copy with another entry than its complete context's");
    grant_hold = 1'b1;
    send_datagram(16'h0303, 6'd7);
    wait_request("D3");
    send_fragment(16'h0303, 0, 64, 1'b1, 6'd9, 0);
    wait_cycles(30);
    grant_hold = 1'b0;
    wait_packets("D3", 2);
    check_datagram("D3", packets[0], 7, 0);
    check_bypassed("D3", packets[1], 9, HEADER_BYTES + 64);
    check_completions("D3", '{'{7, 2, 1, 0}, '{9, 1, 1, 0}});
    check_dropped("D3");
  endtask

  // The count stops at 127, and a copy that finds it full comes back.
  task automatic case_full();
    start_case("D4", "128 copies against one complete context");
    grant_hold = 1'b1;
    send_datagram(16'h0404, 6'd11);
    wait_request("D4");
    repeat (128)
      send_fragment(16'h0404, 0, 8, 1'b1, 6'd11, 0);
    while (beats.size() > 0)
      @(posedge clk);
    wait_cycles(30);
    grant_hold = 1'b0;
    wait_packets("D4", 2);
    check_datagram("D4", packets[0], 11, 127);
    check_bypassed("D4", packets[1], 11, HEADER_BYTES + 8);
    check_completions("D4", '{'{11, 2, 1, 0}, '{11, 1, 1, 0}});
    drops_counted += 127;
    check_dropped("D4");
  endtask

  // One copy a case, taken from 6 cycles before the grant to 10 after, so
  // that one of them reaches S3 in the cycle in which the context frees. A
  // copy that meets the context before that cycle is counted, and any later
  // one comes back with the entry. The copy ends past 2 KB, so that a copy
  // that finds the context gone opens none that collects.
  task automatic case_free_sweep();
    int counted;
    int returned;
    int entry;
    counted  = 0;
    returned = 0;
    for (int offset = -6; offset <= 10; offset++) begin
      string name;
      name  = $sformatf("D5.%0d", offset + 6);
      entry = 16 + offset + 6;
      start_case(name, $sformatf("a copy taken %0d cycles after the grant", offset));
      grant_hold = 1'b1;
      send_datagram(16'h0500 + 16'(offset + 6), 6'(entry));
      wait_request(name);
      wait_cycles(10);
      grant_at   = cycle + 8;
      grant_hold = 1'b0;
      send_fragment(16'h0500 + 16'(offset + 6), 250, 64, 1'b1, 6'(entry), grant_at + offset);
      wait_cycles(60);
      if (packets.size() == 1) begin
        check_datagram(name, packets[0], entry, 1);
        check_completions(name, '{'{entry, 2, 1, 0}});
        counted++;
        drops_counted += 1;
        note($sformatf("%s: counted on the last beat at cycle %0d, grant at %0d", name, packets[0].last_cycle,
                       first_grant));
      end else if (packets.size() == 2) begin
        check_datagram(name, packets[0], entry, 0);
        check_bypassed(name, packets[1], entry, HEADER_BYTES + 64);
        check_completions(name, '{'{entry, 2, 1, 0}, '{entry, 1, 1, 0}});
        returned++;
        note($sformatf("%s: returned, datagram's last beat at cycle %0d, grant at %0d", name,
                       packets[0].last_cycle, first_grant));
      end else begin
        fail($sformatf("%s: %0d packets came back", name, packets.size()));
      end

      check_dropped(name);

      // let an unassembled context that the copy opened expire
      wait_cycles(3 * TICK_CYCLES);
    end
    if (counted == 0 || returned == 0)
      fail($sformatf("D5: %0d copies counted and %0d returned, so the sweep missed the free", counted, returned));
  endtask

  // With drops off the completion port, only a packet waits for it. A
  // packet whose completion can't be posted is not offered to the egress.
  task automatic case_port_held();
    start_case("D6", "two bypassed packets while the completion port is held");
    cmp_hold = 1'b1;
    send_fragment(16'h0606, 0, 0, 1'b1, 6'd20, 0);
    send_fragment(16'h0607, 0, 0, 1'b1, 6'd21, 0);
    for (int wait_count = 0; packets.size() < 1; wait_count++) begin
      if (wait_count > 200)
        fail("D6: the first bypassed packet did not leave");
      @(posedge clk);
    end
    for (int wait_count = 0; wait_count < 40; wait_count++) begin
      if (eg_req || packets.size() > 1)
        fail("D6: the second packet was offered before its completion could be posted");
      @(posedge clk);
    end
    cmp_hold = 1'b0;
    wait_packets("D6", 2);
    check_bypassed("D6", packets[0], 20, HEADER_BYTES);
    check_bypassed("D6", packets[1], 21, HEADER_BYTES);
    check_completions("D6", '{'{20, 1, 1, 0}, '{21, 1, 1, 0}});
  endtask

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", only));
    note($sformatf("core period %0.3f ns", period_ns));
    rst_n = 1'b0;
    repeat (8)
      @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(8);
    note("out of reset");
    // +case=NAME runs one case alone
    if (only == "" || only == "D1")
      case_counted();
    if (only == "" || only == "D2")
      case_duplicate();
    if (only == "" || only == "D3")
      case_other_entry();
    if (only == "" || only == "D4")
      case_full();
    if (only == "" || only == "D5")
      case_free_sweep();
    if (only == "" || only == "D6")
      case_port_held();
    if (failed)
      $finish;
    note($sformatf("%0d drops counted and reported", drops_counted));
    $display("BENCH PASS");
    $finish;
  end

endmodule
