// Reference model of the fragment reassembly block
package fre_ref_model;

  import fre_packet::*;

  localparam int NUM_SLICES   = 8;
  localparam int NUM_CONTEXTS = 6;
  localparam int NUM_ENTRIES  = 64;
  localparam int HOLD_DEPTH   = 64;
  localparam int TICK_CYCLES  = 256;
  localparam int MAX_UNITS    = 256;
  localparam int MAX_HOLES    = 4;

  // Tolerances. The model follows the order in which beats are accepted, and
  // the few moments that the design is free to choose are bounded here.

  // A context is taken as surely free this many cycles after the last beat of
  // its last packet has left dgram_*.
  localparam int FREE_SLACK = 16;

  // A timer expires between TIMEOUT-1 and TIMEOUT ticks after its context
  // opens, because the tick phase is free. The expiry waits for the end of the
  // packet that the slice is sending, which for a 2 KB packet with egress
  // stalls takes up to about 160 cycles.
  localparam int TIMER_SLACK = 160;

  // A fragment accepted this many cycles or fewer after the completing
  // fragment still finds the context complete, so it is dropped.
  localparam int DROP_WINDOW = 2;

  // An entry is taken as freed this many cycles after it is done and drained.
  localparam int ENTRY_SLACK = 32;

  // The model counts an entry complete when its last REENTRY is accepted or
  // its last fragment is resolved. The design counts a REENTRY at once, and
  // a slice reports its packets and drops before the packet leaves dgram_*,
  // so an entry completed by a REENTRY is exact. One completed otherwise may
  // still take a first beat within this window, and the model then settles
  // it from the returned packet.
  localparam int COMPLETE_WINDOW = 24;

  // Entry ages are kept in steps of half a TIMEOUT, so an entry ages out
  // after twice the smallest TIMEOUT in force since its opening, and by two
  // and a half times the largest, with this many cycles of scan on top.
  localparam int AGE_SLACK = 64;

  // A descriptor may carry the order-break flag for a full hold memory once
  // the predicted number of held descriptors is within this many of full.
  localparam int HOLD_SLACK = 4;

  // Early expiry may hit while fewer than this many entries are free. The
  // design's threshold is eight, and its entries free later than the model's.
  localparam int EVICT_FREE = 12;

  typedef enum int {
    CTX_FREE,
    CTX_COLLECT,
    CTX_COMPLETE,
    CTX_UNASSEMBLED,
    CTX_RETURNING
  } ctx_state_e;

  // Pending entry, as the model sees it
  class fre_entry;
    int          id;
    logic [31:0] hash;
    logic [15:0] ident;
    logic [15:0] open_seq;
    longint      open_cycle;
    int          number;
    int          fragments;
    int          resolved;
    int          returned;
    int          reentries_arrived;
    int          held;
    int          plains_released;
    longint      complete_cycle;
    longint      quiet_cycle;
    longint      number_cycle;
    longint      complete_at;
    bit          reentry_last;
    int          age_low;
    int          age_high;
    fre_entry    twin;
    bit          evict_counted;
    bit          age_counted;
    bit          age_certain;
    bit          aged;
    bit          aged_forced;

    function new(int id_in, logic [31:0] hash_in, logic [15:0] ident_in,
                 logic [15:0] seq_in, longint cycle);
      id                = id_in;
      hash              = hash_in;
      ident             = ident_in;
      open_seq          = seq_in;
      open_cycle        = cycle;
      number            = -1;
      fragments         = 0;
      resolved          = 0;
      returned          = 0;
      reentries_arrived = 0;
      held              = 0;
      plains_released   = 0;
      complete_cycle    = -1;
      quiet_cycle       = -1;
      number_cycle      = -1;
      complete_at       = -1;
      reentry_last      = 0;
      age_low           = 0;
      age_high          = 0;
      twin              = null;
      evict_counted     = 0;
      age_counted       = 0;
      age_certain       = 0;
      aged              = 0;
      aged_forced       = 0;
    endfunction

    // Complete: every fragment returned or dropped, and a REENTRY arrived for
    // every packet returned.
    function bit complete();
      return (resolved == fragments) && (reentries_arrived == returned);
    endfunction

    // Out of its flow's order: complete, or aged. An aged entry keeps its
    // number until it is complete.
    function bit done();
      return aged || complete();
    endfunction

    function bit in_slice();
      return resolved != fragments;
    endfunction
  endclass

  // Reassembly context of one slice
  class fre_context;
    int           slice;
    int           index;
    ctx_state_e   state;
    key_t         key;
    int           holes_first[$];
    int           holes_last[$];
    logic [255:0] received;
    byte unsigned data[MAX_PAYLOAD];
    int           end_byte;
    byte unsigned header[$];
    longint       opened;
    longint       expiry_low;
    longint       expiry_high;
    longint       free_low;
    longint       free_high;
    fre_fragment  absorbed[$];
    int           entry_id;
    int           outstanding;
    bit           evictable;
    string        label;
    fre_fragment  completer;

    function new(int slice_in, int index_in);
      slice = slice_in;
      index = index_in;
      state = CTX_FREE;
    endfunction

    function void open(key_t key_in, longint cycle, int timeout_ticks, int entry, string label_in);
      state       = CTX_COLLECT;
      label       = label_in;
      key         = key_in;
      holes_first = {0};
      holes_last  = {MAX_UNITS - 1};
      received    = '0;
      end_byte    = -1;
      header      = {};
      opened      = cycle;
      expiry_low  = cycle + longint'(timeout_ticks - 1) * TICK_CYCLES;
      expiry_high = cycle + longint'(timeout_ticks) * TICK_CYCLES + TIMER_SLACK;
      free_low    = expiry_low;
      free_high   = -1;
      absorbed    = {};
      entry_id    = entry;
      outstanding = 0;
      evictable   = 0;
    endfunction

    function bit all_received(int first, int last);
      for (int u = first; u <= last; u++)
        if (!received[u])
          return 0;
      return 1;
    endfunction

    function bit received_after(int unit);
      for (int u = unit + 1; u < MAX_UNITS; u++)
        if (received[u])
          return 1;
      return 0;
    endfunction

    function int hole_of(int first, int last);
      foreach (holes_first[h])
        if (first >= holes_first[h] && last <= holes_last[h])
          return h;
      return -1;
    endfunction
  endclass

  // A packet that the model expects on dgram_*
  class fre_expect;
    byte unsigned bytes[$];
    int           outcome;
    int           alt_outcome;
    logic [31:0]  hash;
    logic [15:0]  tunnel;
    int           entry_id;
    int           slice;
    fre_context   owner;
    fre_fragment  fragment;
    string        what;
    string        label;

    function new();
      alt_outcome = -1;
      owner       = null;
      fragment    = null;
    endfunction
  endclass

  // A descriptor accepted on desc_*
  class fre_desc;
    logic [63:0] data;
    bit          reentry;
    logic [31:0] hash;
    logic [15:0] seq;
    logic [15:0] stand;
    fre_entry    entry;
    fre_entry    held_in;
    bit          predicted_held;
    bit          maybe_held;
    bit          flag_allowed;
    longint      port_index;
    longint      accept_cycle;
    bit          released;
    longint      release_cycle;
    bit          flagged;
    string       label;
    longint      not_before;
    bit          withheld;
    fre_fragment after;
    int          after_delay;

    function new(logic [63:0] data_in);
      data           = data_in;
      reentry        = data_in[63];
      hash           = data_in[31:0];
      seq            = data_in[47:32];
      entry          = null;
      held_in        = null;
      predicted_held = 0;
      maybe_held     = 0;
      flag_allowed   = 0;
      released       = 0;
      flagged        = 0;
      label          = "";
      not_before     = 0;
      withheld       = 0;
      after          = null;
      after_delay    = 0;
    endfunction
  endclass

  // Counter with the range that the model allows
  class fre_count;
    longint low;
    longint high;

    function new();
      low  = 0;
      high = 0;
    endfunction

    function void add(int amount = 1);
      low  += amount;
      high += amount;
    endfunction

    function void maybe(int amount = 1);
      high += amount;
    endfunction

    function bit holds(logic [31:0] value);
      return (longint'(value) >= low) && (longint'(value) <= high);
    endfunction

    function string text();
      if (low == high)
        return $sformatf("%0d", low);
      return $sformatf("%0d to %0d", low, high);
    endfunction
  endclass

  // Whole-block model and scoreboard
  class fre_model;
    fre_context  contexts[NUM_SLICES][NUM_CONTEXTS];
    fre_entry    entries[$];
    fre_entry    entry_by_id[int];
    int          next_entry_id;
    fre_expect   expected[key_t][$];
    int          expected_count;
    fre_desc     outstanding[logic [62:0]];
    fre_desc     flow_descs[logic [31:0]][$];
    longint      port_count;
    int          timeout_ticks;
    int          age_low_now;
    int          age_high_now;
    int          prompt_limit;
    string       errors[$];
    string       decision;
    longint      evict_window_cycle;

    // counters as the registers show them
    fre_count    fragments;
    fre_count    descriptors;
    fre_count    released;
    fre_count    order_breaks;
    fre_count    aged_out;
    fre_count    evictions;
    fre_count    assembled[NUM_SLICES];
    fre_count    pieces[NUM_SLICES];
    fre_count    bypassed[NUM_SLICES];
    fre_count    dropped[NUM_SLICES];
    fre_count    expired[NUM_SLICES];

    // totals for reports
    int          packets_seen;

    function new();
      timeout_ticks = 256;
      age_low_now   = 256;
      age_high_now  = 256;
      prompt_limit  = 0;
      reset();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // A stimulus that lands in a moment the design may choose freely is a
    // fault of the testbench, and is reported as one.
    function void undefined(string message);
      errors.push_back({"testbench stimulus in an undefined window: ", message});
    endfunction

    // drop everything, as a core reset does
    function void reset();
      for (int s = 0; s < NUM_SLICES; s++)
        for (int c = 0; c < NUM_CONTEXTS; c++)
          contexts[s][c] = new(s, c);
      entries.delete();
      entry_by_id.delete();
      next_entry_id = 0;
      expected.delete();
      expected_count = 0;
      outstanding.delete();
      flow_descs.delete();
      port_count = 0;
      evict_window_cycle = -1000000;
      fragments    = new();
      descriptors  = new();
      released     = new();
      order_breaks = new();
      aged_out     = new();
      evictions    = new();
      for (int s = 0; s < NUM_SLICES; s++) begin
        assembled[s] = new();
        pieces[s]    = new();
        bypassed[s]  = new();
        dropped[s]   = new();
        expired[s]   = new();
      end
      packets_seen = 0;
    endfunction

    // TIMEOUT of 0 acts as 1 for the slices, and below 2 as 2 for ageing.
    function int age_ticks(int ticks);
      return (ticks < 2) ? 2 : ticks;
    endfunction

    // A write of TIMEOUT takes effect at a moment of the APB access, so both
    // values count as in force while it is under way. A context's timer is
    // compared with the TIMEOUT in force, so its expiry window widens to
    // cover the new value.
    function void begin_timeout(int ticks);
      int     ageing;
      int     timer;
      longint low;
      longint high;
      timer = (ticks == 0) ? 1 : ticks;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          fre_context ctx;
          ctx = contexts[s][c];
          if (ctx.state != CTX_COLLECT && ctx.state != CTX_UNASSEMBLED)
            continue;
          low  = ctx.opened + longint'(timer - 1) * TICK_CYCLES;
          high = ctx.opened + longint'(timer) * TICK_CYCLES + TIMER_SLACK;
          if (low < ctx.expiry_low)
            ctx.expiry_low = low;
          if (high > ctx.expiry_high)
            ctx.expiry_high = high;
          ctx.free_low = ctx.expiry_low;
          if (ctx.state == CTX_UNASSEMBLED)
            ctx.free_high = ctx.expiry_high;
        end
      ageing = age_ticks(ticks);
      if (ageing < age_low_now)
        age_low_now = ageing;
      if (ageing > age_high_now)
        age_high_now = ageing;
      foreach (entries[i]) begin
        if (ageing < entries[i].age_low)
          entries[i].age_low = ageing;
        if (ageing > entries[i].age_high)
          entries[i].age_high = ageing;
      end
    endfunction

    function void set_timeout(int ticks);
      begin_timeout(ticks);
      timeout_ticks = (ticks == 0) ? 1 : ticks;
      age_low_now   = age_ticks(ticks);
      age_high_now  = age_ticks(ticks);
    endfunction

    // Pending entries

    // An entry may age out from twice the smallest TIMEOUT in force since its
    // opening.
    function bit old_enough(fre_entry entry, longint cycle);
      return cycle - entry.open_cycle >= 2 * longint'(entry.age_low) * TICK_CYCLES;
    endfunction

    // Past this age an entry that is the oldest of its flow has aged out: two
    // and a half times the largest TIMEOUT in force since its opening, rounded
    // up to a tick, the scan, and a tick for a release already on its way.
    function bit past_age_limit(fre_entry entry, longint cycle);
      longint half_steps;
      half_steps = (5 * longint'(entry.age_high) + 1) / 2;
      return cycle - entry.open_cycle > (half_steps + 1) * TICK_CYCLES + AGE_SLACK;
    endfunction

    function bit oldest_of_flow(fre_entry entry, longint cycle);
      foreach (entries[i])
        if (entries[i] != entry && entries[i].hash == entry.hash && !surely_freed(entries[i], cycle)
            && serial_lt(entries[i].open_seq, entry.open_seq))
          return 0;
      return 1;
    endfunction

    function void update_quiet(fre_entry entry, longint cycle);
      if (entry.done()) begin
        if (entry.complete_cycle < 0)
          entry.complete_cycle = cycle;
      end else begin
        entry.complete_cycle = -1;
        entry.reentry_last   = 0;
      end
      if (entry.done() && entry.held == 0) begin
        if (entry.quiet_cycle < 0)
          entry.quiet_cycle = cycle;
      end else begin
        entry.quiet_cycle = -1;
      end
      if (entry.complete()) begin
        if (entry.complete_at < 0)
          entry.complete_at = cycle;
      end else begin
        entry.complete_at = -1;
      end
      if (entry.complete() && entry.held == 0) begin
        if (entry.number_cycle < 0)
          entry.number_cycle = cycle;
      end else begin
        entry.number_cycle = -1;
      end
    endfunction

    // out of its flow's order for sure
    function bit surely_freed(fre_entry entry, longint cycle);
      return entry.done() && entry.held == 0 && entry.quiet_cycle >= 0
             && cycle >= entry.quiet_cycle + ENTRY_SLACK;
    endfunction

    // its number back on the free list for sure
    function bit number_freed(fre_entry entry, longint cycle);
      return entry.complete() && entry.held == 0 && entry.number_cycle >= 0
             && cycle >= entry.number_cycle + ENTRY_SLACK;
    endfunction

    // entries that surely hold their numbers
    function int live_entries();
      int count;
      count = 0;
      foreach (entries[i])
        if (!entries[i].complete())
          count++;
      return count;
    endfunction

    function int possible_entries(longint cycle);
      int count;
      count = 0;
      foreach (entries[i])
        if (!number_freed(entries[i], cycle))
          count++;
      return count;
    endfunction

    // Some fragment counted into the entry is stored in a context that can
    // neither expire nor be hit by an early expiry yet.
    function bit collecting(fre_entry entry, longint cycle);
      for (int s = 0; s < NUM_SLICES; s++)
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          fre_context ctx;
          ctx = contexts[s][c];
          if (ctx.state != CTX_COLLECT || ctx.evictable || cycle >= ctx.expiry_low)
            continue;
          foreach (ctx.absorbed[i])
            if (entry_by_id[ctx.absorbed[i].entry_id] == entry)
              return 1;
        end
      return 0;
    endfunction

    // An entry that is not done takes the first beats of its flow hash and
    // identification. So does an aged entry while a fragment counted into it
    // is still in a slice, because the slice may store the beat's fragment
    // with a datagram that carries the aged entry's number.
    function bit takes_fragments(fre_entry entry, longint cycle);
      return !entry.done() || (entry.aged && collecting(entry, cycle));
    endfunction

    // A first beat taken in the cycle of the REENTRY that completes an entry,
    // or later, finds the entry complete. An aged entry that may still be in a
    // slice may take the beat too, because the slice posts a packet's
    // completion a few cycles before the packet leaves dgram_*.
    function bit may_be_twin(fre_entry entry, longint cycle);
      if (entry.aged)
        return entry.in_slice();
      if (entry.complete_cycle < 0 || entry.reentry_last)
        return 0;
      return cycle - entry.complete_cycle <= COMPLETE_WINDOW;
    endfunction

    // Match a first beat to an entry. A complete entry takes no more
    // fragments, so the beat opens a new entry, unless the design may not yet
    // have seen the entry complete.
    function void first_beat(fre_fragment frag, longint cycle);
      logic [31:0] hash;
      logic [15:0] ident;
      fre_entry    found;
      fre_entry    twin;
      hash  = frag.tuser[31:0];
      ident = get16(frag.bytes, 4);
      found = null;
      twin  = null;
      foreach (entries[i]) begin
        if (entries[i].hash != hash || entries[i].ident != ident)
          continue;
        if (takes_fragments(entries[i], cycle)) begin
          found = entries[i];
          break;
        end
        if (may_be_twin(entries[i], cycle))
          twin = entries[i];
      end
      if (found == null) begin
        if (live_entries() >= NUM_ENTRIES)
          error($sformatf("cycle %0d: first beat of %s accepted while all %0d pending entries are live",
                          cycle, frag.label, NUM_ENTRIES));
        found = new(next_entry_id, hash, ident, frag.tuser[47:32], cycle);
        found.twin     = twin;
        found.age_low  = age_low_now;
        found.age_high = age_high_now;
        next_entry_id++;
        entries.push_back(found);
        entry_by_id[found.id] = found;
      end
      found.fragments++;
      update_quiet(found, cycle);
      frag.entry_id = found.id;
    endfunction

    // The design counted the fragments of an ambiguous entry into its twin.
    // A complete twin therefore must not have released a PLAIN yet, while an
    // aged one has left its flow.
    function void merge_entry(fre_entry entry, fre_entry twin, longint cycle);
      if (!twin.aged && twin.plains_released > 0)
        error($sformatf("cycle %0d: a fragment was counted into entry %0d after that entry had released %0d PLAIN descriptors",
                        cycle, twin.number, twin.plains_released));
      twin.fragments         += entry.fragments;
      twin.resolved          += entry.resolved;
      twin.returned          += entry.returned;
      twin.reentries_arrived += entry.reentries_arrived;
      twin.held              += entry.held;
      foreach (outstanding[k]) begin
        if (outstanding[k].entry == entry)
          outstanding[k].entry = twin;
        if (outstanding[k].held_in == entry)
          outstanding[k].held_in = twin;
      end
      entry_by_id[entry.id] = twin;
      foreach (entries[i])
        if (entries[i] == entry) begin
          entries.delete(i);
          break;
        end
      update_quiet(twin, cycle);
    endfunction

    function void resolve(fre_fragment frag, longint cycle);
      fre_entry entry;
      entry = entry_by_id[frag.entry_id];
      entry.resolved++;
      update_quiet(entry, cycle);
    endfunction

    // Slices

    function void expect_packet(fre_expect item, key_t key);
      expected[key].push_back(item);
      expected_count++;
    endfunction

    function void bypass(fre_fragment frag, key_t key, int slice, longint cycle, string why);
      fre_expect item;
      item = new();
      item.bytes      = frag.bytes;
      item.outcome    = OUTCOME_BYPASS;
      item.hash       = frag.tuser[31:0];
      item.tunnel     = frag.tuser[63:48];
      item.entry_id   = frag.entry_id;
      item.slice      = slice;
      item.fragment   = frag;
      item.what       = {"bypassed fragment ", frag.label, " (", why, ")"};
      item.label      = frag.label;
      expect_packet(item, key);
      bypassed[slice].add();
      decision = {"bypassed (", why, ")"};
    endfunction

    function void drop(fre_fragment frag, int slice, longint cycle);
      dropped[slice].add();
      resolve(frag, cycle);
      decision = "dropped";
    endfunction

    // A slice drops a fragment against its context only when the fragment's
    // entry is the one that the context opened with, and bypasses it
    // otherwise (the context's entry aged out before this fragment came).
    function void drop_against(fre_context ctx, fre_fragment frag, key_t key, longint cycle);
      fre_entry own;
      fre_entry opened;
      own    = entry_by_id[frag.entry_id];
      opened = entry_by_id[ctx.entry_id];
      if (own == opened) begin
        drop(frag, ctx.slice, cycle);
        return;
      end
      if (own.twin == opened)
        undefined($sformatf("fragment %s may or may not carry the entry of its context", frag.label));
      bypass(frag, key, ctx.slice, cycle, "another entry than its context's");
    endfunction

    // rebuild length, flags and checksum
    function void rebuild_header(ref byte unsigned header[$], input int payload_bytes,
                                 input logic [15:0] flags);
      logic [15:0] total;
      logic [15:0] checksum;
      total = HEADER_BYTES + payload_bytes;
      header[2]  = total[15:8];
      header[3]  = total[7:0];
      header[6]  = flags[15:8];
      header[7]  = flags[7:0];
      header[10] = 8'h00;
      header[11] = 8'h00;
      checksum   = header_checksum(header);
      header[10] = checksum[15:8];
      header[11] = checksum[7:0];
    endfunction

    function fre_expect context_packet(fre_context ctx, int first_byte, int last_byte,
                                       int outcome, logic [15:0] flags, longint cycle, string what);
      fre_expect item;
      byte unsigned header[$];
      item = new();
      header = ctx.header;
      rebuild_header(header, last_byte - first_byte + 1, flags);
      item.bytes = header;
      for (int b = first_byte; b <= last_byte; b++)
        item.bytes.push_back(ctx.data[b]);
      item.outcome    = outcome;
      item.hash       = entry_by_id[ctx.entry_id].hash;
      item.tunnel     = ctx.key[15:0];
      item.entry_id   = ctx.entry_id;
      item.slice      = ctx.slice;
      item.owner    = ctx;
      item.what       = {what, " of ", ctx.label};
      item.label      = ctx.label;
      ctx.outstanding++;
      expect_packet(item, ctx.key);
      return item;
    endfunction

    // return received ranges as pieces
    function int make_pieces(fre_context ctx, longint cycle, string why);
      int unit;
      int start;
      int stop;
      int last_byte;
      bit at_end;
      int count;
      logic [15:0] flags;
      count = 0;
      unit  = 0;
      while (unit < MAX_UNITS) begin
        if (ctx.received[unit]) begin
          start = unit;
          while (unit < MAX_UNITS && ctx.received[unit])
            unit++;
          stop   = unit - 1;
          at_end = (ctx.end_byte >= 0) && (stop == ctx.end_byte / 8);
          last_byte = at_end ? ctx.end_byte : 8 * stop + 7;
          flags  = {ctx.header[6][7:6], !at_end, 13'(start)};
          void'(context_packet(ctx, 8 * start, last_byte, OUTCOME_PIECE, flags, cycle,
                               $sformatf("piece of units %0d to %0d (%s)", start, stop, why)));
          count++;
        end else begin
          unit++;
        end
      end
      pieces[ctx.slice].add(count);
      return count;
    endfunction

    function void resolve_context(fre_context ctx, longint cycle);
      foreach (ctx.absorbed[i])
        resolve(ctx.absorbed[i], cycle);
      ctx.absorbed.delete();
    endfunction

    function void unassemble(fre_context ctx, fre_fragment frag, key_t key, longint cycle, string why);
      int count;
      ctx.state       = CTX_UNASSEMBLED;
      count = make_pieces(ctx, cycle, why);
      if (count == 0)
        resolve_context(ctx, cycle);
      bypass(frag, key, ctx.slice, cycle, why);
      ctx.free_low  = ctx.expiry_low;
      ctx.free_high = ctx.expiry_high;
      // EXPIRED may or may not count the later timer expiry of an unassembled context
      expired[ctx.slice].maybe();
    endfunction

    function void complete(fre_context ctx, fre_fragment frag, longint cycle);
      fre_expect item;
      logic [15:0] flags;
      ctx.state       = CTX_COMPLETE;
      ctx.completer   = frag;
      flags = {1'b0, ctx.header[6][6], 14'h0000};
      item  = context_packet(ctx, 0, ctx.end_byte, OUTCOME_ASSEMBLED, flags, cycle, "assembled datagram");
      assembled[ctx.slice].add();
      ctx.free_low  = cycle + 3;
      ctx.free_high = -1;
      if (cycle - evict_window_cycle < 64)
        allow_early_expiry(item);
    endfunction

    // A complete datagram hit by an early expiry may leave as one piece with
    // the same bytes, so both outcomes are accepted near a full pending table.
    function void allow_early_expiry(fre_expect item);
      if (item.alt_outcome >= 0)
        return;
      item.alt_outcome = OUTCOME_PIECE;
      pieces[item.slice].maybe();
      expired[item.slice].maybe();
      assembled[item.slice].low--;
    endfunction

    function void expire(fre_context ctx, longint cycle, string why);
      int count;
      ctx.state       = CTX_RETURNING;
      expired[ctx.slice].add();
      count = make_pieces(ctx, cycle, why);
      ctx.free_low = cycle;
      if (count == 0) begin
        resolve_context(ctx, cycle);
        ctx.free_high = cycle + FREE_SLACK;
      end else begin
        ctx.free_high = -1;
      end
    endfunction

    function bit surely_free(fre_context ctx, longint cycle);
      if (ctx.state == CTX_FREE)
        return 1;
      if (ctx.free_high >= 0 && cycle >= ctx.free_high) begin
        ctx.state = CTX_FREE;
        return 1;
      end
      return 0;
    endfunction

    function bit maybe_free(fre_context ctx, longint cycle);
      return surely_free(ctx, cycle) || (ctx.free_low >= 0 && cycle >= ctx.free_low);
    endfunction

    // contexts not surely free
    function int busy_contexts(int slice, longint cycle);
      int count;
      count = 0;
      for (int c = 0; c < NUM_CONTEXTS; c++)
        if (!surely_free(contexts[slice][c], cycle))
          count++;
      return count;
    endfunction

    function fre_context find_context(int slice, key_t key, longint cycle);
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (surely_free(contexts[slice][c], cycle))
          continue;
        if (contexts[slice][c].key == key)
          return contexts[slice][c];
      end
      return null;
    endfunction

    // apply a fragment to a collecting context
    function void collect(fre_context ctx, fre_fragment frag, key_t key, longint cycle,
                          int offset, int size, bit more);
      int first;
      int end_byte;
      int last;
      int hole;
      int new_first[$];
      int new_last[$];
      first    = offset;
      end_byte = 8 * offset + size - 1;
      last     = end_byte / 8;
      if (end_byte >= MAX_PAYLOAD) begin
        unassemble(ctx, frag, key, cycle, "over 2 KB");
        return;
      end
      if (ctx.end_byte >= 0 && end_byte > ctx.end_byte) begin
        unassemble(ctx, frag, key, cycle, "ends past the known end");
        return;
      end
      if (!more && ctx.end_byte >= 0 && end_byte != ctx.end_byte) begin
        unassemble(ctx, frag, key, cycle, "second end");
        return;
      end
      if (ctx.all_received(first, last)) begin
        drop_against(ctx, frag, key, cycle);
        return;
      end
      hole = ctx.hole_of(first, last);
      if (hole < 0) begin
        unassemble(ctx, frag, key, cycle, "overlap");
        return;
      end
      if (!more && ctx.end_byte < 0 && ctx.received_after(last)) begin
        unassemble(ctx, frag, key, cycle, "end before received data");
        return;
      end

      // cut the hole
      foreach (ctx.holes_first[h]) begin
        if (h == hole) begin
          if (first > ctx.holes_first[h]) begin
            new_first.push_back(ctx.holes_first[h]);
            new_last.push_back(first - 1);
          end
          if (last < ctx.holes_last[h] && more) begin
            new_first.push_back(last + 1);
            new_last.push_back(ctx.holes_last[h]);
          end
        end else if (more || ctx.holes_first[h] <= last) begin
          new_first.push_back(ctx.holes_first[h]);
          new_last.push_back(ctx.holes_last[h]);
        end
      end
      if (new_first.size() > MAX_HOLES) begin
        unassemble(ctx, frag, key, cycle, "fifth hole");
        return;
      end

      // store the data
      ctx.holes_first = new_first;
      ctx.holes_last  = new_last;
      for (int u = first; u <= last; u++)
        ctx.received[u] = 1'b1;
      for (int b = 0; b < size; b++)
        ctx.data[8 * offset + b] = frag.bytes[HEADER_BYTES + b];
      if (!more)
        ctx.end_byte = end_byte;
      if (offset == 0 || ctx.header.size() == 0)
        ctx.header = frag.bytes[0:HEADER_BYTES-1];
      ctx.absorbed.push_back(frag);
      frag.stored_slice = ctx.slice;
      decision = $sformatf("stored in slice %0d context %0d, %0d holes", ctx.slice, ctx.index, ctx.holes_first.size());
      if (ctx.holes_first.size() == 0 && ctx.end_byte >= 0) begin
        complete(ctx, frag, cycle);
        decision = {decision, ", complete"};
      end
    endfunction

    // Apply a fragment when its first beat is accepted. The bench knows the
    // whole packet by then, and a slice may act before the last beat (a
    // fragment that runs past 2 KB is known before its end).
    function void fragment_arrived(fre_fragment frag, longint cycle);
      logic [15:0] tunnel;
      logic [15:0] flags;
      key_t        key;
      int          slice;
      int          size;
      bit          more;
      int          offset;
      fre_context  ctx;
      int          surely;
      int          maybe;
      fragments.add();
      decision = "";
      if (frag.bytes.size() < HEADER_BYTES) begin
        undefined($sformatf("fragment %s shorter than a header", frag.label));
        return;
      end
      tunnel = frag.tuser[63:48];
      key    = packet_key(frag.bytes, tunnel);
      slice  = slice_of(key);
      flags  = get16(frag.bytes, 6);
      more   = flags[13];
      offset = flags[12:0];
      size   = int'(get16(frag.bytes, 2)) - HEADER_BYTES;

      if (frag.bytes[0] != 8'h45) begin
        bypass(frag, key, slice, cycle, "version or IHL");
        return;
      end
      if (size <= 0) begin
        bypass(frag, key, slice, cycle, "empty payload");
        return;
      end
      if (more && size % 8 != 0) begin
        bypass(frag, key, slice, cycle, "MF with a partial unit");
        return;
      end
      if (HEADER_BYTES + size > frag.bytes.size())
        undefined($sformatf("fragment %s is shorter than its total length", frag.label));

      ctx = find_context(slice, key, frag.first_cycle);
      if (ctx != null) begin
        case (ctx.state)
          CTX_COLLECT: begin
            if (frag.first_cycle >= ctx.expiry_low || ctx.evictable)
              undefined($sformatf("fragment %s arrives while its context may expire", frag.label));
            collect(ctx, frag, key, cycle, offset, size, more);
          end
          CTX_COMPLETE: begin
            // A fragment that the testbench times ahead of the free is dropped
            // also while the datagram leaves, and the test checks the timing.
            if (!frag.ahead_of_free
                && (ctx.completer.last_cycle < 0 || frag.first_cycle > ctx.completer.last_cycle + DROP_WINDOW))
              undefined($sformatf("fragment %s arrives while its complete context may be sending", frag.label));
            drop_against(ctx, frag, key, cycle);
          end
          CTX_UNASSEMBLED: begin
            // A fragment past 2 KB is bypassed whether it meets this context,
            // finds it just freed, or opens a successor that turns unassembled
            // at once. The context is then kept busy as long as a successor may be.
            if (frag.first_cycle >= ctx.expiry_low && 8 * offset + size - 1 >= MAX_PAYLOAD) begin
              if (frag.first_cycle + longint'(timeout_ticks) * TICK_CYCLES + TIMER_SLACK > ctx.expiry_high)
                ctx.expiry_high = frag.first_cycle + longint'(timeout_ticks) * TICK_CYCLES + TIMER_SLACK;
              ctx.free_high = ctx.expiry_high;
              expired[slice].maybe();
            end else if (frag.first_cycle >= ctx.expiry_low) begin
              undefined($sformatf("fragment %s arrives while its unassembled context may expire", frag.label));
            end
            bypass(frag, key, slice, cycle, "context unassembled");
          end
          default: begin
            undefined($sformatf("fragment %s arrives while its context returns pieces", frag.label));
            bypass(frag, key, slice, cycle, "context returning");
          end
        endcase
        return;
      end

      // no context has the key
      surely = 0;
      maybe  = 0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (surely_free(contexts[slice][c], frag.first_cycle))
          surely++;
        else if (maybe_free(contexts[slice][c], frag.first_cycle))
          maybe++;
      end
      if (surely == 0 && maybe == 0) begin
        bypass(frag, key, slice, cycle, "no free context");
        return;
      end
      if (surely == 0)
        undefined($sformatf("fragment %s needs a context while one may be freeing", frag.label));
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (surely_free(contexts[slice][c], frag.first_cycle)) begin
          contexts[slice][c] = new(slice, c);
          ctx = contexts[slice][c];
          break;
        end
      end
      if (ctx == null)
        return;
      ctx.open(key, frag.first_cycle, timeout_ticks, frag.entry_id, frag.label);
      collect(ctx, frag, key, cycle, offset, size, more);
    endfunction

    // Returned packets

    function string describe_difference(const ref byte unsigned seen[$], const ref byte unsigned want[$]);
      int limit;
      limit = (seen.size() < want.size()) ? seen.size() : want.size();
      for (int i = 0; i < limit; i++)
        if (seen[i] != want[i])
          return $sformatf("byte %0d is %02x, expected %02x (lengths %0d and %0d)",
                           i, seen[i], want[i], seen.size(), want.size());
      return $sformatf("length %0d, expected %0d", seen.size(), want.size());
    endfunction

    // expire a context whose pieces come before the model forced them
    function bit explain_early_pieces(key_t key, longint cycle);
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          fre_context ctx;
          ctx = contexts[s][c];
          if (ctx.state != CTX_COLLECT || ctx.key != key)
            continue;
          if (cycle >= ctx.expiry_low) begin
            expire(ctx, cycle, "timer");
            return 1;
          end
          if (ctx.evictable) begin
            expire(ctx, cycle, "early expiry");
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function fre_expect find_expect(key_t key, int outcome, const ref byte unsigned bytes[$]);
      if (!expected.exists(key))
        return null;
      foreach (expected[key][i]) begin
        fre_expect item;
        item = expected[key][i];
        if (outcome == OUTCOME_BYPASS) begin
          if (item.outcome == OUTCOME_BYPASS && item.bytes == bytes)
            return item;
        end else if (item.outcome == outcome || item.alt_outcome == outcome) begin
          if (item.outcome != OUTCOME_BYPASS)
            return item;
        end
      end
      return null;
    endfunction

    function void remove_expect(key_t key, fre_expect item);
      foreach (expected[key][i]) begin
        if (expected[key][i] == item) begin
          expected[key].delete(i);
          break;
        end
      end
      if (expected[key].size() == 0)
        expected.delete(key);
      expected_count--;
    endfunction

    // check a returned packet and give back what it was
    function fre_expect packet_seen(const ref byte unsigned bytes[$], input logic [63:0] tuser,
                                    input int beats, input int gaps, input longint cycle);
      key_t        key;
      int          outcome;
      int          number;
      fre_expect   item;
      fre_entry    entry;
      packets_seen++;
      outcome = tuser[39:38];
      number  = tuser[37:32];
      if (tuser[47:40] != 8'h00)
        error($sformatf("cycle %0d: dgram_tuser bits 47:40 are %02x", cycle, tuser[47:40]));
      if (bytes.size() < HEADER_BYTES) begin
        error($sformatf("cycle %0d: packet of %0d bytes on dgram_*", cycle, bytes.size()));
        return null;
      end
      if (outcome > OUTCOME_BYPASS) begin
        error($sformatf("cycle %0d: outcome code %0d on dgram_tuser", cycle, outcome));
        return null;
      end
      key  = packet_key(bytes, tuser[63:48]);
      item = find_expect(key, outcome, bytes);
      if (item == null && outcome == OUTCOME_PIECE && explain_early_pieces(key, cycle))
        item = find_expect(key, outcome, bytes);
      if (item == null) begin
        error($sformatf("cycle %0d: unexpected packet, outcome %0d, %0d bytes, ident %04x, slice %0d",
                        cycle, outcome, bytes.size(), get16(bytes, 4), slice_of(key)));
        return null;
      end
      if (item.bytes != bytes)
        error($sformatf("cycle %0d: %s differs: %s", cycle, item.what,
                        describe_difference(bytes, item.bytes)));
      if (tuser[31:0] != item.hash)
        error($sformatf("cycle %0d: %s carries flow hash %08x, expected %08x", cycle, item.what,
                        tuser[31:0], item.hash));
      if (tuser[63:48] != item.tunnel)
        error($sformatf("cycle %0d: %s carries tunnel %04x, expected %04x", cycle, item.what,
                        tuser[63:48], item.tunnel));
      if (gaps > 0 && !(outcome == OUTCOME_BYPASS && beats > 4))
        error($sformatf("cycle %0d: %s has %0d dgram_tvalid gaps", cycle, item.what, gaps));

      // settle an entry opened next to a complete twin by the number it carries
      entry = entry_by_id[item.entry_id];
      if (entry.number < 0 && entry.twin != null && entry.twin.number >= 0) begin
        if (number == entry.twin.number) begin
          merge_entry(entry, entry.twin, cycle);
          entry = entry.twin;
        end else begin
          entry.twin = null;
        end
      end

      // Check the entry number. An entry keeps its number until it is
      // complete, also after it has aged out, so no entry that was not yet
      // complete when this one opened may carry the same number.
      if (entry.number < 0) begin
        foreach (entries[i])
          if (entries[i] != entry && entries[i].number == number
              && (entries[i].complete_at < 0 || entries[i].complete_at >= entry.open_cycle)) begin
            string holder;
            holder = "a live";
            if (entries[i].aged)
              holder = "an aged";
            error($sformatf("cycle %0d: %s carries entry %0d, which %s entry of flow %08x held when the packet's entry opened",
                            cycle, item.what, number, holder, entries[i].hash));
          end
        entry.number = number;
      end else if (entry.number != number) begin
        error($sformatf("cycle %0d: %s carries entry %0d, expected %0d", cycle, item.what,
                        number, entry.number));
      end
      entry.returned++;
      update_quiet(entry, cycle);

      // settle the outcome
      if (item.alt_outcome >= 0) begin
        if (outcome == OUTCOME_PIECE) begin
          pieces[item.slice].low++;
          expired[item.slice].low++;
          assembled[item.slice].high--;
        end else begin
          assembled[item.slice].low++;
          pieces[item.slice].high--;
          expired[item.slice].high--;
        end
      end
      remove_expect(key, item);
      if (item.owner != null) begin
        item.owner.outstanding--;
        if (item.owner.outstanding == 0) begin
          resolve_context(item.owner, cycle);
          if (item.owner.state != CTX_UNASSEMBLED)
            item.owner.free_high = cycle + FREE_SLACK;
        end
      end else begin
        resolve(item.fragment, cycle);
      end
      return item;
    endfunction

    // Descriptors and release order

    function logic [62:0] desc_key(logic [63:0] data);
      return {data[63], data[61:0]};
    endfunction

    function int held_now();
      int count;
      count = 0;
      foreach (outstanding[k])
        if (outstanding[k].predicted_held)
          count++;
      return count;
    endfunction

    function void desc_accepted(fre_desc desc, longint cycle);
      fre_entry youngest;
      logic [62:0] key;
      descriptors.add();
      desc.port_index   = port_count;
      desc.accept_cycle = cycle;
      port_count++;
      key = desc_key(desc.data);
      if (outstanding.exists(key))
        undefined("two descriptors with the same content are outstanding");

      if (!desc.reentry) begin
        desc.stand = desc.seq;
        youngest = null;
        foreach (entries[i]) begin
          if (entries[i].hash != desc.hash || entries[i].done())
            continue;
          if (!serial_lt(entries[i].open_seq, desc.seq))
            continue;
          if (youngest == null || serial_lt(youngest.open_seq, entries[i].open_seq))
            youngest = entries[i];
        end
        if (youngest != null) begin
          desc.predicted_held = 1;
          desc.held_in = youngest;
        end
      end else begin
        if (desc.entry != null && desc.entry.aged) begin
          // An aged entry still counts its REENTRY descriptors. One that has
          // left its flow releases them at once with bit 62, and one that is
          // still the oldest of its flow may release them without.
          desc.flag_allowed = 1;
          desc.stand = desc.entry.open_seq;
          desc.entry.reentries_arrived++;
          update_quiet(desc.entry, cycle);
        end else if (desc.entry == null || desc.entry.done()) begin
          desc.flag_allowed = 1;
          desc.stand = desc.seq;
        end else begin
          // an entry not yet settled against its twin may stand at either opening
          desc.stand = (desc.entry.twin != null) ? desc.entry.twin.open_seq : desc.entry.open_seq;
          foreach (entries[i])
            if (entries[i] != desc.entry && entries[i].hash == desc.hash && !entries[i].done()
                && serial_lt(entries[i].open_seq, desc.entry.open_seq))
              desc.predicted_held = 1;
          if (flow_descs.exists(desc.hash))
            foreach (flow_descs[desc.hash][i])
              if (flow_descs[desc.hash][i].entry == desc.entry && flow_descs[desc.hash][i].predicted_held)
                desc.predicted_held = 1;
          if (desc.predicted_held)
            desc.held_in = desc.entry;
          desc.entry.reentries_arrived++;
          desc.entry.reentry_last = desc.entry.complete();
          update_quiet(desc.entry, cycle);
        end
      end

      // an entry that may still drain can hold it too
      desc.maybe_held = desc.predicted_held;
      foreach (entries[i])
        if (entries[i].hash == desc.hash && !surely_freed(entries[i], cycle)
            && serial_lt(entries[i].open_seq, desc.stand) && entries[i] != desc.entry)
          desc.maybe_held = 1;
      if (flow_descs.exists(desc.hash))
        foreach (flow_descs[desc.hash][i])
          if (!flow_descs[desc.hash][i].flag_allowed && serial_lt(flow_descs[desc.hash][i].stand, desc.stand))
            desc.maybe_held = 1;
      if (desc.reentry && flow_descs.exists(desc.hash))
        foreach (flow_descs[desc.hash][i])
          if (flow_descs[desc.hash][i].entry == desc.entry)
            desc.maybe_held = 1;

      if (desc.predicted_held && held_now() >= HOLD_DEPTH - HOLD_SLACK)
        desc.flag_allowed = 1;
      foreach (entries[i])
        if (entries[i].hash == desc.hash && !entries[i].done() && old_enough(entries[i], cycle))
          desc.flag_allowed = 1;
      if (desc.held_in != null) begin
        desc.held_in.held++;
        update_quiet(desc.held_in, cycle);
      end
      outstanding[key] = desc;
      flow_descs[desc.hash].push_back(desc);
    endfunction

    // check a release against the flow order
    function fre_desc desc_released(logic [63:0] data, longint cycle);
      logic [62:0] key;
      fre_desc     desc;
      key = desc_key(data);
      if (!outstanding.exists(key)) begin
        error($sformatf("cycle %0d: release of %016x, which is not outstanding (lost, duplicated or altered)",
                        cycle, data));
        return null;
      end
      desc = outstanding[key];
      released.add();
      desc.flagged = data[62];
      if (desc.flagged) begin
        order_breaks.add();
        if (!desc.flag_allowed && desc.held_in != null && old_enough(desc.held_in, cycle)) begin
          desc.flag_allowed = 1;
          desc.held_in.aged = 1;
          count_aged(desc.held_in);
          update_quiet(desc.held_in, cycle);
        end
        if (!desc.flag_allowed)
          error($sformatf("cycle %0d: %s %s released with bit 62 set, not expected", cycle,
                          desc.reentry ? "REENTRY" : "PLAIN", desc.label));
      end else begin
        if (desc.held_in != null && desc.held_in.aged_forced)
          error($sformatf("cycle %0d: %s left without bit 62, although its entry was older than two and a half TIMEOUT",
                          cycle, desc_name(desc)));
        check_precedence(desc, cycle);
        if (prompt_limit > 0 && !desc.maybe_held && cycle - desc.accept_cycle > prompt_limit)
          error($sformatf("cycle %0d: %s released %0d cycles after acceptance with nothing to wait for",
                          cycle, desc_name(desc), cycle - desc.accept_cycle));
        if (!desc.reentry && desc.held_in != null)
          desc.held_in.plains_released++;
      end

      outstanding.delete(key);
      foreach (flow_descs[desc.hash][i]) begin
        if (flow_descs[desc.hash][i] == desc) begin
          flow_descs[desc.hash].delete(i);
          break;
        end
      end
      if (flow_descs[desc.hash].size() == 0)
        flow_descs.delete(desc.hash);
      desc.released      = 1;
      desc.release_cycle = cycle;
      if (desc.held_in != null) begin
        desc.held_in.held--;
        update_quiet(desc.held_in, cycle);
      end
      return desc;
    endfunction

    function void count_aged(fre_entry entry);
      if (entry.age_certain)
        return;
      entry.age_certain = 1;
      aged_out.low++;
      if (!entry.age_counted) begin
        entry.age_counted = 1;
        aged_out.high++;
      end
    endfunction

    function string entry_state(fre_entry entry);
      return $sformatf("entry %0d: %0d fragments, %0d returned or dropped, %0d packets, %0d REENTRY arrived",
                       entry.number, entry.fragments, entry.resolved, entry.returned, entry.reentries_arrived);
    endfunction

    function string desc_name(fre_desc desc);
      return $sformatf("%s seq %04x %s", desc.reentry ? "REENTRY" : "PLAIN", desc.seq, desc.label);
    endfunction

    // A descriptor accepted earlier that stands lower in the flow order must
    // leave first, and so must earlier REENTRY descriptors of the same entry.
    function void check_precedence(fre_desc desc, longint cycle);
      foreach (flow_descs[desc.hash][i]) begin
        fre_desc other;
        other = flow_descs[desc.hash][i];
        if (other == desc || other.port_index > desc.port_index || other.flag_allowed)
          continue;
        if (serial_lt(other.stand, desc.stand))
          error($sformatf("cycle %0d: flow %08x: %s released before %s", cycle, desc.hash,
                          desc_name(desc), desc_name(other)));
        else if (desc.reentry && other.reentry && other.entry == desc.entry)
          error($sformatf("cycle %0d: flow %08x: %s released before the earlier %s of its entry",
                          cycle, desc.hash, desc_name(desc), desc_name(other)));
      end

      // older entries of the flow
      foreach (entries[i]) begin
        fre_entry entry;
        entry = entries[i];
        if (entry.hash != desc.hash || entry.done())
          continue;
        if (!desc.reentry) begin
          if (serial_lt(entry.open_seq, desc.seq) && entry.open_cycle < desc.accept_cycle)
            error($sformatf("cycle %0d: flow %08x: %s released while the datagram opened at %04x is pending (%s)",
                            cycle, desc.hash, desc_name(desc), entry.open_seq, entry_state(entry)));
        end else if (desc.entry != null && entry != desc.entry && !desc.flag_allowed
                     && serial_lt(entry.open_seq, desc.entry.open_seq)) begin
          error($sformatf("cycle %0d: flow %08x: %s (opened at %04x) released while the older datagram opened at %04x is pending (%s)",
                          cycle, desc.hash, desc_name(desc), desc.entry.open_seq, entry.open_seq, entry_state(entry)));
        end
      end
    endfunction

    // Time

    function void advance(longint cycle);
      bit window;
      // force expired timers
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          fre_context ctx;
          ctx = contexts[s][c];
          if (ctx.state == CTX_COLLECT && cycle > ctx.expiry_high)
            expire(ctx, cycle, "timer");
          else if (ctx.state == CTX_UNASSEMBLED && cycle > ctx.expiry_high)
            ctx.state = CTX_FREE;
        end
      end

      // open the early expiry window
      window = possible_entries(cycle) > NUM_ENTRIES - EVICT_FREE;
      if (window) begin
        evict_window_cycle = cycle;
        for (int s = 0; s < NUM_SLICES; s++)
          for (int c = 0; c < NUM_CONTEXTS; c++) begin
            if (contexts[s][c].state == CTX_COLLECT)
              contexts[s][c].evictable = 1;
          end
        foreach (expected[k])
          foreach (expected[k][i])
            if (expected[k][i].outcome == OUTCOME_ASSEMBLED)
              allow_early_expiry(expected[k][i]);
        foreach (entries[i])
          if (entries[i].in_slice() && !entries[i].evict_counted) begin
            entries[i].evict_counted = 1;
            evictions.maybe();
          end
      end

      // allow ageing out, and force it past the limit
      foreach (entries[i]) begin
        if (!entries[i].done() && !entries[i].age_counted && old_enough(entries[i], cycle)) begin
          entries[i].age_counted = 1;
          aged_out.maybe();
        end
        if (!entries[i].done() && past_age_limit(entries[i], cycle) && oldest_of_flow(entries[i], cycle)) begin
          entries[i].aged        = 1;
          entries[i].aged_forced = 1;
          count_aged(entries[i]);
          update_quiet(entries[i], cycle);
        end
      end

      // forget entries whose numbers are free
      for (int i = entries.size() - 1; i >= 0; i--)
        if (number_freed(entries[i], cycle))
          entries.delete(i);
    endfunction

    // Queries

    function bit contexts_settled(longint cycle);
      for (int s = 0; s < NUM_SLICES; s++)
        for (int c = 0; c < NUM_CONTEXTS; c++)
          if (!surely_free(contexts[s][c], cycle))
            return 0;
      return 1;
    endfunction

    function int collecting_contexts();
      int count;
      count = 0;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int c = 0; c < NUM_CONTEXTS; c++)
          if (contexts[s][c].state == CTX_COLLECT)
            count++;
      return count;
    endfunction

    function string pending_summary();
      string text;
      text = $sformatf("%0d packets expected, %0d descriptors outstanding, %0d live entries, %0d collecting contexts",
                       expected_count, outstanding.size(), live_entries(), collecting_contexts());
      foreach (expected[k]) begin
        text = {text, "; waiting for ", expected[k][0].what};
        break;
      end
      foreach (outstanding[k]) begin
        text = {text, "; waiting for ", desc_name(outstanding[k])};
        break;
      end
      return text;
    endfunction
  endclass

endpackage
