-- =============================================================================
-- uoc_pipeline.m : top pipeline of the micro-op cache, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Size
-- -----------------------------------------------------------------------------

const
  THREADS       : 2;
  BANKS         : 2;
  SETS          : 2;
  HITQ_DEPTH    : 4;
  QUEUE_ENTRIES : 24;
  GRANT_MAX     : 16;
  SLOTS         : 8;
  LEFTOVER_MAX  : 15;
  SCORE_DEPTH   : 4;
  FULL_COUNT    : 8;
  HEAD_COUNT    : 3;

  -- Inputs of a run: the mixed runs collide two threads, a fill and an
  -- invalidation, the deep runs fill one thread's hit queue
  MIXED_LOOKUPS_0 : 3;
  MIXED_LOOKUPS_1 : 1;
  DEEP_LOOKUPS    : 5;
  FRAMES        : 1;
  INVALS        : 1;
  AGE_MAX       : INVALS;
  WAIT_LIMIT    : 5;

  -- Line n is id 2n+1 as a full line and 2n+2 as a head line. Lines 0 to
  -- BANKS*SETS-1 are loaded at reset in bank b, set s with n = b*SETS+s, and
  -- the fills follow.
  LINES         : BANKS * SETS + FRAMES;
  ID_MAX        : 2 * LINES;

type
  thread_t    : 0..THREADS-1;
  bank_t      : 0..BANKS-1;
  bank_none_t : 0..BANKS;
  set_t       : 0..SETS-1;
  age_t       : 0..AGE_MAX;
  id_t        : 0..ID_MAX;
  uops_t      : 0..GRANT_MAX;
  credit_t    : 0..QUEUE_ENTRIES;
  returned_t  : 0..SLOTS;
  leftover_t  : 0..LEFTOVER_MAX;
  hitq_count_t: 0..HITQ_DEPTH;
  hitq_index_t: 0..HITQ_DEPTH-1;
  score_count_t : 0..SCORE_DEPTH;
  score_index_t : 0..SCORE_DEPTH-1;
  wait_t      : 0..WAIT_LIMIT;

  -- Lookup input: 0 none, 1 set 0, 2 set 1, always at offset 0 of the page
  lookup_choice_t : 0..SETS;

  -- Fill input, one beat that opens and closes its frame: 0 none, 1 a full
  -- line in set 0, 2 a head line in set 1
  fill_choice_t   : 0..SETS;

  -- Hits are held as the id of the line read with the tag, 0 for no hit
  lookup_t : record
    valid    : boolean;
    set      : set_t;
    age      : age_t;
    follows  : boolean;
    absorbed : boolean;
    saved    : id_t;
    main     : array [bank_t] of id_t;
    probe    : array [bank_t] of id_t;
  end;

  place_t : record
    valid : boolean;
    bank  : bank_t;
    set   : set_t;
  end;

  reserve_t : record
    valid : boolean;
    bank  : bank_t;
    set   : set_t;
    id    : id_t;
    age   : age_t;
  end;

  tag_write_t : record
    valid : boolean;
    bank  : bank_t;
    set   : set_t;
    id    : id_t;
  end;

  data_t : record
    id  : id_t;
    age : age_t;
  end;

  line_t : record
    valid : boolean;
    set   : set_t;
    id    : id_t;
    age   : age_t;
  end;

  builder_t : record
    stage      : line_t;
    waiting    : line_t;
    wr_req     : boolean;
    held       : boolean;
    granted    : boolean;
    fill_ready : boolean;
    open_bank  : bank_none_t;
  end;

  thread_state_t : record
    l0            : lookup_t;
    issue         : boolean;
    chain_allowed : boolean;
    last_set      : set_t;
    l1            : lookup_t;
    l2            : lookup_t;
    hitq          : array [hitq_index_t] of lookup_t;
    hitq_count    : hitq_count_t;
    reserve       : reserve_t;
    read          : array [0..1] of id_t;
    line          : array [0..1] of id_t;
    leftover      : leftover_t;
    queue_fill    : credit_t;
    returned      : returned_t;
    credits       : credit_t;
    stream        : leftover_t;
    grant_ok      : boolean;
    ready         : boolean;
    score         : array [score_index_t] of id_t;
    score_count   : score_count_t;
    score_lines   : boolean;
    lookups_left  : 0..DEEP_LOOKUPS;
    head_wait     : wait_t;
  end;

  state_t : record
    thread      : array [thread_t] of thread_state_t;
    tag         : array [bank_t] of array [set_t] of id_t;
    data        : array [bank_t] of array [set_t] of data_t;
    tag_write   : tag_write_t;
    written     : place_t;
    recent      : place_t;
    priority    : thread_t;
    inval_top   : boolean;
    inval_bank  : boolean;
    inval_fill  : boolean;
    builder     : builder_t;
    frames_left : 0..FRAMES;
    invals_left : 0..INVALS;
    write_wait  : wait_t;
  end;

