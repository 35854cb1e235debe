# Reference model tests

import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import rdo_model as model  # noqa: E402
import schedule  # noqa: E402


def random_line(rng, size):
    return rng.integers(0, 256, 4 * size + 1).astype(np.int64)


# Scalar predictor

def scalar_prediction(mode, size, line, filtered):
    n = size.bit_length() - 1
    reference = filtered if model.uses_filter(mode, size) else line

    def p(source, x, y):
        if x == -1 and y == -1:
            return int(source[2 * size])
        if x == -1:
            return int(source[2 * size - 1 - y])
        return int(source[2 * size + 1 + x])

    vertical = [int(reference[2 * size + k]) for k in range(2 * size + 1)]
    horizontal = [int(reference[2 * size - k]) for k in range(2 * size + 1)]
    result = np.zeros((size, size), dtype=np.int64)
    dc = sum(p(line, i, -1) + p(line, -1, i) for i in range(size)) + size >> (n + 1)
    for y in range(size):
        for x in range(size):
            if mode == 0:
                value = ((size - 1 - x) * p(reference, -1, y) + (x + 1) * p(reference, size, -1)
                         + (size - 1 - y) * p(reference, x, -1) + (y + 1) * p(reference, -1, size)
                         + size) >> (n + 1)
            elif mode == 1:
                value = dc
                if size < 32 and x == 0 and y == 0:
                    value = (p(line, -1, 0) + 2 * dc + p(line, 0, -1) + 2) >> 2
                elif size < 32 and y == 0:
                    value = (p(line, x, -1) + 3 * dc + 2) >> 2
                elif size < 32 and x == 0:
                    value = (p(line, -1, y) + 3 * dc + 2) >> 2
            else:
                angle = model.ANGLE[mode]
                if mode >= 26:
                    t = (y + 1) * angle
                    position = x
                    ref = vertical
                else:
                    t = (x + 1) * angle
                    position = y
                    ref = horizontal
                i = t >> 5
                f = t & 31
                if f == 0:
                    value = ref[position + i + 1]
                else:
                    value = ((32 - f) * ref[position + i + 1] + f * ref[position + i + 2] + 16) >> 5
                if mode == 26 and size < 32 and x == 0:
                    value = min(255, max(0, p(line, 0, -1) + ((p(line, -1, y) - p(line, -1, -1)) >> 1)))
                if mode == 10 and size < 32 and y == 0:
                    value = min(255, max(0, p(line, -1, 0) + ((p(line, x, -1) - p(line, -1, -1)) >> 1)))
            result[y, x] = value
    return result


@pytest.mark.parametrize("size", [8, 16, 32])
def test_prediction_matches_scalar_rules(size):
    rng = np.random.default_rng(size)
    for trial in range(2):
        line = random_line(rng, size)
        filtered = model.filtered_line(line, size, trial == 1)
        for mode in sorted(model.SUPPORTED_MODES):
            expected = scalar_prediction(mode, size, line, filtered)
            assert np.array_equal(model.predict_pb(mode, size, line, filtered), expected), mode


def test_predict_block_is_a_window_of_the_pb():
    rng = np.random.default_rng(7)
    line = random_line(rng, 16)
    filtered = model.plain_filter(line)
    whole = model.predict_pb(3, 16, line, filtered)
    assert np.array_equal(model.predict_block(3, 4, 2, 1, line, filtered), whole[4:8, 8:12])


# Substitution

def test_substitution_none_available():
    line = model.substitute([None] * 33)
    assert np.all(line == 128)


def test_substitution_leading_and_gaps():
    raw = [None, None, 10, 11, None, None, 20, None]
    assert list(model.substitute(raw)) == [10, 10, 10, 11, 11, 11, 20, 20]


def test_substitution_all_available():
    raw = list(range(33))
    assert list(model.substitute(raw)) == raw


