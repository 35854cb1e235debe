#!/usr/bin/env python3
"""Scan shift simulation of every chain on a netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (CheckError, cant_run, hook_command, need_file, read_settings, report,  # noqa: E402
                          run_logged, tail, words)

SETTINGS = ["cell_libs", "clock_libs", "scan_chains", "scan_tail_clock"]
HEADER = ["chain", "position", "kind", "instance", "cell", "clock", "scan_in", "output"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Bits compared after the longest chain; a wrong length matches a random tail of this size by chance only
TAIL_BITS = 512


def read_chains(path, count):
    need_file(path, "chain list")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"chain list {path} does not start with the header {' '.join(HEADER)}")
    chains = defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[2] not in ("flop", "latch") or fields[7] not in ("Q", "QN"):
            raise CheckError(f"chain list line {number}: {line}")
        chains[int(fields[0])].append(dict(zip(HEADER, fields)))
    if sorted(chains) != list(range(count)):
        raise CheckError(f"chain list holds chains {sorted(chains)}, the settings {count}")
    return chains


def write_cell_models(libs, out):
    """Cell models from the Liberty functions, without timing."""
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {out}.body"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys could not write cell models: {(result.stderr or result.stdout)[-500:]}")
    with open(out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(open(f"{out}.body").read())
    os.remove(f"{out}.body")


def modules_in(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", open(path).read(), re.M))
    return names


def write_physical_models(netlist, known, out):
    """Empty modules for cells without pins, such as taps; any other cell without a model stops the check."""
    text = open(netlist).read()
    used = {name for name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
            if name not in KEYWORDS}
    pinless = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\)\s*;", text, re.M))
    missing = used - known - modules_in([netlist])
    empty = sorted(missing & pinless)
    unmodelled = sorted(missing - pinless)
    if unmodelled:
        raise CheckError(f"no model for the cells {unmodelled[:8]}")
    with open(out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in empty:
            handle.write(f"module {name}();\nendmodule\n")
    print(f"  {len(used)} cell types in the netlist, {len(empty)} without pins ({', '.join(empty)})", flush=True)


def read_shift(log, cycles, chains):
    samples = []
    done = False
    for line in open(log, errors="replace"):
        if line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 3 or int(fields[1]) != len(samples) or len(fields[2]) != chains:
                raise CheckError(f"unreadable line in {log}: {line.strip()}")
            samples.append(fields[2].lower())
    if not done or len(samples) != cycles:
        raise CheckError(f"{log} holds {len(samples)} of {cycles} samples{'' if done else ' and no end'}")
    return samples


def measured_length(outputs, expected):
    """The least lag at which the output repeats the pattern to the end, or None."""
    for lag in range(len(outputs) - TAIL_BITS + 1):
        if outputs[lag:] == expected[:len(outputs) - lag]:
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching stage")
    parser.add_argument("--models", nargs="+", default=[], help="models of the memories and clock gates")
    parser.add_argument("--bench", default="tests/checks/scan_shift_tb.sv")
    parser.add_argument("--sim", required=True, help="simulation hook: MODE LOG TOP SOURCES... PLUSARGS...")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    name = "scan-shift"
    try:
        settings = read_settings(args.settings, SETTINGS)
        count = int(settings["scan_chains"])
        tail_clock = settings["scan_tail_clock"]
        chains = read_chains(args.chains, count)
        need_file(args.netlist, "netlist")
        need_file(args.bench, "bench")
        for path in args.models:
            need_file(path, "model")
        os.makedirs(args.work, exist_ok=True)

        # Expected length and polarity of each chain
        lengths, inverted = {}, {}
        print(f"{name}: {count} chains from {args.chains}", flush=True)
        for chain, items in sorted(chains.items()):
            flops = [item for item in items if item["kind"] == "flop"]
            lengths[chain] = len(flops)
            inverted[chain] = sum(item["output"] == "QN" for item in items) % 2
            tail_flops = sum(item["clock"] == tail_clock for item in flops)
            latches = len(items) - len(flops)
            note = f", {tail_flops} on {tail_clock} behind {latches} lockup latch" if tail_flops else ""
            print(f"  chain {chain}: {len(flops)} flip-flops{note}, output {'inverted' if inverted[chain] else 'upright'}")

        # Cell models
        print(f"{name}: cell models from the Liberty of the settings", flush=True)
        cells = os.path.join(args.work, "cells.v")
        write_cell_models([*words(settings["cell_libs"]), *words(settings["clock_libs"])], cells)
        physical = os.path.join(args.work, "physical_cells.v")
        write_physical_models(args.netlist, modules_in([cells, *args.models]), physical)

        # Random pattern, one bit a chain a cycle
        cycles = max(lengths.values()) + TAIL_BITS
        generator = random.Random(args.seed)
        pattern = [[generator.randrange(2) for _ in range(cycles)] for _ in range(count)]
        pattern_file = os.path.join(args.work, "pattern.hex")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write(f"{sum(pattern[chain][cycle] << chain for chain in range(count)):02x}\n")

        # Simulate
        print(f"{name}: shifting {cycles} cycles at {args.period_ns} ns", flush=True)
        log = os.path.join(args.work, "sim.log")
        sources = [cells, physical, *args.models, args.netlist, args.bench]
        plusargs = [f"+pattern={pattern_file}", f"+cycles={cycles}", f"+period_ns={args.period_ns}", f"+seed={args.seed}"]
        status = run_logged(hook_command(args.sim) + ["netlist", log, "scan_shift_tb", *sources, *plusargs], log, args.timeout)
        if status != 0:
            raise CheckError(f"the simulation ended with exit {status}: {' | '.join(tail(log, 5))}")
        samples = read_shift(log, cycles, count)

        # Compare each chain's output with its pattern, delayed by its length
        failures = []
        print(f"{name}: chain  flip-flops  came out after  unknown before  result")
        for chain in range(count):
            # The bench prints scan_out with bit 0 last
            outputs = "".join(sample[count - 1 - chain] for sample in samples)
            expected = "".join(str(bit ^ inverted[chain]) for bit in pattern[chain])
            flipped = "".join(str(bit ^ inverted[chain] ^ 1) for bit in pattern[chain])
            length = measured_length(outputs, expected)
            length_flipped = measured_length(outputs, flipped)
            unknown = sum(bit not in "01" for bit in outputs[:lengths[chain]])
            if length == lengths[chain]:
                result = "pass"
            elif length is not None:
                result = f"FAIL, {length - lengths[chain]:+d} cycles"
                failures.append(f"chain {chain} shifts in {length} cycles, not {lengths[chain]}")
            elif length_flipped is not None:
                length = length_flipped
                result = f"FAIL, inverted, {length - lengths[chain]:+d} cycles"
                failures.append(f"chain {chain} shifts in {length} cycles and inverts against the list, "
                                f"which gives {lengths[chain]}")
            else:
                result = "FAIL, the pattern never came out"
                failures.append(f"chain {chain} gives no copy of its pattern")
            print(f"  {chain:5d}  {lengths[chain]:10d}  {str(length):>14s}  {unknown:14d}  {result}", flush=True)

        passed = count - len(failures)
        figure = f"{passed}/{count}"
        return report(name, not failures, figure, "; ".join(failures), "scan_shift",
                      f"{figure} chains shift their length; {'; '.join(failures)}")
    except CheckError as error:
        return cant_run(name, error)


if __name__ == "__main__":
    sys.exit(main())
