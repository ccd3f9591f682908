const
  PSN_MODULUS: 16;
  HALF: 8;
  SLOTS: 2;
  OUTSTANDING: 2;
  OUTSTANDING_BACK: 1;
  LONGEST: 2;
  LONGEST_BACK: 1;
  DEPTH: 2;
  FAULTS: 2;
  BLIND_LIMIT: 5;

type
  psn_t: 0..PSN_MODULUS - 1;
  direction_t: 0..1;
  qp_t: 0..1;
  slot_t: 0..SLOTS - 1;
  count_t: 0..SLOTS;
  length_t: 1..LONGEST;
  depth_t: 0..DEPTH;
  queue_t: 0..OUTSTANDING;
  request_index_t: 0..OUTSTANDING - 1;
  fault_t: 0..FAULTS;
  blind_t: 0..BLIND_LIMIT + 1;

  kind_t: enum { WRITE, READ };
  opcode_t: enum { WRITE_FIRST, WRITE_LAST, WRITE_ONLY, READ_REQUEST, READ_RESPONSE, ACKNOWLEDGE, NAK };
  fate_t: enum { DELIVERED, LOST_BEFORE, LOST_IN_CAPTURE, LOST_AFTER };

  -- owner is not on the wire, it names the request that the packet belongs to by its first PSN
  packet_t: record
    opcode: opcode_t;
    psn: psn_t;
    length: length_t;
    owner: psn_t;
  end;

  link_t: record
    count: depth_t;
    entry: array [0..DEPTH - 1] of packet_t;
  end;

  -- tracked is a ghost, set once the monitor has allocated a slot for the request
  request_t: record
    kind: kind_t;
    start: psn_t;
    length: length_t;
    tracked: boolean;
  end;

  requester_t: record
    top: psn_t;
    oldest: psn_t;
    next: psn_t;
    count: queue_t;
    queue: array [request_index_t] of request_t;
  end;

  responder_t: record
    expected: psn_t;
    nak_sent: boolean;
    ack_due: boolean;
    last_owner: psn_t;
    read_left: 0..LONGEST;
    read_psn: psn_t;
    read_owner: psn_t;
  end;

  -- owner and base stand for the stored address and key, and direction and stale are ghosts
  slot_entry_t: record
    start: psn_t;
    length: length_t;
    stale: boolean;
    direction: direction_t;
    owner: psn_t;
    base: psn_t;
  end;

  row_t: record
    request_learned: boolean;
    response_learned: boolean;
    expected_request: psn_t;
    expected_response: psn_t;
    oldest: slot_t;
    live: count_t;
    written: count_t;
    slot: array [slot_t] of slot_entry_t;
  end;

var
  requester: array [direction_t] of requester_t;
  responder: array [direction_t] of responder_t;
  request_link: array [direction_t] of link_t;
  response_link: array [direction_t] of link_t;
  rows: array [qp_t] of row_t;
  peer_row: array [qp_t] of qp_t;
  faults: fault_t;
  blind: array [direction_t] of blind_t;

function distance(from_psn: psn_t; to_psn: psn_t): psn_t;
begin
  return (to_psn + PSN_MODULUS - from_psn) % PSN_MODULUS;
end;

function at_or_ahead(p: psn_t; reference: psn_t): boolean;
begin
  return distance(reference, p) < HALF;
end;

function limit(d: direction_t): queue_t;
begin
  if d = 0 then
    return OUTSTANDING;
  else
    return OUTSTANDING_BACK;
  end;
end;

function longest(d: direction_t): length_t;
begin
  if d = 0 then
    return LONGEST;
  else
    return LONGEST_BACK;
  end;
end;

-- requests of direction 0 go from QP 0 (A) to QP 1 (B)
function request_target(d: direction_t): qp_t;
begin
  return 1 - d;
end;

function response_target(d: direction_t): qp_t;
begin
  return d;
end;

function quiet(d: direction_t): boolean;
begin
  return request_link[d].count = 0 & response_link[d].count = 0
    & responder[d].read_left = 0 & !responder[d].ack_due;
end;

function owner_of(d: direction_t; p: psn_t): psn_t;
var
  found: boolean;
  owner: psn_t;
begin
  found := false;
  for i: request_index_t do
    if i < requester[d].count & distance(requester[d].queue[i].start, p) < requester[d].queue[i].length then
      found := true;
      owner := requester[d].queue[i].start;
    end;
  end;
  assert found "PSN of no outstanding request";
  return owner;
end;

