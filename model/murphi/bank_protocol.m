-- Miss, fill, retry and invalidation protocol of one bank, message by message.
--
-- Covered. One cache kind of one bank at the smallest size at which
-- requests collide: two lines in one set, two MSHRs of two waiters, three
-- walker lookups, an AXI port that returns reads in any order and with
-- SLVERR or DECERR, and invalidations at any time. Each lookup, fill step
-- and invalidation step is one atomic rule. A message that its receiver
-- does not expect is an error. The regular run uses two ways and repeats
-- with one way, which brings evictions in.
--
-- Left out. Stage timing, the response FIFO and back-pressure (each lookup
-- has its own response channel here, bank_pipeline.m has the rest), the
-- second cache kind, LRU with more than one candidate, the walker's drain
-- before the acknowledgement, and more than two invalidations.
--
-- Decisions.
-- * A read samples memory when its MSHR is allocated. That is the oldest
--   data the fabric can return, and no control decision depends on data.
-- * Data carries the number of invalidations applied before it was read
--   (its epoch). A lookup carries the count applied when the bank took it
--   and the count acknowledged when the walker sent it, and data older than
--   either is an error.
-- * No lookup is taken while a fill has arrived and is not yet answered
--   (lk_ready low). Error and stale fills hold lk_ready too, so that their
--   answers never compete with stage D for the response FIFO.
-- * Fill data stays in its MSHR until the fill is answered, because the
--   fill bus cannot be stalled and several fills can arrive before the
--   first one is written.
-- * The stale test is made when the fill is installed, not when it arrives.
-- * A free MSHR is taken lowest index first. Waiters are answered in any
--   order.
-- * Deadlock is checked by the liveness property (from every state a
--   state with every lookup answered and every MSHR free can be reached),
--   with rumur's own deadlock check switched off.

const
  LOOKUPS: 3;
  LINES: 2;
  WAYS: 2;
  MSHRS: 2;
  WAITERS: 2;
  INVALIDATIONS: 2;

type
  LookupId: 0 .. LOOKUPS - 1;
  LineId: 0 .. LINES - 1;
  WayId: 0 .. WAYS - 1;
  MshrId: 0 .. MSHRS - 1;
  Epoch: 0 .. INVALIDATIONS;
  Count: 0 .. LOOKUPS + MSHRS + 2;

  Data: record
    line: LineId;
    epoch: Epoch;                 -- invalidations applied before the read
    bad: boolean;                 -- taken from an error fill
  end;

  Way: record
    valid: boolean;
    data: Data;
  end;

  MshrState: enum { Free, Waiting, Filled, Answering };

  Mshr: record
    state: MshrState;
    stale: boolean;
    line: LineId;
    epoch: Epoch;
    failed: boolean;              -- AXI SLVERR or DECERR
    waiter: array [LookupId] of boolean;
  end;

  Read: record                    -- one AXI read per ARID
    busy: boolean;
    line: LineId;
    epoch: Epoch;
  end;

  LookupState: enum { Idle, Outstanding };

  Lookup: record
    state: LookupState;
    line: LineId;
    acknowledged: Epoch;          -- invalidations acknowledged when sent
    accepted: Epoch;              -- invalidations applied when taken
  end;

  LookupMessage: record
    valid: boolean;
    line: LineId;
  end;

  ResponseKind: enum { LineData, Retry, BusError };

  ResponseMessage: record
    valid: boolean;
    kind: ResponseKind;
    data: Data;
  end;

  InvalidationState: enum { Quiet, Sent, Applied };

var
  lookup: array [LookupId] of Lookup;
  lookup_channel: array [LookupId] of LookupMessage;
  response_channel: array [LookupId] of ResponseMessage;
  way: array [WayId] of Way;
  recent: WayId;                  -- LRU, way used last
  mshr: array [MshrId] of Mshr;
  axi: array [MshrId] of Read;
  applied: Epoch;
  acknowledged: Epoch;
  invalidation: InvalidationState;

-- HELPERS

function Live(m: MshrId; l: LineId): boolean;
begin
  return mshr[m].state != Free & !mshr[m].stale & mshr[m].line = l;
end;

function WaiterCount(m: MshrId): Count;
var
  count: Count;
