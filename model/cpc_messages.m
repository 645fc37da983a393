-- =============================================================================
-- cpc_messages.m
-- Host and L2 message protocol of the converter
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------
const
  SECTORS       : 2;      -- one 128-byte line
  VALUES        : 4;      -- data values, 0 is the initial memory contents
  L2_COMMANDS   : 4;      -- commands the L2 may send in one run
  L2_FENCES     : 1;
  L2_FLUSHES    : 1;
  L2_INVALS     : 1;
  HOST_REQUESTS : 2;      -- requests of the other host agent
  CMD_CREDITS   : 2;
  FILL_CREDITS  : 1;
  QUEUE_DEPTH   : 4;

  -- A switch set to its other value restores the rule as first stated, to
  -- reproduce the counterexample that led to the rule.
  RECALL_WAITS_FOR_FILL : true;   -- RECALL leaves after the line's fills are taken
  RECALL_AFTER_WRITES   : true;   -- recall data taken after earlier WRITEs
  SNOOP_RESENDS_WB      : true;   -- snoop meeting a sent WB answers with data
  WRITE_DROPS_PERMISSION: true;   -- L2 loses write permission with its WRITE
  ALLOW_BAD_PARTIAL     : true;   -- L2 may send a partial WRITE to an owned line
  L2_WRITE_WAITS_FOR_FILL: true;  -- no WRITE while a fill of the line is due
  WRITE_JOINS_WALK      : true;   -- owned write-back during a walk holds FLUSH_DONE
  WALK_JOINS_RECALL     : true;   -- walk meeting a snoop recall waits for it
  SNOOP_WAITS_IN_RECALL : true;   -- snoop meeting a recall waits for its response
  WALK_WAITS_FOR_CMP    : true;   -- walk pending until its last write-back completes
  L2_HOLDS_RECALL       : false;  -- L2 holds a RECALL until its READ_OWN fills arrive

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  Sector    : 0..SECTORS-1;
  Value     : 0..VALUES;
  Epoch     : 0..1;
  Count     : 0..8;
  QIndex    : 0..QUEUE_DEPTH-1;
  QCount    : 0..QUEUE_DEPTH;
  CmdIndex  : 0..CMD_CREDITS-1;
  CmdCount  : 0..CMD_CREDITS;

  Agent     : enum { CONV, OTHER };
  DirState  : enum { DIR_I, DIR_S, DIR_E };
  HostOp    : enum { REQ_NONE, RD_SHR, RD_OWN, WR, EVICT, WB };
  DownOp    : enum { DATA_S, DATA_E, GO_WR, CMP, SNP_INV, SNP_SHR };
  SnoopRsp  : enum { SRSP_NONE, RSP_I, RSP_S, RSP_I_DATA };
  CacheState: enum { C_I, C_S, C_E, C_M };

  DownMsg : record
    op     : DownOp;
    sector : Sector;
    data   : Value;
  end;

  DownQueue : record
    count : QCount;
    slot  : array [QIndex] of DownMsg;
  end;

  UpReq : record
    op   : HostOp;
    data : Value;
  end;

  UpRsp : record
    op   : SnoopRsp;
    data : Value;
  end;

  HomeSector : record
    dir      : array [Agent] of DirState;
    memory   : Value;
    busy     : boolean;
    requester: Agent;
    op       : HostOp;
    snooping : boolean;
    write_wait: boolean;
  end;

  -- other host agent, one MESI cache
  OtherSector : record
    state     : CacheState;
    data      : Value;
    pending   : HostOp;
    wb_held   : boolean;
    wb_data   : Value;
  end;

  -- converter
  MapState : enum { MAP_I, MAP_O };
  TxOp     : enum { TX_NONE, TX_RD_SHR, TX_RD_OWN, TX_WR, TX_PWR, TX_WB, TX_EVICT };
  TxPhase  : enum { PH_ISSUE, PH_WAIT, PH_PARKED, PH_SENT };
  CplOp    : enum { CPL_NONE, WRITE_DONE, FLUSH_DONE, INVAL_DONE, FENCE_DONE };
  SnoopKind: enum { SNOOP_NONE, SNOOP_INV, SNOOP_SHR };
  RecallRsp: enum { RCD_NONE, RCD_DATA, RCD_ACK };

  Transaction : record
    op       : TxOp;
    phase    : TxPhase;
    data     : Value;
    epoch    : Epoch;
    holds_entry : boolean;
    walk     : boolean;
    completion : CplOp;
    failed   : boolean;
  end;

  Recall : record
    active   : boolean;
    walk     : boolean;
    sent     : boolean;
    epoch    : Epoch;
    snoop    : array [Sector] of SnoopKind;
    response : array [Sector] of RecallRsp;
    data     : array [Sector] of Value;
    settled  : array [Sector] of boolean;   -- answer known from a WRITE or INVAL
    write_epoch: array [Sector] of Epoch;
  end;

  -- L2 side
  L2Op   : enum { L2_READ, L2_READ_OWN, L2_WRITE, L2_FLUSH, L2_INVAL, L2_FENCE };
  L2Cmd  : record
    op     : L2Op;
    sector : Sector;
    data   : Value;
    full   : boolean;
    after_rcd : boolean;  -- sent after a recall response not yet taken
  end;
  RcdBeat : record
    sector : Sector;
    kind   : RecallRsp;
    data   : Value;
    ahead  : CmdCount;    -- commands sent before this beat and not yet taken
  end;
  FillBeat : record
    sector : Sector;
    data   : Value;
    owned  : boolean;
  end;
  L2Pending : enum { L2P_NONE, L2P_READ, L2P_OWN };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  -- host home agent and link
  home        : array [Sector] of HomeSector;
  down        : array [Agent] of DownQueue;
  request     : array [Agent] of array [Sector] of UpReq;
  snoop_rsp   : array [Agent] of array [Sector] of UpRsp;
  write_data  : array [Sector] of UpReq;

  other       : array [Sector] of OtherSector;
  other_budget: 0..HOST_REQUESTS;

  -- converter
  map_state   : array [Sector] of MapState;
  tx          : array [Sector] of Transaction;
  recall      : Recall;
  fill_credit : 0..FILL_CREDITS;
  epoch       : Epoch;
  fence_count : array [Epoch] of Count;
  fence_wait  : boolean;
  fence_epoch : Epoch;
  walk_pending: boolean;
  walk_visit  : boolean;

  -- L2 channels
  cmd_count   : CmdCount;
  cmd_queue   : array [CmdIndex] of L2Cmd;
  cmd_credit  : CmdCount;
  rcd_count   : 0..SECTORS;
  rcd_queue   : array [Sector] of RcdBeat;
  fill_count  : 0..FILL_CREDITS;
  fill_queue  : array [0..FILL_CREDITS-1] of FillBeat;

  -- L2 cache line
  l2_valid    : array [Sector] of boolean;
  l2_perm     : array [Sector] of boolean;
  l2_dirty    : array [Sector] of boolean;
  l2_data     : array [Sector] of Value;
  l2_pending  : L2Pending;
  l2_filled   : array [Sector] of boolean;
  l2_recall   : boolean;
  l2_budget   : 0..L2_COMMANDS;
  l2_fences   : 0..L2_FENCES;
  l2_flushes  : 0..L2_FLUSHES;
  l2_invals   : 0..L2_INVALS;
  l2_waiting  : Count;      -- commands awaiting a completion

  -- ghost state for the checks
  next_value  : Value;
  latest      : array [Sector] of Value;
  ordered     : array [Value] of boolean;   -- has a place in the write order
  performed   : array [Value] of boolean;   -- visible at the home
  poisoned    : array [Value] of boolean;   -- partial data that must never land
  sent_write  : array [Value] of boolean;
  fence_need  : array [0..1] of array [Value] of boolean;   -- per FENCE in flight, oldest first
  fences_out  : 0..2;
  flush_owed  : array [Sector] of boolean;
  fence_owed  : array [0..1] of array [Sector] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function other_agent(a: Agent): Agent;
