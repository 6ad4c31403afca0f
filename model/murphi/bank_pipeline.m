const
  lane_count: 2;
  bank_count: 4;
  word_count: 2;
  half_count: 2;
  window_rows: 4;
  run_pixels: 2;
  scan_lines: 4;
  scan_count: 2;
  queue_depth: 2;
  beat_depth: 2;
  run_count: scan_count * scan_lines;
  footprint_count: run_count * run_pixels;
  beat_count: run_count * lane_count;
  row_limit: scan_lines + 2;
  pair_limit: row_limit / 2;
  count_limit: 7;
  update_limit: footprint_count * 4 * lane_count;

  -- max(top, R - 1) at the end of a scan, top being the last line's yhi
  last_row: scan_lines;

type
  lane_t: 0..lane_count - 1;
  bank_t: 0..bank_count - 1;
  word_t: 0..word_count - 1;
  half_t: 0..half_count - 1;
  scan_t: 0..scan_count - 1;
  row_t: 0..row_limit;
  pair_t: 0..pair_limit;
  count_t: 0..count_limit;
  offset_t: 0..1;
  queue_index_t: 0..queue_depth - 1;
  mask_t: enum {full, west, empty};
  mode_t: enum {stopped, free_slots, whole_cycle};
  kind_t: enum {accumulate, read_clear};

  operation_t: record
    kind: kind_t;
    word: word_t;
    half: half_t;
    scan: scan_t;
    row: row_t;
  end;

  write_t: record
    kind: kind_t;
    word: word_t;
    half: half_t;
    value: count_t;
  end;

  bank_state_t: record
    b1: operation_t;
    b2: operation_t;
    -- last write, which a read in the next cycle does not yet see in the macro
    forward: write_t;
    macro: array [word_t] of array [half_t] of count_t;
    expected: array [word_t] of array [half_t] of count_t;
  end;

  lane_state_t: record
    popped: 0..run_count;
    issued: 0..footprint_count;
    granted: 0..footprint_count;
    landed: 0..footprint_count;
    queue: array [queue_index_t] of mask_t;
    landing: array [1..2] of boolean;
  end;

  window_t: record
    open: boolean;
    scan: scan_t;
    base: row_t;
    retired: pair_t;
    drain_granted: array [bank_t] of boolean;
    drain_cleared: array [bank_t] of boolean;
  end;

var
  banks: array [bank_t] of bank_state_t;
  lanes: array [lane_t] of lane_state_t;
  window: window_t;
  popped_beats: 0..beat_count;
  scans_closed: 0..scan_count;
  issued_updates: 0..update_limit;
  drained_updates: 0..update_limit;

-- workload: lane l sends one run per line at x0 = l, line v reaches rows v and v + 1

function run_scan(run: 0..run_count): scan_t;
begin
  return run / scan_lines;
end;

function run_line(run: 0..run_count): 0..scan_lines - 1;
begin
  return run % scan_lines;
end;

function pixel_bank(lane: lane_t; footprint: 0..footprint_count; dx: offset_t; dy: offset_t): bank_t;
begin
  return ((run_line(footprint / run_pixels) + dy) % 2) * 2 + (lane + footprint % run_pixels + dx) % 2;
end;

function pixel_word(footprint: 0..footprint_count; dy: offset_t): word_t;
begin
  return ((run_line(footprint / run_pixels) + dy) / 2) % word_count;
end;

function pixel_half(lane: lane_t; footprint: 0..footprint_count; dx: offset_t): half_t;
begin
  return ((lane + footprint % run_pixels + dx) / 2) % half_count;
end;

-- the first footprint of a run drops its east column, except in lane 0 on odd lines, and
-- lane 1 drops the whole second footprint on odd lines; the rule may widen lane 1's first
-- footprint to all four pixels
function footprint_mask(lane: lane_t; footprint: 0..footprint_count): mask_t;
var
  odd: boolean;
begin
  odd := run_line(footprint / run_pixels) % 2 = 1;
  if footprint % run_pixels = 0 then
    return lane = 0 & odd ? full : west;
  elsif lane = 1 & odd then
    return empty;
  else
    return full;
  end;
end;

