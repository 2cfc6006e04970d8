-- SIZES
const
  BANKS: 2;
  WORDS: 2;                 -- word L is in bank L mod BANKS
  BYTES: 1;                 -- byte lanes of a word, four in the block
  COUNT_MAX: 3;             -- counts saturate here
  DRAIN: 4;                 -- cycles from the crossing update to the first readout read

type
  word_t: 0..WORDS-1;
  bank_t: 0..BANKS-1;
  byte_t: 0..BYTES-1;
  count_t: 0..COUNT_MAX;
  shift_t: 0..2;
  drain_t: 0..DRAIN;
  data_t: array [byte_t] of count_t;

  lane_t: enum {UPDATE, SWEEP};
  stage_t: enum {U0, U1, U2, U3, H1, H2};
  mode_t: enum {LIVE, DRAINING, READOUT, FROZEN};

  entry_t: record
    valid: boolean;
    word: word_t;
    byte: byte_t;           -- update lane only
    data: data_t;           -- read data in U1 and U2, merged word from U3 on
  end;

  address_t: record
    valid: boolean;
    word: word_t;
  end;

  port_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

-- STATE
var
  mem: array [word_t] of data_t;
  pipe: array [lane_t] of array [stage_t] of entry_t;
  shift: shift_t;

  sweep_due: boolean;
  sweep_word: word_t;

  mode: mode_t;
  drain: drain_t;
  read_next: word_t;
  read_done: boolean;
  read_addr: address_t;     -- readout address on port A
  read_data: port_t;        -- readout word in the bank read register

  ghost: array [word_t] of data_t;

-- HELPERS
function bank(word: word_t): bank_t;
begin
  return word % BANKS;
end;

function increment(data: data_t; lane: byte_t): data_t;
var result: data_t;
begin
  result := data;
  if result[lane] < COUNT_MAX then
    result[lane] := result[lane] + 1;
  end;
  return result;
end;

function decay(data: data_t): data_t;
var result: data_t;
begin
  for b: byte_t do
    result[b] := data[b] - (data[b] + (1 << shift) - 1) / (1 << shift);
  end;
  return result;
end;

function holds(lane: lane_t; stage: stage_t; word: word_t): boolean;
begin
  return pipe[lane][stage].valid & pipe[lane][stage].word = word;
end;

function in_flight(word: word_t): boolean;
begin
  return exists lane: lane_t do
           holds(lane, U0, word) | holds(lane, U1, word) |
           holds(lane, U2, word) | holds(lane, U3, word)
         end;
end;

function written_now(word: word_t): boolean;
begin
  return holds(UPDATE, U3, word) | holds(SWEEP, U3, word);
end;

-- Newest copy of a word for the update lane's U2. U3 holds the write of
-- d = 1, H1 of d = 2 and H2 of d = 3. Two lanes never hold one word in the
-- same stage, because they never issue to one bank in the same cycle.
function newest_copy(word: word_t): data_t;
begin
  for lane: lane_t do
    if holds(lane, U3, word) then return pipe[lane][U3].data; end;
  end;
  for lane: lane_t do
    if holds(lane, H1, word) then return pipe[lane][H1].data; end;
  end;
  for lane: lane_t do
    if holds(lane, H2, word) then return pipe[lane][H2].data; end;
  end;
  error "no copy in flight";
end;

function no_newer_copy(word: word_t): boolean;
begin
  return !exists lane: lane_t do
            holds(lane, U3, word) | holds(lane, H1, word) | holds(lane, H2, word)
          end;
end;

function unresolved(lane: lane_t): boolean;
begin
  return pipe[lane][U2].valid &
         (lane = SWEEP | no_newer_copy(pipe[lane][U2].word)) &
         exists b: byte_t do isundefined(pipe[lane][U2].data[b]) end;
end;

function readout_unresolved(): boolean;
begin
  return read_data.valid &
         exists b: byte_t do isundefined(read_data.data[b]) end;
end;

function read_may_issue(): boolean;
begin
  return (mode = DRAINING & drain = 0) |
         (mode = READOUT & !read_done & !isundefined(read_next));
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_port(var port: port_t);
begin
  undefine port;
  port.valid := false;
