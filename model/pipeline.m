-- Pauillac-FRE descriptor match pipeline

-- sizes
const
  NUM_DGRAMS  : 2;
  FRAGS       : 2;
  NUM_PLAINS  : 2;
  NUM_ENTRIES : 2;
  HOLD_SLOTS  : 2;
  LAST_SEQ    : NUM_DGRAMS * FRAGS + NUM_PLAINS;

  -- Set WEAKEN to a nonzero value to remove one rule and get its counterexample:
  -- 1 REENTRY released on arrival, 2 entry freed when the read of its last
  -- held descriptor issues, 3 PLAIN held without the opening-number compare,
  -- 4 lookup made when the first beat leaves for its slice, 5 entry openings
  -- not forwarded into the match stages, 6 REENTRY passes held REENTRYs of
  -- its entry, 7 append to a list in the cycle of its last read not forwarded,
  -- 8 list walk sees an entry complete in the cycle in which it completes,
  -- 9 REENTRY counted in the third match stage instead of a cycle after the
  -- port takes it, 10 PLAIN list drained and entry freed while a REENTRY of
  -- the entry is on its way from the port to the third match stage.
  WEAKEN      : 0;

-- One flow: every datagram and PLAIN descriptor has the same flow hash, so
-- every descriptor meets every entry.
type
  Dgram  : 0..NUM_DGRAMS - 1;
  Plain  : 0..NUM_PLAINS - 1;
  Entry  : 0..NUM_ENTRIES - 1;
  Slot   : 1..HOLD_SLOTS;
  Link   : 0..HOLD_SLOTS;
  Target : 0..NUM_ENTRIES;
  Seq    : 0..LAST_SEQ + 1;
  Count  : 0..FRAGS;
  Kind   : enum { PLAIN, REENTRY };
  Stage  : enum { UNNUMBERED, WAITING, PRESENTED, HELD, RELEASED };
  List   : enum { REENTRY_LIST, PLAIN_LIST, DETACHED };

  Desc : record
    kind  : Kind;
    seq   : Seq;
    index : Count;
    plain : Plain;
    entry : Entry;
  end;

  -- descriptor in a match stage, with the entries that it must follow
  Match : record
    desc   : Desc;
    before : array [Entry] of boolean;
  end;

  Fragment : record
    dgram : Dgram;
    seq   : Seq;
  end;

  Lookup : record
    frag  : Fragment;
    found : Target;
  end;

  EntryState : record
    live      : boolean;
    dgram     : Dgram;
    opening   : Seq;
    counted   : Count;
    covered   : Count;
    packets   : Count;
    taken     : Count;
    reentries : Count;
    released  : Count;
    re_head   : Link;
    re_tail   : Link;
    pl_head   : Link;
    pl_tail   : Link;
  end;

  Walk : record
    entry : Entry;
    list  : List;
    slot  : Slot;
  end;

var
  -- parser
  next_seq    : Seq;
  sent_frags  : array [Dgram] of Count;
  plain_stage : array [Plain] of Stage;
  plain_seq   : array [Plain] of Seq;
  frag_pin    : Fragment;
  desc_pin    : Desc;

  -- fragment lookup: port register (compare), allocate stage
  frag_port   : Fragment;
  lookup      : Lookup;

  -- descriptor match: port register, then two match registers; the REENTRY
  -- taken at the port last cycle, to be counted; the REENTRY that left the
  -- third match stage last cycle
  desc_port   : Desc;
  match_1     : Match;
  match_2     : Match;
  port_count  : Target;
  last_match  : Target;

  -- slices and returned packets, per entry
  in_slice    : array [Entry] of Count;
  returned    : array [Entry] of Count;

  -- pending table, hold memory and list walk
  entries     : array [Entry] of EntryState;
  hold_data   : array [Slot] of Desc;
  hold_next   : array [Slot] of Link;
  slot_used   : array [Slot] of boolean;
  walk        : Walk;
  read_data   : Desc;

  -- release record
  last_seq    : Seq;
  last_index  : Count;

