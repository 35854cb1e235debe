#!/usr/bin/env python3
"""Turnaround check against made-up times and a slower sequencer."""

import json
import os
import re
import subprocess
import sys

# Without the bypass a PB starts only once its neighbours are in the memories, which the results allow
TARGET = "rtl/rdo_sequencer.sv"
BYPASS_LINE = "    assign neighbors_in[d] = neighbor_ready[d] | (neighbor_ready_next[d] & bypass_valid);\n"
SLOW_LINE = "    assign neighbors_in[d] = neighbor_ready[d];\n"

PB_LINE = re.compile(r"^(PB ctu=\d+ depth=\d pb=(\d+) returned=)(-?\d+)( neighbors=)(-?\d+)( ready=)(-?\d+)"
                     r"( picked=)(-?\d+)( entered=)(-?\d+)$")
VERDICT = re.compile(r"^CHECK (PASS|FAIL) turnaround (\S+)(?: (\d+) successors entered later)?")


def run(command, extra):
    result = subprocess.run(command + extra, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    match = VERDICT.match(lines[-1]) if lines else None
    return result, match


def retime(log, out, late_pb):
    """Every PB at the lanes 5 cycles after its predecessor returns, but PB late_pb of each depth a cycle later."""
    lines = []
    for line in open(log).read().splitlines():
        match = PB_LINE.match(line)
        if match:
            pb = int(match.group(2))
            returned = 1000 + 100 * pb
            entered = returned - 100 + 5 + (1 if pb == late_pb else 0)
            start = entered - 4
            line = (f"{match.group(1)}{returned}{match.group(4)}{start}{match.group(6)}{start}"
                    f"{match.group(8)}{start}{match.group(10)}{entered}")
        lines.append(line)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if "--" not in sys.argv or len(sys.argv) < 4:
        raise SystemExit("usage: test_turnaround.py WORK_DIR -- CHECK_COMMAND... (run with --sources, --work or --log added)")
    split = sys.argv.index("--")
    work = sys.argv[1]
    command = sys.argv[split + 1:]
    os.makedirs(work, exist_ok=True)
    failed = 0

    # The design as it is, for its log and its count of late PBs
    print("test turnaround: the design as it is", flush=True)
    good_log_dir = os.path.join(work, "good")
    result, good = run(command, ["--work", good_log_dir])
    if not good:
        print(result.stdout[-2000:] + result.stderr[-1000:])
        print("TEST FAIL turnaround: no verdict on the design as it is")
        return 1
    good_late = int(good.group(3) or 0)
    print(f"  {good.group(0)}")
    log = os.path.join(good_log_dir, "workload.log")

    # Made-up times: every PB on time must pass, one PB a cycle late must fail
    for label, late_pb, wanted in (("every PB after 5 cycles", -1, "PASS"), ("PB 7 of each depth after 6 cycles", 7, "FAIL")):
        made_up = os.path.join(work, f"made_up_{late_pb}.log")
        retime(log, made_up, late_pb)
        result, verdict = run(command, ["--log", made_up, "--work", os.path.join(work, "made_up")])
        ok = verdict is not None and verdict.group(1) == wanted
        failed += not ok
        print(f"test turnaround: {label}: {verdict.group(0) if verdict else 'no verdict'} "
              f"({'as expected' if ok else 'WRONG, wanted ' + wanted})")

    # A sequencer without the early start from the bypass must leave more PBs late
    text = open(TARGET).read()
    if text.count(BYPASS_LINE) != 1:
        print(f"TEST FAIL turnaround: {TARGET} no longer holds '{BYPASS_LINE.strip()}' once")
        return 1
    damaged = os.path.join(work, os.path.basename(TARGET))
    with open(damaged, "w") as handle:
        handle.write(text.replace(BYPASS_LINE, SLOW_LINE, 1))
    sources = [damaged if path == TARGET else path for path in json.load(open("design.json"))["files"]]
    result, slow = run(command, ["--sources", *sources, "--work", os.path.join(work, "slow")])
    slow_late = int(slow.group(3) or 0) if slow else -1
    ok = slow is not None and slow.group(1) == "FAIL" and slow_late > good_late
    failed += not ok
    print(f"test turnaround: {TARGET} with '{SLOW_LINE.strip()}': {slow.group(0) if slow else 'no verdict'} "
          f"({slow_late} late against {good_late}; {'as expected' if ok else 'WRONG'})")

    if failed:
        print(f"TEST FAIL turnaround: {failed} of 3 cases went wrong")
        return 1
    print("TEST PASS turnaround: on-time times passed, a late PB and the slower sequencer failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