begin
  if a = CONV then return OTHER; else return CONV; endif;
end;

function new_value(): Value;
begin
  return next_value;
end;

procedure take_value();
begin
  assert next_value < VALUES "value budget exceeded";
  next_value := next_value + 1;
end;

procedure send_down(a: Agent; op: DownOp; s: Sector; d: Value);
begin
  assert down[a].count < QUEUE_DEPTH "down queue overflow";
  down[a].slot[down[a].count].op := op;
  down[a].slot[down[a].count].sector := s;
  if op = DATA_S | op = DATA_E then
    down[a].slot[down[a].count].data := d;
  else
    undefine down[a].slot[down[a].count].data;
  endif;
  down[a].count := down[a].count + 1;
end;

procedure remove_down(a: Agent; i: QIndex);
begin
  for j: QIndex do
    if j >= i & j < down[a].count - 1 then
      down[a].slot[j] := down[a].slot[j + 1];
    endif;
  endfor;
  undefine down[a].slot[down[a].count - 1];
  down[a].count := down[a].count - 1;
end;

-- A response can overtake anything. A snoop cannot overtake an earlier
-- response to the same line, which is the link's ordering rule.
function deliverable(a: Agent; i: QIndex): boolean;
begin
  if i >= down[a].count then return false; endif;
  if down[a].slot[i].op = SNP_INV | down[a].slot[i].op = SNP_SHR then
    for j: QIndex do
      if j < i then
        if down[a].slot[j].op != SNP_INV & down[a].slot[j].op != SNP_SHR then
          return false;
        endif;
      endif;
    endfor;
  endif;
  return true;
end;

-- Data reaching host memory
procedure memory_write(s: Sector; d: Value);
begin
  assert !poisoned[d] "partial data written to host memory";
  if ordered[d] then
    assert d = latest[s] "stale data written back";
  else
    ordered[d] := true;
    latest[s] := d;
  endif;
  home[s].memory := d;
  performed[d] := true;
end;

procedure count_up(e: Epoch);
begin
  fence_count[e] := fence_count[e] + 1;
end;

procedure count_down(e: Epoch);
begin
  assert fence_count[e] > 0 "fence counter underflow";
  fence_count[e] := fence_count[e] - 1;
end;

-- The L2 takes completions at once; only their count is kept.
procedure send_cpl(op: CplOp; err: boolean);
begin
  if op != WRITE_DONE then
    assert l2_waiting > 0 "L2: unexpected completion";
    l2_waiting := l2_waiting - 1;
  endif;
end;

procedure send_snoop_rsp(s: Sector; op: SnoopRsp; d: Value);
begin
  assert snoop_rsp[CONV][s].op = SRSP_NONE "two snoop responses for one sector";
  snoop_rsp[CONV][s].op := op;
  if op = RSP_I_DATA then
    snoop_rsp[CONV][s].data := d;
    -- The home is blocked on this snoop, so the data is visible from here on.
    performed[d] := true;
  endif;
end;

function entry_busy(): boolean;
begin
  if recall.active & recall.walk then return true; endif;
  for s: Sector do
    if tx[s].op != TX_NONE & tx[s].holds_entry then return true; endif;
  endfor;
  return false;
end;

procedure clear_tx(s: Sector);
begin
  tx[s].op := TX_NONE;
  undefine tx[s].phase;
  undefine tx[s].data;
  undefine tx[s].epoch;
  undefine tx[s].holds_entry;
  undefine tx[s].walk;
  undefine tx[s].completion;
  undefine tx[s].failed;
