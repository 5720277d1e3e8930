const
  PORTS : 1;
  UNICAST_SHARE : 2;
  FILL_THRESHOLD : 2;
  MULTICAST_SHARE : 2;
  MULTICAST_THRESHOLD : 2;
  MAX_COPIES : 2;       -- copies one chain entry sends to one port
  MAX_BUCKET : 2;       -- whole descriptors in a bucket, as seen by one credit decision
  STAGING_DEPTH : 3;    -- walker's staging credits, copies issued and not yet at the partition input
  CREDIT_LIMIT : 4;     -- credits the fabric holds, binds only when the credit loop is broken

  -- parts of the design, each cleared in turn by run.sh broken
  COUNT_OUTSTANDING : true;      -- credits gated by outstanding + fill, else by fill below the threshold
  HEADROOM_AFTER_CREDIT : true;  -- headroom register takes off the count sent in its cycle
  CREDIT_FILL_ON_TIME : true;    -- fill_unicast reaches the generator with the admission event
  SPACE_CHECK : true;            -- walker waits for multicast space
  SPACE_AFTER_ISSUE : true;      -- space register takes off the copies issued in its cycle
  WALKER_FILL_ON_TIME : true;    -- fill_multicast reaches the walker with the admission event

  -- The interface's bound on credits and copies. run.sh broken clears it so that a
  -- broken variant runs on to the drop that the bound protects against.
  CHECK_BOUNDS : true;

type
  port_t : 0..PORTS-1;
  kind_t : enum { UNICAST, MULTICAST };
  count_t : 0..UNICAST_SHARE + MULTICAST_SHARE;
  credit_t : 0..CREDIT_LIMIT;
  headroom_t : 0..FILL_THRESHOLD;
  copies_t : 0..MAX_COPIES;
  staging_t : 0..STAGING_DEPTH;
  flight_t : 0..STAGING_DEPTH + 4;  -- staging, input register and three event registers
  space_t : 0..MULTICAST_THRESHOLD;
  room_t : -(CREDIT_LIMIT + STAGING_DEPTH + 8)..FILL_THRESHOLD + MULTICAST_THRESHOLD;

  -- A descriptor is reduced to its port and kind. Every unicast descriptor in the
  -- model was sent on a credit.
  descriptor_t : record
    valid : boolean;
    port : port_t;
    kind : kind_t;
  end;

  occupancy_t : array [port_t] of array [kind_t] of count_t;

var
  -- FABRIC
  fabric_credits : array [port_t] of credit_t;  -- credits held, and descriptors sent on them and not yet at the partition input

  -- CREDIT GENERATOR
  outstanding : array [port_t] of credit_t;
  headroom : array [port_t] of headroom_t;

  -- WALKER
  entry : array [port_t] of copies_t;  -- copies of the first chain entry to each port, none if all 0
  staged : array [port_t] of staging_t;  -- issued, not yet at the partition input
  copies_in_flight : array [port_t] of flight_t;
  space : array [port_t] of space_t;

  -- CAPTURE REGISTERS OF THE GENERATOR AND THE WALKER
  captured_fill : occupancy_t;
  captured_event : descriptor_t;
  captured_fill_late : occupancy_t;  -- only with a fill one cycle behind its event

  -- PARTITION
  input : descriptor_t;  -- partition input register
  occupancy : occupancy_t;
  queued : occupancy_t;  -- admitted and not yet granted
  grant : descriptor_t;
  bank_read : descriptor_t;
  arrival : descriptor_t;  -- admission event inside the partition
  admission : descriptor_t;  -- admission_valid, admission_multicast, admission_port
  fill : occupancy_t;  -- fill_unicast and fill_multicast

function share(k : kind_t) : count_t;
begin
  return (k = UNICAST ? UNICAST_SHARE : MULTICAST_SHARE);
end;

function event_for(p : port_t; k : kind_t) : boolean;
begin
  return captured_event.valid & captured_event.port = p & captured_event.kind = k;
end;

-- The fill that the generator and the walker compare, one cycle late in the variants.
function fill_seen(p : port_t; k : kind_t) : count_t;
begin
  if k = UNICAST & !CREDIT_FILL_ON_TIME then
    return captured_fill_late[p][k];
  elsif k = MULTICAST & !WALKER_FILL_ON_TIME then
    return captured_fill_late[p][k];
  else
    return captured_fill[p][k];
  end;