function tracked(d: direction_t; owner: psn_t): boolean;
var
  found: boolean;
begin
  found := false;
  for i: request_index_t do
    if i < requester[d].count & requester[d].queue[i].start = owner & requester[d].queue[i].tracked then
      found := true;
    end;
  end;
  return found;
end;

procedure mark_tracked(d: direction_t; owner: psn_t);
begin
  for i: request_index_t do
    if i < requester[d].count & requester[d].queue[i].start = owner then
      requester[d].queue[i].tracked := true;
    end;
  end;
end;

procedure push(var link: link_t; p: packet_t);
begin
  assert link.count < DEPTH "link overflow";
  link.entry[link.count] := p;
  link.count := link.count + 1;
end;

procedure pop(var link: link_t);
begin
  for i := 0 to DEPTH - 2 do
    link.entry[i] := link.entry[i + 1];
  end;
  undefine link.entry[DEPTH - 1];
  link.count := link.count - 1;
end;

function newest_end(r: row_t; s: slot_t): psn_t;
begin
  if distance(r.slot[s].start, r.expected_request) < r.slot[s].length then
    return distance(r.slot[s].start, r.expected_request);
  else
    return r.slot[s].length;
  end;
end;

procedure retire(var r: row_t; bound: psn_t);
var
  stop: boolean;
  s: slot_t;
  finish: psn_t;
begin
  assert r.live = 0 | r.request_learned "live slots with the request direction unlearned";
  stop := false;
  while !stop & r.live > 0 do
    s := r.oldest;
    if r.live = 1 then
      finish := (r.slot[s].start + newest_end(r, s)) % PSN_MODULUS;
    else
      finish := r.slot[(s + 1) % SLOTS].start;
    end;
    if at_or_ahead(bound, finish) then
      r.oldest := (s + 1) % SLOTS;
      r.live := r.live - 1;
    else
      stop := true;
    end;
  end;
end;

-- monitor
procedure observe(d: direction_t; p: packet_t);
var
  response: boolean;
  positive: boolean;
  allocating: boolean;
  relearn: boolean;
  searched: boolean;
  searched_hit: boolean;
  hit: boolean;
  must_hit: boolean;
  row: qp_t;
  pick: slot_t;
  s: slot_t;
  newest: slot_t;
  span: psn_t;
  offset: psn_t;
  following: psn_t;
  kept: count_t;
