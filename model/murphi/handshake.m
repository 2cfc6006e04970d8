-- SIZES
const
  COUNTER_MOD: 8;           -- 3-bit command counters
  RESET_COVERS_HANDSHAKE: true;
  LOAD_BEFORE_REQUEST: true;  -- false raises the request on the load edge
  DROP_FIRST_AFTER_RESET: true;  -- false lets the core take the word held over its reset

type
  counter_t: 0..COUNTER_MOD-1;
  edge_count_t: 0..3;
  value_t: 0..1;

  image_t: record
    fresh: boolean;
    command: counter_t;
    value: value_t;
  end;

  core_state_t: enum {CORE_IDLE, CORE_ACKED};
  host_t: enum {HOST_NONE, HOST_WRITE_0, HOST_WRITE_1, HOST_COMMAND};
  pending_t: enum {NONE, DUE, MAY_BE_LOST, MUST_DROP};

-- STATE
var
  -- ring domain
  ring_reset: boolean;
  ring_image: image_t;
  loaded: boolean;
  request: boolean;
  hold: image_t;              -- holding register, no reset
  ack_sync: array [1..2] of boolean;
  ring_reset_due: boolean;    -- reset asserted on the last ring_clk edge
  edges_since_reset: edge_count_t;  -- saturates at 3

  -- core domain
  core_reset: boolean;
  core_value: value_t;
  core_state: core_state_t;   -- acknowledge is high in CORE_ACKED
  core_first: boolean;        -- the next word is acknowledged, not taken
  req_sync: array [1..2] of boolean;
  reference_valid: boolean;
  reference: counter_t;

  -- checking
  pending: pending_t;
  core_has_hold: boolean;
  core_dropped_hold: boolean;
  hold_stale: boolean;        -- a write since the last load
  core_needs_load: boolean;   -- hold was stale when the core reset ended
  core_reset_since_load: boolean;
  hold_written: boolean;      -- loaded on the last ring_clk edge
  synced: boolean;
  quiet: boolean;             -- no further resets

-- HELPERS
function request_level(): boolean;
begin
  return !ring_reset & request;
end;

function acknowledge(): boolean;
begin
  return !core_reset & core_state = CORE_ACKED;
end;

function commands_settled(): boolean;
begin
  return !ring_reset & !core_reset & reference_valid & !isundefined(hold.command) &
         reference = ring_image.command & hold.command = ring_image.command;
end;

function hold_torn(): boolean;
begin
  return isundefined(hold.fresh) | isundefined(hold.command) | isundefined(hold.value);
end;

procedure ring_to_reset();
begin
  ring_image.fresh := true;
  ring_image.command := 0;
  ring_image.value := 0;
  loaded := false;
  request := false;

  -- The acknowledge synchronizer resets high, so nothing is loaded until the
  -- ring has seen the acknowledge low.
  ack_sync[1] := true;
  ack_sync[2] := true;

  hold_written := false;
  hold_stale := true;
  edges_since_reset := 0;
end;

procedure core_to_reset();
begin
  core_value := 0;
  core_state := CORE_IDLE;
  core_first := DROP_FIRST_AFTER_RESET;
  req_sync[1] := false;
  req_sync[2] := false;
  reference_valid := false;
  undefine reference;
end;

-- POWER-UP
-- The holding register powers up with any contents.
ruleset command: counter_t; value: value_t; fresh: boolean do
  startstate "power-up"
  begin
    ring_reset := false;
    core_reset := false;
    ring_to_reset();
    core_to_reset();
    hold.fresh := fresh;
    hold.command := command;
    hold.value := value;
    ring_reset_due := false;
    pending := NONE;
    core_has_hold := false;
    core_dropped_hold := false;
    core_needs_load := true;
    core_reset_since_load := true;
    synced := false;
    quiet := false;
  end;
end;

-- RING CLOCK
procedure ring_edge(host: host_t; torn: boolean);
var
  ack_seen: boolean;
begin
  ack_seen := ack_sync[2];
  ack_sync[2] := ack_sync[1];
  ack_sync[1] := acknowledge();
  hold_written := false;
  if edges_since_reset < 3 then
    edges_since_reset := edges_since_reset + 1;
  end;

  -- handshake
  if request & ack_seen then
    assert core_has_hold | core_dropped_hold | core_reset_since_load
      "acknowledge for an image the core did not take";
    ring_image.fresh := false;
    loaded := false;
    request := false;
    synced := core_has_hold & hold.value = ring_image.value &
              hold.command = ring_image.command;
  elsif !loaded & !ack_seen then
    assert !req_sync[1] & !req_sync[2] & !acknowledge()
      "holding register loaded while the core may capture it";
    if torn then
      undefine hold;
    else
      hold := ring_image;
    end;
    hold_stale := torn;
    core_needs_load := false;
    loaded := true;
    request := !LOAD_BEFORE_REQUEST;
    hold_written := true;
    core_has_hold := false;
    core_dropped_hold := false;
    core_reset_since_load := false;
  elsif loaded & !ack_seen then
    request := true;
  elsif loaded & !request then
    error "acknowledge before the request rose";
  end;

  -- register writes from the ring
  switch host
  case HOST_WRITE_0, HOST_WRITE_1:
    ring_image.value := (host = HOST_WRITE_1 ? 1 : 0);
    synced := false;
    hold_stale := true;
  case HOST_COMMAND:
    ring_image.command := (ring_image.command + 1) % COUNTER_MOD;
    synced := false;
    hold_stale := true;
    if core_reset then
      pending := MUST_DROP;
    elsif reference_valid then
      pending := DUE;
    else
      pending := MAY_BE_LOST;
    end;
  end;
