-- =============================================================================
-- cpc_map_pipeline.m
-- Dirty-line map bank pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------
const
  LINES          : 2;     -- line 0 in set 0, line 1 in set 1, one bank
  SNOOPS         : 4;     -- snoops in one run
  ALLOCATIONS    : 2;     -- READ_OWN allocations in one run
  UPDATE_DEPTH   : 4;     -- queued grant, finish and allocation updates
  SKID_DEPTH     : 2;     -- host_snp port register and skid
  RESPONSE_BOUND : 6;     -- cycles from capture to the response on the pins

  -- A switch set to false restores the rule as first stated.
  FORWARD_DRAINED_WRITE : true;   -- forward the macro write of the last cycle
  WRITE_WINS_WHEN_FULL  : true;   -- due write takes the port when the buffer is full
  FREE_AFTER_MAP_WRITE  : true;   -- table entry freed only after its map write
  JOIN_GRANTS           : true;   -- recorded grants joined at the compare
  RECHECK_ENTRY_LINE    : true;   -- compare re-checks the matched entry's line

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  Line      : 0..LINES-1;
  Sector    : 0..1;
  State     : enum { ST_I, ST_P, ST_O, ST_R };
  SetWord   : array [Sector] of State;
  OpKind    : enum { OP_SNOOP, OP_ALLOC, OP_GRANT, OP_FINISH };
  Age       : 0..15;

  Op : record
    valid  : boolean;
    kind   : OpKind;
    line   : Line;
    sector : Sector;
    age    : Age;          -- snoops only, cycles since capture
    data   : SetWord;      -- read data, from the REG stage on
    hit    : boolean;      -- request entry matched in cycle 1
  end;

  Result : record
    valid : boolean;
    line  : Line;
    data  : SetWord;
  end;

  Snoop : record
    line   : Line;
    sector : Sector;
    age    : Age;
  end;

  Update : record
    kind   : OpKind;
    line   : Line;
    sector : Sector;
  end;

  RequestEntry : record
    valid   : boolean;
    line    : Line;
    granted : array [Sector] of boolean;
    written : array [Sector] of boolean;   -- grant has reached the macro
  end;

  RecallEntry : record
    valid     : boolean;
    finishing : boolean;
    written   : boolean;   -- release has reached the macro
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  macro        : array [Line] of SetWord;

  skid_count   : 0..SKID_DEPTH;
  skid         : array [0..SKID_DEPTH-1] of Snoop;
  update_count : 0..UPDATE_DEPTH;
  updates      : array [0..UPDATE_DEPTH-1] of Update;

  reg          : Op;          -- cycle 2, read data registered
  cmp          : Op;          -- cycle 3, compare, join and modify
  result_1     : Result;      -- compare result one cycle ago
  result_2     : Result;      -- compare result two cycles ago
  written_1    : Result;      -- macro write one cycle ago
  buffer       : Result;      -- one-set write buffer

  request      : RequestEntry;
  recall       : array [Line] of RecallEntry;   -- one a line is enough here

  snoops_left  : 0..SNOOPS;
  allocs_left  : 0..ALLOCATIONS;
  alloc_open   : boolean;     -- allocation queued, entry not yet made
  open_snoop   : array [Line] of array [Sector] of boolean;  -- host waits on it
  held         : array [Line] of array [Sector] of boolean;  -- held in the recall

  -- ghost state for the checks
  logical      : array [Line] of SetWord;   -- state the protocol defines now
  newest       : array [Line] of SetWord;   -- last compare result per set

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
procedure clear_op(var o: Op);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.line;
  undefine o.sector;
  undefine o.age;
  undefine o.data;
  undefine o.hit;
end;

procedure clear_result(var r: Result);
begin
  r.valid := false;
  undefine r.line;
  undefine r.data;
end;

function all_invalid(w: SetWord): boolean;
begin
  return w[0] = ST_I & w[1] = ST_I;
end;

function snoops_in_flight(): 0..8;
var
  n : 0..8;
begin
  n := skid_count;
  if reg.valid & reg.kind = OP_SNOOP then n := n + 1; endif;
  if cmp.valid & cmp.kind = OP_SNOOP then n := n + 1; endif;
  return n;
end;