var
  uoc : state_t;

-- -----------------------------------------------------------------------------
-- Lines
-- -----------------------------------------------------------------------------

function Full(id : id_t) : boolean;
begin
  return id % 2 = 1;
end;

function Count(id : id_t) : uops_t;
begin
  if id = 0 then return 0;
  elsif Full(id) then return FULL_COUNT;
  else return HEAD_COUNT;
  end;
end;

function Older(age : age_t) : age_t;
begin
  if age < AGE_MAX then return age + 1; else return AGE_MAX; end;
end;

procedure ClearLookup(var entry : lookup_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearLine(var line : line_t);
begin
  undefine line;
  line.valid := false;
end;

procedure AgeLookup(var entry : lookup_t);
begin
  if entry.valid then entry.age := Older(entry.age); end;
end;

procedure AgeLine(var line : line_t);
begin
  if line.valid then line.age := Older(line.age); end;
end;

function LowestHit(hits : array [bank_t] of id_t) : bank_none_t;
begin
  for b : bank_t do
    if hits[b] != 0 then return b; end;
  end;
  return BANKS;
end;

-- Lookup right behind the head, wherever it stands
function Follower(th : thread_state_t) : lookup_t;
var none : lookup_t;
begin
  if th.hitq_count > 1 then return th.hitq[1];
  elsif th.hitq_count = 1 & th.l2.valid then return th.l2;
  elsif th.hitq_count = 1 & th.l1.valid then return th.l1;
  elsif th.hitq_count = 1 & th.l0.valid then return th.l0;
  end;
  ClearLookup(none);
  return none;
end;

-- -----------------------------------------------------------------------------
-- Stale marking
-- -----------------------------------------------------------------------------

procedure MarkStale(var entry : lookup_t; written : place_t);
begin
  if written.valid & entry.valid then
    if entry.set = written.set then
      entry.main[written.bank] := 0;
    end;
    if entry.set + 1 = written.set then
      entry.probe[written.bank] := 0;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Scoreboard
-- -----------------------------------------------------------------------------

-- Hit responses and delivered lines of a thread are paired in order. Either
-- may run ahead, so the list holds whichever side is ahead.
procedure Pair(t : thread_t; id : id_t; is_line : boolean);
begin
  alias s : uoc.thread[t] do
    if s.score_count = 0 | s.score_lines = is_line then
      assert s.score_count < SCORE_DEPTH "scoreboard depth";
      s.score[s.score_count] := id;
      s.score_count := s.score_count + 1;
      s.score_lines := is_line;
    else
      assert s.score[0] = id "micro-ops differ from their hit response";
      for i : score_index_t do
        if i < SCORE_DEPTH-1 then s.score[i] := s.score[i+1]; end;
      end;
      s.score[SCORE_DEPTH-1] := 0;
      s.score_count := s.score_count - 1;
      if s.score_count = 0 then s.score_lines := false; end;
    end;
  end;
end;

procedure CheckRead(data : data_t; id : id_t; age : age_t);
begin
  assert data.id != 0 "read of a line that was never written";
  assert data.id = id "line read differs from the tag that hit";
  assert data.age <= age "lookup accepted after an invalidation hit the old page";
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

procedure Clock(lookup : array [thread_t] of lookup_choice_t;
                fill : fill_choice_t; inval : boolean; drain : boolean;
                victim : bank_t);
var
  old          : state_t;
  head         : lookup_t;
  next         : lookup_t;
  incoming     : lookup_t;
  busy         : array [bank_t] of boolean;
  write_win    : array [bank_t] of boolean;
  available    : array [bank_t] of boolean;
  used         : array [bank_t] of 0..4;
  first_claim  : array [thread_t] of array [bank_t] of boolean;
  claim        : array [thread_t] of array [bank_t] of boolean;
  win          : array [thread_t] of array [bank_t] of boolean;
  prefer_first : boolean;
  first_bank   : array [thread_t] of bank_none_t;
  probe_bank   : array [thread_t] of bank_none_t;
  chain        : array [thread_t] of boolean;
  cross_wanted : array [thread_t] of boolean;
  granted      : array [thread_t] of boolean;
  cross_same   : array [thread_t] of boolean;
  cross_split  : array [thread_t] of boolean;
  pop          : array [thread_t] of boolean;
  granted_uops : array [thread_t] of uops_t;
  conflict     : boolean;
  write_grant  : boolean;
  write_bank   : bank_t;
  write_block  : boolean;
  accept       : boolean;
  pending_next : boolean;
  issue_ok     : boolean;
  credits_next : 0..QUEUE_ENTRIES + SLOTS;
  stream_next  : 0..LEFTOVER_MAX + GRANT_MAX;
  total        : 0..LEFTOVER_MAX + GRANT_MAX;
  out          : 0..SLOTS;
  freed        : returned_t;
  closing      : boolean;
  still_waiting: boolean;
begin

  -- Invalidation accepted at this edge ages everything already present
  if inval then
    for t : thread_t do
      alias th : uoc.thread[t] do
        AgeLookup(th.l0);
        AgeLookup(th.l1);
        AgeLookup(th.l2);
        for i : hitq_index_t do AgeLookup(th.hitq[i]); end;
        if th.reserve.valid then th.reserve.age := Older(th.reserve.age); end;
      end;
    end;
    for b : bank_t do for s : set_t do
      if uoc.data[b][s].id != 0 then
        uoc.data[b][s].age := Older(uoc.data[b][s].age);
      end;
    end; end;
    AgeLine(uoc.builder.stage);
    AgeLine(uoc.builder.waiting);
  end;

  old := uoc;

  -- Banks of this cycle
  write_grant := false;
  write_bank := 0;
  for b : bank_t do
    busy[b] := old.written.valid & old.written.bank = b;
    for t : thread_t do
      if old.thread[t].reserve.valid & old.thread[t].reserve.bank = b then
        busy[b] := true;
      end;
    end;
    write_win[b] := old.builder.open_bank = b;
    if write_win[b] then
      write_grant := true;
      write_bank := b;
    end;
    available[b] := !busy[b] & !write_win[b];
    used[b] := 0;
  end;

  -- Hit select and claims
  for t : thread_t do
    alias th : old.thread[t] do
      first_bank[t] := BANKS;
      probe_bank[t] := BANKS;
      chain[t] := false;
      cross_wanted[t] := false;
      if th.hitq_count > 0 then
        head := th.hitq[0];
        first_bank[t] := LowestHit(head.main);
        probe_bank[t] := LowestHit(head.probe);
        next := Follower(th);
        chain[t] := next.valid;
        if chain[t] then chain[t] := next.follows; end;
        cross_wanted[t] := th.grant_ok & chain[t] & probe_bank[t] != BANKS
                           & first_bank[t] != BANKS;
        if cross_wanted[t] then
          cross_wanted[t] := Full(head.main[first_bank[t]]);
        end;
      end;
      for b : bank_t do
        first_claim[t][b] := th.hitq_count > 0 & th.grant_ok;
        if first_claim[t][b] then
          first_claim[t][b] := th.hitq[0].main[b] != 0;
        end;
      end;
    end;
  end;

  -- A second line gives way to the other thread's first line
  for t : thread_t do
    for b : bank_t do
      claim[t][b] := first_claim[t][b];
      if old.thread[t].hitq_count > 0 & old.thread[t].grant_ok & chain[t]
         & !first_claim[1-t][b] then
        if old.thread[t].hitq[0].probe[b] != 0 then
          claim[t][b] := true;
        end;
      end;
    end;
  end;

  -- Bank grant: reservation, write, then the threads by priority
  conflict := false;
  for b : bank_t do
    prefer_first := claim[0][b] & (!claim[1][b] | old.priority = 0);
    win[0][b] := available[b] & prefer_first;
    win[1][b] := available[b] & claim[1][b] & !prefer_first;
    if available[b] & claim[0][b] & claim[1][b] then
      conflict := true;
    end;
  end;

  -- Outcome per thread
  for t : thread_t do
    alias th : old.thread[t] do
      granted[t] := first_bank[t] != BANKS;
      if granted[t] then granted[t] := win[t][first_bank[t]]; end;
      cross_same[t] := granted[t] & cross_wanted[t] & first_bank[t] = probe_bank[t];
      cross_split[t] := false;
      if granted[t] & cross_wanted[t] & first_bank[t] != probe_bank[t] then
        cross_split[t] := win[t][probe_bank[t]]
                          & th.hitq[0].main[probe_bank[t]] = 0;
      end;
      pop[t] := th.hitq_count > 0 & (first_bank[t] = BANKS | granted[t]);
      granted_uops[t] := 0;
      if granted[t] then
        granted_uops[t] := Count(th.hitq[0].main[first_bank[t]]);
        if cross_same[t] | cross_split[t] then
          granted_uops[t] := granted_uops[t] + Count(th.hitq[0].probe[probe_bank[t]]);
        end;
      end;
      assert !(granted[t] & th.reserve.valid) "two first lines of a thread in one cycle";
    end;
  end;
  if conflict then
    uoc.priority := 1 - old.priority;
  end;

  -- Bank use: one access per bank, never a read right after a write
  for b : bank_t do
    if write_win[b] then used[b] := used[b] + 1; end;
  end;
  for t : thread_t do
    alias th : old.thread[t] do
      if th.reserve.valid then
        used[th.reserve.bank] := used[th.reserve.bank] + 1;
        assert !(old.written.valid & old.written.bank = th.reserve.bank)
               "bank read in the cycle after its write";
      end;
      if granted[t] then
        used[first_bank[t]] := used[first_bank[t]] + 1;
        assert !(old.written.valid & old.written.bank = first_bank[t])
               "bank read in the cycle after its write";
      end;
      if cross_split[t] then
        used[probe_bank[t]] := used[probe_bank[t]] + 1;
        assert !(old.written.valid & old.written.bank = probe_bank[t])
               "bank read in the cycle after its write";
      end;
    end;
  end;
  for b : bank_t do
    assert used[b] <= 1 "two accesses to one bank in one cycle";
  end;

  -- Invalidation stages: top at c, banks and south edge at c+1, builder at c+2.
  -- Writes are blocked at edges c+2 to c+4. A write at c+1 is cleared with
  -- the page's tags at c+2.
  write_block := old.inval_top | old.inval_bank | old.inval_fill;
  uoc.inval_top := inval;
  uoc.inval_bank := old.inval_top;
  uoc.inval_fill := old.inval_bank;
  if inval then
    uoc.invals_left := old.invals_left - 1;
  end;

  -- Per-thread pipeline
  for t : thread_t do
    alias o : old.thread[t]; n : uoc.thread[t] do

      -- Reads of the grant edge
      n.read[0] := 0;
      n.read[1] := 0;
      undefine n.reserve;
      n.reserve.valid := false;

      if o.reserve.valid then
        CheckRead(old.data[o.reserve.bank][o.reserve.set], o.reserve.id, o.reserve.age);
        n.read[0] := o.reserve.id;
      end;

      if pop[t] then
        head := o.hitq[0];
        if head.absorbed then
          Pair(t, head.saved, false);
        elsif granted[t] then
          alias x1 : head.main[first_bank[t]] do
            CheckRead(old.data[first_bank[t]][head.set], x1, head.age);
            Pair(t, x1, false);
            n.read[0] := x1;
          end;
        end;
      end;

      -- Crossing: the second line is read now or reserved for the next cycle
      next := Follower(o);
      if cross_same[t] | cross_split[t] then
        head := o.hitq[0];
        alias x2 : head.probe[probe_bank[t]] do
          if cross_split[t] then
            CheckRead(old.data[probe_bank[t]][head.set + 1], x2, next.age);
            n.read[1] := x2;
          else
            n.reserve.valid := true;
            n.reserve.bank := probe_bank[t];
            n.reserve.set := head.set + 1;
            n.reserve.id := x2;
            n.reserve.age := next.age;
          end;
        end;
      end;

      -- Hit queue: marking by the write of the last edge, then the pop
      for i : hitq_index_t do
        MarkStale(n.hitq[i], old.written);
      end;
      if pop[t] then
        for i : hitq_index_t do
          if i < HITQ_DEPTH-1 then
            n.hitq[i] := n.hitq[i+1];
          else
            ClearLookup(n.hitq[i]);
          end;
        end;
        n.hitq_count := o.hitq_count - 1;
      end;

      -- Reports of the L2a copy enter, checked against both recent writes
      if o.l2.valid then
        incoming := o.l2;
        MarkStale(incoming, old.recent);
        if incoming.absorbed then
          for b : bank_t do
            incoming.main[b] := 0;
            incoming.probe[b] := 0;
          end;
        end;
        assert n.hitq_count < HITQ_DEPTH "hit queue overflow";
        n.hitq[n.hitq_count] := incoming;
        n.hitq_count := n.hitq_count + 1;
      end;

      -- L2a reads the tags as they stand before this edge
      n.l2 := o.l1;
      if n.l2.valid then
        for b : bank_t do
          n.l2.main[b] := old.tag[b][n.l2.set];
          if n.l2.set < SETS-1 then
            n.l2.probe[b] := old.tag[b][n.l2.set + 1];
          else
            n.l2.probe[b] := 0;
          end;
        end;
      end;

      -- L1 takes the issuing lookup
      if o.issue then
        n.l1 := o.l0;
      else
        ClearLookup(n.l1);
      end;

      -- The absorbed lookup is marked in the stage that holds it
      if cross_same[t] | cross_split[t] then
        if o.hitq_count > 1 then
          n.hitq[0].absorbed := true;
          n.hitq[0].saved := o.hitq[0].probe[probe_bank[t]];
          for b : bank_t do
            n.hitq[0].main[b] := 0;
            n.hitq[0].probe[b] := 0;
          end;
        elsif o.l2.valid then
          n.hitq[0].absorbed := true;
          n.hitq[0].saved := o.hitq[0].probe[probe_bank[t]];
          for b : bank_t do
            n.hitq[0].main[b] := 0;
            n.hitq[0].probe[b] := 0;
          end;
        elsif o.l1.valid then
          n.l2.absorbed := true;
          n.l2.saved := o.hitq[0].probe[probe_bank[t]];
        elsif o.issue then
          n.l1.absorbed := true;
          n.l1.saved := o.hitq[0].probe[probe_bank[t]];
        else
          assert false "absorbed lookup not found";
        end;
      end;

      -- Issue from registered occupancy
      accept := lookup[t] != 0;
      pending_next := accept | o.l0.valid & !o.issue;
      issue_ok := pop[t] | o.hitq_count + (o.l2.valid ? 1 : 0) + (o.l1.valid ? 1 : 0)
                          + (o.issue ? 1 : 0) < HITQ_DEPTH;
      n.issue := pending_next & issue_ok;

      -- Lookup register
      if accept then
        ClearLookup(n.l0);
        n.l0.valid := true;
        n.l0.set := lookup[t] - 1;
        n.l0.age := inval ? 1 : 0;
        n.l0.follows := o.chain_allowed & o.last_set < SETS-1
                        & n.l0.set = o.last_set + 1;
        n.l0.absorbed := false;
        n.l0.saved := 0;
        for b : bank_t do
          n.l0.main[b] := 0;
          n.l0.probe[b] := 0;
        end;
        n.last_set := n.l0.set;
        n.lookups_left := o.lookups_left - 1;
      elsif !(o.l0.valid & !o.issue) then
        ClearLookup(n.l0);
      end;
      n.chain_allowed := (accept | o.chain_allowed) & !inval;

      -- L4 line registers, then the packer at L5
      n.line := o.read;
      total := o.leftover;
      for i : 0..1 do
        if o.line[i] != 0 then
          Pair(t, o.line[i], true);
          total := total + Count(o.line[i]);
        end;
      end;
      out := (total > SLOTS) ? SLOTS : total;
      assert total - out <= LEFTOVER_MAX "packer leftover overflow";
      n.leftover := total - out;

      -- Micro-op queue, credits registered at the pins
      freed := 0;
      if drain then
        freed := (o.queue_fill > SLOTS) ? SLOTS : o.queue_fill;
      end;
      assert o.queue_fill - freed + out <= QUEUE_ENTRIES "micro-op queue overflow";
      n.queue_fill := o.queue_fill - freed + out;
      n.returned := freed;

      -- Credit and packer flags for the next grant
      assert o.credits + o.returned >= granted_uops[t] "grant beyond credits";
      credits_next := o.credits + o.returned - granted_uops[t];
      assert credits_next <= QUEUE_ENTRIES "credits above the queue size";
      n.credits := credits_next;
      stream_next := o.stream + granted_uops[t];
      n.stream := (stream_next > SLOTS) ? stream_next - SLOTS : 0;
      n.grant_ok := credits_next >= GRANT_MAX & stream_next < 2 * SLOTS;
      n.ready := (!pending_next | issue_ok) & credits_next >= GRANT_MAX;

      -- A head that may be granted waits a bounded time
      if o.hitq_count > 0 & !pop[t] & o.grant_ok then
        assert o.head_wait < WAIT_LIMIT "hit never granted";
        n.head_wait := o.head_wait + 1;
      else
        n.head_wait := 0;
      end;
    end;
  end;

  -- Tag file: the tag write of the last edge, then the clear of this edge
  for b : bank_t do for s : set_t do
    if old.tag_write.valid & old.tag_write.bank = b & old.tag_write.set = s then
      uoc.tag[b][s] := old.inval_bank ? 0 : old.tag_write.id;
    elsif old.inval_bank then
      uoc.tag[b][s] := 0;
    end;
  end; end;

  -- Line write: macros at this edge, tag at the next
  undefine uoc.tag_write;
  uoc.tag_write.valid := false;
  undefine uoc.written;
  uoc.written.valid := false;
  if write_grant then
    assert old.builder.wr_req "bank open for a write while the request is low";
    alias w : old.builder.waiting do
      assert w.valid "write granted with no line waiting";
      uoc.data[write_bank][w.set].id := w.id;
      uoc.data[write_bank][w.set].age := w.age;
      uoc.tag_write.valid := true;
      uoc.tag_write.bank := write_bank;
      uoc.tag_write.set := w.set;
      uoc.tag_write.id := w.id;
      uoc.written.valid := true;
      uoc.written.bank := write_bank;
      uoc.written.set := w.set;
    end;
  end;
  if write_grant then
    uoc.recent := uoc.written;
  else
    uoc.recent := old.written;
  end;

  -- Line builder, drop at c+3 from the registered invalidation
  alias bd : uoc.builder; ob : old.builder do
    closing := ob.stage.valid & !old.inval_fill;
    still_waiting := ob.waiting.valid & !ob.granted & !old.inval_fill;
    if closing then
      bd.waiting := ob.stage;
    elsif !still_waiting then
      ClearLine(bd.waiting);
    end;
    bd.wr_req := still_waiting & !write_grant;
    bd.granted := write_grant;
    bd.fill_ready := !(closing | still_waiting) & fill = 0;

    -- The request must have been up for two cycles, and no write granted now
    bd.held := ob.wr_req & !write_grant;
    if ob.wr_req & ob.held & !write_block & !write_grant then
      bd.open_bank := victim;
      for t : thread_t do
        if cross_same[t] & first_bank[t] = victim then
          bd.open_bank := BANKS;
        end;
      end;
    else
      bd.open_bank := BANKS;
    end;

    ClearLine(bd.stage);
    if fill != 0 then
      bd.stage.valid := true;
      bd.stage.set := fill - 1;
      bd.stage.id := 2 * (BANKS * SETS + FRAMES - old.frames_left) + fill;
      bd.stage.age := inval ? 1 : 0;
      uoc.frames_left := old.frames_left - 1;
    end;
  end;

  -- A write that may be granted waits a bounded time
  if old.builder.wr_req & !write_grant & !write_block then
    assert old.write_wait < WAIT_LIMIT "line write never granted";
    uoc.write_wait := old.write_wait + 1;
  else
    uoc.write_wait := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

-- Lines loaded at reset, 0 none, 1 full, 2 head, for bank b and set s:
--   even start  full line in bank 0 set 0 and bank 1 set 1, a crossing over
--               two banks
--   odd start   full lines there as well, head lines in bank 0 set 1 and
--               bank 1 set 0, a crossing inside bank 0
-- Starts 0 and 1 are mixed runs, 2 and 3 deep runs.
function Preload(start : 0..3; b : bank_t; s : set_t) : 0..2;
begin
  if b = s then return 1;
  elsif start % 2 = 0 then return 0;
  else return 2;
  end;
end;

procedure Reset(start : 0..3);
var kind : 0..2;
begin
  undefine uoc;
  for t : thread_t do
    alias n : uoc.thread[t] do
      ClearLookup(n.l0);
      n.issue := false;
      n.chain_allowed := false;
      n.last_set := 0;
      ClearLookup(n.l1);
      ClearLookup(n.l2);
      for i : hitq_index_t do ClearLookup(n.hitq[i]); end;
      n.hitq_count := 0;
      n.reserve.valid := false;
      for i : 0..1 do
        n.read[i] := 0;
        n.line[i] := 0;
      end;
      n.leftover := 0;
      n.queue_fill := 0;
      n.returned := 0;
      n.credits := QUEUE_ENTRIES;
      n.stream := 0;
      n.grant_ok := true;
      n.ready := true;
      for i : score_index_t do n.score[i] := 0; end;
      n.score_count := 0;
      n.score_lines := false;
      if start >= 2 then
        n.lookups_left := (t = 0) ? DEEP_LOOKUPS : 0;
      else
        n.lookups_left := (t = 0) ? MIXED_LOOKUPS_0 : MIXED_LOOKUPS_1;
      end;
      n.head_wait := 0;
    end;
  end;

  for b : bank_t do for s : set_t do
    kind := Preload(start, b, s);
    uoc.data[b][s].id := 0;
    uoc.data[b][s].age := 0;
    uoc.tag[b][s] := 0;
    if kind != 0 then
      uoc.tag[b][s] := 2 * (b * SETS + s) + kind;
      uoc.data[b][s].id := uoc.tag[b][s];
    end;
  end; end;

  uoc.tag_write.valid := false;
  uoc.written.valid := false;
  uoc.recent.valid := false;
  uoc.priority := 0;
  uoc.inval_top := false;
  uoc.inval_bank := false;
  uoc.inval_fill := false;
  ClearLine(uoc.builder.stage);
  ClearLine(uoc.builder.waiting);
  uoc.builder.wr_req := false;
  uoc.builder.held := false;
  uoc.builder.granted := false;
  uoc.builder.fill_ready := true;
  uoc.builder.open_bank := BANKS;
  uoc.frames_left := (start >= 2) ? 0 : FRAMES;
  uoc.invals_left := (start >= 2) ? 0 : INVALS;
  uoc.write_wait := 0;
end;

ruleset start : 0..3 do
  startstate "reset"
  begin
    Reset(start);
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock edge per rule, with every input the neighbours may drive
-- -----------------------------------------------------------------------------

-- The victim is only a hint of the pseudo-LRU, so any bank may be chosen. It
-- is left at 0 while no write is requested, to keep equal states together.
ruleset lookup0 : lookup_choice_t; lookup1 : lookup_choice_t;
        fill : fill_choice_t; inval : boolean; drain : boolean;
        victim : bank_t do
  rule "clock"
    (lookup0 = 0 | uoc.thread[0].ready & uoc.thread[0].lookups_left > 0)
    & (lookup1 = 0 | uoc.thread[1].ready & uoc.thread[1].lookups_left > 0)
    & (fill = 0 | uoc.builder.fill_ready & uoc.frames_left > 0)
    & (!inval | uoc.invals_left > 0)
    & (!drain | uoc.thread[0].queue_fill != 0 | uoc.thread[1].queue_fill != 0)
    & (victim = 0 | uoc.builder.wr_req)
  ==>
  var lookup : array [thread_t] of lookup_choice_t;
  begin
    lookup[0] := lookup0;
    lookup[1] := lookup1;
    Clock(lookup, fill, inval, drain, victim);
  end;
end;

-- Once every input is spent and the pipeline is empty, the books must balance.
-- The model then starts again from reset, so that the end is not a deadlock.
rule "drained"
  uoc.frames_left = 0 & uoc.invals_left = 0
  & !uoc.inval_top & !uoc.inval_bank & !uoc.inval_fill
  & !uoc.builder.stage.valid & !uoc.builder.waiting.valid & !uoc.tag_write.valid
  & forall t : thread_t do
      uoc.thread[t].lookups_left = 0 & !uoc.thread[t].l0.valid
      & !uoc.thread[t].l1.valid & !uoc.thread[t].l2.valid
      & uoc.thread[t].hitq_count = 0 & !uoc.thread[t].reserve.valid
      & uoc.thread[t].read[0] = 0 & uoc.thread[t].read[1] = 0
      & uoc.thread[t].line[0] = 0 & uoc.thread[t].line[1] = 0
      & uoc.thread[t].leftover = 0 & uoc.thread[t].queue_fill = 0
      & uoc.thread[t].returned = 0
    end
==>
begin
  for t : thread_t do
    assert uoc.thread[t].score_count = 0 "hit response without its micro-ops, or the reverse";
    assert uoc.thread[t].credits = QUEUE_ENTRIES "credits lost";
  end;
  Reset(0);
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "tag and data of a valid entry agree"
  forall b : bank_t do forall s : set_t do
    (uoc.tag[b][s] != 0
     & !(uoc.tag_write.valid & uoc.tag_write.bank = b & uoc.tag_write.set = s))
    -> uoc.data[b][s].id = uoc.tag[b][s]
  end end;

-- A valid line is older than no invalidation that has already cleared
invariant "no line of an invalidated page stays valid"
  forall b : bank_t do forall s : set_t do
    uoc.tag[b][s] != 0
    -> uoc.data[b][s].age <= (uoc.inval_top ? 1 : 0) + (uoc.inval_bank ? 1 : 0)
  end end;

invariant "credits, queue and micro-ops in flight add up to the queue size"
  forall t : thread_t do
    uoc.thread[t].credits + uoc.thread[t].returned + uoc.thread[t].queue_fill
    + uoc.thread[t].leftover
    + Count(uoc.thread[t].read[0]) + Count(uoc.thread[t].read[1])
    + Count(uoc.thread[t].line[0]) + Count(uoc.thread[t].line[1])
    + (uoc.thread[t].reserve.valid ? Count(uoc.thread[t].reserve.id) : 0)
    = QUEUE_ENTRIES
  end;