begin
  response := p.opcode = READ_RESPONSE | p.opcode = ACKNOWLEDGE | p.opcode = NAK;
  if response then
    row := peer_row[response_target(d)];
  else
    row := request_target(d);
  end;
  hit := false;
  searched_hit := false;
  searched := true;

  alias r: rows[row] do

    if !r.request_learned & !r.response_learned then
      r.oldest := 0;
      r.live := 0;
      r.written := 0;
    end;

    if !response then
      allocating := p.opcode = WRITE_FIRST | p.opcode = WRITE_ONLY | p.opcode = READ_REQUEST;
      relearn := !r.request_learned;
      if relearn & r.response_learned then
        relearn := at_or_ahead(p.psn, r.expected_response);
      end;
      if relearn | (r.request_learned & p.psn = r.expected_request) then
        if p.opcode = READ_REQUEST then
          following := (p.psn + p.length) % PSN_MODULUS;
        else
          following := (p.psn + 1) % PSN_MODULUS;
        end;

        -- slot expiry
        -- an unexpired slot's age is its distance to E, so the row holds no ages, and a relearn ages the slots
        -- by the move from the E that the row kept while its request flag was clear
        if r.written > 0 then
          newest := (r.oldest + r.live + SLOTS - 1) % SLOTS;
          kept := r.written;
          for k: slot_t do
            s := (newest + SLOTS - k) % SLOTS;
            if k < kept
              & distance(r.slot[s].start, r.expected_request) + distance(r.expected_request, following) > HALF then
              kept := k;
            end;
          end;
          r.written := kept;
        end;

        if allocating then
          searched := false;
          if r.live < SLOTS then
            s := (r.oldest + r.live) % SLOTS;
            r.slot[s].start := p.psn;
            r.slot[s].length := p.length;
            r.slot[s].stale := false;
            r.slot[s].direction := d;
            r.slot[s].owner := p.owner;
            r.slot[s].base := distance(p.owner, p.psn);
            r.live := r.live + 1;
            if r.written < SLOTS then
              r.written := r.written + 1;
            end;
            hit := true;
            pick := s;
            blind[d] := 0;
            mark_tracked(d, p.owner);
          end;
        end;
        r.expected_request := following;
        r.request_learned := true;
      end;
    else
      positive := p.opcode = READ_RESPONSE | p.opcode = ACKNOWLEDGE;
      if !r.response_learned then
        r.expected_response := p.psn;
      end;
      if at_or_ahead(p.psn, r.expected_response) & positive then
        r.expected_response := (p.psn + 1) % PSN_MODULUS;
        retire(r, (p.psn + 1) % PSN_MODULUS);
        r.response_learned := true;
        if r.request_learned then
          if at_or_ahead(p.psn, r.expected_request) then
            r.request_learned := false;
          end;
        end;
      end;
    end;

    if searched & r.written > 0 then
      newest := (r.oldest + r.live + SLOTS - 1) % SLOTS;
      for k: slot_t do
        s := (newest + SLOTS - k) % SLOTS;
        if k >= r.written then
          span := 0;
        elsif k = 0 then
          span := r.slot[s].length;
        else
          span := distance(r.slot[s].start, r.slot[(s + 1) % SLOTS].start);
        end;
        if !searched_hit & distance(r.slot[s].start, p.psn) < span then
          searched_hit := true;
          pick := s;
        end;
      end;

      -- DMA length check
      if searched_hit then
        offset := distance(r.slot[pick].start, p.psn);
        hit := offset = 0 | offset < r.slot[pick].length;
      end;
    end;

    if !response & allocating & p.psn = p.owner & !hit & blind[d] <= BLIND_LIMIT then
      blind[d] := blind[d] + 1;
    end;

    -- ownership and data
    if hit then
      assert !r.slot[pick].stale "attributed to a request of the row's previous QP";
      assert r.slot[pick].direction = d "attributed to a request of the other direction";
      assert r.slot[pick].owner = p.owner "attributed to another request";
      assert (r.slot[pick].base + distance(r.slot[pick].start, p.psn)) % PSN_MODULUS
        = distance(p.owner, p.psn) "attributed address is wrong";
    end;

    must_hit := tracked(d, p.owner);
    for j: slot_t do
      if !r.slot[j].stale & r.slot[j].direction = d & r.slot[j].owner = p.owner
        & distance(r.slot[j].start, p.psn) < r.slot[j].length then
        must_hit := true;
      end;
    end;
    assert !must_hit | hit "packet of a tracked request left untracked";

    -- idle fields
    if !r.request_learned & !r.response_learned then
      undefine r.expected_request;
      undefine r.expected_response;
      undefine r.oldest;
      undefine r.live;
      undefine r.written;
    elsif !r.response_learned then
      undefine r.expected_response;
    elsif !r.request_learned & r.written = 0 then
      undefine r.expected_request;
    end;

  end;
end;

procedure transmit(d: direction_t; toward_responder: boolean; p: packet_t; fate: fate_t);
begin
  if fate = DELIVERED | fate = LOST_AFTER then
    observe(d, p);
  end;
  if fate = DELIVERED | fate = LOST_IN_CAPTURE then
    if toward_responder then
      push(request_link[d], p);
    else
      push(response_link[d], p);
    end;
  end;
  if fate != DELIVERED then
    faults := faults - 1;
    blind[0] := 0;
    blind[1] := 0;
  end;
end;

-- the second direction is never lost, so that the first one can be explored with both directions live
function fate_allowed(d: direction_t; fate: fate_t; queued: depth_t): boolean;
begin
  if fate != DELIVERED & (faults = 0 | d != 0) then
    return false;
  end;
  if (fate = DELIVERED | fate = LOST_IN_CAPTURE) & queued = DEPTH then
    return false;
  end;
  return true;
end;

-- requester
procedure send_next(d: direction_t; fate: fate_t);
var
  p: packet_t;
  i: queue_t;
begin
  alias q: requester[d] do
    i := 0;
    while distance(q.queue[i].start, q.next) >= q.queue[i].length do
      i := i + 1;
    end;
    p.psn := q.next;
    p.owner := q.queue[i].start;
    if q.queue[i].kind = READ then
      p.opcode := READ_REQUEST;
      p.length := q.queue[i].length - distance(q.queue[i].start, q.next);
      q.next := (q.queue[i].start + q.queue[i].length) % PSN_MODULUS;
    else
      if q.next = q.queue[i].start then
        p.length := q.queue[i].length;
        if q.queue[i].length = 1 then
          p.opcode := WRITE_ONLY;
        else
          p.opcode := WRITE_FIRST;
        end;
      else
        p.opcode := WRITE_LAST;
        undefine p.length;
      end;
      q.next := (q.next + 1) % PSN_MODULUS;
    end;
  end;
  transmit(d, true, p, fate);
