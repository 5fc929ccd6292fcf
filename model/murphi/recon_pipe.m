-- ----------------------------------------------------------------------------
-- recon_pipe.m
-- ba_recon pipeline, cycle by cycle, against atomic tables
-- ----------------------------------------------------------------------------

-- One rule is the core_clk edge, and the environment moves in the phases
-- between edges. The reference tables (ref_row, ref_ws) and the expect fields
-- are ghost state, never read by the pipeline rules.

const
  LINKS          : 2;
  FLOWS          : 2;
  SN_SPACE       : 16;
  ROW            : 4;
  STALE          : 8;
  RECORDS        : 3;
  MARK_MAX       : 2;
  OPERATIONS     : 3;
  BOUND          : 7;
  HOLD           : 2;
  STALL_LIMIT    : 3;
  BA_CHOICES     : FLOWS * 4;
  END_CHOICES    : FLOWS * 2 * 2;

  -- Each switch set false removes one rule, to reproduce its counterexample.
  -- PORT_ANY_WRITE false blocks a scoreboard only three cycles after its
  -- latest issue.
  PORT_RULE      : true;
  PORT_ANY_WRITE : true;
  BYPASS_NEAR    : true;
  BYPASS_FAR     : true;
  MARK_FIRST     : true;
  CREDIT_RULE    : true;

type
  link_t    : 0..LINKS-1;
  flow_t    : 0..FLOWS-1;
  sn_t      : 0..SN_SPACE-1;
  pos_t     : 0..ROW-1;
  bits_t    : array [pos_t] of boolean;
  count_t   : 0..ROW;
  credit_t  : 0..RECORDS;
  budget_t  : 0..OPERATIONS;
  age_t     : 0..BOUND+1;
  wait_t    : 0..7;
  owed_t    : 0..2;
  arrival_t : 0..BA_CHOICES + END_CHOICES;
  setup_c_t : 0..LINKS * FLOWS;
  kind_t    : enum { BA, MARK, SETUP };

  -- ghost result of the reference, carried with the operation
  expect_t : record
    send   : boolean;
    base   : sn_t;
    mask   : bits_t;
    row    : bits_t;
    ws     : sn_t;
    age    : age_t;
    exempt : boolean;
  end;

  c2_t : record
    valid   : boolean;
    kind    : kind_t;
    link    : link_t;
    flow    : flow_t;
    ssn     : sn_t;
    bitmap  : bits_t;
    sent    : count_t;
    total   : count_t;
    rdata   : bits_t;
    expect  : expect_t;
  end;

  c3_t : record
    valid   : boolean;
    kind    : kind_t;
    link    : link_t;
    flow    : flow_t;
    ssn     : sn_t;
    operand : bits_t;
    sent    : count_t;
    cut     : count_t;
    rdata   : bits_t;
    ws_read : sn_t;
    near    : boolean;
    far     : boolean;
    expect  : expect_t;
  end;

  c4_t : record
    valid    : boolean;
    kind     : kind_t;
    link     : link_t;
    flow     : flow_t;
    row      : bits_t;
    ws       : sn_t;
    ws_write : boolean;
    release  : bits_t;
    rotate   : pos_t;
    base     : sn_t;
    flush    : boolean;
    send     : boolean;
    expect   : expect_t;
  end;

  written_t : record
    valid : boolean;
    link  : link_t;
    flow  : flow_t;
    row   : bits_t;
    ws    : sn_t;
  end;

  -- owed counts the ENDs accepted before the record's header and not yet
  -- taken as MARKs. age is ghost, wait is the arbiter's count.
  record_in_t : record
    valid   : boolean;
    flow    : flow_t;
    ssn     : sn_t;
    bitmap  : bits_t;
    owed    : owed_t;
    age     : age_t;
    wait    : wait_t;
    starved : boolean;
  end;

  mark_in_t : record
    valid : boolean;
    flow  : flow_t;
    ssn   : sn_t;
    sent  : count_t;
    total : count_t;
  end;

  setup_in_t : record
    valid : boolean;
    link  : link_t;
    flow  : flow_t;
    ssn   : sn_t;
  end;