end;

function holds(d : descriptor_t; p : port_t; k : kind_t) : 0..1;
begin
  return (d.valid & d.port = p & d.kind = k ? 1 : 0);
end;

function entry_waiting() : boolean;
begin
  return exists p : port_t do entry[p] > 0 end;
end;

function staged_total() : 0..PORTS * STAGING_DEPTH;
var n : 0..PORTS * STAGING_DEPTH;
begin
  n := 0;
  for p : port_t do
    n := n + staged[p];
  end;
  return n;
end;

function entry_total() : 0..PORTS * MAX_COPIES;
var n : 0..PORTS * MAX_COPIES;
begin
  n := 0;
  for p : port_t do
    n := n + entry[p];
  end;
  return n;
end;

-- The space register is formed for both outcomes of the issue, so the issue itself
-- only compares registered values.
function walker_issues() : boolean;
begin
  return entry_waiting() &
         staged_total() + entry_total() <= STAGING_DEPTH &
         (forall p : port_t do entry[p] = 0 | !SPACE_CHECK | entry[p] <= space[p] end);
end;

procedure set_idle(var d : descriptor_t);
begin
  d.valid := false;
  undefine d.port;
  undefine d.kind;
end;

function pipeline_empty() : boolean;
begin
  return !input.valid & !arrival.valid & !admission.valid & !captured_event.valid &
         !grant.valid & !bank_read.valid;
end;

function loops_at_rest(p : port_t) : boolean;
begin
  if COUNT_OUTSTANDING then
    if outstanding[p] != 0 | headroom[p] != FILL_THRESHOLD then
      return false;
    end;
  end;
  return copies_in_flight[p] = 0 & space[p] = MULTICAST_THRESHOLD;
end;

-- RESET
startstate "reset"
begin
  for p : port_t do
    fabric_credits[p] := 0;
    if COUNT_OUTSTANDING then
      outstanding[p] := 0;
      headroom[p] := 0;
    else
      undefine outstanding[p];
      undefine headroom[p];
    end;
    entry[p] := 0;
    staged[p] := 0;
    copies_in_flight[p] := 0;
    space[p] := 0;
    for k : kind_t do
      captured_fill[p][k] := 0;
      occupancy[p][k] := 0;
      queued[p][k] := 0;
      fill[p][k] := 0;
    end;
  end;
  undefine captured_fill_late;
  if !CREDIT_FILL_ON_TIME | !WALKER_FILL_ON_TIME then
    for p : port_t do
      for k : kind_t do
        captured_fill_late[p][k] := 0;
      end;
    end;
  end;
  set_idle(captured_event);
  set_idle(input);
  set_idle(grant);
  set_idle(bank_read);
  set_idle(arrival);
  set_idle(admission);
end;

-- ONE CLOCK EDGE
-- The environment chooses the port whose bucket offers a credit and how many whole
-- descriptors the bucket holds, which descriptor reaches the partition input register
-- (a unicast descriptor of a port whose fabric holds a credit, or a staged copy), which
-- queue is granted, and the next chain entry. Source and grant choices 1..PORTS are
-- unicast and PORTS+1..2*PORTS multicast.
ruleset credit_choice : 0..PORTS; bucket : 1..MAX_BUCKET;
        source : 0..2 * PORTS; grant_choice : 0..2 * PORTS;
        load_0 : copies_t; load_1 : copies_t do
rule "edge"
  (credit_choice = 0 -> bucket = 1) &
  (credit_choice > 0 -> fabric_credits[credit_choice - 1] + bucket <= CREDIT_LIMIT) &
  ((source > 0 & source <= PORTS) -> fabric_credits[source - 1] > 0) &
  (source > PORTS -> staged[source - PORTS - 1] > 0) &
  ((grant_choice > 0 & grant_choice <= PORTS) -> queued[grant_choice - 1][UNICAST] > 0) &
  (grant_choice > PORTS -> queued[grant_choice - PORTS - 1][MULTICAST] > 0) &
  (PORTS < 2 -> load_1 = 0) &
  ((load_0 > 0 | load_1 > 0) -> (!entry_waiting() | walker_issues()))