-- Newest copy of a set as the compare stage sees it
function forwarded(o: Op): SetWord;
begin
  if result_1.valid & result_1.line = o.line then return result_1.data; endif;
  if result_2.valid & result_2.line = o.line then return result_2.data; endif;
  if FORWARD_DRAINED_WRITE & written_1.valid & written_1.line = o.line then return written_1.data; endif;
  if buffer.valid & buffer.line = o.line then return buffer.data; endif;
  return o.data;
end;

-- Table join for a snoop: recorded grants and a finishing recall
function joined(o: Op; w: SetWord): SetWord;
var
  j : SetWord;
begin
  j := w;
  if JOIN_GRANTS & o.hit & request.valid & (request.line = o.line | !RECHECK_ENTRY_LINE) then
    for s: Sector do
      if request.granted[s] & j[s] = ST_P then j[s] := ST_O; endif;
    endfor;
  endif;
  if recall[o.line].valid & recall[o.line].finishing then
    for s: Sector do
      if j[s] = ST_R | j[s] = ST_O then j[s] := ST_I; endif;
    endfor;
  endif;
  return j;
end;

procedure push_update(k: OpKind; l: Line; s: Sector);
begin
  assert update_count < UPDATE_DEPTH "update queue overflow";
  updates[update_count].kind := k;
  updates[update_count].line := l;
  updates[update_count].sector := s;
  update_count := update_count + 1;
end;

function quiescent(): boolean;
begin
  return skid_count = 0 & update_count = 0 & !reg.valid & !cmp.valid
       & !buffer.valid & !request.valid & !recall[0].valid & !recall[1].valid & !alloc_open;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------
startstate "reset"
begin
  for l: Line do
    for s: Sector do
      macro[l][s] := ST_I;
      logical[l][s] := ST_I;
      newest[l][s] := ST_I;
      open_snoop[l][s] := false;
      held[l][s] := false;
    endfor;
  endfor;
  skid_count := 0;
  for i: 0..SKID_DEPTH-1 do undefine skid[i]; endfor;
  update_count := 0;
  for i: 0..UPDATE_DEPTH-1 do undefine updates[i]; endfor;
  clear_op(reg);
  clear_op(cmp);
  clear_result(result_1);
  clear_result(result_2);
  clear_result(written_1);
  clear_result(buffer);
  request.valid := false;
  undefine request.line;
  undefine request.granted;
  undefine request.written;
  for l: Line do
    recall[l].valid := false;
    undefine recall[l].finishing;
    undefine recall[l].written;
  endfor;
  snoops_left := SNOOPS;
  allocs_left := ALLOCATIONS;
  alloc_open := false;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------
