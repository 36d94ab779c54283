-- Pauillac-FRE ordering protocol

-- sizes
const
  NUM_FLOWS   : 1;
  NUM_DGRAMS  : 2;
  FRAGS       : 2;
  NUM_PLAINS  : 2;
  NUM_ENTRIES : 2;
  HOLD_SLOTS  : 2;
  RESERVE     : 1;
  LAST_SEQ    : NUM_DGRAMS * FRAGS + NUM_PLAINS;

  -- Set WEAKEN to a nonzero value to remove one rule and get its counterexample:
  -- 1 REENTRY released on arrival, 2 entry freed when its list walk starts,
  -- 3 PLAIN held without the opening-number compare, 4 lookup made after
  -- acceptance at any later time, 5 REENTRY passes held REENTRYs of its entry,
  -- 6 held REENTRYs drained only by arrival, 7 REENTRY presented ahead of a
  -- PLAIN that the parser could already present, 8 first beat counted into a
  -- complete entry, 9 REENTRY counted when it is matched instead of when it
  -- is taken, 10 PLAIN drain and free while a REENTRY of the entry waits to be
  -- matched, 11 aged entry freed once drained instead of once complete,
  -- 12 aged entry takes no fragment while its datagram still collects, 13
  -- packet returned before its completion is applied, 14 drop reported by a
  -- completion of its own, which the slice may post behind the packet's.
  WEAKEN      : 0;

type
  Flow   : 0..NUM_FLOWS - 1;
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

  -- descriptor, with its ordering key (sequence number, or opening number and arrival index)
  Desc : record
    kind  : Kind;
    flow  : Flow;
    seq   : Seq;
    index : Count;
    plain : Plain;
    entry : Entry;
  end;

  -- An aged entry drains with bit 62 and then retires: it leaves its flow's
  -- order but keeps its number until it is complete.
  EntryState : record
    live      : boolean;
    aged      : boolean;
    retired   : boolean;
    flow      : Flow;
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

  SlotState : record
    desc : Desc;
    next : Link;
  end;

  Fragment : record
    dgram : Dgram;
    seq   : Seq;
  end;

var
  -- parser
  next_seq     : Seq;
  sent_frags   : array [Dgram] of Count;
  plain_stage  : array [Plain] of Stage;
  plain_seq    : array [Plain] of Seq;
  frag_port    : Fragment;
  lookup_wait  : Fragment;
  desc_port    : Desc;

  -- first beats on their way to a slice, by datagram and entry
  to_slice     : array [Dgram] of array [Entry] of Count;

  -- one slice context per datagram, with the entry that opened it, the
  -- fragments dropped against it while it collects, and whether it has
  -- returned what it holds and waits for its packets to leave
  ctx_frags    : array [Dgram] of Count;
  ctx_drops    : array [Dgram] of Count;
  ctx_done     : array [Dgram] of boolean;
  ctx_entry    : array [Dgram] of Entry;

  -- drops made and not yet applied, those of them in posted completions, and
  -- those waiting in the slice for a completion of their own (WEAKEN 14 only)
  dropped      : array [Entry] of Count;
  cmp_drops    : array [Entry] of Count;
  queued_drops : array [Entry] of Count;

  -- completions posted and not applied, and returned packets, per entry
  cmp_frags    : array [Entry] of Count;
  cmp_packets  : array [Entry] of Count;
  returned     : array [Entry] of Count;

  -- packets returned ahead of their completion (WEAKEN 13 only)
  early_frags  : array [Entry] of Count;
  early_packets: array [Entry] of Count;

  -- sequencer
  entries      : array [Entry] of EntryState;
  slots        : array [Slot] of SlotState;
  slot_used    : array [Slot] of boolean;
  detached     : Link;
  detached_tail: Link;

  -- one entry ages per run
  aged_once    : boolean;

  -- release record, per flow
  last_seq     : array [Flow] of Seq;
  last_index   : array [Flow] of Count;