var
  -- scoreboards and window-start flops
  row      : array [link_t] of array [flow_t] of bits_t;
  ws       : array [link_t] of array [flow_t] of sn_t;

  -- pipeline
  c2       : c2_t;
  c3       : c3_t;
  c4       : c4_t;
  written  : written_t;
  credits  : credit_t;
  last     : link_t;

  -- retry_mgr release queue and its registered pop
  queued   : credit_t;
  popping  : boolean;
  pop_reg  : boolean;
  phase    : 0..LINKS + 1;
  hold     : 0..HOLD;
  stall    : 0..STALL_LIMIT;

  -- environment
  record_in : array [link_t] of record_in_t;
  popped    : array [link_t] of boolean;
  event_in  : array [link_t] of mark_in_t;
  mark_in   : array [link_t] of mark_in_t;
  fresh     : array [link_t] of boolean;
  setup_in  : setup_in_t;
  budget    : budget_t;

  -- reference
  ref_row  : array [link_t] of array [flow_t] of bits_t;
  ref_ws   : array [link_t] of array [flow_t] of sn_t;

-- ----------------------------------------------------------------------------
-- Bit vectors
-- ----------------------------------------------------------------------------

function bits_of(v: 0..(1 << ROW) - 1): bits_t;
var b: bits_t;
begin
  for p: pos_t do
    b[p] := ((v >> p) & 1) = 1;
  end;
  return b;
end;

function none(): bits_t;
begin
  return bits_of(0);
end;

function any(b: bits_t): boolean;
begin
  return exists p: pos_t do b[p] end;
end;

-- thermometer codes: positions at or above a, positions below b
function at_or_above(a: pos_t): bits_t;
var b: bits_t;
begin
  for p: pos_t do
    b[p] := p >= a;
  end;
  return b;
end;

function below(n: count_t): bits_t;
var b: bits_t;
begin
  for p: pos_t do
    b[p] := p < n;
  end;
  return b;
end;

-- circular range [a, a + n) from two thermometer codes
function span(a: pos_t; n: count_t): bits_t;
var b: bits_t; e: pos_t; carry: boolean; lower: bits_t; upper: bits_t;
begin
  e := (a + n) % ROW;
  carry := a + (n % ROW) >= ROW;
  lower := at_or_above(a);
  upper := below(e);
  for p: pos_t do
    if n >= ROW then
      b[p] := true;
    elsif carry then
      b[p] := lower[p] | upper[p];
    else
      b[p] := lower[p] & upper[p];
    end;
  end;
  return b;
end;

-- bit j moves to position j + k
function rotate_up(x: bits_t; k: pos_t): bits_t;
var b: bits_t;
begin
  for p: pos_t do
    b[p] := x[(p + ROW - k) % ROW];
  end;
  return b;
end;

-- position k moves to bit 0
function rotate_down(x: bits_t; k: pos_t): bits_t;
var b: bits_t;
begin
  for i: pos_t do
    b[i] := x[(i + k) % ROW];
  end;
  return b;
end;

function distance(origin: sn_t; target: sn_t): sn_t;
begin
  return (target + SN_SPACE - origin) % SN_SPACE;
end;

-- ----------------------------------------------------------------------------
-- Reference: one operation at a time, SN by SN
-- ----------------------------------------------------------------------------

procedure reference_ba(var r: bits_t; var w: sn_t; ssn: sn_t; bitmap: bits_t;
                       var e: expect_t);
var d: sn_t; s: sn_t; acked: boolean;
begin
  d := distance(w, ssn);
  e.mask := none();
  e.base := w;
  if d < STALE then
    for off: pos_t do
      s := (w + off) % SN_SPACE;
      if r[s % ROW] then
        acked := (off >= d) & bitmap[distance(ssn, s) % ROW];
        e.mask[off] := !acked;
      end;
    end;
    r := none();
    w := ssn;
  end;
  e.send := any(e.mask);
  e.row := r;
  e.ws := w;
end;

-- A cut MPDU's bit is cleared even when an earlier A-MPDU left it set
procedure reference_mark(var r: bits_t; w: sn_t; ssn: sn_t; sent: count_t;
                         total: count_t; var e: expect_t);
begin
  e.mask := none();
  e.base := (ssn + sent) % SN_SPACE;
  for i: 0..ROW-1 do
    if i < total then
      if i < sent then
        r[(ssn + i) % ROW] := true;
      else
        r[(ssn + i) % ROW] := false;
        e.mask[i - sent] := true;
      end;
    end;
  end;
  e.send := any(e.mask);
  e.row := r;
  e.ws := w;
