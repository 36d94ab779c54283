// Two-stage synchronizer
module fre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  // two flops in series, reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_q <= '0;
      sync_stage2_q <= '0;
    end else begin
      sync_stage1_q <= async_in;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign sync_out = sync_stage2_q;

endmodule
