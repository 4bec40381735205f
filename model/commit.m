--------------------------------------------------------------------------------
-- commit.m
-- Hot context lines, fills and commit, cycle by cycle
--------------------------------------------------------------------------------

--------------------------------------------------------------------------------
-- Sizes
--------------------------------------------------------------------------------

const
  HOT_ENTRIES   : 2;
  INDICES       : 3;
  FRAMES        : 2;
  RX_SLOTS      : 2;
  DATA_BUDGET   : 3;
  ACK_BUDGET    : 1;
  SWEEP_BUDGET  : 1;

  -- false gives the write-back of DR-04, where the last line write wins
  FIELD_ENABLES : true;

  -- true makes a fill with every entry pinned an error, else it waits
  VICTIM_NEEDED : false;

  SEND_PINNER   : RX_SLOTS;
  SWEEP_PINNER  : RX_SLOTS + 1;
  PINNERS       : RX_SLOTS + 2;

  SEND_PHASE    : RX_SLOTS;
  SWEEP_PHASE   : RX_SLOTS + 1;
  FILL_PHASE    : RX_SLOTS + 2;
  EDGE_PHASE    : RX_SLOTS + 3;

--------------------------------------------------------------------------------
-- Types
--------------------------------------------------------------------------------

type
  entry_t  : scalarset(HOT_ENTRIES);
  index_t  : 0..INDICES-1;
  frame_t  : 0..FRAMES-1;
  count_t  : 0..FRAMES;
  wout_t   : 0..RX_SLOTS;
  round_t  : 0..SWEEP_BUDGET;
  pinner_t : 0..PINNERS-1;
  slot_t   : 0..RX_SLOTS-1;
  pins_t   : 0..PINNERS;

  line_t : record
    bitmap : array [frame_t] of boolean;
    commit : count_t;
    wout   : wout_t;
    acked  : count_t;
    round  : round_t;
  end;

  hot_t : record
    valid : boolean;
    index : index_t;
    dirty : boolean;
    pins  : pins_t;
    line  : line_t;
  end;

  user_state_t : enum { FREE, WAITING, PINNED, WRITING };
  job_t        : enum { DATA, ACK, SEND, SWEEP };

  user_t : record
    state  : user_state_t;
    job    : job_t;
    index  : index_t;
    entry  : entry_t;
    number : count_t;
  end;

  fill_state_t : enum { FILL_IDLE, FILL_READ, FILL_INSTALL };

  -- updates requested for one hot entry in the current cycle
  update_t : record
    commit_on : boolean;
    frame     : frame_t;
    dec_on    : boolean;
    ack_on    : boolean;
    acked     : count_t;
    round_on  : boolean;
    round     : round_t;
  end;

--------------------------------------------------------------------------------
-- State
--------------------------------------------------------------------------------

var
  store  : array [index_t] of line_t;
  hot    : array [entry_t] of hot_t;
  truth  : array [index_t] of line_t;
  user   : array [pinner_t] of user_t;

  fill_state  : fill_state_t;
  fill_index  : index_t;
  fill_victim : entry_t;
  fill_data   : line_t;

  -- sweep read and decision stages
  sweep_next      : index_t;
  sweep_read      : boolean;
  sweep_index     : index_t;
  sweep_data      : line_t;
  sweep_stale     : boolean;
  sweep_round     : round_t;

  data_left  : 0..DATA_BUDGET;
  ack_left   : 0..ACK_BUDGET;
  sweep_left : 0..SWEEP_BUDGET;

  -- a clock cycle runs in phases that collect requests for the edge
  phase  : 0..EDGE_PHASE;
  update : array [entry_t] of update_t;

  -- the commit step, the B channel and the ACK path each serve one per cycle
  commit_busy   : boolean;
  response_busy : boolean;
  ack_busy      : boolean;
  pin_on : array [pinner_t] of boolean;
  unpin  : array [pinner_t] of boolean;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

-- The victim of a fill stops hitting from the cycle it is chosen, so no new
-- pin can land on a line that is about to be replaced.
function live(e : entry_t) : boolean;
begin
  return hot[e].valid & !(fill_state != FILL_IDLE & fill_victim = e);
end;

function hit(x : index_t) : boolean;
begin
  return exists e : entry_t do live(e) & hot[e].index = x endexists;
end;

-- an entry pinned now or by a hit earlier in this cycle
function held(e : entry_t) : boolean;
begin
  return hot[e].pins > 0 |
         exists p : pinner_t do pin_on[p] & user[p].entry = e endexists;