end;

-- ----------------------------------------------------------------------------
-- Pipeline datapath
-- ----------------------------------------------------------------------------

-- C2: bitmap rotated by SSN, or the MARK's set span
function operand_of(kind: kind_t; ssn: sn_t; bitmap: bits_t; sent: count_t): bits_t;
begin
  switch kind
    case BA:   return rotate_up(bitmap, ssn % ROW);
    case MARK: return span(ssn % ROW, sent);
    else       return none();
  end;
end;

-- C3: bypass, merge and release vector
procedure merge(x: c3_t; near_row: bits_t; near_ws: sn_t;
                far_row: bits_t; far_ws: sn_t; var y: c4_t);
var row_in: bits_t; ws_in: sn_t; d: sn_t; stale: boolean; whole: boolean;
    a: pos_t; b: pos_t; wrap: boolean; before: bits_t; lower: bits_t; upper: bits_t;
begin
  if x.near then
    row_in := near_row;
    ws_in := near_ws;
  elsif x.far then
    row_in := far_row;
    ws_in := far_ws;
  else
    row_in := x.rdata;
    ws_in := x.ws_read;
  end;

  y.valid := true;
  y.kind := x.kind;
  y.link := x.link;
  y.flow := x.flow;
  y.flush := false;
  y.rotate := 0;
  y.ws := ws_in;
  y.ws_write := false;
  y.release := none();
  y.row := none();

  switch x.kind
  case BA:
    d := distance(ws_in, x.ssn);
    stale := d >= STALE;
    whole := d >= ROW;
    a := ws_in % ROW;
    b := x.ssn % ROW;
    wrap := a > b;
    lower := at_or_above(a);
    upper := below(b);
    for p: pos_t do
      if wrap then
        before[p] := whole | lower[p] | upper[p];
      else
        before[p] := whole | (lower[p] & upper[p]);
      end;
      y.release[p] := !stale & row_in[p] & (before[p] | !x.operand[p]);
      y.row[p] := stale & row_in[p];
    end;
    if !stale then
      y.ws := x.ssn;
      y.ws_write := true;
    end;
    y.base := ws_in;
    y.rotate := a;
  case MARK:
    a := (x.ssn + x.sent) % ROW;
    y.release := span(a, x.cut);
    for p: pos_t do
      y.row[p] := (row_in[p] & !y.release[p]) | x.operand[p];
    end;
    y.base := (x.ssn + x.sent) % SN_SPACE;
    y.rotate := a;
  case SETUP:
    y.ws := x.ssn;
    y.ws_write := true;
    y.flush := true;
    y.base := x.ssn;
  end;
  y.send := y.flush | any(y.release);
  y.expect := x.expect;
end;

-- ----------------------------------------------------------------------------
-- Start and the exhaustive datapath sweep
-- ----------------------------------------------------------------------------

procedure sweep();
var r: bits_t; w: sn_t; e: expect_t; x: c3_t; y: c4_t;
begin
  -- BA against every row, window start, SSN and bitmap
  for rv: 0..(1 << ROW) - 1 do
    for wv: sn_t do
      for sv: sn_t do
        for bv: 0..(1 << ROW) - 1 do
          r := bits_of(rv);
          w := wv;
          reference_ba(r, w, sv, bits_of(bv), e);
          e.age := 1;
          e.exempt := false;
          x.kind := BA;
          x.link := 0;
          x.flow := 0;
          x.ssn := sv;
          x.operand := operand_of(BA, sv, bits_of(bv), 0);
          x.sent := 0;
          x.cut := 0;
          x.rdata := bits_of(rv);
          x.ws_read := wv;
          x.near := false;
          x.far := false;
          x.expect := e;
          merge(x, none(), 0, none(), 0, y);
          assert y.row = e.row & y.ws = e.ws "sweep: BA row or window start";
          assert y.send = e.send "sweep: BA release presence";
          assert !e.send | (y.base = e.base & rotate_down(y.release, y.rotate) = e.mask)
            "sweep: BA release record";
        end;
      end;
    end;
  end;

  -- MARK against every row, SSN and count up to a full row
  for rv: 0..(1 << ROW) - 1 do
    for sv: sn_t do
      for tv: count_t do
        for nv: count_t do
          if nv <= tv then
            r := bits_of(rv);
            reference_mark(r, 0, sv, nv, tv, e);
            e.age := 1;
            e.exempt := false;
            x.kind := MARK;
            x.link := 0;
            x.flow := 0;
            x.ssn := sv;
            x.operand := operand_of(MARK, sv, none(), nv);
            x.sent := nv;
            x.cut := tv - nv;
            x.rdata := bits_of(rv);
            x.ws_read := 0;
            x.near := false;
            x.far := false;
            x.expect := e;
            merge(x, none(), 0, none(), 0, y);
            assert y.row = e.row "sweep: MARK row";
            assert y.send = e.send "sweep: MARK release presence";
            assert !e.send | (y.base = e.base & rotate_down(y.release, y.rotate) = e.mask)
              "sweep: MARK release record";
          end;
        end;
      end;
    end;
  end;
