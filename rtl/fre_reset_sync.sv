// Reset synchronizer
module fre_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic [COPIES-1:0] rst_n
);

  // Give each copy both stages, so that every reset tree leaves reset on the same edge
  // through a chain of its own. The keep attributes stop synthesis from merging the copies,
  // whose flops have equal inputs.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic rst_stage1_q;
    logic rst_stage2_q;

    // assert at once, release after two edges
    (* keep *)
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        rst_stage1_q <= 1'b0;
      end else begin
        rst_stage1_q <= 1'b1;
      end
    end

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
