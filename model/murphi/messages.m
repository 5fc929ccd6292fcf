-- ----------------------------------------------------------------------------
-- messages.m
-- One flow's reconciliation messages over one link crossing
-- ----------------------------------------------------------------------------

-- The MAC, the peer and the host are the environment. ba_recon and the
-- retry_mgr serializer act atomically here; their cycle timing is the subject
-- of recon_pipeline.m. Ghost state (custody, air, order, slot_full) is never
-- read by the design rules, only by assertions and environment guards.

const
  SN_SPACE        : 8;
  ROW             : 4;
  AMPDU_MAX       : 2;
  FIFO_DEPTH      : 2;
  POOL            : 3;
  RECORDS         : 2;
  STAMP_SPACE     : 4;
  MARK_PLACES     : 1;
  AMPDUS          : 2;
  BLOCKACKS       : 1;
  SETUPS          : 2;
  LINK_RESETS     : 2;
  CORE_RESETS     : 1;

  -- first set-up close to the wrap, a later one also four SNs on (same row
  -- positions)
  SETUP_SSN_WRAP  : 6;
  SETUP_SSN_ALIAS : 2;

  -- false: a waiting MARK always goes before its link's BA
  ORDER_BY_STAMP  : true;

  -- false: the handshake ends without looking at the pointer copies
  POINTER_CHECK   : true;

type
  sn_t       : 0..SN_SPACE-1;
  position_t : 0..ROW-1;
  count_t    : 0..AMPDU_MAX;
  pointer_t  : 0..2*FIFO_DEPTH-1;
  slot_t     : 0..FIFO_DEPTH-1;
  stamp_t    : 0..STAMP_SPACE-1;
  fill_t     : 0..POOL;
  record_t   : 0..RECORDS-1;
  records_t  : 0..RECORDS;
  order_t    : 0..SN_SPACE;
  bits_t     : array [position_t] of boolean;

  -- MPDU events; an END also carries its START's SSN for the checks only
  event_kind_t : enum { EV_START, EV_END };
  event_t : record
    kind  : event_kind_t;
    ssn   : sn_t;
    sent  : count_t;
    total : count_t;
    stamp : stamp_t;
  end;

  -- BlockAck beats, two per record here (header, then bitmap with last)
  beat_t : record
    last   : boolean;
    ssn    : sn_t;
    stamp  : stamp_t;
    bitmap : bits_t;
    parity : boolean;
  end;

  mpdu_fifo_t : record
    data      : array [slot_t] of event_t;
    slot_full : array [slot_t] of boolean;
    wptr      : pointer_t;
    rptr      : pointer_t;
    wptr_sync : pointer_t;
    rptr_sync : pointer_t;
  end;

  ba_fifo_t : record
    data      : array [slot_t] of beat_t;
    slot_full : array [slot_t] of boolean;
    wptr      : pointer_t;
    rptr      : pointer_t;
    wptr_sync : pointer_t;
    rptr_sync : pointer_t;
  end;

  -- A no-op entry stands for an END dropped with no A-MPDU open
  mark_t : record
    valid : boolean;
    noop  : boolean;
    ssn   : sn_t;
    sent  : count_t;
    total : count_t;
    stamp : stamp_t;
  end;

  release_kind_t : enum { RELEASE, FLUSH };
  release_t : record
    kind : release_kind_t;
    base : sn_t;
    mask : bits_t;
  end;

  custody_t : enum { IDLE, FLIGHT, MARKING, OUTSTANDING, RELEASING };
  ampdus_t      : 0..AMPDUS;
  blockacks_t   : 0..BLOCKACKS;
  setups_t      : 0..SETUPS;
  link_resets_t : 0..LINK_RESETS;
  core_resets_t : 0..CORE_RESETS;

