// Hold memory duty counters
module sram_duty_hold (
  input logic clk,
  input logic write_enable,
  input logic read_enable,
  input logic held,
  input logic drained
);

  timeunit 1ns;
  timeprecision 1ps;

  real    from_ns;
  real    to_ns;
  bit     last_in_window = 1'b0;
  bit     last_held      = 1'b0;
  longint cycles         = 0;
  longint enabled        = 0;
  longint needed         = 0;
  longint writes         = 0;
  longint reads          = 0;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
      from_ns = 0.0;
      to_ns   = 0.0;
    end
  end

  // count on each rising edge
  // A drained descriptor enters the release queue on the edge after its
  // read, so the read and any write of that edge are credited to the edge
  // before.
  always @(posedge clk) begin
    bit in_window;
    in_window = ($realtime >= from_ns) && ($realtime < to_ns);
    if (in_window) begin
      cycles++;
      if (write_enable || read_enable)
        enabled++;
    end
    if (last_in_window) begin
      if (last_held)
        writes++;
      if (drained)
        reads++;
      if (last_held || drained)
        needed++;
    end
    last_in_window = in_window;
    last_held      = held;
  end

  final begin
    $display("SRAM %m cycles %0d enabled %0d needed %0d writes %0d reads %0d", cycles, enabled, needed, writes, reads);
  end

endmodule
