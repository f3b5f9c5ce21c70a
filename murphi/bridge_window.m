-- Speed bridge window protocol: arm, grant, capture, withdraw, host load, replay and one-side resets.

const
  CAP_DEPTH: 3;
  REP_DEPTH: 2;
  IDS: 4;
  FRAMES: 1;

type
  window_id: 0..IDS-1;
  cap_kind: enum { CAP_SOW, CAP_DATA, CAP_EOW, CAP_ABORT, CAP_DISARM };
  cap_entry: record kind: cap_kind; id: window_id; end;
  rep_kind: enum { REP_DESC, REP_SOW, REP_EOW };
  rep_entry: record kind: rep_kind; id: window_id; host: boolean; end;
  seq_state: enum { SEQ_IDLE, SEQ_ARMED, SEQ_CAPTURE, SEQ_WAIT_DISARM, SEQ_WITHDRAW,
                    SEQ_LOAD, SEQ_REPLAY };
  link_state: enum { LINK_IDLE, LINK_OPEN };

var
  -- LINK DOMAIN
  link: link_state;
  link_req: boolean;          -- synchronized arm_req
  link_armed: boolean;        -- may open one window
  link_disarm_due: boolean;   -- saw arm_req fall, marker not written yet
  link_win: window_id;
  link_frames: 0..FRAMES;
  link_up: boolean;
  occasion: window_id;

  -- CAPTURE CROSSING
  cap: array [0..CAP_DEPTH-1] of cap_entry;
  cap_count: 0..CAP_DEPTH;
  cap_reset_mem: boolean;     -- crossing reset not yet seen by the memory side
  cap_reset_link: boolean;    -- crossing reset not yet seen by the link side

  -- MEMORY DOMAIN
  seq: seq_state;
  arm_req: boolean;
  load_request: boolean;
  capture_win: window_id;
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
  sdram_valid: boolean;       -- SDRAM holds one complete window
  sdram_win: window_id;
  sdram_host: boolean;
  sdram_owner_capture: boolean;

-- CROSSING HELPERS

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
  sdram_owner_capture := false;
  undefine capture_win;
  replay_step := 0;
  replay_host := false;
end;

-- LINK DOMAIN RULES

-- The link acts on arm_req only while the capture crossing is ready on both sides.
rule "link: arm_req crosses"
  !cap_reset_link & !cap_reset_mem & link_req != arm_req
==>
begin
  if link_req then
    link_disarm_due := true;
  end;
  link_req := arm_req;
  link_armed := arm_req;
end;

rule "link: occasion start"
  !cap_reset_link & link_up & link = LINK_IDLE
==>
begin
  if link_armed & !cap_reset_mem & cap_count < CAP_DEPTH then
    -- one arm opens one window
    link_armed := false;
    link := LINK_OPEN;
    link_win := occasion;
    link_frames := FRAMES;
    cap_push(CAP_SOW, occasion);
  end;
  occasion := (occasion + 1) % IDS;
end;

rule "link: window frame"
  !cap_reset_link & !cap_reset_mem & link = LINK_OPEN & cap_count < CAP_DEPTH
==>
begin
  if link_frames > 0 then
    cap_push(CAP_DATA, link_win);
    link_frames := link_frames - 1;
  else
    cap_push(CAP_EOW, link_win);
    link := LINK_IDLE;
    undefine link_win;
  end;
end;

rule "link: write disarm"
  !cap_reset_link & !cap_reset_mem & link = LINK_IDLE & link_disarm_due & cap_count < CAP_DEPTH
==>
begin
  cap_push(CAP_DISARM, 0);
  link_disarm_due := false;
end;

rule "link: long loss aborts the window"
  !cap_reset_link & !cap_reset_mem & link = LINK_OPEN & cap_count < CAP_DEPTH
==>
begin
  cap_push(CAP_ABORT, link_win);
  link := LINK_IDLE;
  undefine link_win;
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
  link := LINK_IDLE;
  undefine link_win;
  link_frames := 0;
  link_req := false;
  link_armed := false;
  link_disarm_due := false;
  link_up := false;
  cap_clear();
  cap_reset_mem := true;
  cap_reset_link := false;
end;

rule "link: sees capture crossing reset"
  cap_reset_link
==>
begin
  link := LINK_IDLE;
  undefine link_win;
  link_frames := 0;
  link_req := false;
  link_armed := false;
  link_disarm_due := false;
  cap_reset_link := false;
