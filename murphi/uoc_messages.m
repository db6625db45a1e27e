-- =============================================================================
-- uoc_messages.m : messages between the micro-op cache and its neighbours
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Size
-- -----------------------------------------------------------------------------

const
  THREADS       : 2;
  WAYS          : 2;
  HITQ_DEPTH    : 2;
  BANK_DEPTH    : 3;
  QUEUE_ENTRIES : 8;
  LINE_MAX      : 8;
  BEAT_COUNT    : 4;

  LOOKUPS_0     : 2;
  LOOKUPS_1     : 0;
  INVALS        : 1;
  AGE_MAX       : INVALS;

  -- Line ids: 1 the line loaded at reset, 2 + 2t + k the line of a frame of
  -- thread t with k+1 beats
  ID_MAX        : 2 + 2 * THREADS;

type
  thread_t      : 0..THREADS-1;
  way_t         : 0..WAYS-1;
  age_t         : 0..AGE_MAX;
  id_t          : 0..ID_MAX;
  credit_t      : 0..QUEUE_ENTRIES;
  frame_count_t : 0..LINE_MAX + BEAT_COUNT;
  hitq_count_t  : 0..HITQ_DEPTH;
  bank_count_t  : 0..BANK_DEPTH;

  -- Beats the decoders send: four micro-ops, or a count of 0 or 5 that the
  -- builder must reject
  beat_kind_t   : enum { GOOD, BAD_COUNT };

  entry_state_t : enum { COMPARING, HIT, MISS };

  entry_t : record
    state  : entry_state_t;
    serial : boolean;
    way    : way_t;
    id     : id_t;
    age    : age_t;
    stale  : array [way_t] of boolean;
  end;

  bank_op_t : enum { COMPARE_TAGS, READ_LINE, WRITE_LINE, CLEAR_PAGE };

  bank_message_t : record
    op     : bank_op_t;
    thread : thread_t;
    way    : way_t;
    id     : id_t;
    age    : age_t;
  end;

  response_t : record
    valid  : boolean;
    serial : boolean;
    hit    : boolean;
    id     : id_t;
  end;

  beat_t : record
    valid   : boolean;
    thread  : thread_t;
    first   : boolean;
    last    : boolean;
    kind    : beat_kind_t;
    bad_end : boolean;
    serial  : boolean;
  end;

  -- Decoder side of a frame, and the builder's view of it
  source_t : record
    inside : boolean;
    beats  : 0..3;
    good   : boolean;
    sent   : boolean;
    serial : boolean;
  end;

  frame_t : record
    open   : boolean;
    count  : frame_count_t;
    age    : age_t;
    serial : boolean;
  end;

  line_t : record
    valid  : boolean;
    thread : thread_t;
    id     : id_t;
    age    : age_t;
  end;

  data_t : record
    id  : id_t;
    age : age_t;
  end;

  thread_state_t : record
    -- fetch
    lookups_left : 0..LOOKUPS_0;
    lookup       : boolean;
    want_serial  : boolean;
    outstanding  : 0..LOOKUPS_0;
    response     : response_t;
    -- top
    hitq         : array [0..HITQ_DEPTH-1] of entry_t;
    hitq_count   : hitq_count_t;
    take_serial  : boolean;
    credits      : credit_t;
    -- micro-op queue
    uops         : id_t;
    queue_fill   : credit_t;
    credit       : credit_t;
    expect       : array [0..LOOKUPS_0-1] of id_t;
    expect_count : 0..LOOKUPS_0;
    -- decoder and builder
    source       : source_t;
    frame        : frame_t;
    expect_line  : id_t;
  end;

var
  thread     : array [thread_t] of thread_state_t;
  bank_queue : array [0..BANK_DEPTH-1] of bank_message_t;
  bank_count : bank_count_t;
  tag        : array [way_t] of id_t;
  data       : array [way_t] of data_t;
  beat       : beat_t;
  waiting    : line_t;
  wr_req     : boolean;
  wr_grant   : boolean;
  drop       : boolean;
  inval      : boolean;
  invals_left: 0..INVALS;

