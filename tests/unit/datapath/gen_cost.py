# Cost and decision vectors from the reference model

import os

import numpy as np

import rdo_model as model
from gen_vectors import pack, write_words

LANES = 4
SATD_LATENCY = 7
SKIP_LATENCY = 2
LEAF_LATENCY = 3
SATD_MAX = (1 << 23) - 1
PASS_BLOCKS = (256, 64, 16, 4)
MODES = sorted(model.SUPPORTED_MODES)
INPUT_BITS = 334


def random_config(generator, kind):
    config = model.Config()
    config.early_skip = kind != "no skip" and generator.integers(0, 4) != 0
    config.num_modes = int(generator.integers(1, 9))
    config.modes = [int(MODES[generator.integers(0, len(MODES))]) for _ in range(8)]
    config.rates = [int(generator.integers(0, 1024)) for _ in range(8)]
    config.merge_rate = int(generator.integers(0, 1024))
    config.split_rate = int(generator.integers(0, 1024))
    config.skip_scale = int(generator.integers(0, 1 << 16))
    lam = int(generator.choice([0, 1, 256, 4000, 65535, int(generator.integers(0, 1 << 16))]))
    if kind == "ties":
        config.modes = [int(MODES[generator.integers(0, 4)]) for _ in range(8)]
        config.rates = [int(generator.integers(0, 3)) for _ in range(8)]
        lam = int(generator.choice([0, 16]))
    if kind == "saturate":
        config.early_skip = False
    if kind == "skip":
        config.early_skip = True
        lam = int(generator.integers(1, 1 << 16))
    return config, lam