-- fixed assignment of datagrams and PLAIN descriptors to flows
function dgram_flow(d : Dgram) : Flow;
begin
  return d % NUM_FLOWS;
end;

function plain_flow(p : Plain) : Flow;
begin
  return p % NUM_FLOWS;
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

function hold_full() : boolean;
begin
  return forall s : Slot do slot_used[s] end;
end;

-- live and still in its flow's order
function active(e : Entry) : boolean;
begin
  return entries[e].live & !entries[e].retired;
end;

function oldest(e : Entry) : boolean;
begin
  return !exists o : Entry do
    active(o) & entries[o].flow = entries[e].flow & entries[o].opening < entries[e].opening
  end;
end;

function complete(e : Entry) : boolean;
begin
  return entries[e].covered = entries[e].counted & entries[e].reentries = entries[e].packets;
end;

-- Complete by what has left and arrived at the ports, as the interface defines
-- it. A packet that has left counts even if its completion is not yet applied,
-- and so does a fragment once the slice has dropped it.
function complete_at_port(e : Entry) : boolean;
begin
  return entries[e].covered + early_frags[e] + dropped[e] = entries[e].counted
       & entries[e].taken = entries[e].packets + early_packets[e];
end;

-- fragments counted and not yet covered by applied completions
function uncovered(e : Entry) : boolean;
begin
  return entries[e].covered < entries[e].counted;
end;

-- a REENTRY of the entry taken and not yet matched
function inbound(e : Entry) : boolean;
begin
  return WEAKEN != 10 & !isundefined(desc_port.kind) & desc_port.kind = REENTRY
       & desc_port.entry = e;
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
    assert d.seq > last_seq[d.flow] | (d.seq = last_seq[d.flow] & d.index > last_index[d.flow])
      "released out of sequence order";
    assert !exists s : Slot do
      slot_used[s] & slots[s].desc.flow = d.flow & slots[s].desc.seq < d.seq
    end "released ahead of a lower-numbered held descriptor";
    last_seq[d.flow] := d.seq;
    last_index[d.flow] := d.index;
  end;
end;

-- take the lowest free slot of the hold memory
procedure allocate(d : Desc; var taken : Link);
begin
  taken := 0;
  for s : Slot do
    if taken = 0 & !slot_used[s] then
      taken := s;
    end;
  end;
  assert taken != 0 "hold memory full";
  slot_used[taken] := true;
  slots[taken].desc := d;
  slots[taken].next := 0;
end;

procedure free_slot(s : Slot);
begin
  assert slot_used[s] "slot freed twice";
  slot_used[s] := false;
  undefine slots[s];
end;

procedure append_reentry(e : Entry; d : Desc);
var s : Link;
begin
  allocate(d, s);
  if entries[e].re_head = 0 then
    entries[e].re_head := s;
  else
    slots[entries[e].re_tail].next := s;
  end;
  entries[e].re_tail := s;
end;

procedure append_plain(e : Entry; d : Desc);
var s : Link;
begin
  allocate(d, s);
  if entries[e].pl_head = 0 then
    entries[e].pl_head := s;
  else
    slots[entries[e].pl_tail].next := s;
  end;
  entries[e].pl_tail := s;
end;

-- fragment or packet in flight that carries the entry
function in_flight(e : Entry) : boolean;
begin
  return cmp_frags[e] != 0 | returned[e] != 0 | queued_drops[e] != 0
       | exists d : Dgram do
           to_slice[d][e] != 0 | (ctx_frags[d] != 0 & ctx_entry[d] = e)
         end;
end;

procedure free_entry(e : Entry);
begin
  assert !in_flight(e) "entry freed with packets in flight";
  assert entries[e].re_head = 0 & entries[e].pl_head = 0 "entry freed with descriptors held";
  assert entries[e].released = entries[e].reentries "entry freed before its REENTRY descriptors left";
  undefine entries[e];
  entries[e].live := false;
end;

