-- ============================================================================
-- flit_pipeline.m  Flit buffer pointers across clk_lnk and clk_core
-- ============================================================================

--------------------------------------------------------------------------------
-- Sizes and choices
--------------------------------------------------------------------------------

const
  BANKS       : 2;
  ENTRIES     : 2;                  -- entries a flit (68-byte mode)
  PLACES      : 2 * BANKS;          -- two addresses a bank
  ALLOT       : PLACES / ENTRIES;
  TAGS        : 4;
  EPOCHS      : 2;
  LINK_DROPS  : 1;
  CORE_RESETS : 1;

  -- Pointers after a link down drain
  --   0  restart at place zero
  --   1  continue at C, skipping the discarded flits
  --   2  continue after the last delivered flit
  DRAIN_POLICY : 0;

  -- A clean flit moves C to the current T rather than to its own end.
  COMMIT_TO_T  : false;

type
  ptr_t   : 0..2*PLACES-1;
  place_t : 0..PLACES-1;
  bank_t  : 0..BANKS-1;
  tag_t   : 0..TAGS-1;
  ep_t    : 0..EPOCHS-1;

  flit_t : record
    valid  : boolean;
    tag    : tag_t;
    bad    : boolean;
    fresh  : boolean;
    place  : ptr_t;
    alloc  : boolean;               -- places taken, write enabled
    fail   : boolean;               -- write refused
    flush  : boolean;               -- window, later than a failure, link down
    reset  : boolean;               -- met a core reset
  end;

  entry_t : record
    valid : boolean;
    tag   : tag_t;
    idx   : 0..ENTRIES-1;
    ep    : ep_t;
  end;

  cell_t : record
    tag  : tag_t;
    idx  : 0..ENTRIES-1;
    ep   : ep_t;
    lap  : boolean;
    com  : boolean;
  end;

var
  phase    : 0..1;

  -- link layer
  p_up     : boolean;
  p_crd    : 0..ALLOT+1;
  p_next   : tag_t;
  p_send   : tag_t;
  p_mark   : boolean;
  p_pulse  : boolean;
  p_ptag   : tag_t;

  -- link side
  crd_q    : boolean;
  upq      : boolean;
  armed    : boolean;
  up       : boolean;
  window   : boolean;
  P        : 0..ALLOT;
  T        : ptr_t;
  C        : ptr_t;
  stage    : array [1..4] of flit_t;
  mem      : array [place_t] of cell_t;

  -- core side
  core_rst : boolean;
  drain    : boolean;
  RP       : array [bank_t] of ptr_t;
  hi       : ptr_t;
  rd       : array [bank_t] of entry_t;
  out      : array [bank_t] of entry_t;

  -- receiver
  turn     : bank_t;
  rx_idx   : 0..ENTRIES-1;
  rx_tag   : tag_t;
  rx_ep    : ep_t;

  -- checker
  ep       : ep_t;
  first    : array [ep_t] of tag_t;
  first_ok : array [ep_t] of boolean;
  com_next : tag_t;
  expect   : tag_t;
  skipping : boolean;
  skip_to  : tag_t;
  spent    : 0..ALLOT;
  drops    : 0..LINK_DROPS;
  crsts    : 0..CORE_RESETS;

--------------------------------------------------------------------------------
-- Pointer arithmetic
--------------------------------------------------------------------------------

function dist(origin: ptr_t; target: ptr_t): 0..2*PLACES-1;
begin
  return (target + 2*PLACES - origin) % (2*PLACES);
end;

function step(p: ptr_t; n: 0..2*PLACES): ptr_t;
begin
  return (p + n) % (2*PLACES);
end;

function lap(p: ptr_t): boolean;
begin
  return p >= PLACES;
end;

