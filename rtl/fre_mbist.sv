// Memory BIST, March C-
module fre_mbist
  import fre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [NUM_BANKS-1:0][63:0]   read_data,
  output logic                         active,
  output logic                         bank_ce,
  output logic                         bank_we,
  output logic [7:0]                   bank_addr,
  output logic [63:0]                  bank_wdata,
  output logic                         done,
  output logic [NUM_BANKS-1:0]         fail
);

  // March elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
  localparam logic [2:0] EL_W0      = 3'd0;
  localparam logic [2:0] EL_R0W1_UP = 3'd1;
  localparam logic [2:0] EL_R1W0_UP = 3'd2;
  localparam logic [2:0] EL_R0W1_DN = 3'd3;
  localparam logic [2:0] EL_R1W0_DN = 3'd4;
  localparam logic [2:0] EL_R0      = 3'd5;
  localparam logic [2:0] EL_CHECK   = 3'd6;

  logic                 running_q;
  logic                 done_q;
  logic [NUM_BANKS-1:0] fail_q;
  logic [2:0]           element_q;
  logic [7:0]           addr_q;
  logic                 write_phase_q;
  logic                 check_q;
  logic                 expect_q;

  logic                 reading;
  logic                 writing;
  logic                 read_value;
  logic                 write_value;
  logic                 descending;
  logic                 step_addr;
  logic                 last_addr;

  assign descending  = (element_q == EL_R0W1_DN) | (element_q == EL_R1W0_DN);
  assign reading     = running_q & (element_q != EL_W0) & (element_q != EL_CHECK) & !write_phase_q;
  assign writing     = running_q & ((element_q == EL_W0) | write_phase_q);
  assign read_value  = (element_q == EL_R1W0_UP) | (element_q == EL_R1W0_DN);
  assign write_value = (element_q == EL_R0W1_UP) | (element_q == EL_R0W1_DN);
  assign step_addr   = (element_q == EL_W0) | (element_q == EL_R0) | write_phase_q;
  assign last_addr   = descending ? (addr_q == 8'd0) : (addr_q == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      done_q        <= 1'b0;
      fail_q        <= '0;
      element_q     <= EL_W0;
      addr_q        <= '0;
      write_phase_q <= 1'b0;
      check_q       <= 1'b0;
      expect_q      <= 1'b0;
    end else begin
      check_q  <= reading;
      expect_q <= read_value;

      // compare the word read in the previous cycle
      if (check_q) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (read_data[bank] != {64{expect_q}}) begin
            fail_q[bank] <= 1'b1;
          end
        end
      end

      if (start & !running_q) begin
        running_q     <= 1'b1;
        done_q        <= 1'b0;
        fail_q        <= '0;
        element_q     <= EL_W0;
        addr_q        <= '0;
        write_phase_q <= 1'b0;
      end else if (running_q) begin
        if (element_q == EL_CHECK) begin
          running_q <= 1'b0;
          done_q    <= 1'b1;
        end else begin
          if ((element_q != EL_W0) & (element_q != EL_R0)) begin
            write_phase_q <= !write_phase_q;
          end
          if (step_addr) begin
            if (last_addr) begin
              element_q <= element_q + 3'd1;
              addr_q    <= ((element_q == EL_R1W0_UP) | (element_q == EL_R0W1_DN)) ? 8'hFF : 8'd0;
            end else begin
              addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
            end
          end
        end
      end
    end
  end

  assign active     = running_q;
  assign bank_ce    = reading | writing;
  assign bank_we    = writing;
  assign bank_addr  = addr_q;
  assign bank_wdata = {64{write_value}};
  assign done       = done_q;
  assign fail       = fail_q;

endmodule