end;

function entry_of(x : index_t) : entry_t;
begin
  for e : entry_t do
    if live(e) & hot[e].index = x then
      return e;
    end;
  end;
  error "entry_of on a line that is not hot";
end;

function first_zero(bitmap : array [frame_t] of boolean) : count_t;
begin
  for f : frame_t do
    if !bitmap[f] then
      return f;
    end;
  end;
  return FRAMES;
end;

function pins_of(e : entry_t) : pins_t;
var n : pins_t;
begin
  n := 0;
  for p : pinner_t do
    if (user[p].state = PINNED | user[p].state = WRITING) & user[p].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_update(e : entry_t);
begin
  undefine update[e];
  update[e].commit_on := false;
  update[e].dec_on    := false;
  update[e].ack_on    := false;
  update[e].round_on  := false;
end;

procedure request(p : pinner_t; job : job_t; x : index_t; number : count_t);
begin
  user[p].job    := job;
  user[p].index  := x;
  user[p].number := number;
  if hit(x) then
    user[p].entry := entry_of(x);
    pin_on[p] := true;
  else
    user[p].state := WAITING;
  end;
end;

--------------------------------------------------------------------------------
-- Start state
--------------------------------------------------------------------------------

startstate
begin
  for x : index_t do
    for f : frame_t do
      store[x].bitmap[f] := false;
    end;
    store[x].commit := 0;
    store[x].wout   := 0;
    store[x].acked  := 0;
    store[x].round  := 0;
    truth[x] := store[x];
  end;
  for e : entry_t do
    undefine hot[e];
    hot[e].valid := false;
    hot[e].pins  := 0;
    clear_update(e);
  end;
  for p : pinner_t do
    undefine user[p];
    user[p].state := FREE;
    pin_on[p] := false;
    unpin[p]  := false;
  end;

  fill_state := FILL_IDLE;
  undefine fill_index;
  undefine fill_victim;
  undefine fill_data;

  sweep_next := 0;
  sweep_read := false;
  undefine sweep_index;
  undefine sweep_data;
  undefine sweep_stale;
  undefine sweep_round;

  data_left  := DATA_BUDGET;
  ack_left   := ACK_BUDGET;
  sweep_left := SWEEP_BUDGET;
  commit_busy   := false;
  response_busy := false;
  ack_busy      := false;
  phase := 0;
end;

--------------------------------------------------------------------------------
-- Receive slots, one phase each
--------------------------------------------------------------------------------

-- A slot is one payload buffer. Its frame pins the line from the header to
-- the last write response, and an ACK frame until the ACK is applied.
ruleset s : slot_t; x : index_t; n : count_t do

  rule "data header"
    phase = s & user[s].state = FREE & data_left > 0 & n < FRAMES
  ==>
  begin
    data_left := data_left - 1;
    request(s, DATA, x, n);
    phase := s + 1;
  end;

  rule "ACK header"
    phase = s & user[s].state = FREE & ack_left > 0 & n > 0
  ==>
  begin
    ack_left := ack_left - 1;
    request(s, ACK, x, n);
    phase := s + 1;
  end;

end;

ruleset s : slot_t do

  -- the entry number was registered in an earlier cycle
  rule "commit"
    phase = s & user[s].state = PINNED & user[s].job = DATA & !commit_busy
  ==>
  var e : entry_t;
  begin
    commit_busy := true;
    e := user[s].entry;
    if hot[e].line.bitmap[user[s].number] then
      unpin[s] := true;
    else
      update[e].commit_on := true;
      update[e].frame     := user[s].number;
      user[s].state := WRITING;
    end;
    phase := s + 1;
  end;

  rule "ACK applied"
    phase = s & user[s].state = PINNED & user[s].job = ACK & !ack_busy
  ==>
  var e : entry_t;
  begin
    ack_busy := true;
    e := user[s].entry;
    update[e].ack_on := true;
    update[e].acked  := user[s].number;
    unpin[s] := true;
    phase := s + 1;
  end;

  rule "write response"
    phase = s & user[s].state = WRITING & !response_busy
  ==>
  begin
    response_busy := true;
    update[user[s].entry].dec_on := true;
    unpin[s] := true;
    phase := s + 1;
  end;

  rule "slot holds"
    phase = s
  ==>
  begin
    phase := s + 1;
  end;

end;

--------------------------------------------------------------------------------
-- Frame being sent
--------------------------------------------------------------------------------

-- the header of the frame being sent reads its line in the cycle after the pin

