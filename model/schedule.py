#!/usr/bin/env python3
# Tempest-RDO sequencer schedule model

import argparse
import math
import os
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field

GRID = (32, 32, 16, 8)
PB_COUNT = (4, 4, 16, 64)
SIDE = (8, 8, 4, 2)
WORDS = (64, 64, 16, 4)

EMPTY, CANDIDATE, LEAF, FINAL_READY, FINAL = range(5)
IDLE, SEARCH, LINES, MERGE, END = range(5)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# depth-3 steps: a PB that waits for its Z-order predecessor, and one that does not (index a multiple of 8)
CHAIN_STEP = 50
BREAK_STEP = 22


@dataclass
class Latency:
    lane: int = 4
    tap: int = 4
    east: int = 1
    partner: int = 16
    leaf: int = 14
    leaf_wait: int = 10
    decide: int = 13
    lines: int = 38
    record_first: int = 4
    queue: int = 4
    credits: int = 10
    south_hold: int = 0
    root_return_delay: int = 0


@dataclass
class Policy:
    merge_yield: bool = True
    urgent_merge: bool = False
    read_ahead_hold: bool = True
    final_window: int = 14
    depth3_stalled: int = 48
    stall_needs_idle_port: bool = False
    root_windowed: bool = False
    wide_window: int = 0
    record_cycles: int = 3
    arm: str = "end"
    arm_at_first_read: bool = False
    root_arm_written: bool = False
    hold_at: int = 448
    lines_over_parking: bool = True
    root_candidates_first: bool = False


POLICIES = {
    "rtl": Policy(),
    "attempt2": Policy(urgent_merge=True, stall_needs_idle_port=True, root_windowed=True, wide_window=1,
                       record_cycles=1, arm="lines"),
    "attempt3": Policy(arm="root"),
    "attempt2+3": Policy(urgent_merge=True, stall_needs_idle_port=True, root_windowed=True, wide_window=1,
                         record_cycles=1, arm="root"),
    "combined": Policy(urgent_merge=True, wide_window=1, record_cycles=1, arm="root",
                       arm_at_first_read=True, root_arm_written=True),
    "root_first": Policy(urgent_merge=True, wide_window=1, record_cycles=1, arm="root",
                         arm_at_first_read=True, root_arm_written=True, root_candidates_first=True),
}

POLICY_HELP = {
    "rtl": "release-first sequencing as in the RTL (attempt 1)",
    "attempt2": "attempt 2: port and guard fixes, records one a cycle, merge stream armed at line start",
    "attempt3": "attempt 3 alone: next CTU's merge stream armed once depth 0 is done",
    "attempt2+3": "attempt 3 on top of attempt 2, both as first written",
    "combined": "attempts 2 and 3 as one change: transform blocks keep their first-block priority, the early arm "
                "waits for depth 0's last reconstruction, else the stream is armed at the first line read",
    "root_first": "the combined change with depth 0's candidate blocks ahead of those of depths 2 and 1, as in the RTL",
}


@dataclass
class Case:
    name: str
    records: list
    positions: list = field(default_factory=list)
    pic_width: int = 0
    modes: int = 8
    line_depths: list = field(default_factory=list)


# Quadtree geometry

def morton_position(index):
    x = 0
    y = 0
    for bit in range(3):
        x |= ((index >> (2 * bit)) & 1) << bit
        y |= ((index >> (2 * bit + 1)) & 1) << bit
    return x, y


def morton_index(x, y):
    index = 0
    for bit in range(3):
        index |= ((x >> bit) & 1) << (2 * bit)
        index |= ((y >> bit) & 1) << (2 * bit + 1)
    return index


