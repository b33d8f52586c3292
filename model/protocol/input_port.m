-- ============================================================================
-- input_port.m  Input port, output domains and grant, cycle by cycle
-- ============================================================================

const
  NUM_VCS     : 2;
  NUM_OUTPUTS : 2;
  DEPTH       : 2;
  SEQ_SIZE    : 2;
  WAIT_LIMIT  : 2;

type
  vc_t     : 0..NUM_VCS-1;
  output_t : 0..NUM_OUTPUTS-1;
  slot_t   : 0..DEPTH-1;
  count_t  : 0..DEPTH;
  seq_t    : 0..SEQ_SIZE-1;
  wait_t   : 0..WAIT_LIMIT;

  flit_t : record
    vc    : vc_t;
    route : output_t;
    seq   : seq_t;
  end;

  buffer_t : record
    slot  : array [slot_t] of flit_t;
    head  : slot_t;
    count : count_t;
  end;

  grant_t : record
    valid  : boolean;
    bypass : boolean;
    slot   : slot_t;
    flit   : flit_t;
  end;

  output_domain_t : record
    asleep    : boolean;
    wake_seen : boolean;
    valid     : boolean;
    vc        : vc_t;
  end;

var
  -- Upstream router and link, inputs of the current cycle
  mesh_link        : boolean;
  pins_valid       : boolean;
  pins             : flit_t;
  wake_line        : boolean;
  wake_line_before : boolean;
  upstream_credits : array [vc_t] of count_t;
  upstream_seq     : array [vc_t] of seq_t;

  -- Input port
  buffer           : array [vc_t] of buffer_t;
  bypass_valid     : boolean;
  bypass           : flit_t;
  wake_seen        : boolean;
  asleep           : array [vc_t] of boolean;
  credit_return    : array [vc_t] of boolean;
  vc_pointer       : vc_t;
  grant            : grant_t;

  -- Output domains and the credit counters of output 0
  output           : array [output_t] of output_domain_t;
  credits          : array [vc_t] of count_t;

  -- Scoreboard and grant latency
  expect_seq       : array [vc_t] of seq_t;
  wait             : array [vc_t] of wait_t;

  -- Sleep choices that change the next state, kept to make the guard cheap
  sleep_options    : 0..15;

-- ============================================================================
-- Combinational signals of the current cycle
-- ============================================================================

function bit(mask : 0..15; i : 0..3) : boolean;
begin
  return (mask >> i) % 2 = 1;
end;

function front_valid(v : vc_t) : boolean;
begin
  return (bypass_valid & bypass.vc = v) | buffer[v].count > 0;
end;

function front_in_bypass(v : vc_t) : boolean;
begin
  return bypass_valid & bypass.vc = v;
end;

function front(v : vc_t) : flit_t;
begin
  if front_in_bypass(v) then
    return bypass;
  end;
  return buffer[v].slot[buffer[v].head];
end;

function front_route(v : vc_t) : output_t;
var
  f : flit_t;
begin
  f := front(v);
  return f.route;
end;

-- Only output 0 has a credit counter; the downstream of output 1 always has room
function has_credit(o : output_t; v : vc_t) : boolean;
begin
  return o != 0 | credits[v] > 0;
end;

-- Output open at the next edge: awake, or its wake already seen
function output_open(o : output_t) : boolean;
begin
  return !output[o].asleep | output[o].wake_seen;
end;

function movable(v : vc_t) : boolean;
begin
  if !front_valid(v) then
    return false;
  end;
  return output_open(front_route(v)) & has_credit(front_route(v), v);
end;

-- Port-wide terms only; a VC's own buffer keeps only its own domain awake
function port_demand() : boolean;
begin
  return pins_valid | wake_line | bypass_valid;
end;

function vc_demand(v : vc_t) : boolean;
begin
  return port_demand() | buffer[v].count > 0;
end;

function output_demand(o : output_t) : boolean;
begin
  if pins_valid then
    if pins.route = o then
      return true;
    end;
  end;
  if grant.valid then
    if grant.flit.route = o then
      return true;
    end;
  end;
  if output[o].valid then
    return true;
  end;
  return exists v : vc_t do front_valid(v) & front_route(v) = o end;
