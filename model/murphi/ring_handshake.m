const
  access_count: 3;
  reset_limit: 2;
  channel_depth: 3;

type
  access_t: 0..access_count - 1;
  access_count_t: 0..access_count;
  reset_count_t: 0..reset_limit;
  ring_state_t: enum {ring_idle, ring_load, ring_request, ring_return, ring_reset};
  core_state_t: enum {core_idle, core_busy, core_acknowledge, core_reset};

  -- an edge of a wire on its way through the receiver's synchronizer
  edge_t: record
    rising: boolean;
    access: access_t;
  end;

  channel_t: record
    count: 0..channel_depth;
    edges: array [0..channel_depth - 1] of edge_t;
  end;

  ring_t: record
    state: ring_state_t;
    access: access_count_t;
    request: boolean;
    acknowledge_seen: boolean;
    waiting: boolean;
    fetch_pending: boolean;
    held: access_t;
    held_stable: boolean;
    resets: reset_count_t;
  end;

  core_t: record
    state: core_state_t;
    acknowledge: boolean;
    request_seen: boolean;
    copy: access_t;
    read_data: access_t;
    resets: reset_count_t;
  end;

var
  ring: ring_t;
  core: core_t;
  to_core: channel_t;
  to_ring: channel_t;

  -- core reset count at each access's last performance, and ring completions
  performed: array [access_t] of reset_count_t;
  completed: array [access_t] of boolean;
  copy_unperformed: boolean;

function is_read(access: access_t): boolean;
begin
  return access % 2 = 1;
end;

-- a side in reset samples nothing, and its synchronizer restarts from the wire at release
procedure send_to_core(rising: boolean; access: access_t);
begin
  if core.state != core_reset then
    assert to_core.count < channel_depth "channel depth";
    to_core.edges[to_core.count].rising := rising;
    to_core.edges[to_core.count].access := access;
    to_core.count := to_core.count + 1;
  end;
end;

procedure send_to_ring(rising: boolean);
begin
  if ring.state != ring_reset then
    assert to_ring.count < channel_depth "channel depth";
    to_ring.edges[to_ring.count].rising := rising;
    to_ring.count := to_ring.count + 1;
  end;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..channel_depth - 2 do
    undefine channel.edges[i];
    if i + 1 < channel.count then
      channel.edges[i] := channel.edges[i + 1];
    end;
  end;
  undefine channel.edges[channel_depth - 1];
  channel.count := channel.count - 1;
end;

procedure flush(var channel: channel_t);
begin
  channel.count := 0;
  undefine channel.edges;
end;

procedure close_access();
begin
  ring.access := ring.access + 1;
end;

function finished(): boolean;
begin
  return ring.access = access_count
         & ring.state = ring_idle & !ring.waiting & !ring.fetch_pending
         & core.state = core_idle & to_core.count = 0 & to_ring.count = 0;
end;

procedure reset_state();
begin
  ring.state := ring_idle;
  ring.access := 0;
  ring.request := false;
  ring.acknowledge_seen := false;
  ring.waiting := false;
  ring.fetch_pending := false;
  ring.resets := 0;
  core.state := core_idle;
  core.acknowledge := false;
  core.request_seen := false;
  undefine core.copy;
  core.resets := 0;
  flush(to_core);
  flush(to_ring);
  undefine performed;
  for a: access_t do
    completed[a] := false;
  end;
  copy_unperformed := false;
end;

startstate "power up"
begin
  -- held, copied and read data have no reset
  undefine ring.held;
  ring.held_stable := false;
  undefine core.read_data;
  reset_state();
end;

-- ring side

rule "frame accepted"
  ring.state = ring_idle & ring.access < access_count & !ring.fetch_pending
==>
begin
  ring.state := ring_load;
  ring.held_stable := false;
end;

rule "frame loaded, request raised"
  ring.state = ring_load & !ring.waiting
==>
begin
  ring.held := ring.access;
  ring.held_stable := true;
  ring.request := true;
  send_to_core(true, ring.access);
  ring.state := ring_request;
end;

rule "ring sees acknowledge edge"
  ring.state != ring_reset & to_ring.count > 0
==>
var
  rising: boolean;
begin
  rising := to_ring.edges[0].rising;
  pop(to_ring);
  if ring.waiting & (ring.state = ring_idle | ring.state = ring_load) then
    cover "late acknowledge after a ring reset" rising;
    ring.acknowledge_seen := rising;
  elsif ring.state = ring_request & rising then
    assert !isundefined(performed[ring.access]) "access completes without being performed";
    assert !completed[ring.access] "access completes twice";
    completed[ring.access] := true;
    ring.acknowledge_seen := true;
    ring.request := false;
    send_to_core(false, ring.access);
    ring.fetch_pending := is_read(ring.access);
    ring.state := ring_return;
  elsif ring.state = ring_return & !rising then
    ring.acknowledge_seen := false;
    ring.state := ring_idle;
    if !ring.fetch_pending then
      close_access();
    end;
  else
    error "acknowledge edge that the ring state does not expect";
  end;