end;

procedure clear_c2();
begin
  c2.valid := false;
  undefine c2.kind;
  undefine c2.link;
  undefine c2.flow;
  undefine c2.ssn;
  undefine c2.bitmap;
  undefine c2.sent;
  undefine c2.total;
  undefine c2.rdata;
  undefine c2.expect;
end;

procedure clear_c3();
begin
  c3.valid := false;
  undefine c3.kind;
  undefine c3.link;
  undefine c3.flow;
  undefine c3.ssn;
  undefine c3.operand;
  undefine c3.sent;
  undefine c3.cut;
  undefine c3.rdata;
  undefine c3.ws_read;
  undefine c3.near;
  undefine c3.far;
  undefine c3.expect;
end;

procedure clear_c4();
begin
  c4.valid := false;
  undefine c4.kind;
  undefine c4.link;
  undefine c4.flow;
  undefine c4.row;
  undefine c4.ws;
  undefine c4.ws_write;
  undefine c4.release;
  undefine c4.rotate;
  undefine c4.base;
  undefine c4.flush;
  undefine c4.send;
  undefine c4.expect;
end;

procedure clear_written();
begin
  written.valid := false;
  undefine written.link;
  undefine written.flow;
  undefine written.row;
  undefine written.ws;
end;

-- Records left in retry_mgr from earlier operations hold some credits
ruleset q0: 0..RECORDS-1 do
startstate "core reset done"
begin
  if q0 = 0 then
    sweep();
  end;
  for l: link_t do
    for f: flow_t do
      row[l][f] := none();
      ws[l][f] := 0;
      ref_row[l][f] := none();
      ref_ws[l][f] := 0;
    end;
    record_in[l].valid := false;
    undefine record_in[l].flow;
    undefine record_in[l].ssn;
    undefine record_in[l].bitmap;
    undefine record_in[l].owed;
    undefine record_in[l].age;
    undefine record_in[l].wait;
    undefine record_in[l].starved;
    popped[l] := false;
    event_in[l].valid := false;
    undefine event_in[l].flow;
    undefine event_in[l].ssn;
    undefine event_in[l].sent;
    undefine event_in[l].total;
    mark_in[l].valid := false;
    undefine mark_in[l].flow;
    undefine mark_in[l].ssn;
    undefine mark_in[l].sent;
    undefine mark_in[l].total;
    fresh[l] := false;
  end;
  setup_in.valid := false;
  undefine setup_in.link;
  undefine setup_in.flow;
  undefine setup_in.ssn;
  clear_c2();
  clear_c3();
  clear_c4();
  clear_written();
  credits := RECORDS - q0;
  last := LINKS - 1;
  queued := q0;
  popping := false;
  pop_reg := false;
  phase := 0;
  hold := 0;
  stall := 0;
  budget := OPERATIONS;
end;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

-- BA SSNs are drawn relative to the reference window start (equal, inside the
-- row, past the row, stale), with alternate positions acknowledged. MARKs
-- cover two MPDUs, one or both sent, and start at the window start or at the
-- last row position, so that they wrap the row. The empty bitmap and MARKs
-- with nothing sent or a total of one are left to the sweep, to keep the run
-- under five minutes.
function ba_offset(k: 0..3): sn_t;
begin
  switch k
    case 0: return 0;
    case 1: return 1;
    case 2: return ROW + 1;
    else    return STALE + 1;
  end;
end;

function is_ba(c: arrival_t): boolean;
begin
  return c >= 1 & c <= BA_CHOICES;
end;

