--------------------------------------------------------------------------------
-- protocol.m
-- Exchange, credit and link reset protocol
--------------------------------------------------------------------------------

--------------------------------------------------------------------------------
-- Sizes and fault budgets
--------------------------------------------------------------------------------

const
  FRAMES             : 3;
  INDICES            : 2;
  CREDITS            : 2;
  GENERATIONS        : 3;
  RETRY_LIMIT        : 1;
  BBSC_PERIOD        : 2;
  WIRE_DEPTH         : 10;
  EXCHANGES_A        : 3;
  EXCHANGES_B        : 1;
  MAX_SERIAL         : 3;

  -- false gives the rules of release 1.1
  RELEASE_1_2        : true;

  -- false keeps the exchange timeout only where it ends an exchange in its
  -- last allowed round
  TIMEOUT_RESENDS    : true;

  -- true makes the segmenter's report of a job a rule of its own
  REPORT_STEP        : false;

  -- false gives the restart rule of release 1.3
  RELEASE_1_4        : true;

  -- false leaves out the RESTART timeout as a means of recovery
  RESTART_TIMEOUT    : true;

  -- true opens the repeat window when RESTART_ACK is queued, as mle_rtx
  -- does, and false when it leaves on the link
  REPEAT_AT_QUEUE    : false;

  -- false limits core resets to engine A
  CORE_RESET_ANY     : true;

  -- true takes a core reset only while the engine's link is UP
  CORE_RESET_IN_UP   : false;

  -- true makes the link-up pass a rule of its own after entry to UP
  PASS_STEP          : false;

  -- true delivers a RESTART_ACK that is under way at link-up before the
  -- restarting engine's link-up pass step, false lets it come at any time
  ANSWER_BEFORE_PASS : false;

  -- fault budgets, set per run
  LOSS_BUDGET        : 0;
  CRC_BUDGET         : 0;
  RRDY_LOSS_BUDGET   : 0;
  LINK_RESET_BUDGET  : 0;
  CORE_RESET_BUDGET  : 0;
  RESTART_BUDGET     : 0;
  EARLY_TIMER_BUDGET : 1;
  CUT_BUDGET         : 0;
  LINK_LOSS_BUDGET   : 0;
  CONTROL_CUT_BUDGET : 0;
  CONTROL_WAIT_BUDGET: 0;

--------------------------------------------------------------------------------
-- Types
--------------------------------------------------------------------------------

type
  engine_t     : 0..1;
  index_t      : 0..INDICES-1;
  frame_t      : 0..FRAMES-1;
  count_t      : 0..FRAMES;
  credit_t     : 0..CREDITS;
  buffer_t     : scalarset(CREDITS);
  generation_t : 0..GENERATIONS-1;
  round_t      : 0..RETRY_LIMIT;
  serial_t     : 0..MAX_SERIAL;
  bbsc_t       : 0..BBSC_PERIOD-1;
  depth_t      : 0..WIRE_DEPTH;
  slot_t       : 0..WIRE_DEPTH-1;
  lost_t       : 0..CREDITS+CREDITS;
  choice_t     : 0..INDICES;

  kind_t : enum { DATA, ACK_FRAME, RESTART, RESTART_ACK,
                  R_RDY, BB_SC_S, BB_SC_R,
                  PRIM_LR, PRIM_LRR, PRIM_IDLE };

  -- DRAIN_LR and DRAIN_LRR are UP with a link reset begun and buffers still
  -- being written out. Frames received there are discarded without R_RDY.
  link_t : enum { UP, DRAIN_LR, DRAIN_LRR, LR_SENT, LRR_SENT, IDLE_WAIT };

  line_t    : enum { LINE_IDLE, LINE_LR, LINE_LRR };
  restart_t : enum { RUNNING, RESTART_DUE, RESTART_WAIT };
  ack_t     : enum { NO_ACK, EARLY_ACK, FINAL_ACK };

  item_t : record
    kind       : kind_t;
    generation : generation_t;
    index      : index_t;
    number     : count_t;
    round      : round_t;
    final      : boolean;
    has_ack    : boolean;
    ack_gen    : generation_t;
    ack_index  : index_t;
    serial     : serial_t;
  end;

  wire_t : record
    item  : array [slot_t] of item_t;
    count : depth_t;
  end;

  outgoing_t : record
    o_open  : boolean;
    o_done  : boolean;
    o_gen   : generation_t;
    o_next  : count_t;
    o_acked : count_t;
    o_round : round_t;
    o_gap   : boolean;
    o_held  : boolean;
    serial  : serial_t;
  end;

  incoming_t : record
    i_valid  : boolean;
    i_done   : boolean;
    i_gen    : generation_t;
    i_bitmap : array [frame_t] of boolean;
    i_commit : count_t;
    i_frames : count_t;
    i_wout   : credit_t;
    i_round  : round_t;
    i_esent  : boolean;
    ack      : ack_t;
    ack_round: round_t;
    serial   : serial_t;
  end;

  buffer_entry_t : record
    busy       : boolean;
    return_rdy : boolean;
    index      : index_t;
    generation : generation_t;
    number     : frame_t;
    serial     : serial_t;
  end;

  engine_state_t : record
    link            : link_t;
    line_seen       : line_t;
    credit          : credit_t;
    frames_sent     : bbsc_t;
    rrdy_received   : bbsc_t;
    frames_received : bbsc_t;
    rrdy_sent       : bbsc_t;
    restart         : restart_t;
    restart_seen    : boolean;
    restart_ack_due : boolean;
    restart_repeat  : boolean;
    restart_held    : boolean;
    restart_new     : boolean;
    restart_data    : boolean;
    link_cut        : boolean;
    restart_relink  : boolean;
    pass_due        : boolean;
    control_held    : boolean;
    control_kind    : kind_t;
    started         : serial_t;
    next_index      : index_t;
    next_gen        : array [index_t] of generation_t;
    outgoing        : array [index_t] of outgoing_t;
    incoming        : array [index_t] of incoming_t;
    buffer          : array [buffer_t] of buffer_entry_t;
  end;