begin
  count := 0;
  for i: LookupId do
    if mshr[m].waiter[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

function Holders(i: LookupId): Count;
var
  count: Count;
begin
  count := 0;
  if lookup_channel[i].valid then
    count := count + 1;
  end;
  if response_channel[i].valid then
    count := count + 1;
  end;
  for m: MshrId do
    if mshr[m].waiter[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

function CanTake(l: LineId): boolean;
begin
  return (exists m: MshrId do Live(m, l) & WaiterCount(m) < WAITERS end)
       | (!(exists m: MshrId do Live(m, l) end)
          & (exists m: MshrId do mshr[m].state = Free end));
end;

function FillInProgress(): boolean;
begin
  return exists m: MshrId do
    mshr[m].state = Filled | mshr[m].state = Answering
  end;
end;

procedure Respond(i: LookupId; kind: ResponseKind);
begin
  if response_channel[i].valid then
    error "second response to one lookup";
  end;
  response_channel[i].valid := true;
  response_channel[i].kind := kind;
  undefine response_channel[i].data;
end;

procedure RespondData(i: LookupId; data: Data);
begin
  Respond(i, LineData);
  response_channel[i].data := data;
end;

procedure FreeMshr(m: MshrId);
begin
  mshr[m].state := Free;
  mshr[m].stale := false;
  undefine mshr[m].line;
  undefine mshr[m].epoch;
  undefine mshr[m].failed;
  for i: LookupId do
    mshr[m].waiter[i] := false;
  end;
end;

-- RESET

startstate "reset"
begin
  for i: LookupId do
    lookup[i].state := Idle;
    undefine lookup[i].line;
    undefine lookup[i].acknowledged;
    undefine lookup[i].accepted;
    lookup_channel[i].valid := false;
    undefine lookup_channel[i].line;
    response_channel[i].valid := false;
    undefine response_channel[i].kind;
    undefine response_channel[i].data;
  end;
  for w: WayId do
    way[w].valid := false;
    undefine way[w].data;
  end;
  recent := 0;
  for m: MshrId do
    FreeMshr(m);
    axi[m].busy := false;
    undefine axi[m].line;
    undefine axi[m].epoch;
  end;
  applied := 0;
  acknowledged := 0;
  invalidation := Quiet;
end;

-- WALKER

ruleset i: LookupId; l: LineId do
  rule "walker sends a lookup"
    lookup[i].state = Idle
  ==>
  begin
    lookup[i].state := Outstanding;
    lookup[i].line := l;
    lookup[i].acknowledged := acknowledged;
    undefine lookup[i].accepted;
    lookup_channel[i].valid := true;
    lookup_channel[i].line := l;
  end;
end;

ruleset i: LookupId do
  rule "walker takes a response"
    response_channel[i].valid
  ==>
  var
    response: ResponseMessage;
  begin
    response := response_channel[i];
    response_channel[i].valid := false;
    undefine response_channel[i].kind;
    undefine response_channel[i].data;

    if lookup[i].state != Outstanding then
      error "response for a lookup that is not outstanding";
    end;

    switch response.kind
    case LineData:
      assert response.data.line = lookup[i].line "lookup got another line's data";
      assert !response.data.bad "lookup got data of an error fill";
      assert response.data.epoch >= lookup[i].accepted
        "lookup taken after an invalidation got older data";
      assert response.data.epoch >= lookup[i].acknowledged
        "lookup sent after an invalidation's acknowledgement got older data";
      lookup[i].state := Idle;
      undefine lookup[i].line;
      undefine lookup[i].acknowledged;
      undefine lookup[i].accepted;
    case BusError:
      lookup[i].state := Idle;
      undefine lookup[i].line;
      undefine lookup[i].acknowledged;
      undefine lookup[i].accepted;
    case Retry:
      lookup[i].acknowledged := acknowledged;
      undefine lookup[i].accepted;
      lookup_channel[i].valid := true;
      lookup_channel[i].line := lookup[i].line;
    end;
  end;
end;

-- BANK LOOKUP

ruleset i: LookupId do
  rule "bank takes a lookup"
    lookup_channel[i].valid & !FillInProgress()
  ==>
  var
    l: LineId;
    hit: boolean;
    hit_way: WayId;
    found: boolean;
    match: MshrId;
    allocated: boolean;
  begin
    l := lookup_channel[i].line;
    lookup_channel[i].valid := false;
    undefine lookup_channel[i].line;
    lookup[i].accepted := applied;

    -- tag compare
    hit := false;
    for w: WayId do
      if way[w].valid & way[w].data.line = l then
        hit := true;
        hit_way := w;
      end;
    end;

    if hit then
      recent := hit_way;
      RespondData(i, way[hit_way].data);
    else
      -- MSHR match
      found := false;
      for m: MshrId do
        if Live(m, l) then
          found := true;
          match := m;
        end;
      end;

      if found then
        if WaiterCount(match) < WAITERS then
          mshr[match].waiter[i] := true;
        else
          cover "retry, the line's MSHR has no free waiter entry" true;
          assert !CanTake(l) "retry while an MSHR could take the lookup";
          Respond(i, Retry);
        end;
      else
        allocated := false;
        for m: MshrId do
          if !allocated & mshr[m].state = Free then
            allocated := true;
            if exists n: MshrId do mshr[n].state != Free & mshr[n].line = l end then
              cover "allocate while a stale MSHR holds the line" true;
            end;
            mshr[m].state := Waiting;
            mshr[m].stale := false;
            mshr[m].line := l;
            mshr[m].epoch := applied;
            mshr[m].waiter[i] := true;

            -- miss request
            if axi[m].busy then
              error "ARID reused while its read is in flight";
            end;
            axi[m].busy := true;
            axi[m].line := l;
            axi[m].epoch := applied;
          end;
        end;
        if !allocated then
          cover "retry, no MSHR free" true;
          assert !CanTake(l) "retry while an MSHR could take the lookup";
          Respond(i, Retry);
        end;
      end;
    end;
  end;
end;

-- AXI READ RETURN

ruleset m: MshrId; bus_error: boolean do
  rule "AXI returns a read"
    axi[m].busy
  ==>
  begin
    if exists n: MshrId do n != m & axi[n].busy end then
      cover "read returns while another is in flight" true;
    end;

    if mshr[m].state != Waiting then
      error "fill for an MSHR that is not waiting for one";
    end;
    assert mshr[m].line = axi[m].line "fill ID names an MSHR of another line";
    assert mshr[m].epoch = axi[m].epoch "fill ID names a later allocation";

    mshr[m].state := Filled;
    mshr[m].failed := bus_error;
    axi[m].busy := false;
    undefine axi[m].line;
    undefine axi[m].epoch;
  end;
end;

-- FILL

ruleset m: MshrId do
  rule "fill is installed"
    mshr[m].state = Filled
    & !(exists n: MshrId do mshr[n].state = Answering end)
  ==>
  var
    victim: WayId;
    chosen: boolean;
  begin
    if !mshr[m].stale & !mshr[m].failed then
      chosen := false;
      for w: WayId do
        if !chosen & !way[w].valid then
          chosen := true;
          victim := w;
        end;
      end;
      if !chosen then
        for w: WayId do
          if !chosen & (w != recent | WAYS = 1) then
            chosen := true;
            victim := w;
          end;
        end;
      end;
      way[victim].valid := true;
      way[victim].data.line := mshr[m].line;
      way[victim].data.epoch := mshr[m].epoch;
      way[victim].data.bad := mshr[m].failed;
      recent := victim;
    end;
    mshr[m].state := Answering;
  end;
end;

ruleset m: MshrId; i: LookupId do
  rule "fill answers a waiter"
    mshr[m].state = Answering & mshr[m].waiter[i]
  ==>
  var
    data: Data;
  begin
    mshr[m].waiter[i] := false;
    if mshr[m].failed then
      cover "error fill answers a waiter" true;
      Respond(i, BusError);
    else
      if mshr[m].stale then
        cover "stale fill answers a waiter" true;
      end;
      data.line := mshr[m].line;
      data.epoch := mshr[m].epoch;
      data.bad := false;
      RespondData(i, data);
    end;
  end;
end;

ruleset m: MshrId do
  rule "fill frees its MSHR"
    mshr[m].state = Answering & WaiterCount(m) = 0
  ==>
  begin
    FreeMshr(m);
  end;
end;

-- INVALIDATION

rule "ring writes INVALIDATE"
  invalidation = Quiet & applied < INVALIDATIONS
==>
begin
  invalidation := Sent;
end;

rule "bank applies the invalidation"
  invalidation = Sent
==>
begin
  for w: WayId do
    way[w].valid := false;
    undefine way[w].data;
  end;
  for m: MshrId do
    if mshr[m].state != Free then
      if mshr[m].state = Filled & !mshr[m].stale then
        cover "invalidation between a fill's arrival and its install" true;
      end;
      mshr[m].stale := true;
    end;
  end;
  applied := applied + 1;
  invalidation := Applied;
end;

rule "invalidation is acknowledged"
  invalidation = Applied
  & !(exists m: MshrId do mshr[m].state != Free & mshr[m].stale end)
==>
begin
  acknowledged := applied;
  invalidation := Quiet;
end;

-- PROPERTIES

invariant "no error fill is installed"
  forall w: WayId do way[w].valid -> !way[w].data.bad end;

invariant "a valid way holds data read after the last invalidation"
  forall w: WayId do way[w].valid -> way[w].data.epoch = applied end;

invariant "a line sits in one way at most"
  forall v: WayId do forall w: WayId do
    (v != w & way[v].valid & way[w].valid) -> way[v].data.line != way[w].data.line
  end end;

invariant "a line has one live MSHR at most"
  forall m: MshrId do forall n: MshrId do
    (m != n & mshr[m].state != Free & mshr[n].state != Free
     & !mshr[m].stale & !mshr[n].stale) -> mshr[m].line != mshr[n].line
  end end;

invariant "a lookup is held in exactly one place while outstanding"
  forall i: LookupId do
    (lookup[i].state = Outstanding -> Holders(i) = 1)
    & (lookup[i].state != Outstanding -> Holders(i) = 0)
  end;

liveness "every lookup and fill can complete"
  (forall i: LookupId do lookup[i].state = Idle end)
  & (forall m: MshrId do mshr[m].state = Free & !axi[m].busy end)
  & invalidation = Quiet;

cover "lookup after an acknowledged invalidation hits"
  exists i: LookupId do
    response_channel[i].valid & response_channel[i].kind = LineData
    & lookup[i].state = Outstanding & lookup[i].acknowledged > 0
  end;
