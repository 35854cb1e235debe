#!/usr/bin/env python3
# Cycle tables of a traced bench run

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import schedule  # noqa: E402


def read_trace(path):
    with open(path) as handle:
        names = handle.readline().split()
        rows = []
        for line in handle:
            values = line.split()
            if len(values) != len(names):
                raise ValueError(f"{path}: a line has {len(values)} fields, the header {len(names)}")
            rows.append(dict(zip(names, values)))
    if not rows:
        raise ValueError(f"{path}: no cycles traced")
    return rows


def per_depth(value):
    return [value[len(value) - 1 - depth] == "1" for depth in range(4)]


def signals(row):
    pick = None
    if row["pick_valid"] == "1":
        pick = (int(row["pick_depth"]), row["pick_final"] == "1")
    return {
        "search": row["ctu_state"] == str(schedule.SEARCH) and row["ctu_start"] == "0",
        "pick": pick,
        "state": [int(row["state"][3 - depth]) for depth in range(4)],
        "switch": per_depth(row["view_switch"]),
        "final": per_depth(row["view_final"]),
        "neighbors_in": per_depth(row["neighbors_in"]),
        "leaf_root": row["leaf_root"] == "1",
        "leaf_due": per_depth(row["leaf_due"]),
        "memory_ok": per_depth(row["memory_ok"]),
        "orig_ok": per_depth(row["orig_ok"]),
        "parked": per_depth(row["merge_parked"]),
        "park_waiting": per_depth(row["park_waiting"]),
        "final_active": row["final_active"] == "1",
        "queue_ready": row["pb_queue_ready"] == "1",
        "credit_ok": row["credit_ok"] == "1",
        "orig_want": row["orig_want"] != "0000",
        "orig_free": row["orig_free"] == "1",
    }


def tables(rows):
    # last record, decision, start and merge arm of every CTU
    ends = [int(row["cycle"]) - 1 for row in rows if row["records_done"] == "1"]
    starts = [int(row["cycle"]) for row in rows if row["ctu_start"] == "1"]
    arms = [int(row["cycle"]) for row in rows if row["merge_arm"] == "1"]
    decided = [int(row["cycle"]) for row in rows
               if row["decided"] == "1" and row["decided_seen"] == "0" and row["ctu_state"] == str(schedule.SEARCH)]
    if len(ends) < 3:
        raise ValueError(f"{len(ends)} CTUs traced, at least 3 needed")
    intervals = [ends[n] - ends[n - 1] for n in range(2, len(ends))]
    figure = max(intervals)
    n = 2 + intervals.index(figure)

    # walk the interval that sets ctu_cycles
    slots = Counter()
    holds = []
    releases = []
    big_finals = []
    for row in rows:
        cycle = int(row["cycle"])
        if not ends[n - 1] < cycle <= ends[n]:
            continue
        s = signals(row)
        slots[schedule.slot_reason(s)] += 1
        if schedule.depth3_parking_hold(s):
            holds.append(cycle)
        if s["pick"] is not None and cycle >= starts[n]:
            depth, final = s["pick"]
            if depth == 3 and not final and s["switch"][3]:
                releases.append(cycle)
            if final and depth < 2 and row["pick_final_start"] == "1":
                big_finals.append(cycle)
    arm = max(cycle for cycle in arms if cycle <= releases[0])
    chain = schedule.chain_summary(releases, big_finals, holds, arm, decided[n], decided[n - 1],
                                   ends[n] - decided[n], ends[n - 1] - decided[n - 1])
    return intervals, n, chain, [(reason, slots[reason]) for reason in schedule.SLOT_ORDER]


def main():
    parser = argparse.ArgumentParser(description="Split the interval that sets ctu_cycles in a bench run traced by "
                                     "sim/sequencer_trace.sv, with the rules of the schedule model.")
    parser.add_argument("trace", help="trace file written by the run")
    arguments = parser.parse_args()
    try:
        intervals, n, chain, slots = tables(read_trace(arguments.trace))
    except (OSError, ValueError, KeyError) as error:
        print(f"bench_trace: {error}")
        return 1
    print(f"intervals between last records from the third CTU on: {', '.join(str(value) for value in intervals)}")
    print(f"interval of CTU {n} along the depth-3 chain:")
    for name, value in chain:
        print(f"  {name:60s} {value:6d}")
    print("issue slots of that interval:")
    for name, value in slots:
        print(f"  {name:60s} {value:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