--------------------------------------------------------------------------------
-- State
--------------------------------------------------------------------------------

var
  engine     : array [engine_t] of engine_state_t;
  wire       : array [engine_t] of wire_t;

  -- memory[s][i][f] is the serial of the exchange of engine s whose frame f of
  -- index i was last written into the partner memory
  memory     : array [engine_t] of array [index_t] of array [frame_t] of serial_t;
  reported   : array [engine_t] of array [serial_t] of boolean;
  lost       : array [engine_t] of lost_t;

  loss_left       : 0..LOSS_BUDGET;
  crc_left        : 0..CRC_BUDGET;
  rrdy_loss_left  : 0..RRDY_LOSS_BUDGET;
  link_reset_left : 0..LINK_RESET_BUDGET;
  core_reset_left : 0..CORE_RESET_BUDGET;
  restart_left    : 0..RESTART_BUDGET;
  early_timer_left: 0..EARLY_TIMER_BUDGET;
  cut_left        : 0..CUT_BUDGET;
  link_loss_left  : 0..LINK_LOSS_BUDGET;
  control_cut_left: 0..CONTROL_CUT_BUDGET;
  control_wait_left: 0..CONTROL_WAIT_BUDGET;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

function partner(e : engine_t) : engine_t;
begin
  return 1 - e;
end;

function exchange_limit(e : engine_t) : serial_t;
begin
  if e = 0 then
    return EXCHANGES_A;
  else
    return EXCHANGES_B;
  end;
end;

function is_frame(k : kind_t) : boolean;
begin
  return k = DATA | k = ACK_FRAME | k = RESTART | k = RESTART_ACK;
end;

function buffers_empty(e : engine_t) : boolean;
begin
  return forall b : buffer_t do !engine[e].buffer[b].busy endforall;
end;

function data_waiting(e : engine_t) : boolean;
begin
  return engine[e].restart = RUNNING &
         exists i : index_t do
           engine[e].outgoing[i].o_open & engine[e].outgoing[i].o_next < FRAMES
         endexists;
end;

-- every frame handed to the link and the job reported sent
function waiting(e : engine_t; i : index_t) : boolean;
begin
  return engine[e].outgoing[i].o_open &
         engine[e].outgoing[i].o_next = FRAMES &
         !engine[e].outgoing[i].o_held;
end;

-- Since release 1.2 no gap is marked in the last allowed round, because the
-- resend at the report would end the exchange while its job is still held.
function may_mark(e : engine_t; i : index_t) : boolean;
begin
  return !RELEASE_1_2 | engine[e].outgoing[i].o_round < RETRY_LIMIT;
end;

function primitive_in_flight() : boolean;
begin
  return exists s : engine_t do exists n : slot_t do
           n < wire[s].count &
           (wire[s].item[n].kind = PRIM_LR | wire[s].item[n].kind = PRIM_LRR |
            wire[s].item[n].kind = PRIM_IDLE)
         endexists endexists;
end;


function writes_of(e : engine_t; i : index_t) : credit_t;
var n : credit_t;
begin
  n := 0;
  for b : buffer_t do
    if engine[e].buffer[b].busy & engine[e].buffer[b].index = i &
       engine[e].buffer[b].generation = engine[e].incoming[i].i_gen then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy_buffers(e : engine_t) : credit_t;
var n : credit_t;
begin
  n := 0;
  for b : buffer_t do
    if engine[e].buffer[b].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function frames_on_wire(s : engine_t) : depth_t;
var n : depth_t;
begin
  n := 0;
  for k : slot_t do
    if k < wire[s].count & is_frame(wire[s].item[k].kind) then
      n := n + 1;
    end;
  end;
  return n;
end;

function rrdy_on_wire(s : engine_t) : depth_t;
var n : depth_t;
begin
  n := 0;
  for k : slot_t do
    if k < wire[s].count & wire[s].item[k].kind = R_RDY then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Nothing of exchange i of engine e is on the wire, in a payload buffer or
-- waiting as an ACK, so only its timer can move it on.
function exchange_quiet(e : engine_t; i : index_t) : boolean;
var p : engine_t;
begin
  p := partner(e);
  return !(exists n : slot_t do
             n < wire[e].count & wire[e].item[n].kind = DATA & wire[e].item[n].index = i
           endexists) &
         !(exists n : slot_t do
             n < wire[p].count &
             ((wire[p].item[n].kind = ACK_FRAME & wire[p].item[n].index = i) |
              (wire[p].item[n].kind = DATA & wire[p].item[n].has_ack &
               wire[p].item[n].ack_index = i))
           endexists) &
         !(exists b : buffer_t do
             engine[p].buffer[b].busy & engine[p].buffer[b].index = i
           endexists) &
         engine[p].incoming[i].ack = NO_ACK;
end;

-- Nothing of the restart of engine e is on the wire or waits at the
-- partner, so only the RESTART timer can move it on.
function restart_quiet(e : engine_t) : boolean;
var p : engine_t;
begin
  p := partner(e);
  return !(exists n : slot_t do
             n < wire[e].count & wire[e].item[n].kind = RESTART
           endexists) &
         !(exists n : slot_t do
             n < wire[p].count & wire[p].item[n].kind = RESTART_ACK
           endexists) &
         !engine[p].restart_seen & !engine[p].restart_ack_due &
         !engine[p].restart_held &
         !(engine[e].control_held & engine[e].control_kind = RESTART) &
         !(engine[p].control_held & engine[p].control_kind = RESTART_ACK);
