-- Speed bridge window protocol: Gray-coded arm handshake, capture, withdraw, host load, replay, one-side resets.

const
  CAP_DEPTH: 3;
  REP_DEPTH: 2;
  IDS: 4;
  FRAMES: 1;

type
  window_id: 0..IDS-1;
  cap_kind: enum { CAP_SOW, CAP_DATA, CAP_EOW, CAP_ABORT };
  cap_entry: record kind: cap_kind; id: window_id; end;
  rep_kind: enum { REP_DESC, REP_SOW, REP_EOW };
  rep_entry: record kind: rep_kind; id: window_id; host: boolean; end;
  -- {seen, ack}: IDLE 00, SEEN 10, ACK 11, DONE 01
  arm_code: record seen: boolean; ack: boolean; end;
  seq_state: enum { SEQ_INIT, SEQ_IDLE, SEQ_ARMED, SEQ_WITHDRAW, SEQ_CAPTURE, SEQ_LOAD, SEQ_REPLAY };
  link_state: enum { LINK_IDLE, LINK_OPEN };

var
  -- LINK DOMAIN
  arm: arm_code;
  link_req: boolean;          -- arm_req after its synchronizer
  link: link_state;
  link_win: window_id;
  link_frames: 0..FRAMES;
  link_up: boolean;
  abort_pending: boolean;     -- a write was lost, an abort entry is owed
  occasion: window_id;

  -- CAPTURE CROSSING
  cap: array [0..CAP_DEPTH-1] of cap_entry;
  cap_count: 0..CAP_DEPTH;
  cap_ready: boolean;         -- both sides out of the crossing reset
  cap_reset_link: boolean;    -- crossing reset not yet seen by the link side
  cap_reset_mem: boolean;     -- crossing reset not yet seen by the memory side

  -- MEMORY DOMAIN
  seq: seq_state;
  arm_req: boolean;
  mem_view: arm_code;         -- arm code after its synchronizer
  load_request: boolean;
  capture_started: boolean;   -- the expander has read the window's sow
  replay_step: 0..3;
  replay_host: boolean;

  -- REPLAY CROSSING
  rep: array [0..REP_DEPTH-1] of rep_entry;
  rep_count: 0..REP_DEPTH;
  rep_reset_mem: boolean;
  rep_reset_core: boolean;

  -- CORE DOMAIN
  core_have_desc: boolean;
  core_in_window: boolean;
  core_win: window_id;
  core_host: boolean;

  -- GHOST STATE
  acked_win: window_id;       -- the window whose ack the link raised last
  expected_win: window_id;    -- the window the sequencer captures
  sdram_valid: boolean;
  sdram_win: window_id;
  sdram_host: boolean;
  owner_capture: boolean;

-- HELPERS

procedure cap_push(kind: cap_kind; id: window_id);
begin
  assert cap_count < CAP_DEPTH "capture FIFO overflow";
  cap[cap_count].kind := kind;
  cap[cap_count].id := id;
  cap_count := cap_count + 1;
end;

procedure cap_pop();
begin
  for i: 0..CAP_DEPTH-2 do
    cap[i] := cap[i+1];
  end;
  undefine cap[CAP_DEPTH-1];
  cap_count := cap_count - 1;
end;

procedure cap_clear();
begin
  undefine cap;
  cap_count := 0;
end;

procedure rep_push(kind: rep_kind; id: window_id; host: boolean);
begin
  rep[rep_count].kind := kind;
  rep[rep_count].id := id;
  rep[rep_count].host := host;
  rep_count := rep_count + 1;
end;

procedure rep_pop();
begin
  for i: 0..REP_DEPTH-2 do
    rep[i] := rep[i+1];
  end;
  undefine rep[REP_DEPTH-1];
  rep_count := rep_count - 1;
end;

procedure rep_clear();
begin
  undefine rep;
  rep_count := 0;
end;