def test_neighbor_line_availability():
    inside = np.arange(64 * 64).reshape(64, 64) % 256
    left = np.full(64, 7)
    above = np.arange(128) % 256
    outside = model.Outside(1, 1, 3, left, above, 99)

    # read node 0 on the left, not node 2 below it
    raw = model.neighbor_line(8, 0, 8, 1, 8, inside, outside)
    assert raw[:8] == [None] * 8
    assert raw[8:16] == [int(inside[y, 7]) for y in range(7, -1, -1)]
    assert raw[16] == int(above[7])
    assert raw[17:33] == [int(above[x]) for x in range(8, 24)]

    # take the above-right from the next CTU's line
    raw = model.neighbor_line(56, 0, 8, 21, 8, inside, outside)
    assert raw[25:33] == [int(above[x]) for x in range(64, 72)]

    # drop the above-right at the end of a row
    outside_last = model.Outside(1, 1, 2, left, above, 99)
    raw = model.neighbor_line(56, 0, 8, 21, 8, inside, outside_last)
    assert raw[25:33] == [None] * 8

    # never read the CTU on the right
    raw = model.neighbor_line(56, 8, 8, 23, 8, inside, outside)
    assert raw[25:33] == [None] * 8

    # need both CTUs for the corner
    outside_top = model.Outside(1, 0, 3, left, above, 99)
    assert model.neighbor_line(0, 0, 8, 0, 8, inside, outside_top)[16] is None
    assert model.neighbor_line(0, 0, 8, 0, 8, inside, outside)[16] == 99


def test_samples_outside_the_picture_are_unavailable():
    inside = np.arange(64 * 64).reshape(64, 64) % 256
    left = np.arange(64) + 100
    above = np.arange(128) % 256
    whole = model.Outside(1, 1, 3, left, above, 99)
    edge = model.Outside(1, 1, 3, left, above, 99, width=24, height=40)

    # drop the above-right inside the CTU beyond x = 24
    raw = model.neighbor_line(16, 8, 8, 6, 8, inside, whole)
    assert raw[25:33] == [int(inside[7, x]) for x in range(24, 32)]
    raw = model.neighbor_line(16, 8, 8, 6, 8, inside, edge)
    assert raw[17:25] == [int(inside[7, x]) for x in range(16, 24)]
    assert raw[25:33] == [None] * 8
    line = model.substitute(raw)
    assert list(line[25:33]) == [int(inside[7, 23])] * 8

    # drop the left CTU's column below y = 40
    raw = model.neighbor_line(0, 32, 8, 32, 8, inside, edge)
    assert raw[:8] == [None] * 8
    assert raw[8:16] == [int(left[y]) for y in range(39, 31, -1)]
    assert list(model.substitute(raw)[:8]) == [int(left[39])] * 8

    # drop the above line beyond x = 24
    raw = model.neighbor_line(16, 0, 8, 4, 8, inside, edge)
    assert raw[17:25] == [int(above[x]) for x in range(16, 24)]
    assert raw[25:33] == [None] * 8

    # drop the above-right CTU's line from its own width on
    partial = model.Outside(1, 1, 3, left, above, 99, right_width=16)
    raw = model.neighbor_line(32, 0, 32, 1, 32, inside, partial)
    assert raw[65:113] == [int(above[x]) for x in range(32, 80)]
    assert raw[113:129] == [None] * 16


def test_engine_gives_each_ctu_its_valid_size():
    config = model.Config(pic_width=3, pic_height=2, last_width=2, last_height=4)
    engine = model.Engine(config)
    for column in range(3):
        engine.take_line(0, column, np.zeros(64))
    sizes = {(x, y): engine.outside(x, y) for x in range(3) for y in range(2)}
    assert [(o.width, o.height, o.right_width) for o in sizes.values()] == [
        (64, 64, 64), (64, 40, 64), (64, 64, 24), (64, 40, 24), (24, 64, 64), (24, 40, 64)]


# Smoothing

HEVC_FILTERED = {
    8: {0, 2, 18, 34},
    16: set(range(0, 35)) - {1, 9, 10, 11, 25, 26, 27},
    32: set(range(0, 35)) - {1, 10, 26},
}


@pytest.mark.parametrize("size", [8, 16, 32])
def test_smoothing_follows_hevc_thresholds(size):
    rng = np.random.default_rng(size + 40)
    line = random_line(rng, size)
    other = random_line(rng, size)
    for mode in sorted(model.SUPPORTED_MODES):
        filtered = mode in HEVC_FILTERED[size]
        print(f"size {size} mode {mode}: {'filtered' if filtered else 'plain'} line")
        assert model.uses_filter(mode, size) == filtered, (size, mode)

        # check that the prediction reads the line the rule picks
        if mode != 1:
            expected = other if filtered else line
            assert np.array_equal(model.predict_pb(mode, size, line, other),
                                  model.predict_pb(mode, size, expected, expected)), (size, mode)