function present(mask: mask_t; dx: offset_t; dy: offset_t): boolean;
begin
  if mask = full then
    return true;
  elsif mask = west then
    return dx = 0;
  else
    return false;
  end;
end;

-- window state

function scan_ended(): boolean;
begin
  return popped_beats >= (window.scan + 1) * scan_lines * lane_count;
end;

function run_in_flight(lane: lane_t): boolean;
var
  run: 0..run_count;
begin
  run := lanes[lane].landed / run_pixels;
  return run < lanes[lane].popped & run_scan(run) = window.scan;
end;

function scan_in_flight(): boolean;
begin
  return exists l: lane_t do run_in_flight(l) end;
end;

-- R = origin_y_min + v_min x line_step - D, with origin_y_min = 0, line_step = 1 and D = 0
function retire_bound(): row_t;
var
  bound: row_t;
begin
  if scan_ended() then
    bound := scan_lines - 1;
  else
    bound := run_line((popped_beats - 1) / lane_count);
  end;
  for l: lane_t do
    if run_in_flight(l) & run_line(lanes[l].landed / run_pixels) < bound then
      bound := run_line(lanes[l].landed / run_pixels);
    end;
  end;
  return bound;
end;

function gate_open(run: 0..run_count): boolean;
begin
  return window.open
         & window.scan = run_scan(run)
         & run_line(run) + 1 < window.base + window_rows;
end;

function drain_pending(): boolean;
begin
  return window.open
         & window.base / 2 < window.retired
         & exists b: bank_t do !window.drain_granted[b] end;
end;

-- lane state

function can_issue(lane: lane_t): boolean;
begin
  alias state: lanes[lane] do
    return state.issued < state.popped * run_pixels
           & state.issued - state.granted < queue_depth
           & (state.issued % run_pixels != 0 | gate_open(state.issued / run_pixels));
  end;
end;

function can_pop(): boolean;
var
  lane: lane_t;
begin
  if popped_beats = beat_count then
    return false;
  end;
  lane := popped_beats % lane_count;
  return lanes[lane].popped - lanes[lane].issued / run_pixels < beat_depth;
end;

function has_head(lane: lane_t): boolean;
begin
  return lanes[lane].issued > lanes[lane].granted;
end;

function head_uses(lane: lane_t; bank: bank_t): boolean;
begin
  return exists dx: offset_t do exists dy: offset_t do
           present(lanes[lane].queue[0], dx, dy)
           & pixel_bank(lane, lanes[lane].granted, dx, dy) = bank
         end end;
end;

function lanes_collide(): boolean;
begin
  return has_head(0) & has_head(1)
         & exists b: bank_t do head_uses(0, b) & head_uses(1, b) end;
end;

function finished(): boolean;
begin
  return scans_closed = scan_count;
end;

-- value a read sees once the pending write has landed
function settled(bank: bank_t; word: word_t; half: half_t): count_t;
begin
  alias last: banks[bank].forward do
    if isundefined(last.kind) then
      return banks[bank].macro[word][half];
    elsif last.word != word then
      return banks[bank].macro[word][half];
    elsif last.kind = read_clear then
      return 0;
    elsif last.half = half then
      return last.value;
    else
      return banks[bank].macro[word][half];
    end;
  end;
end;

procedure reset_state();
begin
  for b: bank_t do
    undefine banks[b].b1;
    undefine banks[b].b2;
    undefine banks[b].forward;
    for w: word_t do
      for h: half_t do
        banks[b].macro[w][h] := 0;
        banks[b].expected[w][h] := 0;
      end;
    end;
  end;
  for l: lane_t do
    lanes[l].popped := 0;
    lanes[l].issued := 0;
    lanes[l].granted := 0;
    lanes[l].landed := 0;
    undefine lanes[l].queue;
    lanes[l].landing[1] := false;
    lanes[l].landing[2] := false;
  end;
  window.open := false;
  undefine window.scan;
  undefine window.base;
  undefine window.retired;
  undefine window.drain_granted;
  undefine window.drain_cleared;
  popped_beats := 0;
  scans_closed := 0;
  issued_updates := 0;
  drained_updates := 0;
end;