-- Inputs of the cycle: a snoop (0 none, else line and sector), a grant
-- (DATA_E captured), the L2's recall answer and a READ_OWN allocation.
ruleset snoop_in: 0..2*LINES; grant_in: 0..2*LINES; finish_in: 0..LINES; alloc_in: 0..LINES do
  rule "clock"
    -- host_snp: skid space and one snoop per sector at the home
    (snoop_in = 0 | (snoops_left > 0 & skid_count < SKID_DEPTH
                     & !open_snoop[(snoop_in - 1) / 2][(snoop_in - 1) % 2]))
    -- host_rxd: DATA_E for a pending sector whose snoop is answered
    & (grant_in = 0 | (request.valid & request.line = (grant_in - 1) / 2
                       & logical[(grant_in - 1) / 2][(grant_in - 1) % 2] = ST_P
                       & !request.granted[(grant_in - 1) % 2]
                       & !open_snoop[(grant_in - 1) / 2][(grant_in - 1) % 2]))
    -- l2_rcd: the recall leaves only after the line's fills
    & (finish_in = 0 | (recall[finish_in - 1].valid & !recall[finish_in - 1].finishing
                        & logical[finish_in - 1][0] != ST_P & logical[finish_in - 1][1] != ST_P))
    & (alloc_in = 0 | (allocs_left > 0 & !request.valid & !alloc_open
                       & all_invalid(logical[alloc_in - 1]) & !recall[alloc_in - 1].valid))
  ==>
  var
    port_read_snoop  : boolean;
    port_read_update : boolean;
    port_write       : boolean;
    write_line       : Line;
    write_data       : SetWord;
    due              : Result;
    new_result       : Result;
    seen             : SetWord;
    decision         : SetWord;
    l                : Line;
    s                : Sector;
    stalled          : boolean;
  begin
    -- -------------------------------------------------------------------------
    -- Compare stage (cycle 3)
    -- -------------------------------------------------------------------------
    clear_result(due);
    clear_result(new_result);
    if cmp.valid then
      seen := forwarded(cmp);
      assert seen = newest[cmp.line] "compare sees a stale set";
      new_result.valid := true;
      new_result.line := cmp.line;
      new_result.data := seen;
      switch cmp.kind
      case OP_SNOOP:
        decision := joined(cmp, seen);
        assert decision[cmp.sector] = logical[cmp.line][cmp.sector] "snoop answered from a stale state";
        switch decision[cmp.sector]
        case ST_O:
          -- Owned: recall the line, or join the recall already open.
          if recall[cmp.line].valid then
            assert !recall[cmp.line].finishing "owned sector under a finished recall";
          endif;
          recall[cmp.line].valid := true;
          recall[cmp.line].finishing := false;
          recall[cmp.line].written := false;
          for j: Sector do
            if decision[j] = ST_O then
              new_result.data[j] := ST_R;
              logical[cmp.line][j] := ST_R;
            endif;
          endfor;
          held[cmp.line][cmp.sector] := true;
        case ST_R:
          held[cmp.line][cmp.sector] := true;
        else
          -- Absent or pending: RSP_I into the output register, on the pins
          -- next cycle.
          assert cmp.age + 1 <= RESPONSE_BOUND "snoop response later than the bound";
          open_snoop[cmp.line][cmp.sector] := false;
        endswitch;
      case OP_ALLOC:
        assert all_invalid(seen) "allocation over a present line";
        new_result.data[0] := ST_P;
        new_result.data[1] := ST_P;
        logical[cmp.line][0] := ST_P;
        logical[cmp.line][1] := ST_P;
        request.valid := true;
        request.line := cmp.line;
        request.granted[0] := false;
        request.granted[1] := false;
        request.written[0] := false;
        request.written[1] := false;
        alloc_open := false;
      case OP_GRANT:
        -- A snoop may already have moved the granted sector into the recall.
        assert seen[cmp.sector] = ST_P | seen[cmp.sector] = ST_R "grant update on a sector not pending";
        if seen[cmp.sector] = ST_P then new_result.data[cmp.sector] := ST_O; endif;
      case OP_FINISH:
        assert seen[0] != ST_P & seen[1] != ST_P "recall ends with a grant not in the map";
        for j: Sector do
          if seen[j] = ST_R | seen[j] = ST_O then new_result.data[j] := ST_I; endif;
        endfor;
      endswitch;
      newest[cmp.line] := new_result.data;
      if new_result.data != seen then
        due := new_result;
      endif;
    endif;

    -- -------------------------------------------------------------------------
    -- Macro port (one read or one write a cycle)
    -- -------------------------------------------------------------------------
    port_read_snoop := false;
    port_read_update := false;
    port_write := false;
    stalled := false;
    if skid_count > 0 & skid[0].age >= 1 then
      port_read_snoop := true;
    endif;
    if due.valid then
      if port_read_snoop then
        if !buffer.valid | buffer.line = due.line then
          buffer := due;
        elsif WRITE_WINS_WHEN_FULL then
          -- Buffer holds another set: the due write takes the port and the
          -- snoop read loses this cycle.
          port_read_snoop := false;
          stalled := true;
          port_write := true;
          write_line := due.line;
          write_data := due.data;
        else
          error "write buffer overflow";
        endif;
      else
        port_write := true;
        write_line := due.line;
        write_data := due.data;
        if buffer.valid & buffer.line = due.line then clear_result(buffer); endif;
      endif;
    elsif !port_read_snoop & buffer.valid then
      port_write := true;
      write_line := buffer.line;
      write_data := buffer.data;
      clear_result(buffer);
    elsif !port_read_snoop & update_count > 0 then
      port_read_update := true;
    endif;

    -- -------------------------------------------------------------------------
    -- Advance the pipeline
    -- -------------------------------------------------------------------------
    -- The read of this cycle sees the macro before any later write.
    cmp := reg;
    if cmp.valid & cmp.kind = OP_SNOOP then cmp.age := cmp.age + 1; endif;
    clear_op(reg);
    if port_read_snoop then
      reg.valid := true;
      reg.kind := OP_SNOOP;
      reg.line := skid[0].line;
      reg.sector := skid[0].sector;
      reg.age := skid[0].age + 1;
      reg.hit := request.valid & request.line = skid[0].line;
      reg.data := macro[skid[0].line];
      for i: 0..SKID_DEPTH-1 do
        if i < skid_count - 1 then skid[i] := skid[i + 1]; endif;
      endfor;
      undefine skid[skid_count - 1];
      skid_count := skid_count - 1;
    elsif port_read_update then
      reg.valid := true;
      reg.kind := updates[0].kind;
      reg.line := updates[0].line;
      reg.sector := updates[0].sector;
      reg.hit := false;
      reg.data := macro[updates[0].line];
      for i: 0..UPDATE_DEPTH-1 do
        if i < update_count - 1 then updates[i] := updates[i + 1]; endif;
      endfor;
      undefine updates[update_count - 1];
      update_count := update_count - 1;
    endif;

    if port_write then
      macro[write_line] := write_data;
      if request.valid then
        if request.line = write_line then
          for j: Sector do
            if request.granted[j] & (write_data[j] = ST_O | write_data[j] = ST_R) then
              request.written[j] := true;
            endif;
          endfor;
        endif;
      endif;
      if recall[write_line].valid then
        if recall[write_line].finishing & all_invalid(write_data) then
          recall[write_line].written := true;
        endif;
      endif;
      written_1.valid := true;
      written_1.line := write_line;
      written_1.data := write_data;
    else
      clear_result(written_1);
    endif;
    result_2 := result_1;
    result_1 := new_result;

    for i: 0..SKID_DEPTH-1 do
      if i < skid_count then skid[i].age := skid[i].age + 1; endif;
    endfor;

    -- -------------------------------------------------------------------------
    -- Table entries
    -- -------------------------------------------------------------------------
    -- An entry is freed once its map write is done.
    if request.valid then
      if request.granted[0] & request.granted[1] then
        if (FREE_AFTER_MAP_WRITE & request.written[0] & request.written[1])
           | (!FREE_AFTER_MAP_WRITE & newest[request.line][0] != ST_P & newest[request.line][1] != ST_P) then
          request.valid := false;
          undefine request.line;
          undefine request.granted;
          undefine request.written;
        endif;
      endif;
    endif;
    for j: Line do
      if recall[j].valid then
        if recall[j].finishing
           & ((FREE_AFTER_MAP_WRITE & recall[j].written)
              | (!FREE_AFTER_MAP_WRITE & all_invalid(newest[j]))) then
          recall[j].valid := false;
          undefine recall[j].finishing;
          undefine recall[j].written;
        endif;
      endif;
    endfor;

    -- -------------------------------------------------------------------------
    -- Inputs of this cycle
    -- -------------------------------------------------------------------------
    if snoop_in != 0 then
      l := (snoop_in - 1) / 2;
      s := (snoop_in - 1) % 2;
      skid[skid_count].line := l;
      skid[skid_count].sector := s;
      skid[skid_count].age := 0;
      skid_count := skid_count + 1;
      snoops_left := snoops_left - 1;
      open_snoop[l][s] := true;
    endif;
    if grant_in != 0 then
      l := (grant_in - 1) / 2;
      s := (grant_in - 1) % 2;
      -- Recorded in the table in the capture cycle, owned from here on.
      request.granted[s] := true;
      logical[l][s] := ST_O;
      push_update(OP_GRANT, l, s);
    endif;
    if finish_in != 0 then
      -- The L2 has answered: held snoops leave through the recall path.
      l := finish_in - 1;
      recall[l].finishing := true;
      for j: Sector do
        if logical[l][j] = ST_R | logical[l][j] = ST_O then logical[l][j] := ST_I; endif;
        if held[l][j] then
          held[l][j] := false;
          open_snoop[l][j] := false;
        endif;
      endfor;
      push_update(OP_FINISH, l, 0);
    endif;
    if alloc_in != 0 then
      allocs_left := allocs_left - 1;
      alloc_open := true;
      push_update(OP_ALLOC, alloc_in - 1, 0);
    endif;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "macro matches the protocol when the pipeline is empty"
  quiescent() -> forall l: Line do macro[l] = logical[l] endforall;

liveness "every snoop is answered"
  forall l: Line do forall s: Sector do !open_snoop[l][s] endforall endforall;