end;

-- Send the sector's host request if its fill credit is there.
procedure issue_tx(s: Sector);
begin
  assert request[CONV][s].op = REQ_NONE "request slot busy";
  switch tx[s].op
  case TX_RD_SHR, TX_RD_OWN:
    if fill_credit > 0 then
      fill_credit := fill_credit - 1;
      if tx[s].op = TX_RD_SHR then request[CONV][s].op := RD_SHR; else request[CONV][s].op := RD_OWN; endif;
      tx[s].phase := PH_WAIT;
    endif;
  case TX_PWR:
    request[CONV][s].op := RD_OWN;
    tx[s].phase := PH_WAIT;
  case TX_WR:
    request[CONV][s].op := WR;
    tx[s].phase := PH_WAIT;
  case TX_EVICT:
    request[CONV][s].op := EVICT;
    tx[s].phase := PH_WAIT;
  else
    error "converter: nothing to issue";
  endswitch;
end;

procedure start_tx(s: Sector; op: TxOp; ph: TxPhase; d: Value; entry: boolean;
                   w: boolean; c: CplOp; e: Epoch; counted: boolean);
begin
  assert tx[s].op = TX_NONE "second transaction on one sector";
  tx[s].op := op;
  tx[s].phase := ph;
  if op = TX_WR | op = TX_PWR | op = TX_WB then
    tx[s].data := d;
  else
    undefine tx[s].data;
  endif;
  tx[s].holds_entry := entry;
  tx[s].walk := w;
  tx[s].completion := c;
  tx[s].failed := false;
  if counted then
    tx[s].epoch := e;
    count_up(e);
  else
    undefine tx[s].epoch;
  endif;
  if ph = PH_ISSUE then issue_tx(s); endif;
end;

function tx_counted(s: Sector): boolean;
begin
  return tx[s].op = TX_WR | tx[s].op = TX_PWR | tx[s].op = TX_WB | tx[s].op = TX_EVICT;
end;

function walk_busy(): boolean;
begin
  if recall.active & recall.walk then return true; endif;
  for s: Sector do
    if tx[s].op != TX_NONE then
      if tx[s].walk then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure finish_tx(s: Sector);
begin
  if tx_counted(s) then count_down(tx[s].epoch); endif;
  if tx[s].completion != CPL_NONE then
    send_cpl(tx[s].completion, tx[s].failed);
  endif;
  clear_tx(s);
  if walk_pending & !walk_visit & !walk_busy() then
    walk_pending := false;
    send_cpl(FLUSH_DONE, false);
  endif;
end;

procedure clear_recall();
begin
  recall.active := false;
  undefine recall.walk;
  undefine recall.sent;
  undefine recall.epoch;
  for s: Sector do
    undefine recall.snoop[s];
    undefine recall.response[s];
    undefine recall.data[s];
    undefine recall.settled[s];
    undefine recall.write_epoch[s];
  endfor;
end;

procedure start_recall(w: boolean);
begin
  recall.active := true;
  -- Any recall that starts while a walk is pending may carry the walk's
  -- flushed data, so the walk stays pending until it ends.
  recall.walk := w | (walk_pending & WALK_JOINS_RECALL);
  recall.sent := false;
  recall.epoch := epoch;
  count_up(epoch);
  for s: Sector do
    recall.snoop[s] := SNOOP_NONE;
    recall.response[s] := RCD_NONE;
    undefine recall.data[s];
    recall.settled[s] := false;
    undefine recall.write_epoch[s];
  endfor;
end;

-- Both sectors answered: answer held snoops, write back or release the rest.
procedure finish_recall();
begin
  for s: Sector do
    if map_state[s] = MAP_O then
      if recall.snoop[s] != SNOOP_NONE then
        if recall.response[s] = RCD_DATA then
          send_snoop_rsp(s, RSP_I_DATA, recall.data[s]);
        else
          send_snoop_rsp(s, RSP_I, 0);
        endif;
      elsif recall.response[s] = RCD_DATA then
        start_tx(s, TX_WB, PH_PARKED, recall.data[s], false, recall.walk, CPL_NONE, recall.epoch, true);
      else
        start_tx(s, TX_EVICT, PH_ISSUE, 0, false, recall.walk, CPL_NONE, recall.epoch, true);
      endif;
      map_state[s] := MAP_I;
    else
      assert recall.snoop[s] = SNOOP_NONE "snoop held on a sector the recall does not cover";
      assert recall.response[s] != RCD_DATA "data for a sector not owned";
    endif;
    if !isundefined(recall.write_epoch[s]) then count_down(recall.write_epoch[s]); endif;
  endfor;
  count_down(recall.epoch);
  clear_recall();
  for i: CmdIndex do
    if i < cmd_count then cmd_queue[i].after_rcd := false; endif;
  endfor;
  if walk_pending & !walk_visit & !walk_busy() then
    walk_pending := false;
    send_cpl(FLUSH_DONE, false);
  endif;
end;

function fence_ready(): boolean;
begin
  return fence_wait & fence_count[fence_epoch] = 0 & !walk_pending;
end;

function quiescent(): boolean;
begin
  if cmd_count != 0 | rcd_count != 0 | fill_count != 0 then return false; endif;
  if l2_recall | l2_pending != L2P_NONE | l2_waiting != 0 then return false; endif;
  if recall.active | walk_pending | fence_wait then return false; endif;
  for a: Agent do
    if down[a].count != 0 then return false; endif;
    for s: Sector do
      if request[a][s].op != REQ_NONE | snoop_rsp[a][s].op != SRSP_NONE then return false; endif;
    endfor;
  endfor;
  for s: Sector do
    if home[s].busy | tx[s].op != TX_NONE | other[s].pending != REQ_NONE | other[s].wb_held then
      return false;
    endif;
    if write_data[s].op != REQ_NONE then return false; endif;
  endfor;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------