end;

function is_control(k : kind_t) : boolean;
begin
  return k = RESTART | k = RESTART_ACK;
end;

function restart_pending() : boolean;
begin
  return exists s : engine_t do engine[s].restart != RUNNING endexists;
end;

-- a RESTART_ACK for a restarting engine e waits in the partner's FIFO or is
-- on the wire
function answer_under_way(e : engine_t) : boolean;
var p : engine_t;
begin
  p := partner(e);
  return engine[e].restart != RUNNING &
         ((engine[p].control_held & engine[p].control_kind = RESTART_ACK) |
          exists n : slot_t do
            n < wire[p].count & wire[p].item[n].kind = RESTART_ACK
          endexists);
end;

procedure push(s : engine_t; it : item_t);
begin
  if wire[s].count = WIRE_DEPTH then
    error "wire overflow";
  end;
  wire[s].item[wire[s].count] := it;
  wire[s].count := wire[s].count + 1;
end;

procedure push_kind(s : engine_t; k : kind_t);
var it : item_t;
begin
  -- a primitive sequence already on the wire needs no second copy
  if wire[s].count > 0 & wire[s].item[wire[s].count - 1].kind = k &
     (k = PRIM_LR | k = PRIM_LRR | k = PRIM_IDLE) then
    return;
  end;
  undefine it;
  it.kind := k;
  push(s, it);
end;

procedure pop(s : engine_t);
begin
  for n : slot_t do
    if n + 1 < wire[s].count then
      wire[s].item[n] := wire[s].item[n + 1];
    end;
  end;
  wire[s].count := wire[s].count - 1;
  undefine wire[s].item[wire[s].count];
end;

--------------------------------------------------------------------------------
-- Credit and frame transmission
--------------------------------------------------------------------------------

procedure send_frame(e : engine_t; it : item_t);
begin
  assert engine[e].link = UP & engine[e].credit > 0 "frame without credit";
  engine[e].credit := engine[e].credit - 1;
  push(e, it);
  engine[e].frames_sent := (engine[e].frames_sent + 1) % BBSC_PERIOD;
  if engine[e].frames_sent = 0 then
    push_kind(e, BB_SC_S);
  end;
end;

procedure send_rrdy(e : engine_t);
begin
  assert engine[e].link = UP "R_RDY outside UP";
  push_kind(e, R_RDY);
  engine[e].rrdy_sent := (engine[e].rrdy_sent + 1) % BBSC_PERIOD;
  if engine[e].rrdy_sent = 0 then
    push_kind(e, BB_SC_R);
  end;
end;

--------------------------------------------------------------------------------
-- Sender side
--------------------------------------------------------------------------------

procedure close_outgoing(e : engine_t; i : index_t; done : boolean);
var serial : serial_t;
begin
  serial := engine[e].outgoing[i].serial;
  undefine engine[e].outgoing[i];
  engine[e].outgoing[i].o_open := false;
  engine[e].outgoing[i].o_done := done;
  if done then
    engine[e].outgoing[i].serial := serial;
  end;
end;

procedure resend(e : engine_t; i : index_t);
begin
  alias o : engine[e].outgoing[i] do
    if o.o_round = RETRY_LIMIT then
      close_outgoing(e, i, false);
    else
      o.o_round := o.o_round + 1;
      o.o_next  := o.o_acked;
      o.o_gap   := false;

      -- with every frame acknowledged, the last one asks for the final ACK
      if o.o_acked = FRAMES then
        o.o_next := FRAMES - 1;
      end;
    end;
  end;
end;

procedure take_ack(e : engine_t; generation : generation_t; i : index_t;
                   final : boolean; pointer : count_t; round : round_t);
begin
  alias o : engine[e].outgoing[i] do
    if !o.o_open | o.o_gen != generation then
      return;
    end;

    if final then
      for f : frame_t do
        if memory[e][i][f] != o.serial then
          error "final ACK before the partner memory holds the data";
        end;
      end;
      close_outgoing(e, i, true);
      return;
    end;

    if round < o.o_round then
      return;
    end;
    if round > o.o_round then
      error "ACK of a round not yet sent";
    end;

    if pointer > o.o_acked then
      o.o_acked := pointer;
    end;
    if waiting(e, i) then
      resend(e, i);
    elsif may_mark(e, i) then
      o.o_gap := true;
    end;
  end;
end;

-- The segmenter holds the job until this report. An exchange that ended at
-- the report would keep its entry, and its completion would never issue.
procedure report(e : engine_t; i : index_t);
begin
  alias o : engine[e].outgoing[i] do
    o.o_held := false;
    if o.o_gap then
      if o.o_round = RETRY_LIMIT then
        error "exchange ended at its own report";
      end;
      resend(e, i);
    end;
  end;
end;

procedure restart_outgoing(e : engine_t);
begin
  for i : index_t do
    if engine[e].outgoing[i].o_open then
      engine[e].outgoing[i].o_acked := 0;
      if waiting(e, i) then
        resend(e, i);
      elsif may_mark(e, i) then
        engine[e].outgoing[i].o_gap := true;
      end;
    end;
  end;
end;

--------------------------------------------------------------------------------
-- Receiver side
--------------------------------------------------------------------------------

