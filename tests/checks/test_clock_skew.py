#!/usr/bin/env python3
"""Clock insertion and skew check against layouts without a usable tree."""

import os
import subprocess
import sys


def net_blocks(path):
    """Each line of a SPEF file with the name of the net whose block holds it, or None outside the nets."""
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                net = line.split()[1]
            yield net, line
            if line.startswith("*END"):
                net = None


def drop_clock_nets(spef, out):
    """Copy a SPEF file without the net of the clk port and the net of the first cell that it drives."""
    names = {}
    port_net = root = None
    for net, line in net_blocks(spef):
        fields = line.split()
        if net is None and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[1]] = fields[0]
        elif net is not None and fields[:1] == ["*P"] and fields[1] in ("clk", names.get("clk")) and fields[2] == "I":
            port_net = net
        elif net is not None and net == port_net and fields[:1] == ["*I"] and fields[2] == "I":
            root = fields[1].rsplit(":", 1)[0]
    if port_net is None or root is None:
        raise SystemExit(f"TEST FAIL clock-skew: no net of the clk port in {spef}")
    root_net = None
    for net, line in net_blocks(spef):
        fields = line.split()
        if net is not None and fields[:1] == ["*I"] and fields[1].rsplit(":", 1)[0] == root and fields[2] == "O":
            root_net = net
            break
    if root_net is None:
        raise SystemExit(f"TEST FAIL clock-skew: {root} drives no net in {spef}")
    with open(out, "w") as handle:
        for net, line in net_blocks(spef):
            if net not in (port_net, root_net):
                handle.write(line)
    return [port_net, root_net]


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

    # The routed layout's parasitics without the clk port's net and the net of the cell that it drives
    spef_bare = os.path.join(work, "clock_nets_missing.spef")
    dropped = drop_clock_nets(spef, spef_bare)
    print(f"test clock-skew: nets {', '.join(dropped)} taken out of {spef_bare}", flush=True)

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
        ("routed layout with two clock nets missing from its parasitics", routed, ["--spef", spef_bare],
         "clock nets have no parasitics"),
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
