#!/usr/bin/env python3
"""Turnaround from a PB's last reconstructed word to its Z-order successor at the lanes."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cant_run, hook_command, need_file, report, run_logged, tail  # noqa: E402

LIMIT_CYCLES = 5
PBS_BY_DEPTH = {0: 4, 1: 4, 2: 16, 3: 64}
CTRL_OFFSET = 0x004
EARLY_SKIP_BIT = 1
PB_LINE = re.compile(r"^PB ctu=(\d+) depth=(\d) pb=(\d+) returned=(-?\d+) neighbors=(-?\d+) ready=(-?\d+) "
                     r"picked=(-?\d+) entered=(-?\d+)$")


def early_skip(regs_path):
    """EARLY_SKIP of the last CTRL write of the case."""
    need_file(regs_path, "register file")
    value = None
    for line in open(regs_path).read().splitlines()[1:]:
        word = int(line.strip(), 16)
        if word >> 32 == CTRL_OFFSET:
            value = word & 0xFFFF_FFFF
    if value is None:
        raise CheckError(f"{regs_path} writes no CTRL")
    return (value >> EARLY_SKIP_BIT) & 1


def read_times(log):
    times = defaultdict(dict)
    done = None
    bench = None
    for line in open(log, errors="replace"):
        line = line.strip()
        match = PB_LINE.match(line)
        if match:
            ctu, depth, pb, *cycles = map(int, match.groups())
            times[ctu, depth][pb] = dict(zip(("returned", "neighbors", "ready", "picked", "entered"), cycles))
        elif line.startswith("TURNAROUND DONE"):
            done = line
        elif line in ("BENCH PASS",) or line.startswith("BENCH FAIL"):
            bench = line
    return times, done, bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulation hook: MODE LOG TOP SOURCES... PLUSARGS...")
    parser.add_argument("--sources", nargs="+", help="RTL in compile order; default: the design file's list")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", default=[], help="models of the memories and clock gates")
    parser.add_argument("--bench", default="tb/tempest_rdo_tb.sv")
    parser.add_argument("--monitor", default="tests/checks/turnaround_tb.sv")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--work", default="build/checks/turnaround")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--log", help="judge the log of an earlier run instead of simulating")
    args = parser.parse_args()
    name = "turnaround"
    try:
        design = json.load(open(args.design))
        sources = args.sources or design["files"]
        for path in [*sources, *args.models, args.bench, args.monitor]:
            need_file(path, "source")
        if early_skip(os.path.join("tests/cases", args.case, "regs.hex")):
            raise CheckError(f"case {args.case} runs with early skip on, where successors may wait for skip decisions")

        # Run the case with the monitor wrapped around the testbench
        print(f"{name}: case {args.case}, early skip off", flush=True)
        if args.log:
            log = need_file(args.log, "log")
            status = 0
            print(f"  judging {log}")
        else:
            log = os.path.join(args.work, f"{args.case}.log")
            period = design["clocks"][0]["period_ns"]
            command = hook_command(args.sim) + ["rtl", log, "turnaround_tb", *sources, *args.models, args.bench,
                                                 args.monitor, "+test=workload", f"+case={args.case}",
                                                 f"+period_ns={period}"]
            status = run_logged(command, log, args.timeout)
        times, done, bench = read_times(log)
        if bench != "BENCH PASS" or status != 0:
            raise CheckError(f"the case did not pass the testbench ({bench or 'no verdict'}, exit {status}): "
                             f"{' | '.join(tail(log, 3))}")
        if not done or not times:
            raise CheckError(f"the monitor gave no times: {' | '.join(tail(log, 3))}")
        print(f"  {done}")

        # Each PB against its Z-order predecessor of the same depth and CTU
        figures = defaultdict(Counter)
        free_figures = defaultdict(Counter)
        neighbor_figures = defaultdict(Counter)
        by_child = defaultdict(Counter)
        early = Counter()
        waited = Counter()
        worst = None
        ctus = sorted({ctu for ctu, _ in times})
        for ctu in ctus:
            for depth, count in PBS_BY_DEPTH.items():
                pbs = times.get((ctu, depth), {})
                for pb in range(1, count):
                    if pb - 1 not in pbs or pb not in pbs or pbs[pb - 1]["returned"] < 0 \
                            or min(pbs[pb]["neighbors"], pbs[pb]["ready"], pbs[pb]["picked"], pbs[pb]["entered"]) < 0:
                        raise CheckError(f"CTU {ctu} depth {depth}: no times for PB {pb - 1} returned or PB {pb} entered")
                    returned = pbs[pb - 1]["returned"]
                    own = pbs[pb]
                    figure = own["entered"] - returned
                    if figure <= 0:
                        early[depth] += 1
                        continue
                    figures[depth][figure] += 1
                    if worst is None or figure > worst[0]:
                        worst = (figure, ctu, depth, pb)

                    # The same PB had the lanes been free: ready to issue, then the fixed way to the lane inputs
                    way = own["entered"] - own["picked"]
                    free_figures[depth][own["ready"] - returned + way] += 1
                    neighbor_figures[depth][own["neighbors"] - returned + way] += 1
                    by_child[pb % 4][own["neighbors"] - returned + way] += 1
                    if figure > LIMIT_CYCLES and own["picked"] > own["ready"]:
                        waited[depth] += 1

        # Distribution by depth
        print(f"{name}: cycles from the last reconstructed word of a PB to its successor's first block at the lanes")
        print("  depth  successors  earlier  waited for lanes  measured (cycles: count)")
        for depth in PBS_BY_DEPTH:
            total = sum(figures[depth].values()) + early[depth]
            spread = ", ".join(f"{value}: {count}" for value, count in sorted(figures[depth].items()))
            print(f"  {depth:5d}  {total:10d}  {early[depth]:7d}  {waited[depth]:16d}  {spread}")
        print("  earlier: entered before its predecessor returned, because none of its neighbours lies there")
        print("  waited for lanes: over the limit, and ready before the sequencer issued it, behind other work")
        print("  the same PBs with the lanes free, and with the memory ports free as well (cycles: count)")
        for depth in PBS_BY_DEPTH:
            free = ", ".join(f"{value}: {count}" for value, count in sorted(free_figures[depth].items()))
            neighbor = ", ".join(f"{value}: {count}" for value, count in sorted(neighbor_figures[depth].items()))
            print(f"  {depth:5d}  lanes free: {free}")
            print(f"  {'':5s}  ports free: {neighbor}")
        children = ("top left", "top right", "bottom left", "bottom right")
        print("  with the ports free, by the PB's place among its siblings (cycles: count)")
        for child, name_of_child in enumerate(children):
            spread = ", ".join(f"{value}: {count}" for value, count in sorted(by_child[child].items()))
            print(f"  {name_of_child:12s}  {spread}")
        if worst is None:
            raise CheckError("no successor waited for its predecessor")
        late = sum(count for depth in figures for value, count in figures[depth].items() if value > LIMIT_CYCLES)
        print(f"  largest {worst[0]} cycles, CTU {worst[1]} depth {worst[2]} PB {worst[3]}; {late} over {LIMIT_CYCLES}")

        figure = f"{worst[0]}cycles"
        reason = f"{late} successors entered later than {LIMIT_CYCLES} cycles, the largest {worst[0]} " \
                 f"(CTU {worst[1]} depth {worst[2]} PB {worst[3]})"
        return report(name, late == 0, figure, reason, "turnaround", reason)
    except (CheckError, KeyError, ValueError) as error:
        return cant_run(name, error)


if __name__ == "__main__":
    sys.exit(main())