procedure seq_enter_idle();
begin
  seq := SEQ_IDLE;
  arm_req := false;
  capture_started := false;
  owner_capture := false;
  undefine expected_win;
  replay_step := 0;
  replay_host := false;
end;

procedure link_window_closed();
begin
  link := LINK_IDLE;
  undefine link_win;
  link_frames := 0;
end;

-- LINK DOMAIN RULES

rule "link: arm_req crosses"
  link_req != arm_req
==>
begin
  link_req := arm_req;
end;

rule "link: arm code steps"
  true
==>
begin
  if !arm.seen & !arm.ack & link_req & cap_ready & !cap_reset_link then
    -- the link takes an arm only while the capture crossing is up on both sides
    arm.seen := true;
  elsif arm.seen & !arm.ack & !link_req then
    arm.seen := false;
  elsif arm.seen & arm.ack & !link_req then
    arm.seen := false;
  elsif !arm.seen & arm.ack & mem_view.ack then
    -- DONE is held for four link cycles, which the memory side always samples
    arm.ack := false;
  end;
end;

rule "link: occasion start"
  link_up & link = LINK_IDLE
==>
begin
  if arm.seen & !arm.ack & link_req & !abort_pending & cap_ready & !cap_reset_link then
    -- one arm opens one window
    arm.ack := true;
    acked_win := occasion;
    link := LINK_OPEN;
    link_win := occasion;
    link_frames := FRAMES;
    if cap_ready & cap_count < CAP_DEPTH then
      cap_push(CAP_SOW, occasion);
    else
      abort_pending := true;
    end;
  end;
  occasion := (occasion + 1) % IDS;
end;

rule "link: window frame"
  link = LINK_OPEN
==>
begin
  if !abort_pending & cap_ready & cap_count < CAP_DEPTH then
    if link_frames > 0 then
      cap_push(CAP_DATA, link_win);
      link_frames := link_frames - 1;
    else
      cap_push(CAP_EOW, link_win);
      link_window_closed();
    end;
  else
    abort_pending := true;
    link_window_closed();
  end;
end;

rule "link: owed abort written"
  abort_pending & link = LINK_IDLE & cap_ready & cap_count < CAP_DEPTH
==>
begin
  cap_push(CAP_ABORT, acked_win);
  abort_pending := false;
end;

rule "link: long loss aborts the window"
  link = LINK_OPEN
==>
begin
  abort_pending := true;
  link_window_closed();
  link_up := false;
end;

rule "link: loss of lock outside a window"
  link_up & link = LINK_IDLE
==>
begin
  link_up := false;
end;

rule "link: relock"
  !link_up
==>
begin
  link_up := true;
end;

rule "link: domain reset"
  true
==>
begin
  arm.seen := false;
  arm.ack := false;
  link_req := false;
  link_window_closed();
  link_up := false;
  abort_pending := false;
  cap_clear();
  cap_ready := false;
  cap_reset_mem := true;
end;

-- A crossing reset closes an open window without an abort entry, because the memory side sees
-- the same reset.
rule "link: sees capture crossing reset"
  cap_reset_link
==>
begin
  link_window_closed();
  abort_pending := false;
  cap_reset_link := false;
end;

-- The crossing stays down for the reset and its release synchronizers, longer than arm_req takes
-- to cross, so the link holds the current arm_req by the time the crossing is up.
rule "capture crossing: both sides released"
  !cap_ready & !cap_reset_link & !cap_reset_mem & link_req = arm_req
==>
begin
  cap_ready := true;
end;

-- MEMORY DOMAIN RULES

-- The code is Gray except at a link reset, where ACK or DONE fall to IDLE in one step, so the
-- synchronizer can show any mix of old and new bits for a cycle.
-- The sequencer looks at the code every cycle and the link holds each code for a cycle at least
-- (DONE for four), so an ack is acted on by an armed or withdrawing sequencer before it can change.
ruleset seen: boolean; ack: boolean do
rule "mem: arm code crosses"
  !(mem_view.ack & (seq = SEQ_ARMED | seq = SEQ_WITHDRAW)) &
  ((seen = arm.seen & ack = arm.ack) |
  (!arm.seen & !arm.ack & (seen | ack) & (mem_view.seen | mem_view.ack) &
   (seen -> mem_view.seen) & (ack -> mem_view.ack)))
