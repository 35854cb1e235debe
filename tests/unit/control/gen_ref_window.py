#!/usr/bin/env python3
# Reference-window vectors from the reference model

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import rdo_model as model  # noqa: E402

SIZES = (8, 16, 32)
UNIT_BITS = 33
SAMPLE_BITS = 129 * 8
HALVES_BITS = 26
DEPTHS = {8: (3,), 16: (2,), 32: (0, 1)}


def unit_samples(size, unit):
    half = size // 2
    if unit < half:
        return list(range(4 * unit, 4 * unit + 4))
    if unit == half:
        return [2 * size]
    first = 2 * size + 1 + 4 * (unit - half - 1)
    return list(range(first, first + 4))


def availability(rng, size, pattern):
    """Available units of a line. They always form one run, as the builder checks."""
    units = size + 1
    if pattern == "none":
        return [False] * units
    if pattern == "all":
        return [True] * units
    if pattern == "one":
        chosen = rng.randrange(units)
        return [unit == chosen for unit in range(units)]
    if pattern == "head":
        end = rng.randrange(units)
        return [unit <= end for unit in range(units)]
    if pattern == "tail":
        start = rng.randrange(units)
        return [unit >= start for unit in range(units)]
    start = rng.randrange(units)
    end = rng.randrange(start, units)
    return [start <= unit <= end for unit in range(units)]


def samples(rng, size, shape):
    count = 4 * size + 1
    if shape == "flat":
        base = rng.randrange(40, 200)
        return [base + rng.randrange(-1, 2) for _ in range(count)]
    if shape == "ramp":
        start = rng.randrange(0, 128)
        return [min(255, start + i // 2) for i in range(count)]
    return [rng.randrange(256) for _ in range(count)]


def case(rng, size, planted):
    available = availability(rng, size, rng.choice(["none", "all", "one", "head", "tail", "run", "run"]))
    values = samples(rng, size, rng.choice(["flat", "ramp", "noise"]))
    strong = rng.random() < 0.7
    raw = [None] * (4 * size + 1)
    for unit, present in enumerate(available):
        if present:
            for i in unit_samples(size, unit):
                raw[i] = values[i]
    line = model.substitute(raw)
    if planted and not any(available):
        line[:] = 127
    filtered = model.filtered_line(line, size, strong)
    left = int(line[size:2 * size].sum())
    above = int(line[2 * size + 1:3 * size + 1].sum())
    if (left + above + size) >> (size.bit_length()) != model.dc_value(line, size):
        raise SystemExit("dc halves do not give the model's dc")
    return available, values, strong, line, filtered, (above << 13) | left


def pack_samples(values):
    word = 0
    for i, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * i)
    return word


def main():
    parser = argparse.ArgumentParser(description="Write reference-window vectors from the reference model.")
    parser.add_argument("folder")
    parser.add_argument("--cases", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--planted", action="store_true",
                        help="fill an empty line with 127 instead of 128, to see the bench fail")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)
    for size in SIZES:
        stimulus = []
        expected = []
        for _ in range(arguments.cases):
            available, values, strong, line, filtered, halves = case(rng, size, arguments.planted)
            units = sum(1 << unit for unit, present in enumerate(available) if present)
            depth = rng.choice(DEPTHS[size])
            stimulus.append((depth << (1 + UNIT_BITS + SAMPLE_BITS))
                            | (int(strong) << (UNIT_BITS + SAMPLE_BITS))
                            | (units << SAMPLE_BITS) | pack_samples(values))
            expected.append((halves << (2 * SAMPLE_BITS)) | (pack_samples(filtered) << SAMPLE_BITS)
                            | pack_samples(line))
        for name, words, bits in (("stimulus", stimulus, 3 + UNIT_BITS + SAMPLE_BITS),
                                  ("expected", expected, HALVES_BITS + 2 * SAMPLE_BITS)):
            path = os.path.join(arguments.folder, f"{name}_{size}.hex")
            with open(path, "w") as handle:
                handle.write("// written by tests/unit/control/gen_ref_window.py\n")
                for word in words:
                    handle.write(f"{word:0{(bits + 3) // 4}x}\n")
        with open(os.path.join(arguments.folder, f"count_{size}.hex"), "w") as handle:
            handle.write("// written by tests/unit/control/gen_ref_window.py\n")
            handle.write(f"{len(stimulus):x}\n")
        print(f"size {size}: {arguments.cases} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
