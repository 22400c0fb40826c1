-- ============================================================================
-- link_messages.m  Link layer and ingress message protocol, one subport
-- ============================================================================

--------------------------------------------------------------------------------
-- Sizes and choices
--------------------------------------------------------------------------------

const
  ALLOT         : 2;      -- cm allotment in flits
  ENTRIES       : 2;      -- entries a flit (68-byte mode)
  TAGS          : 4;
  WIRE          : 3;      -- flits between the link layer and the CRC result
  LINK_DROPS    : 2;
  CORE_RESETS   : 2;
  MASTER_RESETS : 1;

  -- The link layer zeroes its credit count when it raises lnk_up_i and
  -- ignores returns while lnk_up_i is low. False: it zeroes the count when
  -- it drops lnk_up_i and counts every return.
  CLEAR_AT_UP   : true;

  -- A master reset of the block also takes the link layer down.
  RESET_TELLS_LINK : true;

  -- The link layer raises lnk_up_i only while lnk_busy_o is low.
  WAITS_BUSY    : true;

  -- The link layer holds lnk_up_i low until the ingress has sampled it
  -- low after a master reset.
  HOLDS_LOW     : true;

  -- The armed flag also takes the reset value of the registered lnk_up_i
  -- as a low sample.
  ARM_ON_RESET  : false;

type
  tag_t    : 0..TAGS-1;
  credit_t : 0..ALLOT+2;
  count_t  : 0..ALLOT;
  wire_t   : 0..WIRE;

  flit_t : record
    tag   : tag_t;
    bad   : boolean;
    mark  : boolean;
    fresh : boolean;
  end;

var
  -- link layer
  p_up     : boolean;
  p_crd    : credit_t;
  p_next   : tag_t;
  p_send   : tag_t;
  p_mark   : boolean;
  p_pulse  : boolean;
  p_ptag   : tag_t;

  -- flits in flight
  wire     : array [0..WIRE-1] of flit_t;
  w_n      : wire_t;

  -- ingress link side
  b_upq    : boolean;
  armed    : boolean;
  up       : boolean;
  window   : boolean;
  P        : count_t;
  core_rst : boolean;

  -- flit buffer, committed flits in order
  buf      : array [0..ALLOT-1] of tag_t;
  b_n      : count_t;
  head_rd  : 0..ENTRIES;

  -- checker
  spent    : count_t;
  expect   : tag_t;
  skipping : boolean;
  skip_to  : tag_t;
  drops    : 0..LINK_DROPS;
  crsts    : 0..CORE_RESETS;
  mrsts    : 0..MASTER_RESETS;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