end;

procedure go_back(d: direction_t);
begin
  requester[d].next := requester[d].oldest;
end;

-- everything before bound is acknowledged, except a READ whose responses are missing
procedure acknowledge(d: direction_t; bound: psn_t);
var
  stop: boolean;
  finish: psn_t;
begin
  alias q: requester[d] do
    stop := false;
    while !stop & q.count > 0 & q.oldest != bound
      & distance(q.oldest, bound) <= distance(q.oldest, q.top) do
      if q.queue[0].kind = READ then
        go_back(d);
        stop := true;
      else
        finish := (q.queue[0].start + q.queue[0].length) % PSN_MODULUS;
        if distance(q.oldest, bound) >= distance(q.oldest, finish) then
          q.oldest := finish;
          for i := 0 to OUTSTANDING - 2 do
            q.queue[i] := q.queue[i + 1];
          end;
          undefine q.queue[OUTSTANDING - 1];
          q.count := q.count - 1;
        else
          q.oldest := bound;
        end;
      end;
    end;
    if distance(q.oldest, q.next) > distance(q.oldest, q.top) then
      q.next := q.oldest;
    end;
  end;
end;

procedure complete(d: direction_t; p: packet_t);
var
  i: queue_t;
  found: boolean;
begin
  alias q: requester[d] do
    switch p.opcode
    case ACKNOWLEDGE:
      if distance(q.oldest, p.psn) < distance(q.oldest, q.top) then
        acknowledge(d, (p.psn + 1) % PSN_MODULUS);
      elsif distance(p.psn, q.oldest) = 0 | distance(p.psn, q.oldest) >= HALF then
        error "acknowledge of a PSN never sent";
      end;
    case NAK:
      if distance(q.oldest, p.psn) < distance(q.oldest, q.top) then
        acknowledge(d, p.psn);
        go_back(d);
      else
        error "NAK outside the outstanding PSNs";
      end;
    case READ_RESPONSE:
      if distance(q.oldest, p.psn) < distance(q.oldest, q.top) then
        found := false;
        for j: request_index_t do
          if j < q.count & q.queue[j].kind = READ & distance(q.queue[j].start, p.psn) < q.queue[j].length then
            found := true;
            i := j;
          end;
        end;
        if !found then
          error "READ response for no outstanding READ";
        end;
        acknowledge(d, q.queue[i].start);
        if q.oldest = p.psn & q.queue[0].kind = READ then
          q.oldest := (p.psn + 1) % PSN_MODULUS;
          if q.oldest = (q.queue[0].start + q.queue[0].length) % PSN_MODULUS then
            for j := 0 to OUTSTANDING - 2 do
              q.queue[j] := q.queue[j + 1];
            end;
            undefine q.queue[OUTSTANDING - 1];
            q.count := q.count - 1;
          end;
          if distance(q.oldest, q.next) > distance(q.oldest, q.top) then
            q.next := q.oldest;
          end;
        else
          go_back(d);
        end;
      elsif distance(p.psn, q.oldest) >= HALF then
        error "READ response for a PSN never sent";
      end;
    else
      error "request opcode on the response link";
    end;
  end;
end;

-- responder
function acknowledge_choice(d: direction_t): boolean;
begin
  alias p: request_link[d].entry[0] do
    return p.psn = responder[d].expected & (p.opcode = WRITE_LAST | p.opcode = WRITE_ONLY);
  end;
end;

function answers(d: direction_t; ack_now: boolean): boolean;
begin
  alias p: request_link[d].entry[0]; e: responder[d].expected do
    if p.psn = e then
      return ack_now & (p.opcode = WRITE_LAST | p.opcode = WRITE_ONLY);
    elsif at_or_ahead(p.psn, e) then
      return !responder[d].nak_sent;
    else
      return p.opcode != READ_REQUEST;
    end;
  end;
end;

procedure receive(d: direction_t; ack_now: boolean; fate: fate_t);
var
  p: packet_t;
  answer: packet_t;
