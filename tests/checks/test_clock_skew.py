#!/usr/bin/env python3
"""Clock insertion and skew check against layouts without a usable tree."""

import os
import subprocess
import sys


def main():
    if "--" not in sys.argv or len(sys.argv) < 7:
        raise SystemExit("usage: test_clock_skew.py PLACED.def ROUTED.def ROUTED.spef WORK_DIR -- CHECK_COMMAND... "
                         "(run with --def, --spef and --work added)")
    split = sys.argv.index("--")
    placed, routed, spef, work = sys.argv[1:split]
    command = sys.argv[split + 1:]
    os.makedirs(work, exist_ok=True)

    # The routed layout's parasitics cut short in the middle of a net
    spef_cut = os.path.join(work, "cut_short.spef")
    with open(spef, "rb") as source, open(spef_cut, "wb") as handle:
        handle.write(source.read(os.path.getsize(spef) // 2))

    # A layout cut short before its nets
    text = open(placed).read()
    cut = os.path.join(work, "cut_short.def")
    with open(cut, "w") as handle:
        handle.write(text[: text.index("\nNETS ")])

    cases = [
        ("placed layout, before any clock tree", placed, [], "no clock tree"),
        ("layout cut short", cut, [], "can't run"),
        ("routed layout with its parasitics cut short", routed, ["--spef", spef_cut], "can't run"),
        ("placed layout given the routed layout's parasitics", placed, ["--spef", spef], "can't run"),
    ]
    missed = 0
    for label, path, extra, expected in cases:
        print(f"test clock-skew: {label}", flush=True)
        result = subprocess.run(command + ["--def", path, "--work", os.path.join(work, "run")] + extra,
                                capture_output=True, text=True)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
        if result.returncode == 1 and verdict and verdict[-1].startswith("CHECK FAIL clock-skew") \
                and expected in verdict[-1]:
            print(f"  caught: {verdict[-1][:200]}")
        else:
            missed += 1
            print(f"  NOT CAUGHT (exit {result.returncode}): {verdict[-1] if verdict else result.stdout[-1000:]}")
    if missed:
        print(f"TEST FAIL clock-skew: {missed} of {len(cases)} bad layouts passed")
        return 1
    print(f"TEST PASS clock-skew: every bad layout failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
