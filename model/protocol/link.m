-- ============================================================================
-- link.m  Credit, wake and bypass protocol of one link
-- ============================================================================

const
  NUM_VCS  : 2;
  DEPTH    : 2;
  SEQ_SIZE : 4;
  LINK_MAX : NUM_VCS * DEPTH;

type
  vc_t    : 0..NUM_VCS-1;
  slot_t  : 0..DEPTH-1;
  count_t : 0..DEPTH;
  seq_t   : 0..SEQ_SIZE-1;
  link_t  : 0..LINK_MAX;

  flit_t : record
    vc  : vc_t;
    seq : seq_t;
  end;

  buffer_t : record
    slot  : array [slot_t] of seq_t;
    count : count_t;
  end;

var
  -- Upstream router, output toward the link
  holding      : array [vc_t] of boolean;
  credits      : array [vc_t] of count_t;
  next_seq     : array [vc_t] of seq_t;

  -- Link, in order, and credit return wires
  link         : array [0..LINK_MAX-1] of flit_t;
  link_count   : link_t;
  credit_wire  : array [vc_t] of count_t;

  -- Downstream router, input port
  buffer       : array [vc_t] of buffer_t;
  bypass_valid : boolean;
  bypass       : flit_t;
  wake_seen    : boolean;
  asleep       : array [vc_t] of boolean;
  may_sleep    : array [vc_t] of boolean;

  -- Scoreboard at the sink
  expect_seq   : array [vc_t] of seq_t;

-- ============================================================================
-- Derived signals
-- ============================================================================

function on_link(v : vc_t) : link_t;
var
  n : link_t;
begin
  n := 0;
  for i : 0..LINK_MAX-1 do
    if i < link_count then
      if link[i].vc = v then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_bypass(v : vc_t) : 0..1;
begin
  if bypass_valid then
    if bypass.vc = v then
      return 1;
    end;
  end;
  return 0;
end;

-- The upstream holds wake[v] from the flit's arrival until it has left the
-- output register, which is the cycle in which the downstream writes it.
function wake_line(v : vc_t) : boolean;
begin
  return holding[v] | on_link(v) > 0;
end;

function port_demand() : boolean;
begin
  return bypass_valid | exists v : vc_t do wake_line(v) end;
end;

function outstanding(v : vc_t) : 0..LINK_MAX + DEPTH + 1;
begin
  return on_link(v) + buffer[v].count + in_bypass(v);
end;

-- Sequence numbers restart while a VC is empty, to keep equal states equal
procedure restart_seq(v : vc_t);
begin
  if !holding[v] & outstanding(v) = 0 then
    next_seq[v]   := 0;
    expect_seq[v] := 0;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- The downstream hands out DEPTH credits per VC after reset.
startstate "reset"
begin
  for v : vc_t do
    holding[v]      := false;
    credits[v]      := 0;
    next_seq[v]     := 0;
    credit_wire[v]  := DEPTH;
    buffer[v].count := 0;
    undefine buffer[v].slot;
    asleep[v]       := false;
    may_sleep[v]    := true;
    expect_seq[v]   := 0;
  end;
  undefine link;
  link_count   := 0;
  bypass_valid := false;
  undefine bypass;
  wake_seen    := false;
end;

-- ============================================================================
-- Upstream router
-- ============================================================================

ruleset v : vc_t do

  -- The wake line is registered by the downstream at the next edge, and the
  -- flit cannot reach the link before it, so wake_seen is set here.
  rule "upstream takes a flit for the link"
    !holding[v]
  ==>
  begin
    holding[v] := true;
    wake_seen  := true;
  end;

  rule "upstream sends a flit"
    holding[v] & credits[v] > 0
  ==>
  begin
    credits[v]            := credits[v] - 1;
    holding[v]            := false;
    link[link_count].vc   := v;
    link[link_count].seq  := next_seq[v];
    link_count            := link_count + 1;
    next_seq[v]           := (next_seq[v] + 1) % SEQ_SIZE;
  end;

  rule "upstream counts a credit"
    credit_wire[v] > 0
  ==>
  begin
    if credits[v] = DEPTH then
      error "credit returned beyond the buffer depth";
    end;
    credit_wire[v] := credit_wire[v] - 1;
    credits[v]     := credits[v] + 1;
  end;

end;

-- ============================================================================
-- Downstream input port
-- ============================================================================

rule "flit arrives"
  link_count > 0
==>
var
  f : flit_t;
begin
  f := link[0];
  for i : 0..LINK_MAX-2 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;

  if !asleep[f.vc] then
    if buffer[f.vc].count = DEPTH then
      error "flit arrives at a full buffer";
    end;
    buffer[f.vc].slot[buffer[f.vc].count] := f.seq;
    buffer[f.vc].count                    := buffer[f.vc].count + 1;
  elsif !wake_seen then
    error "flit meets a sleeping buffer without a wake";
  elsif bypass_valid then
    error "flit meets a sleeping buffer while the bypass register is full";
  else
    bypass       := f;
    bypass_valid := true;

    -- The wake seen in the cycle before clears asleep at the capture edge
    for w : vc_t do
      asleep[w] := false;
    end;
  end;
end;

ruleset v : vc_t do

  -- The sink drains the VC front at any time, the bypass register first
  rule "flit leaves the input"
    in_bypass(v) = 1 | buffer[v].count > 0
  ==>
  var
    s           : seq_t;
    from_bypass : boolean;
  begin
    from_bypass := in_bypass(v) = 1;
    if from_bypass then
      s            := bypass.seq;
      bypass_valid := false;
      undefine bypass;
    else
      s := buffer[v].slot[0];
      for i : 0..DEPTH-2 do
        if i + 1 < buffer[v].count then
          buffer[v].slot[i] := buffer[v].slot[i + 1];
        end;
      end;
      buffer[v].count := buffer[v].count - 1;
      undefine buffer[v].slot[buffer[v].count];
    end;

    if s != expect_seq[v] then
      error "flit lost, duplicated or out of order";
    end;
    expect_seq[v]  := (expect_seq[v] + 1) % SEQ_SIZE;
    credit_wire[v] := credit_wire[v] + 1;
    restart_seq(v);
  end;

  rule "buffer domain wakes"
    asleep[v] & (wake_seen | !may_sleep[v])
  ==>
  begin
    asleep[v] := false;
  end;

  -- The idle count is left free: a domain may sleep after any number of idle cycles
  rule "buffer domain sleeps"
    !asleep[v] & may_sleep[v] & !wake_seen & !port_demand() & buffer[v].count = 0
  ==>
  begin
    asleep[v] := true;
  end;

  rule "gating configuration changes"
    true
  ==>
  begin
    may_sleep[v] := !may_sleep[v];
  end;

end;

rule "wake_seen clears"
  wake_seen & !port_demand()
==>
begin
  wake_seen := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits, flits on the link and occupied places add up to the depth"
  forall v : vc_t do
    credits[v] + credit_wire[v] + outstanding(v) = DEPTH
  end;

invariant "a buffer holding a flit is awake"
  forall v : vc_t do
    buffer[v].count > 0 -> !asleep[v]
  end;

liveness "every flit is delivered once the sink drains"
  link_count = 0 & !bypass_valid & forall v : vc_t do !holding[v] & buffer[v].count = 0 end;

cover "a flit is caught by the bypass register"
  bypass_valid;

cover "a flit queues behind the bypass register in its own VC"
  bypass_valid & buffer[bypass.vc].count > 0;

cover "a VC holds every one of its credits as flits"
  exists v : vc_t do outstanding(v) = DEPTH end;
