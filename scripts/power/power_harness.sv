// Power activity harness
module power_harness;

  timeunit 1ns;
  timeprecision 1ps;

  pauillac_fre_tb bench ();

  // record the design's activity over the window
  // The simulator counts from time 0 and keeps counting after $dumpoff, so
  // the dump starts at the window's start and the run ends 1 ps after its
  // end, once the bench has printed the window. The window's length is set
  // in the file afterwards.
  initial begin
    real   from_ns;
    real   to_ns;
    string activity;
    if ($value$plusargs("activity=%s", activity)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
        $display("HARNESS FAIL +activity needs +from_ns and +to_ns");
        $finish;
      end
      $dumpfile(activity);
      #(from_ns);
      $dumpvars(0, bench.dut);
      $display("HARNESS activity from %0.3f ns", $realtime);
      #(to_ns - from_ns + 0.001);
      $dumpflush;
      $display("HARNESS activity to %0.3f ns", $realtime - 0.001);
      $finish;
    end
  end

endmodule