-- -----------------------------------------------------------------------------
-- Lines and channels
-- -----------------------------------------------------------------------------

function Count(id : id_t) : credit_t;
begin
  if id = 1 then return BEAT_COUNT;
  else return BEAT_COUNT * (1 + (id - 2) % 2);
  end;
end;

function Older(age : age_t) : age_t;
begin
  if age < AGE_MAX then return age + 1; else return AGE_MAX; end;
end;

procedure Unexpected(expected : boolean);
begin
  assert expected "message not expected in this state";
end;

procedure PushBank(message : bank_message_t);
begin
  assert bank_count < BANK_DEPTH "bank channel depth";
  bank_queue[bank_count] := message;
  bank_count := bank_count + 1;
end;

procedure PopBank();
begin
  for i : 0..BANK_DEPTH-2 do
    bank_queue[i] := bank_queue[i+1];
  end;
  undefine bank_queue[BANK_DEPTH-1];
  bank_count := bank_count - 1;
end;

function InFlight(t : thread_t) : 0..4 * QUEUE_ENTRIES;
var total : 0..4 * QUEUE_ENTRIES;
begin
  total := thread[t].queue_fill + thread[t].credit;
  if thread[t].uops != 0 then total := total + Count(thread[t].uops); end;
  for i : 0..BANK_DEPTH-1 do
    if i < bank_count then
      if bank_queue[i].op = READ_LINE & bank_queue[i].thread = t then
        total := total + Count(bank_queue[i].id);
      end;
    end;
  end;
  return total;
end;

-- -----------------------------------------------------------------------------
-- Fetch and the top's lookup side
-- -----------------------------------------------------------------------------

ruleset t : thread_t do

  rule "fetch offers a lookup"
    thread[t].lookups_left > 0 & !thread[t].lookup
  ==>
  begin
    thread[t].lookup := true;
    thread[t].lookups_left := thread[t].lookups_left - 1;
  end;

  -- Accepted lookups are compared behind every write and clear sent before
  rule "top accepts a lookup"
    thread[t].lookup & thread[t].hitq_count < HITQ_DEPTH
    & bank_count < BANK_DEPTH & thread[t].credits >= LINE_MAX
  ==>
  var message : bank_message_t;
  begin
    thread[t].lookup := false;
    thread[t].outstanding := thread[t].outstanding + 1;
    alias e : thread[t].hitq[thread[t].hitq_count] do
      undefine e;
      e.state := COMPARING;
      e.serial := thread[t].take_serial;
      e.age := 0;
      for w : way_t do e.stale[w] := false; end;
    end;
    thread[t].take_serial := !thread[t].take_serial;
    thread[t].hitq_count := thread[t].hitq_count + 1;
    undefine message;
    message.op := COMPARE_TAGS;
    message.thread := t;
    PushBank(message);
  end;

  -- A hit is read only while the credits cover its line
  rule "top answers the head lookup"
    thread[t].hitq_count > 0 & thread[t].hitq[0].state != COMPARING
    & !thread[t].response.valid
    & (thread[t].hitq[0].state = MISS
       | thread[t].credits >= Count(thread[t].hitq[0].id) & bank_count < BANK_DEPTH)
  ==>
  var message : bank_message_t;
  begin
    alias e : thread[t].hitq[0]; r : thread[t].response do
      r.valid := true;
      r.serial := e.serial;
      r.hit := e.state = HIT;
      r.id := 0;
      if e.state = HIT then
        r.id := e.id;
        thread[t].credits := thread[t].credits - Count(e.id);
        undefine message;
        message.op := READ_LINE;
        message.thread := t;
        message.way := e.way;
        message.id := e.id;
        message.age := e.age;
        PushBank(message);
        assert thread[t].expect_count < LOOKUPS_0 "scoreboard depth";
        thread[t].expect[thread[t].expect_count] := e.id;
        thread[t].expect_count := thread[t].expect_count + 1;
      end;
    end;
    for i : 0..HITQ_DEPTH-2 do
      thread[t].hitq[i] := thread[t].hitq[i+1];
    end;
    undefine thread[t].hitq[HITQ_DEPTH-1];
    thread[t].hitq_count := thread[t].hitq_count - 1;
  end;

  rule "fetch takes a response"
    thread[t].response.valid
  ==>
  begin
    Unexpected(thread[t].outstanding > 0);
    assert thread[t].response.serial = thread[t].want_serial "response out of order";
    thread[t].want_serial := !thread[t].want_serial;
    thread[t].outstanding := thread[t].outstanding - 1;
    undefine thread[t].response;
    thread[t].response.valid := false;
  end;