procedure check_final(e : engine_t; i : index_t);
var p : engine_t;
begin
  p := partner(e);
  alias c : engine[e].incoming[i] do
    if c.i_valid & !c.i_done & c.i_frames = FRAMES & c.i_commit = FRAMES & c.i_wout = 0 then
      c.i_done := true;
      c.ack := FINAL_ACK;
      undefine c.ack_round;
      for f : frame_t do
        if memory[p][i][f] != c.serial then
          error "incoming completion before the memory holds the data";
        end;
      end;
      if reported[p][c.serial] then
        error "exchange completed twice";
      end;
      reported[p][c.serial] := true;
    end;
  end;
end;

procedure clear_incoming(e : engine_t; i : index_t);
begin
  undefine engine[e].incoming[i];
  engine[e].incoming[i].i_valid := false;
  engine[e].incoming[i].i_wout := 0;
  engine[e].incoming[i].ack := NO_ACK;
end;

procedure start_incoming(e : engine_t; i : index_t; it : item_t);
begin
  alias c : engine[e].incoming[i] do
    undefine c;
    c.i_valid  := true;
    c.i_done   := false;
    c.i_gen    := it.generation;
    for f : frame_t do
      c.i_bitmap[f] := false;
    end;
    c.i_commit := 0;
    c.i_frames := 0;
    c.i_wout   := 0;
    c.i_round  := it.round;
    c.i_esent  := false;
    c.ack      := NO_ACK;
    c.serial   := it.serial;
  end;
end;

procedure take_data(e : engine_t; it : item_t; b : buffer_t);
var i : index_t;
begin
  i := it.index;

  if it.has_ack then
    take_ack(e, it.ack_gen, it.ack_index, true, FRAMES, 0);
  end;

  -- generation check
  if !engine[e].incoming[i].i_valid |
     it.generation != engine[e].incoming[i].i_gen then

    -- new generation waits for old writes
    if engine[e].incoming[i].i_valid & engine[e].incoming[i].i_wout > 0 then
      send_rrdy(e);
      return;
    end;
    start_incoming(e, i, it);
  end;

  alias c : engine[e].incoming[i] do
    if it.serial != c.serial then
      error "frame of another exchange accepted under this generation";
    end;

    if it.round > c.i_round then
      c.i_round := it.round;
      c.i_esent := false;
    elsif it.round < c.i_round then
      error "frame of an older round after a newer one";
    end;

    if c.i_done then
      c.ack := FINAL_ACK;
      undefine c.ack_round;
      send_rrdy(e);
      return;
    end;

    if c.i_bitmap[it.number] then
      send_rrdy(e);
    else
      c.i_bitmap[it.number] := true;
      while c.i_commit < FRAMES & c.i_bitmap[c.i_commit] do
        c.i_commit := c.i_commit + 1;
      end;
      if it.number = FRAMES - 1 then
        c.i_frames := FRAMES;
      end;
      c.i_wout := c.i_wout + 1;
      engine[e].buffer[b].busy       := true;
      engine[e].buffer[b].return_rdy := true;
      engine[e].buffer[b].index      := i;
      engine[e].buffer[b].generation := it.generation;
      engine[e].buffer[b].number     := it.number;
      engine[e].buffer[b].serial     := it.serial;
    end;

    -- Early ACK, one per gap and round. It keeps the round of its frame,
    -- and one of a newer round replaces it in the queue.
    if it.number > c.i_commit & !c.i_esent then
      c.i_esent := true;
      if c.ack = NO_ACK then
        c.ack := EARLY_ACK;
      end;
      if c.ack = EARLY_ACK then
        c.ack_round := c.i_round;
      end;
    end;
  end;
end;

procedure take_restart(e : engine_t);
begin
  for i : index_t do
    clear_incoming(e, i);
  end;
  restart_outgoing(e);
end;

--------------------------------------------------------------------------------
-- Link reset
--------------------------------------------------------------------------------

procedure begin_reset(e : engine_t; next : link_t);
begin
  if engine[e].link = UP then
    engine[e].link_cut := engine[e].restart = RUNNING;

    -- release 1.4: RESTART due again after the link-up pass
    if RELEASE_1_4 & engine[e].restart = RESTART_WAIT then
      engine[e].restart := RESTART_DUE;
      engine[e].restart_relink := true;
    end;
  end;
  engine[e].link := next;
  engine[e].restart_repeat := false;
  for b : buffer_t do
    if engine[e].buffer[b].busy then
      engine[e].buffer[b].return_rdy := false;
    end;
  end;
end;

procedure link_up_pass(e : engine_t);
begin
  for i : index_t do
    if waiting(e, i) then
      resend(e, i);
    elsif engine[e].outgoing[i].o_open & RELEASE_1_2 &
          engine[e].link_cut & engine[e].outgoing[i].o_round < RETRY_LIMIT then
      engine[e].outgoing[i].o_gap := true;
    end;
  end;
end;

procedure enter_up(e : engine_t);
var it : item_t;
begin
  engine[e].link            := UP;
  engine[e].credit          := CREDITS;
  engine[e].frames_sent     := 0;
  engine[e].rrdy_received   := 0;
  engine[e].frames_received := 0;
  engine[e].rrdy_sent       := 0;
  lost[e] := 0;

  -- A control frame that waited whole in the transmit FIFO leaves first.
  -- Its RESTART_ACK is sent only now, after the link reset.
  if engine[e].control_held then
    undefine it;
    it.kind := engine[e].control_kind;
    send_frame(e, it);
    if it.kind = RESTART_ACK & !REPEAT_AT_QUEUE then
      engine[e].restart_repeat := true;
    end;
    engine[e].control_held := false;
    undefine engine[e].control_kind;
  end;

  if PASS_STEP then
    engine[e].pass_due := true;
  else
    link_up_pass(e);
  end;
end;

--------------------------------------------------------------------------------
-- Reception
--------------------------------------------------------------------------------

