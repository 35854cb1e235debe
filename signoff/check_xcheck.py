#!/usr/bin/env python3
"""Unknown control outputs after reset, in a four-state simulation of the RTL."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cant_run, hook_command, need_file, report, run_logged, tail  # noqa: E402

CONTROLS = 9


def design_sources(path):
    try:
        return json.load(open(path))["files"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise CheckError(f"design file {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulation hook: MODE LOG TOP SOURCES... PLUSARGS...")
    parser.add_argument("--sources", nargs="+", help="RTL in compile order; default: the design file's list")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", default=[], help="models of the memories and clock gates")
    parser.add_argument("--bench", default="tests/checks/xcheck_tb.sv")
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = "xcheck"
    try:
        sources = args.sources or design_sources(args.design)
        for path in [*sources, *args.models, args.bench]:
            need_file(path, "source")
        checked = unknown = 0
        failures = []
        for seed in args.seeds:
            print(f"{name}: seed {seed}, {args.cycles} cycles after the release of both resets", flush=True)
            log = os.path.join(args.work, f"seed_{seed}.log")
            command = hook_command(args.sim) + ["rtl", log, "xcheck_tb", *sources, *args.models, args.bench,
                                                 f"+cycles={args.cycles}", f"+seed={seed}"]
            status = run_logged(command, log, args.timeout)
            text = open(log, errors="replace").read()
            for line in text.splitlines():
                if line.startswith("xcheck:") and ("words in" in line or "samples of" in line):
                    print(f"  {line}")
            errors = [re.sub(r"^.*?xcheck: ", "", line.strip()) for line in text.splitlines()
                      if re.search(r"\bxcheck: \S+ is ", line)]
            for line in errors[:5]:
                print(f"  unknown: {line}")
            done = re.search(r"^XCHECK DONE checked=(\d+) unknown=(\d+)", text, re.M)
            if not done:
                raise CheckError(f"seed {seed} ended without its summary (exit {status}): {' | '.join(tail(log, 4))}")
            seed_checked, seed_unknown = int(done.group(1)), int(done.group(2))
            if seed_checked != CONTROLS * args.cycles:
                raise CheckError(f"seed {seed} checked {seed_checked} samples, not {CONTROLS * args.cycles}")
            checked += seed_checked
            unknown += seed_unknown
            if seed_unknown or status != 0:
                first = errors[0] if errors else f"exit {status}"
                failures.append(f"seed {seed}: {seed_unknown} unknown samples, first {first}")

        figure = f"{unknown}/{checked}"
        return report(name, not failures, figure, "; ".join(failures), "xcheck",
                      f"{figure} control output samples unknown after reset; {failures[0] if failures else ''}")
    except CheckError as error:
        return cant_run(name, error)


if __name__ == "__main__":
    sys.exit(main())
