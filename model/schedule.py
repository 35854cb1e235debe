#!/usr/bin/env python3
# Tempest-RDO sequencer schedule model

import argparse
import math
import sys
from dataclasses import dataclass

GRID = (32, 32, 16, 8)
PB_COUNT = (4, 4, 16, 64)
NEVER = math.inf

# cycles after a depth-3 final block in which a depth-1 or depth-2 final pass may start, and
# the cycles without one after which depth 3 counts as stalled
FINAL_WINDOW = 14
DEPTH3_STALLED = 48


@dataclass
class Latency:
    decide: int = 12
    tap: int = 2
    east: int = 1
    partner: int = 16
    turnaround: int = 5
    window: int = 4
    merge: int = 3
    tree: int = 4
    lines: int = 31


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


def merge_offsets():
    offsets = {}
    position = 0

    def visit(depth, index):
        nonlocal position
        offsets[(depth, index)] = position
        position += (64 >> depth) ** 2 // 16
        if depth < 3:
            for child in range(4):
                visit(depth + 1, 4 * index + child)

    visit(0, 0)
    return offsets


def pass_words(depth, index, offsets):
    # list the merge word of each block in issue order
    base = offsets[(depth, index if depth else 0)]
    if depth == 0:
        words = []
        for block in range(4):
            column, row = morton_position(block)
            for by in range(8):
                for bx in range(8):
                    words.append(base + 16 * (8 * row + by) + 8 * column + bx)
        return words
    blocks = ((64 >> depth) // 4) ** 2
    return [base + i for i in range(blocks)]


class Context:
    def __init__(self, depth):
        self.depth = depth
        self.pb = 0
        self.phase = "candidate"
        self.pass_number = 0
        self.block = 0
        self.window_ready = 0
        self.leaf_time = NEVER


class Schedule:
    def __init__(self, lanes, modes, merge_on_lane, latency, early_skip=False, policy="release"):
        self.early_skip = early_skip
        self.policy = policy
        self.lanes = lanes
        self.modes = modes
        self.merge_on_lane = merge_on_lane
        self.latency = latency
        self.candidates = modes + (1 if merge_on_lane else 0)
        self.passes = math.ceil(self.candidates / lanes)
        self.offsets = merge_offsets()
        self.words = {}
        for depth in range(4):
            for index in range(1 if depth == 0 else PB_COUNT[depth]):
                self.words[(depth, index)] = pass_words(depth, index, self.offsets)
        self.dependencies = {
            (depth, index): neighbor_pbs(depth, index)
            for depth in range(4)
            for index in range(PB_COUNT[depth])
        }

    def lanes_busy(self, pass_number):
        return min(self.lanes, self.candidates - self.lanes * pass_number)

    def run(self):
        latency = self.latency
        contexts = [Context(depth) for depth in range(4)]
        for context in contexts:
            context.window_ready = latency.window
        recon_ready = {}
        skip_known = {}
        leaf_times = []
        final = None
        return_end = -1
        last_return = 0
        lane_slots = 0
        issue_cycles = 0
        first_issue = None
        depth3_starts = []
        trace = []
        cycle = 0

        # find the earliest cycle a candidate block of a context may issue
        def candidate_ready(context):
            depth = context.depth
            if context.phase != "candidate":
                return NEVER
            ready = context.window_ready
            if depth > 0:
                # wait for the parent's merge cost only where a skip can prune
                if self.early_skip:
                    ready = max(ready, skip_known.get((depth - 1, context.pb >> 2), NEVER))
                for other in self.dependencies[(depth, context.pb)]:
                    ready = max(ready, recon_ready.get((depth, other), NEVER))
            if context.pass_number == 0:
                word = self.words[(depth, 0 if depth == 0 else context.pb)][context.block]
                ready = max(ready, word + latency.merge)
            return ready

        def final_ready(context):
            if context.phase != "final":
                return NEVER
            ready = max(context.leaf_time, context.window_ready)
            if context.depth == 0:
                for other in self.dependencies[(0, context.pb)]:
                    ready = max(ready, recon_ready.get((0, other), NEVER))
            return ready

        def final_size(context):
            size = GRID[context.depth] if context.depth == 0 else 64 >> context.depth
            return (size // 4) ** 2

        def between_pbs(context):
            return context.phase == "candidate" and context.pass_number == 0 and context.block == 0

        # final pass of depth 1 or 2 under the release policy
        def big_final_allowed(context):
            depth3 = contexts[3]
            if depth3.phase != "done" and not between_pbs(depth3):
                return False
            since = cycle - last_depth3_final
            if depth3.phase != "done" and FINAL_WINDOW < since < DEPTH3_STALLED:
                return False
            # leave the lanes free for the next transform block's final pass
            root = contexts[0]
            if root.phase == "final" and root.pb > 0 and (0, root.pb - 1) in return_ends:
                blocks = final_size(context)
                if return_ends[(0, root.pb - 1)] - cycle < blocks + blocks // 4 + 4:
                    return False
            return True

        def issue_candidate(context):
            nonlocal first_issue, lane_slots, issue_cycles
            if first_issue is None:
                first_issue = cycle
            if context.depth == 3 and context.pass_number == 0 and context.block == 0:
                depth3_starts.append(cycle)
            trace.append((cycle, context.depth, context.pb, f"pass{context.pass_number}", context.block))
            lane_slots += self.lanes_busy(context.pass_number)
            issue_cycles += 1
            context.block += 1
            words = self.words[(context.depth, 0 if context.depth == 0 else context.pb)]
            if context.block == len(words):
                known = cycle + 1 + latency.decide
                if context.pass_number == 0 and context.depth < 3:
                    key = (context.depth, 0 if context.depth == 0 else context.pb)
                    skip_known[key] = known
                context.block = 0
                context.pass_number += 1
                if context.pass_number == self.passes:
                    context.phase = "final"
                    context.leaf_time = known
                    leaf_times.append(known)

        def issue_final():
            nonlocal final, lane_slots, issue_cycles, return_end, last_return, last_depth3_final
            context, blocks, issued = final
            trace.append((cycle, context.depth, context.pb, "final", issued))
            final[2] += 1
            lane_slots += 1
            issue_cycles += 1
            if context.depth == 3:
                last_depth3_final = cycle
            if final[2] == blocks:
                taken = cycle + latency.tap + latency.east
                start = max(taken + latency.partner, return_end + 1)
                return_end = start + blocks - 1
                last_return = return_end
                return_ends[(context.depth, context.pb)] = return_end
                recon_ready[(context.depth, context.pb)] = return_end + latency.turnaround
                context.pb += 1
                context.window_ready = cycle + latency.window
                final = None
                if context.pb == PB_COUNT[context.depth]:
                    context.phase = "done"
                elif context.depth > 0:
                    context.phase = "candidate"
                    context.pass_number = 0
                    context.block = 0

        return_ends = {}
        last_depth3_final = -DEPTH3_STALLED

        while any(context.phase != "done" for context in contexts):
            if cycle > 100000:
                raise RuntimeError("schedule does not finish")

            if self.policy == "depth3-first":
                # start the deepest ready final pass, which then runs to its end
                if final is None:
                    for context in reversed(contexts):
                        if final_ready(context) <= cycle:
                            final = [context, final_size(context), 0]
                            break
                if final is not None:
                    issue_final()
                else:
                    for context in reversed(contexts):
                        if candidate_ready(context) <= cycle:
                            issue_candidate(context)
                            break
                cycle += 1
                continue

            # a PB whose neighbors are in takes the lanes for its first block
            released = None
            for context in reversed(contexts):
                if context.depth > 0 and between_pbs(context) and candidate_ready(context) <= cycle:
                    released = context
                    break
            root = contexts[0]
            if released is None and final is None and final_ready(root) <= cycle:
                final = [root, final_size(root), 0]
                issue_final()
            elif released is not None:
                issue_candidate(released)
            elif final is not None:
                issue_final()
            elif final_ready(contexts[3]) <= cycle:
                final = [contexts[3], final_size(contexts[3]), 0]
                issue_final()
            elif candidate_ready(contexts[3]) <= cycle:
                issue_candidate(contexts[3])
            else:
                ready = [context for context in contexts[1:3]
                         if final_ready(context) <= cycle and big_final_allowed(context)]
                if ready:
                    final = [ready[-1], final_size(ready[-1]), 0]
                    issue_final()
                else:
                    for context in reversed(contexts[:3]):
                        if candidate_ready(context) <= cycle:
                            issue_candidate(context)
                            break

            cycle += 1

        decided = max(leaf_times) + latency.tree
        lines_out = max(decided, last_return + 1) + latency.lines
        return {
            "passes": self.passes,
            "ctu_cycles": lines_out,
            "first_issue": first_issue,
            "last_return": last_return,
            "decided": decided,
            "lane_utilization": lane_slots / (self.lanes * lines_out),
            "issue_utilization": issue_cycles / lines_out,
            "depth3_start": depth3_starts[0],
            "depth3_interval": (depth3_starts[-1] - depth3_starts[0]) / (len(depth3_starts) - 1),
            "depth3_starts": depth3_starts,
            "trace": trace,
        }


def report(name, result):
    print(f"{name}: {result['passes']} candidate passes")
    print(f"ctu_cycles {result['ctu_cycles']}")
    print(f"  first block at cycle {result['first_issue']}, first depth-3 node at {result['depth3_start']}, "
          f"{result['depth3_interval']:.1f} cycles per depth-3 node")
    print(f"  last reconstructed word at {result['last_return']}, CTU decided at {result['decided']}")
    print(f"  lane utilization {100 * result['lane_utilization']:.1f} %, "
          f"issue slots used {100 * result['issue_utilization']:.1f} %")
    verdict = "fits" if result["ctu_cycles"] <= 4096 else "does not fit"
    print(f"  {verdict} in 4096 cycles")


def main():
    defaults = Latency()
    parser = argparse.ArgumentParser(
        description="Cycle-level model of the sequencer schedule of one CTU in which no node is skipped. "
        "It prints ctu_cycles (CTU start to the next CTU start) and the lane utilization "
        "for 4 lanes with the merge SATD unit and for 5 lanes that take the merge candidate.")
    parser.add_argument("--modes", type=int, default=8, help="NUM_MODES, 1 to 8 (default 8)")
    parser.add_argument("--lanes", type=int, help="run this lane count only, with the merge SATD unit")
    parser.add_argument("--decide", type=int, default=defaults.decide,
                        help="last block of a pass at the lanes to its decision usable by the sequencer")
    parser.add_argument("--tap", type=int, default=defaults.tap,
                        help="lane input to the prediction and residual tap")
    parser.add_argument("--east", type=int, default=defaults.east, help="east port register")
    parser.add_argument("--partner", type=int, default=defaults.partner,
                        help="partner delay from the last prediction word taken to the first return word")
    parser.add_argument("--turnaround", type=int, default=defaults.turnaround,
                        help="last reconstructed word at the east port to the successor at the lanes")
    parser.add_argument("--window", type=int, default=defaults.window,
                        help="last final-pass block to the next window of the same depth")
    parser.add_argument("--merge", type=int, default=defaults.merge,
                        help="merge word at the west port to its use by merge SATD")
    parser.add_argument("--tree", type=int, default=defaults.tree,
                        help="last leaf winner to the CTU decision")
    parser.add_argument("--early-skip", action="store_true",
                        help="CTRL.EARLY_SKIP set: children wait for the parent's merge cost")
    parser.add_argument("--policy", choices=("release", "depth3-first"), default="release",
                        help="release (default): a PB whose neighbors are in takes the lanes for its first block, "
                        "final passes run ahead of depth-3 candidates, and a final pass of depth 1 or 2 starts only "
                        f"within {FINAL_WINDOW} cycles of a depth-3 final pass; depth3-first: the deepest ready "
                        "final pass starts at once and runs to its end")
    parser.add_argument("--trace", metavar="FILE",
                        help="write every issued block as: cycle depth pb pass block")
    parser.add_argument("--lines", type=int, default=defaults.lines,
                        help="reading the right column and bottom row after the decision")
    arguments = parser.parse_args()

    if not 1 <= arguments.modes <= 8:
        parser.error("--modes must be 1 to 8")
    latency = Latency(arguments.decide, arguments.tap, arguments.east, arguments.partner,
                      arguments.turnaround, arguments.window, arguments.merge,
                      arguments.tree, arguments.lines)
    print("latencies: " + ", ".join(f"{key} {value}" for key, value in vars(latency).items()))

    if arguments.lanes:
        configurations = [(arguments.lanes, False)]
    else:
        configurations = [(4, False), (5, True)]
    for lanes, merge_on_lane in configurations:
        result = Schedule(lanes, arguments.modes, merge_on_lane, latency, arguments.early_skip, arguments.policy).run()
        kind = "merge on a lane" if merge_on_lane else "merge SATD unit"
        skip = "early skip on" if arguments.early_skip else "early skip off"
        report(f"LANES={lanes}, {kind}, {arguments.modes} modes, {skip}, {arguments.policy} policy", result)
        if arguments.trace:
            name = arguments.trace if len(configurations) == 1 else f"{arguments.trace}.lanes{lanes}"
            with open(name, "w") as trace:
                for entry in result["trace"]:
                    trace.write(" ".join(str(value) for value in entry) + "\n")
            print(f"  trace written to {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