startstate "idle"
begin
  for s: Sector do
    home[s].dir[CONV] := DIR_I;
    home[s].dir[OTHER] := DIR_I;
    home[s].memory := 0;
    home[s].busy := false;
    undefine home[s].requester;
    undefine home[s].op;
    home[s].snooping := false;
    home[s].write_wait := false;
    for a: Agent do
      request[a][s].op := REQ_NONE;
      undefine request[a][s].data;
      snoop_rsp[a][s].op := SRSP_NONE;
      undefine snoop_rsp[a][s].data;
    endfor;
    write_data[s].op := REQ_NONE;
    undefine write_data[s].data;
    other[s].state := C_I;
    undefine other[s].data;
    other[s].pending := REQ_NONE;
    other[s].wb_held := false;
    undefine other[s].wb_data;
    map_state[s] := MAP_I;
    clear_tx(s);
    l2_valid[s] := false;
    l2_perm[s] := false;
    l2_dirty[s] := false;
    undefine l2_data[s];
    l2_filled[s] := false;
    latest[s] := 0;
    flush_owed[s] := false;
    fence_owed[0][s] := false;
    fence_owed[1][s] := false;
  endfor;
  fences_out := 0;
  for a: Agent do
    down[a].count := 0;
    for i: QIndex do undefine down[a].slot[i]; endfor;
  endfor;
  other_budget := HOST_REQUESTS;
  clear_recall();
  fill_credit := FILL_CREDITS;
  epoch := 0;
  fence_count[0] := 0;
  fence_count[1] := 0;
  fence_wait := false;
  undefine fence_epoch;
  walk_pending := false;
  walk_visit := false;
  cmd_count := 0;
  for i: CmdIndex do undefine cmd_queue[i]; endfor;
  cmd_credit := CMD_CREDITS;
  rcd_count := 0;
  for s: Sector do undefine rcd_queue[s]; endfor;
  fill_count := 0;
  for i: 0..FILL_CREDITS-1 do undefine fill_queue[i]; endfor;
  l2_pending := L2P_NONE;
  l2_recall := false;
  l2_budget := L2_COMMANDS;
  l2_fences := L2_FENCES;
  l2_flushes := L2_FLUSHES;
  l2_invals := L2_INVALS;
  l2_waiting := 0;
  next_value := 1;
  for v: Value do
    ordered[v] := (v = 0);
    performed[v] := (v = 0);
    poisoned[v] := false;
    sent_write[v] := false;
    fence_need[0][v] := false;
    fence_need[1][v] := false;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Home agent
-- -----------------------------------------------------------------------------
procedure home_grant(s: Sector);
var
  r : Agent;
begin
  r := home[s].requester;
  switch home[s].op
  case RD_SHR:
    assert home[s].memory = latest[s] "stale data sent to a reader";
    if home[s].dir[other_agent(r)] = DIR_I then
      home[s].dir[r] := DIR_E;
      send_down(r, DATA_E, s, home[s].memory);
    else
      home[s].dir[r] := DIR_S;
      send_down(r, DATA_S, s, home[s].memory);
    endif;
    home[s].busy := false;
  case RD_OWN:
    assert home[s].memory = latest[s] "stale data sent to an owner";
    home[s].dir[r] := DIR_E;
    send_down(r, DATA_E, s, home[s].memory);
    home[s].busy := false;
  case WR:
    home[s].dir[r] := DIR_I;
    home[s].write_wait := true;
    send_down(r, GO_WR, s, 0);
  endswitch;
end;

ruleset a: Agent; s: Sector do
  rule "home takes a request"
    request[a][s].op != REQ_NONE & (!home[s].busy | request[a][s].op = WB | request[a][s].op = EVICT)
  ==>
  var
    y : Agent;
  begin
    y := other_agent(a);
    switch request[a][s].op
    case WB:
      -- A write-back from an agent that is no longer the owner crossed a
      -- snoop, and its data already came with the snoop response.
      if home[s].dir[a] = DIR_E then
        memory_write(s, request[a][s].data);
        home[s].dir[a] := DIR_I;
      endif;
      send_down(a, CMP, s, 0);
    case EVICT:
      if home[s].dir[a] != DIR_I then home[s].dir[a] := DIR_I; endif;
      send_down(a, CMP, s, 0);
    else
      home[s].busy := true;
      home[s].requester := a;
      home[s].op := request[a][s].op;
      if (home[s].op = RD_SHR & home[s].dir[y] = DIR_E) then
        home[s].snooping := true;
        send_down(y, SNP_SHR, s, 0);
      elsif (home[s].op != RD_SHR & home[s].dir[y] != DIR_I) then
        home[s].snooping := true;
        send_down(y, SNP_INV, s, 0);
      else
        home_grant(s);
      endif;
    endswitch;
    request[a][s].op := REQ_NONE;
    undefine request[a][s].data;
  endrule;

  rule "home takes a snoop response"
    snoop_rsp[a][s].op != SRSP_NONE
  ==>
  begin
    assert home[s].busy & home[s].snooping & home[s].requester != a "unexpected snoop response";
    switch snoop_rsp[a][s].op
    case RSP_S:
      home[s].dir[a] := DIR_S;
    case RSP_I:
      home[s].dir[a] := DIR_I;
    case RSP_I_DATA:
      memory_write(s, snoop_rsp[a][s].data);
      home[s].dir[a] := DIR_I;
    endswitch;
    snoop_rsp[a][s].op := SRSP_NONE;
    undefine snoop_rsp[a][s].data;
    home[s].snooping := false;
    home_grant(s);
  endrule;
