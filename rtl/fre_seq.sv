// Reentry sequencer
module fre_seq
  import fre_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // fragment lookup
  input  logic                               fl_valid,
  input  logic [31:0]                        fl_hash,
  input  logic [15:0]                        fl_ident,
  input  logic [15:0]                        fl_seq,
  output logic                               fl_entry_valid,
  output logic [ENTRY_W-1:0]                 fl_entry,
  output logic                               fl_room,

  // descriptors in, release out
  input  logic                               desc_valid,
  output logic                               desc_ready,
  input  logic [DESC_W-1:0]                  desc_data,
  output logic                               rel_valid,
  input  logic                               rel_ready,
  output logic [DESC_W-1:0]                  rel_data,

  // REENTRY taken at the pins
  input  logic                               port_reentry,
  input  logic [ENTRY_W-1:0]                 port_entry,

  // completions from the slices
  input  logic [NUM_SLICES-1:0]              cmp_valid,
  output logic [NUM_SLICES-1:0]              cmp_ready,
  input  logic [NUM_SLICES-1:0][ENTRY_W-1:0] cmp_entry,
  input  logic [NUM_SLICES-1:0][COUNT_W-1:0] cmp_frags,
  input  logic [NUM_SLICES-1:0][PKTS_W-1:0]  cmp_pkts,
  output logic [NUM_SLICES-1:0]              cmp_pending,

  // drops reported with a context's last beat
  input  logic                               drop_valid,
  input  logic [ENTRY_W-1:0]                 drop_entry,
  input  logic [USER_DROPS_W-1:0]            drop_count,

  // early expiry
  output logic                               evict_valid,
  output logic [ENTRY_W-1:0]                 evict_entry,

  // ageing
  input  logic                               timer_tick,
  input  logic [15:0]                        cfg_timeout,

  // status and counter pulses
  output logic [6:0]                         status_free,
  output logic [6:0]                         status_held,
  output logic                               cnt_aged_out,
  output logic                               cnt_evict
);

  // lookup result two cycles after fl_valid
  localparam int FL_LATENCY = 2;

  // Eight places cover the five cycles from acceptance to release, with room for drains.
  localparam int RELEASE_DEPTH = 8;

  localparam int EPOCH_W       = 3;
  localparam int ROOM_ENTRIES  = 4;
  localparam int EVICT_ENTRIES = 8;

  typedef logic [NUM_ENTRIES-1:0] entry_vector_t;
  typedef logic [ENTRY_W-1:0]     entry_index_t;

  // find the lowest set bit by a tree of two-way choices
  function automatic logic [ENTRY_W:0] lowest_one(input entry_vector_t vector);
    logic [NUM_ENTRIES-1:0]            level_valid;
    logic [NUM_ENTRIES-1:0][ENTRY_W-1:0] level_index;
    level_valid = vector;
    level_index = '0;
    for (int level = 0; level < ENTRY_W; level++) begin
      for (int pair = 0; pair < (NUM_ENTRIES >> (level + 1)); pair++) begin
        if (level_valid[2*pair]) begin
          level_index[pair] = level_index[2*pair];
        end else begin
          level_index[pair] = level_index[2*pair+1] | ENTRY_W'(1 << level);
        end
        level_valid[pair] = level_valid[2*pair] | level_valid[2*pair+1];
      end
    end
    lowest_one = {level_valid[0], level_index[0]};
  endfunction

  // encode a one-hot vector
  function automatic entry_index_t encode(input entry_vector_t onehot);
    encode = '0;
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      if (onehot[entry]) begin
        encode = encode | entry_index_t'(entry);
      end
    end
  endfunction

  // decode an index
  function automatic entry_vector_t decode(input entry_index_t index);
    decode = '0;
    decode[index] = 1'b1;
  endfunction

  // select one field by a one-hot vector
  function automatic entry_index_t select_index(input entry_vector_t onehot,
                                                input logic [NUM_ENTRIES-1:0][ENTRY_W-1:0] field);
    select_index = '0;
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      if (onehot[entry]) begin
        select_index = select_index | field[entry];
      end
    end
  endfunction

  // compare serial numbers modulo 2^16, never equal
  function automatic logic serial_less(input logic [15:0] low, input logic [15:0] high);
    serial_less = !(high[15] ^ low[15] ^ (high[14:0] < low[14:0]));
  endfunction

  // table rows
  entry_vector_t                         row_live;
  entry_vector_t                         row_aged;
  entry_vector_t                         row_retired;
  entry_vector_t                         row_evicted;
  entry_vector_t                         row_oldest;
  entry_vector_t                         row_youngest;
  entry_vector_t                         row_frags_pending;
  entry_vector_t                         row_complete;
  entry_vector_t                         row_reentry_held;
  entry_vector_t                         row_plain_held;
  entry_vector_t                         row_lookup_key_equal;
  entry_vector_t                         row_lookup_hash_equal;
  entry_vector_t                         row_match_hash_equal;
  entry_vector_t                         row_match_open_lower;
  entry_vector_t                         row_match_next_lower;
  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0]   row_next_entry;
  logic [NUM_ENTRIES-1:0][EPOCH_W-1:0]   row_epoch;
  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0]   row_reentry_head;
  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0]   row_reentry_tail;
  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0]   row_plain_head;
  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0]   row_plain_tail;

  // row updates
  entry_vector_t open_vector;
  entry_vector_t link_vector;
  entry_vector_t leave_vector;
  entry_vector_t retire_vector;
  entry_vector_t free_vector;
  entry_vector_t promote_vector;
  entry_vector_t hit_vector;
  entry_vector_t completion_vector;
  entry_vector_t reentry_vector;
  entry_vector_t inbound_vector;
  entry_vector_t append_vector;
  entry_vector_t pop_vector;
  entry_vector_t age_vector;
  entry_vector_t evict_vector;

  // early supersets of the late row updates, for the rows' clock gates
  entry_vector_t open_wake_vector;
  entry_vector_t link_wake_vector;
  entry_vector_t append_wake_vector;
  entry_vector_t age_wake_vector;
  entry_vector_t evict_wake_vector;
  entry_vector_t state_wake_vector;

  logic [EPOCH_W-1:0] epoch;
  logic [6:0]         free_count;
  logic [6:0]         held_count;
  entry_index_t       free_head;

  // fragment lookup

  logic               look_clk;
  logic               look_valid;
  logic [31:0]        look_hash;
  logic [15:0]        look_ident;
  logic [15:0]        look_seq;
  logic [31:0]        open_hash;
  logic [15:0]        open_seq;
  entry_vector_t      look_key_vector;
  entry_vector_t      look_hash_vector;
  logic               look_same_key;
  logic               look_same_hash;
  logic               last_open_valid;
  entry_index_t       last_open_entry;
  entry_vector_t      last_open_onehot;
  entry_vector_t      key_vector;
  entry_vector_t      flow_vector;
  entry_vector_t      tail_vector;
  logic               lookup_hit;
  entry_index_t       hit_entry;
  logic               pick_valid;
  entry_index_t       pick;
  entry_vector_t      pick_onehot;
  logic [ENTRY_W:0]   pick_first;
  logic [ENTRY_W:0]   pick_second;
  logic               open_now;
  entry_vector_t      open_onehot;
  logic               open_oldest;
  logic               tail_freed;
  logic               free_valid;
  logic               leave_valid;
  logic               number_valid;
  entry_vector_t      free_onehot;

  // capture the lookup and compare it with the one being resolved
  fre_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (fl_valid),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  (* keep *)
  always_ff @(posedge look_clk) begin
    look_hash        <= fl_hash;
    look_ident       <= fl_ident;
    look_seq         <= fl_seq;
    look_key_vector  <= row_lookup_key_equal;
    look_hash_vector <= row_lookup_hash_equal;
    look_same_hash   <= look_valid && (look_hash == fl_hash);
    look_same_key    <= look_valid && (look_hash == fl_hash) && (look_ident == fl_ident);
  end

  // Load a second copy of the hash and number for the write bus to the 64 rows, so that the
  // match compares start from a lightly loaded register. The keep attributes stop synthesis
  // from merging the two copies.
  (* keep *)
  always_ff @(posedge look_clk) begin
    open_hash <= fl_hash;
    open_seq  <= fl_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid      <= 1'b0;
      last_open_valid <= 1'b0;
    end else begin
      look_valid      <= fl_valid;
      last_open_valid <= open_now;
    end
  end

  always_ff @(posedge clk) begin
    last_open_entry <= pick;
  end

  // forward the entry that the previous lookup opened
  assign last_open_onehot = last_open_valid ? decode(last_open_entry) : '0;
  assign key_vector  = (look_key_vector & ~last_open_onehot) | (last_open_onehot & {NUM_ENTRIES{look_same_key}});
  assign flow_vector = (look_hash_vector & ~last_open_onehot) | (last_open_onehot & {NUM_ENTRIES{look_same_hash}});

  // Count a hit into an entry that is neither complete nor aged, or else open the picked free
  // entry. A complete entry may already have released PLAIN descriptors numbered after the
  // fragment, so the fragment must stand at its own opening number. An aged entry still takes
  // the fragment while fragments counted into it are not yet returned, because a slice may
  // store it with a datagram that carries the aged entry's number.
  assign hit_vector  = {NUM_ENTRIES{look_valid}} & key_vector & row_live & ~row_complete
                     & (~row_aged | row_frags_pending);
  assign lookup_hit  = |hit_vector;
  assign hit_entry   = encode(hit_vector);
  assign open_now    = look_valid && !lookup_hit && pick_valid;
  assign pick_onehot = decode(pick);
  assign open_onehot = open_now ? pick_onehot : '0;

  // link the new entry behind the youngest one of its flow
  assign tail_vector = flow_vector & row_live & ~row_retired & row_youngest;
  assign tail_freed  = leave_valid && |(tail_vector & free_onehot);
  assign open_oldest = !(|tail_vector) || tail_freed;
  assign link_vector = (open_now && !tail_freed) ? tail_vector : '0;

  // wake the picked entry and the flow's youngest on every lookup
  assign open_wake_vector = (look_valid && pick_valid) ? pick_onehot : '0;
  assign link_wake_vector = look_valid ? tail_vector : '0;

  // pick a free entry ahead of the lookup that needs it
  assign pick_first  = lowest_one(~row_live);
  assign pick_second = lowest_one(~row_live & ~pick_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid     <= 1'b0;
      pick           <= '0;
      fl_entry_valid <= 1'b0;
      fl_entry       <= '0;
    end else begin
      {pick_valid, pick} <= open_now ? pick_second : pick_first;
      fl_entry_valid     <= look_valid && (lookup_hit || pick_valid);
      fl_entry           <= lookup_hit ? hit_entry : pick;
    end
  end

  // entry release and drain

  logic          free_candidate_valid;
  entry_vector_t match3_guard;
  entry_index_t  free_candidate;
  entry_vector_t free_ready_vector;
  logic [ENTRY_W:0] free_next;
  logic          free_youngest;
  entry_index_t  free_successor;

  logic          inflight_clk;
  logic          inflight_valid;
  entry_index_t  inflight_entry;
  entry_index_t  inflight_slot;
  logic          inflight_reentry;
  logic          inflight_flag;
  logic          inflight_follow;
  entry_index_t  inflight_next;
  entry_vector_t advance_vector;

  logic          drain_valid;
  entry_index_t  drain_entry;
  entry_vector_t drain_onehot;
  entry_vector_t drain_ready_vector;
  entry_vector_t drain_above;
  logic [ENTRY_W:0] drain_first_above;
  logic [ENTRY_W:0] drain_first;
  logic          drain_want;
  logic          drain_wait;
  logic          pop_room;
  logic          pop;
  logic          pop_reentry;
  logic          pop_flag;
  logic          pop_last;
  entry_index_t  pop_slot;
  entry_index_t  pop_head;
  entry_index_t  pop_tail;

  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0] next_slot;

  // An entry leaves its flow once it is oldest, empty, and complete or aged, and its successor
  // is promoted. A complete entry frees at once. An aged entry that is not yet complete
  // retires instead and keeps its number until it is complete, since a packet that carries
  // the number may still leave a slice and its REENTRY may still come.
  // The candidate is picked a cycle ahead, so the last descriptor drained from it is already
  // in the release queue. A lookup never counts into a complete entry, so no count meets a
  // free. Neither step is taken while the last match stage selects the entry, so
  // that the hold decision never depends on it, nor while a REENTRY that names the entry is
  // on its way from the pins to that stage.
  assign free_ready_vector = ((row_live & ~row_retired & row_oldest & (row_complete | row_aged)
                               & ~row_reentry_held & ~row_plain_held)
                              | (row_live & row_retired & row_complete))
                           & ~inbound_vector;
  assign free_onehot    = free_candidate_valid ? decode(free_candidate) : '0;
  assign free_valid     = |(free_ready_vector & free_onehot & ~match3_guard);
  // The candidate is one-hot, so each vector is formed bit by bit, and the lookup that
  // forwards the leaving entry waits for no reduction over the table.
  assign leave_vector   = free_ready_vector & ~row_retired & free_onehot & ~match3_guard;
  assign free_vector    = free_ready_vector & (row_retired | row_complete) & free_onehot & ~match3_guard;
  assign retire_vector  = leave_vector & ~free_vector;
  assign leave_valid    = |leave_vector;
  assign number_valid   = |free_vector;
  assign free_next      = lowest_one(free_ready_vector & ~free_onehot);
  assign free_youngest  = |(row_youngest & free_onehot);
  assign free_successor = select_index(free_onehot, row_next_entry);
  assign promote_vector = (leave_valid && !free_youngest) ? decode(free_successor) : '0;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_candidate_valid <= 1'b0;
      free_candidate       <= '0;
    end else begin
      {free_candidate_valid, free_candidate} <= free_next;
    end
  end

  // Drain the oldest entries round robin, REENTRY list first. PLAIN descriptors wait while
  // a REENTRY of the entry is on its way to the last match stage.
  assign drain_ready_vector = row_live & row_oldest
                            & (row_reentry_held
                               | (row_plain_held & (row_complete | row_aged) & ~inbound_vector));
  assign drain_onehot       = drain_valid ? decode(drain_entry) : '0;
  assign drain_want         = |(drain_ready_vector & drain_onehot);
  assign drain_above        = ~((entry_vector_t'(2) << drain_entry) - entry_vector_t'(1));
  assign drain_first_above  = lowest_one(drain_ready_vector & drain_above);
  assign drain_first        = lowest_one(drain_ready_vector);

  assign pop          = drain_want && pop_room;
  assign pop_reentry  = |(row_reentry_held & drain_onehot);
  assign pop_flag     = |(row_aged & drain_onehot);
  assign pop_vector   = pop ? drain_onehot : '0;

  // The row head follows a pop one cycle later, from the slot in flight. A pop of the same
  // list in that cycle takes the next slot directly, because the head is not yet written.
  // After the last pop the head is left stale, since the next append loads it.
  assign inflight_next   = next_slot[inflight_slot];
  assign inflight_follow = inflight_valid && (inflight_entry == drain_entry)
                        && (inflight_reentry == pop_reentry);
  assign advance_vector  = inflight_valid ? decode(inflight_entry) : '0;
  assign pop_head        = pop_reentry ? select_index(drain_onehot, row_reentry_head)
                                       : select_index(drain_onehot, row_plain_head);
  assign pop_slot        = inflight_follow ? inflight_next : pop_head;

  // the pop empties its list when it takes the tail
  assign pop_tail = pop_reentry ? select_index(drain_onehot, row_reentry_tail)
                                : select_index(drain_onehot, row_plain_tail);
  assign pop_last = inflight_follow ? (inflight_next == pop_tail) : (pop_head == pop_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid    <= 1'b0;
      drain_entry    <= '0;
      drain_wait     <= 1'b0;
      inflight_valid <= 1'b0;
    end else begin
      {drain_valid, drain_entry} <= drain_first_above[ENTRY_W] ? drain_first_above : drain_first;
      drain_wait     <= drain_want && !pop;
      inflight_valid <= pop;
    end
  end

  fre_clock_gate u_inflight_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (inflight_clk)
  );

  always_ff @(posedge inflight_clk) begin
    inflight_entry   <= drain_entry;
    inflight_slot    <= pop_slot;
    inflight_reentry <= pop_reentry;
    inflight_flag    <= pop_flag;
  end

  // descriptor match, three stages

  logic              desc_accept;
  logic              match1_clk;
  logic              match1_valid;
  logic [DESC_W-1:0] match1_desc;
  logic [31:0]       match1_hash;
  logic [15:0]       match1_seq;
  logic              match1_open_flow;
  logic              match1_open_lower;
  entry_vector_t     match1_flow;
  entry_vector_t     match1_lower;
  entry_vector_t     match1_next_lower;

  logic              match2_clk;
  logic              match2_valid;
  logic [DESC_W-1:0] match2_desc;
  entry_vector_t     match2_flow;
  entry_vector_t     match2_lower;
  entry_vector_t     match2_next_lower;
  logic              match2_reentry;
  logic              match2_open_flow;
  logic              match2_open_lower;
  entry_vector_t     match2_entry_onehot;
  entry_vector_t     match2_target;
  entry_vector_t     match2_plain_select;
  logic              match2_reentry_live;
  entry_vector_t     match2_select;

  logic              match3_clk;
  logic              match3_valid;
  logic [DESC_W-1:0] match3_desc;
  entry_vector_t     match3_select;
  logic              match3_reentry;
  entry_index_t      match3_entry;
  logic              match3_selected;
  logic              select_oldest;
  logic              select_reentry_held;
  logic              select_plain_held;
  logic              entry_busy;
  logic              hold;
  logic              slot_ready;
  logic              hold_full;
  logic              full_next;
  logic [6:0]        held_level;
  logic              held_append;
  logic              held_return;
  entry_index_t      slot;
  logic              append;
  logic              list_held;
  entry_index_t      list_tail;
  logic              match3_release;
  logic              match3_flag;
  logic [DESC_W-1:0] match3_release_data;

  localparam int RESERVED_W = $clog2(RELEASE_DEPTH) + 1;

  logic [RESERVED_W-1:0] reserved;
  logic [RESERVED_W-1:0] reserved_after_accept;
  logic              rel_pop;
  logic [DESC_W-1:0] hold_rdata;
  logic [DESC_W-1:0] drain_release_data;

  // Accept while the release queue has a place that is neither taken nor promised. A drain
  // that waited a cycle gets the last place, so held descriptors always make progress.
  assign desc_ready  = rst_n && (reserved < RESERVED_W'(RELEASE_DEPTH))
                    && !(drain_wait && (reserved == RESERVED_W'(RELEASE_DEPTH - 1)));
  assign desc_accept = desc_valid && desc_ready;
  assign reserved_after_accept = reserved + RESERVED_W'(desc_accept);
  assign pop_room    = (reserved_after_accept < RESERVED_W'(RELEASE_DEPTH));

  // stage 1, compare flow hash and opening numbers
  fre_clock_gate u_match1_gate (
    .clk         (clk),
    .enable      (desc_accept),
    .test_enable (scan_en),
    .gated_clk   (match1_clk)
  );

  // clear bit 62, which is ignored on input
  always_ff @(posedge match1_clk) begin
    match1_desc <= desc_data & ~(DESC_W'(1) << DESC_FLAG_BIT);
  end

  assign match1_hash       = match1_desc[DESC_HASH_LSB +: 32];
  assign match1_seq        = match1_desc[DESC_SEQ_LSB +: 16];
  assign match1_open_flow  = (look_hash == match1_hash);
  assign match1_open_lower = serial_less(look_seq, match1_seq);

  // forward this cycle's opening and leaving into the compare results
  assign match1_flow = (row_live & ~row_retired & row_match_hash_equal & ~open_onehot & ~leave_vector)
                     | (open_onehot & {NUM_ENTRIES{match1_open_flow}});
  assign match1_lower = (row_match_open_lower & ~open_onehot)
                      | (open_onehot & {NUM_ENTRIES{match1_open_lower}});
  assign match1_next_lower = (row_match_next_lower & ~link_vector)
                           | (link_vector & {NUM_ENTRIES{match1_open_lower}});

  // stage 2, find the youngest lower entry of the flow
  fre_clock_gate u_match2_gate (
    .clk         (clk),
    .enable      (match1_valid),
    .test_enable (scan_en),
    .gated_clk   (match2_clk)
  );

  always_ff @(posedge match2_clk) begin
    match2_desc       <= match1_desc;
    match2_flow       <= match1_flow;
    match2_lower      <= match1_lower;
    match2_next_lower <= match1_next_lower;
  end

  assign match2_reentry      = match2_desc[DESC_KIND_BIT];
  assign match2_open_flow    = (look_hash == match2_desc[DESC_HASH_LSB +: 32]);
  assign match2_open_lower   = serial_less(look_seq, match2_desc[DESC_SEQ_LSB +: 16]);
  assign match2_entry_onehot = decode(match2_desc[DESC_ENTRY_LSB +: ENTRY_W]);

  // An entry opened in this cycle with a lower number is the youngest such entry, because
  // entries open in sequence order.
  assign match2_target       = match2_flow & match2_lower & (row_youngest | ~match2_next_lower) & ~leave_vector;
  assign match2_plain_select = (open_now && match2_open_flow && match2_open_lower) ? open_onehot : match2_target;
  assign match2_reentry_live = |(match2_flow & match2_entry_onehot & ~leave_vector);
  assign match2_select       = match2_reentry ? (match2_reentry_live ? match2_entry_onehot : '0)
                                              : match2_plain_select;

  // stage 3, hold or release and update the entry
  fre_clock_gate u_match3_gate (
    .clk         (clk),
    .enable      (match2_valid),
    .test_enable (scan_en),
    .gated_clk   (match3_clk)
  );

  always_ff @(posedge match3_clk) begin
    match3_desc   <= match2_desc;
    match3_select <= match2_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match1_valid <= 1'b0;
      match2_valid <= 1'b0;
      match3_valid <= 1'b0;
    end else begin
      match1_valid <= desc_accept;
      match2_valid <= match1_valid;
      match3_valid <= match2_valid;
    end
  end

  assign match3_reentry  = match3_desc[DESC_KIND_BIT];
  assign match3_entry    = match3_desc[DESC_ENTRY_LSB +: ENTRY_W];
  assign match3_guard    = match3_valid ? match3_select : '0;
  assign match3_selected = |match3_select;

  // read the selected entry
  assign select_oldest       = |(row_oldest & match3_select);
  assign select_reentry_held = |(row_reentry_held & match3_select);
  assign select_plain_held   = |(row_plain_held & match3_select);

  // hold a REENTRY behind an earlier one still held or in flight
  assign entry_busy = select_reentry_held
                   || (inflight_valid && inflight_reentry && (inflight_entry == match3_entry));
  assign hold       = match3_selected && (!match3_reentry || !select_oldest || entry_busy);

  // reuse at once a slot that returns to the free list
  assign slot_ready = inflight_valid || !hold_full;
  assign slot       = inflight_valid ? inflight_slot : free_head;
  assign append     = match3_valid && hold && slot_ready;

  assign match3_release      = match3_valid && !append;
  assign match3_flag         = (match3_reentry && !match3_selected) || (hold && !slot_ready);
  assign match3_release_data = match3_desc | (DESC_W'(match3_flag) << DESC_FLAG_BIT);

  assign append_vector  = append ? match3_select : '0;
  assign append_wake_vector = match3_valid ? match3_select : '0;
  assign list_held      = match3_reentry ? select_reentry_held : select_plain_held;
  assign list_tail      = select_index(match3_select & {NUM_ENTRIES{match3_reentry}}, row_reentry_tail)
                        | select_index(match3_select & {NUM_ENTRIES{!match3_reentry}}, row_plain_tail);

  // REENTRY count at the pins

  // At most five REENTRY descriptors lie between the count and the end of the last match
  // stage, two in the port register and three in the match stages. Eight places keep the
  // pointers to whole bits.
  localparam int INBOUND_DEPTH = 8;
  localparam int INBOUND_W     = $clog2(INBOUND_DEPTH);

  logic                                  count_valid;
  entry_index_t                          count_entry;
  logic                                  inbound_clk;
  logic                                  inbound_slot_clk;
  logic                                  inbound_busy;
  logic                                  inbound_pop;
  logic [INBOUND_W-1:0]                  inbound_write;
  logic [INBOUND_W-1:0]                  inbound_read;
  logic [INBOUND_DEPTH-1:0]              inbound_valid;
  logic [INBOUND_DEPTH-1:0][ENTRY_W-1:0] inbound_entry;
  entry_vector_t                         inbound_next;

  // Count a REENTRY into its entry one cycle after the pins take it, even while it waits in
  // the port register. A first beat taken in the same cycle reaches the allocate stage a cycle
  // after the count, so it finds the entry complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= port_reentry;
    end
  end

  always_ff @(posedge clk) begin
    count_entry <= port_entry;
  end

  assign reentry_vector = count_valid ? (decode(count_entry) & row_live) : '0;

  // Keep the entry of each counted REENTRY until it leaves the last match stage. The
  // descriptors pass the port register and the match stages in the order of the pins, so the
  // oldest place is the one that the last stage takes.
  assign inbound_pop = match3_valid && match3_reentry;

  fre_clock_gate u_inbound_slot_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (inbound_slot_clk)
  );

  always_ff @(posedge inbound_slot_clk) begin
    inbound_entry[inbound_write] <= count_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_write <= '0;
      inbound_read  <= '0;
      inbound_valid <= '0;
    end else begin
      inbound_write <= inbound_write + INBOUND_W'(count_valid);
      inbound_read  <= inbound_read + INBOUND_W'(inbound_pop);
      inbound_valid <= (inbound_valid | (INBOUND_DEPTH'(count_valid) << inbound_write))
                     & ~(INBOUND_DEPTH'(inbound_pop) << inbound_read);
    end
  end

  // Register the entries named by these REENTRY descriptors, so that drain and free read a
  // register. The vector covers each REENTRY from the cycle after its count to the cycle after
  // the last match stage.
  always_comb begin
    inbound_next = count_valid ? decode(count_entry) : '0;
    for (int place = 0; place < INBOUND_DEPTH; place++) begin
      if (inbound_valid[place]) begin
        inbound_next = inbound_next | decode(inbound_entry[place]);
      end
    end
  end

  fre_clock_gate u_inbound_gate (
    .clk         (clk),
    .enable      (count_valid || (|inbound_valid) || inbound_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (inbound_clk)
  );

  always_ff @(posedge inbound_clk) begin
    if (!rst_n) begin
      inbound_vector <= '0;
      inbound_busy   <= 1'b0;
    end else begin
      inbound_vector <= inbound_next;
      inbound_busy   <= count_valid || (|inbound_valid);
    end
  end

  // hold memory and its free list

  logic [NUM_ENTRIES/8-1:0] next_group_clk;
  logic         link_write;
  logic         push_write;
  logic [NUM_ENTRIES-1:0] next_write;
  logic [NUM_ENTRIES-1:0] next_wake;

  fre_sram_tp u_hold (
    .clk   (clk),
    .wen   (append),
    .waddr (slot),
    .wdata (match3_desc),
    .ren   (pop),
    .raddr (pop_slot),
    .rdata (hold_rdata)
  );

  // link the appended slot, or return the drained one
  assign link_write = append && list_held;
  assign push_write = inflight_valid && !append;

  for (genvar entry = 0; entry < NUM_ENTRIES; entry++) begin : g_next_write
    assign next_write[entry] = (link_write && (list_tail == ENTRY_W'(entry)))
                            || (push_write && (inflight_slot == ENTRY_W'(entry)));
    assign next_wake[entry]  = (match3_valid && (list_tail == ENTRY_W'(entry)))
                            || (inflight_valid && (inflight_slot == ENTRY_W'(entry)));
  end

  for (genvar group = 0; group < NUM_ENTRIES/8; group++) begin : g_next_group
    // The gate opens for any slot that the last match stage or the slot in flight names,
    // ahead of the append decision, and a slot keeps its link unless it is written.
    fre_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (|next_wake[8*group +: 8] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (next_group_clk[group])
    );

    // chain every slot into the free list at reset
    for (genvar member = 0; member < 8; member++) begin : g_member
      entry_index_t next_q;

      always_ff @(posedge next_group_clk[group]) begin
        if (!rst_n) begin
          next_q <= ENTRY_W'(8*group + member + 1);
        end else if (next_write[8*group+member]) begin
          next_q <= (link_write && (list_tail == ENTRY_W'(8*group + member))) ? slot : free_head;
        end
      end

      assign next_slot[8*group+member] = next_q;
    end
  end

  // Count held descriptors a cycle behind the append, so that the count takes no part in
  // the release decision. The level adds the last cycle's change back in, and the full flag
  // is registered from it, so that the append never waits on the count.
  assign held_level = held_count + 7'(held_append) - 7'(held_return);
  assign full_next  = (held_level == 7'(NUM_ENTRIES - 1)) && append && !inflight_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head   <= '0;
      held_count  <= '0;
      held_append <= 1'b0;
      held_return <= 1'b0;
      hold_full   <= 1'b0;
    end else begin
      hold_full   <= full_next || (hold_full && (append == inflight_valid));
      if (append && !inflight_valid) begin
        free_head <= next_slot[free_head];
      end else if (push_write) begin
        free_head <= inflight_slot;
      end
      held_append <= append;
      held_return <= inflight_valid;
      held_count  <= held_count + 7'(held_append) - 7'(held_return);
    end
  end

  // release queue

  assign drain_release_data = hold_rdata | (DESC_W'(inflight_flag) << DESC_FLAG_BIT);
  assign rel_pop            = rel_valid && rel_ready;

  seq_release_queue #(
    .DEPTH (RELEASE_DEPTH)
  ) u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_wake   (match3_valid),
    .first_valid  (match3_release),
    .first_data   (match3_release_data),
    .second_valid (inflight_valid),
    .second_data  (drain_release_data),
    .out_valid    (rel_valid),
    .out_ready    (rel_ready),
    .out_data     (rel_data)
  );

  // count places taken or promised
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_after_accept + RESERVED_W'(pop) - RESERVED_W'(append) - RESERVED_W'(rel_pop);
    end
  end

  // completions

  logic [NUM_SLICES-1:0]              buffer_valid;
  logic [NUM_SLICES-1:0]              buffer_request;
  logic [NUM_SLICES-1:0]              capture_post;
  logic [NUM_SLICES-1:0][ENTRY_W-1:0] buffer_entry;
  logic [NUM_SLICES-1:0][COUNT_W-1:0] buffer_frags_negated;
  logic [NUM_SLICES-1:0][PKTS_W:0]    buffer_pkts_negated;
  logic [NUM_SLICES-1:0]              buffer_clk;
  logic [NUM_SLICES-1:0]              buffer_load;
  logic [NUM_SLICES-1:0]              grant;
  logic [NUM_SLICES-1:0]              grant_above;
  logic [NUM_SLICES-1:0]              grant_mask;
  logic                               apply_clk;
  logic                               apply_valid;
  entry_index_t                       apply_entry;
  logic [COUNT_W-1:0]                 apply_frags_negated;
  logic [COUNT_W-1:0]                 apply_pkts_negated;
  entry_index_t                       grant_entry;
  logic [COUNT_W-1:0]                 grant_frags_negated;
  logic [PKTS_W:0]                    grant_pkts_negated;

  // mark the ports above the lowest request
  function automatic logic [NUM_SLICES-1:0] ports_after(input logic [NUM_SLICES-1:0] request);
    ports_after[0] = 1'b0;
    for (int port = 1; port < NUM_SLICES; port++) begin
      ports_after[port] = ports_after[port-1] | request[port-1];
    end
  endfunction

  // capture completions at the centre
  // The slices' completion ports cross up to half the strip, so the ready is
  // a register and each arrival is captured in a stage of its own before it
  // reaches the buffer. Ready drops for the cycle after an arrival, which
  // keeps the capture stage free for the next one.
  logic [NUM_SLICES-1:0] ready_q;
  logic [NUM_SLICES-1:0] capture_valid;
  logic [NUM_SLICES-1:0] capture_valid_next;
  logic [NUM_SLICES-1:0] capture_move;
  logic [NUM_SLICES-1:0] capture_clk;

  assign cmp_ready          = ready_q;
  assign capture_move       = capture_valid & (~buffer_valid | grant);
  assign capture_valid_next = (cmp_valid & ready_q) | (capture_valid & ~capture_move);
  assign buffer_load        = capture_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= '0;
      capture_valid <= '0;
    end else begin
      ready_q       <= ~capture_valid_next;
      capture_valid <= capture_valid_next;
    end
  end

  // Grant one buffered completion per cycle, round robin. The mask register holds the ports
  // after the last grant, so the grant needs no carry chain. A drop report from the egress
  // takes the apply stage in place of the grant, so that it reaches the table before the
  // REENTRY of its packet can count; the completions wait a cycle in their buffers.
  assign buffer_request = drop_valid ? '0 : buffer_valid;
  assign grant_above    = buffer_request & grant_mask;
  assign grant          = (|grant_above) ? (grant_above & ~ports_after(grant_above))
                                         : (buffer_request & ~ports_after(buffer_request));

  for (genvar port = 0; port < NUM_SLICES; port++) begin : g_buffer
    fre_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (cmp_valid[port] & ready_q[port]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[port])
    );

    fre_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[port]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[port])
    );

    entry_index_t       capture_entry_q;
    logic [COUNT_W-1:0] capture_frags_q;
    logic [PKTS_W-1:0]  capture_pkts_q;
    entry_index_t       entry_q;
    logic [COUNT_W-1:0] frags_negated_q;
    logic [PKTS_W:0]    pkts_negated_q;

    always_ff @(posedge capture_clk[port]) begin
      capture_entry_q <= cmp_entry[port];
      capture_frags_q <= cmp_frags[port];
      capture_pkts_q  <= cmp_pkts[port];
    end

    // negate the amounts on the way into the buffer, off the grant path
    always_ff @(posedge buffer_clk[port]) begin
      entry_q         <= capture_entry_q;
      frags_negated_q <= -capture_frags_q;
      pkts_negated_q  <= -{1'b0, capture_pkts_q};
    end

    assign buffer_entry[port]         = entry_q;
    assign buffer_frags_negated[port] = frags_negated_q;
    assign buffer_pkts_negated[port]  = pkts_negated_q;
    assign capture_post[port]         = capture_valid[port] && (capture_pkts_q != '0);
  end

  always_comb begin
    grant_entry         = '0;
    grant_frags_negated = '0;
    grant_pkts_negated  = '0;
    for (int port = 0; port < NUM_SLICES; port++) begin
      if (grant[port]) begin
        grant_entry         = grant_entry | buffer_entry[port];
        grant_frags_negated = grant_frags_negated | buffer_frags_negated[port];
        grant_pkts_negated  = grant_pkts_negated | buffer_pkts_negated[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      grant_mask   <= ~NUM_SLICES'(1);
      apply_valid  <= 1'b0;
    end else begin
      buffer_valid <= buffer_load | (buffer_valid & ~grant);
      if (|grant) begin
        grant_mask <= ports_after(grant);
      end
      apply_valid <= (|grant) || drop_valid;
    end
  end

  fre_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      ((|grant) || drop_valid),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  // widen the packet amount by its sign
  always_ff @(posedge apply_clk) begin
    if (drop_valid) begin
      apply_entry         <= drop_entry;
      apply_frags_negated <= -COUNT_W'(drop_count);
      apply_pkts_negated  <= '0;
    end else begin
      apply_entry         <= grant_entry;
      apply_frags_negated <= grant_frags_negated;
      apply_pkts_negated  <= {{(COUNT_W-PKTS_W-1){grant_pkts_negated[PKTS_W]}}, grant_pkts_negated};
    end
  end

  // drop completions to an entry that is not live
  assign completion_vector = apply_valid ? (decode(apply_entry) & row_live) : '0;

  // packet completions on their way to the table
  // A slice posts a packet's completion as it asks for its egress slot, and the completion
  // can wait behind those of seven other slices. The egress holds the packet's first beat
  // while its slice has one on the way, so that the entry is complete, as the lookup sees
  // it, before the packet's REENTRY can be taken. A slice can post its next packet's
  // completion before the last one is applied, so the flag is formed from every stage that
  // can hold one: the pins (a cycle late, through a register, since a completion may wait
  // there for the capture stage), the capture stage, the buffer and the apply stage.
  logic [NUM_SLICES-1:0] buffer_post;
  logic [NUM_SLICES-1:0] pins_post_q;
  logic [NUM_SLICES-1:0] apply_post_q;

  for (genvar port = 0; port < NUM_SLICES; port++) begin : g_post
    assign buffer_post[port] = (buffer_pkts_negated[port] != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pins_post_q  <= '0;
      apply_post_q <= '0;
    end else begin
      for (int port = 0; port < NUM_SLICES; port++) begin
        pins_post_q[port] <= cmp_valid[port] && (cmp_pkts[port] != '0);
      end
      apply_post_q <= grant & buffer_post;
    end
  end

  assign cmp_pending = pins_post_q | capture_post | (buffer_valid & buffer_post) | apply_post_q;

  // ageing and early expiry

  logic               scan_clk;
  logic               scan_active;
  entry_index_t       scan_index;
  logic               scan_valid;
  entry_index_t       scan_entry;
  logic [EPOCH_W-1:0] scan_epoch;
  logic [EPOCH_W-1:0] age_epoch;
  logic               scan_live;
  logic               scan_aged;
  logic               scan_evicted;
  logic               scan_pending;
  logic               scan_cancel;
  logic [EPOCH_W-1:0] scan_age;
  logic [15:0]        epoch_phase;
  logic [15:0]        half_timeout;
  logic [15:0]        phase_limit;
  logic [15:0]        phase_excess;
  logic               phase_wrap;
  logic               scan_ok;
  logic               age_out;
  logic               evict_eligible;
  logic               evict_better;
  logic               sweep_end;
  logic               candidate_valid;
  entry_index_t       candidate;
  logic [EPOCH_W-1:0] candidate_age;
  logic               candidate_lost;
  logic               final_valid;
  entry_index_t       final_entry;
  logic               evict_allowed;
  logic               evict_issue;

  // Advance the epoch every half TIMEOUT, by two half ticks per tick, and at most once a
  // tick. TIMEOUT 0 and 1 therefore give epochs of one tick. The limit is half TIMEOUT less
  // the step, registered so that the tick compares the phase with a register alone.
  // A wrap carries at most one half tick into the next epoch. More is left over only after
  // TIMEOUT was lowered, and carrying it would cut the epochs that follow short.
  assign half_timeout = (cfg_timeout < 16'd2) ? 16'd2 : cfg_timeout;
  assign phase_wrap   = (epoch_phase >= phase_limit);
  assign phase_excess = epoch_phase - phase_limit;
  assign scan_active  = (free_count != 7'(NUM_ENTRIES));

  always_ff @(posedge clk) begin
    phase_limit <= half_timeout - 16'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch       <= '0;
      epoch_phase <= '0;
      scan_index  <= '0;
      scan_valid  <= 1'b0;
    end else begin
      if (timer_tick) begin
        if (phase_wrap) begin
          epoch       <= epoch + EPOCH_W'(1);
          epoch_phase <= (phase_excess > 16'd1) ? 16'd1 : phase_excess;
        end else begin
          epoch_phase <= epoch_phase + 16'd2;
        end
      end
      scan_index <= scan_index + ENTRY_W'(1);
      scan_valid <= scan_active;
    end
  end

  // Count a second copy of the epoch for the age compare, apart from the write bus to the
  // 64 rows. The keep attribute stops synthesis from merging the two counters.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_epoch <= '0;
    end else if (timer_tick && phase_wrap) begin
      age_epoch <= age_epoch + EPOCH_W'(1);
    end
  end

  // read one entry per cycle
  // The read registers load only for a live entry that has not aged out, or to
  // retire such an entry read in the previous cycle. Any other entry can
  // neither age out nor be evicted, so the registers keep stale flags that
  // the judgement below ignores.
  logic scan_load;

  assign scan_load = (row_live[scan_index] & !row_aged[scan_index]) | (scan_live & !scan_aged);

  fre_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_load),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_entry   <= scan_index;
    scan_epoch   <= row_epoch[scan_index];
    scan_live    <= row_live[scan_index];
    scan_aged    <= row_aged[scan_index];
    scan_evicted <= row_evicted[scan_index];
    scan_pending <= row_frags_pending[scan_index];
    scan_cancel  <= free_valid && (free_candidate == scan_index);
  end

  // Judge it a cycle later, unless freed meanwhile or evicted in the cycle of the read. An
  // entry freed in one cycle can open again two cycles later at the earliest, so an opening
  // never meets the scan or the candidate.
  // Five epoch steps mean that four whole epochs have passed since the opening. The scan
  // returns to an entry every 64 cycles and the epoch moves at most once per 256-cycle tick,
  // so the three-bit difference never wraps.
  assign scan_age       = age_epoch - scan_epoch;
  assign scan_ok        = scan_valid && scan_live && !scan_cancel
                       && !(free_valid && (free_candidate == scan_entry));
  assign age_out        = scan_ok && !scan_aged && (scan_age >= EPOCH_W'(5));
  assign age_vector     = age_out ? decode(scan_entry) : '0;

  // track the oldest entry still in a slice
  assign evict_eligible = scan_ok && scan_pending && !scan_evicted && !scan_aged && !age_out
                       && !(evict_valid && (evict_entry == scan_entry));
  assign evict_better   = evict_eligible && (!candidate_valid || (scan_age > candidate_age));
  assign sweep_end      = scan_valid && (scan_index == '0);
  assign candidate_lost = free_valid && (free_candidate == candidate);
  assign final_valid    = evict_better || (candidate_valid && !candidate_lost);
  assign final_entry    = evict_better ? scan_entry : candidate;
  assign evict_issue    = sweep_end && final_valid && evict_allowed
                       && (free_count < 7'(EVICT_ENTRIES));
  assign evict_vector   = evict_issue ? decode(final_entry) : '0;

  // wake the entry read and the candidate, ahead of the late judgement
  assign age_wake_vector   = (scan_valid && scan_live) ? decode(scan_entry) : '0;
  assign evict_wake_vector = sweep_end ? (decode(scan_entry) | (candidate_valid ? decode(candidate) : '0))
                                       : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
      candidate_age   <= '0;
      evict_allowed   <= 1'b0;
      evict_valid     <= 1'b0;
      evict_entry     <= '0;
    end else begin
      if (sweep_end) begin
        candidate_valid <= 1'b0;
      end else if (evict_better) begin
        candidate_valid <= 1'b1;
        candidate       <= scan_entry;
        candidate_age   <= scan_age;
      end else if (candidate_lost) begin
        candidate_valid <= 1'b0;
      end
      evict_allowed <= timer_tick || (evict_allowed && !evict_issue);
      evict_valid   <= evict_issue;
      evict_entry   <= final_entry;
    end
  end

  // table rows

  for (genvar entry = 0; entry < NUM_ENTRIES; entry++) begin : g_entry
    seq_entry u_entry (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .lookup_hash       (fl_hash),
      .lookup_ident      (fl_ident),
      .lookup_key_equal  (row_lookup_key_equal[entry]),
      .lookup_hash_equal (row_lookup_hash_equal[entry]),
      .match_hash        (match1_hash),
      .match_seq         (match1_seq),
      .match_hash_equal  (row_match_hash_equal[entry]),
      .match_open_lower  (row_match_open_lower[entry]),
      .match_next_lower  (row_match_next_lower[entry]),
      .open_wake         (open_wake_vector[entry]),
      .open_en           (open_vector[entry]),
      .open_hash         (open_hash),
      .open_ident        (look_ident),
      .open_seq          (open_seq),
      .open_epoch        (epoch),
      .open_oldest       (open_oldest),
      .link_wake         (link_wake_vector[entry]),
      .link_en           (link_vector[entry]),
      .link_entry        (pick),
      .free_en           (free_vector[entry]),
      .retire_en         (retire_vector[entry]),
      .promote_en        (promote_vector[entry]),
      .state_wake        (state_wake_vector[entry]),
      .hit_en            (hit_vector[entry]),
      .reentry_en        (reentry_vector[entry]),
      .completion_en     (completion_vector[entry]),
      .completion_frags_negated (apply_frags_negated),
      .completion_pkts_negated  (apply_pkts_negated),
      .append_wake       (append_wake_vector[entry]),
      .append_en         (append_vector[entry]),
      .append_reentry    (match3_reentry),
      .append_slot       (slot),
      .pop_en            (pop_vector[entry]),
      .pop_reentry       (pop_reentry),
      .pop_last          (pop_last),
      .advance_en        (advance_vector[entry]),
      .advance_reentry   (inflight_reentry),
      .advance_slot      (inflight_next),
      .age_en            (age_vector[entry]),
      .evict_en          (evict_vector[entry]),
      .live              (row_live[entry]),
      .aged              (row_aged[entry]),
      .retired           (row_retired[entry]),
      .evicted           (row_evicted[entry]),
      .oldest            (row_oldest[entry]),
      .youngest          (row_youngest[entry]),
      .next_entry        (row_next_entry[entry]),
      .epoch             (row_epoch[entry]),
      .frags_pending     (row_frags_pending[entry]),
      .complete          (row_complete[entry]),
      .reentry_held      (row_reentry_held[entry]),
      .reentry_head      (row_reentry_head[entry]),
      .reentry_tail      (row_reentry_tail[entry]),
      .plain_held        (row_plain_held[entry]),
      .plain_head        (row_plain_head[entry]),
      .plain_tail        (row_plain_tail[entry])
    );
  end

  assign open_vector = open_onehot;

  assign state_wake_vector = free_onehot | append_wake_vector | drain_onehot
                           | age_wake_vector | evict_wake_vector;

  // status and counters

  logic       freed;
  logic       opened;
  logic [6:0] free_level;
  logic       room_after_open;
  logic       room_after_free;
  logic       room_steady;

  // Count free entries a cycle behind the frees and openings, which arrive late. The level
  // adds the last cycle's change back in, and this cycle's free and opening only select
  // between compares of it.
  assign free_level      = free_count + 7'(freed) - 7'(opened);
  assign room_after_open = (free_level >= 7'(ROOM_ENTRIES + 1));
  assign room_after_free = (free_level >= 7'(ROOM_ENTRIES - 1));
  assign room_steady     = (free_level >= 7'(ROOM_ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed           <= 1'b0;
      opened          <= 1'b0;
      free_count      <= 7'(NUM_ENTRIES);
      fl_room         <= 1'b1;
      cnt_aged_out    <= 1'b0;
      cnt_evict       <= 1'b0;
    end else begin
      freed           <= number_valid;
      opened          <= open_now;
      free_count      <= free_level;
      if (number_valid) begin
        fl_room <= open_now ? room_steady : room_after_free;
      end else begin
        fl_room <= open_now ? room_after_open : room_steady;
      end
      cnt_aged_out    <= age_out;
      cnt_evict       <= evict_issue;
    end
  end

  assign status_free = free_count;
  assign status_held = held_count;

endmodule