startstate "reset"
begin
  reset_state();
end;

ruleset hold: lane_t; mode: mode_t; pop: boolean; wide: boolean do
rule "cycle"
  !finished()
  & (mode = whole_cycle -> drain_pending())
  & (!lanes_collide() -> hold = 0)
  & (!can_pop() -> !pop)
  & (!(can_issue(1) & lanes[1].issued % run_pixels = 0) -> !wide)
==>
var
  issue: array [lane_t] of boolean;
  grant: array [lane_t] of boolean;
  written: write_t;
  value: count_t;
  mask: mask_t;
  bank: bank_t;
  word: word_t;
  half: half_t;
  row: row_t;
  slot: 0..queue_depth;
  lane: lane_t;
begin
  -- decisions on the state at the start of the cycle
  for l: lane_t do
    issue[l] := can_issue(l);
    grant[l] := has_head(l) & mode != whole_cycle;
  end;
  if mode != whole_cycle & lanes_collide() then
    cover "lanes collide" true;
    grant[hold] := false;
  end;
  cover "drain takes a whole cycle" mode = whole_cycle & (has_head(0) | has_head(1));
  cover "issue gate closed for rows"
    exists l: lane_t do
      lanes[l].issued < lanes[l].popped * run_pixels & lanes[l].issued % run_pixels = 0
      & window.open & window.scan = run_scan(lanes[l].issued / run_pixels)
      & !gate_open(lanes[l].issued / run_pixels)
    end;
  cover "next scan waits for the window"
    exists l: lane_t do
      lanes[l].issued < lanes[l].popped * run_pixels & lanes[l].issued % run_pixels = 0
      & (!window.open | window.scan != run_scan(lanes[l].issued / run_pixels))
    end;

  -- B2: read before last cycle's write lands, merge, write
  for b: bank_t do
    alias state: banks[b]; op: banks[b].b2 do
      undefine written;
      if !isundefined(op.kind) then
        if op.kind = accumulate then
          assert window.open & op.scan = window.scan "update of a closed window";
          assert op.row / 2 >= window.retired "update lands on a retired row";
          value := state.macro[op.word][op.half];
          if !isundefined(state.forward.kind) then
            if state.forward.kind = accumulate & state.forward.word = op.word & state.forward.half = op.half then
              cover "update takes the forward register" true;
              value := state.forward.value;
            end;
          end;
          assert value < count_limit "accumulator range";
          written.kind := accumulate;
          written.word := op.word;
          written.half := op.half;
          written.value := value + 1;
        else
          for h: half_t do
            assert state.macro[op.word][h] = state.expected[op.word][h] "drain read misses an update";
            drained_updates := drained_updates + state.macro[op.word][h];
            state.expected[op.word][h] := 0;
          end;
          window.drain_cleared[b] := true;
          written.kind := read_clear;
          written.word := op.word;
        end;
      end;

      if !isundefined(state.forward.kind) then
        if state.forward.kind = accumulate then
          state.macro[state.forward.word][state.forward.half] := state.forward.value;
        else
          for h: half_t do
            state.macro[state.forward.word][h] := 0;
          end;
        end;
      end;
      state.forward := written;

      state.b2 := state.b1;
      undefine state.b1;
    end;
  end;

  -- a footprint has reached its banks once its B2 write is made
  for l: lane_t do
    if lanes[l].landing[2] then
      lanes[l].landed := lanes[l].landed + 1;
    end;
    lanes[l].landing[2] := lanes[l].landing[1];
    lanes[l].landing[1] := false;
  end;

  -- crossbar grants into B1
  for l: lane_t do
    if grant[l] then
      alias state: lanes[l] do
        cover "empty footprint granted" state.queue[0] = empty;
        for dy: offset_t do
          for dx: offset_t do
            if present(state.queue[0], dx, dy) then
              bank := pixel_bank(l, state.granted, dx, dy);
              assert isundefined(banks[bank].b1.kind) "two operations at one bank";
              banks[bank].b1.kind := accumulate;
              banks[bank].b1.word := pixel_word(state.granted, dy);
              banks[bank].b1.half := pixel_half(l, state.granted, dx);
              banks[bank].b1.scan := run_scan(state.granted / run_pixels);
              banks[bank].b1.row := run_line(state.granted / run_pixels) + dy;
            end;
          end;
        end;
        for q: queue_index_t do
          undefine state.queue[q];
          if q < queue_depth - 1 then
            if !isundefined(state.queue[q + 1]) then
              state.queue[q] := state.queue[q + 1];
            end;
          end;
        end;
        state.granted := state.granted + 1;
        state.landing[1] := true;
      end;
    end;
  end;

  -- drain takes the slots that no lane uses
  if drain_pending() & mode != stopped then
    for b: bank_t do
      if !window.drain_granted[b] & isundefined(banks[b].b1.kind) then
        banks[b].b1.kind := read_clear;
        banks[b].b1.word := (window.base / 2) % word_count;
        window.drain_granted[b] := true;
        cover "drain beside a lane" grant[0] | grant[1];
      end;
    end;
  end;

  -- lane issue, one footprint a cycle
  for l: lane_t do
    if issue[l] then
      alias state: lanes[l] do
        mask := footprint_mask(l, state.issued);
        if l = 1 & wide then
          mask := full;
        end;
        slot := state.issued - state.granted;
        state.queue[slot] := mask;
        for dy: offset_t do
          for dx: offset_t do
            if present(mask, dx, dy) then
              row := run_line(state.issued / run_pixels) + dy;
              assert row >= window.base & row < window.base + window_rows & row / 2 >= window.retired
                     "issue outside the live window";
              bank := pixel_bank(l, state.issued, dx, dy);
              word := pixel_word(state.issued, dy);
              half := pixel_half(l, state.issued, dx);
              assert banks[bank].expected[word][half] < count_limit "accumulator range";
              banks[bank].expected[word][half] := banks[bank].expected[word][half] + 1;
              issued_updates := issued_updates + 1;
            end;
          end;
        end;
        state.issued := state.issued + 1;
      end;
    end;
  end;

  -- unpacker
  if pop then
    lane := popped_beats % lane_count;
    lanes[lane].popped := lanes[lane].popped + 1;
    popped_beats := popped_beats + 1;
  end;

  -- window base moves once the base pair is cleared
  if window.open then
    if forall b: bank_t do window.drain_cleared[b] end then
      window.base := window.base + 2;
      for b: bank_t do
        window.drain_granted[b] := false;
        window.drain_cleared[b] := false;
      end;
    end;
  end;

  -- retire decision
  if window.open then
    if retire_bound() / 2 > window.retired then
      cover "retire with updates in flight"
        exists l: lane_t do lanes[l].granted > lanes[l].landed | lanes[l].issued > lanes[l].granted end;
      window.retired := retire_bound() / 2;
    end;
    if scan_ended() & !scan_in_flight() then
      if last_row / 2 + 1 > window.retired then
        window.retired := last_row / 2 + 1;
      end;
      if window.base > last_row then
        window.open := false;
        scans_closed := scans_closed + 1;
        undefine window.scan;
        undefine window.base;
        undefine window.retired;
        undefine window.drain_granted;
        undefine window.drain_cleared;
      end;
    end;
  end;

  -- window opens when the next scan's first beat is popped
  if !window.open & scans_closed < scan_count then
    if popped_beats > scans_closed * scan_lines * lane_count then
      window.open := true;
      window.scan := scans_closed;
      window.base := 0;
      window.retired := 0;
      for b: bank_t do
        window.drain_granted[b] := false;
        window.drain_cleared[b] := false;
      end;
    end;
  end;
end;
end;

rule "next frame"
  finished()
==>
begin
  reset_state();
end;

invariant "every update drained exactly once"
  finished() -> drained_updates = issued_updates;

invariant "banks empty after the last scan"
  finished() -> forall b: bank_t do forall w: word_t do forall h: half_t do
                  settled(b, w, h) = 0 & banks[b].expected[w][h] = 0
                end end end;

invariant "lanes keep their order"
  forall l: lane_t do
    lanes[l].landed <= lanes[l].granted & lanes[l].granted <= lanes[l].issued
  end;

liveness "every scan drains"
  finished();