==>
var
  issue : boolean;
  unicast_arrival : boolean;
  multicast_arrival : boolean;
  outstanding_less : credit_t;
  in_flight_less : flight_t;
  allowed : 0..MAX_BUCKET;
  count : 0..MAX_BUCKET;
  room : room_t;
  send : boolean;
  admit : boolean;
  old_fill : occupancy_t;
  old_occupancy : occupancy_t;
  old_captured_fill : occupancy_t;
begin
  issue := walker_issues();
  old_fill := fill;
  old_occupancy := occupancy;
  old_captured_fill := captured_fill;

  -- CREDIT GENERATOR
  for p : port_t do
    unicast_arrival := event_for(p, UNICAST);
    if COUNT_OUTSTANDING then
      assert !unicast_arrival | outstanding[p] > 0 "unicast admission event finds no outstanding credit";
      outstanding_less := outstanding[p] - (unicast_arrival ? 1 : 0);
      room := FILL_THRESHOLD - fill_seen(p, UNICAST) - outstanding_less;
      allowed := (headroom[p] < MAX_BUCKET ? headroom[p] : MAX_BUCKET);
    else
      allowed := (fill_seen(p, UNICAST) < FILL_THRESHOLD ? MAX_BUCKET : 0);
    end;

    send := credit_choice = p + 1 & allowed > 0;
    count := (bucket < allowed ? bucket : allowed);
    -- Collisions need a threshold or share of two, so their covers hold trivially at one.
    cover "credit and unicast event of one port in one edge" FILL_THRESHOLD < 2 | (send & unicast_arrival);
    if send then
      fabric_credits[p] := fabric_credits[p] + count;
    end;

    if COUNT_OUTSTANDING then
      if send then
        outstanding[p] := outstanding_less + count;
        if HEADROOM_AFTER_CREDIT then
          room := room - count;
        end;
      else
        outstanding[p] := outstanding_less;
      end;
      headroom[p] := (room > 0 ? room : 0);
    end;
  end;

  -- WALKER
  cover "entry to two ports waits for the space of one" PORTS < 2 |
    ((forall p : port_t do entry[p] > 0 end) &
     (exists p : port_t do entry[p] > space[p] end) &
     (exists p : port_t do entry[p] <= space[p] end));
  for p : port_t do
    multicast_arrival := event_for(p, MULTICAST);
    assert !multicast_arrival | copies_in_flight[p] > 0 "multicast admission event finds no copy in flight";
    in_flight_less := copies_in_flight[p] - (multicast_arrival ? 1 : 0);
    room := MULTICAST_THRESHOLD - fill_seen(p, MULTICAST) - in_flight_less;
    cover "issue and multicast event of one port in one edge" MULTICAST_THRESHOLD < 2 | (issue & entry[p] > 0 & multicast_arrival);
    cover "issue into the last space of a port" issue & entry[p] > 0 & entry[p] = space[p];
    if issue then
      copies_in_flight[p] := in_flight_less + entry[p];
      staged[p] := staged[p] + entry[p];
      if SPACE_AFTER_ISSUE then
        room := room - entry[p];
      end;
    else
      copies_in_flight[p] := in_flight_less;
    end;
    space[p] := (room > 0 ? room : 0);
  end;
  if issue then
    for p : port_t do
      entry[p] := 0;
    end;
  end;
  if load_0 > 0 | load_1 > 0 then
    entry[0] := load_0;
    if PORTS > 1 then
      entry[PORTS - 1] := load_1;
    end;
  end;

  -- CAPTURE OF FILL AND EVENTS
  if !CREDIT_FILL_ON_TIME | !WALKER_FILL_ON_TIME then
    captured_fill_late := old_captured_fill;
  end;
  captured_fill := old_fill;
  captured_event := admission;

  -- PARTITION OUTPUT REGISTERS
  fill := old_occupancy;
  admission := arrival;

  -- BANK READ
  -- The occupancy of the descriptor's kind falls as the read returns.
  if bank_read.valid then
    assert occupancy[bank_read.port][bank_read.kind] > 0 "bank read finds its occupancy at zero";
    occupancy[bank_read.port][bank_read.kind] := occupancy[bank_read.port][bank_read.kind] - 1;
  end;
  bank_read := grant;

  -- GRANT
  if grant_choice > 0 then
    grant.valid := true;
    if grant_choice <= PORTS then
      grant.port := grant_choice - 1;
      grant.kind := UNICAST;
    else
      grant.port := grant_choice - PORTS - 1;
      grant.kind := MULTICAST;
    end;
    queued[grant.port][grant.kind] := queued[grant.port][grant.kind] - 1;
  else
    set_idle(grant);
  end;

  -- ADMISSION
  -- The comparison takes the occupancy before this edge's bank read lowers it.
  if input.valid then
    admit := old_occupancy[input.port][input.kind] < share(input.kind);
    cover "admission into the last unicast place" input.kind = UNICAST & old_occupancy[input.port][UNICAST] + 1 = UNICAST_SHARE;
    cover "admission into the last multicast place" input.kind = MULTICAST & old_occupancy[input.port][MULTICAST] + 1 = MULTICAST_SHARE;
    cover "admission and bank read on one occupancy in one edge" share(input.kind) < 2 | holds(bank_read, input.port, input.kind) = 1;
    if input.kind = UNICAST then
      assert admit "credited unicast descriptor dropped";
    else
      assert admit "multicast copy dropped";
    end;
    occupancy[input.port][input.kind] := occupancy[input.port][input.kind] + 1;
    queued[input.port][input.kind] := queued[input.port][input.kind] + 1;
  end;
  arrival := input;

  -- PARTITION INPUT REGISTER
  if source = 0 then
    set_idle(input);
  elsif source <= PORTS then
    input.valid := true;
    input.port := source - 1;
    input.kind := UNICAST;
    fabric_credits[source - 1] := fabric_credits[source - 1] - 1;
  else
    input.valid := true;
    input.port := source - PORTS - 1;
    input.kind := MULTICAST;
    staged[source - PORTS - 1] := staged[source - PORTS - 1] - 1;
  end;