-- committed entries not yet read, counted per bank
function held(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for b: bank_t do
    if dist(RP[b], C) <= PLACES then
      n := n + (dist(RP[b], C) + BANKS - 1) / BANKS;
    end;
  end;
  return n;
end;

-- places between the oldest unread place and T
function used(): 0..2*PLACES;
var n: 0..2*PLACES;
begin
  n := 0;
  for b: bank_t do
    if dist(RP[b], T) <= PLACES & dist(RP[b], T) > n then
      n := dist(RP[b], T);
    end;
  end;
  return n;
end;

function busy(): boolean;
begin
  return !up & drain;
end;

function inc(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function wanted(): tag_t;
begin
  if skipping then
    return skip_to;
  end;
  return expect;
end;

function pipe_empty(): boolean;
begin
  for i: 1..4 do
    if stage[i].valid then
      return false;
    end;
  end;
  return true;
end;

function reads_empty(): boolean;
begin
  for b: bank_t do
    if rd[b].valid | out[b].valid then
      return false;
    end;
  end;
  return true;
end;

--------------------------------------------------------------------------------
-- Checker steps
--------------------------------------------------------------------------------

procedure lose(t: tag_t);
begin
  if rx_ep = ep then
    assert t = wanted() "flit discarded out of order";
  end;
  rx_ep := ep;
  skipping := true;
  skip_to := inc(t);
end;

procedure receive(e: entry_t);
begin
  if rx_idx != 0 then
    assert e.idx = rx_idx & e.tag = rx_tag & e.ep = rx_ep "entry of another flit inside a flit";
  else
    assert e.idx = 0 "flit starts without its entry 0";
    if e.ep != rx_ep then
      assert first_ok[e.ep] & e.tag = first[e.ep]
        "first flit after link up lost or out of order";
      rx_ep := e.ep;
    else
      assert e.tag = wanted() "flit lost, duplicated or out of order";
    end;
    expect := inc(e.tag);
    skipping := false;
    undefine skip_to;
    rx_tag := e.tag;
  end;
  rx_idx := (e.idx + 1) % ENTRIES;
  if rx_idx = 0 then
    undefine rx_tag;
  end;
end;

--------------------------------------------------------------------------------
-- Resets and link events
--------------------------------------------------------------------------------

procedure clear_reads();
begin
  for b: bank_t do
    RP[b] := b;
    undefine rd[b];
    rd[b].valid := false;
    undefine out[b];
    out[b].valid := false;
  end;
  hi := 0;
end;

procedure clear_stage(i: 1..4);
begin
  undefine stage[i];
  stage[i].valid := false;
end;

procedure link_down();
begin
  up := false;
  window := false;
  P := 0;
  spent := 0;
  T := C;
  for i: 1..4 do
    if stage[i].valid then
      stage[i].flush := true;
    end;
  end;
  drain := true;
  ep := (ep + 1) % EPOCHS;
  first_ok[ep] := false;
  undefine first[ep];
end;

procedure drain_done();
begin
  drain := false;
  if DRAIN_POLICY = 0 then
    for b: bank_t do
      RP[b] := b;
    end;
    hi := 0;
    C := 0;
    T := 0;
  elsif DRAIN_POLICY = 1 then
    for b: bank_t do
      RP[b] := step(C, (b + BANKS - C % BANKS) % BANKS);
    end;
    hi := C;
    T := C;
  else
    C := hi;
    T := hi;
  end;
end;

--------------------------------------------------------------------------------
-- Start
--------------------------------------------------------------------------------

startstate
begin
  phase := 0;
  p_up := false;
  p_crd := 0;
  p_next := 0;
  p_send := 0;
  p_mark := false;
  p_pulse := false;
  undefine p_ptag;
  crd_q := false;
  upq := false;
  armed := false;
  up := false;
  window := false;
  P := 0;
  T := 0;
  C := 0;
  for i: 1..4 do
    clear_stage(i);
  end;
  undefine mem;
  core_rst := false;
  drain := false;
  clear_reads();
  turn := 0;
  rx_idx := 0;
  undefine rx_tag;
  rx_ep := 0;
  ep := 0;
  undefine first;
  for e: ep_t do
    first_ok[e] := false;
  end;
  com_next := 0;
  expect := 0;
  skipping := false;
  undefine skip_to;
  spent := 0;
  drops := LINK_DROPS;
  crsts := CORE_RESETS;
end;

--------------------------------------------------------------------------------
-- One link clock
--------------------------------------------------------------------------------

-- send    0 none, 1 clean flit, 2 corrupted flit
-- act     the link layer turns a latched CRC error into a replay
-- link    0 none, 1 drop lnk_up_i, 2 raise lnk_up_i
-- take    the receiver takes the channel whose turn it is (core edge)
-- reset   core reset asserts or releases (core edge)
ruleset send: 0..2; act: boolean; link: 0..2; take: boolean; reset: boolean do
rule "link clock"
  (send = 0 | (p_up & (p_send != p_next | p_crd > 0)))
  & (!act | p_pulse)
  & (link != 1 | (p_up & drops > 0))
  & (link != 2 | (!p_up & !upq & armed & !busy()))
  & (phase = 0 | (!take & !reset))
  & (!reset | core_rst | crsts > 0)
==>
var
  f        : flit_t;
  c_old    : ptr_t;
  up_old   : boolean;
  lnk_old  : boolean;
  pulse    : boolean;
  pulse_tag: tag_t;
  rst_old  : boolean;
  drain_old: boolean;
  failed   : boolean;
  credit   : boolean;
  e        : entry_t;
  b        : bank_t;
  q        : ptr_t;
begin
  c_old := C;
  up_old := up;
  lnk_old := p_up;
  pulse := false;
  undefine pulse_tag;

  -- link layer counts the credit returned last clock
  if crd_q & lnk_old then
    p_crd := p_crd + 1;
  end;
  rst_old := core_rst;
  drain_old := drain;

  ------------------------------------------------------------------------------
  -- Link side
  ------------------------------------------------------------------------------

  -- credit decision on this clock's registers
  credit := up & (P + 1) * ENTRIES + held() <= ALLOT * ENTRIES;

  -- core reset seen by the link side
  if rst_old then
    for i: 1..4 do
      if stage[i].valid then
        stage[i].reset := true;
      end;
    end;
  end;

  -- result registered last clock: commit or rewind
  failed := false;
  if stage[4].valid & !stage[4].flush then
    if stage[4].bad | stage[4].fail then
      failed := true;
      window := true;
      T := C;
      pulse := true;
      pulse_tag := stage[4].tag;
    elsif stage[4].reset then
      assert P > 0 "clean flit without a credit";
      assert stage[4].tag = com_next "flit resolved out of order";
      P := P - 1;
      spent := spent - 1;
      com_next := inc(com_next);
      lose(stage[4].tag);
    else
      assert P > 0 "clean flit without a credit";
      assert stage[4].tag = com_next "flit committed out of order";
      P := P - 1;
      spent := spent - 1;
      com_next := inc(com_next);
      for i: 0..ENTRIES-1 do
        q := step(stage[4].place, i);
        mem[q % PLACES].com := true;
      end;
      if COMMIT_TO_T then
        C := T;
      else
        C := step(stage[4].place, ENTRIES);
      end;
      if !first_ok[ep] then
        first[ep] := stage[4].tag;
        first_ok[ep] := true;
      end;
    end;
  end;
  if failed then
    for i: 1..3 do
      if stage[i].valid then
        stage[i].flush := true;
      end;
    end;
  end;

  -- macro captures the writer registers
  if stage[2].valid & stage[2].alloc then
    for i: 0..ENTRIES-1 do
      q := step(stage[2].place, i);
      mem[q % PLACES].tag := stage[2].tag;
      mem[q % PLACES].idx := i;
      mem[q % PLACES].ep := ep;
      mem[q % PLACES].lap := lap(q);
      mem[q % PLACES].com := false;
    end;
  end;

  -- shift, writers take places
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  if stage[2].valid & !stage[2].flush & !stage[2].reset & !rst_old then
    if used() + ENTRIES > PLACES then
      stage[2].fail := true;
    else
      stage[2].place := T;
      stage[2].alloc := true;
      T := step(T, ENTRIES);
    end;
  end;
  for i: 2..4 do
    if !stage[i].valid then
      clear_stage(i);
    end;
  end;

  -- framer output
  clear_stage(1);
  if send != 0 then
    f.valid := true;
    f.tag := p_send;
    f.bad := send = 2;
    f.fresh := p_send = p_next;
    f.alloc := false;
    f.fail := false;
    f.reset := false;
    f.flush := false;
    undefine f.place;
    if window & p_mark then
      window := false;
    end;
    if window | failed then
      f.flush := true;
    end;
    if f.fresh then
      p_crd := p_crd - 1;
      p_next := inc(p_next);
      spent := spent + 1;
    end;
    p_send := inc(p_send);
    p_mark := false;
    if up then
      stage[1] := f;
    else
      error "flit to a subport that is down";
    end;
  end;

  -- credit return
  crd_q := credit;
  if credit then
    P := P + 1;
  end;

  -- core reset empties the buffer
  if rst_old then
    T := 0;
    C := 0;
  end;

  -- link layer
  if act then
    p_send := p_ptag;
    p_mark := true;
    p_pulse := false;
    undefine p_ptag;
  end;
  if link = 1 then
    drops := drops - 1;
    p_up := false;
    p_send := p_next;
    p_mark := false;
    p_pulse := false;
    undefine p_ptag;
  elsif link = 2 then
    p_up := true;
    p_crd := 0;
  end;
  if pulse & p_up then
    assert !p_pulse "second CRC error before the replay";
    p_pulse := true;
    p_ptag := pulse_tag;
  end;

  -- up state
  if upq & !lnk_old & up then
    link_down();
  end;
  upq := lnk_old;
  if !upq then
    armed := true;
  end;
  if upq & armed & !busy() & !up then
    up := true;
    com_next := p_next;
    if rx_ep = ep then
      expect := p_next;
      skipping := false;
      undefine skip_to;
    end;
  end;

  ------------------------------------------------------------------------------
  -- Core side
  ------------------------------------------------------------------------------

  if phase = 0 then
    if reset & !rst_old then
      crsts := crsts - 1;
      core_rst := true;
      if wanted() != com_next then
        skipping := true;
        skip_to := com_next;
      end;
      clear_reads();
      undefine mem;
      drain := false;
      turn := 0;
      rx_idx := 0;
      undefine rx_tag;
      rx_ep := ep;
    elsif reset then
      core_rst := false;
    elsif !rst_old then

      -- receiver
      if take & out[turn].valid then
        receive(out[turn]);
        undefine out[turn];
        out[turn].valid := false;
        turn := (turn + 1) % BANKS;
      end;

      -- macro data into the channel registers
      for b: bank_t do
        if rd[b].valid & !out[b].valid then
          out[b] := rd[b];
          undefine rd[b];
          rd[b].valid := false;
        end;
      end;

      -- macro reads
      for b: bank_t do
        if !rd[b].valid
           & dist(RP[b], c_old) >= 1 & dist(RP[b], c_old) <= PLACES
           & (!drain_old | (dist(RP[b], hi) >= 1 & dist(RP[b], hi) <= PLACES))
        then
          q := RP[b];
          assert !isundefined(mem[q % PLACES].lap) & mem[q % PLACES].lap = lap(q)
            & mem[q % PLACES].com "read of an entry not committed or overwritten";
          rd[b].valid := true;
          rd[b].tag := mem[q % PLACES].tag;
          rd[b].idx := mem[q % PLACES].idx;
          rd[b].ep := mem[q % PLACES].ep;
          RP[b] := step(q, BANKS);
          q := step(q - q % ENTRIES, ENTRIES);
          if dist(hi, q) >= 1 & dist(hi, q) <= PLACES then
            hi := q;
          end;
        end;
      end;

      -- drain finished
      if drain_old & !up_old then
        q := 0;
        for b: bank_t do
          if dist(RP[b], hi) >= 1 & dist(RP[b], hi) <= PLACES then
            q := 1;
          end;
        end;
        if q = 0 then
          drain_done();
        end;
      end;
    end;
  end;

  phase := (phase + 1) % 2;
end;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "link layer holds at most the allotment less held flits"
  (p_up & !core_rst) -> p_crd + (crd_q ? 1 : 0) + spent + (held() + ENTRIES - 1) / ENTRIES <= ALLOT;

invariant "link layer and ingress agree on credits"
  (up & p_up & upq) -> p_crd + (crd_q ? 1 : 0) + spent = P;

invariant "C never passes T"
  dist(C, T) <= PLACES;

invariant "no clean flit lost at rest"
  (up & p_up & pipe_empty() & reads_empty() & held() = 0 & !p_pulse
     & p_send = p_next & spent = 0 & rx_idx = 0)
    -> (com_next = p_next & (first_ok[ep] -> (rx_ep = ep & wanted() = com_next)));

liveness "back to rest with every credit returned"
  up & p_up & pipe_empty() & reads_empty() & held() = 0 & !window & !p_pulse
    & !core_rst & p_send = p_next & p_crd = ALLOT & !crd_q;