endruleset;

ruleset s: Sector do
  rule "home takes write data"
    write_data[s].op != REQ_NONE
  ==>
  begin
    assert home[s].busy & home[s].write_wait "unexpected WR_DATA";
    memory_write(s, write_data[s].data);
    write_data[s].op := REQ_NONE;
    undefine write_data[s].data;
    home[s].write_wait := false;
    home[s].busy := false;
    undefine home[s].requester;
    undefine home[s].op;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Other host agent
-- -----------------------------------------------------------------------------
ruleset s: Sector do
  rule "other reads shared"
    other_budget > 0 & other[s].pending = REQ_NONE & other[s].state = C_I & !other[s].wb_held
  ==>
  begin
    other_budget := other_budget - 1;
    other[s].pending := RD_SHR;
    request[OTHER][s].op := RD_SHR;
  endrule;

  rule "other reads for ownership"
    other_budget > 0 & other[s].pending = REQ_NONE & (other[s].state = C_I | other[s].state = C_S)
    & !other[s].wb_held
  ==>
  begin
    other_budget := other_budget - 1;
    other[s].pending := RD_OWN;
    request[OTHER][s].op := RD_OWN;
  endrule;

  rule "other writes"
    (other[s].state = C_E | other[s].state = C_M) & next_value < VALUES
  ==>
  begin
    other[s].state := C_M;
    other[s].data := new_value();
    ordered[next_value] := true;
    latest[s] := next_value;
    take_value();
  endrule;

  rule "other writes back"
    other[s].state = C_M & other[s].pending = REQ_NONE
  ==>
  begin
    other[s].state := C_I;
    other[s].wb_held := true;
    other[s].wb_data := other[s].data;
    undefine other[s].data;
    request[OTHER][s].op := WB;
    request[OTHER][s].data := other[s].wb_data;
  endrule;

  rule "other drops a clean line"
    (other[s].state = C_S | other[s].state = C_E) & other[s].pending = REQ_NONE
  ==>
  begin
    other[s].state := C_I;
    undefine other[s].data;
  endrule;
endruleset;

ruleset i: QIndex do
  rule "other receives"
    deliverable(OTHER, i)
  ==>
  var
    m : DownMsg;
    s : Sector;
  begin
    m := down[OTHER].slot[i];
    s := m.sector;
    remove_down(OTHER, i);
    switch m.op
    case DATA_S, DATA_E:
      assert other[s].pending = RD_SHR | other[s].pending = RD_OWN "other: unexpected data";
      if m.op = DATA_E then other[s].state := C_E; else other[s].state := C_S; endif;
      other[s].data := m.data;
      other[s].pending := REQ_NONE;
    case CMP:
      assert other[s].wb_held "other: unexpected CMP";
      other[s].wb_held := false;
      undefine other[s].wb_data;
    case SNP_INV, SNP_SHR:
      if other[s].state = C_M then
        snoop_rsp[OTHER][s].op := RSP_I_DATA;
        snoop_rsp[OTHER][s].data := other[s].data;
        other[s].state := C_I;
        undefine other[s].data;
      elsif other[s].state = C_I & other[s].wb_held then
        snoop_rsp[OTHER][s].op := RSP_I_DATA;
        snoop_rsp[OTHER][s].data := other[s].wb_data;
      elsif m.op = SNP_SHR & other[s].state != C_I then
        snoop_rsp[OTHER][s].op := RSP_S;
        other[s].state := C_S;
      else
        snoop_rsp[OTHER][s].op := RSP_I;
        other[s].state := C_I;
        undefine other[s].data;
      endif;
    else
      error "other: unexpected message";
    endswitch;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Converter, host side
-- -----------------------------------------------------------------------------
ruleset s: Sector do
  rule "converter issues a host request"
    tx[s].op != TX_NONE & tx[s].phase = PH_ISSUE & fill_credit > 0
  ==>
  begin
    issue_tx(s);
  endrule;

  rule "converter sends a parked write-back"
    tx[s].op = TX_WB & tx[s].phase = PH_PARKED & request[CONV][s].op = REQ_NONE
  ==>
  begin
    request[CONV][s].op := WB;
    request[CONV][s].data := tx[s].data;
    tx[s].phase := PH_SENT;
  endrule;
endruleset;

procedure converter_fill(s: Sector; d: Value; own: boolean);
begin
  assert fill_count < FILL_CREDITS "fill sent without a credit";
  fill_queue[fill_count].sector := s;
  fill_queue[fill_count].data := d;
  fill_queue[fill_count].owned := own;
  fill_count := fill_count + 1;
end;

procedure converter_snoop(s: Sector; k: SnoopKind);
begin
  if map_state[s] = MAP_O then
    if recall.active & !SNOOP_WAITS_IN_RECALL then
      send_snoop_rsp(s, RSP_I, 0);
    elsif recall.active then
      -- Snoop meets a recall in flight and waits for its response.
      assert recall.snoop[s] = SNOOP_NONE "two snoops held for one sector";
      recall.snoop[s] := k;
    else
      start_recall(false);
      recall.snoop[s] := k;
    endif;
  elsif tx[s].op = TX_WB & tx[s].phase = PH_PARKED then
    -- Unsent write-back: answer with its data and drop it.
    send_snoop_rsp(s, RSP_I_DATA, tx[s].data);
    finish_tx(s);
  elsif tx[s].op = TX_WB & tx[s].phase = PH_SENT & SNOOP_RESENDS_WB then
    send_snoop_rsp(s, RSP_I_DATA, tx[s].data);
  else
    send_snoop_rsp(s, RSP_I, 0);
  endif;
end;