end;

-- MEMORY DOMAIN RULES

rule "mem: host requests a load"
  !load_request
==>
begin
  load_request := true;
end;

rule "mem: sees capture crossing reset"
  cap_reset_mem
==>
begin
  cap_reset_mem := false;
  switch seq
  case SEQ_ARMED:
    -- stays armed, the link picks arm_req up again after its release
  case SEQ_CAPTURE:
    seq_enter_idle();
  case SEQ_WAIT_DISARM, SEQ_WITHDRAW:
    seq_enter_idle();
  else
  end;
end;

rule "mem: arm"
  seq = SEQ_IDLE & !load_request & !cap_reset_mem
==>
begin
  arm_req := true;
  seq := SEQ_ARMED;
end;

rule "mem: start load"
  seq = SEQ_IDLE & load_request & !cap_reset_mem
==>
begin
  seq := SEQ_LOAD;
  sdram_valid := false;
end;

rule "mem: withdraw arm for a load"
  seq = SEQ_ARMED & load_request
==>
begin
  arm_req := false;
  seq := SEQ_WITHDRAW;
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

rule "mem: read capture entry"
  !cap_reset_mem & cap_count > 0
==>
var entry: cap_entry;
begin
  entry := cap[0];
  cap_pop();
  switch seq
  case SEQ_ARMED, SEQ_WITHDRAW:
    assert entry.kind = CAP_SOW | (seq = SEQ_WITHDRAW & entry.kind = CAP_DISARM)
      "capture entry outside a window";
    if entry.kind = CAP_SOW then
      arm_req := false;
      capture_win := entry.id;
      sdram_valid := false;
      sdram_owner_capture := true;
      seq := SEQ_CAPTURE;
    else
      seq_enter_idle();
    end;
  case SEQ_CAPTURE:
    assert entry.kind != CAP_SOW & entry.kind != CAP_DISARM "unexpected entry in capture";
    assert entry.id = capture_win "frame of another window in capture";
    if entry.kind = CAP_EOW then
      sdram_valid := true;
      sdram_win := capture_win;
      sdram_host := false;
      sdram_owner_capture := false;
      seq := SEQ_WAIT_DISARM;
    elsif entry.kind = CAP_ABORT then
      sdram_owner_capture := false;
      undefine capture_win;
      seq := SEQ_WAIT_DISARM;
    end;
  case SEQ_WAIT_DISARM:
    assert entry.kind = CAP_DISARM "unexpected entry while waiting for disarm";
    if sdram_valid & !sdram_host then
      seq := SEQ_REPLAY;
      replay_step := 0;
      replay_host := false;
    else
      seq_enter_idle();
    end;
  else
    error "capture entry while the sequencer expects none";
  end;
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
  cap_clear();
  cap_reset_mem := false;
  cap_reset_link := true;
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
  link := LINK_IDLE;
  link_req := false;
  link_armed := false;
  link_disarm_due := false;
  undefine link_win;
  link_frames := 0;
  link_up := true;
  occasion := 0;
  cap_clear();
  cap_reset_mem := false;
  cap_reset_link := false;
  seq_enter_idle();
  load_request := false;
  rep_clear();
  rep_reset_mem := false;
  rep_reset_core := false;
  core_have_desc := false;
  core_in_window := false;
  undefine core_win;
  core_host := false;
  sdram_valid := false;
  undefine sdram_win;
  sdram_host := false;
end;

-- PROPERTIES

invariant "capture only into an owned window"
  sdram_owner_capture -> seq = SEQ_CAPTURE;

invariant "no replay while capturing"
  seq = SEQ_REPLAY -> !sdram_owner_capture;

invariant "link writes only when the memory side is listening"
  (link = LINK_OPEN & !cap_reset_link & !cap_reset_mem) ->
    (seq = SEQ_ARMED | seq = SEQ_WITHDRAW | seq = SEQ_CAPTURE);

invariant "armed link implies an armed sequencer or a withdrawal in flight"
  (link_armed & !cap_reset_link) -> (seq = SEQ_ARMED | seq = SEQ_WITHDRAW);

invariant "SDRAM is not written while a window is replayed from it"
  seq = SEQ_REPLAY -> (sdram_valid & !sdram_owner_capture);

liveness "sequencer returns to idle"
  seq = SEQ_IDLE;

liveness "host load is served"
  !load_request;