procedure take_line(e : engine_t; k : kind_t);
begin
  switch k
  case PRIM_LR:
    engine[e].line_seen := LINE_LR;
    engine[e].restart_repeat := false;
    switch engine[e].link
    case UP, DRAIN_LR:
      begin_reset(e, DRAIN_LRR);
    case LR_SENT, IDLE_WAIT:
      assert buffers_empty(e) "LRR with a payload buffer busy";
      engine[e].link := LRR_SENT;
      push_kind(e, PRIM_LRR);
    case DRAIN_LRR, LRR_SENT:
    end;

  case PRIM_LRR:
    engine[e].line_seen := LINE_LRR;
    engine[e].restart_repeat := false;
    switch engine[e].link
    case LR_SENT, LRR_SENT:
      engine[e].link := IDLE_WAIT;
      push_kind(e, PRIM_IDLE);
    case UP, DRAIN_LR:
      error "LRR while no link reset runs";
    case DRAIN_LRR, IDLE_WAIT:
    end;

  case PRIM_IDLE:
    engine[e].line_seen := LINE_IDLE;
    switch engine[e].link
    case LRR_SENT:
      push_kind(e, PRIM_IDLE);
      enter_up(e);
    case IDLE_WAIT:
      enter_up(e);
    case UP, DRAIN_LR:
      error "IDLE after LR or LRR while UP";
    case LR_SENT, DRAIN_LRR:
    end;
  end;
end;

procedure receive(e : engine_t; it : item_t; crc_ok : boolean);
var p : engine_t;
var free : boolean;
var b : buffer_t;
var missing : lost_t;
begin
  p := partner(e);

  if it.kind = PRIM_LR | it.kind = PRIM_LRR | it.kind = PRIM_IDLE then
    take_line(e, it.kind);
    return;
  end;

  -- frames and primitives are dropped while the link is not UP
  if engine[e].link != UP then
    return;
  end;

  switch it.kind
  case R_RDY:
    if engine[e].credit = CREDITS then
      error "R_RDY beyond the credit";
    end;
    engine[e].credit := engine[e].credit + 1;
    engine[e].rrdy_received := (engine[e].rrdy_received + 1) % BBSC_PERIOD;

  case BB_SC_R:
    missing := (BBSC_PERIOD - engine[e].rrdy_received) % BBSC_PERIOD;
    engine[e].rrdy_received := 0;
    if engine[e].credit + missing > CREDITS | missing > lost[e] then
      error "BB_SC_r restores a credit that was not lost";
    end;
    engine[e].credit := engine[e].credit + missing;
    lost[e] := lost[e] - missing;

  case BB_SC_S:
    missing := (BBSC_PERIOD - engine[e].frames_received) % BBSC_PERIOD;
    engine[e].frames_received := 0;
    if missing > lost[p] then
      error "BB_SC_s reports a frame that was not lost";
    end;
    lost[p] := lost[p] - missing;
    for n : lost_t do
      if n < missing then
        send_rrdy(e);
      end;
    end;
    if missing > 0 then
      for i : index_t do
        alias c : engine[e].incoming[i] do
          if c.i_valid & !c.i_done & c.ack = NO_ACK then
            c.ack := EARLY_ACK;
            c.ack_round := c.i_round;
          end;
        end;
      end;
    end;

  else
    -- a frame takes a payload buffer
    free := false;
    for n : buffer_t do
      if !engine[e].buffer[n].busy then
        free := true;
        b := n;
      end;
    end;
    if !free then
      error "frame arrived with no free payload buffer";
    end;
    engine[e].frames_received := (engine[e].frames_received + 1) % BBSC_PERIOD;

    if !crc_ok then
      send_rrdy(e);
      return;
    end;

    switch it.kind
    case DATA:
      engine[e].restart_repeat := false;
      if engine[e].restart_seen | engine[e].restart_ack_due then
        engine[e].restart_data := true;
      end;
      take_data(e, it, b);
    case ACK_FRAME:
      take_ack(e, it.generation, it.index, it.final, it.number, it.round);
      send_rrdy(e);
    case RESTART:
      if engine[e].restart != RUNNING then
        error "RESTART while restarting";
      end;
      send_rrdy(e);

      -- A RESTART that arrives while an earlier one is still pending is
      -- held and judged when RESTART_ACK goes out. It is new only if a data
      -- frame came between the two, so a link reset between them is no cause.
      -- Since release 1.4 each link reset can bring one more RESTART, and a
      -- third one joins the held one, as mle_rtx keeps one held RESTART.
      if engine[e].restart_held then
        engine[e].restart_new := engine[e].restart_new | engine[e].restart_data;
      elsif engine[e].restart_seen | engine[e].restart_ack_due then
        engine[e].restart_held := true;
        engine[e].restart_new := engine[e].restart_data;
      elsif engine[e].restart_repeat then
        engine[e].restart_ack_due := true;
      else
        engine[e].restart_seen := true;
      end;
      engine[e].restart_data := false;
    case RESTART_ACK:
      -- The first answer ends the restart, later ones are dropped.
      -- restart_relink is cleared here to keep the state count down. In
      -- mle_rtx it stays set until the next core reset and has no effect.
      send_rrdy(e);
      engine[e].restart := RUNNING;
      engine[e].restart_relink := false;
    end;
  end;
end;

--------------------------------------------------------------------------------
-- Start state
--------------------------------------------------------------------------------