ruleset i: QIndex do
  rule "converter receives"
    deliverable(CONV, i)
  ==>
  var
    m : DownMsg;
    s : Sector;
  begin
    m := down[CONV].slot[i];
    s := m.sector;
    remove_down(CONV, i);
    switch m.op
    case DATA_S, DATA_E:
      assert tx[s].phase = PH_WAIT "converter: data without a request";
      switch tx[s].op
      case TX_RD_SHR:
        -- Read data is not tracked; a DATA_E here is treated as shared.
        converter_fill(s, m.data, false);
        finish_tx(s);
      case TX_RD_OWN:
        assert m.op = DATA_E "converter: shared data for a read for ownership";
        map_state[s] := MAP_O;
        converter_fill(s, m.data, true);
        finish_tx(s);
      case TX_PWR:
        assert m.op = DATA_E "converter: shared data for a partial write";
        -- Merge under the missing byte enables; the merged sector takes the
        -- L2's value, placed in the write order here.
        ordered[tx[s].data] := true;
        latest[s] := tx[s].data;
        tx[s].op := TX_WB;
        tx[s].phase := PH_PARKED;
      else
        error "converter: unexpected data";
      endswitch;
    case GO_WR:
      assert tx[s].op = TX_WR & tx[s].phase = PH_WAIT "converter: unexpected GO_WR";
      write_data[s].op := WR;
      write_data[s].data := tx[s].data;
      performed[tx[s].data] := true;
      finish_tx(s);
    case CMP:
      assert (tx[s].op = TX_WB & tx[s].phase = PH_SENT) | (tx[s].op = TX_EVICT & tx[s].phase = PH_WAIT)
        "converter: unexpected CMP";
      finish_tx(s);
    case SNP_INV:
      converter_snoop(s, SNOOP_INV);
    case SNP_SHR:
      converter_snoop(s, SNOOP_SHR);
    endswitch;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Converter, L2 side
-- -----------------------------------------------------------------------------
procedure pop_cmd();
begin
  for i: CmdIndex do
    if i < cmd_count - 1 then cmd_queue[i] := cmd_queue[i + 1]; endif;
  endfor;
  undefine cmd_queue[cmd_count - 1];
  cmd_count := cmd_count - 1;
  for j: Sector do
    if j < rcd_count then
      if rcd_queue[j].ahead > 0 then rcd_queue[j].ahead := rcd_queue[j].ahead - 1; endif;
    endif;
  endfor;
  cmd_credit := cmd_credit + 1;
end;

function any_owned(): boolean;
begin
  for s: Sector do
    if map_state[s] = MAP_O then return true; endif;
  endfor;
  return false;
end;

function line_idle(): boolean;
begin
  for s: Sector do
    if tx[s].op != TX_NONE then return false; endif;
  endfor;
  return !recall.active;
end;

-- A recall response waits for WRITEs to owned sectors sent before it.
function rcd_blocked(ahead: CmdCount): boolean;
begin
  if !RECALL_AFTER_WRITES then return false; endif;
  for i: CmdIndex do
    if i < ahead then
      if cmd_queue[i].op = L2_WRITE & !cmd_queue[i].after_rcd then
        if map_state[cmd_queue[i].sector] = MAP_O & !recall.settled[cmd_queue[i].sector] then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

rule "converter takes an L2 command"
  cmd_count > 0
==>
var
  c    : L2Cmd;
  s    : Sector;
  take : boolean;
begin
  c := cmd_queue[0];
  s := c.sector;
  take := false;
  switch c.op
  case L2_READ, L2_READ_OWN:
    if !entry_busy() & line_idle() then
      for j: Sector do
        if c.op = L2_READ then
          start_tx(j, TX_RD_SHR, PH_ISSUE, 0, true, false, CPL_NONE, epoch, false);
        else
          start_tx(j, TX_RD_OWN, PH_ISSUE, 0, true, false, CPL_NONE, epoch, false);
        endif;
      endfor;
      take := true;
    endif;
  case L2_WRITE:
    if map_state[s] = MAP_O & c.after_rcd then
      -- Sent after the L2 answered the recall: not an owned write, so it
      -- waits until the recall has released the sector.
      take := false;
    elsif map_state[s] = MAP_O & recall.active & !recall.settled[s] then
      -- WRITE meets the recall of its line and supplies that sector's data.
      if c.full then
        recall.response[s] := RCD_DATA;
        recall.data[s] := c.data;
        recall.settled[s] := true;
        recall.write_epoch[s] := epoch;
        count_up(epoch);
        send_cpl(WRITE_DONE, false);
      else
        send_cpl(WRITE_DONE, true);
      endif;
      take := true;
    elsif map_state[s] = MAP_O & !recall.active then
      if c.full then
        -- A pending walk of the scope may not have passed this line yet, so
        -- the walk also waits for this write-back.
        map_state[s] := MAP_I;
        start_tx(s, TX_WB, PH_PARKED, c.data, false, walk_pending & WRITE_JOINS_WALK, WRITE_DONE, epoch, true);
      else
        -- Partial mask on an owned sector: logged, data dropped.
        send_cpl(WRITE_DONE, true);
      endif;
      take := true;
    elsif map_state[s] = MAP_I & !entry_busy() & tx[s].op = TX_NONE then
      if c.full then
        start_tx(s, TX_WR, PH_ISSUE, c.data, true, false, WRITE_DONE, epoch, true);
      else
        start_tx(s, TX_PWR, PH_ISSUE, c.data, true, false, WRITE_DONE, epoch, true);
      endif;
      take := true;
    endif;
  case L2_FLUSH:
    if !walk_pending then
      walk_pending := true;
      walk_visit := true;
      take := true;
    endif;
  case L2_INVAL:
    -- The L2 has given up every line of the scope. A sector under recall is
    -- settled with a clean answer, and the rest are released with EVICT.
    if !entry_busy() & !c.after_rcd then
      for j: Sector do
        if map_state[j] = MAP_O & recall.active then
          if !recall.settled[j] & recall.response[j] = RCD_NONE then
            recall.response[j] := RCD_ACK;
            recall.settled[j] := true;
          endif;
        elsif map_state[j] = MAP_O then
          map_state[j] := MAP_I;
          start_tx(j, TX_EVICT, PH_ISSUE, 0, false, false, CPL_NONE, epoch, true);
        endif;
      endfor;
      if recall.active & !recall.sent & recall.response[0] != RCD_NONE & recall.response[1] != RCD_NONE then
        -- Nothing left to ask the L2.
        finish_recall();
      endif;
      send_cpl(INVAL_DONE, false);
      take := true;
    endif;
  case L2_FENCE:
    if !fence_wait then
      fence_wait := true;
      fence_epoch := epoch;
      epoch := 1 - epoch;
      take := true;
    endif;
  endswitch;
  if take then pop_cmd(); endif;
