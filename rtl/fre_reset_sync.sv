// Reset synchronizer
module fre_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic [COPIES-1:0] rst_n
);

  logic rst_stage1_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      rst_stage1_q <= 1'b0;
    end else begin
      rst_stage1_q <= 1'b1;
    end
  end

  // Build the second stage once per copy, so that each copy drives its own reset tree. The
  // keep attribute stops synthesis from merging the copies back into one flop.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic rst_stage2_q;

    (* keep *)
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        rst_stage2_q <= 1'b0;
      end else begin
        rst_stage2_q <= rst_stage1_q;
      end
    end

    assign rst_n[copy] = rst_stage2_q;
  end

endmodule
