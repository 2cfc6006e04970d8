-- SIZES
const
  COUNTER_MOD: 8;           -- 3-bit command counters
  RESET_COVERS_HANDSHAKE: true;

type
  counter_t: 0..COUNTER_MOD-1;
  value_t: 0..1;

  image_t: record
    fresh: boolean;
    command: counter_t;
    value: value_t;
  end;

  ring_state_t: enum {RING_IDLE, RING_REQUEST, RING_RELEASE};
  core_state_t: enum {CORE_IDLE, CORE_ACKED};
  host_t: enum {HOST_NONE, HOST_WRITE_0, HOST_WRITE_1, HOST_COMMAND};
  pending_t: enum {NONE, DUE, MAY_BE_LOST};

-- STATE
var
  -- ring domain
  ring_reset: boolean;
  ring_image: image_t;
  ring_state: ring_state_t;   -- request is high in RING_REQUEST
  hold: image_t;              -- holding register, no reset
  ack_sync: array [1..2] of boolean;

  -- core domain
  core_reset: boolean;
  core_value: value_t;
  core_state: core_state_t;   -- acknowledge is high in CORE_ACKED
  req_sync: array [1..2] of boolean;
  reference_valid: boolean;
  reference: counter_t;

  -- checking
  pending: pending_t;
  core_has_hold: boolean;
  core_reset_since_load: boolean;
  synced: boolean;
  quiet: boolean;             -- no further resets

-- HELPERS
function request(): boolean;
begin
  return !ring_reset & ring_state = RING_REQUEST;
end;

function acknowledge(): boolean;
begin
  return !core_reset & core_state = CORE_ACKED;
end;

function commands_settled(): boolean;
begin
  return !ring_reset & !core_reset & reference_valid &
         reference = ring_image.command & hold.command = ring_image.command;
end;

procedure ring_to_reset();
begin
  ring_image.fresh := true;
  ring_image.command := 0;
  ring_image.value := 0;
  ring_state := RING_IDLE;
  ack_sync[1] := false;
  ack_sync[2] := false;
end;

procedure core_to_reset();
begin
  core_value := 0;
  core_state := CORE_IDLE;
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
    pending := NONE;
    core_has_hold := false;
    core_reset_since_load := true;
    synced := false;
    quiet := false;
  end;
end;

-- RING CLOCK
ruleset host: host_t do
  rule "ring_clk edge"
    !ring_reset &
    (host = HOST_COMMAND -> (pending = NONE | (pending = MAY_BE_LOST & commands_settled())))
  ==>
  var
    ack_seen: boolean;
  begin
    ack_seen := ack_sync[2];
    ack_sync[2] := ack_sync[1];
    ack_sync[1] := acknowledge();

    -- handshake
    switch ring_state
    case RING_IDLE, RING_RELEASE:
      if ring_state = RING_IDLE then
        assert !ack_seen "acknowledge with no request outstanding";
      end;
      if !ack_seen then
        assert !req_sync[1] & !req_sync[2] & !acknowledge()
          "holding register loaded while the core may capture it";
        hold := ring_image;
        ring_state := RING_REQUEST;
        core_has_hold := false;
        core_reset_since_load := false;
      end;
    case RING_REQUEST:
      if ack_seen then
        assert core_has_hold | core_reset_since_load
          "acknowledge for an image the core did not take";
        ring_image.fresh := false;
        ring_state := RING_RELEASE;
        synced := core_has_hold & hold.value = ring_image.value &
                  hold.command = ring_image.command;
      end;
    end;

    -- register writes from the ring
    switch host
    case HOST_WRITE_0, HOST_WRITE_1:
      ring_image.value := (host = HOST_WRITE_1 ? 1 : 0);
      synced := false;
    case HOST_COMMAND:
      ring_image.command := (ring_image.command + 1) % COUNTER_MOD;
      synced := false;
      pending := (reference_valid & !core_reset ? DUE : MAY_BE_LOST);
    end;
  end;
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
  req_sync[1] := request();

  switch core_state
  case CORE_IDLE:
    if req_seen then
      core_value := hold.value;
      if !reference_valid | hold.fresh then
        -- first image after a reset only sets the reference
        assert !(pending = DUE & hold.command = ring_image.command)
          "issued command dropped";
        reference := hold.command;
        reference_valid := true;
        if pending = MAY_BE_LOST & hold.command = ring_image.command then
          pending := NONE;
        end;
      elsif hold.command != reference then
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
  !ring_reset & !quiet
==>
begin
  ring_reset := true;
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

invariant "core holds what it acknowledged"
  acknowledge() & !core_reset_since_load -> core_value = hold.value;

-- PROGRESS
-- A state with quiet set can be reached from every state, so these cover the
-- handshake with no further resets.
liveness "images agree" synced;
liveness "command executed" pending != DUE;
