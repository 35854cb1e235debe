#!/usr/bin/env python3
"""Floorplan check against damaged layouts."""

import os
import re
import subprocess
import sys


def move_link_pin(text):
    """Shift one above_in pin by a few tracks, away from its above_out twin."""
    pattern = re.compile(r"(- above_in_data\[5\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit("test: above_in_data[5] is not in the layout")
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 384}{m.group(3)}", text, count=1), "above_in_data[5] at x"


def move_west_pin(text):
    """Put one west pin on the north edge."""
    pattern = re.compile(r"(- orig_data\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)", re.S)
    die = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \)", text, re.M)
    if not pattern.search(text) or not die:
        raise SystemExit("test: orig_data[0] or the die is not in the layout")
    return pattern.sub(lambda m: f"{m.group(1)}{int(die.group(1)) // 2} {die.group(2)}{m.group(4)}", text, count=1), "off the west edge"


def move_clock_pin(text):
    """Put clk back on the south edge near the southwest corner, where an abutted instance covers it."""
    pattern = re.compile(r"(- clk .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)", re.S)
    if not pattern.search(text):
        raise SystemExit("test: clk is not in the layout")
    return pattern.sub(lambda m: f"{m.group(1)}21000 0{m.group(4)}", text, count=1), "off the west edge"


def move_memory(text):
    """Push the first original memory to the core edge."""
    pattern = re.compile(r"(- u_orig0\.u_mem fakeram_256x128 \+ FIXED \( )(\d+)( \d+ \) \S+ ;)")
    if not pattern.search(text):
        raise SystemExit("test: u_orig0 is not in the layout")
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) - 6000}{m.group(3)}", text, count=1), "from the core edge"


def widen_core(text):
    """Start the first row 1.08 um further west, which widens the core."""
    pattern = re.compile(r"^(ROW \S+ \S+ )(\d+)( \d+ .*;)$", re.M)
    if not pattern.search(text):
        raise SystemExit("test: the layout has no rows")
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) - 1080}{m.group(3)}", text, count=1), "not the frozen"


def old_die(text):
    """Give the die the height of release 1.0, 198.180 um, which is off the side pins' track pitch."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pattern = re.compile(r"^(DIEAREA \( \S+ \S+ \) \( \S+ )(\S+)( \) ;)$", re.M)
    if not units or not pattern.search(text):
        raise SystemExit("test: the layout has no units or die area")
    height = round(198.180 * int(units.group(1)))
    return pattern.sub(lambda m: f"{m.group(1)}{height}{m.group(3)}", text, count=1), "not a multiple"


def cut_short(text):
    """Lose the end of the file."""
    return text[: len(text) // 2], "can't read"


CASES = [move_link_pin, move_west_pin, move_clock_pin, move_memory, widen_core, old_die, cut_short]


def main():
    if "--" not in sys.argv or len(sys.argv) < 5:
        raise SystemExit("usage: test_check_floorplan.py PLACED.def WORK_DIR -- CHECK_COMMAND..., run with --def added")
    split = sys.argv.index("--")
    placed, work = sys.argv[1:split]
    command = sys.argv[split + 1:]
    os.makedirs(work, exist_ok=True)
    text = open(placed).read()
    failed = 0
    for case in CASES:
        damaged, expected = case(text)
        path = os.path.join(work, f"{case.__name__}.def")
        with open(path, "w") as file:
            file.write(damaged)
        print(f"test {case.__name__}: {case.__doc__}", flush=True)
        result = subprocess.run(command + ["--def", path], capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 1 and expected in output:
            print(f"  caught, as expected: {[line for line in output.splitlines() if expected in line][0].strip()}")
        else:
            failed += 1
            print(f"  NOT CAUGHT (exit {result.returncode}); the output ends:\n{output[-2000:]}")
    if failed:
        print(f"TEST FAIL: the floorplan check missed {failed} of {len(CASES)} damaged layouts")
        return 1
    print(f"TEST PASS: the floorplan check failed on all {len(CASES)} damaged layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
