#!/usr/bin/env python3
"""Cycle model of the lane heads, the bank arbiter and the drain on the reference workload."""

import argparse
from collections import deque

BANKS = 8
LANES = 2
BEAMLETS = 32
RUN = 16
LINE_STEP = 8
DIST_BOUND = 4
WINDOW = 32
FIFO_DEPTH = 8
BEAT_QUEUE = 2
DET_PERIOD = 4

# lane, crossbar and drain timing in core cycles, as in the RTL
PREFETCH = 8
GRANT_TO_BANK = 2
BANK_TO_CLEAR = 2
DIVIDE = 3
ROW_DELAY = 4
GATE_IDLE = 24
COLUMN_BUFFERS = 2
DRAIN_LATENCY = GRANT_TO_BANK + BANK_TO_CLEAR + DIVIDE + 1


def origin(beamlet, equal):
    x = 16 * (beamlet // 8)
    y = beamlet % 8
    if equal:
        y = y & ~1
    return x, y


def footprint_mask(x):
    # a small positive sub-pixel offset puts every footprint on columns x and x + 1 of both row parities
    mask = 0
    for column in (x, x + 1):
        if 0 <= column <= 63:
            for parity in (0, 1):
                mask |= 1 << (4 * parity + column % 4)
    return mask


class Lane:
    def __init__(self, credits):
        self.limit = credits
        self.beats = deque()
        self.run = None
        self.pixel = 0
        self.prefetch_done = None
        self.pipe = deque()
        self.queue = deque()
        self.last_issue = 0

    def credits(self):
        return self.limit - len(self.pipe) - len(self.queue)


class Model:
    def __init__(self, lines, wait_limit, equal, lane_pipe, credits):
        self.wait_limit = wait_limit
        self.equal = equal
        self.lane_pipe = lane_pipe
        self.cycle = 0
        self.source = deque()
        for line in range(lines):
            for beamlet in range(BEAMLETS):
                self.source.append((beamlet, line, line == lines - 1 and beamlet == BEAMLETS - 1))
        self.fifo = deque()
        self.lanes = [Lane(credits) for _ in range(LANES)]
        self.tie = 1
        self.landings = deque()

        # window and retire tracking
        self.in_flight = [deque() for _ in range(LANES)]
        self.newest_line = 0
        self.ended = False
        self.top = -1
        self.base = 0
        self.bounds = deque([-(1 << 30)] * ROW_DELAY)

        # drain issue and output
        self.column = 0
        self.active = False
        self.progress = [0] * BANKS
        self.buffers = deque()
        self.wait = 0
        self.whole = False

        # figures
        self.pixels = 0
        self.first_grant = None
        self.last_grant = 0
        self.line_done = {}
        self.held = 0
        self.held_run = 0
        self.settles = []
        self.phase = {}
        self.whole_cycles = 0
        self.free_words = 0
        self.gate_wait = 0
        self.beats_out = 0

    def retired(self, pair_base):
        if pair_base + 2 <= self.bounds[0]:
            return True
        return self.ended and not any(self.in_flight) and pair_base <= self.top

    def pending(self):
        return self.active or self.column > 0 or self.retired(self.base)

    def requests(self):
        if not self.active:
            return 0
        return sum(1 << bank for bank in range(BANKS) if self.progress[bank] < 2)

    def arbitrate(self):
        heads = [lane.queue[0] if lane.queue else None for lane in self.lanes]
        requests = self.requests()
        whole = self.whole and requests != 0
        grant = [head is not None and not whole for head in heads]
        if heads[0] and heads[1]:
            distance = (heads[0]["x"] - heads[1]["x"]) % 4
            self.phase[distance] = self.phase.get(distance, 0) + 1
            if not whole and heads[0]["mask"] & heads[1]["mask"]:
                held = {1: 1, 3: 0}.get(distance, self.tie)
                grant[held] = False
                self.held += 1
                self.held_run += 1
            elif not whole:
                if self.held_run:
                    self.settles.append(self.held_run)
                self.held_run = 0

        used = 0
        for index, lane in enumerate(self.lanes):
            if grant[index]:
                head = lane.queue.popleft()
                used |= head["mask"]
                self.pixels += 1
                if self.first_grant is None:
                    self.first_grant = self.cycle
                self.last_grant = self.cycle
                if head["first"] and index == 0:
                    self.tie ^= 1
                if head["last"]:
                    self.landings.append((self.cycle + GRANT_TO_BANK, index))
                    self.line_done[head["line"]] = self.cycle

        drain_grant = requests if whole else requests & ~used
        if whole:
            self.whole_cycles += 1
        else:
            self.free_words += bin(drain_grant).count("1")
        for bank in range(BANKS):
            if drain_grant >> bank & 1:
                self.progress[bank] += 1

    def drain_issue(self):
        # two words from every bank make the two beats of one column
        if self.active and min(self.progress) == 2:
            self.buffers.append([self.cycle + DRAIN_LATENCY, 2])
            self.active = False
            self.progress = [0] * BANKS
            self.column += 1
            if self.column == 4:
                self.column = 0
                self.base += 2
        if not self.active and len(self.buffers) < COLUMN_BUFFERS:
            if self.column > 0 or self.retired(self.base):
                self.active = True

        # one beat a cycle leaves from the oldest complete column
        if self.buffers and self.buffers[0][0] <= self.cycle:
            self.buffers[0][1] -= 1
            self.beats_out += 1
            if self.buffers[0][1] == 0:
                self.buffers.popleft()

        while self.landings and self.landings[0][0] == self.cycle:
            self.in_flight[self.landings.popleft()[1]].popleft()

    def lane_issue(self):
        for lane in self.lanes:
            while lane.pipe and lane.pipe[0][0] <= self.cycle:
                lane.queue.append(lane.pipe.popleft()[1])
            if lane.beats and lane.prefetch_done is None:
                lane.prefetch_done = self.cycle + PREFETCH
            if lane.run is None and lane.beats and self.cycle >= lane.prefetch_done:
                beamlet, line, _ = lane.beats[0]
                yhi = origin(beamlet, self.equal)[1] + line * LINE_STEP + DIST_BOUND + 1
                if yhi >= self.base + WINDOW:
                    self.gate_wait += 1
                elif lane.credits() > 0:
                    lane.run = lane.beats.popleft()
                    lane.pixel = 0
                    lane.prefetch_done = None
                    lane.last_issue = self.cycle
                    self.top = max(self.top, yhi)
            if lane.run is not None and lane.credits() > 0:
                beamlet, line, _ = lane.run
                x = origin(beamlet, self.equal)[0] + lane.pixel
                head = {"x": x, "mask": footprint_mask(x), "first": lane.pixel == 0,
                        "last": lane.pixel == RUN - 1, "line": line}
                lane.pipe.append((self.cycle + self.lane_pipe, head))
                lane.pixel += 1
                if lane.pixel == RUN:
                    lane.run = None

    def unpack(self):
        if self.fifo:
            beamlet, line, last = self.fifo[0]
            lane = self.lanes[beamlet % LANES]
            if len(lane.beats) < BEAT_QUEUE:
                lane.beats.append(self.fifo.popleft())
                self.in_flight[beamlet % LANES].append(line)
                self.newest_line = line
                self.ended = self.ended or last
        if self.cycle % DET_PERIOD == 0 and self.source and len(self.fifo) < FIFO_DEPTH:
            self.fifo.append(self.source.popleft())

    def registers(self):
        oldest = min([self.newest_line] + [queue[0] for queue in self.in_flight if queue])
        self.bounds.append(oldest * LINE_STEP - DIST_BOUND)
        self.bounds.popleft()
        pending = self.pending()
        self.wait = self.wait + 1 if pending else 0
        gate_wait = any(lane.beats and self.cycle - lane.last_issue > GATE_IDLE for lane in self.lanes)
        self.whole = pending and (self.wait > self.wait_limit or gate_wait)

    def done(self):
        return self.ended and not any(self.in_flight) and not self.pending() and not self.buffers

    def run(self):
        while not self.done():
            self.arbitrate()
            self.drain_issue()
            self.lane_issue()
            self.unpack()
            self.registers()
            self.cycle += 1
            if self.cycle > 2000 * len(self.source) + 1000000:
                raise RuntimeError("no progress")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lines", type=int, default=48)
    parser.add_argument("--wait", type=int, default=32, help="cycles a retired pair waits before whole cycles")
    parser.add_argument("--equal-origins", action="store_true", help="give both beamlets of a lane pair one origin")
    parser.add_argument("--lane-pipe", type=int, default=7, help="cycles from a pixel's issue to its queue head")
    parser.add_argument("--credits", type=int, default=8, help="footprints a lane may have issued and not popped")
    args = parser.parse_args()

    model = Model(args.lines, args.wait, args.equal_origins, args.lane_pipe, args.credits)
    model.run()
    span = model.last_grant - model.first_grant + 1
    first, last = 8, args.lines - 1
    steady = (last - first) * BEAMLETS * RUN / (model.line_done[last] - model.line_done[first])
    total = sum(model.phase.values())
    print(f"lines {args.lines}, wait limit {args.wait}, equal origins {args.equal_origins}, "
          f"lane pipe {args.lane_pipe}, credits {args.credits}")
    print(f"pixels {model.pixels} in {span} cycles: {model.pixels / span:.3f} pixels per cycle")
    print(f"steady state over lines {first + 1} to {last}: {steady:.3f} pixels per cycle")
    print(f"cycles to the last beat: {model.cycle}, beats {model.beats_out}")
    print(f"held cycles {model.held}, whole cycles {model.whole_cycles}, "
          f"drain words in free slots {model.free_words}, lane cycles waiting at the gate {model.gate_wait}")
    print("phase d = (X0 - X1) mod 4 while both heads wait: "
          + ", ".join(f"d={d} {100.0 * n / total:.1f}%" for d, n in sorted(model.phase.items())))
    print(f"collision episodes {len(model.settles) + (model.held_run > 0)}, "
          f"longest {max(model.settles + [model.held_run])} held cycles before the pair settled")


if __name__ == "__main__":
    main()
