-- ----------------------------------------------------------------------------
-- recon_pipeline.m
-- ba_recon issue rule, bypass and tables, cycle by cycle
-- ----------------------------------------------------------------------------

-- One core cycle is an arrival phase per link, one for desc_ingress, then the
-- clock edge. Row and window-start contents are kept as the number of
-- operations on that {link, flow} issued after the one whose result they
-- hold, so a value is current when it reads zero at issue and an operation
-- in C3 must see exactly its own count plus one.

const
  LINKS         : 3;
  FLOWS         : 2;
  CREDITS       : 3;
  STALE         : 4;
  SPACING       : 5;
  MARK_LEAD     : 4;
  BOUND         : 7;
  AGE_MAX       : BOUND - 2;
  DRAIN         : 12;

  -- false gives plain round-robin within the top level
  ORDER_BY_WAIT : true;

type
  link_t    : 0..LINKS-1;
  flow_t    : 0..FLOWS-1;
  choice_t  : 0..FLOWS;
  lag_t     : 0..STALE;
  credit_t  : 0..CREDITS;
  age_t     : 0..AGE_MAX;
  gap_t     : 0..SPACING;
  phase_t   : 0..LINKS+1;
  kind_t    : enum { BA, MARK, SETUP };

  stage_t : record
    valid       : boolean;
    kind        : kind_t;
    link        : link_t;
    flow        : flow_t;
    after       : lag_t;
    near        : boolean;
    far         : boolean;
    read        : lag_t;
    window_read : lag_t;
    result      : lag_t;
    window_new  : lag_t;
  end;

  request_t : record
    valid   : boolean;
    flow    : flow_t;
    age     : age_t;
    starved : boolean;
  end;

var
  phase      : phase_t;

  -- requests waiting at the arbiter
  ba         : array [link_t] of request_t;
  mark       : array [link_t] of request_t;
  mark_first : array [link_t] of boolean;
  ba_gap     : array [link_t] of gap_t;
  mark_gap   : array [link_t] of gap_t;
  setup      : request_t;
  setup_link : link_t;
  pointer    : link_t;

  -- pipeline registers at the start of a cycle: C2, C3 and C4 work
  c2 : stage_t;
  c3 : stage_t;
  c4 : stage_t;

  -- tables
  row    : array [link_t] of array [flow_t] of lag_t;
  window : array [link_t] of array [flow_t] of lag_t;

  -- release-space reservation in retry_mgr
  credit : credit_t;
  queued : credit_t;

  -- cycles without arrivals and with the release queue draining
  arrived : boolean;
  idle    : 0..DRAIN;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function older(v: lag_t): lag_t;
begin
  return v < STALE ? v + 1 : STALE;
end;

function gap_step(g: gap_t): gap_t;
begin
  return g < SPACING ? g + 1 : SPACING;
end;

function age_step(a: age_t): age_t;
begin
  return a < AGE_MAX ? a + 1 : AGE_MAX;
end;