function complete(e : Entry) : boolean;
begin
  return entries[e].covered = entries[e].counted & entries[e].reentries = entries[e].packets;
end;

-- complete by the REENTRY descriptors taken at the port, as the interface defines it
function complete_at_port(e : Entry) : boolean;
begin
  return entries[e].covered = entries[e].counted & entries[e].taken = entries[e].packets;
end;

-- A REENTRY of the entry between its count and the cycle after it leaves the
-- third match stage holds back the entry's PLAIN list and its free.
function inbound(e : Entry) : boolean;
begin
  return WEAKEN != 10
       & ((!isundefined(desc_port.kind) & desc_port.kind = REENTRY & desc_port.entry = e
           & port_count = 0)
          | (!isundefined(match_1.desc.kind) & match_1.desc.kind = REENTRY & match_1.desc.entry = e)
          | (!isundefined(match_2.desc.kind) & match_2.desc.kind = REENTRY & match_2.desc.entry = e)
          | last_match = e + 1);
end;

function oldest(e : Entry) : boolean;
begin
  return !exists o : Entry do
    entries[o].live & entries[o].opening < entries[e].opening
  end;
end;

function free_entries() : 0..NUM_ENTRIES;
var n : 0..NUM_ENTRIES;
begin
  n := 0;
  for e : Entry do
    if !entries[e].live then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The model takes a first beat only while an entry is left for it after every
-- earlier beat still in the lookup, sampled at the start of the cycle.
function beat_taken(credit : boolean) : boolean;
var n : 0..2;
begin
  n := 0;
  if !isundefined(frag_port.seq) then n := n + 1; end;
  if !isundefined(lookup.frag.seq) then n := n + 1; end;
  return !isundefined(frag_pin.seq) & free_entries() > n
       & (isundefined(frag_port.seq) | WEAKEN != 4 | credit);
end;

function hold_full() : boolean;
begin
  return forall s : Slot do slot_used[s] end;
end;

-- entries that a descriptor entering the match must follow
procedure compare(d : Desc; var m : Match);
begin
  assert d.kind = PLAIN | entries[d.entry].live "REENTRY for a free entry";
  m.desc := d;
  for e : Entry do
    if d.kind = PLAIN then
      m.before[e] := entries[e].live & (WEAKEN = 3 | entries[e].opening < d.seq);
    else
      m.before[e] := entries[e].live & entries[e].opening < entries[d.entry].opening;
    end;
  end;
end;

-- forward an entry update into a match stage
procedure forward(var m : Match; opened : Target; freed : Target);
begin
  if !isundefined(m.desc.kind) then
    if freed != 0 then
      m.before[freed - 1] := false;
    end;
    if opened != 0 & m.desc.kind = PLAIN & WEAKEN != 5 then
      m.before[opened - 1] := WEAKEN = 3 | entries[opened - 1].opening < m.desc.seq;
    end;
  end;
end;

-- check order and count on the way out
procedure release(d : Desc; flagged : boolean);
begin
  if d.kind = PLAIN then
    assert plain_stage[d.plain] != RELEASED "PLAIN released twice";
    plain_stage[d.plain] := RELEASED;
  else
    assert entries[d.entry].live "REENTRY released for a free entry";
    assert entries[d.entry].released < entries[d.entry].reentries "REENTRY released twice";
    entries[d.entry].released := entries[d.entry].released + 1;
  end;
  if !flagged then
    assert d.seq > last_seq | (d.seq = last_seq & d.index > last_index)
      "released out of sequence order";
    assert !exists s : Slot do slot_used[s] & hold_data[s].seq < d.seq end
      "released ahead of a lower-numbered held descriptor";
    last_seq := d.seq;
    last_index := d.index;
  end;
end;

procedure append(e : Entry; l : List; s : Slot);
begin
  hold_next[s] := 0;
  if l = REENTRY_LIST then
    if entries[e].re_head = 0 then
      entries[e].re_head := s;
    else
      hold_next[entries[e].re_tail] := s;
    end;
    entries[e].re_tail := s;
  else
    if entries[e].pl_head = 0 then
      entries[e].pl_head := s;
    else
      hold_next[entries[e].pl_tail] := s;
    end;
    entries[e].pl_tail := s;
  end;