def skip_scale_for(generator, lam, nodes, kind):
    """A skip scale whose threshold falls among the merge costs of the upper nodes."""
    if kind == "skip" and generator.integers(0, 3) == 0:
        return 0xFFFF
    costs = sorted(nodes[(depth, index)].j_merge for depth in (0, 1, 2) for index in range(model.NODE_COUNT[depth]))
    target = costs[int(generator.integers(0, len(costs)))] * generator.uniform(0.5, 1.0)
    return int(min(0xFFFF, (int(target) << 8) // max(lam, 1)))


def content_costs(generator, kind):
    """A typical SATD of every node, built bottom-up so that splits go either way."""
    content = {}
    for index in range(64):
        if kind == "saturate":
            content[(3, index)] = int(generator.integers(SATD_MAX // 2, SATD_MAX + 1))
        elif kind == "ties":
            content[(3, index)] = int(generator.integers(0, 4))
        else:
            content[(3, index)] = int(generator.integers(20, 3000))
    for depth in (2, 1, 0):
        for index in range(model.NODE_COUNT[depth]):
            children = sum(content[(depth + 1, 4 * index + child)] for child in range(4))
            spread = (1.0, 1.7) if kind == "deep" else (0.7, 1.4)
            content[(depth, index)] = min(SATD_MAX, int(children * generator.uniform(*spread)))
    return content


def satd_sample(generator, kind, typical):
    if kind == "ties":
        return int(generator.integers(0, 6))
    if generator.integers(0, 40) == 0:
        return int(generator.integers(0, SATD_MAX + 1))
    return min(SATD_MAX, int(typical * generator.uniform(0.85, 1.6)))


def build_ctu(generator, kind, ctu_x, ctu_y):
    config, lam = random_config(generator, kind)
    content = content_costs(generator, kind)
    passes = -(-config.num_modes // LANES)
    shortlist = config.shortlist()
    nodes = {}
    lanes = {}
    merges = {}
    for depth, index in model.PREORDER:
        node = model.Node(depth, index, int(generator.integers(0, 8)), None)
        merge_satd = satd_sample(generator, kind, content[(depth, index)] * generator.uniform(0.8, 1.5))
        node.j_merge = model.cost_j(merge_satd, lam, model.merge_rate(config, node.merge_index))
        merges[(depth, index)] = merge_satd
        table = [[satd_sample(generator, kind, content[(depth, index)]) for _ in range(LANES)]
                 for _ in range(passes)]
        lanes[(depth, index)] = table
        nodes[(depth, index)] = node

    def score(key):
        node = nodes[key]
        table = lanes[key]
        node.intra = []
        for entry, (mode, rate) in enumerate(shortlist):
            node.intra.append((model.cost_j(table[entry // LANES][entry % LANES], lam, rate), mode))
        node.merge_won, node.mode, node.j_leaf = model.leaf_winner(node.intra, node.j_merge)

    # force ties of intra candidates and of merge against intra
    for key, node in nodes.items():
        table = lanes[key]
        if len(shortlist) > 1 and generator.integers(0, 4) == 0:
            first, second = generator.choice(len(shortlist), 2, replace=False)
            j_first = model.cost_j(table[first // LANES][first % LANES], lam, shortlist[first][1])
            wanted = j_first - model.rate_cost(lam, shortlist[second][1])
            if 0 <= wanted <= SATD_MAX:
                table[second // LANES][second % LANES] = int(wanted)
        score(key)
        if generator.integers(0, 5) == 0:
            best = min(node.intra)[0]
            wanted = best - model.rate_cost(lam, model.merge_rate(config, node.merge_index))
            if 0 <= wanted <= SATD_MAX:
                merges[key] = int(wanted)
                node.j_merge = best

    config.skip_scale = skip_scale_for(generator, lam, nodes, kind)
    model.prune(nodes, config, lam)
    for key in nodes:
        score(key)

    # force split ties bottom-up: make a parent's leaf cost equal its children's split cost
    model.decide(nodes, lam, config)
    for depth in (2, 1, 0):
        for index in range(model.NODE_COUNT[depth]):
            node = nodes[(depth, index)]
            if not node.searched or node.skipped or generator.integers(0, 4) != 0:
                continue
            best_entry = min(range(len(shortlist)), key=lambda entry: node.intra[entry])
            wanted = node.j_split - model.rate_cost(lam, shortlist[best_entry][1])
            if 0 <= wanted <= SATD_MAX and node.j_merge > node.j_split:
                table = lanes[(depth, index)]
                for entry in range(len(shortlist)):
                    table[entry // LANES][entry % LANES] = SATD_MAX
                table[best_entry // LANES][best_entry % LANES] = int(wanted)
                score((depth, index))
                model.decide(nodes, lam, config)
    model.decide(nodes, lam, config)
    for key in nodes:
        node = nodes[key]
        if node.searched:
            assert node.j_leaf == model.leaf_winner(node.intra, node.j_merge)[2]
    return config, lam, passes, nodes, lanes, merges


def schedule(generator, nodes, passes):
    """Cycle of every pass_valid of one CTU, from its ctu_start at cycle 0."""
    queues = {depth: [index for index in range(model.NODE_COUNT[depth]) if nodes[(depth, index)].searched]
              for depth in range(4)}
    position = {depth: [0, 0, PASS_BLOCKS[depth]] for depth in range(4)}
    pass_zero = {}
    leaf_time = {}
    previous_leaf = {depth: None for depth in range(4)}
    events = []
    cycle = 1
    while any(position[depth][0] < len(queues[depth]) for depth in range(4)):
        ready = []
        for depth in range(4):
            slot, number, _ = position[depth]
            if slot >= len(queues[depth]):
                continue
            index = queues[depth][slot]
            start = 1
            if depth > 0:
                parent = (depth - 1, index >> 2)
                if parent not in pass_zero:
                    continue
                start = pass_zero[parent] + SKIP_LATENCY + 1
            if previous_leaf[depth] is not None and number == 0:
                start = max(start, previous_leaf[depth])
            if cycle >= start:
                ready.append(depth)
        if not ready or generator.integers(0, 10) == 0:
            cycle += 1
            continue
        weights = np.array([1.0 + depth for depth in ready])
        depth = ready[generator.choice(len(ready), p=weights / weights.sum())]
        slot, number, left = position[depth]
        left -= 1
        if left == 0:
            index = queues[depth][slot]
            valid_time = cycle + SATD_LATENCY
            events.append((valid_time, depth, index, number))
            if number == 0:
                pass_zero[(depth, index)] = valid_time
            if number == passes - 1:
                leaf_time[(depth, index)] = valid_time + LEAF_LATENCY
                turnaround = int(generator.choice([0, 0, 5, 20, 45]))
                previous_leaf[depth] = valid_time + LEAF_LATENCY + turnaround
                position[depth] = [slot + 1, 0, PASS_BLOCKS[depth]]
            else:
                position[depth] = [slot, number + 1, PASS_BLOCKS[depth]]
        else:
            position[depth] = [slot, number, left]
        cycle += 1
    return sorted(events)


def write(folder, generator):
    kinds = ["random"] * 14 + ["deep"] * 6 + ["ties"] * 6 + ["skip"] * 6 + ["saturate"] * 3 + ["no skip"] * 3
    coverage = {"intra tie": 0, "merge tie": 0, "split tie": 0, "saturated split": 0, "merge wins": 0,
                "root split": 0, "skip at depth 0": 0, "skip at depth 1": 0, "skip at depth 2": 0}
    inputs = []
    expected_events = []
    records = []
    decided = []
    for number, kind in enumerate(kinds):
        ctu_x = int(generator.integers(0, 256))
        ctu_y = int(generator.integers(0, 256))
        config, lam, passes, nodes, lanes, merges = build_ctu(generator, kind, ctu_x, ctu_y)
        events = schedule(generator, nodes, passes)
        configuration = [
            (lam, 16), (config.num_modes, 4),
            (sum(mode << (6 * entry) for entry, mode in enumerate(config.modes)), 48),
            (sum(rate << (10 * entry) for entry, rate in enumerate(config.rates)), 80),
            (config.merge_rate, 10), (config.split_rate, 10), (config.skip_scale, 16), (int(config.early_skip), 1),
        ]
        gap = int(generator.integers(0, 12))
        lines = [[(0, 1), (0, 1)] for _ in range(gap)]
        lines.append([(0, 1), (1, 1)])
        last_cycle = events[-1][0] if events else 0
        lines += [[(0, 1), (0, 1)] for _ in range(last_cycle)]
        passing = {}
        for valid_time, depth, index, pass_number in events:
            node = nodes[(depth, index)]
            table = lanes[(depth, index)][pass_number]
            lane_word = 0
            for lane in range(LANES):
                value = table[lane] if LANES * pass_number + lane < config.num_modes else generator.integers(0, 1 << 23)
                lane_word |= int(value) << (23 * lane)
            merge_value = merges[(depth, index)] if pass_number == 0 else int(generator.integers(0, 1 << 23))
            passing[gap + valid_time] = [
                (1, 1), (depth, 2), (index, 6), (pass_number, 3), (pass_number == passes - 1, 1),
                (node.merge_index, 3), (lane_word, 92), (merge_value, 23),
            ]
            has_skip = pass_number == 0 and depth < 3
            has_leaf = pass_number == passes - 1
            expected_events.append(pack([
                (has_skip, 1), (node.skipped, 1), (has_leaf, 1), (node.merge_won, 1),
                (0 if node.merge_won else node.mode, 6), (depth, 2), (index, 6),
            ]))
        for position, fields in enumerate(lines):
            if position in passing:
                pass_fields = passing[position]
            else:
                pass_fields = [(0, 1), (0, 2), (0, 6), (0, 3), (0, 1), (0, 3), (0, 92), (0, 23)]
            end = position == len(lines) - 1
            inputs.append(pack([(end, 1)] + fields[1:] + [(ctu_x, 8), (ctu_y, 8)] + configuration + pass_fields))
        decided.append(sum(int(depth) << (2 * area) for area, depth in enumerate(model.decided_depths(nodes).reshape(64))))
        ctu_records = model.decision_records(nodes, ctu_x, ctu_y)
        records += [record.pack() for record in ctu_records]
        for node in nodes.values():
            if not node.searched:
                continue
            best = min(node.intra)
            coverage["intra tie"] += sum(1 for j, mode in node.intra if j == best[0] and mode != best[1]) > 0
            coverage["merge tie"] += node.j_merge == best[0]
            coverage["merge wins"] += node.merge_won
            if node.skipped:
                coverage[f"skip at depth {node.depth}"] += 1
            elif node.depth < 3:
                coverage["split tie"] += node.j_split == node.j_leaf
                coverage["saturated split"] += node.j_split == model.J_MAX
        coverage["root split"] += nodes[(0, 0)].split
        searched = sum(node.searched for node in nodes.values())
        skipped = sum(node.skipped for node in nodes.values())
        splits = sum(node.split for node in nodes.values())
        print(f"  CTU {number} ({kind}): {config.num_modes} modes, lambda {lam}, {searched} nodes searched, "
              f"{skipped} skipped, {splits} split, {len(ctu_records)} records, {len(events)} passes")
    print("  coverage: " + ", ".join(f"{name} {count}" for name, count in coverage.items()))
    write_words(os.path.join(folder, "cost_in.hex"), inputs, INPUT_BITS)
    write_words(os.path.join(folder, "cost_event.hex"), expected_events, 18)
    write_words(os.path.join(folder, "cost_record.hex"), records, 64)
    write_words(os.path.join(folder, "cost_decided.hex"), decided, 128)
    return len(inputs), len(expected_events), len(decided), len(records)