var
  -- link side of the crossing
  link_reset             : boolean;
  link_request           : boolean;
  link_ack               : boolean;
  link_cleared           : boolean;
  link_sees_core_request : boolean;
  link_sees_core_ack     : boolean;
  ends_pushed            : stamp_t;
  records_pushed         : stamp_t;
  ends_done_sync         : stamp_t;

  -- core side of the crossing
  core_reset             : boolean;
  core_request           : boolean;
  core_ack               : boolean;
  core_cleared           : boolean;
  core_sees_link_request : boolean;
  core_sees_link_ack     : boolean;
  ends_done              : stamp_t;
  records_done           : stamp_t;

  mpdu : mpdu_fifo_t;
  ba   : ba_fifo_t;

  -- trunc_unit and its MARK register
  have_start : boolean;
  start_ssn  : sn_t;
  mark       : mark_t;

  -- ba_assembler
  have_header   : boolean;
  header_ssn    : sn_t;
  header_stamp  : stamp_t;
  header_parity : boolean;

  -- desc_ingress
  setup_valid : boolean;
  setup_ssn   : sn_t;

  -- ba_recon tables
  row    : bits_t;
  window : sn_t;

  -- retry_mgr
  records      : array [record_t] of release_t;
  record_count : records_t;
  list         : array [0..POOL-1] of sn_t;
  list_count   : fill_t;

  -- MAC and peer
  mac_needs_setup : boolean;
  mac_window      : sn_t;
  mac_open        : boolean;
  mac_open_ssn    : sn_t;
  mac_open_total  : count_t;
  mac_ba_mid      : boolean;
  mac_ba_bitmap   : bits_t;
  mac_parity      : boolean;

  -- ghost
  configured  : boolean;
  ampdus      : ampdus_t;
  blockacks   : blockacks_t;
  setups      : setups_t;
  link_resets : link_resets_t;
  core_resets : core_resets_t;
  custody     : array [sn_t] of custody_t;
  air         : array [sn_t] of boolean;
  order       : array [0..SN_SPACE-1] of sn_t;
  order_count : order_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function sn_add(a: sn_t; b: 0..2*SN_SPACE): sn_t;
begin
  return (a + b) % SN_SPACE;
end;

function sn_distance(origin: sn_t; target: sn_t): sn_t;
begin
  return (target - origin + SN_SPACE) % SN_SPACE;
end;

function stamp_next(s: stamp_t): stamp_t;
begin
  return (s + 1) % STAMP_SPACE;
end;

function in_window(base: sn_t; s: sn_t): boolean;
begin
  return sn_distance(base, s) < ROW;
end;

function link_active(): boolean;
begin
  return !link_reset & !link_request & !link_ack
       & !link_sees_core_request & !link_sees_core_ack;
end;

function core_active(): boolean;
begin
  return !core_reset & !core_request & !core_ack
       & !core_sees_link_request & !core_sees_link_ack;
end;

function mpdu_can_write(): boolean;
begin
  return (mpdu.wptr - mpdu.rptr_sync + 2*FIFO_DEPTH) % (2*FIFO_DEPTH) < FIFO_DEPTH;
end;

-- The link port closes while every MARK place is taken by an END that the
-- link has not yet seen finished
function mpdu_has_place(): boolean;
begin
  return (ends_pushed - ends_done_sync + STAMP_SPACE) % STAMP_SPACE < MARK_PLACES;
end;

function ba_can_write(): boolean;
begin
  return (ba.wptr - ba.rptr_sync + 2*FIFO_DEPTH) % (2*FIFO_DEPTH) < FIFO_DEPTH;
end;

function mpdu_can_read(): boolean;
begin
  return mpdu.wptr_sync != mpdu.rptr;
end;

function ba_can_read(): boolean;
begin
  return ba.wptr_sync != ba.rptr;
end;

procedure order_push(s: sn_t);
begin
  assert order_count < SN_SPACE "release order queue overflow";
  order[order_count] := s;
  order_count := order_count + 1;
end;

procedure order_remove(s: sn_t);
var at: order_t;
begin
  at := order_count;
  for i := 0 to SN_SPACE - 1 do
    if i < order_count & at = order_count then
      if order[i] = s then
        at := i;
      end;
    end;
  end;
  assert at < order_count "dropped SN not in the release order";
  for i := 0 to SN_SPACE - 2 do
    if i >= at & i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