-- A first beat counts only into an entry that is not yet complete, and opens a
-- new entry otherwise, because a complete entry may already have released
-- PLAIN descriptors numbered before this fragment. An aged entry still takes
-- the beat while fragments counted into it are uncovered, because a slice
-- context may hold them and will store the fragment with that entry.
function taker(d : Dgram) : Target;
var found : Target;
begin
  found := 0;
  for e : Entry do
    if found = 0 & entries[e].live & entries[e].dgram = d & (WEAKEN = 8 | !complete(e))
       & (!entries[e].aged | (WEAKEN != 12 & uncovered(e))) then
      found := e + 1;
    end;
  end;
  return found;
end;

-- count a first beat into its entry, or open one
procedure lookup(f : Fragment);
var
  hit   : Target;
  found : boolean;
begin
  hit := taker(f.dgram);
  found := hit != 0;
  if found then
    assert WEAKEN = 8 | !complete_at_port(hit - 1) "first beat counted into an entry whose REENTRYs were all taken";
    entries[hit - 1].counted := entries[hit - 1].counted + 1;
    to_slice[f.dgram][hit - 1] := to_slice[f.dgram][hit - 1] + 1;
  end;
  for e : Entry do
    if !found & !entries[e].live then
      entries[e].live := true;
      entries[e].aged := false;
      entries[e].retired := false;
      entries[e].flow := dgram_flow(f.dgram);
      entries[e].dgram := f.dgram;
      entries[e].opening := f.seq;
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
      to_slice[f.dgram][e] := to_slice[f.dgram][e] + 1;
      found := true;
    end;
  end;
  assert found "first beat accepted with no free entry";
end;

-- slice posts a completion for its entry
procedure post(e : Entry; frags : Count; packets : Count);
begin
  assert entries[e].live "completion for a free entry";
  assert entries[e].covered + cmp_frags[e] + frags <= entries[e].counted
    "completion posts more fragments than were counted into its entry";
  cmp_frags[e] := cmp_frags[e] + frags;
  cmp_packets[e] := cmp_packets[e] + packets;
  if WEAKEN = 13 & packets > 0 then
    returned[e] := returned[e] + packets;
    early_frags[e] := early_frags[e] + frags;
    early_packets[e] := early_packets[e] + packets;
  end;
end;

-- add drops to the entry's posted completion
procedure post_drops(e : Entry; frags : Count);
begin
  assert entries[e].live "drops reported to a free entry";
  assert entries[e].covered + cmp_frags[e] + frags <= entries[e].counted
    "drops report more fragments than were counted into their entry";
  cmp_frags[e] := cmp_frags[e] + frags;
  cmp_drops[e] := cmp_drops[e] + frags;
end;

-- lower-numbered first beat not yet accepted
function fragments_before(s : Seq) : boolean;
begin
  return !isundefined(frag_port.seq) & frag_port.seq < s;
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
  undefine frag_port;
  undefine lookup_wait;
  undefine desc_port;
  for d : Dgram do
    for e : Entry do
      to_slice[d][e] := 0;
    end;
    ctx_frags[d] := 0;
    ctx_drops[d] := 0;
    ctx_done[d] := false;
    undefine ctx_entry[d];
  end;
  for e : Entry do
    dropped[e] := 0;
    cmp_drops[e] := 0;
    queued_drops[e] := 0;
    cmp_frags[e] := 0;
    cmp_packets[e] := 0;
    returned[e] := 0;
    early_frags[e] := 0;
    early_packets[e] := 0;
    undefine entries[e];
    entries[e].live := false;
  end;
  for s : Slot do
    undefine slots[s];
    slot_used[s] := false;
  end;
  detached := 0;
  detached_tail := 0;
  aged_once := false;
  for f : Flow do
    last_seq[f] := 0;
    last_index[f] := 0;
  end;
end;

-- parser numbers a fragment and presents its first beat
ruleset d : Dgram do
  rule "number fragment"
    sent_frags[d] < FRAGS & isundefined(frag_port.seq)
  ==>
  begin
    frag_port.dgram := d;
    frag_port.seq := next_seq;
    next_seq := next_seq + 1;
    sent_frags[d] := sent_frags[d] + 1;
  end;
