# Tempest-RDO reference model

from collections import Counter
from dataclasses import dataclass, field

import numpy as np

J_MAX = (1 << 24) - 1

ANGLE = {
    2: 32, 3: 26, 4: 21, 5: 17, 6: 13, 7: 9, 8: 5, 9: 2, 10: 0,
    26: 0, 27: 2, 28: 5, 29: 9, 30: 13, 31: 17, 32: 21, 33: 26, 34: 32,
}
SUPPORTED_MODES = frozenset([0, 1, *ANGLE])

# PB grid and PB count of each depth
GRID = (32, 32, 16, 8)
PB_COUNT = (4, 4, 16, 64)
NODE_COUNT = (1, 4, 16, 64)

HADAMARD = np.array([
    [1, 1, 1, 1],
    [1, -1, 1, -1],
    [1, 1, -1, -1],
    [1, -1, -1, 1],
], dtype=np.int64)


# Registers

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_PIC_SIZE = 0x00C
REG_NUM_MODES = 0x010
REG_MERGE_RATE = 0x014
REG_SPLIT_RATE = 0x018
REG_SKIP_SCALE = 0x01C
REG_MODE0 = 0x020
REG_PIC_LAST = 0x040
REG_LAMBDA0 = 0x100

CTRL_ENABLE = 1 << 0
CTRL_EARLY_SKIP = 1 << 1
CTRL_STRONG_SMOOTHING = 1 << 2

ID_VALUE = 0x52444F01
RESET_MODES = (0, 1, 26, 10, 2, 34, 6, 30)
PIC_LAST_RESET = 0x00070007


@dataclass
class Config:
    enable: bool = False
    early_skip: bool = False
    strong_smoothing: bool = True
    pic_width: int = 1
    pic_height: int = 1
    last_width: int = 7
    last_height: int = 7
    num_modes: int = 8
    modes: list = field(default_factory=lambda: list(RESET_MODES))
    rates: list = field(default_factory=lambda: [0] * 8)
    merge_rate: int = 0
    split_rate: int = 0
    skip_scale: int = 0
    lambdas: list = field(default_factory=lambda: [0] * 52)

    def shortlist(self):
        return [(self.modes[entry], self.rates[entry]) for entry in range(self.num_modes)]

    def pic_last(self):
        return self.last_width | (self.last_height << 16)

    def valid_width(self, ctu_x):
        return 8 * (self.last_width + 1) if ctu_x == self.pic_width - 1 else 64

    def valid_height(self, ctu_y):
        return 8 * (self.last_height + 1) if ctu_y == self.pic_height - 1 else 64


