#!/usr/bin/env python3
"""Cycle model of the write buffer, the reconstruction that fills it and the stencil control
that reads the banks, with a check of the model against the RTL in simulation."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ENTRIES = 8
FIFO_DEPTH = 16
ISSUE_TO_LANES = 4                       # token stages before the lanes
GRADE_LANE_LATENCY = 9


def clamp_row(position, low, high):
    if low and position < 0:
        return 0
    if high and position > 31:
        return 31
    return position


def gate_block_row(centre):
    below = centre + 2
    return 7 if below > 31 else below >> 2


class Engine:
    """One frame of the engine from the cycle after frame_start. The inputs of a cycle are TREADY
    and the fetch unit's count of written block rows. step() returns the words that the write
    ports take in that cycle as (bank, wait, free wait, word number)."""

    def __init__(self, width, height, lane_latency=GRADE_LANE_LATENCY, ports=2):
        self.width = width
        self.height = height
        self.ports = ports
        self.cycle = 0

        # reconstruction and its reader
        self.recon_active = True
        self.phase = 0
        self.block_valid = 0
        self.block_column = 0
        self.block_row = 0
        self.tile_column = 0
        self.tile_row = 0
        self.tile_index = 0
        self.fb_rd_en = False
        self.read_last_column = False
        self.fb_rows_freed = 0
        self.out_column = 0
        self.out_block_row = 0
        self.out_slot = 0
        self.rw_valid = False
        self.rw_bank = 0
        self.rw_last = False
        self.words_sent = 0

        # write buffer, entries oldest first as [bank, tag, wait, free wait, word number]
        self.entries = []
        self.accept_parity = 0
        self.done_parity = 0
        self.pending_rows = 0
        self.done_block_row = 0
        self.done_slot = 0
        self.rw_ready = False

        # tile scheduler
        self.count = [0, 0, 0, 0]
        self.tiles_released = 0

        # stencil control
        self.active = True
        self.tile_x = 0
        self.tile_y = 0
        self.slot = 0
        self.row = 0
        self.beat = 0
        self.side_ok = False
        self.prefetch_done = False
        self.bank_read = 0
        self.tokens = [(False, False, False, False, False)] * 5   # stages 1 to 5
        self.release_slots = [0, 0, 0]

        # output FIFO and stream
        self.lane_delay = [False] * (ISSUE_TO_LANES + lane_latency)
        self.fifo_count = 0
        self.reserved = 0
        self.credit = False
        self.skid = 0
        self.tvalid = False
        self.beats_out = 0

        self.lead_slot = 0 if (width == 1 and height == 1) else (
            1 if ((width == 2 and height == 1) or (width == 1 and height == 2)) else 2)

    # STENCIL CONTROL
    def stencil_issue(self):
        width, height = self.width, self.height
        first_col = self.tile_x == 0
        last_col = self.tile_x == width - 1
        single = width == 1
        first_tile_row = self.tile_y == 0
        last_tile_row = self.tile_y == height - 1
        last_tile = last_col and last_tile_row
        side_mode = first_col
        row = self.row
        beat = self.beat
        row_first = 0 if first_tile_row else -2
        row_last = 31 if last_tile_row else 29
        last_beat = 15 if single else (14 if first_col else (16 if last_col else 15))
        word = beat + 1 if side_mode else beat
        has_read = word < 16
        right_edge = not has_read
        row_start = beat == 0
        at_row_last = row == row_last

        slot_count = self.count[self.slot]
        lead_count = self.count[self.lead_slot]
        gate_row = slot_count > gate_block_row(row) and not (first_col and first_tile_row and lead_count != 8)
        gate_next_row = slot_count > gate_block_row(row + 1)
        gate_next_tile = self.count[(self.slot + 1) & 3] != 0
        credit = self.credit
        prefetch_needed = row + 3 <= 31
        next_new_bank = (row + 3) & 7

        main_banks = 0
        main_line = False
        if has_read:
            for i in range(5):
                position = clamp_row(row - 2 + i, first_tile_row, last_tile_row)
                if position < 0:
                    main_line = True
                else:
                    main_banks |= 1 << ((position + word) & 7)

        token_4 = self.tokens[3]
        token_5 = self.tokens[4]
        busy_0 = token_4[1] or (token_5[2] and not token_5[3])
        busy_1 = token_5[2] and token_5[3]

        issue = prefetch_in_row = prefetch_alone = load_issue = load_next = False
        if self.active:
            if side_mode and row_start and not self.side_ok:
                if row == row_first:
                    load_issue = gate_row and not (not first_tile_row and busy_0)
                else:
                    prefetch_alone = gate_row
            else:
                issue = credit and (not row_start or gate_row) and not (
                    has_read and main_line and (busy_1 if word & 1 else busy_0))
                if (issue and side_mode and not self.prefetch_done and beat >= 6 and not at_row_last
                        and prefetch_needed and gate_next_row
                        and not (has_read and main_banks & (1 << next_new_bank))):
                    prefetch_in_row = True
                if issue and right_edge and at_row_last and last_col and not last_tile and gate_next_tile and not busy_0:
                    load_next = load_issue = True

        # side-register load and prefetch reads
        if load_next:
            load_low, load_high, load_row = False, self.tile_y + 1 == height - 1, -2
        else:
            load_low, load_high, load_row = first_tile_row, last_tile_row, row_first
        load_banks = 0
        if load_issue:
            for i in range(4):
                position = clamp_row(load_row - 2 + i, load_low, load_high)
                if position >= 0:
                    load_banks |= 1 << (position & 7)
            prefetch_row = clamp_row(load_row + 2, load_low, load_high)
        elif prefetch_alone:
            prefetch_row = row + 2
        else:
            prefetch_row = row + 3
        use_prefetch = load_issue or prefetch_alone or prefetch_in_row

        read = (main_banks if issue and has_read else 0) | load_banks | ((1 << (prefetch_row & 7)) if use_prefetch else 0)
        line_write_row = row == 29 and not last_tile_row
        token = (issue,
                 issue and side_mode and row_start and line_write_row,
                 issue and has_read and line_write_row,
                 bool(word & 1),
                 issue and has_read and at_row_last and (word & 15) == 15)
        return dict(issue=issue, read=read, token=token, load_issue=load_issue, load_next=load_next,
                    prefetch_alone=prefetch_alone, prefetch_in_row=prefetch_in_row, last_beat=last_beat,
                    at_row_last=at_row_last, last_col=last_col, last_tile=last_tile, row_first=row_first,
                    side_ok_next_row=self.prefetch_done or prefetch_in_row or not prefetch_needed)

    def stencil_update(self, plan):
        if plan["load_issue"] and not plan["load_next"]:
            self.side_ok = True
        if plan["prefetch_alone"]:
            self.side_ok = True
        if plan["prefetch_in_row"]:
            self.prefetch_done = True
        if plan["issue"]:
            if self.beat != plan["last_beat"]:
                self.beat += 1
            elif not plan["at_row_last"]:
                self.beat = 0
                self.row += 1
                self.side_ok = plan["side_ok_next_row"]
                self.prefetch_done = False
            else:
                self.beat = 0
                self.side_ok = plan["load_next"]
                self.prefetch_done = False
                self.slot = (self.slot + 1) & 3
                if plan["last_tile"]:
                    self.active = False
                elif plan["last_col"]:
                    self.tile_x = 0
                    self.tile_y += 1
                    self.row = -2
                else:
                    self.tile_x += 1
                    self.row = plan["row_first"]

    # ONE CYCLE
    def step(self, tready, fb_rows_written):
        # reconstruction
        advance = self.rw_ready or not self.rw_valid
        rows_ahead = (fb_rows_written - (((self.tile_index & 31) << 3) | self.block_row)) & 255
        go = rows_ahead != 0 and rows_ahead <= 16 and ((self.tile_index - self.tiles_released) & 255) < 4
        block_start = self.recon_active and advance and self.phase == 3 and go
        row_in_block = (self.phase - 1) & 3
        row_valid = bool(self.block_valid & (8 if self.phase == 0 else 4))

        # write buffer picks, oldest first, one word a bank
        read_banks = self.bank_read
        accept = self.rw_valid and self.rw_ready
        picked = []
        taken_banks = read_banks
        for entry in self.entries:
            if len(picked) == self.ports:
                break
            bank_bit = 1 << entry[0]
            if not bank_bit & taken_banks:
                picked.append(entry)
                taken_banks |= bank_bit
        row_complete = self.pending_rows != 0 and not any(entry[1] == self.done_parity for entry in self.entries)
        pending_next = self.pending_rows + (1 if accept and self.rw_last else 0) - (1 if row_complete else 0)
        occupancy_next = len(self.entries) + (1 if accept else 0) - len(picked)

        # stencil and stream
        plan = self.stencil_issue()
        fifo_write = self.lane_delay[-1]
        fifo_read = self.fifo_count != 0 and self.skid <= 1
        take = self.skid != 0 and (not self.tvalid or tready)
        tile_release = self.tokens[2][4]
        release_slot = self.release_slots[2]
        written = [(entry[0], entry[2], entry[3], entry[4]) for entry in picked]

        # EDGE
        # write buffer
        for entry in picked:
            self.entries.remove(entry)
        for entry in self.entries:
            if entry[2] < 15:
                entry[2] += 1
            if not (1 << entry[0]) & read_banks and entry[3] < 15:
                entry[3] += 1
        if accept:
            self.entries.append([self.rw_bank, self.accept_parity, 0, 0, self.words_sent])
            self.words_sent += 1
            if self.rw_last:
                self.accept_parity ^= 1
        done_slot = self.done_slot
        if row_complete:
            self.done_parity ^= 1
            if self.done_block_row == 7:
                self.done_slot = (self.done_slot + 1) & 3
            self.done_block_row = (self.done_block_row + 1) & 7
        self.pending_rows = pending_next
        self.rw_ready = occupancy_next < ENTRIES and pending_next < 2

        # scheduler
        if tile_release:
            self.count[release_slot] = 0
            self.tiles_released = (self.tiles_released + 1) & 255
        if row_complete and not (tile_release and release_slot == done_slot):
            self.count[done_slot] += 1

        # reconstruction reader
        if block_start:
            last_column = self.block_column == 15
            last_block = (last_column and self.block_row == 7 and self.tile_column == self.width - 1
                          and self.tile_row == self.height - 1)
            if last_block:
                self.recon_active = False
            if last_column:
                if self.block_row == 7:
                    self.tile_index = (self.tile_index + 1) & 255
                    if self.tile_column == self.width - 1:
                        self.tile_column = 0
                        self.tile_row += 1
                    else:
                        self.tile_column += 1
                self.block_row = (self.block_row + 1) & 7
            self.block_column = (self.block_column + 1) & 15
        if self.fb_rd_en and self.read_last_column:
            self.fb_rows_freed = (self.fb_rows_freed + 1) & 255
        self.fb_rd_en = block_start
        if block_start:
            self.read_last_column = last_column

        # reconstruction output
        if advance:
            if self.phase == 3:
                self.block_valid = ((self.block_valid << 1) | block_start) & 15
            self.phase = (self.phase + 1) & 3
            self.rw_valid = row_valid
            self.rw_bank = (((self.out_block_row & 1) << 2) + row_in_block + self.out_column) & 7
            self.rw_last = row_in_block == 3 and self.out_column == 15
            if row_valid and row_in_block == 3:
                if self.out_column == 15:
                    if self.out_block_row == 7:
                        self.out_slot = (self.out_slot + 1) & 3
                    self.out_block_row = (self.out_block_row + 1) & 7
                self.out_column = (self.out_column + 1) & 15

        # stencil control
        self.release_slots = [self.slot] + self.release_slots[:2]
        self.stencil_update(plan)
        self.bank_read = plan["read"]
        self.tokens = [plan["token"]] + self.tokens[:4]

        # output FIFO and stream
        issue = plan["issue"]
        self.lane_delay = [issue] + self.lane_delay[:-1]
        self.fifo_count += (1 if fifo_write else 0) - (1 if fifo_read else 0)
        self.reserved += (1 if issue else 0) - (1 if fifo_read else 0)
        self.credit = self.reserved < FIFO_DEPTH
        if not self.tvalid or tready:
            if self.tvalid:
                self.beats_out += 1
            self.tvalid = self.skid != 0
        self.skid += (1 if fifo_read else 0) - (1 if take else 0)
        self.cycle += 1
        return written


# CHECK AGAINST THE RTL
# The probe prints the inputs of every cycle from frame_start on (only where they change) and
# every word that a write port takes, with the buffer's own wait counters.
TRACE_PROBE = """`timescale 1ns / 1ps
module write_buffer_trace_probe;
  logic       clk;
  logic       engine_reset;
  logic [7:0] written;
  longint     cycle = -1;
  logic       last_ready = 1'bx;
  logic [7:0] last_rows = 8'hxx;

  assign clk = BENCH_TOP.clk;
  assign engine_reset = BENCH_TOP.dut.u_stencil_engine.rst;
  assign written = BUFFER.pick0 | BUFFER.pick1;

  always @(posedge clk) begin
    if (!engine_reset) begin
      if (cycle >= 0) begin
        if (BENCH_TOP.dut.m_axis_tready !== last_ready || BENCH_TOP.dut.fb_rows_written !== last_rows) begin
          $display("wbtrace in %0d %0d %0d", cycle, BENCH_TOP.dut.m_axis_tready, BENCH_TOP.dut.fb_rows_written);
          last_ready = BENCH_TOP.dut.m_axis_tready;
          last_rows = BENCH_TOP.dut.fb_rows_written;
        end
        for (int i = 0; i < 8; i++) begin
          if (BUFFER.valid[i] && written[i]) begin
            $display("wbtrace write %0d %0d %0d %0d", cycle, $clog2(BUFFER.bank_onehot[i]), BUFFER.wait_cycles[i],
                     BUFFER.free_wait_cycles[i]);
          end
        end
        cycle++;
      end
      if (BENCH_TOP.dut.frame_start) begin
        $display("wbtrace frame %0d %0d %0d", BENCH_TOP.dut.cfg_width_tiles, BENCH_TOP.dut.cfg_height_tiles,
                 longint'($realtime * 1000.0));
        cycle = 0;
        last_ready = 1'bx;
        last_rows = 8'hxx;
      end
    end
  end
endmodule

bind BENCH_TOP write_buffer_trace_probe trace_probe ();
"""

TRACE_LINE = re.compile(r"^wbtrace (frame|in|write) ([-\d ]+)$", re.M)


def parse_trace(text):
    """Frames as dicts of the frame size, the inputs by cycle and the words written."""
    frames = []
    for kind, fields in TRACE_LINE.findall(text):
        values = [int(value) for value in fields.split()]
        if kind == "frame":
            frames.append({"size": tuple(values[:2]), "start_ps": values[2], "inputs": [], "writes": []})
        elif frames and kind == "in":
            frames[-1]["inputs"].append(tuple(values))
        elif frames:
            frames[-1]["writes"].append(tuple(values))
    return frames


def replay(frame, lane_latency=GRADE_LANE_LATENCY, ports=2):
    width, height = frame["size"]
    engine = Engine(width, height, lane_latency, ports)
    changes = frame["inputs"]
    last_cycle = max([cycle for cycle, *_ in frame["writes"]] + [cycle for cycle, *_ in changes] + [0])
    writes = []
    tready, rows = 1, 0
    index = 0
    for cycle in range(last_cycle + 1):
        while index < len(changes) and changes[index][0] == cycle:
            tready, rows = changes[index][1], changes[index][2]
            index += 1
        for bank, wait, free_wait, _ in engine.step(bool(tready), rows):
            writes.append((cycle, bank, wait, free_wait))
    return writes


def check_rtl(args):
    design = json.loads(Path(args.design).read_text())
    added = tomllib.loads(Path(args.config).read_text()).get("extra_bench") or []
    if args.top:
        benches = [bench for bench in [design.get("bench") or {}] + added if bench.get("top") == args.top]
    else:
        benches = added
    if not benches or not all(bench.get("files") and (args.plusargs or bench.get("plusargs")) for bench in benches):
        print(f"FAIL {args.design} and {args.config} give no bench {args.top or 'added'} with files and runs")
        return 1
    if args.lane_latency is None:
        found = [int(value) for path in design["files"] if Path(path).is_file()
                 for value in re.findall(r"localparam int LANE_LATENCY = (\d+);", Path(path).read_text())]
        if len(found) != 1:
            print(f"FAIL {args.design}: {len(found)} LANE_LATENCY values in its files, one expected")
            return 1
        args.lane_latency = found[0]
    models = sorted(str(path) for pattern in args.models for path in Path(".").glob(pattern))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = 0
    for bench in benches:
        top = bench["top"]
        files = models + design["files"] + bench["files"]
        missing = [path for path in files if not Path(path).is_file()]
        if missing or not models:
            print(f"FAIL missing files: {', '.join(missing) or 'no model files'}")
            return 1
        probe = out / f"{top}_trace_probe.sv"
        probe.write_text(TRACE_PROBE.replace("BUFFER", f"{top}.dut.u_stencil_engine.window.write_buffer")
                         .replace("BENCH_TOP", top))
        filelist = out / f"{top}.f"
        filelist.write_text("\n".join(files + [str(probe)]) + "\n")

        for plusargs in args.plusargs or bench["plusargs"]:
            name = re.sub(r"\W+", "_", f"{top} {plusargs}").strip("_")
            command = shlex.split(args.sim.format(filelist=filelist, top=top)) + shlex.split(plusargs)
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
                text, status = result.stdout + result.stderr, result.returncode
            except subprocess.TimeoutExpired:
                text, status = "", "timeout"
            (out / f"{name}.log").write_text(text)
            frames = parse_trace(text)
            if status != 0 or not re.search(r"^BENCH PASS\b", text, re.M) or not frames:
                print(f"FAIL {top} {plusargs}: exit {status}, {len(frames)} frames traced, see {out / (name + '.log')}")
                failed += 1
                continue
            for number, frame in enumerate(frames):
                failed += compare_frame(args, f"{top} {plusargs}", number, frame)
    print(f"model against the RTL: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def compare_frame(args, run, number, frame):
    width, height = frame["size"]
    # The probe prints a cycle's words by entry and the model by age, so both are sorted.
    seen = sorted(frame["writes"])
    model = sorted(replay(frame, args.lane_latency, args.ports))
    differ = next((pair for pair in zip(seen, model) if pair[0] != pair[1]), None)
    longest_seen = max((write[2] for write in seen), default=-1)
    longest_model = max((write[2] for write in model), default=-1)
    verdict = "PASS" if seen == model and len(seen) == 512 * width * height else "FAIL"
    print(f"{verdict} {run} frame {number} ({width}x{height} tiles): {len(seen)} words in the RTL, "
          f"{len(model)} in the model, longest wait {longest_seen} in the RTL and {longest_model} in the model")
    if longest_seen > 10:
        cycle, bank = next((write[0], write[1]) for write in seen if write[2] == longest_seen)
        print(f"  first wait of {longest_seen}: bank {bank} in cycle {cycle} of the frame, "
              f"at {(frame['start_ps'] + (cycle + 1) * args.period_ps) / 1000:.1f} ns")
    if differ:
        print(f"  first difference (cycle, bank, wait, free wait): RTL {differ[0]}, model {differ[1]}")
    return verdict == "FAIL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check-rtl", help="run the added bench with a trace probe and replay it in the model")
    check.add_argument("--design", required=True)
    check.add_argument("--config", required=True, help="sign-off configuration with the added benches")
    check.add_argument("--top", help="one bench, the design's or an added one (default: every added bench)")
    check.add_argument("--models", nargs="+", default=["tb/macros/*.sv", "tb/cells/*.sv"])
    check.add_argument("--plusargs", action="append", help="a run instead of the configured ones")
    check.add_argument("--sim", required=True, help="simulator command with {filelist} and {top}")
    check.add_argument("--out", required=True)
    check.add_argument("--timeout", type=int, default=600)
    check.add_argument("--period-ps", type=int, default=800)
    check.add_argument("--lane-latency", type=int, help="default: the design's LANE_LATENCY")
    check.add_argument("--ports", type=int, default=2, help="write ports of the modelled buffer")
    args = parser.parse_args()
    return check_rtl(args)


if __name__ == "__main__":
    sys.exit(main())