function mpdu_occupancy(): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := 0;
  for i: slot_t do
    if mpdu.slot_full[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function ba_occupancy(): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := 0;
  for i: slot_t do
    if ba.slot_full[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure drop_custody(s: sn_t);
begin
  if custody[s] = RELEASING then
    order_remove(s);
  end;
  custody[s] := IDLE;
  air[s] := false;
end;

procedure drop_ampdu(ssn: sn_t; total: count_t);
begin
  for i := 0 to AMPDU_MAX - 1 do
    if i < total then
      assert custody[sn_add(ssn, i)] = FLIGHT "dropped MPDU event for SN not in flight";
      custody[sn_add(ssn, i)] := IDLE;
      air[sn_add(ssn, i)] := false;
    end;
  end;
end;

-- Contents of a FIFO are discarded when its reader clears the read pointer.
procedure mpdu_discard();
begin
  for i: slot_t do
    if mpdu.slot_full[i] & mpdu.data[i].kind = EV_END then
      drop_ampdu(mpdu.data[i].ssn, mpdu.data[i].total);
    end;
    mpdu.slot_full[i] := false;
    undefine mpdu.data[i];
  end;
end;

procedure ba_discard();
begin
  for i: slot_t do
    ba.slot_full[i] := false;
    undefine ba.data[i];
  end;
end;

procedure core_drop_partial();
begin
  if have_start then
    have_start := false;
    undefine start_ssn;
  end;
  if mark.valid & !mark.noop then
    for i := 0 to AMPDU_MAX - 1 do
      if i < mark.total then
        drop_custody(sn_add(mark.ssn, i));
      end;
    end;
  end;
  if mark.valid then
    mark.valid := false;
    undefine mark.noop;
    undefine mark.ssn;
    undefine mark.sent;
    undefine mark.total;
    undefine mark.stamp;
  end;
  have_header := false;
  undefine header_ssn;
  undefine header_stamp;
  undefine header_parity;
  ends_done := 0;
  records_done := 0;
end;

procedure clear_retry();
begin
  for i: record_t do
    undefine records[i];
  end;
  record_count := 0;
  for i: 0..POOL-1 do
    undefine list[i];
  end;
  list_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Each start state gives the environment one budget of A-MPDUs, BlockAcks
-- (beyond the closing ones), set-ups and resets.
procedure power_up(a: ampdus_t; b: blockacks_t; s: setups_t; l: link_resets_t; c: core_resets_t);
begin
  link_reset := false;
  link_request := false;
  link_ack := false;
  link_cleared := false;
  link_sees_core_request := false;
  link_sees_core_ack := false;
  ends_pushed := 0;
  records_pushed := 0;
  ends_done_sync := 0;

  core_reset := false;
  core_request := false;
  core_ack := false;
  core_cleared := false;
  core_sees_link_request := false;
  core_sees_link_ack := false;
  ends_done := 0;
  records_done := 0;

  for i: slot_t do
    mpdu.slot_full[i] := false;
    undefine mpdu.data[i];
    ba.slot_full[i] := false;
    undefine ba.data[i];
  end;
  mpdu.wptr := 0;
  mpdu.rptr := 0;
  mpdu.wptr_sync := 0;
  mpdu.rptr_sync := 0;
  ba.wptr := 0;
  ba.rptr := 0;
  ba.wptr_sync := 0;
  ba.rptr_sync := 0;

  have_start := false;
  undefine start_ssn;
  mark.valid := false;
  undefine mark.noop;
  undefine mark.ssn;
  undefine mark.sent;
  undefine mark.total;
  undefine mark.stamp;
  have_header := false;
  undefine header_ssn;
  undefine header_stamp;
  undefine header_parity;
  setup_valid := false;
  undefine setup_ssn;

  for p: position_t do
    row[p] := false;
  end;
  window := 0;
  clear_retry();

  mac_needs_setup := true;
  mac_window := 0;
  mac_open := false;
  undefine mac_open_ssn;
  undefine mac_open_total;
  mac_ba_mid := false;
  undefine mac_ba_bitmap;
  mac_parity := false;

  for s: sn_t do
    custody[s] := IDLE;
    air[s] := false;
    undefine order[s];
  end;
  order_count := 0;
  configured := false;
  ampdus := a;
  blockacks := b;
  setups := s;
  link_resets := l;
  core_resets := c;
end;

-- The peer answers only once both A-MPDUs are sent. A BlockAck between them
-- takes the run past five minutes at four threads.
startstate "two A-MPDUs"
begin
  power_up(2, 0, 1, 0, 0);
end;

startstate "flow set up again"
begin
  power_up(1, 1, 2, 0, 0);
end;

startstate "link and core reset"
begin
  power_up(1, 1, 1, 1, 1);
end;

startstate "link reset twice"
begin
  power_up(1, 0, 1, 2, 0);
end;

-- ----------------------------------------------------------------------------
-- MAC and peer
-- ----------------------------------------------------------------------------

-- Once its budget is spent, the environment still closes outstanding SNs.
function waiting(): boolean;
begin
  return exists s: sn_t do custody[s] = OUTSTANDING | custody[s] = MARKING end;
end;

-- The MAC sends the lowest SNs of its window that are free, new or retried.
function mac_fits(offset: position_t; total: count_t): boolean;
begin
  return forall i: 0..AMPDU_MAX-1 do
           i < total -> (offset + i < ROW & custody[sn_add(mac_window, offset + i)] = IDLE)
         end;
end;

ruleset offset: position_t; total: 1..AMPDU_MAX do
  rule "MAC pushes START"
    link_active() & !mac_needs_setup & !mac_open & mpdu_can_write() & mpdu_has_place() & ampdus > 0
    & mac_fits(offset, total)
    & (forall o: position_t do o < offset -> !mac_fits(o, total) end)
  ==>
  var slot: slot_t;
  begin
    slot := mpdu.wptr % FIFO_DEPTH;
    assert !mpdu.slot_full[slot] "MPDU crossing overflow";
    mpdu.data[slot].kind := EV_START;
    mpdu.data[slot].ssn := sn_add(mac_window, offset);
    undefine mpdu.data[slot].sent;
    undefine mpdu.data[slot].total;
    undefine mpdu.data[slot].stamp;
    mpdu.slot_full[slot] := true;
    mpdu.wptr := (mpdu.wptr + 1) % (2*FIFO_DEPTH);
    ampdus := ampdus - 1;
    mac_open := true;
    mac_open_ssn := sn_add(mac_window, offset);
    mac_open_total := total;
    for i := 0 to AMPDU_MAX - 1 do
      if i < total then
        custody[sn_add(mac_open_ssn, i)] := FLIGHT;
        air[sn_add(mac_open_ssn, i)] := false;
      end;
    end;
  end;
end;

ruleset sent: count_t do
  rule "MAC pushes END"
    link_active() & mac_open & sent <= mac_open_total & mpdu_can_write() & mpdu_has_place()
  ==>
  var slot: slot_t;
  begin
    slot := mpdu.wptr % FIFO_DEPTH;
    assert !mpdu.slot_full[slot] "MPDU crossing overflow";
    mpdu.data[slot].kind := EV_END;
    mpdu.data[slot].ssn := mac_open_ssn;
    mpdu.data[slot].sent := sent;
    mpdu.data[slot].total := mac_open_total;
    mpdu.data[slot].stamp := records_pushed;
    mpdu.slot_full[slot] := true;
    mpdu.wptr := (mpdu.wptr + 1) % (2*FIFO_DEPTH);
    ends_pushed := stamp_next(ends_pushed);
    for i := 0 to AMPDU_MAX - 1 do
      if i < sent then
        air[sn_add(mac_open_ssn, i)] := true;
      end;
    end;
    mac_open := false;
    undefine mac_open_ssn;
    undefine mac_open_total;
  end;
end;

-- The peer answers between A-MPDUs and acknowledges only MPDUs that were
-- on the air.
ruleset offset: position_t; bitmap: 0..(1 << ROW) - 1 do
  rule "peer BlockAck, header beat"
    link_active() & !mac_needs_setup & !mac_open & !mac_ba_mid & ba_can_write()
    & (blockacks > 0 | ampdus = 0 & waiting())
    & (forall j: position_t do
         ((bitmap >> j) & 1) = 1 -> air[sn_add(mac_window, offset + j)] end)
  ==>
  var slot: slot_t;
  begin
    slot := ba.wptr % FIFO_DEPTH;
    assert !ba.slot_full[slot] "BlockAck crossing overflow";
    ba.data[slot].last := false;
    ba.data[slot].ssn := sn_add(mac_window, offset);
    ba.data[slot].stamp := ends_pushed;
    undefine ba.data[slot].bitmap;
    ba.data[slot].parity := mac_parity;
    ba.slot_full[slot] := true;
    ba.wptr := (ba.wptr + 1) % (2*FIFO_DEPTH);
    if blockacks > 0 then
      blockacks := blockacks - 1;
    end;
    mac_ba_mid := true;
    for j: position_t do
      mac_ba_bitmap[j] := ((bitmap >> j) & 1) = 1;
    end;
    mac_window := sn_add(mac_window, offset);
    records_pushed := stamp_next(records_pushed);
  end;
end;

rule "peer BlockAck, last beat"
  link_active() & mac_ba_mid & ba_can_write()
==>
var slot: slot_t;
begin
  slot := ba.wptr % FIFO_DEPTH;
  assert !ba.slot_full[slot] "BlockAck crossing overflow";
  ba.data[slot].last := true;
  undefine ba.data[slot].ssn;
  undefine ba.data[slot].stamp;
  ba.data[slot].bitmap := mac_ba_bitmap;
  ba.data[slot].parity := mac_parity;
  ba.slot_full[slot] := true;
  ba.wptr := (ba.wptr + 1) % (2*FIFO_DEPTH);
  mac_ba_mid := false;
  undefine mac_ba_bitmap;
  mac_parity := !mac_parity;
end;

-- The host sets a flow up only while nothing of it is in flight, and the MAC
-- sends nothing for it until ba_recon has taken the SETUP.
ruleset ssn: sn_t do
  rule "host sends FLOW_SETUP"
    (ssn = SETUP_SSN_WRAP | ssn = SETUP_SSN_ALIAS & configured) &
    !setup_valid & (setups > 0 | mac_needs_setup & waiting()) & !core_reset & !mac_open & !mac_ba_mid
    & !have_start & !mark.valid & !have_header
    & (forall i: slot_t do !mpdu.slot_full[i] & !ba.slot_full[i] end)
    & (forall s: sn_t do custody[s] != FLIGHT end)
  ==>
  begin
    if setups > 0 then
      setups := setups - 1;
    end;
    setup_valid := true;
    setup_ssn := ssn;
    configured := true;
    mac_needs_setup := true;
  end;
end;

-- The output register and the host's acceptance are one step here.
rule "host takes retry descriptor"
  list_count > 0
==>
var s: sn_t;
begin
  s := list[0];
  assert order_count > 0 & order[0] = s "retry descriptor out of release order";
  assert custody[s] = RELEASING "retry descriptor for SN not released";
  order_remove(s);
  custody[s] := IDLE;
  air[s] := false;
  for i := 0 to POOL - 2 do
    if i + 1 < list_count then
      list[i] := list[i + 1];
    end;
  end;
  list_count := list_count - 1;
  undefine list[list_count];
end;

-- ----------------------------------------------------------------------------
-- Core side: trunc_unit and ba_assembler
-- ----------------------------------------------------------------------------

-- Every event is taken at once. An END without a START goes into the MARK
-- register as a no-op entry.
rule "trunc_unit reads MPDU event"
  core_active() & mpdu_can_read()
==>
var slot: slot_t;
begin
  slot := mpdu.rptr % FIFO_DEPTH;
  assert mpdu.slot_full[slot] "stale MPDU event read";
  if mpdu.data[slot].kind = EV_START then
    assert !have_start "START inside an open A-MPDU";
    have_start := true;
    start_ssn := mpdu.data[slot].ssn;
  elsif have_start then
    assert start_ssn = mpdu.data[slot].ssn "END joined to another A-MPDU's START";
    assert !mark.valid "END meets a full MARK register";
    mark.valid := true;
    mark.noop := false;
    mark.ssn := start_ssn;
    mark.sent := mpdu.data[slot].sent;
    mark.total := mpdu.data[slot].total;
    mark.stamp := mpdu.data[slot].stamp;
    for i := 0 to AMPDU_MAX - 1 do
      if i < mark.total then
        assert custody[sn_add(mark.ssn, i)] = FLIGHT "MARK for SN not in flight";
        custody[sn_add(mark.ssn, i)] := MARKING;
      end;
    end;
    have_start := false;
    undefine start_ssn;
  else
    cover "END without START dropped" true;
    assert !mark.valid "END meets a full MARK register";
    drop_ampdu(mpdu.data[slot].ssn, mpdu.data[slot].total);
    mark.valid := true;
    mark.noop := true;
    mark.stamp := mpdu.data[slot].stamp;
  end;
  mpdu.slot_full[slot] := false;
  undefine mpdu.data[slot];
  mpdu.rptr := (mpdu.rptr + 1) % (2*FIFO_DEPTH);
end;

-- A last beat without its header is the tail of a record cut by a reset.
-- The link counted that record at its header, before the handshake cleared
-- both counters, so the drop is not counted here.
rule "ba_assembler reads beat"
  core_active() & ba_can_read()
  & (ba.slot_full[ba.rptr % FIFO_DEPTH]
     -> (!ba.data[ba.rptr % FIFO_DEPTH].last | !have_header))
==>
var slot: slot_t;
begin
  slot := ba.rptr % FIFO_DEPTH;
  assert ba.slot_full[slot] "stale BlockAck beat read";
  cover "headless record dropped" ba.data[slot].last;
  if !ba.data[slot].last then
    assert !have_header "BlockAck header beat inside a record";
    have_header := true;
    header_ssn := ba.data[slot].ssn;
    header_stamp := ba.data[slot].stamp;
    header_parity := ba.data[slot].parity;
  end;
  ba.slot_full[slot] := false;
  undefine ba.data[slot];
  ba.rptr := (ba.rptr + 1) % (2*FIFO_DEPTH);
end;

-- A no-op entry is finished in its turn, like a MARK
rule "trunc_unit finishes a dropped END"
  core_active() & mark.valid & mark.noop
  & (ORDER_BY_STAMP -> mark.stamp = records_done)
==>
begin
  ends_done := stamp_next(ends_done);
  mark.valid := false;
  undefine mark.noop;
  undefine mark.stamp;
end;

-- ----------------------------------------------------------------------------
-- ba_recon
-- ----------------------------------------------------------------------------

rule "ba_recon issues MARK"
  mark.valid & !mark.noop & record_count < RECORDS
  & (ORDER_BY_STAMP -> mark.stamp = records_done)
==>
var s: sn_t; p: position_t; cut: bits_t; any: boolean;
begin
  for j: position_t do
    cut[j] := false;
  end;
  any := false;
  for i := 0 to AMPDU_MAX - 1 do
    if i < mark.total then
      s := sn_add(mark.ssn, i);
      p := s % ROW;
      assert custody[s] = MARKING "MARK for SN not being marked";
      if i < mark.sent then
        assert in_window(window, s) "MARK outside the scoreboard window";
        assert !row[p] "MARK sets a position already outstanding";
        row[p] := true;
        custody[s] := OUTSTANDING;
      else
        cover "MARK releases a cut SN" true;
        cut[p] := true;
        any := true;
        custody[s] := RELEASING;
        order_push(s);
      end;
    end;
  end;
  if any then
    records[record_count].kind := RELEASE;
    records[record_count].base := mark.ssn;
    records[record_count].mask := cut;
    record_count := record_count + 1;
  end;
  ends_done := stamp_next(ends_done);
  mark.valid := false;
  undefine mark.noop;
  undefine mark.ssn;
  undefine mark.sent;
  undefine mark.total;
  undefine mark.stamp;
end;

-- The last beat stays in the crossing until the record is issued.
rule "ba_recon issues BA"
  core_active() & ba_can_read() & have_header & record_count < RECORDS
  & (ba.slot_full[ba.rptr % FIFO_DEPTH] -> ba.data[ba.rptr % FIFO_DEPTH].last)
  & (ORDER_BY_STAMP -> header_stamp = ends_done)
  & (!ORDER_BY_STAMP -> !mark.valid)
==>
var slot: slot_t; ssn: sn_t; d: sn_t; offset: position_t; s: sn_t; p: position_t;
    released: bits_t; any: boolean; acked: boolean;
begin
  slot := ba.rptr % FIFO_DEPTH;
  assert ba.slot_full[slot] "stale BlockAck beat read";
  assert ba.data[slot].parity = header_parity "BlockAck built from two records";
  ssn := header_ssn;
  d := sn_distance(window, ssn);
  any := false;
  for off := 0 to ROW - 1 do
    offset := off;
    s := sn_add(window, offset);
    p := s % ROW;
    released[p] := false;
    if row[p] then
      assert custody[s] = OUTSTANDING "scoreboard bit without outstanding SN";
      acked := false;
      if d < ROW & offset >= d then
        acked := ba.data[slot].bitmap[sn_distance(ssn, s)];
      end;
      cover "BA releases an SN before its SSN" d >= ROW | offset < d;
      if acked then
        cover "BA acknowledges an outstanding SN" true;
        custody[s] := IDLE;
      else
        cover "BA releases an unacknowledged SN in its window" d < ROW & offset >= d;
        released[p] := true;
        any := true;
        custody[s] := RELEASING;
        order_push(s);
      end;
    end;
    row[p] := false;
  end;
  if any then
    records[record_count].kind := RELEASE;
    records[record_count].base := window;
    records[record_count].mask := released;
    record_count := record_count + 1;
  end;
  window := ssn;
  records_done := stamp_next(records_done);
  have_header := false;
  undefine header_ssn;
  undefine header_stamp;
  undefine header_parity;
  ba.slot_full[slot] := false;
  undefine ba.data[slot];
  ba.rptr := (ba.rptr + 1) % (2*FIFO_DEPTH);
end;

-- A SETUP waits for the link's crossing handshake to end, so that no
-- BlockAck that the MAC sent before it can be lost after it.
rule "ba_recon issues SETUP"
  setup_valid & record_count < RECORDS & core_active()
==>
begin
  cover "SETUP drops an outstanding SN" exists s: sn_t do custody[s] = OUTSTANDING end;
  for s: sn_t do
    if custody[s] = OUTSTANDING then
      custody[s] := IDLE;
      air[s] := false;
    end;
  end;
  for p: position_t do
    row[p] := false;
  end;
  window := setup_ssn;
  records[record_count].kind := FLUSH;
  undefine records[record_count].base;
  undefine records[record_count].mask;
  record_count := record_count + 1;
  mac_window := setup_ssn;
  mac_needs_setup := false;
  for s: sn_t do
    air[s] := false;
  end;
  setup_valid := false;
  undefine setup_ssn;
end;

-- ----------------------------------------------------------------------------
-- retry_mgr
-- ----------------------------------------------------------------------------

procedure record_pop();
begin
  for i := 0 to RECORDS - 2 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];
end;

rule "serializer enqueues one SN"
  record_count > 0 & records[0].kind = RELEASE & list_count < POOL
==>
var found: boolean; s: sn_t; p: position_t; left: boolean;
begin
  found := false;
  left := false;
  for off := 0 to ROW - 1 do
    p := sn_add(records[0].base, off) % ROW;
    if records[0].mask[p] then
      if !found then
        found := true;
        s := sn_add(records[0].base, off);
        records[0].mask[p] := false;
      else
        left := true;
      end;
    end;
  end;
  assert found "empty release record";
  assert custody[s] = RELEASING "serializer SN not released";
  list[list_count] := s;
  list_count := list_count + 1;
  if !left then
    record_pop();
  end;
end;

-- A flush reaches the head of the record queue after every release issued
-- ahead of its SETUP, so the whole list belongs to the old flow.
rule "serializer flushes list"
  record_count > 0 & records[0].kind = FLUSH
==>
begin
  cover "flush drops a listed SN" list_count > 0;
  for i := 0 to POOL - 1 do
    if i < list_count then
      assert custody[list[i]] = RELEASING "flushed SN not released";
      drop_custody(list[i]);
      undefine list[i];
    end;
  end;
  list_count := 0;
  record_pop();
end;

-- ----------------------------------------------------------------------------
-- Synchronizers
-- ----------------------------------------------------------------------------

rule "sync link request to core"
  core_sees_link_request != link_request
==>
begin
  core_sees_link_request := link_request;
end;

rule "sync link ack to core"
  core_sees_link_ack != link_ack
==>
begin
  core_sees_link_ack := link_ack;
end;

rule "sync core request to link"
  link_sees_core_request != core_request
==>
begin
  link_sees_core_request := core_request;
end;

rule "sync core ack to link"
  link_sees_core_ack != core_ack
==>
begin
  link_sees_core_ack := core_ack;
end;

rule "sync MPDU write pointer"
  mpdu.wptr_sync != mpdu.wptr
==>
begin
  mpdu.wptr_sync := mpdu.wptr;
end;

rule "sync MPDU read pointer"
  mpdu.rptr_sync != mpdu.rptr
==>
begin
  mpdu.rptr_sync := mpdu.rptr;
end;

rule "sync BlockAck write pointer"
  ba.wptr_sync != ba.wptr
==>
begin
  ba.wptr_sync := ba.wptr;
end;

rule "sync finished END count"
  ends_done_sync != ends_done
==>
begin
  ends_done_sync := ends_done;
end;

rule "sync BlockAck read pointer"
  ba.rptr_sync != ba.rptr
==>
begin
  ba.rptr_sync := ba.rptr;
end;

-- ----------------------------------------------------------------------------
-- Link reset and its handshake
-- ----------------------------------------------------------------------------

-- The MAC shares the link reset, so it forgets its window and open A-MPDU.
rule "link reset asserted"
  !link_reset & link_resets > 0
==>
begin
  link_reset := true;
  link_resets := link_resets - 1;
  if mac_open then
    for i := 0 to AMPDU_MAX - 1 do
      if i < mac_open_total & custody[sn_add(mac_open_ssn, i)] = FLIGHT then
        custody[sn_add(mac_open_ssn, i)] := IDLE;
      end;
    end;
  end;
  mac_open := false;
  undefine mac_open_ssn;
  undefine mac_open_total;
  mac_ba_mid := false;
  undefine mac_ba_bitmap;
  mac_needs_setup := true;
  for s: sn_t do
    air[s] := false;
  end;
end;

-- A new request waits for the acknowledge of the previous handshake to fall.
rule "link raises request"
  link_reset & !link_request & !link_sees_core_ack
==>
begin
  link_request := true;
  link_cleared := false;
end;

rule "link reset released"
  link_reset & link_request
==>
begin
  link_reset := false;
end;

rule "link clears its pointers on ack"
  link_request & link_sees_core_ack & !link_cleared
==>
begin
  mpdu.wptr := 0;
  ba.wptr := 0;
  ends_pushed := 0;
  records_pushed := 0;
  link_cleared := true;
end;

rule "link request falls"
  link_request & link_cleared & !link_reset
  & (POINTER_CHECK -> (mpdu.rptr_sync = 0 & ba.rptr_sync = 0 & ends_done_sync = 0))
==>
begin
  link_request := false;
  link_cleared := false;
end;

rule "core acks link request"
  core_sees_link_request & !core_ack
==>
begin
  cover "partial record dropped by the handshake" have_header;
  cover "queued MARK dropped by the handshake" mark.valid;
  core_drop_partial();
  mpdu.rptr := 0;
  ba.rptr := 0;
  mpdu_discard();
  ba_discard();
  core_ack := true;
end;

rule "core ack falls"
  core_ack & !core_sees_link_request
  & (POINTER_CHECK -> (mpdu.wptr_sync = 0 & ba.wptr_sync = 0))
==>
begin
  core_ack := false;
end;

-- ----------------------------------------------------------------------------
-- Core reset and its handshake
-- ----------------------------------------------------------------------------

-- Core reset clears the scoreboard, tables and retry lists (the clearing
-- passes after reset are taken as done before any port raises ready).
rule "core reset asserted"
  !core_reset & core_resets > 0
==>
begin
  core_reset := true;
  core_resets := core_resets - 1;
  core_drop_partial();
  setup_valid := false;
  undefine setup_ssn;
  for p: position_t do
    row[p] := false;
  end;
  window := 0;
  clear_retry();
  for s: sn_t do
    if custody[s] = MARKING | custody[s] = OUTSTANDING | custody[s] = RELEASING then
      custody[s] := IDLE;
      air[s] := false;
    end;
  end;
  for i: 0..SN_SPACE-1 do
    undefine order[i];
  end;
  order_count := 0;
  mac_needs_setup := true;
end;

rule "core raises request"
  core_reset & !core_request & !core_sees_link_ack
==>
begin
  core_request := true;
  core_cleared := false;
end;

rule "core reset released"
  core_reset & core_request
==>
begin
  core_reset := false;
end;

rule "core clears its pointers on ack"
  core_request & core_sees_link_ack & !core_cleared
==>
begin
  mpdu.rptr := 0;
  ba.rptr := 0;
  mpdu_discard();
  ba_discard();
  ends_done := 0;
  records_done := 0;
  core_cleared := true;
end;

rule "core request falls"
  core_request & core_cleared & !core_reset
  & (POINTER_CHECK -> (mpdu.wptr_sync = 0 & ba.wptr_sync = 0))
==>
begin
  core_request := false;
  core_cleared := false;
end;

rule "link acks core request"
  link_sees_core_request & !link_ack
==>
begin
  mpdu.wptr := 0;
  ba.wptr := 0;
  ends_pushed := 0;
  records_pushed := 0;
  link_ack := true;
end;

rule "link ack falls"
  link_ack & !link_sees_core_request
  & (POINTER_CHECK -> (mpdu.rptr_sync = 0 & ba.rptr_sync = 0 & ends_done_sync = 0))
==>
begin
  link_ack := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "scoreboard row holds exactly the outstanding SNs"
  forall p: position_t do
    row[p] = (exists s: sn_t do custody[s] = OUTSTANDING & s % ROW = p end)
  end
  & forall s: sn_t do
      custody[s] = OUTSTANDING -> in_window(window, s)
    end;

invariant "release order queue holds exactly the released SNs"
  forall s: sn_t do
    (custody[s] = RELEASING) = (exists i: 0..SN_SPACE-1 do i < order_count & order[i] = s end)
  end;

invariant "pointers agree with the crossing contents once both sides run"
  (link_active() & core_active())
  -> ((mpdu.wptr - mpdu.rptr + 2*FIFO_DEPTH) % (2*FIFO_DEPTH) = mpdu_occupancy()
      & (ba.wptr - ba.rptr + 2*FIFO_DEPTH) % (2*FIFO_DEPTH) = ba_occupancy());

cover "MARK waits for an earlier BlockAck"
  mark.valid & mark.stamp != records_done;

cover "BlockAck waits for an earlier MARK"
  have_header & header_stamp != ends_done & ba_can_read();

cover "issue waits for release space"
  mark.valid & record_count = RECORDS;

cover "handshake ends with a stale pointer copy"
  core_ack & !core_sees_link_request & mpdu.wptr_sync != 0
  | link_request & link_cleared & !link_reset & ba.rptr_sync != 0;

-- With the environment's budgets every path ends, so the model is run with
-- deadlock detection on stuck states and this rule is the only move left
-- once every SN is back with the MAC.
rule "quiescent"
  (forall s: sn_t do custody[s] = IDLE end)
  & record_count = 0 & list_count = 0 & !mark.valid & !setup_valid
==>
begin
end;