end;

-- unlink the head read last cycle; next pointers live in flops
procedure pop(w : Walk);
var s : Slot;
begin
  s := w.slot;
  if w.list = DETACHED then
    -- already unlinked
  elsif w.list = REENTRY_LIST then
    assert entries[w.entry].re_head = s "walk read a slot that is not the head";
    entries[w.entry].re_head := hold_next[s];
    if hold_next[s] = 0 then
      entries[w.entry].re_tail := 0;
    end;
  else
    assert entries[w.entry].pl_head = s "walk read a slot that is not the head";
    entries[w.entry].pl_head := hold_next[s];
    if hold_next[s] = 0 then
      entries[w.entry].pl_tail := 0;
    end;
  end;
  slot_used[s] := false;
  undefine hold_data[s];
  undefine hold_next[s];
end;

procedure free_entry(e : Entry);
begin
  assert in_slice[e] = 0 & returned[e] = 0 "entry freed with packets in flight";
  assert entries[e].re_head = 0 & entries[e].pl_head = 0 "entry freed with descriptors held";
  assert entries[e].released = entries[e].reentries "entry freed before its REENTRY descriptors left";
  undefine entries[e];
  entries[e].live := false;
end;

startstate "reset"
begin
  next_seq := 1;
  for d : Dgram do
    sent_frags[d] := 0;
  end;
  for p : Plain do
    plain_stage[p] := UNNUMBERED;
    undefine plain_seq[p];
  end;
  undefine frag_pin;
  undefine desc_pin;
  undefine frag_port;
  undefine lookup;
  undefine desc_port;
  undefine match_1;
  undefine match_2;
  port_count := 0;
  last_match := 0;
  for e : Entry do
    in_slice[e] := 0;
    returned[e] := 0;
    undefine entries[e];
    entries[e].live := false;
  end;
  for s : Slot do
    undefine hold_data[s];
    undefine hold_next[s];
    slot_used[s] := false;
  end;
  undefine walk;
  undefine read_data;
  last_seq := 0;
  last_index := 0;
end;

-- One rule is one core_clk cycle. The parser presents a REENTRY only while
-- every waiting PLAIN is still held back by a lower-numbered first beat. Inputs: a new first beat (frag), a new
-- descriptor at the pin (desc: 0 none, 1 next PLAIN, 2 + e REENTRY of e), the
-- number of the next PLAIN taken ahead of the new first beat (number), a
-- completion (cmp: 0 none, 1 + e) returning it as packets (0 drops one
-- fragment), a full release queue (stall), and slice credit for WEAKEN 4.
ruleset frag : 0..NUM_DGRAMS; desc : 0..NUM_ENTRIES + 1; number : boolean;
        cmp : 0..NUM_ENTRIES; packets : 0..FRAGS; stall : boolean; credit : boolean do
rule "clock"
  (frag = 0 | (isundefined(frag_pin.seq) & sent_frags[frag - 1] < FRAGS))
  & (desc = 0 | isundefined(desc_pin.kind))
  & (desc != 1 | exists p : Plain do
       plain_stage[p] = WAITING & (p = 0 | plain_stage[p - 1] != WAITING)
       & (isundefined(frag_pin.seq) | frag_pin.seq > plain_seq[p] | beat_taken(credit))
     end)
  & (desc < 2 | (returned[desc - 2] > 0 & !exists p : Plain do
       plain_stage[p] = WAITING
       & (isundefined(frag_pin.seq) | frag_pin.seq > plain_seq[p] | beat_taken(credit))
     end))
  & (cmp = 0 | (in_slice[cmp - 1] > 0 & packets <= in_slice[cmp - 1]))
  & (cmp != 0 | packets = 0)
  & (WEAKEN = 4 | !credit)
  & (!number | exists p : Plain do plain_stage[p] = UNNUMBERED end)