end;

-- parser numbers PLAIN descriptors in their own order
ruleset p : Plain do
  rule "number PLAIN"
    plain_stage[p] = UNNUMBERED & (p = 0 | plain_stage[p - 1] != UNNUMBERED)
  ==>
  begin
    plain_stage[p] := WAITING;
    plain_seq[p] := next_seq;
    next_seq := next_seq + 1;
  end;
end;

-- parser presents a PLAIN once lower-numbered first beats are in
ruleset p : Plain do
  rule "present PLAIN"
    plain_stage[p] = WAITING & (p = 0 | plain_stage[p - 1] != WAITING)
    & isundefined(desc_port.kind) & !fragments_before(plain_seq[p])
  ==>
  begin
    desc_port.kind := PLAIN;
    desc_port.flow := plain_flow(p);
    desc_port.seq := plain_seq[p];
    desc_port.index := 0;
    desc_port.plain := p;
    plain_stage[p] := PRESENTED;
  end;
end;

-- A REENTRY may pass only a PLAIN that the fragment rule still holds back.
-- Passing a presentable PLAIN lets a younger datagram leave ahead of it.
function plain_presentable() : boolean;
begin
  return exists p : Plain do
    plain_stage[p] = WAITING & !fragments_before(plain_seq[p])
  end;
end;

-- Parser answers a returned packet with a REENTRY, which counts into its
-- entry as the port takes it.
ruleset e : Entry do
  rule "present REENTRY"
    returned[e] > 0 & isundefined(desc_port.kind) & (WEAKEN = 7 | !plain_presentable())
  ==>
  begin
    assert entries[e].live "packet returned for a free entry";
    desc_port.kind := REENTRY;
    desc_port.flow := entries[e].flow;
    desc_port.seq := entries[e].opening;
    desc_port.entry := e;
    returned[e] := returned[e] - 1;
    entries[e].taken := entries[e].taken + 1;
    if WEAKEN != 9 then
      entries[e].reentries := entries[e].reentries + 1;
    end;
    desc_port.index := entries[e].taken;
    assert dropped[e] = 0 | !complete_at_port(e)
      "REENTRY completes its entry at the ports while a drop of it is on its way to the table";
  end;
end;

-- Ingress accepts a first beat and looks it up. The P5 run also accepts a beat
-- that counts into a live entry while no entry is free, as a larger table
-- would, because only then can one entry return two packets while an older
-- entry holds its first REENTRY. The other runs leave it out, because the full
-- model then takes close to the time limit.
rule "accept first beat"
  !isundefined(frag_port.seq) & isundefined(lookup_wait.seq)
  & (free_entries() >= RESERVE | (WEAKEN = 5 & taker(frag_port.dgram) != 0))
==>
begin
  if WEAKEN = 4 then
    lookup_wait := frag_port;
  else
    lookup(frag_port);
  end;
  undefine frag_port;
end;

rule "late lookup"
  WEAKEN = 4 & !isundefined(lookup_wait.seq)
==>
begin
  lookup(lookup_wait);
  undefine lookup_wait;
end;

-- A slice stores a fragment in its datagram's context, which keeps the entry of
-- the fragment that opened it, whatever entry the lookup gave later ones. A
-- context that has returned what it holds stores nothing until its packets
-- have left. A bypassed fragment posts to its own entry. A fragment is dropped
-- only against a context of its own entry, which reports the drop with its
-- packets: counted in the context while it collects, or added to its posted
-- completion once it has returned.
ruleset d : Dgram; e : Entry do
  rule "slice stores fragment"
    to_slice[d][e] > 0 & !ctx_done[d]
  ==>
  begin
    to_slice[d][e] := to_slice[d][e] - 1;
    if ctx_frags[d] = 0 then
      ctx_entry[d] := e;
    end;
    ctx_frags[d] := ctx_frags[d] + 1;
  end;

  rule "slice drops fragment"
    to_slice[d][e] > 0 & (ctx_frags[d] > 0 | ctx_done[d]) & ctx_entry[d] = e
  ==>
  begin
    to_slice[d][e] := to_slice[d][e] - 1;
    dropped[e] := dropped[e] + 1;
    if WEAKEN = 14 then
      queued_drops[e] := queued_drops[e] + 1;
    elsif ctx_done[d] then
      post_drops(e, 1);
    else
      ctx_drops[d] := ctx_drops[d] + 1;
    end;
  end;

  rule "slice bypasses fragment"
    to_slice[d][e] > 0
  ==>
  begin
    to_slice[d][e] := to_slice[d][e] - 1;
    post(e, 1, 1);
  end;