endrule;

rule "walker visits the line"
  walk_visit & !entry_busy()
==>
begin
  if any_owned() & !recall.active then
    start_recall(true);
  elsif recall.active & WALK_JOINS_RECALL then
    -- A snoop recall may carry the scope's flushed data, so the walk
    -- stays pending until it ends.
    recall.walk := true;
  endif;
  walk_visit := false;
  if !walk_busy() | !WALK_WAITS_FOR_CMP then
    walk_pending := false;
    send_cpl(FLUSH_DONE, false);
  endif;
endrule;

-- The RECALL leaves only when the L2 has taken every fill of a READ_OWN of
-- the line, because the fill and the RECALL travel on different channels.
function recall_may_leave(): boolean;
begin
  if !RECALL_WAITS_FOR_FILL then return true; endif;
  for s: Sector do
    if tx[s].op = TX_RD_OWN then return false; endif;
  endfor;
  return fill_count = 0;
end;

rule "converter sends a recall"
  recall.active & !recall.sent & recall_may_leave()
==>
begin
  recall.sent := true;
  l2_recall := true;
endrule;

rule "converter takes a recall response"
  rcd_count > 0
  & !rcd_blocked(rcd_queue[0].ahead)
==>
var
  b : RcdBeat;
begin
  b := rcd_queue[0];
  for j: Sector do
    if j < rcd_count - 1 then rcd_queue[j] := rcd_queue[j + 1]; endif;
  endfor;
  undefine rcd_queue[rcd_count - 1];
  rcd_count := rcd_count - 1;
  assert recall.active & recall.sent "converter: recall response without a recall";
  if !recall.settled[b.sector] then
    recall.response[b.sector] := b.kind;
    if b.kind = RCD_DATA then recall.data[b.sector] := b.data; endif;
  endif;
  if rcd_count = 0 & recall.response[0] != RCD_NONE & recall.response[1] != RCD_NONE then
    finish_recall();
  endif;
endrule;

rule "converter sends FENCE_DONE"
  fence_ready()
==>
begin
  for v: Value do
    assert !fence_need[0][v] | performed[v] "FENCE_DONE before an earlier write reached the host";
    fence_need[0][v] := fence_need[1][v];
    fence_need[1][v] := false;
  endfor;
  for s: Sector do
    assert !fence_owed[0][s] "FENCE_DONE before flushed data was recalled";
    fence_owed[0][s] := fence_owed[1][s];
    fence_owed[1][s] := false;
  endfor;
  fences_out := fences_out - 1;
  fence_wait := false;
  undefine fence_epoch;
  send_cpl(FENCE_DONE, false);
endrule;

-- -----------------------------------------------------------------------------
-- L2
-- -----------------------------------------------------------------------------
procedure l2_send(op: L2Op; s: Sector; d: Value; full: boolean);
begin
  assert cmd_credit > 0 & cmd_count < CMD_CREDITS "L2 command without a credit";
  cmd_credit := cmd_credit - 1;
  cmd_queue[cmd_count].op := op;
  cmd_queue[cmd_count].sector := s;
  if op = L2_WRITE then
    cmd_queue[cmd_count].data := d;
    cmd_queue[cmd_count].full := full;
  else
    undefine cmd_queue[cmd_count].data;
    undefine cmd_queue[cmd_count].full;
  endif;
  cmd_queue[cmd_count].after_rcd := RECALL_AFTER_WRITES & rcd_count > 0;
  cmd_count := cmd_count + 1;
  l2_budget := l2_budget - 1;
end;

function l2_owns_any(): boolean;
begin
  for s: Sector do
    if l2_perm[s] then return true; endif;
  endfor;
  return false;
end;

rule "L2 sends READ"
  l2_budget > 0 & cmd_credit > 0 & l2_pending = L2P_NONE & !l2_owns_any()
==>
begin
  l2_send(L2_READ, 0, 0, false);
  l2_pending := L2P_READ;
  for s: Sector do l2_filled[s] := false; endfor;
endrule;

rule "L2 sends READ_OWN"
  l2_budget > 0 & cmd_credit > 0 & l2_pending = L2P_NONE & !l2_owns_any()
==>
begin
  l2_send(L2_READ_OWN, 0, 0, false);
  l2_pending := L2P_OWN;
  for s: Sector do l2_filled[s] := false; endfor;
endrule;