startstate
begin
  for e : engine_t do
    undefine engine[e];
    engine[e].link            := UP;
    engine[e].line_seen       := LINE_IDLE;
    engine[e].credit          := CREDITS;
    engine[e].frames_sent     := 0;
    engine[e].rrdy_received   := 0;
    engine[e].frames_received := 0;
    engine[e].rrdy_sent       := 0;
    engine[e].restart         := RUNNING;
    engine[e].restart_seen    := false;
    engine[e].restart_ack_due := false;
    engine[e].restart_repeat  := false;
    engine[e].restart_held    := false;
    engine[e].restart_new     := false;
    engine[e].restart_data    := false;
    engine[e].link_cut        := false;
    engine[e].restart_relink  := false;
    engine[e].pass_due        := false;
    engine[e].control_held    := false;
    engine[e].started         := 0;
    engine[e].next_index      := 0;
    for i : index_t do
      engine[e].next_gen[i] := 0;
      undefine engine[e].outgoing[i];
      engine[e].outgoing[i].o_open := false;
      engine[e].outgoing[i].o_done := false;
      clear_incoming(e, i);
    end;
    for b : buffer_t do
      undefine engine[e].buffer[b];
      engine[e].buffer[b].busy := false;
    end;

    undefine wire[e];
    wire[e].count := 0;
    lost[e] := 0;
    for i : index_t do
      for f : frame_t do
        memory[e][i][f] := 0;
      end;
    end;
    for s : serial_t do
      reported[e][s] := false;
    end;
  end;

  loss_left       := LOSS_BUDGET;
  crc_left        := CRC_BUDGET;
  rrdy_loss_left  := RRDY_LOSS_BUDGET;
  link_reset_left := LINK_RESET_BUDGET;
  core_reset_left := CORE_RESET_BUDGET;
  restart_left    := RESTART_BUDGET;
  early_timer_left:= EARLY_TIMER_BUDGET;
  cut_left        := CUT_BUDGET;
  link_loss_left  := LINK_LOSS_BUDGET;
  control_cut_left:= CONTROL_CUT_BUDGET;
  control_wait_left:= CONTROL_WAIT_BUDGET;
end;

--------------------------------------------------------------------------------
-- Sender rules
--------------------------------------------------------------------------------

ruleset e : engine_t; i : index_t do

  -- indices are taken in round-robin order, skipping open ones
  rule "start exchange"
    engine[e].restart = RUNNING &
    !engine[e].outgoing[i].o_open &
    engine[e].started < exchange_limit(e) &
    (i = engine[e].next_index | engine[e].outgoing[engine[e].next_index].o_open)
  ==>
  begin
    engine[e].started := engine[e].started + 1;
    engine[e].next_index := (i + 1) % INDICES;
    alias o : engine[e].outgoing[i] do
      undefine o;
      o.o_open  := true;
      o.o_done  := false;
      o.o_gen   := engine[e].next_gen[i];
      o.o_next  := 0;
      o.o_acked := 0;
      o.o_round := 0;
      o.o_gap   := false;
      o.o_held  := false;
      o.serial  := engine[e].started;
    end;
    engine[e].next_gen[i] := (engine[e].next_gen[i] + 1) % GENERATIONS;
  end;

  rule "exchange timeout"
    waiting(e, i) &
    (TIMEOUT_RESENDS | engine[e].outgoing[i].o_round = RETRY_LIMIT) &
    exchange_quiet(e, i)
  ==>
  begin
    resend(e, i);
  end;

  -- a timer that expires while the exchange is still moving
  rule "early exchange timeout"
    waiting(e, i) &
    !exchange_quiet(e, i) &
    early_timer_left > 0
  ==>
  begin
    early_timer_left := early_timer_left - 1;
    resend(e, i);
  end;

end;

ruleset e : engine_t; i : index_t; a : choice_t do

  -- a names the incoming index whose final ACK rides in RX_ID, INDICES for none
  rule "send data frame"
    engine[e].link = UP &
    engine[e].credit > 0 &
    engine[e].restart = RUNNING &
    engine[e].outgoing[i].o_open &
    engine[e].outgoing[i].o_next < FRAMES &
    (a = INDICES ->
       forall j : index_t do engine[e].incoming[j].ack != FINAL_ACK endforall) &
    (a < INDICES -> engine[e].incoming[a].ack = FINAL_ACK)
  ==>
  var it : item_t;
  begin
    undefine it;
    alias o : engine[e].outgoing[i] do
      it.kind       := DATA;
      it.generation := o.o_gen;
      it.index      := i;
      it.number     := o.o_next;
      it.round      := o.o_round;
      it.serial     := o.serial;
      it.has_ack    := a < INDICES;
      if a < INDICES then
        it.ack_gen   := engine[e].incoming[a].i_gen;
        it.ack_index := a;
        engine[e].incoming[a].ack := NO_ACK;
      end;
      o.o_next := o.o_next + 1;
      send_frame(e, it);
      if o.o_next = FRAMES then
        if REPORT_STEP then
          o.o_held := true;
        else
          report(e, i);
        end;
      end;
    end;
  end;

end;

ruleset e : engine_t; i : index_t do

  rule "job reported"
    engine[e].outgoing[i].o_open &
    engine[e].outgoing[i].o_held
  ==>
  begin
    report(e, i);
  end;

  rule "send ACK frame"
    engine[e].link = UP &
    engine[e].credit > 0 &
    engine[e].restart = RUNNING &
    (engine[e].incoming[i].ack = EARLY_ACK |
     (engine[e].incoming[i].ack = FINAL_ACK & !data_waiting(e)))
  ==>
  var it : item_t;
  begin
    undefine it;
    alias c : engine[e].incoming[i] do
      it.kind       := ACK_FRAME;
      it.generation := c.i_gen;
      it.index      := i;
      it.number     := c.i_commit;
      it.final      := c.ack = FINAL_ACK;
      if it.final then
        it.round := c.i_round;
      else
        it.round := c.ack_round;
      end;
      c.ack := NO_ACK;
      undefine c.ack_round;
    end;
    send_frame(e, it);
  end;

