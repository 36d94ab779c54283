// Bank duty counters of one slice
module sram_duty_slice (
  input logic                 clk,
  input logic [7:0]           enable,
  input logic [7:0]           push,
  input logic [7:0][1:0]      queued,
  input logic                 beat_valid,
  input logic [2:0]           beat_base,
  input logic                 beat_first,
  input logic                 beat_last,
  input logic [5:0]           beat_bytes
);

  timeunit 1ns;
  timeprecision 1ps;

  real    from_ns;
  real    to_ns;
  bit     started      = 1'b0;
  bit     ended        = 1'b0;
  bit     last_in_window  = 1'b0;
  longint cycles       = 0;
  longint enabled[8]   = '{default: 0};
  longint pushed[8]    = '{default: 0};
  longint queued_start[8] = '{default: 0};
  longint queued_end[8]   = '{default: 0};
  longint used[8]      = '{default: 0};

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
      from_ns = 0.0;
      to_ns   = 0.0;
    end
  end

  // find the banks whose units reach the egress word
  // Position p of the word takes bank base+p. Positions 0 and 1 lie under
  // the header on a piece's first word, and the upper half of position 3 is
  // carried into the next word, which exists unless this one is the last.
  function automatic logic [7:0] used_banks();
    logic [7:0] banks;
    banks = '0;
    for (int position = 0; position < 4; position++) begin
      if ((beat_first && position < 2) || !beat_valid)
        continue;
      if (4 + 8 * position < int'(beat_bytes) || (position == 3 && !beat_last))
        banks[3'(beat_base + 3'(position))] = 1'b1;
    end
    return banks;
  endfunction

  // count on each rising edge
  // A read's data is used on the edge after the read, so it is credited to
  // the edge before.
  always @(posedge clk) begin
    bit in_window;
    logic [7:0] banks;
    in_window = ($realtime >= from_ns) && ($realtime < to_ns);
    banks  = used_banks();
    if (in_window && !started) begin
      started = 1'b1;
      for (int bank = 0; bank < 8; bank++)
        queued_start[bank] = longint'(queued[bank]);
    end
    if (!in_window && started && !ended) begin
      ended = 1'b1;
      for (int bank = 0; bank < 8; bank++)
        queued_end[bank] = longint'(queued[bank]);
    end
    if (in_window)
      cycles++;
    for (int bank = 0; bank < 8; bank++) begin
      if (in_window && enable[bank])
        enabled[bank]++;
      if (in_window && push[bank])
        pushed[bank]++;
      if (last_in_window && banks[bank])
        used[bank]++;
    end
    last_in_window = in_window;
  end

  // print one line per bank
  // Writes needed in the window are the units pushed into the bank's queue,
  // plus those queued at its start, less those still queued at its end.
  final begin
    string path;
    path = $sformatf("%m");
    for (int bank = 0; bank < 8; bank++)
      $display("SRAM %s.bank%0d cycles %0d enabled %0d needed %0d writes %0d reads %0d", path, bank, cycles,
               enabled[bank], pushed[bank] + queued_start[bank] - queued_end[bank] + used[bank],
               pushed[bank] + queued_start[bank] - queued_end[bank], used[bank]);
  end

endmodule