ruleset s: Sector do
  rule "L2 writes an owned sector"
    l2_perm[s] & next_value < VALUES
  ==>
  begin
    l2_data[s] := new_value();
    l2_dirty[s] := true;
    l2_valid[s] := true;
    ordered[next_value] := true;
    latest[s] := next_value;
    take_value();
  endrule;

  rule "L2 writes back an owned sector"
    l2_perm[s] & l2_dirty[s] & l2_budget > 0 & cmd_credit > 0
  ==>
  begin
    l2_send(L2_WRITE, s, l2_data[s], true);
    sent_write[l2_data[s]] := true;
    l2_dirty[s] := false;
    flush_owed[s] := false;
    for f: 0..1 do
      if fence_owed[f][s] then fence_need[f][l2_data[s]] := true; endif;
      fence_owed[f][s] := false;
    endfor;
    if WRITE_DROPS_PERMISSION then l2_perm[s] := false; endif;
  endrule;

  ruleset full: boolean do
    rule "L2 writes through"
      !l2_perm[s] & l2_budget > 0 & cmd_credit > 0 & next_value < VALUES
      & (l2_pending = L2P_NONE | !L2_WRITE_WAITS_FOR_FILL)
    ==>
    begin
      l2_send(L2_WRITE, s, new_value(), full);
      sent_write[next_value] := true;
      if l2_valid[s] then l2_data[s] := next_value; endif;
      take_value();
    endrule;
  endruleset;

  rule "L2 sends a partial WRITE to an owned sector"
    ALLOW_BAD_PARTIAL & l2_perm[s] & l2_budget > 0 & cmd_credit > 0 & next_value < VALUES
  ==>
  begin
    l2_send(L2_WRITE, s, new_value(), false);
    poisoned[next_value] := true;
    take_value();
  endrule;
endruleset;

rule "L2 sends FLUSH"
  l2_budget > 0 & l2_flushes > 0 & cmd_credit > 0
==>
begin
  l2_send(L2_FLUSH, 0, 0, false);
  l2_flushes := l2_flushes - 1;
  l2_waiting := l2_waiting + 1;
  for s: Sector do
    flush_owed[s] := l2_perm[s] & l2_dirty[s];
  endfor;
endrule;

rule "L2 sends INVAL"
  l2_budget > 0 & l2_invals > 0 & cmd_credit > 0 & l2_pending = L2P_NONE
  & !l2_dirty[0] & !l2_dirty[1]
==>
begin
  l2_send(L2_INVAL, 0, 0, false);
  l2_invals := l2_invals - 1;
  l2_waiting := l2_waiting + 1;
  for s: Sector do
    l2_perm[s] := false;
    l2_valid[s] := false;
    undefine l2_data[s];
  endfor;
endrule;

rule "L2 sends FENCE"
  l2_budget > 0 & l2_fences > 0 & cmd_credit > 0
==>
begin
  l2_send(L2_FENCE, 0, 0, false);
  l2_fences := l2_fences - 1;
  l2_waiting := l2_waiting + 1;
  for v: Value do
    if sent_write[v] & !performed[v] & !poisoned[v] then fence_need[fences_out][v] := true; endif;
  endfor;
  for s: Sector do
    fence_owed[fences_out][s] := flush_owed[s];
  endfor;
  fences_out := fences_out + 1;
endrule;

rule "L2 answers a recall"
  l2_recall & rcd_count = 0
  & !(L2_HOLDS_RECALL & l2_pending = L2P_OWN)
==>
begin
  for s: Sector do
    rcd_queue[s].sector := s;
    rcd_queue[s].ahead := cmd_count;
    if l2_perm[s] & l2_dirty[s] then
      rcd_queue[s].kind := RCD_DATA;
      rcd_queue[s].data := l2_data[s];
      for f: 0..1 do
        if fence_owed[f][s] then fence_need[f][l2_data[s]] := true; endif;
      endfor;
    else
      rcd_queue[s].kind := RCD_ACK;
      undefine rcd_queue[s].data;
    endif;
    fence_owed[0][s] := false;
    fence_owed[1][s] := false;
    flush_owed[s] := false;
    l2_perm[s] := false;
    l2_dirty[s] := false;
    l2_valid[s] := false;
    undefine l2_data[s];
  endfor;
  rcd_count := SECTORS;
  l2_recall := false;
endrule;

rule "L2 takes a fill"
  fill_count > 0
==>
var
  f : FillBeat;
begin
  f := fill_queue[0];
  for i: 0..FILL_CREDITS-1 do
    if i < fill_count - 1 then fill_queue[i] := fill_queue[i + 1]; endif;
  endfor;
  undefine fill_queue[fill_count - 1];
  fill_count := fill_count - 1;
  fill_credit := fill_credit + 1;
  assert l2_pending != L2P_NONE & !l2_filled[f.sector] "L2: unexpected fill";
  l2_filled[f.sector] := true;
  l2_valid[f.sector] := true;
  l2_data[f.sector] := f.data;
  l2_dirty[f.sector] := false;
  l2_perm[f.sector] := f.owned;
  if l2_filled[0] & l2_filled[1] then
    l2_pending := L2P_NONE;
    for s: Sector do l2_filled[s] := false; endfor;
  endif;
endrule;

rule "quiet"
  quiescent()
==>
begin
endrule;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "at most one owner of a sector"
  forall s: Sector do
    (other[s].state = C_E | other[s].state = C_M)
    -> (!l2_perm[s] & map_state[s] = MAP_I & !(tx[s].op = TX_WB & tx[s].phase = PH_PARKED))
  endforall;

invariant "converter owns only what the home granted"
  forall s: Sector do
    map_state[s] = MAP_O -> (home[s].dir[CONV] = DIR_E | (home[s].busy & home[s].requester = OTHER))
  endforall;

invariant "L2 write permission only on an owned sector"
  forall s: Sector do
    l2_perm[s] -> map_state[s] = MAP_O
  endforall;

liveness "every request completes"
  quiescent();
