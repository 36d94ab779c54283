// Release queue
module seq_release_queue
  import fre_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              first_wake,
  input  logic              first_valid,
  input  logic [DESC_W-1:0] first_data,
  input  logic              second_valid,
  input  logic [DESC_W-1:0] second_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [DESC_W-1:0] out_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [INDEX_W-1:0]          write_index;
  logic [INDEX_W-1:0]          read_index;
  logic [INDEX_W:0]            count;
  logic [INDEX_W-1:0]          second_index;
  logic [1:0]                  write_count;
  logic                        out_pop;
  logic [DEPTH-1:0]            load_first;
  logic [DEPTH-1:0]            load_second;
  logic [DEPTH-1:0]            slot_clk;
  logic [DEPTH-1:0][DESC_W-1:0] slot_data;

  // place the second writer behind the first
  assign second_index = first_valid ? write_index + 1'b1 : write_index;
  assign write_count  = {1'b0, first_valid} + {1'b0, second_valid};
  assign out_pop      = out_valid && out_ready;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    assign load_first[slot]  = first_valid && (write_index == INDEX_W'(slot));
    assign load_second[slot] = second_valid && (second_index == INDEX_W'(slot));

    // The first writer's valid comes too late for the gate's setup, so the gate opens at
    // the write index whenever the first writer may write. A slot at the write index is
    // empty, because every descriptor that reaches the first writer holds a place.
    fre_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((first_wake && (write_index == INDEX_W'(slot))) || load_second[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [DESC_W-1:0] data_q;

    always_ff @(posedge slot_clk[slot]) begin
      data_q <= load_first[slot] ? first_data : second_data;
    end

    assign slot_data[slot] = data_q;
  end

  // advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(write_count);
      read_index  <= read_index + INDEX_W'(out_pop);
      count       <= count + (INDEX_W+1)'(write_count) - (INDEX_W+1)'(out_pop);
    end
  end

  assign out_valid = (count != '0);
  assign out_data  = slot_data[read_index];

endmodule