def neighbor_pbs(depth, index):
    grid = GRID[depth]
    column, row = morton_position(index)
    x0 = column * grid
    y0 = row * grid
    samples = [(x0 - 1, y0 - 1)]
    samples += [(x0 - 1, y0 + j) for j in range(2 * grid)]
    samples += [(x0 + i, y0 - 1) for i in range(2 * grid)]
    found = set()
    for x, y in samples:
        if 0 <= x < 64 and 0 <= y < 64:
            other = morton_index(x // grid, y // grid)
            if other < index:
                found.add(other)
    return sorted(found)


def pb_origin(depth, pb):
    column, row = morton_position(pb)
    return column * SIDE[depth], row * SIDE[depth]


def grid_index(depth, column, row):
    return morton_index(column // SIDE[depth], row // SIDE[depth])


def merge_offsets():
    offsets = {}
    position = 0

    def visit(depth, index):
        nonlocal position
        offsets[(depth, index)] = position
        position += 256 if depth == 0 else WORDS[depth]
        if depth < 3:
            for child in range(4):
                visit(depth + 1, 4 * index + child)

    visit(0, 0)
    return offsets


OFFSETS = merge_offsets()


def block_address(depth, pb, block):
    # memory address of block number `block`, raster inside the PB (transform block at depth 0)
    side = SIDE[depth]
    x0, y0 = pb_origin(depth, pb)
    return 16 * (y0 + block // side) + x0 + block % side


STREAM = [(0, address) for address in range(256)] + [
    (depth, block_address(depth, index, block)) for depth, index in sorted(OFFSETS, key=OFFSETS.get)[1:]
    for block in range(WORDS[depth])]


def stream_index(depth, pb, block):
    # position in the merge stream of a block
    if depth == 0:
        return block_address(0, pb, block)
    return OFFSETS[(depth, pb)] + block


def line_units(depth, pb):
    # 4x4 block of each unit of a PB's neighbor line: left column from the bottom, corner, row above
    x0, y0 = pb_origin(depth, pb)
    half = 2 * SIDE[depth]
    units = [(x0 - 1, y0 + half - 1 - u) for u in range(half)]
    units.append((x0 - 1, y0 - 1))
    units += [(x0 + u, y0 - 1) for u in range(half)]
    return units


def line_areas():
    # 8x8 area of each end-of-CTU line read: the right column top down, then the bottom row
    areas = [(7, y // 2) for y in range(16)]
    areas += [(x // 2, 7) for x in range(15)]
    return areas


# Test cases

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(name, folder=CASES):
    """Record counts, CTU positions and line depths of a case written by model/gen_cases.py."""
    path = os.path.join(folder, name)
    registers = {word >> 32: word & 0xFFFFFFFF for word in read_words(os.path.join(path, "regs.hex"))}
    if registers.get(0x004, 0) & 2:
        raise ValueError(f"case {name} has early skip on, which the schedule model leaves out")
    pic_width = registers.get(0x00C, 0x0001_0001) & 0xFF
    modes = registers.get(0x010, 8) & 0xF
    positions = [(word >> 14, (word >> 6) & 0xFF) for word in read_words(os.path.join(path, "ctu.hex"))]
    records = []
    line_depths = []
    count = 0
    depth_map = {}
    for word in read_words(os.path.join(path, "decision.hex")):
        count += 1
        depth = (word >> 36) & 3
        x = (word >> 38) & 7
        y = (word >> 41) & 7
        if not (word >> 34) & 1:
            size = 8 >> depth
            for ay in range(y, y + size):
                for ax in range(x, x + size):
                    depth_map[(ax, ay)] = depth
        if (word >> 44) & 1:
            records.append(count)
            line_depths.append([depth_map.get(area, 3) for area in line_areas()])
            count = 0
            depth_map = {}
    return Case(name, records, positions, pic_width, modes, line_depths)


def alternating_case(first):
    """Six CTUs of row 1 of a picture 6 CTUs wide, 8 modes, with 1 and 85 records in turn from `first`.

    The line words come from depth 0 in the 1-record CTUs and from depth 3 in the others."""
    records = [first if n % 2 == 0 else 86 - first for n in range(6)]
    line_depths = [[0 if count == 1 else 3] * 31 for count in records]
    return Case(f"alternating_{first}", records, [(x, 1) for x in range(6)], 6, 8, line_depths)


def get_case(name):
    if name in ("alternating_1", "alternating_85"):
        return alternating_case(int(name.split("_")[1]))
    return load_case(name)


def pruned(skipped, depth, node):
    """A node lies below a node that early skip pruned; `skipped` holds (depth, node) pairs."""
    return any((above, node >> (2 * (depth - above))) in skipped for above in range(depth))


# last readers of the regions that the next CTU's first 448 merge words overwrite
ARM_READERS = ((1, 3), (2, 12), (3, 48))


def regions_released(started, skipped=()):
    """Each last reader has started, or every node of its depth up to it has started or been pruned.

    `started` holds the PB indices of each depth released so far."""
    return all(node in started[depth]
               or all(k in started[depth] or pruned(skipped, depth, k) for k in range(node + 1))
               for depth, node in ARM_READERS)


# Neighbor line of one PB in the reference builder

class Unit:
    __slots__ = ("position", "available", "inside", "source", "walked", "walked_at", "requested", "waiting",
                 "visiting", "retry_at", "ready_at", "have_at")

    def __init__(self, position):
        self.position = position
        self.available = False
        self.inside = False
        self.source = None
        self.walked = False
        self.walked_at = math.inf
        self.requested = False
        self.waiting = False
        self.visiting = False
        self.retry_at = 0
        self.ready_at = math.inf
        self.have_at = math.inf


class Gather:
    def __init__(self, depth, pb, original, setup_at, outside):
        self.depth = depth
        self.pb = pb
        self.original = original
        self.active_at = setup_at + 1
        self.units = []
        for column, row in line_units(depth, pb):
            unit = Unit((column, row))
            if column >= 0 and row >= 0:
                unit.inside = True
                unit.available = column < 16 and row < 16 and grid_index(depth, column, row) < pb
                unit.source = grid_index(depth, column, row)
            elif column < 0 and row < 0:
                unit.available = outside[3]
            elif column < 0:
                unit.available = outside[0] and row < 16
            else:
                unit.available = outside[1] if column < 16 else outside[2]
            self.units.append(unit)

    def actionable(self, cycle):
        return [unit for unit in self.units
                if not unit.visiting and (not unit.walked or (unit.available and unit.have_at > cycle + 1
                                                              and not unit.requested and not unit.waiting
                                                              and unit.retry_at <= cycle))]

    def ready(self, cycle):
        return all(unit.walked_at <= cycle - 2 for unit in self.units) and all(
            unit.ready_at <= cycle for unit in self.units if unit.available)


# Where an issue slot went, one rule for the model and for a trace of the RTL

SLOT_ORDER = (
    "issue: candidate block",
    "issue: final-pass block",
    "idle: waiting for a reconstruction",
    "idle: leaf decision",
    "idle: merge word not yet parked",
    "idle: merge read held by parking",
    "idle: port taken by a write or neighbor read",
    "idle: original memory port",
    "idle: final pass of another PB",
    "idle: final-pass window or room",
    "idle: read ahead of an original block",
    "idle: nothing ready",
    "CTU end: lines, merge stream, records, start",
)


def slot_reason(s):
    """Reason of one issue slot from the signals of the sequencer, given per depth as lists."""
    if not s["search"]:
        return SLOT_ORDER[12]
    if s["pick"] is not None:
        return SLOT_ORDER[1] if s["pick"][1] else SLOT_ORDER[0]
    for d in (3, 2, 1, 0):
        state = s["state"][d]
        candidate = not s["final"][d] and (state == CANDIDATE or (s["switch"][d] and s["neighbors_in"][d]))
        if d == 0:
            final = s["switch"][d] and s["final"][d] and s["leaf_root"] and s["neighbors_in"][d]
        else:
            final = state == FINAL_READY or s["leaf_due"][d] or state == FINAL
        if not (candidate or final):
            continue
        if not s["memory_ok"][d]:
            if not s["orig_ok"][d]:
                return SLOT_ORDER[7]
            if not s["parked"][d]:
                return SLOT_ORDER[4]
            if s["park_waiting"][d]:
                return SLOT_ORDER[5]
            return SLOT_ORDER[6]
        if final and state != FINAL and (s["final_active"] or not s["queue_ready"] or not s["credit_ok"]):
            return SLOT_ORDER[8]
        return SLOT_ORDER[9]
    if s["orig_want"] and s["orig_free"]:
        return SLOT_ORDER[10]
    if any(state == LEAF for state in s["state"][1:]) or (s["state"][0] == LEAF and not s["leaf_root"]):
        return SLOT_ORDER[3]
    if any(s["switch"][d] and not s["neighbors_in"][d] for d in range(4)):
        return SLOT_ORDER[2]
    return SLOT_ORDER[11]


def depth3_parking_hold(s):
    """Depth 3 has a block to issue whose merge read gives way to parking."""
    state = s["state"][3]
    wants = (not s["final"][3] and (state == CANDIDATE or (s["switch"][3] and s["neighbors_in"][3]))) or (
        state in (FINAL_READY, FINAL) or s["leaf_due"][3])
    return (s["search"] and wants and not s["memory_ok"][3] and s["orig_ok"][3] and s["parked"][3]
            and s["park_waiting"][3])


# Sequencer, reference builder walk, east port and merge parking, cycle by cycle

class Engine:
    def __init__(self, case, policy=None, latency=None, lanes=4):
        self.case = case
        self.policy = policy or Policy()
        self.latency = latency or Latency()
        self.lanes = lanes
        self.passes = math.ceil(case.modes / lanes)
        self.windows = 4 * self.passes + 4
        self.positions = case.positions or [(x, 1) for x in range(len(case.records))]
        self.pic_width = case.pic_width or max(x for x, _ in self.positions) + 1
        self.events = defaultdict(list)
        self.slots = []
        self.logs = []

    def reset_search(self):
        x, y = self.positions[self.ctu]
        self.outside = (x > 0, y > 0, y > 0 and x + 1 < self.pic_width, x > 0 and y > 0)
        self.state = [EMPTY] * 4
        self.gather_valid = [False] * 4
        self.gather_pb = [0] * 4
        self.gather_window = 0
        self.scan_index = [0] * 4
        self.current_pb = [0] * 4
        self.current_pass = [0] * 4
        self.current_block = [0] * 4
        self.current_window = 0
        self.leaf_countdown = [0] * 4
        self.leaf_root = False
        self.final_active = False
        self.final_depth = 0
        self.depth3_idle = 63
        self.slot_loaded = [False] * 4
        self.orig_loaded = [False] * 4
        self.gathers = [None] * 4
        self.done_index = [0] * 4
        self.sent_words = 0
        self.returned_words = 0
        self.root_mark = 0
        self.final_room = [True] * 4
        self.started_final = None
        self.leaves = 0
        self.last_leaf = None
        self.decided_at = None
        self.decided_seen = False
        self.root_written_at = None
        self.walk = None
        self.act = None
        self.chosen = None
        self.log = {"releases": defaultdict(list), "released": defaultdict(set), "finals": [], "returns": {},
                    "start": None}

    def run(self):
        lat = self.latency
        count = len(self.case.records)
        self.ctu = 0
        self.reset_search()
        self.ctu = -1
        self.ctu_state = IDLE
        self.start_at = None
        self.starts = []
        self.decided_cycles = []
        self.record_ends = []
        self.line_starts = []
        self.arms = []
        self.records_pending = False
        self.records_done_at = None
        self.search_release = False
        self.lines_end = None
        self.lines_done_of = -1
        self.line_queue = []
        self.line_from = 0
        self.line_reads_started = False
        self.line_reads = []

        # west streams; the first CTU's merge words are armed from reset
        self.merge_ctu = 0
        self.merge_taken = 0
        self.merge_armed = True
        self.merge_ready = True
        self.merge_in = None
        self.fifo = []
        self.park = []
        self.park_ready = True
        self.parked = 0
        self.parked_of = 0
        self.park_waiting = [False] * 4
        self.orig_ready_at = {0: 258, 1: 516}

        # east port
        self.queue_count = 0
        self.pin_free = 0
        self.credits = lat.credits
        self.write_stage = None
        self.read_stage = None
        self.merge_stage = None
        self.recon_read = None
        self.orig_read = False
        self.accesses = []
        self.parks = {}

        cycle = 0
        while len(self.record_ends) < count or cycle <= self.record_ends[-1]:
            if cycle > 8000 * (count + 2):
                raise RuntimeError(f"schedule does not finish: cycle {cycle}, CTU {self.ctu}")
            self.step(cycle)
            cycle += 1
        self.logs.append(self.log)
        return self.result()

    def result(self):
        ends = self.record_ends
        intervals = [ends[n] - ends[n - 1] for n in range(2, len(ends))]
        figure = max(intervals) if intervals else None
        return {
            "ctu_cycles": figure,
            "figure_ctu": 2 + intervals.index(figure) if intervals else None,
            "intervals": intervals,
            "periods": [self.decided_cycles[n] - self.decided_cycles[n - 1] for n in range(2, len(ends))],
            "starts": self.starts,
            "decided": self.decided_cycles,
            "record_ends": ends,
            "arms": self.arms,
        }

    def search_parked(self):
        # a CTU whose successor is armed has all of its own words parked
        return 1024 if self.parked_of > self.ctu else self.parked

    def scan_end(self, depth):
        return self.scan_index[depth] >= (self.windows if depth == 0 else PB_COUNT[depth])

    # one clock cycle: signals from the registers, the pick, then the registers of the next cycle
    def step(self, c):
        lat = self.latency
        pol = self.policy
        P = self.passes

        bypass = None
        leafs = []
        pred_credit = False
        recon_done = None
        fills = []
        for kind, *payload in self.events.pop(c, []):
            if kind == "bypass":
                bypass = tuple(payload)
            elif kind == "leaf":
                leafs.append(tuple(payload))
            elif kind == "parked":
                if payload[0] == self.parked_of:
                    self.parked += 1
            elif kind == "credit":
                pred_credit = True
            elif kind == "done":
                recon_done = tuple(payload)
            elif kind == "queued":
                self.queue_count += 1
            elif kind == "returned":
                self.queue_count -= 1
            elif kind == "fill":
                fills.append(tuple(payload))
            elif kind == "arm":
                self.merge_armed = True
                self.merge_ctu += 1
                self.merge_taken = 0
                self.parked = 0
                self.parked_of = self.merge_ctu

        # the last word of transform block 3 is written in the next cycle
        if bypass is not None and bypass[0] == 0 and bypass[1] == 3 and bypass[3]:
            self.root_written_at = c + 1

        ctu_start = self.ctu_state == SEARCH and self.start_at == c
        if ctu_start:
            self.reset_search()
            self.log["start"] = c
        search = self.ctu_state == SEARCH and not ctu_start

        recon_read = self.recon_read
        orig_free = not self.orig_read
        park_waiting = self.park_waiting

        def recon_free(depth, final=False):
            if bypass is not None and bypass[0] == depth:
                return False
            if recon_read is not None and recon_read[0] == depth:
                return False
            urgent = pol.urgent_merge and (depth == 3 or final)
            return not (pol.merge_yield and park_waiting[depth] and not urgent)

        # neighbor lines that are in, counting this cycle's word at the east port
        captured = self.capture(c, bypass) if search else set()
        neighbors_in = [False] * 4
        if search:
            for d in range(4):
                g = self.gathers[d]
                if g is not None and self.gather_valid[d]:
                    neighbors_in[d] = g.ready(c)

        # what each depth would issue next
        views = []
        for d in range(4):
            switch = self.state[d] == EMPTY and self.gather_valid[d]
            pb = self.gather_pb[d] if switch else self.current_pb[d]
            block = 0 if switch else self.current_block[d]
            if d == 0:
                window = self.gather_window if switch else self.current_window
                passno = window >> 2
                final = window >= 4 * P
            else:
                passno = 0 if switch else self.current_pass[d]
                final = self.state[d] in (FINAL_READY, FINAL) or (
                    self.state[d] == LEAF and self.leaf_countdown[d] == 0)
            read = (final or passno == 0) and not (switch and self.slot_loaded[d])
            parked = final or stream_index(d, pb, block) < self.search_parked()
            orig_ok = orig_free or (switch and self.orig_loaded[d])
            memory_ok = orig_ok and (not read or (recon_free(d, final) and parked))
            views.append({"switch": switch, "pb": pb, "block": block, "passno": passno, "final": final,
                          "read": read, "parked": parked, "orig_ok": orig_ok, "memory_ok": memory_ok})

        credit_ok = self.credits > 0 or pred_credit
        queue_ready = self.queue_count < lat.queue
        leaf_due = [d > 0 and self.state[d] == LEAF and self.leaf_countdown[d] == 0 for d in range(4)]
        can_candidate = [False] * 4
        can_final_start = [False] * 4
        for d in range(4):
            v = views[d]
            can_candidate[d] = search and v["memory_ok"] and not v["final"] and (
                self.state[d] == CANDIDATE or (v["switch"] and neighbors_in[d]))
            if d == 0:
                can_final_start[d] = (search and v["memory_ok"] and v["switch"] and v["final"] and self.leaf_root
                                      and neighbors_in[d] and not self.final_active and queue_ready and credit_ok)
            else:
                can_final_start[d] = (search and v["memory_ok"] and (self.state[d] == FINAL_READY or leaf_due[d])
                                      and not self.final_active and queue_ready and credit_ok and self.final_room[d])
        fd = self.final_depth
        can_final_continue = (search and self.final_active and self.state[fd] == FINAL and views[fd]["memory_ok"]
                              and credit_ok)
        fresh = [False] * 4
        for d in range(4):
            if d == 0 and views[d]["final"]:
                fresh[d] = views[d]["switch"] and can_final_start[d] and not pol.root_windowed
            else:
                fresh[d] = views[d]["switch"] and can_candidate[d]
        orig_want = [search and self.gather_valid[d] and not self.orig_loaded[d] for d in range(4)]

        # windows for final passes of depths 0 to 2 after a depth-3 final pass
        depth3_over = self.scan_end(3) and not self.gather_valid[3]
        stalled = self.depth3_idle >= pol.depth3_stalled and (self.queue_count == 0 or not pol.stall_needs_idle_port)
        final_ok = self.state[3] == EMPTY and (self.depth3_idle <= pol.final_window or stalled or depth3_over)
        wide_ok = final_ok
        if pol.wide_window:
            wide_ok = self.state[3] == EMPTY and (self.depth3_idle <= pol.wide_window or stalled or depth3_over)

        # pick one block: fresh PB, final passes, depth-3 candidates, other finals, other candidates
        pick = None
        if any(fresh):
            d = max(i for i in range(4) if fresh[i])
            final = fresh[0] and not any(fresh[1:]) and views[0]["final"]
            pick = (d, final, final)
        elif can_final_continue and fd == 3:
            pick = (3, True, False)
        elif can_final_start[3]:
            pick = (3, True, True)
        elif can_final_continue:
            pick = (fd, True, False)
        elif can_candidate[3]:
            pick = (3, False, False)
        elif pol.read_ahead_hold and any(orig_want) and orig_free:
            pick = None
        elif not pol.wide_window and final_ok and any(can_final_start[:3]):
            pick = (max(i for i in range(3) if can_final_start[i]), True, True)
        elif pol.wide_window and final_ok and can_final_start[2]:
            pick = (2, True, True)
        elif pol.wide_window and wide_ok and any(can_final_start[:2]):
            pick = (max(i for i in range(2) if can_final_start[i]), True, True)
        elif pol.root_candidates_first and can_candidate[0]:
            pick = (0, False, False)
        elif any(can_candidate[:3]):
            pick = (max(i for i in range(3) if can_candidate[i]), False, False)

        # read ahead of the first merge word and the first original block of each gathered PB
        prefetch = None
        for d in range(4):
            wanted = d > 0 or (self.gather_window >> 2) == 0 or self.gather_window >= 4 * P
            if (search and self.gather_valid[d] and wanted and not self.slot_loaded[d]
                    and stream_index(d, self.gather_pb[d], 0) < self.search_parked() and recon_free(d)):
                prefetch = d
        pick_reads = pick is not None and views[pick[0]]["read"]
        if pick_reads:
            prefetch = None
        orig_fetch = None
        if pick is None and orig_free and any(orig_want):
            orig_fetch = max(i for i in range(4) if orig_want[i])

        # where the issue slot went
        signals = {
            "search": search, "pick": pick, "state": list(self.state),
            "switch": [v["switch"] for v in views], "final": [v["final"] for v in views],
            "neighbors_in": neighbors_in, "leaf_root": self.leaf_root, "leaf_due": leaf_due,
            "memory_ok": [v["memory_ok"] for v in views], "orig_ok": [v["orig_ok"] for v in views],
            "parked": [v["parked"] for v in views], "park_waiting": list(park_waiting),
            "final_active": self.final_active, "queue_ready": queue_ready, "credit_ok": credit_ok,
            "orig_want": any(orig_want), "orig_free": orig_free}
        self.slots.append((c, self.ctu, slot_reason(signals), depth3_parking_hold(signals)))

        # reconstruction memory ports, where merge parking comes after the write and the reads
        merge_read = None
        if pick_reads:
            view = views[pick[0]]
            merge_read = (pick[0], block_address(pick[0], view["pb"], view["block"]))
        elif prefetch is not None:
            merge_read = (prefetch, block_address(prefetch, self.gather_pb[prefetch], 0))
        self.advance_merge(c, bypass, merge_read)

        # next PB of a depth to gather
        setup = None
        if search:
            for d in range(4):
                if not self.gather_valid[d] and not self.scan_end(d):
                    setup = d

        # reference builder
        reads = self.advance_gathers(c, bypass, recon_done, fills, captured) if search else (None, False)

        # contexts
        for d in range(4):
            if self.leaf_countdown[d]:
                self.leaf_countdown[d] -= 1
        if search:
            for d, pb in leafs:
                if self.state[d] == LEAF:
                    self.state[d] = EMPTY if d == 0 else FINAL_READY
                if d == 0:
                    self.leaf_root = True
                self.leaves += 1
                self.last_leaf = c
        if pick is not None:
            self.issue(c, pick, views[pick[0]])
        if setup is not None:
            self.gather_valid[setup] = True
            if setup == 0:
                self.gather_window = self.scan_index[0]
                self.gather_pb[0] = self.scan_index[0] & 3
                original = self.scan_index[0] < 4 * P
            else:
                self.gather_pb[setup] = self.scan_index[setup]
                original = False
            self.scan_index[setup] += 1
            self.gathers[setup] = Gather(setup, self.gather_pb[setup], original, c + 1, self.outside)
        if prefetch is not None:
            self.slot_loaded[prefetch] = True
        if orig_fetch is not None:
            self.orig_loaded[orig_fetch] = True

        # cycles since the last depth-3 final block
        if pick is not None and pick[0] == 3 and pick[1]:
            self.depth3_idle = 0
        elif self.depth3_idle != 63:
            self.depth3_idle += 1

        # credits of the east skid buffer
        self.credits += (1 if pred_credit else 0) - (1 if pick is not None and pick[1] else 0)

        # room left before the next transform block's final pass, registered a cycle early
        root_pending = self.gather_valid[0] and self.gather_window >= 4 * P and (self.gather_window & 3) != 0
        left = self.root_mark - self.returned_words
        self.final_room = [True, not root_pending or left > 85, not root_pending or left > 25,
                           not root_pending or left > 10]
        if pol.root_windowed:
            self.final_room = [True] * 4
        if self.started_final is not None:
            if self.started_final == 0:
                self.root_mark = self.sent_words + 64
            self.sent_words += WORDS[self.started_final]
        self.started_final = pick[0] if pick is not None and pick[2] else None
        if bypass is not None:
            self.returned_words += 1

        self.recon_read, self.orig_read = reads
        self.advance_ctu(c)

    def issue(self, c, pick, view):
        lat = self.latency
        d, final, final_start = pick
        P = self.passes
        blocks = SIDE[d] * SIDE[d]
        if view["switch"]:
            self.gather_valid[d] = False
            self.current_pb[d] = self.gather_pb[d]
            self.slot_loaded[d] = False
            self.orig_loaded[d] = False
            if d == 0:
                self.current_window = self.gather_window
            self.log["releases"][d].append(c)
            self.log["released"][d].add(self.gather_pb[d])
        block = view["block"]
        self.current_block[d] = block + 1
        self.current_pass[d] = view["passno"]
        if view["final"]:
            self.state[d] = FINAL
            self.final_active = True
            self.final_depth = d
        else:
            self.state[d] = CANDIDATE
        if final_start:
            self.events[c + 2].append(("queued",))
            self.log["finals"].append((d, view["pb"], c))
        if final:
            self.events[c + lat.lane + lat.tap + lat.east + 1].append(("credit",))
        if block == blocks - 1:
            self.current_block[d] = 0
            if view["final"]:
                self.state[d] = EMPTY
                self.final_active = False
                self.send_returns(c, d, view["pb"])
            elif d == 0:
                if view["passno"] == P - 1 and view["pb"] == 3:
                    self.state[d] = LEAF
                    self.events[c + lat.leaf].append(("leaf", 0, 0))
                else:
                    self.state[d] = EMPTY
            elif view["passno"] == P - 1:
                self.state[d] = LEAF
                self.leaf_countdown[d] = lat.leaf_wait
                self.events[c + lat.leaf].append(("leaf", d, view["pb"]))
            else:
                self.current_pass[d] = view["passno"] + 1

    def send_returns(self, c, depth, pb):
        # the partner returns a PB in order, 16 cycles after taking its last word, one word a cycle
        lat = self.latency
        last_out = c + lat.lane + lat.tap + lat.east
        first = max(last_out + lat.partner + (lat.root_return_delay if (depth, pb) == (0, 3) else 0), self.pin_free)
        size = WORDS[depth]
        for word in range(size):
            self.events[first + word + 1].append(("bypass", depth, pb, word, word == size - 1))
        last = first + size - 1
        self.pin_free = last + 1
        self.events[last + 1].append(("returned",))
        self.events[last + 3].append(("done", depth, pb))
        self.log["returns"][(depth, pb)] = (first + 1, last + 1)

    def advance_merge(self, c, bypass, merge_read):
        pol = self.policy

        # end-of-CTU line reads, one at a time, from the decided depth of each area
        line = None
        if self.line_queue and c >= self.line_from:
            k, depth = self.line_queue[0]
            if self.policy.arm == "root" and depth == 0:
                line = -1
            elif depth not in (self.write_stage, self.read_stage, self.merge_stage) and not (
                    not pol.lines_over_parking and self.park and self.park[0][0] == depth):
                line = depth
            if line is not None:
                self.line_queue.pop(0)
                self.line_reads_started = True
                self.line_reads.append((self.ctu, k, c))
                if line >= 0:
                    column, row = (15, k) if k < 16 else (k - 16, 15)
                    self.accesses.append((self.ctu, depth, 16 * row + column, c, "line read"))
                if not self.line_queue:
                    self.lines_end = c + 4

        # a write, neighbor read, merge read or line read of this cycle keeps a word from parking
        fire = False
        if self.park:
            depth = self.park[0][0]
            fire = depth not in (self.write_stage, self.read_stage, self.merge_stage) and not (
                pol.lines_over_parking and line == depth)
        self.park_waiting = [bool(self.park) and self.park[0][0] == d for d in range(4)]
        taken_park = bool(self.fifo) and self.park_ready
        if fire:
            depth, word = self.park.pop(0)
            self.parks[(self.parked_of, depth, STREAM[word][1])] = c
            self.events[c + 2].append(("parked", self.parked_of))
        if taken_park:
            self.park.append(self.fifo.pop(0))
        self.park_ready = len(self.park) < 2

        # merge stream at the west pins, with no gaps
        if self.merge_in is not None:
            self.fifo.append((self.merge_in, self.merge_word))
        self.merge_in = None
        taken = self.merge_armed and self.merge_ready and self.merge_ctu < len(self.case.records)
        if taken:
            self.merge_in = STREAM[self.merge_taken][0]
            self.merge_word = self.merge_taken
            self.merge_taken += 1
            if self.merge_taken == 1024:
                self.merge_armed = False
        count = len(self.fifo) + (1 if self.merge_in is not None else 0)
        self.merge_ready = self.merge_armed and count < (3 if taken else 4)
        if pol.arm == "root" and self.merge_ctu > self.lines_done_of + 1:
            self.merge_ready = self.merge_ready and self.merge_taken + (1 if taken else 0) < pol.hold_at

        # a neighbor read that meets the write of its memory is dropped and read again
        self.write_stage = bypass[0] if bypass is not None else None
        if bypass is not None:
            depth, pb, word, _ = bypass
            self.accesses.append((self.ctu, depth, block_address(depth, pb, word), c + 1, "write"))
        self.read_stage = None
        if self.recon_read is not None:
            depth, g, u = self.recon_read
            dropped = bypass is not None and bypass[0] == depth
            self.events[c + 3].append(("fill", g, u, dropped))
            if not dropped:
                self.read_stage = depth
                column, row = u.position
                self.accesses.append((self.ctu, depth, 16 * row + column, c + 1, "neighbor read"))
        self.merge_stage = merge_read[0] if merge_read is not None else None
        if merge_read is not None:
            self.accesses.append((self.ctu, merge_read[0], merge_read[1], c + 1, "merge read"))

    def capture(self, c, bypass):
        # a word at the east port loads the units of the gathers that it feeds
        captured = set()
        if bypass is None:
            return captured
        depth, pb, word, _ = bypass
        x0, y0 = pb_origin(depth, pb)
        position = (x0 + word % SIDE[depth], y0 + word // SIDE[depth])
        for g in self.gathers:
            if g is None or g.original or g.depth != depth or not self.gather_valid[g.depth]:
                continue
            if c - 1 < g.active_at:
                continue
            for u in g.units:
                if u.inside and u.position == position and u.have_at > c:
                    u.ready_at = min(u.ready_at, c)
                    u.have_at = c + 1
                    captured.add(g.depth)
        return captured

    def advance_gathers(self, c, bypass, recon_done, fills, captured):
        if recon_done is not None:
            depth, pb = recon_done
            self.done_index[depth] = max(self.done_index[depth], pb + 1)
            for g in self.gathers:
                if g is not None:
                    for u in g.units:
                        u.waiting = False

        # fills of reads and outside loads; a capture in the same cycle drops a fill of its depth
        for g, u, dropped in fills:
            if g is not self.gathers[g.depth]:
                continue
            if dropped or g.depth in captured:
                u.requested = False
                u.retry_at = c + 1
            elif u.have_at > c:
                u.ready_at = min(u.ready_at, c + 1)
                u.have_at = c + 1

        # act on the unit placed last cycle: read it, load it from outside, or wait for its PB
        read = None
        orig_read = False
        if self.act is not None:
            g, u = self.act
            u.visiting = False
            if g is self.gathers[g.depth] and self.gather_valid[g.depth]:
                u.walked = True
                u.walked_at = c
                if u.available and u.have_at > c:
                    if u.inside and not (g.original or u.source < self.done_index[g.depth]):
                        u.waiting = True
                    else:
                        u.requested = True
                        if not u.inside:
                            self.events[c + 4].append(("fill", g, u, False))
                        elif g.original:
                            orig_read = True
                            self.events[c + 4].append(("fill", g, u, False))
                        else:
                            read = (g.depth, g, u)
        self.act = self.walk
        self.walk = None

        # place the lowest unit of the depth chosen last cycle, the deepest with work
        if self.chosen is not None:
            g = self.gathers[self.chosen]
            if g is not None and self.gather_valid[g.depth] and c >= g.active_at:
                units = g.actionable(c)
                if units:
                    units[0].visiting = True
                    self.walk = (g, units[0])
        self.chosen = None
        for d in range(4):
            g = self.gathers[d]
            if g is not None and self.gather_valid[d] and c >= g.active_at and g.actionable(c):
                self.chosen = d
        return read, orig_read

    def advance_ctu(self, c):
        lat = self.latency
        pol = self.policy
        count = len(self.case.records)
        if self.ctu_state == SEARCH and self.decided_at is None and self.leaves == 85:
            self.decided_at = self.last_leaf + lat.decide
        if self.decided_at == c:
            records = self.case.records[self.ctu]
            last = c + lat.record_first + pol.record_cycles * (records - 1)
            self.decided_cycles.append(c)
            self.record_ends.append(last)
            self.records_done_at = last + 1
        if self.decided_at is not None and c == self.decided_at + 1:
            self.decided_seen = True
        if self.records_done_at == c:
            self.records_pending = False

        if self.ctu_state == IDLE:
            n = self.ctu + 1
            ready = n < count and c >= self.orig_ready_at.get(n, math.inf)
            if ready and not self.search_release and not self.records_pending:
                if self.ctu >= 0:
                    self.logs.append(self.log)
                self.ctu = n
                self.ctu_state = SEARCH
                self.start_at = c + 1
                self.starts.append(c + 1)
                self.records_pending = True
            self.search_release = False
        elif self.ctu_state == SEARCH and c > self.start_at:
            # the last readers of the regions that the successor's first 448 merge words overwrite have started
            root_done = self.scan_end(0) and not self.gather_valid[0] and self.state[0] == EMPTY
            if pol.root_arm_written:
                root_done = root_done and self.root_written_at is not None and c >= self.root_written_at
            regions_done = regions_released(self.log["released"])
            if (pol.arm == "root" and root_done and regions_done and self.parked_of == self.ctu
                    and self.parked == 1024 and self.ctu + 1 < count):
                self.arm(c + 1)
            done = all(self.scan_end(d) and not self.gather_valid[d] and self.state[d] == EMPTY for d in range(4))
            if done and self.decided_seen and self.queue_count == 0:
                self.ctu_state = LINES
                self.lines_end = c + lat.lines + lat.south_hold
                self.line_starts.append(c + 1)
                if (pol.arm == "lines" and not pol.arm_at_first_read and self.parked_of == self.ctu
                        and self.parked == 1024 and self.ctu + 1 < count):
                    self.arm(c + 1)
                depths = self.case.line_depths[self.ctu] if self.case.line_depths else [0] * 31
                self.line_queue = [(k, depth) for k, depth in enumerate(depths)]
                self.line_reads_started = False
                # the line reads wait while the south buffer still holds the previous CTU's line
                self.line_from = c + 4 + lat.south_hold
        elif self.ctu_state == LINES:
            line_arm = pol.arm == "lines" or (pol.arm == "root" and pol.arm_at_first_read)
            if pol.arm_at_first_read:
                line_arm = line_arm and self.line_reads_started
            if line_arm and self.parked_of == self.ctu and self.parked == 1024 and self.ctu + 1 < count:
                self.arm(c + 1)
            if not self.line_queue and c >= self.lines_end:
                self.ctu_state = MERGE
                self.lines_done_of = self.ctu
        elif self.ctu_state == MERGE:
            self.ctu_state = END
        elif self.ctu_state == END:
            self.ctu_state = IDLE
            self.search_release = True
            if self.parked_of == self.ctu and self.ctu + 1 < count:
                self.arm(c + 1)
            self.orig_ready_at[self.ctu + 2] = c + 259

    def arm(self, c):
        self.arms.append(c)
        self.events[c].append(("arm",))


# Summaries

def hazards(engine):
    """Accesses of a CTU to a reconstruction memory address that its successor's merge parking wrote first."""
    found = []
    for ctu, depth, address, cycle, kind in engine.accesses:
        parked = engine.parks.get((ctu + 1, depth, address))
        if parked is not None and parked <= cycle:
            found.append((ctu, depth, address, cycle, kind, parked))
    return found


def turnaround(engine):
    """Cycles from the capture of each PB's last returned word to the pick of its Z-order successor.

    One entry (CTU, depth, PB, cycles) for each successor, the four transform blocks' final passes at depth 0.
    The successor reaches the lane inputs 5 cycles after the word was at the pins when it is picked in the
    cycle of the capture, so every value above 0 misses the turnaround."""
    found = []
    for ctu, log in enumerate(engine.logs):
        for depth in range(4):
            releases = log["releases"][depth]
            if depth == 0:
                releases = releases[4 * engine.passes:]
            for pb in range(1, len(releases)):
                captured = log["returns"][(depth, pb - 1)][1]
                found.append((ctu, depth, pb, releases[pb] - captured))
    return found


def chain_summary(releases, big_finals, parking_holds, arm, decided, decided_before, record_tail,
                  record_tail_before):
    """Split the interval between the last records of two CTUs along the depth-3 chain."""
    base = 0
    big = 0
    parking = 0
    for k in range(1, len(releases)):
        step = releases[k] - releases[k - 1]
        expected = CHAIN_STEP if k % 8 else BREAK_STEP
        base += expected
        if any(releases[k - 1] - 64 <= start < releases[k] for start in big_finals):
            big += step - expected
        else:
            held = sum(1 for cycle in parking_holds if releases[k - 1] <= cycle < releases[k])
            parking += min(held, step - expected)
    chain = releases[-1] - releases[0]
    return [
        ("previous CTU's decision to its successor's merge stream", arm - decided_before),
        ("merge stream to the first depth-3 block", releases[0] - arm),
        ("depth-3 chain, 56 steps of 50 and 7 of 22 cycles", base),
        ("64-word final passes and returns in the chain", big),
        ("depth-3 merge reads held by parking", parking),
        ("other stalls of the chain", chain - base - big - parking),
        ("last depth-3 block to the decision", decided - releases[-1]),
        ("period, decision to decision", decided - decided_before),
        ("last record after the decision, less the previous CTU's", record_tail - record_tail_before),
        ("ctu_cycles (interval between last records)", decided - decided_before + record_tail - record_tail_before),
    ]


def engine_summary(engine, result):
    n = result["figure_ctu"]
    log = engine.logs[n]
    releases = log["releases"][3]
    big_finals = [c for d, pb, c in log["finals"] if d < 2]
    arm = max([a for a in result["arms"] if a <= releases[0]], default=log["start"])
    holds = [cycle for cycle, ctu, reason, hold in engine.slots if hold]
    decided = result["decided"]
    ends = result["record_ends"]
    return chain_summary(releases, big_finals, holds, arm, decided[n], decided[n - 1],
                         ends[n] - decided[n], ends[n - 1] - decided[n - 1])


def slot_table(engine, result):
    # issue slots of the interval that sets ctu_cycles
    n = result["figure_ctu"]
    ends = result["record_ends"]
    table = Counter(reason for cycle, ctu, reason, hold in engine.slots if ends[n - 1] < cycle <= ends[n])
    return [(reason, table[reason]) for reason in SLOT_ORDER]


def run(case, policy="rtl", latency=None):
    engine = Engine(case, POLICIES[policy] if isinstance(policy, str) else policy, latency)
    return engine, engine.run()


def report(case, policy, engine, result, tables):
    print(f"case {case.name}, {len(case.records)} CTUs, {case.modes} modes, policy {policy}")
    print(f"  ctu_cycles {result['ctu_cycles']} (intervals between last records from the third CTU on: "
          f"{', '.join(str(value) for value in result['intervals'])})")
    print(f"  decision to decision: {', '.join(str(value) for value in result['periods'])}")
    verdict = "fits" if result["ctu_cycles"] <= 4096 else "does not fit"
    print(f"  {verdict} in 4096 cycles")
    if tables:
        print(f"  interval of CTU {result['figure_ctu']} along the depth-3 chain:")
        for name, value in engine_summary(engine, result):
            print(f"    {name:60s} {value:6d}")
        print("  issue slots of that interval:")
        for name, value in slot_table(engine, result):
            print(f"    {name:60s} {value:6d}")


def main():
    parser = argparse.ArgumentParser(
        description="Cycle-level model of the sequencer, the reference builder's walk, the east port and the "
        "merge parking, run over a test case with early skip off. It prints ctu_cycles as the workload run of "
        "the testbench measures it: the longest interval between the last decision records of two consecutive "
        "CTUs, from the third CTU on.")
    parser.add_argument("--case", default="workload",
                        help="folder under tests/cases (default workload), or alternating_1 or alternating_85, six "
                        "CTUs with 1 and 85 records in turn from the one named")
    parser.add_argument("--policy", choices=sorted(POLICIES), action="append",
                        help="; ".join(f"{name}: {text}" for name, text in POLICY_HELP.items())
                        + " (default rtl; may be repeated)")
    parser.add_argument("--tables", action="store_true",
                        help="print where the cycles of the measured interval go")
    parser.add_argument("--trace", metavar="FILE", help="write the reason of every issue slot: cycle ctu reason")
    arguments = parser.parse_args()

    try:
        case = get_case(arguments.case)
    except (OSError, ValueError) as error:
        parser.error(str(error))
    for policy in arguments.policy or ["rtl"]:
        engine, result = run(case, policy)
        report(case, policy, engine, result, arguments.tables)
        late = [entry for entry in turnaround(engine) if entry[3] > 0]
        print(f"  successors picked after their predecessor's last word was captured: {len(late)}"
              + (f", at most {max(entry[3] for entry in late)} cycles" if late else ""))
        found = hazards(engine)
        print(f"  accesses after the successor's parking of the same word: {len(found)}")
        if arguments.trace:
            name = arguments.trace if len(arguments.policy or ["rtl"]) == 1 else f"{arguments.trace}.{policy}"
            with open(name, "w") as trace:
                for cycle, ctu, reason, hold in engine.slots:
                    trace.write(f"{cycle} {ctu} {reason}\n")
            print(f"  trace written to {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
