#!/usr/bin/env python3
# Datapath unit vectors from the reference model

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import rdo_model as model  # noqa: E402

MODES = sorted(model.SUPPORTED_MODES)
SIZES = (8, 16, 32)
LINE_SAMPLES = 129


def pack(fields):
    """Concatenate (value, width) pairs, first pair in the most significant bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | (int(value) & ((1 << width) - 1))
    return word


def samples_word(samples, width=8):
    word = 0
    for k, value in enumerate(np.asarray(samples).reshape(-1)):
        word |= (int(value) & ((1 << width) - 1)) << (width * k)
    return word


def write_words(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# Lines

def line_patterns(generator):
    """Named neighbor lines of 129 samples."""
    positions = np.arange(LINE_SAMPLES)
    patterns = {
        "random": generator.integers(0, 256, LINE_SAMPLES),
        "ramp": np.clip(40 + positions, 0, 255),
        "smooth": np.clip(100 + (positions * 3) // 8 + generator.integers(-1, 2, LINE_SAMPLES), 0, 255),
        "extremes": np.where(positions % 3 == 0, 255, 0),
        "steps": np.where((positions // 9) % 2 == 0, 250, 5),
        "dark left": np.where(positions < 64, 0, 255),
    }
    return {name: np.asarray(values, dtype=np.int64) for name, values in patterns.items()}


def pb_inputs(pattern, size, generator):
    """Input line and filtered line of a PB: the model's L[0..4N] and F[0..4N], junk beyond."""
    used = 4 * size + 1
    line = pattern[:used].copy()
    filtered = model.filtered_line(line, size, True)
    junk_line = generator.integers(0, 256, LINE_SAMPLES)
    junk_filtered = generator.integers(0, 256, LINE_SAMPLES)
    junk_line[:used] = line
    junk_filtered[:used] = filtered
    return line, filtered, junk_line, junk_filtered


# Lane

class LaneStream:
    def __init__(self):
        self.inputs = []
        self.taps = []
        self.sats = []
        self.blocks = 0

    def idle(self):
        self.inputs.append(0)

    def block(self, depth, first, last, final, mode, size, bx, by, dc, orig, line, filtered, pred):
        log2n = size.bit_length() - 1
        residual = orig - pred
        self.inputs.append(pack([
            (1, 1), (depth, 2), (first, 1), (last, 1), (final, 1), (mode, 6), (log2n, 3), (bx, 3),
            (by, 3), (dc, 8), (samples_word(orig), 128), (samples_word(line), 1032),
            (samples_word(filtered), 1032),
        ]))
        if final:
            self.taps.append(pack([(samples_word(pred), 128), (samples_word(residual, 9), 144)]))
        self.blocks += 1
        return model.block_satd(residual)

    def write(self, folder, name):
        write_words(os.path.join(folder, f"{name}_in.hex"), self.inputs, 2221)
        write_words(os.path.join(folder, f"{name}_tap.hex"), self.taps, 272)
        write_words(os.path.join(folder, f"{name}_sat.hex"), self.sats, 25)
        return len(self.inputs), len(self.taps), len(self.sats)