end;

procedure clear_address(var address: address_t);
begin
  undefine address;
  address.valid := false;
end;

-- RESET
ruleset s: shift_t do
  startstate "reset"
  begin
    undefine pipe;
    for lane: lane_t do
      for stage: stage_t do
        pipe[lane][stage].valid := false;
      end;
    end;
    for w: word_t do
      for b: byte_t do
        mem[w][b] := 0;
        ghost[w][b] := 0;
      end;
    end;
    shift := s;
    sweep_due := false;
    sweep_word := 0;
    mode := LIVE;
    undefine drain;
    undefine read_next;
    undefine read_done;
    clear_address(read_addr);
    clear_port(read_data);
  end;
end;

-- SRAM READ ON A WRITE EDGE
-- A read and a write of one address on the same edge give undefined read
-- data. The bytes stay undefined until the merge or the readout uses them,
-- and these rules then pick any value.
ruleset lane: lane_t; b: byte_t; value: count_t do
  rule "undefined read data"
    pipe[lane][U2].valid & isundefined(pipe[lane][U2].data[b]) &
    (lane = SWEEP | no_newer_copy(pipe[lane][U2].word))
  ==>
  begin
    pipe[lane][U2].data[b] := value;
  end;
end;

ruleset b: byte_t; value: count_t do
  rule "undefined readout data"
    read_data.valid & isundefined(read_data.data[b])
  ==>
  begin
    read_data.data[b] := value;
  end;
end;