def test_filter_choice():
    assert model.uses_filter(0, 8) and not model.uses_filter(1, 32)
    assert model.uses_filter(2, 8) and model.uses_filter(34, 8) and not model.uses_filter(3, 8)
    assert model.uses_filter(8, 16) and not model.uses_filter(9, 16) and not model.uses_filter(27, 16)
    assert model.uses_filter(27, 32) and not model.uses_filter(26, 32) and not model.uses_filter(10, 32)


def test_plain_filter():
    line = np.array([0, 4, 8, 0, 100], dtype=np.int64)
    assert list(model.plain_filter(line)) == [0, 4, 5, 27, 100]


def test_strong_filter_condition():
    linear = np.arange(129, dtype=np.int64)
    assert model.strong_condition(linear)
    bent = linear.copy()
    bent[96] -= 3
    assert model.strong_condition(bent)
    bent[96] -= 1
    assert not model.strong_condition(bent)
    bent = linear.copy()
    bent[32] += 4
    assert not model.strong_condition(bent)


def test_strong_filter_values():
    line = np.zeros(129, dtype=np.int64)
    line[0] = 0
    line[64] = 64
    line[128] = 128
    strong = model.strong_filter(line)
    assert strong[64] == 64 and strong[0] == 0 and strong[128] == 128
    assert strong[65] == (63 * 64 + 1 * 128 + 32) >> 6
    assert strong[63] == (63 * 64 + 32) >> 6
    assert strong[1] == (1 * 64 + 32) >> 6

    # fall back to the plain filter off the chord
    assert not model.strong_condition(line)
    assert np.array_equal(model.filtered_line(line, 32, True), model.plain_filter(line))
    line[96] = 96
    line[32] = 32
    assert np.array_equal(model.filtered_line(line, 32, True), model.strong_filter(line))
    assert np.array_equal(model.filtered_line(line, 32, False), model.plain_filter(line))
    assert np.array_equal(model.filtered_line(line[:65], 16, True), model.plain_filter(line[:65]))


# DC and edge filters

def test_dc_edge_at_8():
    line = np.full(33, 100, dtype=np.int64)
    line[0:16] = 40
    line[8:16] = 60
    line[16] = 0
    line[17:25] = 200
    prediction = model.predict_pb(1, 8, line, model.plain_filter(line))
    dc = (8 * 200 + 8 * 60 + 8) >> 4
    assert prediction[3, 3] == dc
    assert prediction[0, 0] == (60 + 2 * dc + 200 + 2) >> 2
    assert prediction[0, 5] == (200 + 3 * dc + 2) >> 2
    assert prediction[5, 0] == (60 + 3 * dc + 2) >> 2


def test_dc_flat_at_32():
    line = np.full(129, 50, dtype=np.int64)
    line[65:97] = 150
    prediction = model.predict_pb(1, 32, line, line)
    assert np.all(prediction == 100)


def test_mode_26_and_10_edges():
    line = np.full(33, 0, dtype=np.int64)
    line[16] = 100
    line[17:33] = 250
    line[0:16] = 254
    prediction = model.predict_pb(26, 8, line, model.plain_filter(line))
    assert np.all(prediction[:, 1:] == 250)
    assert np.all(prediction[:, 0] == 255)
    prediction = model.predict_pb(10, 8, line, model.plain_filter(line))
    assert np.all(prediction[1:, :] == 254)
    assert np.all(prediction[0, :] == 255)

    # shift a negative difference and clip it
    line[16] = 250
    line[0:16] = 3
    line[17:33] = 2
    prediction = model.predict_pb(26, 8, line, line)
    assert prediction[0, 0] == max(0, 2 + ((3 - 250) >> 1))
    line[0:16] = 249
    prediction = model.predict_pb(26, 8, line, line)
    assert prediction[0, 0] == 2 + ((249 - 250) >> 1) == 1

    big = np.full(129, 30, dtype=np.int64)
    big[64] = 200
    prediction = model.predict_pb(26, 32, big, big)
    assert np.all(prediction == 30)


# Cost