==>
begin
  mem_view.seen := seen;
  mem_view.ack := ack;
end;
end;

rule "mem: host requests a load"
  !load_request
==>
begin
  load_request := true;
end;

rule "mem: arm"
  seq = SEQ_IDLE & !load_request & !mem_view.seen & !mem_view.ack & cap_ready & !cap_reset_mem
==>
begin
  arm_req := true;
  seq := SEQ_ARMED;
end;

rule "mem: start load"
  seq = SEQ_IDLE & load_request
==>
begin
  seq := SEQ_LOAD;
  sdram_valid := false;
end;

rule "mem: armed"
  seq = SEQ_ARMED
==>
begin
  if mem_view.ack then
    arm_req := false;
    expected_win := acked_win;
    owner_capture := true;
    sdram_valid := false;
    seq := SEQ_CAPTURE;
  elsif load_request then
    arm_req := false;
    seq := SEQ_WITHDRAW;
  end;
end;

rule "mem: armed tick times out"
  seq = SEQ_ARMED & !mem_view.ack
==>
begin
  arm_req := false;
  seq := SEQ_WITHDRAW;
end;

-- A withdrawal ends after a hold-off longer than the round trip of arm_req to the link and of the
-- arm code back, with the code idle. The model stands for the hold-off by requiring that the link
-- has taken the low arm_req and that the code seen is the link's own.
rule "mem: withdraw"
  seq = SEQ_WITHDRAW
==>
begin
  if mem_view.ack then
    expected_win := acked_win;
    owner_capture := true;
    sdram_valid := false;
    seq := SEQ_CAPTURE;
  elsif !mem_view.seen & !link_req & mem_view.seen = arm.seen & mem_view.ack = arm.ack then
    seq_enter_idle();
  end;
end;

rule "mem: capture entry"
  seq = SEQ_CAPTURE & cap_ready & !cap_reset_mem & cap_count > 0
==>
var entry: cap_entry;
begin
  entry := cap[0];
  cap_pop();
  if !capture_started then
    assert entry.kind = CAP_SOW | entry.kind = CAP_ABORT "window without its start";
    assert entry.id = expected_win "entry of a stale window";
    if entry.kind = CAP_SOW then
      capture_started := true;
    else
      seq_enter_idle();
    end;
  else
    assert entry.kind != CAP_SOW "second start inside a window";
    assert entry.id = expected_win "frame of another window";
    if entry.kind = CAP_EOW then
      sdram_valid := true;
      sdram_win := expected_win;
      sdram_host := false;
      owner_capture := false;
      seq := SEQ_REPLAY;
      replay_step := 0;
      replay_host := false;
    elsif entry.kind = CAP_ABORT then
      seq_enter_idle();
    end;
  end;
end;

-- A link reset holds the crossing down far longer than the arm code takes to cross, so the memory
-- side has seen the new code before the crossing comes back up.
rule "mem: sees capture crossing reset"
  cap_reset_mem & mem_view.seen = arm.seen & mem_view.ack = arm.ack
==>
begin
  cap_reset_mem := false;
  if seq = SEQ_CAPTURE then
    seq_enter_idle();
  end;
end;

-- The memory reset and the SDRAM initialization after it (1.07 us and 0.63 us at least) outlast the
-- arm_req synchronizer.
rule "mem: initialized"
  seq = SEQ_INIT & !link_req & !arm.ack & !arm.seen & !mem_view.seen & !mem_view.ack
==>
begin
  seq := SEQ_IDLE;
end;

rule "mem: load done"
  seq = SEQ_LOAD
==>
begin
  load_request := false;
  sdram_valid := true;
  sdram_host := true;
  sdram_win := 0;
  seq := SEQ_REPLAY;
  replay_step := 0;
  replay_host := true;
