-- Peer messages between two chiplets, with power-down and power-up of the peer region

const
  SLOTS : 2;
  INBOUND : 1;
  REQ_LIMIT : 1;
  LINK_DEPTH : 1;
  VERSIONS : 1;
  POWER_CYCLES : 1;
  REQUESTER : 0;
  WRITER : 0;
  READER : 1 - WRITER;

  -- A separate run turns the drain time-out off, to check that every drain
  -- can also end by its own conditions
  DRAIN_TIMEOUT : true;

  -- Deliberately broken rules, selected by the makefile
  --   1 MARK_ACK sent while inbound requests from that peer are still being served
  --   2 a peer wait time-out ends only its own slot and leaves the link synchronized
  --   3 no link markers (ACKs matched by slot and generation alone)
  --   4 no peer wait time-out
  --   5 peer phase before the local flush of a release, and after the local
  --     flush-and-invalidate of an acquire
  --   6 no limit on unacknowledged REQs per peer
  --   7 an inbound REQ is not served while the region is draining
  --   8 no new MARK on a time-out while the link waits for its MARK_ACK
  FAULT : 0;

type
  Chiplet : 0..1;
  SlotId : 0..SLOTS-1;
  InboundId : 0..INBOUND-1;
  Version : 0..VERSIONS;
  FlitType : enum { REQ, ACK, MARK, MARK_ACK };
  Kind : enum { ACQUIRE, RELEASE, ACQ_REL };
  Phase : enum { FREE, LOCAL_FLUSH, PEER, LOCAL_INVAL, FINISHED };
  Status : enum { DONE, LOCAL_ONLY, PEER_LOST };
  Region : enum { ON, DRAINING, OFF };

  Flit : record
    kind : FlitType;
    slot : SlotId;
    gen : boolean;
    current : boolean;
  end;

  Queue : record
    items : array [0..LINK_DEPTH-1] of Flit;
    count : 0..LINK_DEPTH;
  end;

  Slot : record
    phase : Phase;
    kind : Kind;
    gen : boolean;
    expect : boolean;
    sent : boolean;
    acked : boolean;
    status : Status;
    snapshot : Version;
  end;

  Inbound : record
    busy : boolean;
    done : boolean;
    slot : SlotId;
    gen : boolean;
  end;

  Line : record
    valid : boolean;
    dirty : boolean;
    value : Version;
  end;

  Node : record
    region : Region;
    synced : boolean;
    mark_due : boolean;
    mark_ack_due : boolean;
    mark_ack_current : boolean;
    outstanding : 0..REQ_LIMIT+SLOTS;
    link : Queue;
    slots : array [SlotId] of Slot;
    inbound : array [InboundId] of Inbound;
    l2 : Line;
  end;

var
  node : array [Chiplet] of Node;
  memory : Version;
  latest : Version;
  visible_floor : Version;
  downs_left : 0..POWER_CYCLES;
  wake_allowed : boolean;


function peer(c : Chiplet) : Chiplet;
begin
  return 1 - c;
end;

function worse(a : Status; b : Status) : Status;
begin
  if a = PEER_LOST | b = PEER_LOST then
    return PEER_LOST;
  elsif a = LOCAL_ONLY | b = LOCAL_ONLY then
    return LOCAL_ONLY;
  else
    return DONE;
  end;
end;

-- Queues