==>
var
  opened      : Target;
  counted     : Target;
  freed       : Target;
  found       : Target;
  target      : Target;
  best        : Seq;
  appended    : Target;
  port_used   : boolean;
  popped      : boolean;
  next_walk   : Walk;
  next_data   : Desc;
  next_lookup : Lookup;
  next_match  : Match;
  d           : Desc;
  s           : Link;
  e           : Entry;
  taken       : boolean;
  numbered    : boolean;
  unlinked    : Link;
  settled     : array [Entry] of boolean;
  all_taken   : array [Entry] of boolean;
  held_back   : array [Entry] of boolean;
  matched     : Target;
begin
  taken := beat_taken(credit);
  for o : Entry do
    settled[o] := entries[o].live & complete(o);
    all_taken[o] := entries[o].live & complete_at_port(o);
    held_back[o] := inbound(o);
  end;

  -- A REENTRY taken last cycle counts now and takes its arrival index. The
  -- allocate stage and the list walk read the table as it stood at the start
  -- of the cycle.
  if port_count != 0 then
    e := port_count - 1;
    assert entries[e].live "REENTRY taken for a free entry";
    entries[e].taken := entries[e].taken + 1;
    if WEAKEN != 9 then
      entries[e].reentries := entries[e].reentries + 1;
    end;
    desc_port.index := entries[e].taken;
  end;

  -- first match stage reads the table as it stands at the start of the cycle
  undefine next_match;
  if !isundefined(desc_port.kind) & !stall then
    compare(desc_port, next_match);
  end;
  s := 0;
  opened := 0;
  counted := 0;
  freed := 0;
  appended := 0;
  port_used := false;
  popped := false;
  matched := 0;
  undefine next_walk;
  undefine next_data;
  undefine next_lookup;

  -- allocate stage: count into the entry found, or open the lowest free one
  if !isundefined(lookup.frag.seq) then
    found := lookup.found;
    if found != 0 then
      if !(entries[found - 1].live & entries[found - 1].dgram = lookup.frag.dgram
           & !settled[found - 1]) then
        found := 0;
      end;
    end;
    if found != 0 then
      assert !all_taken[found - 1] "first beat counted into an entry whose REENTRYs were all taken";
      counted := found;
    else
      for o : Entry do
        if opened = 0 & !entries[o].live then
          opened := o + 1;
        end;
      end;
      assert opened != 0 "lookup found no free entry";
    end;
  end;

  -- compare stage: an incomplete entry of the datagram, or the one opening now
  if !isundefined(frag_port.seq) & (WEAKEN != 4 | credit) then
    next_lookup.frag := frag_port;
    next_lookup.found := 0;
    for o : Entry do
      if entries[o].live & entries[o].dgram = frag_port.dgram & !complete(o) then
        next_lookup.found := o + 1;
      end;
    end;
    if opened != 0 & lookup.frag.dgram = frag_port.dgram then
      next_lookup.found := opened;
    end;
  end;

  -- third match stage: release at once, or hold in a list
  if !isundefined(match_2.desc.kind) & !stall then
    d := match_2.desc;
    if d.kind = PLAIN then
      target := 0;
      best := 0;
      for o : Entry do
        if match_2.before[o] & entries[o].opening >= best then
          target := o + 1;
          best := entries[o].opening;
        end;
      end;
      if target = 0 then
        release(d, false);
        port_used := true;
      elsif hold_full() then
        release(d, true);
        port_used := true;
      else
        plain_stage[d.plain] := HELD;
        appended := target;
      end;
    else
      e := d.entry;
      assert entries[e].live "REENTRY for a free entry";
      assert entries[e].opening = d.seq "REENTRY for an entry that was reopened";
      if WEAKEN = 9 then
        entries[e].reentries := entries[e].reentries + 1;
      end;
      matched := e + 1;
      if WEAKEN = 1
         | (!(exists o : Entry do match_2.before[o] end)
            & (WEAKEN = 6 | entries[e].re_head = 0)) then
        release(d, false);
        port_used := true;
      elsif hold_full() then
        release(d, true);
        port_used := true;
      else
        appended := e + 1;
      end;
    end;
  end;

  -- write the held descriptor into a free slot; the walk never reads it this cycle
  if appended != 0 then
    for o : Slot do
      if s = 0 & !slot_used[o] then
        s := o;
      end;
    end;
    slot_used[s] := true;
    hold_data[s] := d;
  end;
  if !isundefined(walk.slot) then
    unlinked := hold_next[walk.slot];
  end;
  if appended != 0 & WEAKEN = 7 then
    if d.kind = PLAIN then
      append(appended - 1, PLAIN_LIST, s);
    else
      append(appended - 1, REENTRY_LIST, s);
    end;
  end;

  -- list walk: release the data read last cycle unless the port went first
  if !isundefined(read_data.kind) then
    if !stall & !port_used then
      release(read_data, false);
      pop(walk);
      if WEAKEN = 7 & walk.list = PLAIN_LIST then
        entries[walk.entry].pl_head := unlinked;
        if unlinked = 0 then
          entries[walk.entry].pl_tail := 0;
        end;
      end;
      popped := true;
    else
      next_walk := walk;
      next_data := read_data;
    end;
  end;

  -- link the held descriptor after the pop, so that it follows a last read
  if appended != 0 & WEAKEN != 7 then
    if d.kind = PLAIN then
      append(appended - 1, PLAIN_LIST, s);
    else
      append(appended - 1, REENTRY_LIST, s);
    end;
  end;

  -- List walk: read the next head of the oldest entry with something to drain.
  -- PLAIN lists drain only on completeness registered at the start of the
  -- cycle, which the allocate stage also reads, so that a fragment counted in
  -- this cycle keeps the entry from draining.
  if isundefined(next_walk.slot) then
    for o : Entry do
      if isundefined(next_walk.slot) & entries[o].live & oldest(o) then
        if entries[o].re_head != 0 & entries[o].re_head != s then
          next_walk.entry := o;
          next_walk.list := REENTRY_LIST;
          next_walk.slot := entries[o].re_head;
        elsif entries[o].re_head = 0 & (settled[o] | (WEAKEN = 8 & complete(o)))
              & entries[o].pl_head != 0 & !held_back[o]
              & entries[o].pl_head != s then
          next_walk.entry := o;
          next_walk.list := PLAIN_LIST;
          next_walk.slot := entries[o].pl_head;
        end;
      end;
    end;
    if !isundefined(next_walk.slot) then
      next_data := hold_data[next_walk.slot];
      if WEAKEN = 2 & next_walk.list = PLAIN_LIST
         & hold_next[next_walk.slot] = 0 & appended != next_walk.entry + 1 then
        entries[next_walk.entry].pl_head := 0;
        entries[next_walk.entry].pl_tail := 0;
        next_walk.list := DETACHED;
      end;
    end;
  end;

  -- free the oldest entry once complete with both lists empty
  for o : Entry do
    if freed = 0 & entries[o].live & oldest(o) & settled[o] & !held_back[o]
       & entries[o].re_head = 0 & entries[o].pl_head = 0 & appended != o + 1
       & counted != o + 1 then
      freed := o + 1;
    end;
  end;
  if freed != 0 then
    free_entry(freed - 1);
  end;

  -- table writes of the allocate stage
  if counted != 0 then
    entries[counted - 1].counted := entries[counted - 1].counted + 1;
    in_slice[counted - 1] := in_slice[counted - 1] + 1;
  end;
  if opened != 0 then
    e := opened - 1;
    entries[e].live := true;
    entries[e].dgram := lookup.frag.dgram;
    entries[e].opening := lookup.frag.seq;
    entries[e].counted := 1;
    entries[e].covered := 0;
    entries[e].packets := 0;
    entries[e].taken := 0;
    entries[e].reentries := 0;
    entries[e].released := 0;
    entries[e].re_head := 0;
    entries[e].re_tail := 0;
    entries[e].pl_head := 0;
    entries[e].pl_tail := 0;
    in_slice[e] := in_slice[e] + 1;
  end;

  -- completion from a slice, with its packets sent back to the parser
  if cmp != 0 then
    e := cmp - 1;
    if packets = 0 then
      entries[e].covered := entries[e].covered + 1;
      in_slice[e] := in_slice[e] - 1;
    else
      entries[e].covered := entries[e].covered + in_slice[e];
      entries[e].packets := entries[e].packets + packets;
      returned[e] := returned[e] + packets;
      in_slice[e] := 0;
    end;
  end;

  -- advance the match stages, forwarding this cycle's entry updates
  last_match := matched;
  port_count := 0;
  if !stall then
    forward(next_match, opened, freed);
    match_2 := match_1;
    forward(match_2, opened, freed);
    match_1 := next_match;
    desc_port := desc_pin;
    undefine desc_pin;
    if !isundefined(desc_port.kind) & desc_port.kind = REENTRY then
      port_count := desc_port.entry + 1;
    end;
  else
    forward(match_2, opened, freed);
    forward(match_1, opened, freed);
  end;
  walk := next_walk;
  read_data := next_data;

  -- advance the lookup and take the first beat at the pin
  lookup := next_lookup;
  if !isundefined(next_lookup.frag.seq) then
    undefine frag_port;
  end;
  if taken then
    frag_port := frag_pin;
    undefine frag_pin;
  end;

  -- parser numbers a PLAIN, then presents the next first beat and descriptor
  if number then
    numbered := false;
    for p : Plain do
      if !numbered & plain_stage[p] = UNNUMBERED then
        numbered := true;
        plain_stage[p] := WAITING;
        plain_seq[p] := next_seq;
        next_seq := next_seq + 1;
      end;
    end;
  end;
  if frag != 0 then
    frag_pin.dgram := frag - 1;
    frag_pin.seq := next_seq;
    next_seq := next_seq + 1;
    sent_frags[frag - 1] := sent_frags[frag - 1] + 1;
  end;
  if desc = 1 then
    for p : Plain do
      if isundefined(desc_pin.kind) & plain_stage[p] = WAITING then
        desc_pin.kind := PLAIN;
        desc_pin.seq := plain_seq[p];
        desc_pin.index := 0;
        desc_pin.plain := p;
        plain_stage[p] := PRESENTED;
      end;
    end;
  elsif desc >= 2 then
    e := desc - 2;
    assert entries[e].live "packet returned for a free entry";
    desc_pin.kind := REENTRY;
    desc_pin.seq := entries[e].opening;
    desc_pin.entry := e;
    returned[e] := returned[e] - 1;
  end;