-- -----------------------------------------------------------------------------
-- Micro-op queue and credits
-- -----------------------------------------------------------------------------

  rule "queue takes micro-ops"
    thread[t].uops != 0
  ==>
  begin
    Unexpected(thread[t].expect_count > 0);
    assert thread[t].expect[0] = thread[t].uops "micro-ops out of response order";
    assert thread[t].queue_fill + Count(thread[t].uops) <= QUEUE_ENTRIES
           "micro-op queue overflow";
    thread[t].queue_fill := thread[t].queue_fill + Count(thread[t].uops);
    for i : 0..LOOKUPS_0-2 do
      thread[t].expect[i] := thread[t].expect[i+1];
    end;
    thread[t].expect[LOOKUPS_0-1] := 0;
    thread[t].expect_count := thread[t].expect_count - 1;
    thread[t].uops := 0;
  end;

  rule "queue frees its entries"
    thread[t].queue_fill > 0
  ==>
  begin
    thread[t].credit := thread[t].credit + thread[t].queue_fill;
    thread[t].queue_fill := 0;
  end;

  rule "top takes credits"
    thread[t].credit > 0
  ==>
  begin
    assert thread[t].credits + thread[t].credit <= QUEUE_ENTRIES
           "credits returned beyond the queue size";
    thread[t].credits := thread[t].credits + thread[t].credit;
    thread[t].credit := 0;
  end;

-- -----------------------------------------------------------------------------
-- Decoders
-- -----------------------------------------------------------------------------

  -- One frame per thread. A frame of three beats holds twelve micro-ops and
  -- must be dropped, as must one with a bad beat or a bad end offset. Only
  -- thread 0 sends bad frames.
  ruleset kind : beat_kind_t; last : boolean; bad_end : boolean do
    rule "decoder sends a beat"
      !beat.valid & !thread[t].source.sent
      & (last | !bad_end)
      & (t = 0 | kind = GOOD & !bad_end & (last | thread[t].source.beats = 0))
      & (thread[t].source.inside | thread[t].source.beats = 0)
      & thread[t].source.beats < 3
    ==>
    begin
      alias s : thread[t].source do
        beat.valid := true;
        beat.thread := t;
        beat.first := !s.inside;
        beat.last := last;
        beat.kind := kind;
        beat.bad_end := bad_end;
        if !s.inside then
          s.good := true;
          s.serial := !s.serial;
        end;
        beat.serial := s.serial;
        s.inside := !last;
        s.beats := s.beats + 1;
        if kind = BAD_COUNT | bad_end | s.beats = 3 then
          s.good := false;
        end;
        if last then
          s.sent := true;
          if s.good then
            thread[t].expect_line := 2 + 2 * t + s.beats - 1;
          end;
        end;
      end;
    end;
  end;

  -- A new first beat abandons the frame that is open
  rule "decoder abandons its frame"
    t = 0 & !beat.valid & thread[t].source.inside & !thread[t].source.sent
  ==>
  begin
    thread[t].source.inside := false;
    thread[t].source.beats := 0;
  end;

end;

-- -----------------------------------------------------------------------------
-- Line builder
-- -----------------------------------------------------------------------------

-- A beat is taken only while no line waits, as fill_ready is low then
rule "builder takes a beat"
  beat.valid & !waiting.valid
