// Core registers and APB responder
module fre_regs
  import fre_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               apb_presetn,
  input  logic                               scan_en,

  // handshake with the APB domain
  input  logic                               xfer_req,
  input  logic                               xfer_write,
  input  logic [9:0]                         xfer_addr,
  input  logic [31:0]                        xfer_wdata,
  output logic                               xfer_ack,
  output logic [31:0]                        xfer_rdata,
  output logic                               xfer_error,

  // register bus to the slices
  output logic [NUM_SLICES-1:0]              rb_sel,
  output logic                               rb_write,
  output logic [3:0]                         rb_addr,
  output logic [31:0]                        rb_wdata,
  input  logic [NUM_SLICES-1:0]              rb_ack,
  input  logic [NUM_SLICES-1:0][31:0]        rb_rdata,

  // configuration and timer
  output logic [15:0]                        cfg_timeout,
  output logic [1:0][15:0]                   slice_timeout,
  output logic                               timer_tick,

  // status and events
  input  logic [6:0]                         status_free,
  input  logic [6:0]                         status_held,
  input  logic                               fragment_accept,
  input  logic                               descriptor_accept,
  input  logic                               cnt_release,
  input  logic                               cnt_order_break,
  input  logic                               cnt_aged_out,
  input  logic                               cnt_evict
);

  localparam int SLICE_W        = $clog2(NUM_SLICES);
  localparam int NUM_COUNTERS   = 6;
  localparam int TIMEOUT_CYCLES = 8;
  localparam int TICK_W         = $clog2(TICK_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    HOLD
  } state_t;

  // The responder runs from the APB reset brought into this domain, so it
  // keeps answering while the core is in reset, and errors every access
  // then without writing anything.
  logic link_rst_n;
  logic req_sync;

  fre_reset_sync u_link_reset_sync (
    .clk         (clk),
    .async_rst_n (apb_presetn),
    .rst_n       (link_rst_n)
  );

  fre_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .async_in (xfer_req),
    .sync_out (req_sync)
  );

  // responder state
  state_t                state_q;
  logic                  ack_q;
  logic [31:0]           rdata_q;
  logic                  error_q;
  logic                  write_q;
  logic [9:0]            addr_q;
  logic [31:0]           wdata_q;
  logic [NUM_SLICES-1:0] select_q;
  logic [NUM_SLICES-1:0] rb_sel_q;
  logic                  slice_ack_q;
  logic [31:0]           slice_rdata_q;
  logic [2:0]            wait_count_q;

  // register file
  logic [15:0]           timeout_q;
  logic                  timeout_zero_q;
  logic [31:0]           scratch_q;
  logic [31:0]           counter [NUM_COUNTERS];
  logic [TICK_W-1:0]     tick_count_q;
  logic                  tick_q;

  // decode the captured address
  logic               core_ready;
  logic               local_hit;
  logic               slice_hit;
  logic [SLICE_W-1:0] slice_index;
  logic [31:0]        local_rdata;
  logic [11:0]        byte_addr;

  assign core_ready  = rst_n;
  assign byte_addr   = {addr_q, 2'b00};
  assign slice_index = SLICE_W'((byte_addr - REG_SLICE_BASE) >> 6);
  assign slice_hit   = byte_addr >= REG_SLICE_BASE &&
                       byte_addr < REG_SLICE_BASE + 12'(NUM_SLICES * 'h40) &&
                       !byte_addr[5];

  always_comb begin
    local_hit   = 1'b1;
    local_rdata = '0;
    case (byte_addr)
      REG_ID:           local_rdata = ID_VALUE;
      REG_TIMEOUT:      local_rdata = {16'h0, timeout_zero_q ? 16'h0 : timeout_q};
      REG_STATUS:       local_rdata = {17'h0, status_held, 1'b0, status_free};
      REG_SCRATCH:      local_rdata = scratch_q;
      REG_FRAGMENTS:    local_rdata = counter[0];
      REG_DESCRIPTORS:  local_rdata = counter[1];
      REG_RELEASED:     local_rdata = counter[2];
      REG_ORDER_BREAKS: local_rdata = counter[3];
      REG_AGED_OUT:     local_rdata = counter[4];
      REG_EVICTIONS:    local_rdata = counter[5];
      default:          local_hit   = 1'b0;
    endcase
  end

  // gather the slice answers
  // A slice drives rb_ack and rb_rdata as 0 except in its answer cycle, so
  // the eight answers are ORed with no select and registered as they
  // arrive. The responder acts on them in the next cycle.
  // The OR runs as two chains, one for each half of the strip, as the
  // egress collection does: stage k of the west chain joins slice k to the
  // stages west of it, and the east chain is mirrored, so that the flow can
  // stand each stage in the channel beside its slice (strip_buses.tcl).
  // Left to synthesis, the OR of eight became an OR4 and an OR5 that the
  // placer put 380 um apart, west of the register block, and the far
  // slices' answers missed setup by up to 605 ps on global routes (runs:
  // Read-back chains in the channels).
  localparam int HALF = NUM_SLICES / 2;

  logic        slice_ack_any;
  logic [31:0] slice_rdata_any;

  for (genvar stage = 0; stage < HALF; stage++) begin : g_answer
    (* keep *) logic [32:0] west_link;
    (* keep *) logic [32:0] east_link;
    if (stage == 0) begin : g_end
      assign west_link = {rb_ack[0], rb_rdata[0]};
      assign east_link = {rb_ack[NUM_SLICES-1], rb_rdata[NUM_SLICES-1]};
    end else begin : g_link
      assign west_link = g_answer[stage-1].west_link | {rb_ack[stage], rb_rdata[stage]};
      assign east_link = g_answer[stage-1].east_link |
                         {rb_ack[NUM_SLICES-1-stage], rb_rdata[NUM_SLICES-1-stage]};
    end
  end
  assign {slice_ack_any, slice_rdata_any} = g_answer[HALF-1].west_link | g_answer[HALF-1].east_link;

  // step the responder
  logic        start;
  logic        decode;
  logic        slice_wait;
  logic        slice_go;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_rdata;
  logic        timeout_write;
  logic        scratch_write;

  assign start         = state_q == IDLE && req_sync;
  assign decode        = state_q == DECODE;
  assign slice_wait    = state_q == SLICE_WAIT;
  assign slice_go      = decode && core_ready && slice_hit;
  assign respond       = (decode && !slice_go) ||
                         (slice_wait && (slice_ack_q || !core_ready || wait_count_q == 3'(TIMEOUT_CYCLES - 1)));
  assign respond_error = !core_ready || (decode && !local_hit) || (slice_wait && !slice_ack_q);
  assign respond_rdata = (!core_ready || write_q) ? 32'h0 :
                         decode ? local_rdata : slice_rdata_q;
  assign timeout_write = decode && core_ready && write_q && byte_addr == REG_TIMEOUT;
  assign scratch_write = decode && core_ready && write_q && byte_addr == REG_SCRATCH;

  // clock gates
  logic responder_clk;
  logic command_clk;
  logic capture_clk;
  logic answer_clk;
  logic timeout_clk;
  logic scratch_clk;

  fre_clock_gate u_responder_gate (
    .clk         (clk),
    .enable      (req_sync || state_q != IDLE || ack_q || !link_rst_n),
    .test_enable (scan_en),
    .gated_clk   (responder_clk)
  );

  fre_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start || !link_rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  fre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((slice_wait && !slice_ack_q) || !link_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  fre_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (respond || !link_rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  fre_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  fre_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  // responder
  // The decoded select is registered in select_q and copied to rb_sel_q
  // with nothing but its reset in front, so that the copy can sit anywhere
  // along the wire to a far slice.
  always_ff @(posedge responder_clk) begin
    if (!link_rst_n) begin
      state_q      <= IDLE;
      ack_q        <= 1'b0;
      select_q     <= '0;
      rb_sel_q     <= '0;
      slice_ack_q  <= 1'b0;
      wait_count_q <= '0;
    end else begin
      select_q    <= '0;
      rb_sel_q    <= select_q;
      slice_ack_q <= slice_ack_any;
      case (state_q)
        IDLE: begin
          if (req_sync) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (slice_go) begin
            state_q      <= SLICE_WAIT;
            wait_count_q <= '0;
            select_q     <= NUM_SLICES'(1) << slice_index;
          end else begin
            state_q <= HOLD;
            ack_q   <= 1'b1;
          end
        end
        SLICE_WAIT: begin
          wait_count_q <= wait_count_q + 3'd1;
          if (respond) begin
            state_q <= HOLD;
            ack_q   <= 1'b1;
          end
        end
        HOLD: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // capture the request, stable while it is high
  always_ff @(posedge command_clk) begin
    write_q <= xfer_write;
    addr_q  <= xfer_addr;
    wdata_q <= xfer_wdata;
  end

  // capture the slice answer until it arrives
  always_ff @(posedge capture_clk) begin
    slice_rdata_q <= slice_rdata_any;
  end

  // answer, stable while the acknowledge is high
  always_ff @(posedge answer_clk) begin
    if (!link_rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= respond_error;
    end
  end

  always_ff @(posedge answer_clk) begin
    rdata_q <= respond_rdata;
  end

  // configuration registers
  // Store a written 0 as 1, with a flag for the read back, so that
  // cfg_timeout leaves a flop and reaches the far slices without logic.
  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout_q      <= TIMEOUT_RESET;
      timeout_zero_q <= 1'b0;
    end else begin
      timeout_q      <= (wdata_q[15:0] == '0) ? 16'h0001 : wdata_q[15:0];
      timeout_zero_q <= wdata_q[15:0] == '0;
    end
  end

  // Load a copy of the timeout for each half of the strip, apart from the sequencer's, so
  // that each copy stands at the centre's edge on its side. The bus to slice 7 missed setup
  // by 58.3 ps after the tree with one register (run top-t5n).
  for (genvar half = 0; half < 2; half++) begin : g_slice_timeout
    (* keep *) logic [15:0] copy_q;

    (* keep *)
    always_ff @(posedge timeout_clk) begin
      if (!rst_n) begin
        copy_q <= TIMEOUT_RESET;
      end else begin
        copy_q <= (wdata_q[15:0] == '0) ? 16'h0001 : wdata_q[15:0];
      end
    end

    assign slice_timeout[half] = copy_q;
  end

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= wdata_q;
    end
  end

  // event counters
  logic [NUM_COUNTERS-1:0] count_event;

  assign count_event = {cnt_evict, cnt_aged_out, cnt_order_break, cnt_release, descriptor_accept, fragment_accept};

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic counter_clk;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] count_q;

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter[index] = count_q;
  end

  // timer tick every TICK_CYCLES cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count_q <= '0;
      tick_q       <= 1'b0;
    end else begin
      tick_count_q <= tick_count_q + TICK_W'(1);
      tick_q       <= tick_count_q == '1;
    end
  end

  assign xfer_ack    = ack_q;
  assign xfer_rdata  = rdata_q;
  assign xfer_error  = error_q;
  assign rb_sel      = rb_sel_q;
  assign rb_write    = write_q;
  assign rb_addr     = addr_q[3:0];
  assign rb_wdata    = wdata_q;
  assign cfg_timeout = timeout_q;
  assign timer_tick  = tick_q;

endmodule