ruleset x : index_t do
  rule "send frame"
    phase = SEND_PHASE & user[SEND_PINNER].state = FREE
  ==>
  begin
    request(SEND_PINNER, SEND, x, 0);
    phase := SWEEP_PHASE;
  end;
end;

rule "frame sent"
  phase = SEND_PHASE & user[SEND_PINNER].state = PINNED
==>
begin
  unpin[SEND_PINNER] := true;
  phase := SWEEP_PHASE;
end;

rule "send side idle"
  phase = SEND_PHASE & user[SEND_PINNER].state != PINNED
==>
begin
  phase := SWEEP_PHASE;
end;

--------------------------------------------------------------------------------
-- Sweep
--------------------------------------------------------------------------------

-- The decision uses the hot copy where the index is hot, and otherwise the
-- port 1 data of the cycle before, which is discarded and read again if a
-- write-back to that index happened in the read cycle or since.
procedure sweep_step(act : boolean);
var used : line_t;
var reread : boolean;
begin
  reread := false;
  if sweep_read then
    if hit(sweep_index) then
      used := hot[entry_of(sweep_index)].line;
    elsif sweep_stale then
      reread := true;
    else
      used := sweep_data;
    end;

    if !reread then
      if used != truth[sweep_index] then
        error "sweep decided on a stale copy";
      end;
      if act then
        sweep_left := sweep_left - 1;
        sweep_round := used.round;
        request(SWEEP_PINNER, SWEEP, sweep_index, 0);
      end;
    end;
  end;

  -- port 1 read for the next decision
  if user[SWEEP_PINNER].state = FREE & !act then
    if !reread then
      sweep_index := sweep_next;
      sweep_next := (sweep_next + 1) % INDICES;
    end;
    sweep_read  := true;
    sweep_data  := store[sweep_index];
    sweep_stale := false;
  else
    sweep_read := false;
    undefine sweep_data;
    undefine sweep_stale;
    if user[SWEEP_PINNER].state = FREE then
      undefine sweep_index;
    end;
  end;
end;

rule "sweep acts"
  phase = SWEEP_PHASE & user[SWEEP_PINNER].state = FREE & sweep_read & sweep_left > 0 &
  (hit(sweep_index) | !sweep_stale)
==>
begin
  sweep_step(true);
  phase := FILL_PHASE;
end;

rule "sweep walks"
  phase = SWEEP_PHASE & user[SWEEP_PINNER].state = FREE
==>
begin
  sweep_step(false);
  phase := FILL_PHASE;
end;

rule "sweep action applied"
  phase = SWEEP_PHASE & user[SWEEP_PINNER].state = PINNED
==>
begin
  update[user[SWEEP_PINNER].entry].round_on := true;
  update[user[SWEEP_PINNER].entry].round    := sweep_round + 1;
  undefine sweep_round;
  unpin[SWEEP_PINNER] := true;
  phase := FILL_PHASE;
end;

rule "sweep waits"
  phase = SWEEP_PHASE & user[SWEEP_PINNER].state = WAITING
==>
begin
  phase := FILL_PHASE;
end;

--------------------------------------------------------------------------------
-- Fill through port 0
--------------------------------------------------------------------------------

ruleset p : pinner_t; v : entry_t do

  rule "fill starts"
    phase = FILL_PHASE & fill_state = FILL_IDLE &
    user[p].state = WAITING & !hit(user[p].index) &
    !held(v)
  ==>
  begin
    fill_index  := user[p].index;
    fill_victim := v;
    if hot[v].valid & hot[v].dirty then
      if hot[v].line != truth[hot[v].index] then
        error "write-back of an old copy";
      end;
      store[hot[v].index] := hot[v].line;
      hot[v].dirty := false;
      if sweep_read & sweep_index = hot[v].index then
        sweep_stale := true;
      end;
      fill_state := FILL_READ;
    else
      fill_data  := store[fill_index];
      fill_state := FILL_INSTALL;
    end;
    phase := EDGE_PHASE;
  end;

end;

rule "no victim"
  phase = FILL_PHASE & fill_state = FILL_IDLE & VICTIM_NEEDED &
  (exists p : pinner_t do user[p].state = WAITING & !hit(user[p].index) endexists) &
  (forall v : entry_t do held(v) endforall)
==>
begin
  error "a fill found every hot entry pinned";
end;

rule "fill reads"
  phase = FILL_PHASE & fill_state = FILL_READ
==>
begin
  fill_data  := store[fill_index];
  fill_state := FILL_INSTALL;
  phase := EDGE_PHASE;
