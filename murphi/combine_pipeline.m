-- Rotate-accumulate pipeline, cycle by cycle, with its forwarding and the bin buffer slot ring.

const
  TONES: 2;          -- accumulator tones of a window
  TAPS: 3;           -- updates per tone, on consecutive cycles unless a bubble intervenes
  WINDOWS: 2;        -- windows of a grid
  SLOTS: 2;          -- bin buffer slots
  VALUES: 3;         -- products and sums are kept modulo VALUES

type
  tone_t: 0..TONES-1;
  tap_t: 0..TAPS-1;
  window_t: 0..WINDOWS-1;
  value_t: 0..VALUES-1;
  slot_t: 0..SLOTS-1;
  addend_t: enum { ADD_ZERO, ADD_ONE_AHEAD, ADD_TWO_AHEAD, ADD_SRAM };
  slot_state: enum { SLOT_FREE, SLOT_CLAIMED, SLOT_FULL, SLOT_READ };

  update: record
    valid: boolean;
    tone: tone_t;
    product: value_t;
    expected: value_t;     -- sum a sequential machine would form
    addend: addend_t;
    read_undefined: boolean;
    read_data: value_t;
    sum: value_t;
    last_of_window: boolean;
    slot: slot_t;
  end;

var
  -- ISSUE (S0 to S5 folded: an update reaches S6 in issue order)
  issue_window: window_t;
  issue_tone: tone_t;
  issue_tap: tap_t;
  issuing: boolean;        -- a window is being issued
  issue_slot: slot_t;
  grid_done: boolean;

  -- ACCUMULATE STAGES
  s6: update;
  s7: update;
  s8: update;
  s9: update;
  sram: array [tone_t] of value_t;

  -- SHADOW
  shadow: array [tone_t] of value_t;

  -- BIN BUFFER RING
  slot: array [slot_t] of slot_state;
  claim_ptr: slot_t;
  fill_ptr: slot_t;
  start_ptr: slot_t;
  release_ptr: slot_t;
  windows_claimed: 0..WINDOWS;
  windows_filled: 0..WINDOWS;

-- STAGE HELPERS

procedure clear_update(var u: update);
begin
  u.valid := false;
  undefine u.tone;
  undefine u.product;
  undefine u.expected;
  undefine u.addend;
  undefine u.read_undefined;
  undefine u.read_data;
  undefine u.sum;
  undefine u.last_of_window;
  undefine u.slot;
end;

-- One clock edge. issue: an update enters S6 this cycle (false: a bubble, such as a weight write).
-- product: its product. claim, fill: the sequencer claims a slot, the FFT closes the slot it fills.
ruleset issue: boolean; product: value_t; claim: boolean; fill: boolean do
rule "clock"
  (issue | product = 0)
==>
var
  next6: update;
  next7: update;
  next8: update;
  next9: update;
  addend_value: value_t;
  release: boolean;
