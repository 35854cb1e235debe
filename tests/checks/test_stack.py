#!/usr/bin/env python3
"""Stack check against damaged abstracts and a damaged model."""

import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from test_liberty import shift_arc  # noqa: E402

CORNER = "ss"
TOP = "tempest_rdo"


def moved_pin(files):
    """The south pin above_out_data[5] moved east by 48 nm."""
    def move(match):
        x0, y0, x1, y1 = (float(word) for word in match.group(2).split())
        return f"{match.group(1)}{x0 + 0.048:.3f} {y0:.3f} {x1 + 0.048:.3f} {y1:.3f}"

    text = files["lef"]
    start = text.index("PIN above_out_data[5]\n")
    end = text.index("END above_out_data[5]", start)
    files["lef"] = text[:start] + re.sub(r"(RECT\s+)([-\d. ]+?)(?=\s*;)", move, text[start:end], count=1) + text[end:]


def other_layer(files):
    """The north pin above_in_valid drawn on M5 in place of M7."""
    text = files["lef"]
    start = text.index("PIN above_in_valid\n")
    end = text.index("END above_in_valid", start)
    files["lef"] = text[:start] + text[start:end].replace("LAYER M7 ;", "LAYER M5 ;") + text[end:]


def cut_lef(files):
    """The abstract cut off after its size."""
    text = files["lef"]
    files["lef"] = text[: text.index("\n", text.index("SIZE ")) + 1]


def off_grid_height(files):
    """The die 36 nm taller, with the north pins at the new top edge, as in release 1.0."""
    text = files["lef"]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    height = float(size.group(2))
    text = text.replace(size.group(0), f"SIZE {size.group(1)} BY {height + 0.036:.3f} ;", 1)

    def raise_north(match):
        block = match.group(0)
        return re.sub(r"(RECT\s+[-\d.]+\s+)([-\d.]+)(\s+[-\d.]+\s+)([-\d.]+)",
                      lambda rect: f"{rect.group(1)}{float(rect.group(2)) + 0.036:.3f}{rect.group(3)}"
                                   f"{float(rect.group(4)) + 0.036:.3f}", block)

    files["lef"] = re.sub(r"PIN above_in_\S+\n.*?END above_in_\S+", raise_north, text, flags=re.S)


def clock_off_track(files):
    """The west pin clk moved 24 nm north, between two M6 tracks."""
    text = files["lef"]
    start = text.index("PIN clk\n")
    end = text.index("END clk", start)

    def move(match):
        x0, y0, x1, y1 = (float(word) for word in match.group(2).split())
        return f"{match.group(1)}{x0:.3f} {y0 + 0.024:.3f} {x1:.3f} {y1 + 0.024:.3f}"

    files["lef"] = text[:start] + re.sub(r"(RECT\s+)([-\d. ]+?)(?=\s*;)", move, text[start:end], count=1) + text[end:]


def slow_model(files):
    """The late clock-to-output of above_out_valid 300 ps longer in the SS model."""
    files["lib"] = shift_arc(files["lib"], "above_out_valid", "rising_edge", 300.0)


CASES = [(moved_pin, "misaligned", "timing"), (other_layer, "misaligned", "timing"), (cut_lef, "can't run", "timing"),
         (slow_model, "from the models", "timing"), (off_grid_height, "without an access point", "column"),
         (clock_off_track, "without an access point", "column")]


def main():
    if "--" not in sys.argv or len(sys.argv) < 5:
        raise SystemExit("usage: test_stack.py VIEWS_DIR WORK_DIR -- CHECK_COMMAND... (run with --views, --corners, --parts "
                         "and --work added)")
    split = sys.argv.index("--")
    views, work = sys.argv[1:split]
    command = sys.argv[split + 1:]
    os.makedirs(work, exist_ok=True)
    good = {"lef": open(os.path.join(views, f"{TOP}.lef")).read(),
            "lib": open(os.path.join(views, f"{TOP}_{CORNER}.lib")).read()}
    missed = 0

    for damage, expected, part in CASES:
        folder = os.path.join(work, damage.__name__)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for suffix in (".v", ".spef"):
            os.symlink(os.path.abspath(os.path.join(views, TOP + suffix)), os.path.join(folder, TOP + suffix))
        files = dict(good)
        damage(files)
        with open(os.path.join(folder, f"{TOP}.lef"), "w") as handle:
            handle.write(files["lef"])
        with open(os.path.join(folder, f"{TOP}_{CORNER}.lib"), "w") as handle:
            handle.write(files["lib"])
        print(f"test stack {damage.__name__}: {damage.__doc__}", flush=True)
        result = subprocess.run(command + ["--views", folder, "--corners", CORNER, "--parts", part,
                                           "--work", os.path.join(folder, "run")],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
        if result.returncode == 1 and lines and lines[-1].startswith("CHECK FAIL stack") and expected in lines[-1]:
            print(f"  caught: {lines[-1][:240]}")
        else:
            missed += 1
            print(f"  NOT CAUGHT (exit {result.returncode}): {lines[-1] if lines else result.stdout[-800:] + result.stderr[-800:]}")
    if missed:
        print(f"TEST FAIL stack: {missed} of {len(CASES)} damaged views passed")
        return 1
    print("TEST PASS stack: every damaged view failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
