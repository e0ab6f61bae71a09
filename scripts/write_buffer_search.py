#!/usr/bin/env python3
"""Search of stream stalls, frame sizes and memory latency for the longest write-buffer wait
of the cycle model in write_buffer_model.py, with the grade's lane latency."""

import argparse
import copy
import random
import sys
import time
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import write_buffer_model as model  # noqa: E402

FRAME_LIMIT = 60000                      # cycles for one frame, as in the benches
BURST_BEATS = 8


class Fetch:
    """Block rows written into the fetch buffer: one burst a block row, issued while fewer than 16
    rows are held and 8 bursts are outstanding, at most every other cycle, returned in order
    after the latency with one beat a cycle. latency None keeps the buffer full."""

    def __init__(self, rows, latency):
        self.rows = rows
        self.latency = latency
        self.issued = 0
        self.written = 0
        self.returns = []
        self.channel_free = 0
        self.last_issue = -2

    def step(self, cycle, freed):
        if self.latency is None:
            return min(self.rows, freed + 16) & 255
        while self.returns and self.returns[0] <= cycle:
            self.returns.pop(0)
            self.written += 1
        if (self.issued < self.rows and self.issued - freed < 16 and len(self.returns) < 8
                and cycle - self.last_issue >= 2):
            start = max(cycle + self.latency, self.channel_free)
            self.channel_free = start + BURST_BEATS
            self.returns.append(start + BURST_BEATS + 1)
            self.issued += 1
            self.last_issue = cycle
        return self.written & 255


class Ready:
    """TREADY held for 1 to run_max cycles at a time, high with the given percent."""

    def __init__(self, seed, percent, run_max):
        self.random = random.Random(seed)
        self.percent = percent
        self.run_max = run_max
        self.value = True
        self.left = 0

    def __call__(self, cycle):
        if self.percent >= 100:
            return True
        if self.left > 0:
            self.left -= 1
        else:
            self.value = self.random.randrange(100) < self.percent
            self.left = self.random.randrange(self.run_max)
        return self.value


def run_frame(width, height, ready, latency, ports, stall=None, horizon=None, start=None):
    """Longest wait of one frame, with the cycle, bank and stencil position of its first word,
    and the longest count of cycles that a word lost with its bank free. stall = (cycle,
    length) holds TREADY low for length cycles from that cycle. start resumes a copied engine
    and fetch; horizon stops that many cycles after the stall."""
    if start is None:
        engine = model.Engine(width, height, ports=ports)
        fetch = Fetch(width * height * 8, latency)
    else:
        engine, fetch = copy.deepcopy(start)
    beats = 512 * width * height
    longest = (-1, 0, 0, None, -1)
    free_longest = -1
    end = FRAME_LIMIT if horizon is None else stall[0] + stall[1] + horizon
    while engine.beats_out < beats and engine.cycle < end:
        cycle = engine.cycle
        tready = ready(cycle)
        if stall and stall[0] <= cycle < stall[0] + stall[1]:
            tready = False
        place = (engine.tile_x, engine.tile_y, engine.row, engine.beat)
        for bank, wait, free_wait, _ in engine.step(tready, fetch.step(cycle, engine.fb_rows_freed)):
            free_longest = max(free_longest, free_wait)
            if wait > longest[0]:
                longest = (wait, cycle, bank, place)
    if horizon is None and engine.beats_out < beats:
        raise RuntimeError(f"{width}x{height} frame not finished in {FRAME_LIMIT} cycles")
    return longest[:4] + (free_longest,), engine.cycle


# SEARCHES
def steady_case(case):
    width, height, latency, ports = case
    longest, cycles = run_frame(width, height, Ready(0, 100, 1), latency, ports)
    return case, longest, cycles


def random_case(case):
    width, height, seed, ports = case
    draw = random.Random(seed)
    percent = draw.choice([80, 85, 90, 95])
    run_max = draw.randint(1, 8)
    latency = draw.choice([None, 4, 20])
    longest, _ = run_frame(width, height, Ready(seed, percent, run_max), latency, ports)
    return case, (percent, run_max, latency), longest


def burst_case(case):
    """Every TREADY burst of 1 to 4 low cycles in a frame with TREADY otherwise at 1, each run
    from a copy of the engine at the burst's first cycle until 200 cycles after its last."""
    width, height, latency, ports, lengths = case
    engine = model.Engine(width, height, ports=ports)
    fetch = Fetch(width * height * 8, latency)
    beats = 512 * width * height
    best = (-1, 0, 0, None, -1, None)
    free_longest = -1
    always = Ready(0, 100, 1)
    while engine.beats_out < beats and engine.cycle < FRAME_LIMIT:
        cycle = engine.cycle
        snapshot = (engine, fetch)
        for length in lengths:
            longest, _ = run_frame(width, height, always, latency, ports, stall=(cycle, length), horizon=200,
                                   start=snapshot)
            free_longest = max(free_longest, longest[4])
            if longest[0] > best[0]:
                best = longest + ((cycle, length),)
        engine.step(True, fetch.step(cycle, engine.fb_rows_freed))
    return case, best[:4] + (free_longest, best[5])