procedure push(var q : Queue; f : Flit);
begin
  q.items[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for k : 0..LINK_DEPTH-1 do
    if k + 1 < q.count then
      q.items[k] := q.items[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

procedure clear_queue(var q : Queue);
begin
  undefine q.items;
  q.count := 0;
end;

-- Abstract memory of one line

procedure flush_line(c : Chiplet; invalidate : boolean);
begin
  if node[c].l2.valid then
    if node[c].l2.dirty then
      memory := node[c].l2.value;
      node[c].l2.dirty := false;
    end;
    if invalidate then
      undefine node[c].l2;
      node[c].l2.valid := false;
    end;
  end;
end;

function visible(c : Chiplet) : Version;
begin
  if node[c].l2.valid then
    return node[c].l2.value;
  else
    return memory;
  end;
end;

-- Promotion slots

function next_phase(k : Kind; ph : Phase) : Phase;
begin
  if FAULT = 5 then
    switch k
    case RELEASE:
      if ph = FREE then return PEER; end;
      if ph = PEER then return LOCAL_FLUSH; end;
      return FINISHED;
    case ACQUIRE:
      if ph = FREE then return LOCAL_INVAL; end;
      if ph = LOCAL_INVAL then return PEER; end;
      return FINISHED;
    else
    end;
  end;
  switch k
  case RELEASE:
    if ph = FREE then return LOCAL_FLUSH; end;
    if ph = LOCAL_FLUSH then return PEER; end;
    return FINISHED;
  case ACQUIRE:
    if ph = FREE then return PEER; end;
    if ph = PEER then return LOCAL_INVAL; end;
    return FINISHED;
  else
    if ph = FREE then return LOCAL_FLUSH; end;
    if ph = LOCAL_FLUSH then return PEER; end;
    if ph = PEER then return LOCAL_INVAL; end;
    return FINISHED;
  end;
end;

procedure finish(c : Chiplet; i : SlotId);
begin
  alias s : node[c].slots[i] do
    if s.status = DONE then
      if c = WRITER & s.kind != ACQUIRE & s.snapshot > visible_floor then
        visible_floor := s.snapshot;
      end;
      if c = READER & s.kind != RELEASE & s.snapshot > visible_floor then
        visible_floor := s.snapshot;
      end;
    end;
    undefine s.kind;
    undefine s.expect;
    undefine s.sent;
    undefine s.acked;
    undefine s.status;
    undefine s.snapshot;
    s.phase := FREE;
  end;
end;

-- Enter the next phase. A peer phase that starts while the region is not
-- fully on expects no peer and ends the promotion chiplet-local.
procedure advance(c : Chiplet; i : SlotId);
var ph : Phase;
begin
  alias s : node[c].slots[i] do
    ph := next_phase(s.kind, s.phase);
    if ph = PEER & node[c].region != ON then
      s.status := worse(s.status, LOCAL_ONLY);
      ph := next_phase(s.kind, PEER);
    end;
    s.phase := ph;
    if ph = PEER then
      s.expect := true;
      s.sent := false;
      s.acked := false;
    else
      undefine s.expect;
      undefine s.sent;
      undefine s.acked;
    end;
    if ph = FINISHED then
      finish(c, i);
    end;
  end;
end;

function waiting(c : Chiplet; i : SlotId) : boolean;
begin
  return node[c].slots[i].phase = PEER & !node[c].slots[i].acked;
end;

-- End the wait of slot i for the peer with peer_lost
procedure lose_peer(c : Chiplet; i : SlotId);
begin
  node[c].slots[i].status := PEER_LOST;
  advance(c, i);
end;

-- New link epoch: hold REQs and drop ACKs until the MARK_ACK returns.
-- The epoch is not stored as a number. Every marker of an older epoch
-- still on its way is flagged instead, which is what the epoch compare
-- does as long as the counter does not wrap.
procedure resynchronize(c : Chiplet);
var p : Chiplet;
begin
  p := peer(c);
  for k : 0..LINK_DEPTH-1 do
    if k < node[c].link.count then
      if node[c].link.items[k].kind = MARK then
        node[c].link.items[k].current := false;
      end;
    end;
    if k < node[p].link.count then
      if node[p].link.items[k].kind = MARK_ACK then
        node[p].link.items[k].current := false;
      end;
    end;
  end;
  if node[p].mark_ack_due then
    node[p].mark_ack_current := false;
  end;
  node[c].synced := false;
  node[c].mark_due := true;
end;

function mark_in_flight(c : Chiplet) : boolean;
begin
  return exists k : 0..LINK_DEPTH-1 do
    k < node[c].link.count & node[c].link.items[k].kind = MARK
  endexists;
end;

-- ACK for inbound slot j, dropped while the region is off
procedure send_ack(c : Chiplet; j : InboundId);
var f : Flit;
begin
  if node[c].region != OFF then
    undefine f;
    f.kind := ACK;
    f.slot := node[c].inbound[j].slot;
    f.gen := node[c].inbound[j].gen;
    push(node[c].link, f);
  end;
  undefine node[c].inbound[j];
  node[c].inbound[j].busy := false;
end;

procedure power_off(c : Chiplet);
begin
  alias n : node[c] do
    for i : SlotId do
      if waiting(c, i) then
        lose_peer(c, i);
      end;
    end;
    n.region := OFF;
    n.synced := false;
    n.mark_due := false;
    n.mark_ack_due := false;
    undefine n.mark_ack_current;
    n.outstanding := 0;
  end;
end;

procedure power_on(c : Chiplet);
begin
  alias n : node[c] do
    n.region := ON;
    n.outstanding := 0;
    if FAULT = 3 then
      n.synced := true;
    else
      resynchronize(c);
    end;
  end;
end;


startstate
begin
  for c : Chiplet do
    alias n : node[c] do
      n.region := ON;
      n.synced := true;
      n.mark_due := false;
      n.mark_ack_due := false;
      undefine n.mark_ack_current;
      n.outstanding := 0;
      clear_queue(n.link);
      for i : SlotId do
        undefine n.slots[i];
        n.slots[i].phase := FREE;
        n.slots[i].gen := false;
      end;
      for j : InboundId do
        undefine n.inbound[j];
        n.inbound[j].busy := false;
      end;
      undefine n.l2;
      n.l2.valid := false;
    end;
  end;
  memory := 0;
  latest := 0;
  visible_floor := 0;
  downs_left := POWER_CYCLES;
  wake_allowed := false;
end;


ruleset c : Chiplet do

  -- Promotion requests from the SMs

  -- Promotions come from one chiplet, which as the writer issues releases
  -- and as the reader acquires, and acquire-releases in both cases
  ruleset k : Kind do
    rule "issue promotion"
      c = REQUESTER
      & (k = ACQ_REL | (c = WRITER & k = RELEASE) | (c = READER & k = ACQUIRE))
      & (exists i : SlotId do node[c].slots[i].phase = FREE endexists)
    ==>
    var i : SlotId;
    begin
      i := 0;
      while node[c].slots[i].phase != FREE do
        i := i + 1;
      end;
      alias s : node[c].slots[i] do
        s.kind := k;
        s.gen := !s.gen;
        s.status := DONE;
        if (c = WRITER & k != ACQUIRE) | (c = READER & k != RELEASE) then
          s.snapshot := latest;
        end;
      end;
      advance(c, i);
    end;
  endruleset;

  ruleset i : SlotId do

    rule "local pass"
      node[c].slots[i].phase = LOCAL_FLUSH | node[c].slots[i].phase = LOCAL_INVAL
    ==>
    begin
      flush_line(c, node[c].slots[i].phase = LOCAL_INVAL);
      advance(c, i);
    end;

    rule "send REQ"
      node[c].region = ON & node[c].synced
      & node[c].slots[i].phase = PEER & !node[c].slots[i].sent
      & (FAULT = 6 | node[c].outstanding < REQ_LIMIT)
      & node[c].link.count < LINK_DEPTH
    ==>
    var f : Flit;
    begin
      undefine f;
      f.kind := REQ;
      f.slot := i;
      f.gen := node[c].slots[i].gen;
      push(node[c].link, f);
      node[c].slots[i].sent := true;
      if node[c].outstanding < REQ_LIMIT + SLOTS then
        node[c].outstanding := node[c].outstanding + 1;
      end;
    end;

    -- The time-out may expire at any time, which covers every PEER_TIMEOUT value
    rule "peer wait time-out"
      FAULT != 4 & waiting(c, i)
    ==>
    begin
      if FAULT = 2 | FAULT = 3 then
        lose_peer(c, i);
      else
        for j : SlotId do
          if waiting(c, j) then
            lose_peer(c, j);
          end;
        end;
        -- Also on a link that is not synchronized, since its MARK or the
        -- answer may have been lost in the peer's power-down
        if node[c].synced | FAULT != 8 then
          resynchronize(c);
        end;
      end;
    end;

  endruleset;

  -- Inbound requests from the peer

  ruleset j : InboundId do

    -- The pass and its ACK are one step unless the link is full
    rule "inbound flush-and-invalidate pass"
      node[c].inbound[j].busy & !node[c].inbound[j].done
      & !(FAULT = 7 & node[c].region = DRAINING)
    ==>
    begin
      flush_line(c, true);
      node[c].inbound[j].done := true;
      if node[c].region = OFF | node[c].link.count < LINK_DEPTH then
        send_ack(c, j);
      end;
    end;

    rule "send ACK"
      node[c].inbound[j].busy & node[c].inbound[j].done
      & (node[c].region = OFF | node[c].link.count < LINK_DEPTH)
    ==>
    begin
      send_ack(c, j);
    end;

  endruleset;

  -- Link markers

  -- At most one MARK is on its way to the peer
  rule "send MARK"
    node[c].region != OFF & node[c].mark_due & node[c].link.count < LINK_DEPTH
    & !mark_in_flight(c)
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := MARK;
    f.current := true;
    push(node[c].link, f);
    node[c].mark_due := false;
  end;

  -- A MARK is answered only after every request that arrived before it has
  -- been answered, so that no older ACK can follow the MARK_ACK.
  rule "send MARK_ACK"
    node[c].region != OFF & node[c].mark_ack_due & node[c].link.count < LINK_DEPTH
    & (FAULT = 1 | forall j : InboundId do !node[c].inbound[j].busy endforall)
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := MARK_ACK;
    f.current := node[c].mark_ack_current;
    push(node[c].link, f);
    node[c].mark_ack_due := false;
    undefine node[c].mark_ack_current;
  end;

  -- Link. A sender pushes a flit only while the adapter has room for it,
  -- which stands for its credits. The adapter holds flits while the
  -- receiving region has peer_link_en low.

  rule "receive flit"
    node[c].region != OFF & node[peer(c)].link.count > 0
  ==>
  var f : Flit;
  var found : boolean;
  begin
    f := node[peer(c)].link.items[0];
    pop(node[peer(c)].link);
    alias n : node[c] do
      switch f.kind

      -- Requests are also taken and answered during the drain
      case REQ:
        found := false;
        for j : InboundId do
          if !found & !n.inbound[j].busy then
            n.inbound[j].busy := true;
            n.inbound[j].done := false;
            n.inbound[j].slot := f.slot;
            n.inbound[j].gen := f.gen;
            found := true;
          end;
        end;
        assert found "REQ arrived with every inbound slot busy";

      case ACK:
        if n.synced then
          found := false;
          for i : SlotId do
            if waiting(c, i) & n.slots[i].sent & i = f.slot & n.slots[i].gen = f.gen then
              n.slots[i].acked := true;
              advance(c, i);
              found := true;
            end;
          end;
          if found then
            n.outstanding := n.outstanding - 1;
          elsif FAULT = 2 | FAULT = 3 then
            if n.outstanding > 0 then
              n.outstanding := n.outstanding - 1;
            end;
          else
            error "ACK that no slot expects";
          end;
        end;

      case MARK:
        n.mark_ack_due := true;
        n.mark_ack_current := f.current;

      case MARK_ACK:
        if !n.synced & f.current then
          n.synced := true;
          n.outstanding := 0;
        end;

      end;
    end;
  end;

  -- Power controller

  -- A region that powers down may stay off for good, as for a chiplet whose
  -- links sleep
  ruleset wake : boolean do
  rule "power-down request"
    node[c].region = ON & downs_left > 0
  ==>
  begin
    node[c].region := DRAINING;
    downs_left := downs_left - 1;
    wake_allowed := wake;
    for i : SlotId do
      if waiting(c, i) & !node[c].slots[i].sent then
        node[c].slots[i].status := worse(node[c].slots[i].status, LOCAL_ONLY);
        advance(c, i);
      end;
    end;
  end;
  endruleset;

  -- The link stands for the TX queue and the adapter together, so the empty
  -- TX queue of the drain condition is not modelled.
  rule "drain complete"
    node[c].region = DRAINING
    & (forall j : InboundId do !node[c].inbound[j].busy endforall)
    & (forall i : SlotId do !(waiting(c, i) & node[c].slots[i].sent) endforall)
    & !node[c].mark_due & !node[c].mark_ack_due
  ==>
  begin
    power_off(c);
  end;

  rule "drain time-out"
    DRAIN_TIMEOUT & node[c].region = DRAINING
  ==>
  begin
    power_off(c);
  end;

  rule "power-up"
    node[c].region = OFF & wake_allowed
  ==>
  begin
    wake_allowed := false;
    power_on(c);
  end;

end;

-- L2 of each chiplet

rule "writer stores"
  latest < VERSIONS
==>
begin
  latest := latest + 1;
  node[WRITER].l2.valid := true;
  node[WRITER].l2.dirty := true;
  node[WRITER].l2.value := latest;
end;

rule "reader refills"
  !node[READER].l2.valid
==>
begin
  node[READER].l2.valid := true;
  node[READER].l2.dirty := false;
  node[READER].l2.value := memory;
end;


invariant "reader sees released data"
  visible(READER) >= visible_floor;

liveness "every drain ends"
  forall c : Chiplet do node[c].region != DRAINING endforall;

liveness "promotions complete and the link resynchronizes"
  (forall i : SlotId do node[REQUESTER].slots[i].phase = FREE endforall)
  & ((node[REQUESTER].region = ON & node[1 - REQUESTER].region = ON)
     -> (node[REQUESTER].synced & node[REQUESTER].outstanding = 0));
