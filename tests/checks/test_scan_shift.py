#!/usr/bin/env python3
"""Scan shift check against a cut chain and a wrong chain list."""

import os
import re
import subprocess
import sys

CUT_CHAIN = 2
CUT_POSITION = 100
SHORT_CHAIN = 5
SHORT_POSITION = 50


def instance_pattern(name):
    """An instance header in a netlist, with the name escaped or plain."""
    plain = re.fullmatch(r"[A-Za-z_][\w$]*", name) is not None
    spelled = re.escape(name) if plain else re.escape("\\" + name)
    return re.compile(r"^\s*\S+\s+" + spelled + r"\s*\(", re.M)


def cut_chain(netlist, chains, work):
    """Tie the scan input of one flip-flop low, so the chain loses everything before it."""
    rows = [line.split("\t") for line in open(chains).read().splitlines()[1:]]
    row = next(row for row in rows if row[0] == str(CUT_CHAIN) and row[1] == str(CUT_POSITION))
    text = open(netlist).read()
    header = instance_pattern(row[3]).search(text)
    if not header:
        raise SystemExit(f"test: {row[3]} is not in {netlist}")
    end = text.index(";", header.end())
    body = text[header.end():end]
    cut, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", body)
    if count != 1:
        raise SystemExit(f"test: {row[3]} has {count} SI pins")
    path = os.path.join(work, "cut.v")
    with open(path, "w") as handle:
        handle.write(text[:header.end()] + cut + text[end:])
    return path, row[3]


def short_list(chains, work):
    """Leave one flip-flop out of the chain list, so the list claims one less than the netlist holds."""
    lines = open(chains).read().splitlines()
    kept = [line for line in lines
            if not (line.split("\t")[0] == str(SHORT_CHAIN) and line.split("\t")[1] == str(SHORT_POSITION))]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"test: chain {SHORT_CHAIN} has no position {SHORT_POSITION}")
    path = os.path.join(work, "short_chains.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return path


def main():
    if "--" not in sys.argv or len(sys.argv) < 6:
        raise SystemExit("usage: test_scan_shift.py NETLIST CHAINS WORK_DIR -- CHECK_COMMAND... "
                         "(run with --netlist, --chains and --work added)")
    split = sys.argv.index("--")
    netlist, chains, work = sys.argv[1:split]
    command = sys.argv[split + 1:]
    os.makedirs(work, exist_ok=True)

    damaged, instance = cut_chain(netlist, chains, work)
    listed = short_list(chains, work)
    print(f"test scan-shift: chain {CUT_CHAIN} cut at {instance}, chain {SHORT_CHAIN} listed one flip-flop short",
          flush=True)
    result = subprocess.run(command + ["--netlist", damaged, "--chains", listed, "--work", os.path.join(work, "run")],
                            capture_output=True, text=True)
    print("\n".join(line for line in result.stdout.splitlines() if line.startswith("  ") and "FAIL" in line))
    verdict = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    wanted = [f"chain {CUT_CHAIN} gives no copy", f"chain {SHORT_CHAIN} shifts in "]
    if result.returncode == 1 and verdict and verdict[-1].startswith("CHECK FAIL scan-shift 6/8") \
            and all(text in verdict[-1] for text in wanted):
        print(f"  caught: {verdict[-1]}")
        print("TEST PASS scan-shift: both damaged chains failed and no other")
        return 0
    print(result.stdout[-3000:] + result.stderr[-1000:])
    print(f"TEST FAIL scan-shift: the damage was not caught as expected (exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