end;

-- context returns everything it holds, to its own entry
ruleset d : Dgram; k : 1..FRAGS do
  rule "slice returns context"
    ctx_frags[d] >= k & !ctx_done[d]
  ==>
  begin
    post(ctx_entry[d], ctx_frags[d], k);
    if ctx_drops[d] > 0 then
      post_drops(ctx_entry[d], ctx_drops[d]);
    end;
    ctx_frags[d] := 0;
    ctx_drops[d] := 0;
    ctx_done[d] := true;
  end;
end;

-- with WEAKEN 14, the slice posts a drop on its own, at any later time
ruleset e : Entry do
  rule "slice posts queued drop"
    queued_drops[e] > 0
  ==>
  begin
    queued_drops[e] := queued_drops[e] - 1;
    post(e, 1, 0);
    cmp_drops[e] := cmp_drops[e] + 1;
  end;
end;

-- The sequencer applies an entry's completions. The egress holds a packet until
-- its completion is applied, so that the lookup sees the entry complete by the
-- time its REENTRY can be taken.
ruleset e : Entry do
  rule "completion"
    cmp_frags[e] > 0
  ==>
  begin
    assert entries[e].live "completion for a free entry";
    entries[e].covered := entries[e].covered + cmp_frags[e];
    entries[e].packets := entries[e].packets + cmp_packets[e];
    if WEAKEN != 13 then
      returned[e] := returned[e] + cmp_packets[e];
    end;
    dropped[e] := dropped[e] - cmp_drops[e];
    cmp_drops[e] := 0;
    cmp_frags[e] := 0;
    cmp_packets[e] := 0;
    early_frags[e] := 0;
    early_packets[e] := 0;
    for d : Dgram do
      if ctx_done[d] & ctx_entry[d] = e then
        ctx_done[d] := false;
        undefine ctx_entry[d];
      end;
    end;
  end;
end;

-- sequencer matches a descriptor
rule "match descriptor"
  !isundefined(desc_port.kind)
==>
var
  target : Target;
  best   : Seq;
  e      : Entry;
  d      : Desc;
begin
  d := desc_port;
  undefine desc_port;

  if d.kind = PLAIN then
    target := 0;
    best := 0;
    for o : Entry do
      if active(o) & entries[o].flow = d.flow
         & (WEAKEN = 3 | entries[o].opening < d.seq) & entries[o].opening >= best then
        target := o + 1;
        best := entries[o].opening;
      end;
    end;
    if target = 0 then
      release(d, false);
    elsif hold_full() then
      release(d, true);
    else
      plain_stage[d.plain] := HELD;
      append_plain(target - 1, d);
    end;
  else
    e := d.entry;
    assert entries[e].live "REENTRY for a free entry";
    assert entries[e].opening = d.seq "REENTRY for an entry that was reopened";
    if WEAKEN = 9 then
      entries[e].reentries := entries[e].reentries + 1;
    end;
    if entries[e].retired then
      release(d, true);
    elsif WEAKEN = 1
       | (oldest(e) & (WEAKEN = 5 | entries[e].re_head = 0)) then
      release(d, false);
    elsif hold_full() then
      release(d, true);
    else
      append_reentry(e, d);
    end;
  end;
end;