==>
begin
  alias f : thread[beat.thread].frame do
    if beat.first then
      f.open := true;
      f.count := 0;
      f.age := 0;
      f.serial := beat.serial;
    end;
    if f.open then
      if beat.kind = BAD_COUNT | beat.last & beat.bad_end
         | f.count + BEAT_COUNT > LINE_MAX then
        undefine f;
        f.open := false;
      else
        f.count := f.count + BEAT_COUNT;
        if beat.last then
          waiting.valid := true;
          waiting.thread := beat.thread;
          waiting.id := 2 + 2 * beat.thread + f.count / BEAT_COUNT - 1;
          waiting.age := f.age;
          assert waiting.id = thread[beat.thread].expect_line
                 "line built from a frame the decoder did not close";
          wr_req := true;
          undefine f;
          f.open := false;
        end;
      end;
    end;
  end;
  undefine beat;
  beat.valid := false;
end;

rule "builder takes a write grant"
  wr_grant
==>
begin
  Unexpected(waiting.valid & !wr_req);
  thread[waiting.thread].expect_line := 0;
  undefine waiting;
  waiting.valid := false;
  wr_grant := false;
end;

-- An invalidation drops the open frames and the waiting line of its page. A
-- grant sent before the invalidation reaches the builder first.
rule "builder takes a drop"
  drop & !wr_grant
==>
begin
  for t : thread_t do
    if thread[t].frame.open then
      if thread[t].frame.serial = thread[t].source.serial then
        thread[t].source.good := false;
        thread[t].expect_line := 0;
      end;
    end;
    undefine thread[t].frame;
    thread[t].frame.open := false;
  end;
  if waiting.valid then
    thread[waiting.thread].expect_line := 0;
    undefine waiting;
    waiting.valid := false;
    wr_req := false;
  end;
  drop := false;
end;

-- -----------------------------------------------------------------------------
-- Top: line write and invalidation
-- -----------------------------------------------------------------------------

-- No write is granted while a drop is on its way to the builder, so the
-- builder never sees a grant for a line it has dropped.
ruleset victim : way_t do
  rule "top grants a line write"
    wr_req & !drop & !wr_grant & bank_count < BANK_DEPTH
  ==>
  var message : bank_message_t;
  begin
    undefine message;
    message.op := WRITE_LINE;
    message.way := victim;
    message.id := waiting.id;
    message.age := waiting.age;
    PushBank(message);
    for t : thread_t do
      for i : 0..HITQ_DEPTH-1 do
        if i < thread[t].hitq_count then
          alias e : thread[t].hitq[i] do
            e.stale[victim] := true;
            if e.state = HIT & e.way = victim then
              e.state := MISS;
              undefine e.way;
              e.id := 0;
            end;
          end;
        end;
      end;
    end;
    wr_req := false;
    wr_grant := true;
  end;
end;

-- The instruction cache raises an invalidation only once the decoders hold
-- no older beat of the page, so never inside a frame.
rule "instruction cache offers an invalidation"
  invals_left > 0 & !inval & !beat.valid
  & forall t : thread_t do !thread[t].source.inside end
==>
begin
  inval := true;
  invals_left := invals_left - 1;
end;

rule "top accepts an invalidation"
  inval & !drop & bank_count < BANK_DEPTH
==>
var message : bank_message_t;
begin
  inval := false;
  undefine message;
  message.op := CLEAR_PAGE;
  PushBank(message);
  drop := true;

  -- Everything present now is older than any later lookup or frame
  for w : way_t do
    if data[w].id != 0 then data[w].age := Older(data[w].age); end;
  end;
  for i : 0..BANK_DEPTH-1 do
    if i < bank_count then
      if bank_queue[i].op = WRITE_LINE | bank_queue[i].op = READ_LINE then
        bank_queue[i].age := Older(bank_queue[i].age);
      end;
    end;
  end;
  if waiting.valid then waiting.age := Older(waiting.age); end;
  for t : thread_t do
    if thread[t].frame.open then
      thread[t].frame.age := Older(thread[t].frame.age);
    end;
    for i : 0..HITQ_DEPTH-1 do
      if i < thread[t].hitq_count then
        thread[t].hitq[i].age := Older(thread[t].hitq[i].age);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Bank: compare, read, write and clear in the order the top sent them
-- -----------------------------------------------------------------------------

rule "bank takes a message"
  bank_count > 0
  & (bank_queue[0].op != READ_LINE | thread[bank_queue[0].thread].uops = 0)