function inc(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function busy(): boolean;
begin
  return !up & b_n > 0;
end;

function held_entries(): 0..ALLOT*ENTRIES;
begin
  return b_n * ENTRIES - head_rd;
end;

procedure pop_wire();
begin
  for i: 0..WIRE-2 do
    if i + 1 < w_n then
      wire[i] := wire[i+1];
    else
      undefine wire[i];
    end;
  end;
  undefine wire[WIRE-1];
  w_n := w_n - 1;
end;

procedure flush_wire();
begin
  undefine wire;
  w_n := 0;
end;

procedure pop_buf();
begin
  for i: 0..ALLOT-2 do
    if i + 1 < b_n then
      buf[i] := buf[i+1];
    else
      undefine buf[i];
    end;
  end;
  undefine buf[ALLOT-1];
  b_n := b_n - 1;
  head_rd := 0;
end;

function wanted(): tag_t;
begin
  if skipping then
    return skip_to;
  end;
  return expect;
end;

procedure lose(t: tag_t);
begin
  assert t = wanted() "flit discarded out of order";
  skipping := true;
  skip_to := inc(t);
end;

procedure empty_buf();
begin
  for i: 0..ALLOT-1 do
    if i < b_n then
      lose(buf[i]);
    end;
  end;
  undefine buf;
  b_n := 0;
  head_rd := 0;
end;

procedure partner_down();
begin
  p_up := false;
  if !CLEAR_AT_UP then
    p_crd := 0;
  end;
  p_send := p_next;
  p_mark := false;
  p_pulse := false;
  undefine p_ptag;
end;

procedure crc_pulse(t: tag_t);
begin
  window := true;
  if p_up then
    assert !p_pulse "second CRC error before the replay";
    p_pulse := true;
    p_ptag := t;
  end;
end;

procedure block_down();
begin
  up := false;
  window := false;
  P := 0;
  spent := 0;
  flush_wire();

  -- drain: finish a started head flit, discard the rest
  for i: 0..ALLOT-1 do
    if i < b_n & (i > 0 | head_rd = 0) then
      undefine buf[i];
    end;
  end;
  if head_rd = 0 then
    b_n := 0;
  else
    b_n := 1;
  end;
end;

--------------------------------------------------------------------------------
-- Start
--------------------------------------------------------------------------------

startstate
begin
  p_up := false;
  p_crd := 0;
  p_next := 0;
  p_send := 0;
  p_mark := false;
  p_pulse := false;
  undefine p_ptag;
  undefine wire;
  w_n := 0;
  b_upq := false;
  armed := false;
  up := false;
  window := false;
  P := 0;
  core_rst := false;
  undefine buf;
  b_n := 0;
  head_rd := 0;
  spent := 0;
  expect := 0;
  skipping := false;
  undefine skip_to;
  drops := LINK_DROPS;
  crsts := CORE_RESETS;
  mrsts := MASTER_RESETS;
end;

--------------------------------------------------------------------------------
-- Link layer
--------------------------------------------------------------------------------

ruleset bad: boolean do
  rule "link layer sends a flit"
    p_up & w_n < WIRE & (p_send != p_next | p_crd > 0)
  ==>
  var f: flit_t;
  begin
    f.tag := p_send;
    f.bad := bad;
    f.mark := p_mark;
    f.fresh := p_send = p_next;
    if f.fresh then
      p_crd := p_crd - 1;
      p_next := inc(p_next);
      spent := spent + 1;
    end;
    p_send := inc(p_send);
    p_mark := false;
    wire[w_n] := f;
    w_n := w_n + 1;
  end;
end;

rule "link layer starts the replay"
  p_up & p_pulse
==>
begin
  p_send := p_ptag;
  p_mark := true;
  p_pulse := false;
  undefine p_ptag;
end;

rule "link layer drops the link"
  p_up & drops > 0
==>
begin
  drops := drops - 1;
  partner_down();
end;

rule "link layer raises the link"
  !p_up & !b_upq & (!WAITS_BUSY | !busy()) & (armed | !HOLDS_LOW)
==>
begin
  p_up := true;
  if CLEAR_AT_UP then
    p_crd := 0;
  end;
end;

--------------------------------------------------------------------------------
-- Ingress link side
--------------------------------------------------------------------------------

rule "ingress samples lnk_up low"
  !p_up & (b_upq | !armed)
==>
begin
  b_upq := false;
  armed := true;
  if up then
    block_down();
  end;
end;

rule "ingress samples lnk_up high"
  p_up & !b_upq
==>
begin
  b_upq := true;
end;

rule "subport comes up"
  b_upq & armed & !busy() & !up
==>
begin
  assert w_n = 0 "flit before the subport came up";
  up := true;
  window := false;
  P := 0;
  spent := 0;
  expect := p_next;
  skipping := false;
  undefine skip_to;
end;

rule "ingress returns a credit"
  up & (P + 1) * ENTRIES + held_entries() <= ALLOT * ENTRIES
==>
begin
  P := P + 1;
  if p_up | !CLEAR_AT_UP then
    p_crd := p_crd + 1;
  end;
end;

rule "ingress resolves a flit"
  w_n > 0
==>
var f: flit_t;
begin
  f := wire[0];
  pop_wire();
  assert up "flit to a subport that is down";

  if window & f.mark then
    window := false;
  end;

  if window then
    -- dropped in the window, replay keeps the credit
  elsif f.bad then
    crc_pulse(f.tag);
  elsif core_rst then
    assert P > 0 "clean flit without a credit";
    P := P - 1;
    spent := spent - 1;
    lose(f.tag);
  elsif held_entries() + ENTRIES > ALLOT * ENTRIES then
    crc_pulse(f.tag);
  else
    assert P > 0 "clean flit without a credit";
    P := P - 1;
    spent := spent - 1;
    buf[b_n] := f.tag;
    b_n := b_n + 1;
  end;
end;

--------------------------------------------------------------------------------
-- Reader and resets
--------------------------------------------------------------------------------

rule "reader takes an entry"
  b_n > 0 & !core_rst
==>
begin
  head_rd := head_rd + 1;
  if head_rd = ENTRIES then
    assert buf[0] = wanted() "flit lost, duplicated or out of order";
    expect := inc(buf[0]);
    skipping := false;
    undefine skip_to;
    pop_buf();
  end;
end;

rule "core reset asserts"
  !core_rst & crsts > 0
==>
begin
  crsts := crsts - 1;
  core_rst := true;
  empty_buf();
end;

rule "core reset releases"
  core_rst
==>
begin
  core_rst := false;
end;

rule "master reset"
  mrsts > 0
==>
begin
  mrsts := mrsts - 1;
  b_upq := false;
  armed := ARM_ON_RESET;
  up := false;
  window := false;
  P := 0;
  spent := 0;
  core_rst := false;
  flush_wire();
  empty_buf();
  if RESET_TELLS_LINK & p_up then
    partner_down();
    p_crd := 0;
  end;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "link layer holds at most the allotment less held flits"
  p_up -> p_crd + spent + b_n <= ALLOT;

invariant "link layer and ingress agree on credits"
  (up & p_up & b_upq) -> p_crd + spent = P;

invariant "no clean flit lost at rest"
  (up & p_up & w_n = 0 & b_n = 0 & spent = 0 & !p_pulse & p_send = p_next)
    -> wanted() = p_next;

liveness "back to rest with every credit returned"
  (up & p_up & w_n = 0 & b_n = 0 & !window & !p_pulse & !core_rst
     & p_send = p_next & p_crd = ALLOT);