end;

ruleset e : engine_t do

  -- A repeat after a link reset is held until the link-up pass has ended.
  -- restart_relink clears once a RESTART is sent, as in mle_rtx.
  rule "send RESTART"
    engine[e].link = UP &
    engine[e].credit > 0 &
    engine[e].restart = RESTART_DUE &
    !(engine[e].restart_relink & engine[e].pass_due)
  ==>
  var it : item_t;
  begin
    undefine it;
    it.kind := RESTART;
    send_frame(e, it);
    engine[e].restart := RESTART_WAIT;
    engine[e].restart_relink := false;
  end;

  rule "restart timeout"
    RESTART_TIMEOUT &
    engine[e].restart = RESTART_WAIT &
    restart_quiet(e)
  ==>
  begin
    engine[e].restart := RESTART_DUE;
  end;

  -- a RESTART timer that expires while the answer is still coming
  rule "early restart timeout"
    engine[e].restart = RESTART_WAIT &
    !restart_quiet(e) &
    restart_left > 0
  ==>
  begin
    restart_left := restart_left - 1;
    engine[e].restart := RESTART_DUE;
  end;

  -- the partner clears its contexts only with no received frame in flight
  rule "clear on RESTART"
    engine[e].restart_seen &
    buffers_empty(e)
  ==>
  begin
    take_restart(e);
    engine[e].restart_seen := false;
    engine[e].restart_ack_due := true;
  end;

  rule "send RESTART_ACK"
    engine[e].link = UP &
    engine[e].credit > 0 &
    engine[e].restart_ack_due
  ==>
  var it : item_t;
  begin
    engine[e].restart_ack_due := false;
    engine[e].restart_repeat := true;

    -- held RESTART judged
    if engine[e].restart_held then
      if engine[e].restart_new then
        engine[e].restart_seen := true;
      else
        engine[e].restart_ack_due := true;
      end;
      engine[e].restart_held := false;
      engine[e].restart_new := false;
    else
      engine[e].restart_data := false;
    end;

    undefine it;
    it.kind := RESTART_ACK;
    send_frame(e, it);
  end;

  rule "credit timeout"
    engine[e].link = UP &
    engine[e].credit = 0 &
    link_reset_left > 0
  ==>
  begin
    link_reset_left := link_reset_left - 1;
    begin_reset(e, DRAIN_LR);
  end;

  rule "link-up pass"
    engine[e].pass_due &
    !(ANSWER_BEFORE_PASS & answer_under_way(e))
  ==>
  begin
    engine[e].pass_due := false;
    link_up_pass(e);
  end;

  rule "link lost"
    engine[e].link = UP &
    restart_pending() &
    link_loss_left > 0
  ==>
  begin
    link_loss_left := link_loss_left - 1;
    begin_reset(e, DRAIN_LR);
  end;

  -- The RESTART or RESTART_ACK that was being sent when the link left UP
  -- ends with EOFa. The partner drops a frame of an engine that answered
  -- the reset, so only the engine that began it needs this rule.
  rule "control frame cut by the link reset"
    engine[e].link = DRAIN_LR &
    wire[e].count > 0 &
    is_control(wire[e].item[wire[e].count - 1].kind) &
    control_cut_left > 0
  ==>
  begin
    control_cut_left := control_cut_left - 1;
    wire[e].count := wire[e].count - 1;
    undefine wire[e].item[wire[e].count];
  end;

  -- A control frame that had not started when the link left UP waits whole
  -- in the transmit FIFO and leaves after link-up.
  rule "control frame waits out the link reset"
    (engine[e].link = DRAIN_LR | engine[e].link = DRAIN_LRR) &
    wire[e].count > 0 &
    is_control(wire[e].item[wire[e].count - 1].kind) &
    control_wait_left > 0
  ==>
  begin
    control_wait_left := control_wait_left - 1;
    wire[e].count := wire[e].count - 1;
    engine[e].control_held := true;
    engine[e].control_kind := wire[e].item[wire[e].count].kind;
    undefine wire[e].item[wire[e].count];
  end;

  rule "send LR"
    engine[e].link = DRAIN_LR & buffers_empty(e)
  ==>
  begin
    engine[e].link := LR_SENT;
    push_kind(e, PRIM_LR);
  end;

  rule "send LRR"
    engine[e].link = DRAIN_LRR & buffers_empty(e)
  ==>
  begin
    engine[e].link := LRR_SENT;
    push_kind(e, PRIM_LRR);
  end;

  -- LRR that arrived while the local buffers were still draining
  rule "LRR seen"
    engine[e].link = LRR_SENT &
    engine[e].line_seen = LINE_LRR
  ==>
  begin
    engine[e].link := IDLE_WAIT;
    push_kind(e, PRIM_IDLE);
  end;

  -- The last frame sent before the link left UP ends with EOFa, whether or
  -- not its job was reported. Only the engine that began the reset needs
  -- this rule, since a partner that sent LR drops every frame anyway.
  rule "frame cut by the link reset"
    engine[e].link = DRAIN_LR &
    wire[e].count > 0 &
    is_frame(wire[e].item[wire[e].count - 1].kind) &
    cut_left > 0
  ==>
  begin
    cut_left := cut_left - 1;
    wire[e].count := wire[e].count - 1;
    undefine wire[e].item[wire[e].count];
  end;

end;

--------------------------------------------------------------------------------
-- Receiver rules
--------------------------------------------------------------------------------