def lane_sweep(stream, generator, patterns):
    """Every mode, size and block position as final-pass blocks."""
    depth_of_size = {8: 3, 16: 2, 32: 1}
    for name, pattern in patterns.items():
        for size in SIZES:
            line, filtered, line_input, filtered_input = pb_inputs(pattern, size, generator)
            dc = model.dc_value(line, size)
            for mode in MODES:
                prediction = model.predict_pb(mode, size, line, filtered)
                blocks = size // 4
                for by in range(blocks):
                    for bx in range(blocks):
                        orig = generator.integers(0, 256, (4, 4))
                        pred = prediction[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
                        stream.block(depth_of_size[size], by == 0 and bx == 0,
                                     by == blocks - 1 and bx == blocks - 1, True, mode, size, bx, by, dc,
                                     orig, line_input, filtered_input, pred)
        print(f"  lane sweep: line '{name}' done, {stream.blocks} blocks")


class LanePass:
    """One candidate or final pass of one node, block by block in issue order."""

    def __init__(self, depth, final, mode, generator, patterns, extreme=False):
        self.depth = depth
        self.final = final
        self.mode = mode
        self.total = 0
        self.blocks = []
        transform_blocks = 4 if depth == 0 else 1
        size = 32 if depth <= 1 else 64 >> depth
        names = list(patterns)
        for _ in range(transform_blocks):
            pattern = patterns[names[generator.integers(0, len(names))]]
            line, filtered, line_input, filtered_input = pb_inputs(pattern, size, generator)
            dc = model.dc_value(line, size)
            prediction = model.predict_pb(mode, size, line, filtered)
            if extreme:
                original = np.where(prediction < 128, 255, 0)
            else:
                original = generator.integers(0, 256, (size, size))
            for by in range(size // 4):
                for bx in range(size // 4):
                    rows = slice(4 * by, 4 * by + 4)
                    columns = slice(4 * bx, 4 * bx + 4)
                    self.blocks.append((size, bx, by, dc, original[rows, columns], line_input, filtered_input,
                                        prediction[rows, columns]))


def lane_interleaved(stream, generator, patterns, passes_per_depth):
    """Candidate and final passes of the four depths, mixed block by block."""
    queues = {depth: [] for depth in range(4)}
    for depth in range(4):
        for number in range(passes_per_depth[depth]):
            final = generator.integers(0, 4) == 0
            mode = MODES[generator.integers(0, len(MODES))]
            queues[depth].append(LanePass(depth, final, mode, generator, patterns, extreme=number == 1))
    positions = {depth: 0 for depth in range(4)}
    while any(queues.values()):
        if generator.integers(0, 8) == 0:
            stream.idle()
            continue
        ready = [depth for depth in range(4) if queues[depth]]
        depth = ready[generator.integers(0, len(ready))]
        current = queues[depth][0]
        position = positions[depth]
        size, bx, by, dc, orig, line, filtered, pred = current.blocks[position]
        first = position == 0
        last = position == len(current.blocks) - 1
        current.total += stream.block(depth, first, last, current.final, current.mode, size, bx, by, dc, orig,
                                      line, filtered, pred)
        if last:
            if not current.final:
                stream.sats.append(pack([(depth, 2), (current.total, 23)]))
            queues[depth].pop(0)
            positions[depth] = 0
        else:
            positions[depth] = position + 1
    print(f"  lane interleaved passes: {len(stream.sats)} totals, {stream.blocks} blocks")


# Merge

def merge_stream(folder, generator, passes_per_depth):
    inputs = []
    taps = []
    sats = []
    queues = {depth: [] for depth in range(4)}
    for depth in range(4):
        blocks = (64 >> depth) ** 2 // 16
        for number in range(passes_per_depth[depth]):
            final = generator.integers(0, 4) == 0
            if number == 1:
                merge = generator.integers(0, 2, (blocks, 4, 4)) * 255
                orig = 255 - merge
            else:
                merge = generator.integers(0, 256, (blocks, 4, 4))
                orig = generator.integers(0, 256, (blocks, 4, 4))
            queues[depth].append([final, merge, orig, 0, 0])
    while any(queues.values()):
        if generator.integers(0, 8) == 0:
            inputs.append(0)
            continue
        ready = [depth for depth in range(4) if queues[depth]]
        depth = ready[generator.integers(0, len(ready))]
        current = queues[depth][0]
        final, merge, orig, position, total = current
        first = position == 0
        last = position == len(merge) - 1
        residual = orig[position] - merge[position]
        inputs.append(pack([
            (1, 1), (depth, 2), (first, 1), (last, 1), (final, 1), (samples_word(merge[position]), 128),
            (samples_word(orig[position]), 128),
        ]))
        if final:
            taps.append(pack([(samples_word(merge[position]), 128), (samples_word(residual, 9), 144)]))
        current[4] = total + model.block_satd(residual)
        current[3] = position + 1
        if last:
            if not final:
                sats.append(pack([(depth, 2), (current[4], 23)]))
            queues[depth].pop(0)
    write_words(os.path.join(folder, "merge_in.hex"), inputs, 262)
    write_words(os.path.join(folder, "merge_tap.hex"), taps, 272)
    write_words(os.path.join(folder, "merge_sat.hex"), sats, 25)
    print(f"  merge: {len(inputs)} cycles, {len(taps)} taps, {len(sats)} totals")
    return len(inputs), len(taps), len(sats)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=("lane", "merge", "cost"))
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)
    counts = {}

    if arguments.only in (None, "lane"):
        print("lane vectors")
        patterns = line_patterns(generator)
        stream = LaneStream()
        lane_sweep(stream, generator, patterns)
        lane_interleaved(stream, generator, patterns, (3, 6, 12, 24))
        counts["lane"] = stream.write(arguments.folder, "lane")

    if arguments.only in (None, "merge"):
        print("merge vectors")
        counts["merge"] = merge_stream(arguments.folder, generator, (3, 6, 12, 24))

    if arguments.only in (None, "cost"):
        import gen_cost
        print("cost and decision vectors")
        counts["cost"] = gen_cost.write(arguments.folder, generator)

    for name, values in counts.items():
        with open(os.path.join(arguments.folder, f"counts_{name}.txt"), "w") as handle:
            handle.write(" ".join(str(value) for value in values) + "\n")
    print("vectors written to " + arguments.folder)


if __name__ == "__main__":
    main()