end;
end;

-- SHARES
invariant "occupancy within its share"
  forall p : port_t do
    occupancy[p][UNICAST] <= UNICAST_SHARE & occupancy[p][MULTICAST] <= MULTICAST_SHARE
  end;

-- The interface's bound: credits sent less unicast descriptors that reached admission,
-- plus the unicast occupancy, and likewise for copies.
invariant "credits within fill_threshold"
  CHECK_BOUNDS ->
  forall p : port_t do
    fabric_credits[p] + holds(input, p, UNICAST) + occupancy[p][UNICAST] <= FILL_THRESHOLD
  end;

invariant "copies within multicast_threshold"
  CHECK_BOUNDS ->
  forall p : port_t do
    staged[p] + holds(input, p, MULTICAST) + occupancy[p][MULTICAST] <= MULTICAST_THRESHOLD
  end;

-- COUNTS
invariant "occupancy is queued or in the dequeue pipeline"
  forall p : port_t do
    forall k : kind_t do
      occupancy[p][k] = queued[p][k] + holds(grant, p, k) + holds(bank_read, p, k)
    end
  end;

invariant "outstanding counts every credit not yet seen at admission"
  COUNT_OUTSTANDING ->
  forall p : port_t do
    outstanding[p] = fabric_credits[p] + holds(input, p, UNICAST) + holds(arrival, p, UNICAST) +
                     holds(admission, p, UNICAST) + holds(captured_event, p, UNICAST)
  end;

invariant "copies in flight count every copy not yet seen at admission"
  forall p : port_t do
    copies_in_flight[p] = staged[p] + holds(input, p, MULTICAST) + holds(arrival, p, MULTICAST) +
                          holds(admission, p, MULTICAST) + holds(captured_event, p, MULTICAST)
  end;

-- DEADLOCK
liveness "every descriptor leaves and both loops return to rest"
  pipeline_empty() &
  forall p : port_t do
    fabric_credits[p] = 0 & staged[p] = 0 & entry[p] = 0 &
    occupancy[p][UNICAST] = 0 & occupancy[p][MULTICAST] = 0 &
    fill[p][UNICAST] = 0 & fill[p][MULTICAST] = 0 &
    captured_fill[p][UNICAST] = 0 & captured_fill[p][MULTICAST] = 0 &
    loops_at_rest(p)
  end;