end;

-- Flits of VC v for output 0 between its grant and the downstream buffer
function in_pipeline(v : vc_t) : 0..2;
var
  n : 0..2;
begin
  n := 0;
  if grant.valid then
    if grant.flit.route = 0 & grant.flit.vc = v then
      n := n + 1;
    end;
  end;
  if output[0].valid then
    if output[0].vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function occupied(v : vc_t) : 0..DEPTH + 2;
var
  n : 0..DEPTH + 2;
begin
  n := buffer[v].count;
  if front_in_bypass(v) then
    n := n + 1;
  end;
  if pins_valid then
    if pins.vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function count_of(b : boolean) : 0..1;
begin
  if b then
    return 1;
  end;
  return 0;
end;

-- The upstream sends only with a credit, and after its wake line was high
-- for one cycle (local link) or two (mesh link)
function upstream_may_send(v : vc_t) : boolean;
begin
  return wake_line & (!mesh_link | wake_line_before)
         & upstream_credits[v] + count_of(credit_return[v]) > 0;
end;

-- A downstream slot of output 0 holds a flit of VC v
function downstream_holds(v : vc_t) : boolean;
begin
  return credits[v] + in_pipeline(v) < DEPTH;
end;

-- Domains whose sleep choice changes the next state: an awake domain that is
-- idle, or an asleep domain without a wake, which stays asleep or is woken by
-- a change of configuration
function sleep_choices() : 0..15;
var
  mask : 0..15;
begin
  mask := 0;
  for v : vc_t do
    if asleep[v] then
      if !wake_seen then
        mask := mask + (1 << v);
      end;
    elsif !vc_demand(v) & !wake_seen then
      mask := mask + (1 << v);
    end;
  end;
  for o : output_t do
    if output[o].asleep then
      if !output[o].wake_seen then
        mask := mask + (1 << (NUM_VCS + o));
      end;
    elsif !output_demand(o) & !output[o].wake_seen then
      mask := mask + (1 << (NUM_VCS + o));
    end;
  end;
  return mask;
end;

-- Sequence numbers restart while a VC is empty, to keep equal states equal
procedure restart_seq(v : vc_t);
begin
  if occupied(v) = 0 & !(grant.valid & grant.flit.vc = v) then
    upstream_seq[v] := 0;
    expect_seq[v]   := 0;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- Reset ends with every domain awake and DEPTH credits at every sender. The