begin
  -- S9: sum held one more cycle
  next9 := s8;

  -- S8: registered sum, written to the SRAM during this cycle
  next8 := s7;
  if s7.valid then
    -- S7: addend chosen in the order of the forwarding multiplexer
    switch s7.addend
    case ADD_ZERO:      addend_value := 0;
    case ADD_ONE_AHEAD: assert s8.valid & s8.tone = s7.tone "one-ahead forward without its source";
                        addend_value := s8.sum;
    case ADD_TWO_AHEAD: assert s9.valid & s9.tone = s7.tone "two-ahead forward without its source";
                        addend_value := s9.sum;
    case ADD_SRAM:      assert !s7.read_undefined "undefined accumulator read used";
                        addend_value := s7.read_data;
    end;
    next8.sum := (addend_value + s7.product) % VALUES;
    assert next8.sum = s7.expected "accumulator sum differs from the sequential result";
  end;

  -- S7: the update of S6 moves on, with its SRAM read data
  next7 := s6;
  if s6.valid & s6.addend = ADD_SRAM then
    next7.read_data := sram[s6.tone];
    -- a read of the word written in the same cycle returns no defined data
    next7.read_undefined := s8.valid & s8.tone = s6.tone;
  end;

  -- SRAM write of S8
  if s8.valid then
    sram[s8.tone] := s8.sum;
  end;

  -- S6: a new update in issue order
  clear_update(next6);
  release := false;
  if issue & issuing then
    next6.valid := true;
    next6.tone := issue_tone;
    next6.product := product;
    next6.slot := issue_slot;
    next6.read_undefined := false;
    undefine next6.read_data;
    if issue_window = 0 & issue_tap = 0 then
      shadow[issue_tone] := product;
    else
      shadow[issue_tone] := (shadow[issue_tone] + product) % VALUES;
    end;
    next6.expected := shadow[issue_tone];
    -- forwarding decision, compared with the two updates ahead
    if issue_window = 0 & issue_tap = 0 then
      next6.addend := ADD_ZERO;
    elsif s6.valid & s6.tone = issue_tone then
      next6.addend := ADD_ONE_AHEAD;
    elsif s7.valid & s7.tone = issue_tone then
      next6.addend := ADD_TWO_AHEAD;
    else
      next6.addend := ADD_SRAM;
    end;
    next6.last_of_window := issue_tone = TONES-1 & issue_tap = TAPS-1;

    -- issue counters
    if issue_tap < TAPS-1 then
      issue_tap := issue_tap + 1;
    else
      issue_tap := 0;
      if issue_tone < TONES-1 then
        issue_tone := issue_tone + 1;
      else
        issue_tone := 0;
        issuing := false;
        release := true;
        if issue_window = WINDOWS-1 then
          grid_done := true;
        else
          issue_window := issue_window + 1;
        end;
      end;
    end;
  end;

  -- COMBINE SIDE OF THE RING
  -- The slot is released with the issue of its last update, which the bin read of S3 has passed.
  if release then
    assert slot[release_ptr] = SLOT_READ "release of a slot the combine does not own";
    slot[release_ptr] := SLOT_FREE;
    release_ptr := (release_ptr + 1) % SLOTS;
  end;
  if !issuing & !grid_done & !release & slot[start_ptr] = SLOT_FULL then
    slot[start_ptr] := SLOT_READ;
    issue_slot := start_ptr;
    start_ptr := (start_ptr + 1) % SLOTS;
    issuing := true;
  end;

  -- FFT SIDE OF THE RING
  if fill & slot[fill_ptr] = SLOT_CLAIMED then
    slot[fill_ptr] := SLOT_FULL;
    fill_ptr := (fill_ptr + 1) % SLOTS;
    windows_filled := windows_filled + 1;
  end;
  if claim & windows_claimed < WINDOWS & slot[claim_ptr] = SLOT_FREE then
    slot[claim_ptr] := SLOT_CLAIMED;
    claim_ptr := (claim_ptr + 1) % SLOTS;
    windows_claimed := windows_claimed + 1;
  end;

  s6 := next6;
  s7 := next7;
  s8 := next8;
  s9 := next9;

  -- NEXT GRID
  -- The finished grid is handed over and the next one starts on the stale words.
  if grid_done & !s6.valid & !s7.valid & !s8.valid & !s9.valid then
    assert forall t: tone_t do sram[t] = shadow[t] end "handed-over grid differs";
    grid_done := false;
    issue_window := 0;
    windows_claimed := 0;
    windows_filled := 0;
  end;
end;
end;

startstate "reset"
begin
  issue_window := 0;
  issue_tone := 0;
  issue_tap := 0;
  issuing := false;
  undefine issue_slot;
  grid_done := false;
  clear_update(s6);
  clear_update(s7);
  clear_update(s8);
  clear_update(s9);
  -- the accumulator SRAM keeps old contents over a reset
  undefine sram;
  for t: tone_t do
    shadow[t] := 0;
  end;
  for s: slot_t do
    slot[s] := SLOT_FREE;
  end;
  claim_ptr := 0;
  fill_ptr := 0;
  start_ptr := 0;
  release_ptr := 0;
  windows_claimed := 0;
  windows_filled := 0;
end;

-- PROPERTIES

invariant "an issuing window owns its slot"
  issuing -> slot[issue_slot] = SLOT_READ;

invariant "at most one slot is read at a time"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a] = SLOT_READ) -> slot[b] != SLOT_READ
  end end;

invariant "the combine never reads a slot the FFT still fills"
  issuing -> (issue_slot != fill_ptr | slot[fill_ptr] != SLOT_CLAIMED);

liveness "grids keep completing"
  grid_done;
