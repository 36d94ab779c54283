// Two-entry port register
module fre_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_ready_q;
  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;

  logic in_accept;
  logic main_free;
  logic main_load;
  logic spare_load;
  logic spare_valid_d;

  // Both handshake outputs are gated with the synchronized reset, which
  // falls with the reset input but reaches the flags only at the next edge,
  // so that no word is taken or offered at that edge.
  assign in_ready  = in_ready_q && rst_n;
  assign out_valid = main_valid_q && rst_n;

  // steer the accepted word
  assign in_accept     = in_valid & in_ready;
  assign main_free     = !main_valid_q || out_ready;
  assign main_load     = main_free && (spare_valid_q || in_accept);
  assign spare_load    = !main_free && in_accept;
  assign spare_valid_d = spare_load || (spare_valid_q && !main_free);

  // clock gates
  logic control_clk;
  logic main_clk;
  logic spare_clk;

  fre_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid || main_valid_q || spare_valid_q || !in_ready_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  fre_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  fre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // valid flags and ready
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      in_ready_q    <= 1'b0;
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      in_ready_q    <= !spare_valid_d;
      main_valid_q  <= main_load || (main_valid_q && !main_free);
      spare_valid_q <= spare_valid_d;
    end
  end

  // main register, refilled from the spare first
  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_data_q <= '0;
    end else if (spare_valid_q) begin
      main_data_q <= spare_data_q;
    end else begin
      main_data_q <= in_data;
    end
  end

  // spare register
  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
  end

  assign out_data = main_data_q;

endmodule