function is_end(c: arrival_t): boolean;
begin
  return c > BA_CHOICES;
end;

procedure arrive(l: link_t; c: arrival_t; owed: owed_t);
var k: 0..BA_CHOICES + END_CHOICES; f: flow_t;
begin
  if is_ba(c) then
    k := c - 1;
    f := k % FLOWS;
    record_in[l].valid := true;
    record_in[l].flow := f;
    record_in[l].ssn := (ref_ws[l][f] + ba_offset(k / FLOWS)) % SN_SPACE;
    record_in[l].bitmap := bits_of(5);
    record_in[l].owed := owed;
    record_in[l].age := 0;
    record_in[l].wait := 0;
    record_in[l].starved := false;
  elsif is_end(c) then
    k := c - BA_CHOICES - 1;
    f := k % FLOWS;
    event_in[l].valid := true;
    event_in[l].flow := f;
    event_in[l].ssn := (ref_ws[l][f] + ((k / FLOWS) % 2 = 0 ? 0 : ROW - 1)) % SN_SPACE;
    event_in[l].total := MARK_MAX;
    event_in[l].sent := 1 + k / (FLOWS * 2);
    fresh[l] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

function port_free(l: link_t): boolean;
begin
  if PORT_ANY_WRITE then
    return !PORT_RULE | !(c4.valid & c4.link = l);
  else
    return !PORT_RULE | !(c4.valid & c4.link = l & !(c3.valid & c3.link = l)
                          & !(c2.valid & c2.link = l));
  end;
end;

function credit_free(): boolean;
begin
  return !CREDIT_RULE | credits > 0;
end;

-- MARK and BA of a link in the order of their END and header
function ba_visible(l: link_t): boolean;
begin
  return record_in[l].valid & (!MARK_FIRST | record_in[l].owed = 0);
end;

function mark_visible(l: link_t): boolean;
begin
  return mark_in[l].valid & (!MARK_FIRST | !record_in[l].valid | record_in[l].owed > 0);
end;

function link_wants(l: link_t): boolean;
begin
  return mark_visible(l) | ba_visible(l);
end;

function link_can(l: link_t): boolean;
begin
  return link_wants(l) & port_free(l) & credit_free();
end;

-- BAs ahead of MARKs, the longest-waiting BA first
function link_rank(l: link_t): 0..9;
begin
  if !link_can(l) then
    return 0;
  elsif mark_visible(l) then
    return 1;
  else
    return 2 + record_in[l].wait;
  end;
end;

function age_step(a: age_t): age_t;
begin
  return a < BOUND + 1 ? a + 1 : BOUND + 1;
end;

function setup_can(): boolean;
begin
  return setup_in.valid & port_free(setup_in.link) & credit_free()
       & !(exists l: link_t do link_can(l) end);
end;

function arrival_allowed(l: link_t; c: arrival_t): boolean;
begin
  return c = 0
       | (is_ba(c) & !record_in[l].valid & !popped[l])
       | (is_end(c) & !event_in[l].valid);
end;

-- Each cycle the environment moves in three steps before the edge, so the
-- choices of one cycle are not interleaved. retry_mgr frees its head record
-- at most HOLD cycles after it could.
ruleset l: link_t; c: arrival_t do
  rule "link arrival"
    phase = l & arrival_allowed(l, c) & (c = 0 | budget > 0)
  ==>
  begin
    arrive(l, c, (mark_in[l].valid ? 1 : 0) + (event_in[l].valid ? 1 : 0));
    if c != 0 then
      budget := budget - 1;
    end;
    phase := phase + 1;
  end;
end;

ruleset sc: setup_c_t; pop: boolean do
  rule "host and retry_mgr"
    phase = LINKS & (sc = 0 | (!setup_in.valid & budget > 0)) & (!pop | queued > 0)
    & (pop | queued = 0 | hold < HOLD)
  ==>
  var l: link_t; f: flow_t;
  begin
    if sc != 0 then
      l := (sc - 1) / FLOWS;
      f := (sc - 1) % FLOWS;
      setup_in.valid := true;
      setup_in.link := l;
      setup_in.flow := f;
      setup_in.ssn := (ref_ws[l][f] + 6) % SN_SPACE;
      budget := budget - 1;
    end;
    popping := pop;
    phase := phase + 1;
  end;
end;

rule "core_clk edge"
  phase = LINKS + 1