def test_hadamard_known_blocks():
    assert model.block_satd(np.zeros((4, 4))) == 0
    impulse = np.zeros((4, 4), dtype=np.int64)
    impulse[2, 1] = 9
    assert np.all(np.abs(model.hadamard(impulse)) == 9)
    assert model.block_satd(impulse) == 72
    assert model.block_satd(np.full((4, 4), -3)) == (48 + 1) >> 1
    row = np.zeros((4, 4), dtype=np.int64)
    row[0, :2] = [1, 2]
    assert list(model.hadamard(row)[3]) == [3, -1, 3, -1]
    assert model.block_satd(row) == 16
    rows = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])
    assert model.hadamard(rows)[0, 0] == 4


def test_node_satd_sums_blocks():
    rng = np.random.default_rng(3)
    original = rng.integers(0, 256, (16, 16))
    prediction = rng.integers(0, 256, (16, 16))
    expected = sum(model.block_satd(original[y:y + 4, x:x + 4] - prediction[y:y + 4, x:x + 4])
                   for y in range(0, 16, 4) for x in range(0, 16, 4))
    assert model.satd(original, prediction) == expected


def test_rate_cost_rounding():
    assert model.rate_cost(2048, 1) == 1
    assert model.rate_cost(1023, 1) == 0
    assert model.rate_cost(1024, 1) == 1
    assert model.merge_rate(model.Config(merge_rate=5), 3) == 29


def test_j_saturation():
    assert model.cost_j(model.J_MAX - 10, 2048, 10) == model.J_MAX - 10 + 10
    assert model.cost_j(model.J_MAX - 10, 2048, 11) == model.J_MAX
    assert model.cost_j(model.J_MAX, 65535, 1023) == model.J_MAX
    split, j_final = model.split_decision(model.J_MAX, [model.J_MAX] * 4, 0, 0)
    assert not split and j_final == model.J_MAX
    assert model.skip_threshold(65535, 65535) == (65535 * 65535) >> 8
    assert model.skip_threshold(65535, 65535) <= model.J_MAX


# Decisions

def test_intra_tie_goes_to_lower_mode():
    assert model.leaf_winner([(50, 33), (50, 31), (60, 2)], 100) == (False, 31, 50)
    assert model.leaf_winner([(50, 33), (49, 34)], 100) == (False, 34, 49)


def test_intra_wins_tie_against_merge():
    assert model.leaf_winner([(50, 26)], 50) == (False, 26, 50)
    assert model.leaf_winner([(50, 26)], 49) == (True, 0, 49)


def test_split_tie_is_no_split():
    assert model.split_decision(100, [25, 25, 25, 25], 0, 0) == (False, 100)
    assert model.split_decision(101, [25, 25, 25, 25], 0, 0) == (True, 100)
    assert model.split_decision(104, [25, 25, 25, 25], 2048, 4) == (False, 104)


def test_skip_threshold():
    assert model.is_skip(99, 256, 100)
    assert not model.is_skip(100, 256, 100)


# Early skip and the skip map

def flat_merges(original, perfect):
    merges = {}
    for depth, index in model.PREORDER:
        size = model.node_size(depth)
        x0, y0 = model.node_origin(depth, index)
        block = original[y0:y0 + size, x0:x0 + size]
        merges[(depth, index)] = (0, block.copy() if perfect(depth, index) else 255 - block)
    return merges


def test_skip_map_redirects_neighbor_reads():
    rng = np.random.default_rng(5)
    original = rng.integers(0, 256, (64, 64))
    config = model.Config(early_skip=True, skip_scale=256, lambdas=[256] * 52, num_modes=2)
    engine = model.Engine(config)
    merges = flat_merges(original, lambda depth, index: depth == 1 and index == 0)
    result = engine.run_ctu(model.CtuInput(0, 0, 0, original, merges))

    nodes = result.nodes
    assert nodes[(1, 0)].skipped and not nodes[(2, 0)].searched and not nodes[(3, 0)].searched
    assert np.all(result.skip_depth[:4, :4] == 1) and np.all(result.skip_depth[4:, :] == 3)

    # read depth 1 left of depth-2 node 4
    inside = model.depth_view(2, result.skip_depth, result.reconstruction)
    raw = model.neighbor_line(32, 0, 16, 4, 16, inside, engine.outside(0, 0))
    assert raw[16:32] == [int(v) for v in result.reconstruction[1, 15::-1, 31]]
    assert not np.array_equal(result.reconstruction[1, 0:16, 31], result.reconstruction[2, 0:16, 31])

    # send node 4 first, predicted from that line
    node = nodes[(2, 4)]
    line = model.substitute(raw)
    if node.merge_won:
        expected = node.merge_prediction
    else:
        expected = model.predict_pb(node.mode, 16, line, model.filtered_line(line, 16, True))
    sent = model.node_from_words([word & ((1 << 128) - 1) for word in result.pred_words[2][:16]], 16)
    assert np.array_equal(sent, expected)

    # leave depth 1 reads alone
    assert np.array_equal(model.depth_view(1, result.skip_depth, result.reconstruction),
                          result.reconstruction[1])

    # send no pruned node
    assert len(result.pred_words[2]) == 16 * 12 and len(result.pred_words[3]) == 4 * 48