def register_read(config, address, ctu_count=0):
    """Read data of an idle engine, None where the bridge answers with an error."""
    address &= 0xFFC
    if address == REG_ID:
        return ID_VALUE
    if address == REG_STATUS:
        return (ctu_count & 0xFFFF) << 16
    if address == REG_CTRL:
        return ((CTRL_ENABLE if config.enable else 0)
                | (CTRL_EARLY_SKIP if config.early_skip else 0)
                | (CTRL_STRONG_SMOOTHING if config.strong_smoothing else 0))
    if address == REG_PIC_SIZE:
        return config.pic_width | (config.pic_height << 16)
    if address == REG_NUM_MODES:
        return config.num_modes
    if address == REG_MERGE_RATE:
        return config.merge_rate
    if address == REG_SPLIT_RATE:
        return config.split_rate
    if address == REG_SKIP_SCALE:
        return config.skip_scale
    if address == REG_PIC_LAST:
        return config.pic_last()
    if REG_MODE0 <= address < REG_MODE0 + 32:
        entry = (address - REG_MODE0) // 4
        return config.modes[entry] | (config.rates[entry] << 16)
    if REG_LAMBDA0 <= address < REG_LAMBDA0 + 4 * 52:
        return config.lambdas[(address - REG_LAMBDA0) // 4]
    return None


def register_write(config, address, data):
    """Apply one full-word APB write. Returns False where the bridge answers with an error."""
    address &= 0xFFC
    if address == REG_CTRL:
        config.enable = bool(data & CTRL_ENABLE)
        config.early_skip = bool(data & CTRL_EARLY_SKIP)
        config.strong_smoothing = bool(data & CTRL_STRONG_SMOOTHING)
    elif address == REG_PIC_SIZE:
        config.pic_width = data & 0xFF
        config.pic_height = (data >> 16) & 0xFF
    elif address == REG_NUM_MODES:
        if not 1 <= data & 0xF <= 8:
            return False
        config.num_modes = data & 0xF
    elif address == REG_MERGE_RATE:
        config.merge_rate = data & 0x3FF
    elif address == REG_SPLIT_RATE:
        config.split_rate = data & 0x3FF
    elif address == REG_SKIP_SCALE:
        config.skip_scale = data & 0xFFFF
    elif address == REG_PIC_LAST:
        config.last_width = data & 7
        config.last_height = (data >> 16) & 7
    elif REG_MODE0 <= address < REG_MODE0 + 32:
        if data & 0x3F not in SUPPORTED_MODES:
            return False
        entry = (address - REG_MODE0) // 4
        config.modes[entry] = data & 0x3F
        config.rates[entry] = (data >> 16) & 0x3FF
    elif REG_LAMBDA0 <= address < REG_LAMBDA0 + 4 * 52:
        config.lambdas[(address - REG_LAMBDA0) // 4] = data & 0xFFFF
    else:
        return False
    return True


def config_from_writes(writes):
    config = Config()
    for address, data in writes:
        if not register_write(config, address, data):
            raise ValueError(f"register write refused: {address:#05x} <- {data:#010x}")
    return config


def writes_for(config):
    """Register writes that set config from reset, with CTRL last. PIC_LAST is written
    only when it differs from its reset value, which keeps the register writes of
    pictures of whole CTUs as they were before the register existed."""
    writes = [(REG_PIC_SIZE, config.pic_width | (config.pic_height << 16))]
    if config.pic_last() != PIC_LAST_RESET:
        writes.append((REG_PIC_LAST, config.pic_last()))
    writes += [
        (REG_NUM_MODES, config.num_modes),
        (REG_MERGE_RATE, config.merge_rate),
        (REG_SPLIT_RATE, config.split_rate),
        (REG_SKIP_SCALE, config.skip_scale),
    ]
    for entry in range(8):
        writes.append((REG_MODE0 + 4 * entry, config.modes[entry] | (config.rates[entry] << 16)))
    for qp in range(52):
        writes.append((REG_LAMBDA0 + 4 * qp, config.lambdas[qp]))
    ctrl = (CTRL_ENABLE
            | (CTRL_EARLY_SKIP if config.early_skip else 0)
            | (CTRL_STRONG_SMOOTHING if config.strong_smoothing else 0))
    writes.append((REG_CTRL, ctrl))
    return writes


# Geometry

def morton_position(index):
    column = 0
    row = 0
    for bit in range(3):
        column |= ((index >> (2 * bit)) & 1) << bit
        row |= ((index >> (2 * bit + 1)) & 1) << bit
    return column, row


def morton_index(column, row):
    index = 0
    for bit in range(3):
        index |= ((column >> bit) & 1) << (2 * bit)
        index |= ((row >> bit) & 1) << (2 * bit + 1)
    return index


def node_size(depth):
    return 64 >> depth


def node_origin(depth, index):
    column, row = morton_position(index)
    return column * node_size(depth), row * node_size(depth)


def pb_origin(depth, index):
    column, row = morton_position(index)
    return column * GRID[depth], row * GRID[depth]


def pb_size(depth):
    return GRID[depth] if depth == 0 else node_size(depth)


INSIDE = "inside"
CROSSING = "crossing"
OUTSIDE = "outside"


def node_region(depth, index, width, height):
    x0, y0 = node_origin(depth, index)
    size = node_size(depth)
    if x0 >= width or y0 >= height:
        return OUTSIDE
    if x0 + size <= width and y0 + size <= height:
        return INSIDE
    return CROSSING


def preorder_nodes():
    order = []

    def visit(depth, index):
        order.append((depth, index))
        if depth < 3:
            for child in range(4):
                visit(depth + 1, 4 * index + child)

    visit(0, 0)
    return order


PREORDER = preorder_nodes()


# Neighbors

@dataclass
class Outside:
    """Samples around the CTU: left column registers, above and above-right line, corner.
    width and height are the CTU's valid size, right_width that of the above-right CTU."""
    ctu_x: int
    ctu_y: int
    pic_width: int
    left: np.ndarray
    above: np.ndarray
    corner: int
    width: int = 64
    height: int = 64
    right_width: int = 64

    def in_picture(self, x, y):
        # cut the above-right line at that CTU's own width
        if y == -1 and 64 <= x < 128:
            return x - 64 < self.right_width
        return x < self.width and y < self.height

    def sample(self, x, y):
        if x == -1 and y == -1:
            return self.corner if self.ctu_x > 0 and self.ctu_y > 0 else None
        if x == -1:
            if 0 <= y < 64 and self.ctu_x > 0:
                return int(self.left[y])
            return None
        if y == -1:
            if 0 <= x < 64 and self.ctu_y > 0:
                return int(self.above[x])
            if 64 <= x < 128 and self.ctu_y > 0 and self.ctu_x + 1 < self.pic_width:
                return int(self.above[x])
            return None
        return None


def neighbor_positions(x0, y0, size):
    positions = [(x0 - 1, y0 + 2 * size - 1 - i) for i in range(2 * size)]
    positions.append((x0 - 1, y0 - 1))
    positions += [(x0 + i, y0 - 1) for i in range(2 * size)]
    return positions


def pb_neighbor_line(depth, index, inside, outside):
    x0, y0 = pb_origin(depth, index)
    return neighbor_line(x0, y0, pb_size(depth), index, GRID[depth], inside, outside)


def neighbor_line(x0, y0, size, index, grid, inside, outside):
    """Raw line L[0..4N] of a PB, None where a sample is unavailable."""
    line = []
    for x, y in neighbor_positions(x0, y0, size):
        if not outside.in_picture(x, y):
            line.append(None)
        elif 0 <= x < 64 and 0 <= y < 64:
            if morton_index(x // grid, y // grid) < index:
                line.append(int(inside[y, x]))
            else:
                line.append(None)
        else:
            line.append(outside.sample(x, y))
    return line


def substitute(raw):
    available = [i for i, value in enumerate(raw) if value is not None]
    if not available:
        return np.full(len(raw), 128, dtype=np.int64)
    line = np.zeros(len(raw), dtype=np.int64)
    first = available[0]
    line[:first + 1] = raw[first]
    for i in range(first + 1, len(raw)):
        line[i] = raw[i] if raw[i] is not None else line[i - 1]
    return line


# Smoothing

def uses_filter(mode, size):
    if mode == 0:
        return True
    if mode == 1:
        return False
    distance = min(abs(mode - 26), abs(mode - 10))
    threshold = {8: 7, 16: 1, 32: 0}[size]
    return distance > threshold


def plain_filter(line):
    filtered = line.copy()
    filtered[1:-1] = (line[:-2] + 2 * line[1:-1] + line[2:] + 2) >> 2
    return filtered


def strong_condition(line):
    return (abs(int(line[64]) + int(line[128]) - 2 * int(line[96])) < 8
            and abs(int(line[64]) + int(line[0]) - 2 * int(line[32])) < 8)


def strong_filter(line):
    filtered = line.copy()
    steps = np.arange(63, dtype=np.int64)
    filtered[65:128] = ((63 - steps) * line[64] + (steps + 1) * line[128] + 32) >> 6
    filtered[63:0:-1] = ((63 - steps) * line[64] + (steps + 1) * line[0] + 32) >> 6
    return filtered


def filtered_line(line, size, strong_enabled):
    if size == 32 and strong_enabled and strong_condition(line):
        return strong_filter(line)
    return plain_filter(line)


# Prediction

def dc_value(line, size):
    n = size.bit_length() - 1
    above = line[2 * size + 1:3 * size + 1]
    left = line[size:2 * size]
    return int((above.sum() + left.sum() + size) >> (n + 1))


def predict_pb(mode, size, line, filtered):
    """Prediction of a whole PB, indexed [y, x]."""
    n = size.bit_length() - 1
    reference = filtered if uses_filter(mode, size) else line
    ys, xs = np.mgrid[0:size, 0:size].astype(np.int64)

    if mode == 0:
        left = reference[2 * size - 1 - ys]
        above = reference[2 * size + 1 + xs]
        top_right = reference[3 * size + 1]
        bottom_left = reference[size - 1]
        return ((size - 1 - xs) * left + (xs + 1) * top_right
                + (size - 1 - ys) * above + (ys + 1) * bottom_left + size) >> (n + 1)

    if mode == 1:
        dc = dc_value(line, size)
        prediction = np.full((size, size), dc, dtype=np.int64)
        if size < 32:
            above = line[2 * size + 1:3 * size + 1]
            left = line[2 * size - 1::-1][:size]
            prediction[0, 1:] = (above[1:] + 3 * dc + 2) >> 2
            prediction[1:, 0] = (left[1:] + 3 * dc + 2) >> 2
            prediction[0, 0] = (left[0] + 2 * dc + above[0] + 2) >> 2
        return prediction

    angle = ANGLE[mode]
    if mode >= 26:
        t = (ys + 1) * angle
        offset = xs + (t >> 5)
        fraction = t & 31
        first = reference[2 * size + offset + 1]
        second = reference[np.minimum(2 * size + offset + 2, 4 * size)]
    else:
        t = (xs + 1) * angle
        offset = ys + (t >> 5)
        fraction = t & 31
        first = reference[2 * size - offset - 1]
        second = reference[np.maximum(2 * size - offset - 2, 0)]
    prediction = np.where(fraction == 0, first,
                          ((32 - fraction) * first + fraction * second + 16) >> 5)

    corner = line[2 * size]
    if mode == 26 and size < 32:
        left = line[2 * size - 1::-1][:size]
        prediction[:, 0] = np.clip(line[2 * size + 1] + ((left - corner) >> 1), 0, 255)
    if mode == 10 and size < 32:
        above = line[2 * size + 1:3 * size + 1]
        prediction[0, :] = np.clip(line[2 * size - 1] + ((above - corner) >> 1), 0, 255)
    return prediction


def predict_block(mode, log2_size, bx, by, line, filtered):
    """Prediction of 4x4 block (bx, by) of a PB, as one lane makes it."""
    size = 1 << log2_size
    prediction = predict_pb(mode, size, np.asarray(line, dtype=np.int64),
                            np.asarray(filtered, dtype=np.int64))
    return prediction[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]


# Cost

def hadamard(residual):
    return HADAMARD @ np.asarray(residual, dtype=np.int64) @ HADAMARD


def block_satd(residual):
    return int((np.abs(hadamard(residual)).sum() + 1) >> 1)


def satd(original, prediction):
    """SATD of a PB or node: the sum of its 4x4 blocks' SATD."""
    residual = np.asarray(original, dtype=np.int64) - np.asarray(prediction, dtype=np.int64)
    rows, columns = residual.shape
    blocks = residual.reshape(rows // 4, 4, columns // 4, 4).transpose(0, 2, 1, 3)
    transformed = np.einsum("ij,abjk,kl->abil", HADAMARD, blocks, HADAMARD)
    sums = np.abs(transformed).sum(axis=(2, 3))
    return int(((sums + 1) >> 1).sum())


def rate_cost(lambda_q8, rate):
    return (lambda_q8 * rate + 1024) >> 11


def cost_j(satd_value, lambda_q8, rate):
    return min(J_MAX, satd_value + rate_cost(lambda_q8, rate))


def merge_rate(config, merge_index):
    return config.merge_rate + 8 * merge_index


def skip_threshold(lambda_q8, skip_scale):
    return min(J_MAX, (lambda_q8 * skip_scale) >> 8)


def is_skip(j_merge, lambda_q8, skip_scale):
    return j_merge < skip_threshold(lambda_q8, skip_scale)


# Decisions

def leaf_winner(intra, j_merge):
    """intra: list of (J, mode). Returns (merge_won, mode, J_leaf)."""
    best_j, best_mode = min(intra)
    if j_merge < best_j:
        return True, 0, j_merge
    return False, best_mode, best_j


def split_cost(child_finals, lambda_q8, split_rate):
    return min(J_MAX, sum(child_finals) + rate_cost(lambda_q8, split_rate))


def split_decision(j_leaf, child_finals, lambda_q8, split_rate):
    """Returns (split, J_final)."""
    j_split = split_cost(child_finals, lambda_q8, split_rate)
    if j_split < j_leaf:
        return True, j_split
    return False, j_leaf


# Partner

def partner_reconstruction(prediction, residual):
    prediction = np.asarray(prediction, dtype=np.int64)
    residual = np.asarray(residual, dtype=np.int64)
    return np.clip(prediction + ((residual >> 2) << 2), 0, 255)


# Words and records

def pack_block(samples):
    word = 0
    for k, value in enumerate(np.asarray(samples).reshape(16)):
        word |= (int(value) & 0xFF) << (8 * k)
    return word


def unpack_block(word):
    return np.array([(word >> (8 * k)) & 0xFF for k in range(16)], dtype=np.int64).reshape(4, 4)


def pack_pred_word(prediction, residual, x, y, last):
    word = pack_block(prediction)
    for k, value in enumerate(np.asarray(residual).reshape(16)):
        word |= (int(value) & 0x1FF) << (128 + 9 * k)
    word |= y << 272
    word |= x << 276
    word |= int(last) << 280
    return word


def ctu_words(samples):
    """The 256 memory words of a 64x64 array, block (bx, by) at 16*by + bx."""
    return [pack_block(samples[4 * by:4 * by + 4, 4 * bx:4 * bx + 4])
            for by in range(16) for bx in range(16)]


def ctu_from_words(words):
    samples = np.zeros((64, 64), dtype=np.int64)
    for address, word in enumerate(words):
        by, bx = divmod(address, 16)
        samples[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = unpack_block(word)
    return samples


def node_words(samples):
    size = samples.shape[0]
    return [pack_block(samples[4 * by:4 * by + 4, 4 * bx:4 * bx + 4])
            for by in range(size // 4) for bx in range(size // 4)]


def node_from_words(words, size):
    samples = np.zeros((size, size), dtype=np.int64)
    for k, word in enumerate(words):
        by, bx = divmod(k, size // 4)
        samples[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = unpack_block(word)
    return samples


@dataclass
class Record:
    cost: int
    mode: int
    merge_index: int
    merge: bool
    split: bool
    skip: bool
    depth: int
    x: int
    y: int
    last: bool
    ctu_x: int
    ctu_y: int

    def pack(self):
        return (self.cost
                | self.mode << 24
                | self.merge_index << 30
                | int(self.merge) << 33
                | int(self.split) << 34
                | int(self.skip) << 35
                | self.depth << 36
                | self.x << 38
                | self.y << 41
                | int(self.last) << 44
                | self.ctu_x << 45
                | self.ctu_y << 53)

    @classmethod
    def unpack(cls, word):
        return cls(word & J_MAX, (word >> 24) & 0x3F, (word >> 30) & 7, bool(word >> 33 & 1),
                   bool(word >> 34 & 1), bool(word >> 35 & 1), (word >> 36) & 3, (word >> 38) & 7,
                   (word >> 41) & 7, bool(word >> 44 & 1), (word >> 45) & 0xFF, (word >> 53) & 0xFF)


def line_words(samples):
    return [sum(int(samples[8 * w + k]) << (8 * k) for k in range(8)) for w in range(8)]


def line_from_words(words):
    return np.array([(words[k // 8] >> (8 * (k % 8))) & 0xFF for k in range(64)], dtype=np.int64)


# Search

@dataclass
class Node:
    depth: int
    index: int
    merge_index: int
    merge_prediction: np.ndarray
    region: str = INSIDE
    merge_satd: int = 0
    j_merge: int = 0
    searched: bool = False
    skipped: bool = False
    skip_suppressed: bool = False
    forced_split: bool = False
    intra: list = field(default_factory=list)
    intra_satd: list = field(default_factory=list)
    merge_won: bool = False
    mode: int = 0
    j_leaf: int = 0
    split: bool = False
    j_split: int = 0
    j_final: int = 0

    @property
    def origin(self):
        return node_origin(self.depth, self.index)

    @property
    def size(self):
        return node_size(self.depth)


@dataclass
class CtuInput:
    ctu_x: int
    ctu_y: int
    qp: int
    original: np.ndarray
    merges: dict


@dataclass
class CtuResult:
    pred_words: list
    records: list
    above_out: list
    nodes: dict
    decided_depth: np.ndarray
    skip_depth: np.ndarray
    reconstruction: np.ndarray
    right_column: np.ndarray
    bottom_row: np.ndarray


def depth_view(depth, area_depth, reconstruction):
    """The CTU as read from the reconstruction of depth min(depth, area_depth[a]) in each
    8x8 area a. With skip_depth it gives a PB's inside neighbors, with the decided depths
    the lines passed on."""
    source = np.minimum(depth, np.kron(area_depth, np.ones((8, 8), dtype=np.int64)))
    return np.choose(source, reconstruction)


def prune(nodes, config, lambda_q8):
    """Mark the searched and the skipped nodes and build skip_depth."""
    skip_depth = np.full((8, 8), 3, dtype=np.int64)
    for depth, index in PREORDER:
        node = nodes[(depth, index)]
        parent = nodes.get((depth - 1, index >> 2))
        node.searched = parent is None or (parent.searched and not parent.skipped)
        if not node.searched or depth == 3 or not config.early_skip:
            continue
        if not is_skip(node.j_merge, lambda_q8, config.skip_scale):
            continue
        # keep nodes at and beyond the picture edge searched
        if node.region != INSIDE:
            node.skip_suppressed = True
        else:
            node.skipped = True
            x0, y0 = node.origin
            span = node.size // 8
            skip_depth[y0 // 8:y0 // 8 + span, x0 // 8:x0 // 8 + span] = depth
    return skip_depth


def cost_candidates(node, satds, config, lambda_q8):
    node.intra_satd = satds
    node.intra = [(cost_j(value, lambda_q8, rate), mode)
                  for value, (mode, rate) in zip(satds, config.shortlist())]
    node.merge_won, node.mode, node.j_leaf = leaf_winner(node.intra, node.j_merge)


def decide(nodes, lambda_q8, config):
    for depth in (3, 2, 1, 0):
        for index in range(NODE_COUNT[depth]):
            node = nodes[(depth, index)]
            if not node.searched:
                continue
            # leave outside nodes out at no cost
            if node.region == OUTSIDE:
                node.split = False
                node.j_final = 0
                continue
            if depth == 3 or node.skipped:
                node.split = False
                node.j_final = node.j_leaf
                continue
            children = [nodes[(depth + 1, 4 * index + child)].j_final for child in range(4)]
            # split crossing nodes, with no split rate
            if node.region == CROSSING:
                node.forced_split = not split_decision(node.j_leaf, children, lambda_q8, config.split_rate)[0]
                node.split = True
                node.j_split = node.j_final = min(J_MAX, sum(children))
                continue
            node.j_split = split_cost(children, lambda_q8, config.split_rate)
            node.split, node.j_final = split_decision(node.j_leaf, children, lambda_q8, config.split_rate)


def decided_depths(nodes):
    decided = np.zeros((8, 8), dtype=np.int64)

    def visit(depth, index):
        node = nodes[(depth, index)]
        if node.split:
            for child in range(4):
                visit(depth + 1, 4 * index + child)
        else:
            x0, y0 = node.origin
            span = node.size // 8
            decided[y0 // 8:y0 // 8 + span, x0 // 8:x0 // 8 + span] = depth

    visit(0, 0)
    return decided


def decision_records(nodes, ctu_x, ctu_y):
    visited = []

    def visit(depth, index):
        node = nodes[(depth, index)]
        if node.region == OUTSIDE:
            return
        visited.append(node)
        if node.split:
            for child in range(4):
                visit(depth + 1, 4 * index + child)

    visit(0, 0)
    records = []
    for position, node in enumerate(visited):
        x0, y0 = node.origin
        records.append(Record(node.j_final, 0 if node.merge_won else node.mode, node.merge_index,
                              node.merge_won, node.split, node.skipped, node.depth, x0 // 8, y0 // 8,
                              position == len(visited) - 1, ctu_x, ctu_y))
    return records


class Engine:
    """The macro seen from its ports: configuration, left column and above-line state."""

    def __init__(self, config):
        self.config = config
        self.left = np.zeros(64, dtype=np.int64)
        self.lines = {}
        self.coverage = Counter()

    def take_line(self, row, column, samples):
        self.lines[(row, column)] = np.asarray(samples, dtype=np.int64)

    def outside(self, ctu_x, ctu_y):
        above = np.zeros(128, dtype=np.int64)
        corner = 0
        if ctu_y > 0:
            above[:64] = self.lines[(ctu_y - 1, ctu_x)]
            if ctu_x + 1 < self.config.pic_width:
                above[64:] = self.lines[(ctu_y - 1, ctu_x + 1)]
            if ctu_x > 0:
                corner = int(self.lines[(ctu_y - 1, ctu_x - 1)][63])
        config = self.config
        return Outside(ctu_x, ctu_y, config.pic_width, self.left.copy(), above, corner,
                       config.valid_width(ctu_x), config.valid_height(ctu_y), config.valid_width(ctu_x + 1))

    def pb_lines(self, depth, index, inside, outside):
        size = pb_size(depth)
        raw = pb_neighbor_line(depth, index, inside, outside)
        line = substitute(raw)
        missing = raw.count(None)
        if missing == len(raw):
            self.coverage["line none available"] += 1
        elif missing:
            self.coverage["line substituted"] += 1
        else:
            self.coverage["line all available"] += 1
        if size == 32 and self.config.strong_smoothing:
            self.coverage["strong filter " + ("passed" if strong_condition(line) else "failed")] += 1
        return line, filtered_line(line, size, self.config.strong_smoothing)

    def count_redirects(self, depth, index, skip_depth):
        x0, y0 = pb_origin(depth, index)
        grid = GRID[depth]
        for x, y in neighbor_positions(x0, y0, pb_size(depth)):
            if (0 <= x < 64 and 0 <= y < 64 and morton_index(x // grid, y // grid) < index
                    and skip_depth[y // 8, x // 8] < depth):
                self.coverage[f"depth {depth} reads over a depth {skip_depth[y // 8, x // 8]} skip"] += 1
                return

    def count_decisions(self, nodes):
        for node in nodes.values():
            if not node.searched:
                continue
            depth = node.depth
            best = min(node.intra)
            if sum(1 for j, mode in node.intra if j == best[0] and mode != best[1]):
                self.coverage[f"depth {depth} intra tie"] += 1
            if node.j_merge == best[0]:
                self.coverage[f"depth {depth} intra and merge tie"] += 1
            self.coverage[f"depth {depth} " + ("merge" if node.merge_won else "intra") + " wins"] += 1
            if not node.merge_won:
                self.coverage[f"mode {node.mode:2d} wins"] += 1
            by_satd = leaf_winner(list(zip(node.intra_satd, [mode for _, mode in node.intra])),
                                  node.merge_satd)
            if by_satd[:2] != (node.merge_won, node.mode):
                self.coverage[f"depth {depth} rate decides"] += 1
            if node.region != INSIDE:
                parent = nodes.get((depth - 1, node.index >> 2))
                if node.region == CROSSING:
                    self.coverage[f"depth {depth} crossing"] += 1
                elif parent.region != OUTSIDE:
                    self.coverage[f"depth {depth} outside leaf"] += 1
                if node.forced_split:
                    self.coverage[f"depth {depth} crossing split against the cost"] += 1
                if node.skip_suppressed:
                    self.coverage[f"depth {depth} {node.region} skip suppressed"] += 1
            elif node.skipped:
                self.coverage[f"depth {depth} skip"] += 1
            elif depth < 3:
                self.coverage[f"depth {depth} " + ("split" if node.split else "leaf")] += 1
                if node.j_split == node.j_leaf:
                    self.coverage[f"depth {depth} split tie"] += 1

    def run_ctu(self, ctu):
        config = self.config
        lambda_q8 = config.lambdas[ctu.qp]
        original = np.asarray(ctu.original, dtype=np.int64)
        outside = self.outside(ctu.ctu_x, ctu.ctu_y)

        # cost merge candidates and prune
        nodes = {}
        for depth, index in PREORDER:
            merge_index, merge_prediction = ctu.merges[(depth, index)]
            node = Node(depth, index, merge_index, np.asarray(merge_prediction, dtype=np.int64),
                        node_region(depth, index, outside.width, outside.height))
            x0, y0 = node.origin
            original_node = original[y0:y0 + node.size, x0:x0 + node.size]
            node.merge_satd = satd(original_node, node.merge_prediction)
            node.j_merge = cost_j(node.merge_satd, lambda_q8, merge_rate(config, merge_index))
            nodes[(depth, index)] = node
        skip_depth = prune(nodes, config, lambda_q8)

        reconstruction = np.zeros((4, 64, 64), dtype=np.int64)
        pred_words = [[], [], [], []]
        shortlist = config.shortlist()

        # cost depth 0 over original neighbors
        root = nodes[(0, 0)]
        totals = [0] * len(shortlist)
        for block in range(4):
            line, filtered = self.pb_lines(0, block, original, outside)
            x0, y0 = pb_origin(0, block)
            original_block = original[y0:y0 + 32, x0:x0 + 32]
            for entry, (mode, _) in enumerate(shortlist):
                totals[entry] += satd(original_block, predict_pb(mode, 32, line, filtered))
        cost_candidates(root, totals, config, lambda_q8)

        # send depth 0 over reconstructed neighbors
        for block in range(4):
            x0, y0 = pb_origin(0, block)
            if root.merge_won:
                prediction = root.merge_prediction[y0:y0 + 32, x0:x0 + 32]
            else:
                line, filtered = self.pb_lines(0, block, reconstruction[0], outside)
                prediction = predict_pb(root.mode, 32, line, filtered)
            self.send(0, x0, y0, prediction, original, reconstruction, pred_words)

        # search depths 1 to 3 in Z-order
        for depth in (1, 2, 3):
            size = node_size(depth)
            for index in range(NODE_COUNT[depth]):
                node = nodes[(depth, index)]
                if not node.searched:
                    continue
                inside = depth_view(depth, skip_depth, reconstruction)
                self.count_redirects(depth, index, skip_depth)
                line, filtered = self.pb_lines(depth, index, inside, outside)
                x0, y0 = node.origin
                original_node = original[y0:y0 + size, x0:x0 + size]
                predictions = [predict_pb(mode, size, line, filtered) for mode, _ in shortlist]
                cost_candidates(node, [satd(original_node, prediction) for prediction in predictions],
                                config, lambda_q8)
                if node.merge_won:
                    prediction = node.merge_prediction
                else:
                    prediction = predictions[[mode for mode, _ in shortlist].index(node.mode)]
                self.send(depth, x0, y0, prediction, original, reconstruction, pred_words)

        # decide and pass the lines on
        decide(nodes, lambda_q8, config)
        self.count_decisions(nodes)
        decided = decided_depths(nodes)
        records = decision_records(nodes, ctu.ctu_x, ctu.ctu_y)
        picture = depth_view(3, decided, reconstruction)
        right_column = picture[:, 63].copy()
        bottom_row = picture[63, :].copy()
        self.left = right_column
        return CtuResult(pred_words, [record.pack() for record in records], line_words(bottom_row),
                         nodes, decided, skip_depth, reconstruction, right_column, bottom_row)

    @staticmethod
    def send(depth, x0, y0, prediction, original, reconstruction, pred_words):
        """Final pass of one PB: words east, reconstruction back from the partner."""
        size = prediction.shape[0]
        residual = original[y0:y0 + size, x0:x0 + size] - prediction
        reconstruction[depth, y0:y0 + size, x0:x0 + size] = partner_reconstruction(prediction, residual)
        blocks = size // 4
        for by in range(blocks):
            for bx in range(blocks):
                rows = slice(4 * by, 4 * by + 4)
                columns = slice(4 * bx, 4 * bx + 4)
                last = by == blocks - 1 and bx == blocks - 1
                pred_words[depth].append(pack_pred_word(prediction[rows, columns], residual[rows, columns],
                                                        x0 // 4 + bx, y0 // 4 + by, last))