procedure stage_clear(var s: stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.link;
  undefine s.flow;
  undefine s.after;
  undefine s.near;
  undefine s.far;
  undefine s.read;
  undefine s.window_read;
  undefine s.result;
  undefine s.window_new;
end;

procedure request_clear(var r: request_t);
begin
  r.valid := false;
  undefine r.flow;
  undefine r.age;
  undefine r.starved;
end;

procedure request_set(var r: request_t; f: flow_t; timed: boolean);
begin
  r.valid := true;
  r.flow := f;
  if timed then
    r.age := 1;
    r.starved := false;
  else
    undefine r.age;
    undefine r.starved;
  end;
end;

function same_row(s: stage_t; l: link_t; f: flow_t): boolean;
begin
  return s.valid & s.link = l & s.flow = f;
end;

-- Every stored value of one row falls one operation further behind.
procedure age_row(l: link_t; f: flow_t);
begin
  row[l][f] := older(row[l][f]);
  window[l][f] := older(window[l][f]);
  if same_row(c3, l, f) then
    c3.after := older(c3.after);
    c3.read := older(c3.read);
    c3.window_read := older(c3.window_read);
  end;
  if same_row(c4, l, f) then
    c4.after := older(c4.after);
    c4.result := older(c4.result);
    c4.window_new := older(c4.window_new);
  end;
end;

-- The link's head: its MARK when that precedes the BA, or whichever waits.
function head_is_mark(l: link_t): boolean;
begin
  return mark[l].valid & (!ba[l].valid | mark_first[l]);
end;

function head_valid(l: link_t): boolean;
begin
  return mark[l].valid | ba[l].valid;
end;

-- BAs, and MARKs that a BA of their link waits for, share the top level.
function head_level(l: link_t): 0..2;
begin
  if !head_valid(l) then
    return 0;
  elsif !head_is_mark(l) | ba[l].valid then
    return 2;
  else
    return 1;
  end;
end;

-- Within the top level the longest-waiting BA goes first, and a MARK that a
-- BA waits for carries that BA's wait. Ties go round-robin.
function head_rank(l: link_t): 0..AGE_MAX+2;
begin
  if head_level(l) < 2 then
    return head_level(l);
  elsif !ORDER_BY_WAIT then
    return 2;
  else
    return 2 + ba[l].age;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after reset clearing"
begin
  phase := 0;
  for l: link_t do
    request_clear(ba[l]);
    request_clear(mark[l]);
    undefine mark_first[l];
    ba_gap[l] := SPACING;
    mark_gap[l] := SPACING;
    for f: flow_t do
      row[l][f] := 0;
      window[l][f] := 0;
    end;
  end;
  request_clear(setup);
  undefine setup_link;
  pointer := 0;
  stage_clear(c2);
  stage_clear(c3);
  stage_clear(c4);
  credit := CREDITS;
  queued := 0;
  arrived := false;
  idle := 0;
end;

-- ----------------------------------------------------------------------------
-- Arrivals
-- ----------------------------------------------------------------------------

-- A BA is ordered after a waiting MARK only when that MARK's END reached the
-- core before the record's header beat, four beats before its last.
ruleset ba_choice: choice_t; mark_choice: choice_t; before: boolean do
  rule "link arrivals"
    phase < LINKS
    & (ba_choice < FLOWS -> (!ba[phase].valid & ba_gap[phase] = SPACING))
    & (mark_choice < FLOWS -> (!mark[phase].valid & mark_gap[phase] = SPACING))
    & ((ba_choice < FLOWS & phase > 0) -> ba_choice = 0)
    & ((mark_choice < FLOWS & phase > 0) -> mark_choice = 0)
    & (before -> (ba_choice < FLOWS & mark[phase].valid & mark[phase].age >= MARK_LEAD))
  ==>
  begin
    if ba_choice < FLOWS & mark[phase].valid then
      mark_first[phase] := before;
    end;
    if mark_choice < FLOWS & ba[phase].valid then
      mark_first[phase] := false;
    end;
    if ba_choice < FLOWS & mark_choice < FLOWS then
      mark_first[phase] := false;
    end;
    if mark_choice < FLOWS then
      request_set(mark[phase], mark_choice, true);
      arrived := true;
    end;
    if ba_choice < FLOWS then
      arrived := true;
      request_set(ba[phase], ba_choice, true);
      if before & mark[phase].starved then
        ba[phase].starved := true;
      end;
    end;
    phase := phase + 1;
  end;
end;

ruleset l: link_t; f: choice_t do
  rule "desc_ingress arrival"
    phase = LINKS & (f < FLOWS -> !setup.valid) & l = 0
  ==>
  begin
    if f < FLOWS then
      request_set(setup, f, false);
      setup_link := l;
      arrived := true;
    end;
    phase := LINKS + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset releases: boolean; drain: boolean do
  rule "core clock"
    phase = LINKS + 1
    & (drain -> queued > 0)
    & (releases -> c4.valid)
  ==>
  var next4: stage_t; next3: stage_t; busy: link_t; busy_valid: boolean;
      level: 0..AGE_MAX+2; best: 0..AGE_MAX+2; pick: link_t; found: boolean; l: link_t;
      short: boolean;
      op: stage_t; input: lag_t; window_input: lag_t;
  begin
    -- C4: scoreboard and window-start writes, release record
    if c4.valid then
      row[c4.link][c4.flow] := c4.result;
      window[c4.link][c4.flow] := c4.window_new;
      if releases | c4.kind = SETUP then
        queued := queued + 1;
      else
        credit := credit + 1;
      end;
    end;
    if drain then
      queued := queued - 1;
      credit := credit + 1;
    end;

    -- C3: bypass select and merge
    next4 := c3;
    if c3.valid then
      if c3.near then
        assert same_row(c4, c3.link, c3.flow) "near bypass from another row";
        input := c4.result;
        window_input := c4.window_new;
        cover "row taken from the C4 register" true;
      else
        input := c3.read;
        window_input := c3.window_read;
      end;
      if c3.kind != SETUP then
        assert input = older(c3.after) "merge reads a stale row";
        assert window_input = older(c3.after) "merge reads a stale window start";
      end;
      next4.result := c3.after;
      next4.window_new := c3.after;
      undefine next4.read;
      undefine next4.window_read;
    end;

    -- C2: read data registered, or the row being written this cycle
    next3 := c2;
    if c2.valid & c2.far then
      assert same_row(c4, c2.link, c2.flow) "far bypass from another row";
      next3.read := c4.result;
      next3.window_read := c4.window_new;
      cover "row captured from the write in C2" true;
      cover "both bypasses in one operation" c2.near;
    end;

    busy_valid := c4.valid;
    if c4.valid then
      busy := c4.link;
    end;
    c4 := next4;
    c3 := next3;
    stage_clear(c2);

    -- C1: arbitration, window-start lookup, hazard compare, read request
    short := queued > 0;
    best := 0;
    found := false;
    for k := 0 to LINKS - 1 do
      l := (pointer + k) % LINKS;
      level := head_rank(l);
      if level > 0 & credit > 0 & !(busy_valid & busy = l) & level > best then
        best := level;
        pick := l;
        found := true;
      end;
      cover "issue held by the read-write collision rule"
        level > 0 & busy_valid & busy = l;
    end;
    if !found & setup.valid & credit > 0 & !(busy_valid & busy = setup_link) then
      found := true;
    end;

      if found then
      op.valid := true;
      if best > 0 then
        op.link := pick;
        if head_is_mark(pick) then
          op.kind := MARK;
          op.flow := mark[pick].flow;
          mark_gap[pick] := 0;
          request_clear(mark[pick]);
        else
          op.kind := BA;
          op.flow := ba[pick].flow;
          assert ba[pick].starved | ba[pick].age + 3 <= BOUND "BA written later than the bound";
          cover "BA written in its seventh cycle" !ba[pick].starved & ba[pick].age + 3 = BOUND;
          request_clear(ba[pick]);
          ba_gap[pick] := 0;
        end;
        undefine mark_first[pick];
        pointer := (pick + 1) % LINKS;
      else
        op.kind := SETUP;
        op.link := setup_link;
        op.flow := setup.flow;
        request_clear(setup);
        undefine setup_link;
      end;
      assert !(busy_valid & busy = op.link) "read meets the C4 write on the single port";
      age_row(op.link, op.flow);
      op.after := 0;
      op.near := same_row(c3, op.link, op.flow);
      op.far := same_row(c4, op.link, op.flow);
      op.read := row[op.link][op.flow];
      op.window_read := window[op.link][op.flow];
      undefine op.result;
      undefine op.window_new;
      c2 := op;
      credit := credit - 1;
      cover "three BAs wait in one cycle"
        forall j: link_t do ba[j].valid | j = op.link & op.kind = BA end;
    end;

    -- waiting requests age by one cycle
    for j: link_t do
      if ba[j].valid then
        if short then
          ba[j].starved := true;
        end;
        ba[j].age := age_step(ba[j].age);
      end;
      if mark[j].valid then
        if short then
          mark[j].starved := true;
        end;
        if mark[j].age < MARK_LEAD then
          mark[j].age := mark[j].age + 1;
        end;
      end;
      ba_gap[j] := gap_step(ba_gap[j]);
      mark_gap[j] := gap_step(mark_gap[j]);
    end;

    if arrived | queued > 0 & !drain then
      idle := 0;
    elsif idle < DRAIN then
      idle := idle + 1;
    end;
    arrived := false;
    phase := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "reserved release space is conserved"
  credit + queued
  + (c2.valid ? 1 : 0) + (c3.valid ? 1 : 0) + (c4.valid ? 1 : 0) = CREDITS;

invariant "tables are current once the pipeline is empty"
  (!c2.valid & !c3.valid & !c4.valid)
  -> forall l: link_t do forall f: flow_t do row[l][f] = 0 & window[l][f] = 0 end end;

invariant "a BA issues by its fourth cycle unless release space ran out"
  forall l: link_t do ba[l].valid -> (ba[l].starved | ba[l].age + 3 <= BOUND) end;

invariant "every request is issued once arrivals stop"
  phase = 0 & idle = DRAIN
  -> (!setup.valid & forall l: link_t do !ba[l].valid & !mark[l].valid end);
