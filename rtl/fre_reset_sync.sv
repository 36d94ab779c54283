// Reset synchronizer
module fre_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic rst_stage1_q;
  logic rst_stage2_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      rst_stage1_q <= 1'b0;
      rst_stage2_q <= 1'b0;
    end else begin
      rst_stage1_q <= 1'b1;
      rst_stage2_q <= rst_stage1_q;
    end
  end

  assign rst_n = rst_stage2_q;

endmodule
