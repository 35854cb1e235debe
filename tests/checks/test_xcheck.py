#!/usr/bin/env python3
"""X check against RTL with a lost reset."""

import json
import os
import subprocess
import sys

# The APB error flag keeps no reset value, so it stays unknown until the first access completes
TARGET = "rtl/apb_bridge.sv"
RESET_LINE = "      pslverr_q <= 1'b0;\n"
EXPECTED = "apb_pslverr is x"


def main():
    if "--" not in sys.argv or len(sys.argv) < 4:
        raise SystemExit("usage: test_xcheck.py WORK_DIR -- CHECK_COMMAND... (run with --sources and --work added)")
    split = sys.argv.index("--")
    work = sys.argv[1]
    command = sys.argv[split + 1:]
    os.makedirs(work, exist_ok=True)

    # Copy the bridge without the reset of its error flag
    text = open(TARGET).read()
    if text.count(RESET_LINE) != 1:
        print(f"TEST FAIL xcheck: {TARGET} no longer holds the reset line '{RESET_LINE.strip()}' once")
        return 1
    damaged = os.path.join(work, os.path.basename(TARGET))
    with open(damaged, "w") as handle:
        handle.write(text.replace(RESET_LINE, "", 1))
    sources = [damaged if path == TARGET else path for path in json.load(open("design.json"))["files"]]
    print(f"test xcheck: {TARGET} without '{RESET_LINE.strip()}'", flush=True)

    result = subprocess.run(command + ["--sources", *sources, "--work", os.path.join(work, "run")],
                            capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    if result.returncode == 1 and verdict and verdict[-1].startswith("CHECK FAIL xcheck") and EXPECTED in verdict[-1]:
        print(f"  caught: {verdict[-1][:160]}")
        print("TEST PASS xcheck: the lost reset was found")
        return 0
    print(result.stdout[-3000:] + result.stderr[-1000:])
    print(f"TEST FAIL xcheck: the lost reset was not found (exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