end;
end;

invariant "one open entry per datagram"
  forall e : Entry do
    forall o : Entry do
      (e != o & entries[e].live & entries[o].live & !complete(e) & !complete(o))
        -> entries[e].dgram != entries[o].dgram
    end
  end;

invariant "slot ownership"
  forall s : Slot do
    slot_used[s] ->
      (exists e : Entry do
         entries[e].live & (entries[e].re_head = s | entries[e].pl_head = s)
       end
       | exists o : Slot do slot_used[o] & hold_next[o] = s end
       | (!isundefined(walk.slot) & walk.slot = s))
  end;

-- Once the parser and the slices have nothing left to send and the pipeline
-- is empty, every entry still live must be able to drain or free without
-- further input. This stands in for a liveness property, whose proof takes
-- too long at this size.
invariant "no descriptor held for good"
  (next_seq = LAST_SEQ + 1
   & (forall p : Plain do plain_stage[p] != WAITING & plain_stage[p] != PRESENTED end)
   & (forall e : Entry do in_slice[e] = 0 & returned[e] = 0 end)
   & isundefined(frag_pin.seq) & isundefined(frag_port.seq) & isundefined(lookup.frag.seq)
   & isundefined(desc_pin.kind) & isundefined(desc_port.kind)
   & isundefined(match_1.desc.kind) & isundefined(match_2.desc.kind)
   & isundefined(walk.slot))
  ->
  ((forall e : Entry do !entries[e].live end)
   | exists e : Entry do
       entries[e].live & oldest(e) & (entries[e].re_head != 0 | complete(e))
     end);
