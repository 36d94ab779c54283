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

  // opening, from the shared write bus
  input  logic               open_wake,
  input  logic               open_en,
  input  logic [31:0]        open_hash,
  input  logic [15:0]        open_ident,
  input  logic [15:0]        open_seq,
  input  logic [2:0]         open_epoch,
  input  logic               open_oldest,

  // order within the flow
  input  logic               link_wake,
  input  logic               link_en,
  input  logic [ENTRY_W-1:0] link_entry,
  input  logic               free_en,
  input  logic               retire_en,
  input  logic               promote_en,

  // any other state update, or a cycle that may hold one
  input  logic               state_wake,

  // fragment and packet differences
  input  logic               hit_en,
  input  logic               reentry_en,
  input  logic               completion_en,
  input  logic [COUNT_W-1:0] completion_frags_negated,
  input  logic [COUNT_W-1:0] completion_pkts_negated,

  // held descriptor lists
  input  logic               append_wake,
  input  logic               append_en,
  input  logic               append_reentry,
  input  logic [ENTRY_W-1:0] append_slot,
  input  logic               pop_en,
  input  logic               pop_reentry,
  input  logic               pop_last,
  input  logic               advance_en,
  input  logic               advance_reentry,
  input  logic [ENTRY_W-1:0] advance_slot,

  // ageing and early expiry
  input  logic               age_en,
  input  logic               evict_en,

  output logic               live,
  output logic               aged,
  output logic               retired,
  output logic               evicted,
  output logic               oldest,
  output logic               youngest,
  output logic [ENTRY_W-1:0] next_entry,
  output logic [2:0]         epoch,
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
  logic               link_clk;
  logic               reentry_head_clk;
  logic               reentry_tail_clk;
  logic               plain_head_clk;
  logic               plain_tail_clk;
  logic               reentry_head_load;
  logic               plain_head_load;
  logic               state_clk;
  logic               state_update;
  logic [31:0]        hash_q;
  logic [15:0]        ident_q;
  logic [15:0]        open_seq_q;
  logic [15:0]        next_seq_q;
  logic [COUNT_W-1:0] frags_q;
  logic [COUNT_W-1:0] reentries_q;
  // bit 0 of each sum only carries the increment into bit 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNT_W:0]   frags_sum;
  logic [COUNT_W:0]   reentries_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               reentry_append;
  logic               reentry_pop;
  logic               reentry_last;
  logic               plain_append;
  logic               plain_pop;
  logic               plain_last;
  logic               reentry_advance;
  logic               plain_advance;

  // Compare serial numbers modulo 2^16 by the sign of high - low alone. The two numbers
  // never match, because the parser numbers every packet once.
  function automatic logic serial_less(input logic [15:0] low, input logic [15:0] high);
    serial_less = !(high[15] ^ low[15] ^ (high[14:0] < low[14:0]));
  endfunction

  // compare with the lookup and the first match stage
  assign lookup_hash_equal = (hash_q == lookup_hash);
  assign lookup_key_equal  = lookup_hash_equal && (ident_q == lookup_ident);
  assign match_hash_equal  = (hash_q == match_hash);
  assign match_open_lower  = serial_less(open_seq_q, match_seq);
  assign match_next_lower  = serial_less(next_seq_q, match_seq);

  // Load the key from the shared write bus on opening. These fields have no reset because
  // they are read only while the entry is live. The gate opens for every lookup that finds
  // this entry picked, hit or not, because the hit decision comes too late for the gate's
  // setup. The picked entry is never live, so a load without an opening is never read.
  fre_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (open_wake),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    hash_q     <= open_hash;
    ident_q    <= open_ident;
    open_seq_q <= open_seq;
    epoch      <= open_epoch;
  end

  // Load the younger entry of the flow, read only while this one is not the youngest. The
  // gate opens for every lookup of the flow while this entry is its youngest, ahead of the
  // opening decision, and a load without a link leaves the entry the youngest.
  fre_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_wake),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    next_entry <= link_entry;
    next_seq_q <= open_seq;
  end

  // Gate state fields on any update. The wake inputs stand for the late updates and may
  // open the gate when nothing changes, since every field below holds its value unless its
  // own update is set.
  assign state_update = open_wake || link_wake || state_wake || hit_en || completion_en
                     || reentry_en;

  fre_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_update || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Count fragments not yet covered, and REENTRY descriptors less packets returned. The
  // completion amounts come negated, and the single increments enter as carry in.
  assign frags_sum     = {frags_q, hit_en}
                       + {(completion_en ? completion_frags_negated : COUNT_W'(0)), hit_en};
  assign reentries_sum = {reentries_q, reentry_en}
                       + {(completion_en ? completion_pkts_negated : COUNT_W'(0)), reentry_en};

  // A pop of the last element together with an append leaves the appended one.
  assign reentry_append = append_en && append_reentry;
  assign reentry_pop    = pop_en && pop_reentry;
  assign reentry_last   = reentry_pop && pop_last;
  assign plain_append   = append_en && !append_reentry;
  assign plain_pop      = pop_en && !pop_reentry;
  assign plain_last     = plain_pop && pop_last;

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      live         <= 1'b0;
      aged         <= 1'b0;
      retired      <= 1'b0;
      evicted      <= 1'b0;
      youngest     <= 1'b0;
      frags_q      <= '0;
      reentries_q  <= '0;
      reentry_held <= 1'b0;
      plain_held   <= 1'b0;
    end else if (open_en) begin
      live         <= 1'b1;
      aged         <= 1'b0;
      retired      <= 1'b0;
      evicted      <= 1'b0;
      youngest     <= 1'b1;
      frags_q      <= COUNT_W'(1);
      reentries_q  <= '0;
      reentry_held <= 1'b0;
      plain_held   <= 1'b0;
    end else begin
      live         <= live && !free_en;
      aged         <= aged || age_en;
      retired      <= retired || retire_en;
      evicted      <= evicted || evict_en;
      youngest     <= youngest && !link_en;
      frags_q      <= frags_sum[COUNT_W:1];
      reentries_q  <= reentries_sum[COUNT_W:1];
      reentry_held <= reentry_append || (reentry_held && !reentry_last);
      plain_held   <= plain_append || (plain_held && !plain_last);
    end
  end

  // The oldest flag is clocked by clk itself. A promotion follows the free of the entry ahead
  // in the flow, found through that entry's link, and no superset of it comes from registers
  // early enough for the state gate's setup (-160.7 ps after the tree, run top-t4n).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 1'b0;
    end else if (open_en) begin
      oldest <= open_oldest;
    end else begin
      oldest <= oldest || promote_en;
    end
  end

  // List pointers sit behind their own gates and have no reset, because they are read only
  // while the held flag of their list is set. An append to an empty list sets the head, and
  // the head moves to the next slot a cycle after each pop. An append in the cycle that pops
  // the last element links behind the popped slot, so the head reaches it a cycle later.
  assign reentry_head_load = reentry_append && !reentry_held;
  assign plain_head_load   = plain_append && !plain_held;
  assign reentry_advance   = advance_en && advance_reentry;
  assign plain_advance     = advance_en && !advance_reentry;

  // The append decision comes too late for the gates' setup, so the gates open whenever the
  // last match stage selects this entry. A head gate then opens without an append only while
  // its list is empty, when the head is not read. A tail keeps its value unless it appends.
  fre_clock_gate u_reentry_head_gate (
    .clk         (clk),
    .enable      ((append_wake && append_reentry && !reentry_held) || reentry_advance),
    .test_enable (scan_en),
    .gated_clk   (reentry_head_clk)
  );

  always_ff @(posedge reentry_head_clk) begin
    reentry_head <= reentry_head_load ? append_slot : advance_slot;
  end

  fre_clock_gate u_reentry_tail_gate (
    .clk         (clk),
    .enable      (append_wake && append_reentry),
    .test_enable (scan_en),
    .gated_clk   (reentry_tail_clk)
  );

  always_ff @(posedge reentry_tail_clk) begin
    reentry_tail <= reentry_append ? append_slot : reentry_tail;
  end

  fre_clock_gate u_plain_head_gate (
    .clk         (clk),
    .enable      ((append_wake && !append_reentry && !plain_held) || plain_advance),
    .test_enable (scan_en),
    .gated_clk   (plain_head_clk)
  );

  always_ff @(posedge plain_head_clk) begin
    plain_head <= plain_head_load ? append_slot : advance_slot;
  end

  fre_clock_gate u_plain_tail_gate (
    .clk         (clk),
    .enable      (append_wake && !append_reentry),
    .test_enable (scan_en),
    .gated_clk   (plain_tail_clk)
  );

  always_ff @(posedge plain_tail_clk) begin
    plain_tail <= plain_append ? append_slot : plain_tail;
  end

  assign frags_pending = (frags_q != '0);
  assign complete      = (frags_q == '0) && (reentries_q == '0);

endmodule
