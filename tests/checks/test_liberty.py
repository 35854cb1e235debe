#!/usr/bin/env python3
"""Liberty model check against damaged models."""

import os
import re
import shutil
import subprocess
import sys

CORNER = "ss"


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("test: unbalanced group in the model")


def shift_arc(text, pin, kind, picoseconds, early=False):
    """Add a delay to every table of one timing group of a pin, transitions left alone."""
    start = text.index(f'pin("{pin}")')
    end = block_end(text, start)
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        group_start = start + match.start()
        group_end = block_end(text, group_start)
        group = text[group_start:group_end]
        if f"timing_type : {kind};" not in group or ("sdf_cond" in group) != early:
            continue

        def shift_values(table):
            if "transition(" in table.group(1):
                return table.group(0)
            numbers = re.sub(r"-?\d+(?:\.\d*)?(?:e-?\d+)?",
                             lambda number: f"{float(number.group(0)) + picoseconds:g}", table.group(2))
            return f"{table.group(1)}values({numbers})"

        changed = re.sub(r"(\w+\(\w+\) \{\s*)values\(([^)]*)\)", shift_values, group)
        return text[:group_start] + changed + text[group_end:]
    raise SystemExit(f"test: no {kind} arc on {pin}")


def slow_setup(text):
    """One setup arc (above_in_data[0]) 25 ps larger than timed."""
    return shift_arc(text, "above_in_data[0]", "setup_rising", 25.0)


def early_output(text):
    """The early clock-to-output of above_out_valid 15 ps too early."""
    return shift_arc(text, "above_out_valid", "rising_edge", -15.0, early=True)


def lost_arc(text):
    """The hold arc of merge_valid taken out."""
    start = text.index('pin("merge_valid")')
    end = block_end(text, start)
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        group_start = start + match.start()
        group_end = block_end(text, group_start)
        if "timing_type : hold_rising;" in text[group_start:group_end]:
            return text[:group_start] + text[group_end:]
    raise SystemExit("test: merge_valid has no hold arc")


def cut_short(text):
    """Lose the second half of the model."""
    return text[: len(text) // 2]


CASES = [(slow_setup, "differs by"), (early_output, "differs by"), (lost_arc, "missing from the model"),
         (cut_short, "can't run")]


def main():
    if "--" not in sys.argv or len(sys.argv) < 5:
        raise SystemExit("usage: test_liberty.py VIEWS_DIR WORK_DIR -- CHECK_COMMAND... (run with --views, --corners "
                         "and --work added)")
    split = sys.argv.index("--")
    views, work = sys.argv[1:split]
    command = sys.argv[split + 1:]
    top = "tempest_rdo"
    os.makedirs(work, exist_ok=True)
    model = open(os.path.join(views, f"{top}_{CORNER}.lib")).read()
    missed = 0

    for damage, expected in CASES:
        folder = os.path.join(work, damage.__name__)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for suffix in (".v", ".spef"):
            os.symlink(os.path.abspath(os.path.join(views, top + suffix)), os.path.join(folder, top + suffix))
        with open(os.path.join(folder, f"{top}_{CORNER}.lib"), "w") as handle:
            handle.write(damage(model))
        print(f"test liberty_models {damage.__name__}: {damage.__doc__}", flush=True)
        result = subprocess.run(command + ["--views", folder, "--corners", CORNER, "--work", os.path.join(folder, "run")],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
        if result.returncode == 1 and lines and lines[-1].startswith("CHECK FAIL liberty_models") and expected in lines[-1]:
            print(f"  caught: {lines[-1][:240]}")
        else:
            missed += 1
            print(f"  NOT CAUGHT (exit {result.returncode}): {lines[-1] if lines else result.stdout[-800:] + result.stderr[-800:]}")
    if missed:
        print(f"TEST FAIL liberty_models: {missed} of {len(CASES)} damaged models passed")
        return 1
    print("TEST PASS liberty_models: every damaged model failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