def describe(longest):
    wait, cycle, bank, (tile_x, tile_y, row, beat) = longest[:4]
    return f"wait {wait} on bank {bank} in cycle {cycle}, stencil at tile ({tile_x}, {tile_y}) row {row} beat {beat}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sizes", default="1-4x1-4", help="frame widths x heights in tiles, as ranges")
    parser.add_argument("--random-frames", type=int, default=300, help="random TREADY frames of each size")
    parser.add_argument("--burst-sizes", default="2-4x2-4", help="frame sizes of the burst sweep, or none")
    parser.add_argument("--ports", type=int, default=2, help="write ports of the modelled buffer")
    parser.add_argument("--bound", type=int, help="exit 1 when any wait is longer")
    parser.add_argument("--steady-bound", type=int, help="exit 1 when a wait with TREADY at 1 is longer")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    def sizes(text):
        if text == "none":
            return []
        widths, heights = text.split("x")
        span = [tuple(int(value) for value in part.split("-")) for part in (widths, heights)]
        return [(width, height) for width in range(span[0][0], span[0][-1] + 1)
                for height in range(span[1][0], span[1][-1] + 1)]

    start = time.time()
    pool = Pool(args.jobs)
    print(f"model with {args.ports} write ports")
    table = {}

    # TREADY AT 1
    steady = pool.map(steady_case, [(width, height, latency, args.ports) for width, height in sizes(args.sizes)
                                    for latency in (None, 4, 20, 100)])
    steady_longest = max(steady, key=lambda result: result[1][0])
    for (width, height, _, _), longest, _ in steady:
        row = table.setdefault((width, height), [-1, -1, -1])
        row[0] = max(row[0], longest[0])
    (width, height, latency, _), longest, cycles = steady_longest
    steady_free = max(result[1][4] for result in steady)
    print(f"TREADY at 1, {len(steady)} frames (memory latency none, 4, 20 and 100 cycles): longest wait "
          f"{longest[0]}, first in {width}x{height} tiles with latency {latency or 'none'}: {describe(longest)}; "
          f"passed over with its bank free at most {steady_free} times")

    # RANDOM TREADY
    cases = [(width, height, 1000 * index + 16 * width + height, args.ports) for width, height in sizes(args.sizes)
             for index in range(args.random_frames)]
    results = pool.map(random_case, cases, chunksize=4)
    histogram = {}
    for (width, height, _, _), _, longest in results:
        histogram[longest[0]] = histogram.get(longest[0], 0) + 1
        row = table[(width, height)]
        row[1] = max(row[1], longest[0])
    random_longest = max(results, key=lambda result: result[2][0])
    (width, height, seed, _), (percent, run_max, latency), longest = random_longest
    random_free = max(result[2][4] for result in results)
    print(f"random TREADY, {len(results)} frames: frames by longest wait "
          + ", ".join(f"{wait}: {count}" for wait, count in sorted(histogram.items())))
    print(f"  first with {longest[0]}: {width}x{height} tiles, seed {seed}, TREADY {percent}% in runs up to "
          f"{run_max}, memory latency {latency or 'none'}: {describe(longest)}")
    print(f"  passed over with its bank free at most {random_free} times")

    # ONE TREADY BURST
    burst_longest = (-1,)
    burst_free = -1
    bursts = pool.map(burst_case, [(width, height, None, args.ports, (1, 2, 3, 4))
                                   for width, height in sizes(args.burst_sizes)])
    for (width, height, _, _, _), best in bursts:
        table[(width, height)][2] = best[0]
        burst_free = max(burst_free, best[4])
        if best[0] > burst_longest[0]:
            burst_longest = best + (width, height)
    if bursts:
        stall, length = burst_longest[5]
        width, height = burst_longest[6:]
        print(f"TREADY at 1 but one burst of 1 to 4 low cycles, at every cycle, {len(bursts)} frames: longest wait "
              f"{burst_longest[0]}, first in {width}x{height} tiles with TREADY low in cycles {stall} to "
              f"{stall + length - 1}: {describe(burst_longest)}; passed over with its bank free at most "
              f"{burst_free} times")
    pool.close()

    print("longest wait by frame size (TREADY at 1 / random TREADY / one burst):")
    for (width, height), (steady_wait, random_wait, burst_wait) in sorted(table.items()):
        print(f"  {width}x{height}: {steady_wait} / {random_wait} / {burst_wait if burst_wait >= 0 else '-'}")
    overall = max(steady_longest[1][0], random_longest[2][0], burst_longest[0])
    print(f"longest wait {overall} cycles, with TREADY at 1 {steady_longest[1][0]}, {time.time() - start:.0f} s")
    failed = False
    if args.bound is not None and overall > args.bound:
        print(f"FAIL: a wait of {overall} cycles is longer than the bound of {args.bound}")
        failed = True
    if args.steady_bound is not None and steady_longest[1][0] > args.steady_bound:
        print(f"FAIL: a wait of {steady_longest[1][0]} cycles with TREADY at 1 is longer than {args.steady_bound}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