==>
var
  issue: boolean; pick: link_t; n2: c2_t; n3: c3_t; n4: c4_t; nw: written_t;
  r: bits_t; w: sn_t; returned: 0..2; waiting: boolean;
  best: 0..9; seen: array [link_t] of boolean; short: boolean;
  ba_age: age_t; ba_starved: boolean;
begin
  waiting := setup_in.valid | exists l: link_t do record_in[l].valid | mark_in[l].valid end;
  short := !credit_free();
  for l: link_t do
    seen[l] := ba_visible(l);
    popped[l] := false;
  end;

  -- C1: highest rank, ties round-robin after the link served last, SETUP
  -- when no link can issue
  best := 0;
  for k := 1 to LINKS do
    if link_rank((last + k) % LINKS) > best then
      best := link_rank((last + k) % LINKS);
      pick := (last + k) % LINKS;
    end;
  end;
  issue := best > 0;

  n2.valid := false;
  if issue then
    last := pick;
    n2.valid := true;
    n2.link := pick;
    if mark_visible(pick) then
      assert !record_in[pick].valid | record_in[pick].owed > 0 "MARK overtakes a BA of its link";
      n2.kind := MARK;
      n2.flow := mark_in[pick].flow;
      n2.ssn := mark_in[pick].ssn;
      n2.sent := mark_in[pick].sent;
      n2.total := mark_in[pick].total;
      n2.bitmap := none();
      if record_in[pick].valid & record_in[pick].owed > 0 then
        record_in[pick].owed := record_in[pick].owed - 1;
      end;
      mark_in[pick].valid := false;
      undefine mark_in[pick].flow;
      undefine mark_in[pick].ssn;
      undefine mark_in[pick].sent;
      undefine mark_in[pick].total;
    else
      assert record_in[pick].owed = 0 "BA overtakes a MARK of its link";
      ba_age := age_step(record_in[pick].age);
      ba_starved := record_in[pick].starved;
      popped[pick] := true;
      n2.kind := BA;
      n2.flow := record_in[pick].flow;
      n2.ssn := record_in[pick].ssn;
      n2.bitmap := record_in[pick].bitmap;
      n2.sent := 0;
      n2.total := 0;
      record_in[pick].valid := false;
      undefine record_in[pick].flow;
      undefine record_in[pick].ssn;
      undefine record_in[pick].bitmap;
      undefine record_in[pick].owed;
      undefine record_in[pick].age;
      undefine record_in[pick].wait;
      undefine record_in[pick].starved;
    end;
  elsif setup_can() then
    issue := true;
    n2.valid := true;
    n2.kind := SETUP;
    n2.link := setup_in.link;
    n2.flow := setup_in.flow;
    n2.ssn := setup_in.ssn;
    n2.bitmap := none();
    n2.sent := 0;
    n2.total := 0;
    setup_in.valid := false;
    undefine setup_in.link;
    undefine setup_in.flow;
    undefine setup_in.ssn;
  end;

  if issue then
    assert credits > 0 "issue without a release credit";
    assert !(c4.valid & c4.link = n2.link) "read meets write on one scoreboard port";
    -- reference takes the whole operation now
    r := ref_row[n2.link][n2.flow];
    w := ref_ws[n2.link][n2.flow];
    switch n2.kind
    case BA:
      reference_ba(r, w, n2.ssn, n2.bitmap, n2.expect);
    case MARK:
      reference_mark(r, w, n2.ssn, n2.sent, n2.total, n2.expect);
    case SETUP:
      r := none();
      w := n2.ssn;
      n2.expect.send := true;
      n2.expect.base := n2.ssn;
      n2.expect.mask := none();
      n2.expect.row := r;
      n2.expect.ws := w;
    end;
    ref_row[n2.link][n2.flow] := r;
    ref_ws[n2.link][n2.flow] := w;
    -- a BA counts from its record, other operations from the grant
    if n2.kind = BA then
      n2.expect.age := ba_age;
      n2.expect.exempt := ba_starved;
    else
      n2.expect.age := 1;
      n2.expect.exempt := false;
    end;
    -- scoreboard read, the data is out of the macro during C2
    n2.rdata := row[n2.link][n2.flow];
  end;

  if waiting & !issue then
    assert stall < STALL_LIMIT "requests wait without an issue past the stall limit";
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- C2: read data registered, rotation, window start read, hazard compare
  n3.valid := false;
  if c2.valid then
    n3.valid := true;
    n3.kind := c2.kind;
    n3.link := c2.link;
    n3.flow := c2.flow;
    n3.ssn := c2.ssn;
    n3.operand := operand_of(c2.kind, c2.ssn, c2.bitmap, c2.sent);
    n3.sent := c2.sent;
    n3.cut := c2.total - c2.sent;
    n3.rdata := c2.rdata;
    n3.ws_read := ws[c2.link][c2.flow];
    n3.near := BYPASS_NEAR & c3.valid & c3.link = c2.link & c3.flow = c2.flow;
    n3.far := BYPASS_FAR & c4.valid & c4.link = c2.link & c4.flow = c2.flow;
    n3.expect := c2.expect;
    n3.expect.age := age_step(c2.expect.age);
  end;

  -- C3: bypass select, merge, release vector, new window start
  n4.valid := false;
  if c3.valid then
    merge(c3, c4.row, c4.ws, written.row, written.ws, n4);
    n4.expect.age := age_step(c3.expect.age);
  end;

  -- C4: scoreboard and window-start write, release record
  returned := 0;
  nw.valid := false;
  if c4.valid then
    assert c4.expect.exempt | c4.expect.age <= BOUND "operation written later than the bound";
    row[c4.link][c4.flow] := c4.row;
    if c4.ws_write then
      ws[c4.link][c4.flow] := c4.ws;
    end;
    assert c4.row = c4.expect.row "scoreboard row differs from the reference";
    assert ws[c4.link][c4.flow] = c4.expect.ws "window start differs from the reference";
    assert c4.send = c4.expect.send "release record presence differs";
    if c4.send then
      assert c4.flush | (c4.base = c4.expect.base
                         & rotate_down(c4.release, c4.rotate) = c4.expect.mask)
        "release record differs from the reference";
      assert queued < RECORDS "release queue overflow";
      queued := queued + 1;
    else
      returned := 1;
    end;
    nw.valid := true;
    nw.link := c4.link;
    nw.flow := c4.flow;
    nw.row := c4.row;
    nw.ws := c4.ws;
  end;

  -- a record ages from the first cycle in which the arbiter sees it
  for k: link_t do
    if record_in[k].valid then
      if !seen[k] then
        record_in[k].wait := 0;
      else
        record_in[k].age := age_step(record_in[k].age);
        record_in[k].starved := record_in[k].starved | short;
        if record_in[k].wait < 7 then
          record_in[k].wait := record_in[k].wait + 1;
        end;
      end;
    end;
  end;

  -- credits: one taken per issue, back on release_pop or an empty record
  if pop_reg then
    returned := returned + 1;
  end;
  credits := credits - (issue ? 1 : 0) + returned;
  pop_reg := popping;
  if popping then
    queued := queued - 1;
    hold := 0;
  elsif queued > 0 then
    hold := hold + 1;
  else
    hold := 0;
  end;
  popping := false;
  phase := 0;

  -- trunc_unit takes an END into its MARK queue a cycle after it arrives
  for k: link_t do
    if event_in[k].valid & !mark_in[k].valid & !fresh[k] then
      mark_in[k] := event_in[k];
      event_in[k].valid := false;
      undefine event_in[k].flow;
      undefine event_in[k].ssn;
      undefine event_in[k].sent;
      undefine event_in[k].total;
    end;
    fresh[k] := false;
  end;

  -- registers
  if n2.valid then
    c2 := n2;
  else
    clear_c2();
  end;
  if n3.valid then
    c3 := n3;
  else
    clear_c3();
  end;
  if n4.valid then
    c4 := n4;
  else
    clear_c4();
  end;
  if nw.valid then
    written := nw;
  else
    clear_written();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if c2.valid then n := n + 1; end;
  if c3.valid then n := n + 1; end;
  if c4.valid then n := n + 1; end;
  return n;
end;

invariant "credits, records and operations in flight add up"
  credits + queued + in_flight() + (pop_reg ? 1 : 0) = RECORDS;

invariant "tables equal the reference when the pipeline is empty"
  in_flight() = 0
  -> forall l: link_t do forall f: flow_t do
       row[l][f] = ref_row[l][f] & ws[l][f] = ref_ws[l][f]
     end end;