end;

rule "ring misses a short acknowledge pulse"
  ring.state != ring_reset & to_ring.count >= 2
  & to_ring.edges[0].rising & !to_ring.edges[1].rising
==>
begin
  cover "ring misses a short acknowledge pulse" ring.state = ring_request;
  pop(to_ring);
  pop(to_ring);
end;

rule "ring wait for acknowledge low ends"
  ring.state != ring_reset & ring.waiting & !ring.acknowledge_seen & to_ring.count = 0
==>
begin
  ring.waiting := false;
end;

rule "fetch"
  ring.state = ring_idle & ring.fetch_pending
==>
begin
  assert !isundefined(core.read_data) "fetch of read data never written";
  assert core.read_data = ring.access "fetch returns another access's data";
  ring.fetch_pending := false;
  close_access();
end;

rule "ring reset asserted"
  ring.state != ring_reset & ring.resets < reset_limit
==>
begin
  if ring.request then
    send_to_core(false, ring.access);
  end;
  if ring.state = ring_load | ring.state = ring_request | ring.state = ring_return | ring.fetch_pending then
    close_access();
  end;
  ring.request := false;
  ring.fetch_pending := false;
  ring.waiting := false;
  ring.acknowledge_seen := false;
  ring.resets := ring.resets + 1;
  ring.state := ring_reset;
  flush(to_ring);
end;

-- the minimum reset length covers the core's synchronizer and the core's longest access, so
-- the core has seen the request fall and has acknowledged any access it copied.
rule "ring reset released"
  ring.state = ring_reset & to_core.count = 0 & core.state != core_busy
==>
begin
  ring.waiting := true;
  ring.state := ring_idle;
  if core.acknowledge then
    send_to_ring(true);
  end;
end;

-- core side

rule "core sees request edge"
  core.state != core_reset & to_core.count > 0
==>
var
  edge: edge_t;
begin
  edge := to_core.edges[0];
  pop(to_core);
  if core.state = core_idle & edge.rising then
    assert ring.held_stable & ring.held = edge.access "torn access";
    assert !copy_unperformed "copied access never performed";
    cover "core copies while the ring side is in reset" ring.state = ring_reset;
    core.copy := ring.held;
    copy_unperformed := true;
    core.request_seen := true;
    core.state := core_busy;
  elsif (core.state = core_busy | core.state = core_acknowledge) & !edge.rising then
    cover "request falls while the core is busy" core.state = core_busy;
    core.request_seen := false;
  else
    error "request edge that the core state does not expect";
  end;
end;

rule "core performs access"
  core.state = core_busy
==>
begin
  if !isundefined(performed[core.copy]) then
    assert performed[core.copy] != core.resets "access performed twice in one core reset period";
    cover "access performed again after a core reset" true;
  end;
  performed[core.copy] := core.resets;
  copy_unperformed := false;
  if is_read(core.copy) then
    core.read_data := core.copy;
  end;
  core.acknowledge := true;
  send_to_ring(true);
  core.state := core_acknowledge;
end;

rule "core drops acknowledge"
  core.state = core_acknowledge & !core.request_seen
==>
begin
  core.acknowledge := false;
  send_to_ring(false);
  core.state := core_idle;
  undefine core.copy;
end;

rule "core reset asserted"
  core.state != core_reset & core.resets < reset_limit
==>
begin
  if core.acknowledge then
    send_to_ring(false);
  end;
  core.acknowledge := false;
  core.request_seen := false;
  undefine core.copy;
  copy_unperformed := false;
  core.resets := core.resets + 1;
  core.state := core_reset;
  flush(to_core);
end;

-- the minimum reset length covers the ring's synchronizer, so the ring has seen the
-- acknowledge fall.
rule "core reset released"
  core.state = core_reset & to_ring.count = 0
==>
begin
  core.state := core_idle;
  if ring.request then
    send_to_core(true, ring.access);
  end;
end;

rule "next frame"
  finished()
==>
begin
  reset_state();
end;

invariant "copied access is held"
  core.state = core_busy -> !isundefined(core.copy);

invariant "request high only while requesting"
  ring.request -> ring.state = ring_request;

liveness "every access closes"
  finished();
