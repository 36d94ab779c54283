// Pending table entry
module seq_entry
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // fragment lookup compare
  input  logic [31:0]        lookup_hash,
  input  logic [15:0]        lookup_ident,
  output logic               lookup_key_equal,
  output logic               lookup_hash_equal,

  // descriptor match compare
  input  logic [31:0]        match_hash,
  input  logic [15:0]        match_seq,
  output logic               match_hash_equal,
  output logic               match_open_lower,
  output logic               match_next_lower,

  // opening
  input  logic               open_en,
  input  logic [31:0]        open_hash,
  input  logic [15:0]        open_ident,
  input  logic [15:0]        open_seq,
  input  logic [16:0]        open_stamp,
  input  logic               open_oldest,

  // order within the flow
  input  logic               link_en,
  input  logic [ENTRY_W-1:0] link_entry,
  input  logic               free_en,
  input  logic               promote_en,

  // fragment and packet counts
  input  logic               hit_en,
  input  logic               completion_en,
  input  logic [COUNT_W-1:0] completion_frags,
  input  logic [COUNT_W-1:0] completion_pkts,
  input  logic               reentry_en,

  // held descriptor lists
  input  logic               append_en,
  input  logic               append_reentry,
  input  logic [ENTRY_W-1:0] append_slot,
  input  logic               pop_en,
  input  logic               pop_reentry,
  input  logic [ENTRY_W-1:0] pop_next,

  // ageing and early expiry
  input  logic               age_en,
  input  logic               evict_en,

  output logic               live,
  output logic               aged,
  output logic               evicted,
  output logic               oldest,
  output logic               youngest,
  output logic [ENTRY_W-1:0] next_entry,
  output logic [16:0]        stamp,
  output logic               frags_pending,
  output logic               complete,
  output logic               reentry_held,
  output logic [ENTRY_W-1:0] reentry_head,
  output logic [ENTRY_W-1:0] reentry_tail,
  output logic               plain_held,
  output logic [ENTRY_W-1:0] plain_head,
  output logic [ENTRY_W-1:0] plain_tail
);

  logic               key_clk;
  logic               state_clk;
  logic               state_update;
  logic [31:0]        hash_q;
  logic [15:0]        ident_q;
  logic [15:0]        open_seq_q;
  logic [16:0]        stamp_q;
  logic [15:0]        next_seq_q;
  logic [COUNT_W-1:0] frags_q;
  logic [COUNT_W-1:0] pkts_q;
  logic [COUNT_W-1:0] frags_in;
  logic [COUNT_W-1:0] frags_out;
  logic [COUNT_W-1:0] pkts_in;
  logic [COUNT_W-1:0] pkts_out;
  logic               reentry_append;
  logic               reentry_pop;
  logic               reentry_last;
  logic               plain_append;
  logic               plain_pop;
  logic               plain_last;

  // compare serial numbers modulo 2^16
  function automatic logic serial_less(input logic [15:0] low, input logic [15:0] high);
    logic [15:0] distance;
    distance = high - low;
    serial_less = (distance != 16'd0) && !distance[15];
  endfunction

  // compare with the lookup and the first match stage
  assign lookup_hash_equal = (hash_q == lookup_hash);
  assign lookup_key_equal  = lookup_hash_equal && (ident_q == lookup_ident);
  assign match_hash_equal  = (hash_q == match_hash);
  assign match_open_lower  = serial_less(open_seq_q, match_seq);
  assign match_next_lower  = serial_less(next_seq_q, match_seq);

  // gate key fields, written only on opening
  fre_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (open_en || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      hash_q     <= '0;
      ident_q    <= '0;
      open_seq_q <= '0;
      stamp_q    <= '0;
    end else begin
      hash_q     <= open_hash;
      ident_q    <= open_ident;
      open_seq_q <= open_seq;
      stamp_q    <= open_stamp;
    end
  end

  // gate state fields on any update
  assign state_update = open_en || link_en || free_en || promote_en || hit_en || completion_en
                     || reentry_en || append_en || pop_en || age_en || evict_en;

  fre_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_update || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // count fragments in and out, packets out and back
  assign frags_in  = {{(COUNT_W-1){1'b0}}, hit_en};
  assign frags_out = completion_en ? completion_frags : '0;
  assign pkts_in   = completion_en ? completion_pkts : '0;
  assign pkts_out  = {{(COUNT_W-1){1'b0}}, reentry_en};

  // A pop of the last element together with an append leaves the appended one.
  assign reentry_append = append_en && append_reentry;
  assign reentry_pop    = pop_en && pop_reentry;
  assign reentry_last   = reentry_pop && (reentry_head == reentry_tail);
  assign plain_append   = append_en && !append_reentry;
  assign plain_pop      = pop_en && !pop_reentry;
  assign plain_last     = plain_pop && (plain_head == plain_tail);

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      live         <= 1'b0;
      aged         <= 1'b0;
      evicted      <= 1'b0;
      oldest       <= 1'b0;
      youngest     <= 1'b0;
      next_entry   <= '0;
      next_seq_q   <= '0;
      frags_q      <= '0;
      pkts_q       <= '0;
      reentry_held <= 1'b0;
      reentry_head <= '0;
      reentry_tail <= '0;
      plain_held   <= 1'b0;
      plain_head   <= '0;
      plain_tail   <= '0;
    end else if (open_en) begin
      live         <= 1'b1;
      aged         <= 1'b0;
      evicted      <= 1'b0;
      oldest       <= open_oldest;
      youngest     <= 1'b1;
      frags_q      <= {{(COUNT_W-1){1'b0}}, 1'b1};
      pkts_q       <= '0;
      reentry_held <= 1'b0;
      plain_held   <= 1'b0;
    end else begin
      live     <= live && !free_en;
      aged     <= aged || age_en;
      evicted  <= evicted || evict_en;
      oldest   <= oldest || promote_en;
      youngest <= youngest && !link_en;
      if (link_en) begin
        next_entry <= link_entry;
        next_seq_q <= open_seq;
      end
      frags_q <= frags_q + frags_in - frags_out;
      pkts_q  <= pkts_q + pkts_in - pkts_out;

      // update the REENTRY list
      reentry_held <= reentry_append || (reentry_held && !reentry_last);
      if (reentry_append && (!reentry_held || reentry_last)) begin
        reentry_head <= append_slot;
      end else if (reentry_pop) begin
        reentry_head <= pop_next;
      end
      if (reentry_append) begin
        reentry_tail <= append_slot;
      end

      // update the PLAIN list
      plain_held <= plain_append || (plain_held && !plain_last);
      if (plain_append && (!plain_held || plain_last)) begin
        plain_head <= append_slot;
      end else if (plain_pop) begin
        plain_head <= pop_next;
      end
      if (plain_append) begin
        plain_tail <= append_slot;
      end
    end
  end

  assign stamp         = stamp_q;
  assign frags_pending = (frags_q != '0);
  assign complete      = (frags_q == '0) && (pkts_q == '0);

endmodule