-- CLOCK CYCLE
ruleset update: boolean; update_word: word_t; update_byte: byte_t;
        freeze: boolean; tick: boolean; read_go: boolean; rearm: boolean do
  rule "cycle"
    !unresolved(UPDATE) & !unresolved(SWEEP) & !readout_unresolved() &
    (update | (update_word = 0 & update_byte = 0)) &
    (mode = LIVE | (!update & !freeze)) &
    (read_go -> read_may_issue()) &
    (rearm -> mode = FROZEN)
  ==>
  var
    next: array [lane_t] of array [stage_t] of entry_t;
    next_read_addr: address_t;
    next_read_data: port_t;
    update_issues: boolean;
    sweep_issues: boolean;
  begin
    -- port A reads
    for lane: lane_t do
      next[lane][U1] := pipe[lane][U0];
      if pipe[lane][U0].valid then
        next[lane][U1].data := mem[pipe[lane][U0].word];
        if written_now(pipe[lane][U0].word) then
          undefine next[lane][U1].data;
        end;
      end;
    end;

    clear_port(next_read_data);
    if read_addr.valid then
      next_read_data.valid := true;
      next_read_data.word := read_addr.word;
      next_read_data.data := mem[read_addr.word];
      if written_now(read_addr.word) then
        undefine next_read_data.data;
      end;
    end;

    -- U2 merge and operation
    next[UPDATE][U3] := pipe[UPDATE][U2];
    if pipe[UPDATE][U2].valid then
      if no_newer_copy(pipe[UPDATE][U2].word) then
        next[UPDATE][U3].data := increment(pipe[UPDATE][U2].data, pipe[UPDATE][U2].byte);
      else
        next[UPDATE][U3].data := increment(newest_copy(pipe[UPDATE][U2].word), pipe[UPDATE][U2].byte);
      end;
    end;

    -- The sweep lane takes its read data without a merge. The issue rule keeps
    -- every older operation on its word at least four cycles ahead.
    next[SWEEP][U3] := pipe[SWEEP][U2];
    if pipe[SWEEP][U2].valid then
      next[SWEEP][U3].data := decay(pipe[SWEEP][U2].data);
    end;

    -- shift the rest
    for lane: lane_t do
      next[lane][U2] := pipe[lane][U1];
      next[lane][H1] := pipe[lane][U3];
      next[lane][H2] := pipe[lane][H1];
    end;

    -- port B writes
    for lane: lane_t do
      if pipe[lane][U3].valid then
        mem[pipe[lane][U3].word] := pipe[lane][U3].data;
      end;
    end;

    -- readout data check
    if read_data.valid then
      assert read_data.data = ghost[read_data.word] "readout word differs from the applied updates";
      if read_data.word = WORDS - 1 then
        read_done := true;
      end;
    end;

    -- update issue
    update_issues := update & mode = LIVE;
    clear_entry(next[UPDATE][U0]);
    if update_issues then
      next[UPDATE][U0].valid := true;
      next[UPDATE][U0].word := update_word;
      next[UPDATE][U0].byte := update_byte;
      ghost[update_word] := increment(ghost[update_word], update_byte);
    end;

    -- sweep issue
    -- With only two words the sweeper would come back to a word within three
    -- cycles, which the 6144-word walk never does, so the model forbids it.
    sweep_issues := mode = LIVE & sweep_due &
                    !(update_issues & bank(update_word) = bank(sweep_word)) &
                    !holds(UPDATE, U0, sweep_word) &
                    !holds(UPDATE, U1, sweep_word) &
                    !holds(UPDATE, U2, sweep_word) &
                    !holds(SWEEP, U0, sweep_word) &
                    !holds(SWEEP, U1, sweep_word) &
                    !holds(SWEEP, U2, sweep_word);
    clear_entry(next[SWEEP][U0]);
    if sweep_issues then
      next[SWEEP][U0].valid := true;
      next[SWEEP][U0].word := sweep_word;
      ghost[sweep_word] := decay(ghost[sweep_word]);
      sweep_word := (sweep_word + 1) % WORDS;
      sweep_due := tick;
    elsif !sweep_due then
      sweep_due := tick;
    end;

    -- freeze, drain, readout and rearm
    clear_address(next_read_addr);
    if mode = LIVE & freeze then
      mode := DRAINING;
      drain := DRAIN - 1;
    elsif mode = DRAINING then
      if drain > 0 then
        drain := drain - 1;
      else
        undefine drain;
        mode := READOUT;
        read_next := 0;
        read_done := false;
      end;
    elsif mode = READOUT & read_done then
      mode := FROZEN;
      undefine read_next;
      undefine read_done;
    elsif mode = FROZEN & rearm then
      mode := LIVE;
    end;

    if read_go then
      next_read_addr.valid := true;
      next_read_addr.word := read_next;
      if read_next < WORDS - 1 then
        read_next := read_next + 1;
      else
        undefine read_next;
      end;
    end;

    -- Held writes that no update will compare with are dropped, so that
    -- states differ only in what can still matter.
    for lane: lane_t do
      if !next[UPDATE][U2].valid then
        clear_entry(next[lane][H2]);
        if !next[UPDATE][U1].valid then
          clear_entry(next[lane][H1]);
        end;
      end;
    end;

    -- Read data that a newer copy will replace at U2 is dropped too.
    for lane: lane_t do
      if next[UPDATE][U1].valid &
         ((next[lane][U2].valid & next[lane][U2].word = next[UPDATE][U1].word) |
          (next[lane][U3].valid & next[lane][U3].word = next[UPDATE][U1].word) |
          (next[lane][H1].valid & next[lane][H1].word = next[UPDATE][U1].word)) then
        undefine next[UPDATE][U1].data;
      end;
    end;

    pipe := next;
    read_addr := next_read_addr;
    read_data := next_read_data;
  end;
end;

-- PORTS
function port_a_users(b: bank_t): 0..3;
var users: 0..3;
begin
  users := 0;
  for lane: lane_t do
    if pipe[lane][U0].valid & bank(pipe[lane][U0].word) = b then
      users := users + 1;
    end;
  end;
  if read_addr.valid & bank(read_addr.word) = b then
    users := users + 1;
  end;
  return users;
end;

invariant "one port A access a bank"
  forall b: bank_t do port_a_users(b) <= 1 end;

invariant "one port B write a bank"
  pipe[UPDATE][U3].valid & pipe[SWEEP][U3].valid ->
    bank(pipe[UPDATE][U3].word) != bank(pipe[SWEEP][U3].word);

-- DATA
invariant "stored word equals applied operations"
  forall w: word_t do
    !in_flight(w) -> mem[w] = ghost[w]
  end;

-- PROGRESS
liveness "readout finishes and the histogram goes live" mode = LIVE;
liveness "sweeper issues" !sweep_due;