==>
var found : boolean;
begin
  alias m : bank_queue[0] do
    switch m.op
      case COMPARE_TAGS:
        found := false;
        for i : 0..HITQ_DEPTH-1 do
          if !found & i < thread[m.thread].hitq_count then
            alias e : thread[m.thread].hitq[i] do
              if e.state = COMPARING then
                found := true;
                e.state := MISS;
                e.id := 0;
                for w : way_t do
                  if e.state = MISS & tag[w] != 0 & !e.stale[w] then
                    e.state := HIT;
                    e.way := w;
                    e.id := tag[w];
                  end;
                end;
                for w : way_t do e.stale[w] := false; end;
              end;
            end;
          end;
        end;
        Unexpected(found);

      case READ_LINE:
        assert data[m.way].id != 0 "read of a line that was never written";
        assert data[m.way].id = m.id "line read differs from the tag that hit";
        assert data[m.way].age <= m.age
               "lookup accepted after an invalidation hit the old page";
        thread[m.thread].uops := m.id;

      case WRITE_LINE:
        data[m.way].id := m.id;
        data[m.way].age := m.age;
        tag[m.way] := m.id;

      case CLEAR_PAGE:
        for w : way_t do
          tag[w] := 0;
        end;
    end;
  end;
  PopBank();
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

procedure Reset();
begin
  undefine thread;
  for t : thread_t do
    alias n : thread[t] do
      n.lookups_left := (t = 0) ? LOOKUPS_0 : LOOKUPS_1;
      n.lookup := false;
      n.want_serial := false;
      n.outstanding := 0;
      n.response.valid := false;
      n.hitq_count := 0;
      n.take_serial := false;
      n.credits := QUEUE_ENTRIES;
      n.uops := 0;
      n.queue_fill := 0;
      n.credit := 0;
      for i : 0..LOOKUPS_0-1 do n.expect[i] := 0; end;
      n.expect_count := 0;
      n.source.inside := false;
      n.source.beats := 0;
      n.source.good := false;
      n.source.sent := false;
      n.source.serial := false;
      n.frame.open := false;
      n.expect_line := 0;
    end;
  end;
  undefine bank_queue;
  bank_count := 0;
  tag[0] := 1;
  data[0].id := 1;
  data[0].age := 0;
  tag[1] := 0;
  data[1].id := 0;
  data[1].age := 0;
  undefine beat;
  beat.valid := false;
  undefine waiting;
  waiting.valid := false;
  wr_req := false;
  wr_grant := false;
  drop := false;
  inval := false;
  invals_left := INVALS;
end;

startstate "reset"
begin
  Reset();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- Once every message is delivered the books must balance, and the model starts
-- again from reset, so that the end is not a deadlock.
rule "all delivered"
  invals_left = 0 & !inval & !drop & !beat.valid & !waiting.valid
  & !wr_req & !wr_grant & bank_count = 0
  & forall t : thread_t do
      thread[t].lookups_left = 0 & !thread[t].lookup
      & thread[t].hitq_count = 0 & !thread[t].response.valid
      & thread[t].uops = 0 & thread[t].queue_fill = 0 & thread[t].credit = 0
      & thread[t].source.sent
    end
==>
begin
  for t : thread_t do
    assert thread[t].outstanding = 0 "lookup without a response";
    assert thread[t].expect_count = 0 "hit response without its micro-ops";
    assert thread[t].credits = QUEUE_ENTRIES "credits lost";
    assert thread[t].expect_line = 0 "good frame never written";
  end;
  Reset();
end;

invariant "credits, queue and micro-ops in flight add up to the queue size"
  forall t : thread_t do
    thread[t].credits + InFlight(t) = QUEUE_ENTRIES
  end;

-- A valid line is older than no invalidation that has reached the tags
invariant "no line of an invalidated page stays valid"
  forall w : way_t do
    tag[w] != 0
    -> data[w].age <= (exists i : 0..BANK_DEPTH-1 do
                         i < bank_count & bank_queue[i].op = CLEAR_PAGE end ? 1 : 0)
  end;