end;

rule "fill installs"
  phase = FILL_PHASE & fill_state = FILL_INSTALL
==>
begin
  if hot[fill_victim].pins > 0 then
    error "line evicted while pinned";
  end;
  if hot[fill_victim].valid & hot[fill_victim].dirty then
    error "dirty line evicted without write-back";
  end;
  hot[fill_victim].valid := true;
  hot[fill_victim].index := fill_index;
  hot[fill_victim].dirty := false;
  hot[fill_victim].line  := fill_data;
  fill_state := FILL_IDLE;
  undefine fill_index;
  undefine fill_victim;
  undefine fill_data;
  phase := EDGE_PHASE;
end;

rule "fill idle"
  phase = FILL_PHASE & fill_state = FILL_IDLE &
  (!(exists p : pinner_t do user[p].state = WAITING & !hit(user[p].index) endexists) |
   (!VICTIM_NEEDED & forall v : entry_t do held(v) endforall))
==>
begin
  phase := EDGE_PHASE;
end;

--------------------------------------------------------------------------------
-- Clock edge
--------------------------------------------------------------------------------

procedure apply_truth(x : index_t; u : update_t);
begin
  if u.commit_on then
    truth[x].bitmap[u.frame] := true;
    truth[x].commit := first_zero(truth[x].bitmap);
  end;
  if u.commit_on & !u.dec_on then
    truth[x].wout := truth[x].wout + 1;
  elsif u.dec_on & !u.commit_on then
    truth[x].wout := truth[x].wout - 1;
  end;
  if u.ack_on & u.acked > truth[x].acked then
    truth[x].acked := u.acked;
  end;
  if u.round_on then
    truth[x].round := truth[x].round + 1;
  end;
end;

rule "clock edge"
  phase = EDGE_PHASE
==>
var old : line_t;
begin
  for e : entry_t do
    alias u : update[e] do
      if u.commit_on | u.dec_on | u.ack_on | u.round_on then
        old := hot[e].line;
        apply_truth(hot[e].index, u);

        -- per-field enables, one adder for the writes outstanding count
        if u.commit_on then
          hot[e].line.bitmap[u.frame] := true;
          hot[e].line.commit := first_zero(hot[e].line.bitmap);
        end;
        if u.commit_on & !u.dec_on then
          hot[e].line.wout := old.wout + 1;
        elsif u.dec_on & !u.commit_on then
          hot[e].line.wout := old.wout - 1;
        elsif u.dec_on & u.commit_on & !FIELD_ENABLES then
          hot[e].line.wout := old.wout + 1;
        end;
        if u.ack_on & u.acked > old.acked then
          hot[e].line.acked := u.acked;
        end;
        if u.round_on then
          hot[e].line.round := u.round;
        end;
        hot[e].dirty := true;
      end;
      clear_update(e);
    end;
  end;

  -- Pins taken on a hit this cycle, and the pin that the install grants its
  -- requester at this edge.
  for p : pinner_t do
    if pin_on[p] then
      hot[user[p].entry].pins := hot[user[p].entry].pins + 1;
      user[p].state := PINNED;
      pin_on[p] := false;
    elsif unpin[p] then
      hot[user[p].entry].pins := hot[user[p].entry].pins - 1;
      undefine user[p];
      user[p].state := FREE;
      unpin[p] := false;
    elsif user[p].state = WAITING & hit(user[p].index) then
      user[p].entry := entry_of(user[p].index);
      hot[user[p].entry].pins := hot[user[p].entry].pins + 1;
      user[p].state := PINNED;
    end;
  end;

  commit_busy   := false;
  response_busy := false;
  ack_busy      := false;
  phase := 0;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "no update is lost"
  phase = 0 ->
  forall x : index_t do
    (hit(x) -> hot[entry_of(x)].line = truth[x]) &
    (!hit(x) -> store[x] = truth[x])
  endforall;

invariant "no two hot entries hold one index"
  forall e : entry_t do forall f : entry_t do
    (e != f & hot[e].valid & hot[f].valid) -> hot[e].index != hot[f].index
  endforall endforall;

invariant "pin counts match the pinned users"
  phase = 0 ->
  forall e : entry_t do
    hot[e].pins = pins_of(e)
  endforall;

invariant "a clean hot line equals the store"
  phase = 0 ->
  forall e : entry_t do
    (hot[e].valid & !hot[e].dirty) -> hot[e].line = store[hot[e].index]
  endforall;