begin
  p := request_link[d].entry[0];
  pop(request_link[d]);
  alias e: responder[d] do
    if p.psn = e.expected then
      e.nak_sent := false;
      e.last_owner := p.owner;
      switch p.opcode
      case WRITE_FIRST:
        e.expected := (p.psn + 1) % PSN_MODULUS;
      case WRITE_LAST, WRITE_ONLY:
        e.expected := (p.psn + 1) % PSN_MODULUS;
        e.ack_due := true;
      case READ_REQUEST:
        e.expected := (p.psn + p.length) % PSN_MODULUS;
        e.read_left := p.length;
        e.read_psn := p.psn;
        e.read_owner := p.owner;
        e.ack_due := false;
      else
        error "response opcode on the request link";
      end;
      if ack_now & e.ack_due then
        answer.opcode := ACKNOWLEDGE;
        answer.psn := p.psn;
        answer.owner := p.owner;
        e.ack_due := false;
        transmit(d, false, answer, fate);
      end;
    elsif at_or_ahead(p.psn, e.expected) then
      if !e.nak_sent then
        answer.opcode := NAK;
        answer.psn := e.expected;
        answer.owner := owner_of(d, e.expected);
        e.nak_sent := true;
        transmit(d, false, answer, fate);
      end;
    else
      if p.opcode = READ_REQUEST then
        e.read_left := p.length;
        e.read_psn := p.psn;
        e.read_owner := p.owner;
      else
        answer.opcode := ACKNOWLEDGE;
        answer.psn := (e.expected + PSN_MODULUS - 1) % PSN_MODULUS;
        answer.owner := e.last_owner;
        e.ack_due := false;
        transmit(d, false, answer, fate);
      end;
    end;
  end;
end;

-- every PSN comparison is modular, so each direction is kept with its oldest unacknowledged PSN at zero
procedure rotate(var p: psn_t; shift: psn_t);
begin
  if !isundefined(p) then
    p := (p + PSN_MODULUS - shift) % PSN_MODULUS;
  end;
end;

procedure normalize(d: direction_t);
var
  shift: psn_t;
begin
  shift := requester[d].oldest;
  if shift != 0 then
    rotate(requester[d].top, shift);
    rotate(requester[d].oldest, shift);
    rotate(requester[d].next, shift);
    for i: request_index_t do
      rotate(requester[d].queue[i].start, shift);
    end;
    rotate(responder[d].expected, shift);
    rotate(responder[d].last_owner, shift);
    rotate(responder[d].read_psn, shift);
    rotate(responder[d].read_owner, shift);
    for i: 0..DEPTH - 1 do
      rotate(request_link[d].entry[i].psn, shift);
      rotate(request_link[d].entry[i].owner, shift);
      rotate(response_link[d].entry[i].psn, shift);
      rotate(response_link[d].entry[i].owner, shift);
    end;
    alias r: rows[request_target(d)] do
      rotate(r.expected_request, shift);
      rotate(r.expected_response, shift);
      for j: slot_t do
        rotate(r.slot[j].start, shift);
        rotate(r.slot[j].owner, shift);
      end;
    end;
  end;
end;

startstate
begin
  for d: direction_t do
    requester[d].top := 0;
    requester[d].oldest := 0;
    requester[d].next := 0;
    requester[d].count := 0;
    undefine requester[d].queue;
    responder[d].expected := 0;
    responder[d].nak_sent := false;
    responder[d].ack_due := false;
    undefine responder[d].last_owner;
    responder[d].read_left := 0;
    undefine responder[d].read_psn;
    undefine responder[d].read_owner;
    request_link[d].count := 0;
    undefine request_link[d].entry;
    response_link[d].count := 0;
    undefine response_link[d].entry;
    blind[d] := 0;
  end;

  -- rows keep a previous QP's requests, placed to cover the first PSNs
  for row: qp_t do
    rows[row].request_learned := false;
    rows[row].response_learned := false;
    undefine rows[row].expected_request;
    undefine rows[row].expected_response;
    undefine rows[row].oldest;
    undefine rows[row].live;
    undefine rows[row].written;
    for s: slot_t do
      rows[row].slot[s].start := (PSN_MODULUS - 1 + s) % PSN_MODULUS;
      rows[row].slot[s].length := LONGEST;
      rows[row].slot[s].stale := true;
      undefine rows[row].slot[s].direction;
      undefine rows[row].slot[s].owner;
      undefine rows[row].slot[s].base;
    end;
  end;

  -- the peer row of a QP is the row of the QP that receives its requests
  peer_row[0] := 1;
  peer_row[1] := 0;
  faults := FAULTS;
end;