ruleset e : engine_t; b : buffer_t do

  rule "write response"
    engine[e].buffer[b].busy
  ==>
  var p : engine_t;
  var i : index_t;
  begin
    p := partner(e);
    i := engine[e].buffer[b].index;
    memory[p][i][engine[e].buffer[b].number] := engine[e].buffer[b].serial;

    -- write responses of an older generation change nothing
    alias c : engine[e].incoming[i] do
      if c.i_valid & c.i_gen = engine[e].buffer[b].generation then
        if c.i_wout = 0 then
          error "write response with no write outstanding";
        end;
        c.i_wout := c.i_wout - 1;
      end;
    end;

    if engine[e].buffer[b].return_rdy then
      send_rrdy(e);
    end;
    undefine engine[e].buffer[b];
    engine[e].buffer[b].busy := false;

    check_final(e, i);
  end;

end;

ruleset e : engine_t do

  rule "deliver"
    wire[partner(e)].count > 0
  ==>
  var it : item_t;
  begin
    it := wire[partner(e)].item[0];
    pop(partner(e));
    receive(e, it, true);
  end;

  rule "frame lost on the wire"
    wire[partner(e)].count > 0 &
    is_frame(wire[partner(e)].item[0].kind) &
    loss_left > 0
  ==>
  begin
    loss_left := loss_left - 1;
    pop(partner(e));
    if engine[e].link = UP then
      lost[partner(e)] := lost[partner(e)] + 1;
    end;
  end;

  rule "frame with bad CRC"
    wire[partner(e)].count > 0 &
    is_frame(wire[partner(e)].item[0].kind) &
    crc_left > 0
  ==>
  var it : item_t;
  begin
    crc_left := crc_left - 1;
    it := wire[partner(e)].item[0];
    pop(partner(e));
    receive(e, it, false);
  end;

  rule "R_RDY lost on the wire"
    wire[partner(e)].count > 0 &
    wire[partner(e)].item[0].kind = R_RDY &
    rrdy_loss_left > 0
  ==>
  begin
    rrdy_loss_left := rrdy_loss_left - 1;
    pop(partner(e));
    if engine[e].link = UP then
      lost[e] := lost[e] + 1;
    end;
  end;

  -- Writes accepted by the fabric before the reset still land. The fabric
  -- port is reset with the core, so none is left to land later.
  rule "core reset"
    (CORE_RESET_ANY | e = 0) &
    (!CORE_RESET_IN_UP | engine[e].link = UP) &
    core_reset_left > 0
  ==>
  var p : engine_t;
  begin
    core_reset_left := core_reset_left - 1;
    p := partner(e);

    for b : buffer_t do
      if engine[e].buffer[b].busy then
        memory[p][engine[e].buffer[b].index][engine[e].buffer[b].number] :=
          engine[e].buffer[b].serial;
      end;
      undefine engine[e].buffer[b];
      engine[e].buffer[b].busy := false;
    end;

    engine[e].next_index := 0;
    for i : index_t do
      engine[e].next_gen[i] := 0;
      undefine engine[e].outgoing[i];
      engine[e].outgoing[i].o_open := false;
      engine[e].outgoing[i].o_done := false;
      clear_incoming(e, i);
    end;
    for s : serial_t do
      reported[p][s] := false;
    end;

    engine[e].credit := 0;
    undefine engine[e].frames_sent;
    undefine engine[e].rrdy_received;
    undefine engine[e].frames_received;
    undefine engine[e].rrdy_sent;
    engine[e].restart := RESTART_DUE;
    engine[e].restart_seen := false;
    engine[e].restart_ack_due := false;
    engine[e].restart_repeat := false;
    engine[e].restart_held := false;
    engine[e].restart_new := false;
    engine[e].restart_data := false;
    engine[e].link_cut := false;
    engine[e].restart_relink := false;
    engine[e].pass_due := false;
    engine[e].control_held := false;
    undefine engine[e].control_kind;
    engine[e].link := LR_SENT;
    push_kind(e, PRIM_LR);
  end;

end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "completed exchange is in the partner memory"
  forall e : engine_t do forall i : index_t do
    engine[e].outgoing[i].o_done ->
      forall f : frame_t do memory[e][i][f] = engine[e].outgoing[i].serial endforall
  endforall endforall;

invariant "commit pointer is the first zero of the bitmap"
  forall e : engine_t do forall i : index_t do
    engine[e].incoming[i].i_valid ->
      (forall f : frame_t do
         f < engine[e].incoming[i].i_commit -> engine[e].incoming[i].i_bitmap[f]
       endforall) &
      (engine[e].incoming[i].i_commit = FRAMES |
       !engine[e].incoming[i].i_bitmap[engine[e].incoming[i].i_commit])
  endforall endforall;

invariant "writes outstanding match the busy buffers"
  forall e : engine_t do forall i : index_t do
    engine[e].incoming[i].i_valid ->
      engine[e].incoming[i].i_wout = writes_of(e, i)
  endforall endforall;

invariant "credits are conserved"
  (engine[0].link = UP & engine[1].link = UP & !primitive_in_flight()) ->
  forall s : engine_t do
    engine[s].credit + frames_on_wire(s) + busy_buffers(partner(s))
    + rrdy_on_wire(partner(s)) + lost[s] = CREDITS
  endforall;

-- With deadlock detection set to stuck, a state in which no rule can fire is
-- an error. This rule keeps the settled end state legal, with every exchange
-- closed, both links up, no restart pending and nothing on the wires.
rule "settled"
  wire[0].count = 0 & wire[1].count = 0 &
  forall e : engine_t do
    engine[e].link = UP & engine[e].restart = RUNNING &
    !engine[e].restart_seen & !engine[e].restart_ack_due &
    !engine[e].restart_held &
    forall i : index_t do !engine[e].outgoing[i].o_open endforall
  endforall
==>
begin
end;