end;

-- A frame that starts after a ring reset writes on the fourth edge at the
-- earliest, so the host stays idle for three edges.
ruleset host: host_t do
  rule "ring_clk edge"
    !ring_reset & !ring_reset_due &
    (host != HOST_NONE -> edges_since_reset = 3) &
    (host = HOST_COMMAND -> (pending = NONE |
                             ((pending = MAY_BE_LOST | pending = MUST_DROP) & commands_settled())))
  ==>
  begin
    ring_edge(host, false);
  end;
end;

-- A ring reset that hits a load edge leaves the holding register undefined,
-- because it samples the image while the image flops are being reset. The
-- reset takes effect before the next ring_clk edge, and the core may step in
-- between.
rule "ring_clk edge torn by a ring reset"
  !ring_reset & !ring_reset_due & !quiet & !loaded & !ack_sync[2]
==>
begin
  ring_edge(HOST_NONE, true);
  ring_reset_due := true;
end;

-- CORE CLOCK
rule "clk edge"
  !core_reset
==>
var
  req_seen: boolean;
begin
  req_seen := req_sync[2];
  req_sync[2] := req_sync[1];
  req_sync[1] := request_level();

  switch core_state
  case CORE_IDLE:
    if req_seen & core_first then
      -- the word held over the core reset is acknowledged and dropped
      core_first := false;
      core_state := CORE_ACKED;
      core_dropped_hold := true;
    elsif req_seen then
      assert !hold_torn() "torn holding register captured";
      core_value := hold.value;
      if !reference_valid | hold.fresh then
        -- first image after a reset only sets the reference
        assert !(pending = DUE & hold.command = ring_image.command)
          "issued command dropped";
        assert reference_valid | !core_needs_load
          "first image after a core reset lacks a write made before the reset ended";
        reference := hold.command;
        reference_valid := true;
        if (pending = MAY_BE_LOST | pending = MUST_DROP) & hold.command = ring_image.command then
          pending := NONE;
        end;
      elsif hold.command != reference then
        assert pending != MUST_DROP "command written during a core reset executed";
        assert pending != NONE "command executed twice or by a reset";
        pending := NONE;
        reference := hold.command;
      end;
      core_state := CORE_ACKED;
      core_has_hold := true;
    end;
  case CORE_ACKED:
    if !req_seen then
      core_state := CORE_IDLE;
    end;
  end;
end;

-- RESETS
-- A reset is held until the other side has seen it and finished its half of
-- the handshake. The specification's minimum length of 8 ring_clk cycles is
-- what guarantees this, because the core side needs about three clk cycles.
rule "ring reset asserted"
  ring_reset_due | (!ring_reset & !quiet)
==>
begin
  ring_reset := true;
  ring_reset_due := false;
  ring_to_reset();
  synced := false;
  if pending = DUE then
    pending := MAY_BE_LOST;
  end;
end;

rule "ring reset released"
  ring_reset &
  (RESET_COVERS_HANDSHAKE -> (!req_sync[1] & !req_sync[2] & !acknowledge()))
==>
begin
  ring_reset := false;
end;

rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  core_to_reset();
  core_has_hold := false;
  core_dropped_hold := false;
  core_reset_since_load := true;
  synced := false;
  if pending = DUE then
    pending := MAY_BE_LOST;
  end;
end;

rule "core reset released"
  core_reset &
  (RESET_COVERS_HANDSHAKE -> (!ack_sync[1] & !ack_sync[2]))
==>
begin
  core_reset := false;
  core_needs_load := hold_stale;
end;

rule "no further resets"
  !quiet
==>
begin
  quiet := true;
end;

-- IMAGES
invariant "core image agrees after a round trip"
  synced -> (core_value = ring_image.value & reference_valid &
             reference = ring_image.command);

invariant "no request over a word loaded on the same edge"
  request_level() -> !hold_written;

invariant "core holds what it acknowledged"
  acknowledge() & core_has_hold -> core_value = hold.value;

-- PROGRESS
-- A state with quiet set can be reached from every state, so these cover the
-- handshake with no further resets.
liveness "images agree" synced;
liveness "command executed" pending != DUE;
liveness "dropped command settled" pending != MUST_DROP;
