// Slice registers
module slice_regs
  import fre_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_root,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 rb_sel,
  input  logic                 rb_write,
  input  logic [3:0]           rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,
  input  logic                 count_assembled,
  input  logic                 count_piece,
  input  logic                 count_bypass,
  input  logic                 count_drop,
  input  logic                 count_expired,
  input  logic [3:0]           contexts_used,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [NUM_BANKS-1:0] bist_fail,
  output logic                 bist_start,
  output logic                 wake
);

  // request register
  // The request lands on the free clock, so the root gate need not see
  // rb_sel. The root opens in the cycle after it.
  logic        req_valid_q;
  logic        req_write_q;
  logic [3:0]  req_addr_q;
  logic        req_start_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        clk_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= rb_sel;
    end
  end

  fre_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (rb_sel),
    .test_enable (scan_en),
    .gated_clk   (clk_req)
  );

  always_ff @(posedge clk_req) begin
    req_write_q <= rb_write;
    req_addr_q  <= rb_addr;
    req_start_q <= rb_wdata[0];
  end

  // event counters
  logic [4:0]       events;
  logic [4:0][31:0] counter_q;

  assign events = {count_expired, count_drop, count_bypass, count_piece, count_assembled};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic clk_counter;

    fre_clock_gate u_counter_gate (
      .clk         (clk_root),
      .enable      (events[index] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_counter)
    );

    always_ff @(posedge clk_counter) begin
      if (!rst_n) begin
        counter_q[index] <= '0;
      end else begin
        counter_q[index] <= counter_q[index] + 32'd1;
      end
    end
  end

  // answer the request; offsets past CONTEXTS are left unanswered, so the
  // register bus times out and the access ends in an error
  logic        mapped;
  logic [31:0] read_value;

  assign mapped = (req_addr_q <= SREG_CONTEXTS);

  always_comb begin
    read_value = '0;
    case (req_addr_q)
      SREG_ASSEMBLED:   read_value = counter_q[0];
      SREG_PIECES:      read_value = counter_q[1];
      SREG_BYPASSED:    read_value = counter_q[2];
      SREG_DROPPED:     read_value = counter_q[3];
      SREG_EXPIRED:     read_value = counter_q[4];
      SREG_BIST_STATUS: read_value = {16'd0, bist_fail, 6'd0, bist_done, bist_busy};
      SREG_CONTEXTS:    read_value = {28'd0, contexts_used};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= req_valid_q & mapped;
      rdata_q <= (req_valid_q & mapped & !req_write_q) ? read_value : '0;
    end
  end

  assign bist_start = req_valid_q & req_write_q & (req_addr_q == SREG_BIST_CTRL) & req_start_q
                    & !bist_busy;
  assign rb_ack     = ack_q;
  assign rb_rdata   = rdata_q;

  // request the root from flops alone
  // The counter events come from S3, S4 and the egress, which ask for the
  // root themselves.
  assign wake = req_valid_q | ack_q;

endmodule
