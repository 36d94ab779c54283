// APB3 slave
module fre_apb (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the core domain
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [9:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  logic        rst_n;
  logic        ack_sync;
  logic [1:0]  settle_q;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  // synchronize reset and acknowledge
  fre_reset_sync u_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .rst_n       (rst_n)
  );

  fre_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (xfer_ack),
    .sync_out (ack_sync)
  );

  // start and finish an access
  logic settled;
  logic start;
  logic finish;

  // The acknowledge synchronizer reads 0 for two cycles after reset, so no
  // request starts until it shows the real acknowledge. A handshake cut by
  // an APB reset must first return to idle on the core side.
  assign settled = settle_q[1];
  assign start   = apb_psel && !pready_q && !req_q && !ack_sync && settled;
  assign finish  = req_q && ack_sync && apb_penable;

  // clock gates
  logic control_clk;
  logic request_clk;
  logic response_clk;

  fre_clock_gate u_control_gate (
    .clk         (apb_pclk),
    .enable      (apb_psel || req_q || pready_q || !settled || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  fre_clock_gate u_request_gate (
    .clk         (apb_pclk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  fre_clock_gate u_response_gate (
    .clk         (apb_pclk),
    .enable      (finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // handshake state
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      req_q    <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      pready_q <= finish;
      if (start) begin
        req_q <= 1'b1;
      end else if (finish) begin
        req_q <= 1'b0;
      end
    end
  end

  // hold the access while it crosses
  always_ff @(posedge request_clk) begin
    write_q <= apb_pwrite;
    addr_q  <= apb_paddr[11:2];
    wdata_q <= apb_pwdata;
  end

  // capture the answer, held stable while the acknowledge is high
  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      prdata_q  <= '0;
      pslverr_q <= 1'b0;
    end else begin
      prdata_q  <= write_q ? 32'h0 : xfer_rdata;
      pslverr_q <= xfer_error;
    end
  end

  // The response is gated with the synchronized reset, which falls with
  // apb_presetn but reaches pready_q and pslverr_q only at the next edge, so
  // that no access completes at that edge.
  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q && rst_n;
  assign apb_pslverr = pslverr_q && rst_n;
  assign xfer_req    = req_q;
  assign xfer_write  = write_q;
  assign xfer_addr   = addr_q;
  assign xfer_wdata  = wdata_q;

endmodule