end;

rule "mem: replay step"
  seq = SEQ_REPLAY & !rep_reset_mem & rep_count < REP_DEPTH
==>
begin
  assert sdram_valid "replay of an incomplete window";
  switch replay_step
  case 0: rep_push(REP_DESC, sdram_win, replay_host);
  case 1: rep_push(REP_SOW, sdram_win, replay_host);
  case 2: rep_push(REP_EOW, sdram_win, replay_host);
  else
  end;
  if replay_step = 2 then
    sdram_valid := false;
    seq_enter_idle();
  else
    replay_step := replay_step + 1;
  end;
end;

rule "mem: sees replay crossing reset"
  rep_reset_mem
==>
begin
  rep_reset_mem := false;
  if seq = SEQ_REPLAY then
    sdram_valid := false;
    seq_enter_idle();
  end;
end;

rule "mem: domain reset"
  true
==>
begin
  seq_enter_idle();
  load_request := false;
  sdram_valid := false;
  undefine sdram_win;
  sdram_host := false;
  seq := SEQ_INIT;
  mem_view.seen := false;
  mem_view.ack := false;
  cap_clear();
  cap_ready := false;
  cap_reset_link := true;
  cap_reset_mem := false;
  rep_clear();
  rep_reset_mem := false;
  rep_reset_core := true;
end;

-- CORE DOMAIN RULES

rule "core: read replay entry"
  !rep_reset_core & rep_count > 0
==>
var entry: rep_entry;
begin
  entry := rep[0];
  rep_pop();
  switch entry.kind
  case REP_DESC:
    assert !core_in_window "descriptor inside a window";
    core_have_desc := true;
    core_win := entry.id;
    core_host := entry.host;
  case REP_SOW:
    assert core_have_desc & !core_in_window "start of window without descriptor";
    assert entry.id = core_win & entry.host = core_host "start of window does not match descriptor";
    core_in_window := true;
  case REP_EOW:
    assert core_in_window & entry.id = core_win "end of window without its start";
    core_in_window := false;
    core_have_desc := false;
    undefine core_win;
    core_host := false;
  end;
end;

rule "core: sees replay crossing reset"
  rep_reset_core
==>
begin
  core_in_window := false;
  core_have_desc := false;
  undefine core_win;
  core_host := false;
  rep_reset_core := false;
end;

rule "core: domain reset"
  true
==>
begin
  core_in_window := false;
  core_have_desc := false;
  undefine core_win;
  core_host := false;
  rep_clear();
  rep_reset_core := false;
  rep_reset_mem := true;
end;

-- START STATE

startstate "power-on"
begin
  arm.seen := false;
  arm.ack := false;
  link_req := false;
  link_window_closed();
  link_up := true;
  abort_pending := false;
  occasion := 0;
  cap_clear();
  cap_ready := true;
  cap_reset_link := false;
  cap_reset_mem := false;
  seq_enter_idle();
  mem_view.seen := false;
  mem_view.ack := false;
  load_request := false;
  rep_clear();
  rep_reset_mem := false;
  rep_reset_core := false;
  core_have_desc := false;
  core_in_window := false;
  undefine core_win;
  core_host := false;
  undefine acked_win;
  sdram_valid := false;
  undefine sdram_win;
  sdram_host := false;
end;

-- PROPERTIES

invariant "capture only into an owned window"
  owner_capture -> seq = SEQ_CAPTURE;

invariant "SDRAM is not written while a window is replayed from it"
  seq = SEQ_REPLAY -> (sdram_valid & !owner_capture);

invariant "no capture entry waits while the sequencer is idle and disarmed"
  (seq = SEQ_IDLE & !arm.seen & !arm.ack & link = LINK_IDLE & !abort_pending & cap_ready &
   mem_view.seen = arm.seen & mem_view.ack = arm.ack) -> cap_count = 0;

liveness "sequencer returns to idle"
  seq = SEQ_IDLE;

liveness "host load is served"
  !load_request;