-- One entry may age out, at any time while it is live. Two ageings in one
-- run made the checks of weakened rules too long.
ruleset e : Entry do
  rule "age entry"
    entries[e].live & !aged_once
  ==>
  begin
    entries[e].aged := true;
    aged_once := true;
  end;
end;

-- Oldest entry drains REENTRY list, then PLAIN list once complete or aged, then
-- frees, or retires if aged and not yet complete. An aged entry releases with
-- bit 62.
ruleset e : Entry do
  rule "drain REENTRY"
    WEAKEN != 6 & active(e) & oldest(e) & entries[e].re_head != 0
  ==>
  var s : Slot;
  begin
    s := entries[e].re_head;
    release(slots[s].desc, entries[e].aged);
    entries[e].re_head := slots[s].next;
    if entries[e].re_head = 0 then
      entries[e].re_tail := 0;
    end;
    free_slot(s);
  end;

  rule "drain PLAIN"
    active(e) & oldest(e) & entries[e].re_head = 0 & (complete(e) | entries[e].aged)
    & entries[e].pl_head != 0 & !inbound(e) & WEAKEN != 2
  ==>
  var s : Slot;
  begin
    s := entries[e].pl_head;
    release(slots[s].desc, entries[e].aged);
    entries[e].pl_head := slots[s].next;
    if entries[e].pl_head = 0 then
      entries[e].pl_tail := 0;
    end;
    free_slot(s);
  end;

  rule "free entry"
    active(e) & oldest(e) & entries[e].re_head = 0 & complete(e) & entries[e].pl_head = 0
    & !inbound(e)
  ==>
  begin
    free_entry(e);
  end;

  rule "retire aged entry"
    active(e) & entries[e].aged & oldest(e) & entries[e].re_head = 0 & !complete(e)
    & entries[e].pl_head = 0 & !inbound(e)
  ==>
  begin
    if WEAKEN = 11 then
      free_entry(e);
    else
      entries[e].retired := true;
    end;
  end;

  rule "free retired entry"
    entries[e].live & entries[e].retired & complete(e) & !inbound(e)
  ==>
  begin
    free_entry(e);
  end;

  rule "free entry at walk start"
    WEAKEN = 2 & active(e) & oldest(e) & entries[e].re_head = 0 & complete(e)
    & entries[e].pl_head != 0 & !inbound(e) & detached = 0
  ==>
  begin
    detached := entries[e].pl_head;
    detached_tail := entries[e].pl_tail;
    entries[e].pl_head := 0;
    entries[e].pl_tail := 0;
    free_entry(e);
  end;
end;

rule "walk detached list"
  detached != 0
==>
var s : Slot;
begin
  s := detached;
  release(slots[s].desc, false);
  detached := slots[s].next;
  if detached = 0 then
    detached_tail := 0;
  end;
  free_slot(s);
end;

-- every descriptor is held by exactly one list
invariant "slot ownership"
  forall s : Slot do
    slot_used[s] ->
      (exists e : Entry do
         entries[e].live & (entries[e].re_head = s | entries[e].pl_head = s)
       end
       | detached = s
       | exists o : Slot do slot_used[o] & slots[o].next = s end)
  end;

invariant "one owner per slot"
  forall s : Slot do
    forall o : Slot do
      (s != o & slot_used[s] & slot_used[o] & slots[s].next != 0) -> slots[s].next != slots[o].next
    end
  end;

invariant "one open entry per datagram"
  forall e : Entry do
    forall o : Entry do
      (e != o & entries[e].live & entries[o].live & !complete(e) & !complete(o)
       & (!entries[e].aged | (WEAKEN != 12 & uncovered(e)))
       & (!entries[o].aged | (WEAKEN != 12 & uncovered(o))))
        -> entries[e].dgram != entries[o].dgram
    end
  end;

-- every descriptor is eventually released and every entry freed
liveness "all released"
  next_seq = LAST_SEQ + 1
  & (forall p : Plain do plain_stage[p] = RELEASED end)
  & (forall e : Entry do !entries[e].live end)
  & isundefined(frag_port.seq) & isundefined(desc_port.kind);