def test_skipped_root_is_one_leaf():
    original = np.full((64, 64), 90)
    config = model.Config(early_skip=True, skip_scale=256, lambdas=[256] * 52)
    merges = flat_merges(original, lambda depth, index: depth == 0)
    result = model.Engine(config).run_ctu(model.CtuInput(2, 0, 0, original, merges))
    records = [model.Record.unpack(word) for word in result.records]
    assert len(records) == 1 and records[0].skip and records[0].last and not records[0].split
    assert all(len(words) == 0 for words in result.pred_words[1:])
    assert np.all(result.decided_depth == 0)


# Picture edges

def edge_ctu(config, perfect, seed=21):
    """A CTU of a picture of one partial CTU: flat inside, noise beyond the edge."""
    rng = np.random.default_rng(seed)
    width = config.valid_width(0)
    height = config.valid_height(0)
    original = rng.integers(0, 256, (64, 64))
    original[:height, :width] = 90
    merges = flat_merges(original, perfect)
    return model.Engine(config).run_ctu(model.CtuInput(0, 0, 0, original, merges))


def test_outside_nodes_have_no_record_and_no_cost():
    config = model.Config(last_width=2, last_height=4, lambdas=[400] * 52, split_rate=8, num_modes=4)
    result = edge_ctu(config, lambda depth, index: False)
    nodes = result.nodes
    regions = {key: node.region for key, node in nodes.items()}
    assert regions[(1, 1)] == regions[(1, 3)] == regions[(2, 12)] == regions[(3, 5)] == model.OUTSIDE
    assert regions[(0, 0)] == regions[(1, 0)] == regions[(1, 2)] == regions[(2, 1)] == model.CROSSING
    assert regions[(2, 0)] == regions[(3, 4)] == model.INSIDE

    # check J_final, records and the last flag
    outside = [node for node in nodes.values() if node.region == model.OUTSIDE]
    assert all(node.j_final == 0 and not node.split for node in outside)
    records = [model.Record.unpack(word) for word in result.records]
    named = {(record.depth, record.x, record.y) for record in records}
    for node in outside:
        x0, y0 = node.origin
        assert (node.depth, x0 // 8, y0 // 8) not in named, (node.depth, node.index)
    assert [record.last for record in records] == [False] * (len(records) - 1) + [True]
    assert sum(model.node_size(record.depth) ** 2 for record in records if not record.split) == 24 * 40

    # search and send every node as in a whole CTU
    assert [len(words) for words in result.pred_words] == [256, 256, 256, 256]
    print(f"{len(outside)} outside nodes, {len(records)} records")


def test_crossing_node_splits_against_the_cost():
    config = model.Config(last_width=2, last_height=4, lambdas=[2048] * 52, split_rate=40, num_modes=2,
                          merge_rate=2)
    result = edge_ctu(config, lambda depth, index: (depth, index) in ((0, 0), (1, 0), (2, 1)))
    for key in ((0, 0), (1, 0), (2, 1)):
        node = result.nodes[key]
        children = [result.nodes[(key[0] + 1, 4 * key[1] + child)].j_final for child in range(4)]
        print(f"node {key}: J_leaf {node.j_leaf}, children {children}")
        assert node.region == model.CROSSING and node.merge_won
        assert node.j_leaf < sum(children) and model.split_cost(children, 2048, 40) >= node.j_leaf
        assert node.split and node.j_final == sum(children)
    record = model.Record.unpack(result.records[0])
    assert record.split and record.merge and record.cost == result.nodes[(0, 0)].j_final

    # saturate the sum like J_split
    nodes = {key: model.Node(key[0], key[1], 0, None, model.OUTSIDE) for key in model.PREORDER}
    nodes[(0, 0)].region = model.CROSSING
    for child in range(4):
        nodes[(1, child)].region = model.INSIDE
        nodes[(1, child)].searched = nodes[(0, 0)].searched = True
        nodes[(1, child)].skipped = True
        nodes[(1, child)].j_leaf = model.J_MAX - 1
    model.decide(nodes, 0, config)
    assert nodes[(0, 0)].split and nodes[(0, 0)].j_final == model.J_MAX


def test_early_skip_never_applies_to_crossing_nodes():
    config = model.Config(last_width=2, last_height=4, early_skip=True, skip_scale=256,
                          lambdas=[256] * 52, num_modes=2)
    result = edge_ctu(config, lambda depth, index: (depth, index) in ((0, 0), (1, 0), (1, 1), (2, 0)))
    nodes = result.nodes
    for key in ((0, 0), (1, 0), (1, 1)):
        assert model.is_skip(nodes[key].j_merge, 256, 256), key
        assert not nodes[key].skipped and nodes[key].skip_suppressed, key
    assert nodes[(2, 0)].skipped and nodes[(2, 0)].region == model.INSIDE
    assert nodes[(2, 1)].searched and nodes[(3, 4)].searched and not nodes[(3, 0)].searched
    skips = [record for record in map(model.Record.unpack, result.records) if record.skip]
    assert [(record.depth, record.x, record.y) for record in skips] == [(2, 0, 0)]


# Depth 0 and the lines passed on

def test_depth0_candidates_use_original_and_final_pass_reconstruction():
    rng = np.random.default_rng(11)
    ys, xs = np.mgrid[0:64, 0:64]
    original = np.clip(2 * xs + ys + rng.integers(-9, 10, (64, 64)), 0, 255)
    config = model.Config(num_modes=4, modes=[0, 1, 26, 10, 2, 34, 6, 30], lambdas=[300] * 52)
    engine = model.Engine(config)
    merges = flat_merges(original, lambda depth, index: False)
    result = engine.run_ctu(model.CtuInput(0, 0, 0, original, merges))
    root = result.nodes[(0, 0)]
    assert not root.merge_won

    # cost candidates over original neighbors
    for entry, (mode, rate) in enumerate(config.shortlist()):
        total = 0
        for block in range(4):
            raw = model.pb_neighbor_line(0, block, original, engine.outside(0, 0))
            line = model.substitute(raw)
            x0, y0 = model.pb_origin(0, block)
            prediction = model.predict_pb(mode, 32, line, model.filtered_line(line, 32, True))
            total += model.satd(original[y0:y0 + 32, x0:x0 + 32], prediction)
        assert root.intra[entry] == (model.cost_j(total, 300, rate), mode)

    # predict block 3 from the depth-0 reconstruction
    raw = model.pb_neighbor_line(0, 3, result.reconstruction[0], engine.outside(0, 0))
    line = model.substitute(raw)
    expected = model.predict_pb(root.mode, 32, line, model.filtered_line(line, 32, True))
    words = result.pred_words[0][192:256]
    sent = model.node_from_words([word & ((1 << 128) - 1) for word in words], 32)
    assert np.array_equal(sent, expected)
    assert [word >> 280 for word in result.pred_words[0]].count(1) == 4


def test_lines_come_from_decided_depths():
    rng = np.random.default_rng(12)
    original = rng.integers(0, 256, (64, 64))
    original[:32, :32] = 77
    config = model.Config(lambdas=[500] * 52, split_rate=8)
    engine = model.Engine(config)
    result = engine.run_ctu(model.CtuInput(0, 0, 0, original, flat_merges(original, lambda d, i: False)))
    decided = result.decided_depth
    assert len(set(decided.flatten())) > 1
    for y in range(64):
        assert engine.left[y] == result.reconstruction[decided[y // 8, 7], y, 63]
    bottom = model.line_from_words(result.above_out)
    for x in range(64):
        assert bottom[x] == result.reconstruction[decided[7, x // 8], 63, x]


# Words, records and the partner

def test_partner_shift_is_arithmetic():
    assert list(model.partner_reconstruction([10, 10, 10, 250], [-1, -5, 3, 9])) == [6, 2, 10, 255]


def test_pred_word_layout():
    prediction = np.arange(16).reshape(4, 4)
    residual = -np.ones((4, 4), dtype=np.int64)
    word = model.pack_pred_word(prediction, residual, 5, 9, True)
    assert word & 0xFF == 0 and (word >> 8) & 0xFF == 1 and (word >> 32) & 0xFF == 4
    assert (word >> 128) & 0x1FF == 0x1FF
    assert (word >> 272) & 0xF == 9 and (word >> 276) & 0xF == 5 and word >> 280 == 1


def test_memory_word_round_trip():
    samples = np.arange(64 * 64).reshape(64, 64) % 251
    words = model.ctu_words(samples)
    assert words[16 * 2 + 3] == model.pack_block(samples[8:12, 12:16])
    assert np.array_equal(model.ctu_from_words(words), samples)
    assert np.array_equal(model.node_from_words(model.node_words(samples[:16, :16]), 16), samples[:16, :16])


def test_record_round_trip():
    record = model.Record(123456, 34, 5, True, False, True, 2, 6, 3, True, 200, 17)
    word = record.pack()
    assert word >> 61 == 0
    assert model.Record.unpack(word) == record


def test_pic_last_register():
    config = model.Config()
    assert model.register_read(config, model.REG_PIC_LAST) == 0x00070007
    for data in (0, 0xFFFFFFFF, 0x00030004, 0xFFF8FFF8, 0x12345678):
        assert model.register_write(config, model.REG_PIC_LAST, data), hex(data)
        assert model.register_read(config, model.REG_PIC_LAST) == data & 0x00070007, hex(data)
    model.register_write(config, model.REG_PIC_LAST, 0x00040002)
    assert (config.last_width, config.last_height) == (2, 4)

    # write PIC_LAST only where the picture has a partial CTU
    assert model.REG_PIC_LAST not in [address for address, _ in model.writes_for(model.Config())]
    writes = model.writes_for(config)
    assert (model.REG_PIC_LAST, 0x00040002) in writes and writes[-1][0] == model.REG_CTRL
    assert model.config_from_writes(writes).pic_last() == 0x00040002


def test_register_writes():
    config = model.Config()
    assert not model.register_write(config, model.REG_MODE0, 11)
    assert not model.register_write(config, model.REG_NUM_MODES, 9)
    assert not model.register_write(config, model.REG_ID, 0)
    assert model.register_write(config, model.REG_MODE0 + 4, 34 | (500 << 16))
    assert config.modes[1] == 34 and config.rates[1] == 500
    writes = model.writes_for(model.Config(num_modes=3, lambdas=list(range(52))))
    assert writes[-1] == (model.REG_CTRL, model.CTRL_ENABLE | model.CTRL_STRONG_SMOOTHING)
    assert model.config_from_writes(writes).lambdas == list(range(52))
    assert model.register_read(config, model.REG_MODE0 + 4) == 34 | (500 << 16)
    assert model.register_read(config, model.REG_ID) == 0x52444F01
    assert model.register_read(config, 0x200) is None
    assert model.register_read(config, model.REG_STATUS, 0x12345) == 0x23450000


# Schedule model

def test_schedule_dependencies():
    assert schedule.neighbor_pbs(3, 8) == [2, 3]
    assert schedule.neighbor_pbs(3, 3) == [0, 1, 2]
    assert schedule.neighbor_pbs(0, 3) == [0, 1, 2]


# Case content

def run_bright_case():
    case = gen_cases.bright_case()
    engine = model.Engine(case.config)
    for column in range(case.config.pic_width):
        engine.take_line(0, column, case.lines[(0, column)])
    outsides = []
    results = []
    for ctu in case.ctus:
        outsides.append(engine.outside(ctu.ctu_x, ctu.ctu_y))
        results.append(engine.run_ctu(ctu))
    return case, outsides, results


def test_bright_case_reaches_its_corners():
    case, outsides, results = run_bright_case()

    # skip the top row CTUs
    first = sum(1 for ctu in case.ctus if ctu.ctu_y == 0)
    ctus = case.ctus[first:]
    outsides = outsides[first:]
    results = results[first:]
    lines = [model.substitute(model.pb_neighbor_line(1, 0, ctu.original, outside))
             for ctu, outside in zip(ctus, outsides)]

    # DC wins the flat CTUs with 32x32 sums at both ends of the rounding step
    for line, result, rounded in zip(lines[:2], results[:2], (63, 0)):
        root = result.nodes[(0, 0)]
        assert not root.split and not root.merge_won and root.mode == 1
        assert (line[32:64].sum() + line[65:97].sum() + 32) % 64 == rounded
    assert lines[1][32:64].sum() % 32 != 0

    # mode 10 wins every depth 1 node of the second band CTU
    for index in range(4):
        node = results[3].nodes[(1, index)]
        assert not node.merge_won and node.mode == 10

    # mode 2 wins depth 1 node 0 of the ramp over a strong-filtered line
    node = results[5].nodes[(1, 0)]
    assert model.strong_condition(lines[5])
    assert not node.merge_won and node.mode == 2


def test_bright_case_top_row_tail():
    case, outsides, results = run_bright_case()
    top = [index for index, ctu in enumerate(case.ctus) if ctu.ctu_y == 0]
    assert len(top) == 2
    for index in top:
        ctu = case.ctus[index]
        result = results[index]
        print(f"checking CTU ({ctu.ctu_x}, {ctu.ctu_y})")

        # check that every depth 0 sample has bit 5 set
        assert result.nodes[(0, 0)].merge_won
        assert np.all(ctu.original & 32) and np.all(result.reconstruction[0] & 32)

        # check that node 1 fills its above side from a tail of 95
        raw = model.pb_neighbor_line(1, 1, result.reconstruction[1], outsides[index])
        assert all(sample is None for sample in raw[64:])
        line = model.substitute(raw)
        assert np.all(line == 95)

        # check that sample 77 with bit 5 set moves DC, and that intra wins
        changed = line.copy()
        changed[77] |= 32
        assert model.dc_value(line, 32) == 95 and model.dc_value(changed, 32) == 96
        assert result.nodes[(1, 0)].merge_won and not result.nodes[(1, 1)].merge_won


def test_prune48_skips_node_3_of_depth_1_in_every_ctu():
    case = gen_cases.prune48_case()
    writes = dict(model.writes_for(case.config))
    assert writes[model.REG_PIC_SIZE] == 0x0001_0006 and writes[model.REG_CTRL] == 0x7
    assert writes[model.REG_SKIP_SCALE] == 4096 and writes[model.REG_MERGE_RATE] == 0
    assert all(writes[model.REG_LAMBDA0 + 4 * qp] == 1024 for qp in range(52))
    assert all(writes[model.REG_MODE0 + 4 * entry] == mode for entry, mode in enumerate(model.RESET_MODES))

    engine = model.Engine(case.config)
    for ctu in case.ctus:
        result = engine.run_ctu(ctu)
        skipped = [key for key, node in result.nodes.items() if node.skipped]
        print(f"CTU ({ctu.ctu_x},{ctu.ctu_y}): skipped {skipped}")
        assert ctu.ctu_y == 0 and ctu.qp == 20
        assert skipped == [(1, 3)]
        assert not any(result.nodes[(3, index)].searched for index in range(48, 64))
        assert all(result.nodes[(3, index)].searched for index in range(48))


@pytest.mark.parametrize("name,pic_size,pic_last", [("edge_right", 0x0002_0003, 0x0007_0003),
                                                    ("edge_bottom", 0x0002_0006, 0x0003_0007)])
def test_edge_cases_keep_the_workload_conditions(name, pic_size, pic_last):
    case = gen_cases.CASES[name]()
    writes = dict(model.writes_for(case.config))
    assert writes[model.REG_PIC_SIZE] == pic_size and writes[model.REG_PIC_LAST] == pic_last
    assert writes[model.REG_CTRL] == 0x5 and writes[model.REG_NUM_MODES] == 8
    assert writes[model.REG_MERGE_RATE] == 40 and writes[model.REG_SPLIT_RATE] == 20
    assert all(writes[model.REG_MODE0 + 4 * k] >> 16 == 8 + 4 * k for k in range(8))
    assert all(writes[model.REG_LAMBDA0 + 4 * qp] == 256 + 64 * qp for qp in range(52))
    assert len(case.ctus) >= 4 and all(ctu.qp == 20 for ctu in case.ctus)


# Committed cases

def test_cases_are_current(tmp_path):
    print("regenerating the cases")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    committed = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(tmp_path))
    assert names, "no case generated"
    folders = sorted(name for name in os.listdir(committed) if os.path.isdir(os.path.join(committed, name)))
    assert folders == names, f"committed cases {folders} differ from generated {names}"
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name), files,
                                                   shallow=False)
        assert not mismatch and not errors, f"{name}: stale or missing {mismatch + errors}"