ruleset d: direction_t do

  ruleset fate: fate_t; kind: kind_t; length: length_t do
    rule "new request"
      requester[d].next = requester[d].top & requester[d].count < limit(d) & length <= longest(d)
      & fate_allowed(d, fate, request_link[d].count)
    ==>
    begin
      alias q: requester[d] do
        q.queue[q.count].kind := kind;
        q.queue[q.count].start := q.top;
        q.queue[q.count].length := length;
        q.queue[q.count].tracked := false;
        q.count := q.count + 1;
        q.top := (q.top + length) % PSN_MODULUS;
      end;
      send_next(d, fate);
      normalize(d);
    end;
  end;

  ruleset fate: fate_t do
    rule "send"
      requester[d].next != requester[d].top & fate_allowed(d, fate, request_link[d].count)
    ==>
    begin
      send_next(d, fate);
      normalize(d);
    end;

    rule "read response"
      responder[d].read_left > 0 & fate_allowed(d, fate, response_link[d].count)
    ==>
    var
      answer: packet_t;
    begin
      alias e: responder[d] do
        answer.opcode := READ_RESPONSE;
        answer.psn := e.read_psn;
        answer.owner := e.read_owner;
        undefine answer.length;
        e.read_left := e.read_left - 1;
        e.read_psn := (e.read_psn + 1) % PSN_MODULUS;
        if e.read_left = 0 then
          undefine e.read_psn;
          undefine e.read_owner;
        end;
      end;
      transmit(d, false, answer, fate);
      normalize(d);
    end;

    rule "coalesced acknowledge"
      responder[d].ack_due & responder[d].read_left = 0 & fate_allowed(d, fate, response_link[d].count)
    ==>
    var
      answer: packet_t;
    begin
      answer.opcode := ACKNOWLEDGE;
      answer.psn := (responder[d].expected + PSN_MODULUS - 1) % PSN_MODULUS;
      answer.owner := responder[d].last_owner;
      undefine answer.length;
      responder[d].ack_due := false;
      transmit(d, false, answer, fate);
      normalize(d);
    end;

    ruleset ack_now: boolean do
      rule "receive request"
        request_link[d].count > 0 & responder[d].read_left = 0 & response_link[d].count < DEPTH
        & (!ack_now | acknowledge_choice(d))
        & (fate = DELIVERED | answers(d, ack_now)) & fate_allowed(d, fate, response_link[d].count)
      ==>
      begin
        receive(d, ack_now, fate);
        normalize(d);
      end;
    end;
  end;

  rule "receive response"
    response_link[d].count > 0
  ==>
  var
    p: packet_t;
  begin
    p := response_link[d].entry[0];
    pop(response_link[d]);
    complete(d, p);
    normalize(d);
  end;

  rule "timeout"
    requester[d].count > 0 & requester[d].next = requester[d].top & (quiet(d) | (faults > 0 & d = 0))
  ==>
  begin
    if !quiet(d) then
      faults := faults - 1;
      blind[0] := 0;
      blind[1] := 0;
    end;
    go_back(d);
    normalize(d);
  end;

end;

invariant "tracking resumes after a loss"
  forall d: direction_t do blind[d] <= BLIND_LIMIT end;

invariant "live slots in request order"
  forall row: qp_t do
    rows[row].request_learned | rows[row].response_learned ->
      forall k: slot_t do
        k + 1 < rows[row].live ->
          (!rows[row].slot[(rows[row].oldest + k) % SLOTS].stale
           & !rows[row].slot[(rows[row].oldest + k + 1) % SLOTS].stale
           & distance(rows[row].slot[(rows[row].oldest + k) % SLOTS].start,
                      rows[row].slot[(rows[row].oldest + k + 1) % SLOTS].start) > 0
           & distance(rows[row].slot[(rows[row].oldest + k) % SLOTS].start,
                      rows[row].slot[(rows[row].oldest + k + 1) % SLOTS].start) < HALF)
      end
  end;

-- the capture path is taken to lose less than half the PSN space of one direction's traffic in a row
assume "monitor within half the PSN space"
  forall d: direction_t do
    (rows[request_target(d)].request_learned
      -> distance(rows[request_target(d)].expected_request, requester[d].top) < HALF)
    & (rows[request_target(d)].response_learned
      -> distance(rows[request_target(d)].expected_response, requester[d].top) < HALF)
    & (rows[request_target(d)].request_learned | rows[request_target(d)].response_learned
      -> forall k: slot_t do
           k < rows[request_target(d)].live
             -> distance(rows[request_target(d)].slot[(rows[request_target(d)].oldest + k) % SLOTS].start,
                         requester[d].top) < HALF
         end)
  end;