-- upstream is a mesh router (wake two cycles ahead) or the local retiming (one).
ruleset mesh : boolean do
  startstate "reset"
  begin
    mesh_link        := mesh;
    pins_valid       := false;
    undefine pins;
    wake_line        := false;
    wake_line_before := false;
    for v : vc_t do
      upstream_credits[v] := DEPTH;
      upstream_seq[v]     := 0;
      undefine buffer[v].slot;
      buffer[v].head      := 0;
      buffer[v].count     := 0;
      asleep[v]           := false;
      credit_return[v]    := false;
      expect_seq[v]       := 0;
      wait[v]             := 0;
    end;
    bypass_valid := false;
    undefine bypass;
    wake_seen    := false;
    vc_pointer   := 0;
    undefine grant;
    grant.valid  := false;
    for o : output_t do
      output[o].asleep    := false;
      output[o].wake_seen := false;
      output[o].valid     := false;
      undefine output[o].vc;
    end;
    for v : vc_t do
      credits[v] := DEPTH;
    end;
    sleep_options := sleep_choices();
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- arrival   flit on the pins in the next cycle: 0 none, else 1 + VC + 2 * route
-- wake      wake line in the next cycle (the port uses only the OR of its lines)
-- credit    credit from the downstream of output 0: 0 none, else 1 + VC
-- sleep     sleep allowed (GATE_EN, EVER_ON and the idle count) per domain,
--           bits 0 and 1 the input VC domains, bits 2 and 3 the outputs
ruleset arrival : 0..NUM_VCS * NUM_OUTPUTS;
        wake : boolean;
        credit : 0..NUM_VCS;
        sleep : 0..15 do

  rule "clock edge"
    (arrival = 0 | upstream_may_send((arrival - 1) % NUM_VCS))
    & (credit = 0 | downstream_holds(credit - 1))
    & (sleep & sleep_options) = sleep
  ==>
  var
    granted       : boolean;
    winner        : vc_t;
    winner_flit   : flit_t;
    winner_bypass : boolean;
    winner_slot   : slot_t;
    bypass_full   : boolean;
    crossbar      : flit_t;
    port_wake     : boolean;
    next_asleep   : array [vc_t] of boolean;
    out_wake      : array [output_t] of boolean;
    out_asleep    : array [output_t] of boolean;
    next_wait     : array [vc_t] of wait_t;
    tail          : slot_t;
    v             : vc_t;
  begin
    -- Allocation, round robin over this input's VC fronts
    granted := false;
    for i : 0..NUM_VCS-1 do
      if !granted & movable((vc_pointer + i) % NUM_VCS) then
        granted       := true;
        winner        := (vc_pointer + i) % NUM_VCS;
        winner_flit   := front(winner);
        winner_bypass := front_in_bypass(winner);
        if !winner_bypass then
          winner_slot := buffer[winner].head;
        end;
      end;
    end;

    -- Sleep controllers
    port_wake := port_demand();
    for w : vc_t do
      if asleep[w] then
        next_asleep[w] := bit(sleep, w) & !wake_seen;
      else
        next_asleep[w] := bit(sleep, w) & !vc_demand(w) & !wake_seen;
      end;
    end;
    for o : output_t do
      out_wake[o] := output_demand(o);
      if output[o].asleep then
        out_asleep[o] := bit(sleep, NUM_VCS + o) & !output[o].wake_seen;
      else
        out_asleep[o] := bit(sleep, NUM_VCS + o) & !out_wake[o] & !output[o].wake_seen;
      end;
    end;

    -- Grant latency of fronts that hold a credit
    for w : vc_t do
      next_wait[w] := 0;
      if front_valid(w) & !(granted & winner = w) then
        if has_credit(front_route(w), w) then
          if wait[w] = WAIT_LIMIT then
            error "front with a credit waits too long for its grant";
          end;
          next_wait[w] := wait[w] + 1;
        end;
      end;
    end;

    -- Checks on this cycle's grant and crossbar traversal
    if granted then
      if out_asleep[winner_flit.route] then
        error "grant for an edge at which the output clock is off";
      end;
    end;
    for o : output_t do
      if output[o].asleep & output[o].valid then
        error "output register holds a flit while its clock is off";
      end;
    end;
    if grant.valid then
      if grant.bypass then
        crossbar := bypass;
      else
        crossbar := buffer[grant.flit.vc].slot[grant.slot];
      end;
      if crossbar.vc != grant.flit.vc | crossbar.route != grant.flit.route
         | crossbar.seq != grant.flit.seq then
        error "granted flit overwritten before the crossbar read it";
      end;
      if output[grant.flit.route].asleep then
        error "crossbar writes an output register whose clock is off";
      end;
      if grant.flit.seq != expect_seq[grant.flit.vc] then
        error "flit lost, duplicated or out of order";
      end;
      expect_seq[grant.flit.vc] := (expect_seq[grant.flit.vc] + 1) % SEQ_SIZE;
    end;

    -- Upstream counts the credits on the wire
    for w : vc_t do
      if credit_return[w] then
        upstream_credits[w] := upstream_credits[w] + 1;
      end;
    end;

    -- Output registers, credit counters and sleep bits
    for o : output_t do
      if !output[o].asleep then
        output[o].valid := grant.valid & grant.flit.route = o;
        if output[o].valid & o = 0 then
          output[o].vc := grant.flit.vc;
        else
          undefine output[o].vc;
        end;
      end;
      output[o].wake_seen := out_wake[o];
      output[o].asleep    := out_asleep[o];
    end;
    if credit > 0 then
      credits[credit - 1] := credits[credit - 1] + 1;
    end;
    if granted & winner_flit.route = 0 then
      credits[winner] := credits[winner] - 1;
    end;

    -- The place read by the crossbar is free from this edge on
    if grant.valid then
      if grant.bypass then
        undefine bypass;
      else
        undefine buffer[grant.flit.vc].slot[grant.slot];
      end;
    end;

    -- Grant register, front pointer and credit return
    bypass_full := bypass_valid;
    for w : vc_t do
      credit_return[w] := granted & winner = w;
    end;
    if granted then
      grant.valid  := true;
      grant.bypass := winner_bypass;
      grant.flit   := winner_flit;
      if winner_bypass then
        undefine grant.slot;
        bypass_valid := false;
      else
        grant.slot           := winner_slot;
        buffer[winner].head  := (buffer[winner].head + 1) % DEPTH;
        buffer[winner].count := buffer[winner].count - 1;
      end;
      vc_pointer := (winner + 1) % NUM_VCS;
    else
      undefine grant;
      grant.valid := false;
    end;

    -- Arrival: the VC buffer if awake in this cycle, else the bypass register
    if pins_valid then
      v := pins.vc;
      if !asleep[v] then
        tail := (buffer[v].head + buffer[v].count) % DEPTH;
        if buffer[v].count = DEPTH then
          error "flit arrives at a full buffer";
        end;
        if granted & !winner_bypass & winner = v & winner_slot = tail then
          error "flit written into a slot at the edge of its grant";
        end;
        buffer[v].slot[tail] := pins;
        buffer[v].count      := buffer[v].count + 1;
      elsif mesh_link then
        error "flit meets a sleeping buffer on a mesh link";
      elsif bypass_full then
        error "flit meets a sleeping buffer while the bypass register is full";
      else
        bypass       := pins;
        bypass_valid := true;
      end;
    end;

    -- Input sleep bits, wake_seen shared by the port's VCs
    for w : vc_t do
      asleep[w] := next_asleep[w];
      wait[w]   := next_wait[w];
    end;
    wake_seen := port_wake;

    -- Next cycle's link inputs
    for w : vc_t do
      restart_seq(w);
    end;
    if arrival = 0 then
      pins_valid := false;
      undefine pins;
    else
      v                   := (arrival - 1) % NUM_VCS;
      pins_valid          := true;
      pins.vc             := v;
      pins.route          := (arrival - 1) / NUM_VCS;
      pins.seq            := upstream_seq[v];
      upstream_seq[v]     := (upstream_seq[v] + 1) % SEQ_SIZE;
      upstream_credits[v] := upstream_credits[v] - 1;
    end;
    if mesh_link then
      wake_line_before := wake_line;
    end;
    wake_line     := wake;
    sleep_options := sleep_choices();
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Progress is checked in the clock-edge rule: a front that holds a credit is
-- granted within WAIT_LIMIT + 1 cycles, whatever the sleep choices.

invariant "upstream credits, credit wire and occupied places add up to the depth"
  forall w : vc_t do
    upstream_credits[w] + count_of(credit_return[w]) + occupied(w) = DEPTH
  end;

invariant "a buffer holding a flit is awake"
  forall w : vc_t do
    buffer[w].count > 0 -> !asleep[w]
  end;

cover "a flit is caught by the bypass register"
  bypass_valid;

cover "a flit queues behind the bypass register in its own VC"
  bypass_valid & buffer[bypass.vc].count > 0;

cover "a queued flit reaches the front while its output sleeps"
  exists w : vc_t do
    buffer[w].count > 0 & !front_in_bypass(w)
    & output[front_route(w)].asleep & !output[front_route(w)].wake_seen
  end;

cover "the bypass register and the other VC's front compete for the lane"
  bypass_valid & forall w : vc_t do movable(w) end;

cover "a front waits on a withheld credit"
  exists w : vc_t do
    front_valid(w) & !has_credit(front_route(w), w)
  end;

cover "a mesh-link wake reaches a sleeping buffer"
  mesh_link & wake_line & exists w : vc_t do asleep[w] end;
