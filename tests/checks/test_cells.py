#!/usr/bin/env python3
"""Utilization and Vt share checks against damaged layouts."""

import os
import re
import subprocess
import sys


def shrink_core(text):
    """Drop the rows of the top third, as a core a third smaller would have."""
    levels = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if not levels:
        raise SystemExit("test: the layout has no rows")
    cut = levels[int(len(levels) * 2 / 3)]
    kept = [line for line in text.split("\n")
            if not (line.startswith("ROW ") and int(line.split()[4]) >= cut)]
    return "\n".join(kept)


def make_slvt(text):
    """Turn every third LVT or RVT cell into its SLVT twin."""
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % 3:
            return match.group(0)
        return f"{match.group(1)}_ASAP7_75t_SL "

    return re.sub(r"(?<=\s)(\w+?)_ASAP7_75t_[LR] (?=\+ (?:PLACED|FIXED|SOURCE))", swap, text)


def cut_short(text):
    """Lose the second half of the file."""
    return text[: len(text) // 2]


CASES = {
    "utilization": [(shrink_core, "CHECK FAIL utilization"), (cut_short, "can't run")],
    "vt-share": [(make_slvt, "CHECK FAIL vt-share"), (cut_short, "can't run")],
}


def main():
    if "--" not in sys.argv or len(sys.argv) < 6:
        raise SystemExit("usage: test_cells.py CHECK GOOD.def WORK_DIR -- CHECK_COMMAND... (run with --def added)")
    split = sys.argv.index("--")
    check, good, work = sys.argv[1:split]
    command = sys.argv[split + 1:]
    os.makedirs(work, exist_ok=True)
    text = open(good).read()
    missed = 0

    # The good layout first, so that a failure below is the damage's
    result = subprocess.run(command + ["--def", good], capture_output=True, text=True)
    print(f"test {check}: good layout gives {result.stdout.strip().splitlines()[-1] if result.stdout.strip() else 'nothing'}")
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"TEST FAIL {check}: the check fails on the good layout")
        return 1

    for damage, expected in CASES[check]:
        path = os.path.join(work, f"{check}_{damage.__name__}.def")
        with open(path, "w") as handle:
            handle.write(damage(text))
        print(f"test {check} {damage.__name__}: {damage.__doc__}", flush=True)
        result = subprocess.run(command + ["--def", path], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
        if result.returncode == 1 and lines and expected in lines[-1]:
            print(f"  caught: {lines[-1]}")
        else:
            missed += 1
            print(f"  NOT CAUGHT (exit {result.returncode}): {lines[-1] if lines else result.stderr[-500:]}")
    if missed:
        print(f"TEST FAIL {check}: {missed} of {len(CASES[check])} damaged layouts passed")
        return 1
    print(f"TEST PASS {check}: every damaged layout failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
