# Schedule model tests

import os
import sys
from dataclasses import replace

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import schedule  # noqa: E402

# Intervals between last records that the testbench's workload run printed for the RTL of attempt 1
BENCH_INTERVALS = {
    "workload": [4233, 4125, 4425],
    "sustained": [4377, 4057, 4341, 4341],
    "alternating": [4509, 4056, 4509, 4056],
}

# Intervals that the testbench's workload runs printed for the RTL of the combined change
BENCH_INTERVALS_COMBINED = {
    "workload": [3864, 3828, 3928],
    "sustained": [3955, 3778, 3943, 3875],
    "alternating": [3999, 3778, 3999, 3778],
}

# The model places the combined change's 64-word returns differently from the RTL, by up to this much
COMBINED_TOLERANCE = 64

# Intervals that the testbench's workload runs printed for the RTL with depth 0's candidate blocks first
BENCH_INTERVALS_ROOT_FIRST = {
    "workload": [3726, 3690, 3790],
    "sustained": [3774, 3681, 3762, 3762],
    "alternating": [3818, 3683, 3818, 3681],
}

# There the model's 64-word final passes cost the chain more than in the traced run, so it lies above it
ROOT_FIRST_ABOVE = (64, 96)

# ctu_cycles of the model, for the table in the specification's Cycle budget
MODEL_FIGURES = {
    ("workload", "rtl"): 4425,
    ("workload", "attempt2"): 4118,
    ("workload", "attempt3"): 4115,
    ("workload", "attempt2+3"): 3909,
    ("sustained", "rtl"): 4377,
    ("sustained", "attempt2"): 4090,
    ("sustained", "attempt3"): 4203,
    ("sustained", "attempt2+3"): 3981,
    ("workload", "combined"): 3908,
    ("sustained", "combined"): 3934,
    ("alternating", "rtl"): 4509,
    ("alternating", "attempt2"): 4146,
    ("alternating", "attempt2+3"): 3869,
    ("alternating", "combined"): 3956,
    ("alternating_1", "rtl"): 4509,
    ("alternating_85", "rtl"): 4509,
    ("alternating_1", "attempt2"): 4146,
    ("alternating_85", "attempt2"): 4146,
    ("alternating_1", "attempt2+3"): 4130,
    ("alternating_85", "attempt2+3"): 3869,
    ("alternating_1", "combined"): 3956,
    ("alternating_85", "combined"): 3956,
    ("workload", "root_first"): 3871,
    ("sustained", "root_first"): 3855,
    ("alternating", "root_first"): 3899,
    ("alternating_1", "root_first"): 3899,
    ("alternating_85", "root_first"): 3899,
}

# policies whose transform blocks take the window of depth 1 and lose their first-block priority
WINDOWED_ROOT = ("attempt2", "attempt2+3")

runs = {}


def run(case, policy, latency=None):
    key = (case, policy if isinstance(policy, str) else repr(policy), repr(latency))
    if key not in runs:
        print(f"running the schedule of case {case}, policy {key[1]}, latency {key[2]}")
        runs[key] = schedule.run(schedule.get_case(case), policy, latency)
    return runs[key]


def test_stream_order():
    assert schedule.STREAM[0] == (0, 0) and schedule.STREAM[255] == (0, 255)
    assert schedule.STREAM[256] == (1, 0)
    assert schedule.STREAM[336] == (3, 0)
    assert schedule.STREAM[448] == (1, 8)
    assert schedule.stream_index(3, 5, 3) == schedule.OFFSETS[(3, 5)] + 3


@pytest.mark.parametrize("case", sorted(BENCH_INTERVALS))
def test_model_matches_bench(case):
    engine, result = run(case, "rtl")
    print(f"{case}: model {result['intervals']}, bench {BENCH_INTERVALS[case]}")
    assert result["ctu_cycles"] == max(BENCH_INTERVALS[case])
    for model, bench in zip(result["intervals"], BENCH_INTERVALS[case]):
        assert abs(model - bench) <= 10


@pytest.mark.parametrize("case", sorted(BENCH_INTERVALS_COMBINED))
def test_combined_model_near_bench(case):
    engine, result = run(case, "combined")
    bench = BENCH_INTERVALS_COMBINED[case]
    print(f"{case}: model {result['intervals']}, bench {bench}")
    assert len(result["intervals"]) == len(bench)
    for model, measured in zip(result["intervals"], bench):
        assert abs(model - measured) <= COMBINED_TOLERANCE
    assert max(bench) <= 4096 and result["ctu_cycles"] <= 4096


@pytest.mark.parametrize("case", sorted(BENCH_INTERVALS_ROOT_FIRST))
def test_root_first_model_above_bench(case):
    engine, result = run(case, "root_first")
    bench = BENCH_INTERVALS_ROOT_FIRST[case]
    print(f"{case}: model {result['intervals']}, bench {bench}")
    assert len(result["intervals"]) == len(bench)
    for model, measured in zip(result["intervals"], bench):
        assert ROOT_FIRST_ABOVE[0] <= model - measured <= ROOT_FIRST_ABOVE[1]
    assert max(bench) <= 4096 and result["ctu_cycles"] <= 4096


@pytest.mark.parametrize("case,policy", sorted(MODEL_FIGURES))
def test_policy_figures(case, policy):
    engine, result = run(case, policy)
    print(f"{case}, {policy}: ctu_cycles {result['ctu_cycles']}")
    assert result["ctu_cycles"] == MODEL_FIGURES[(case, policy)]
    assert schedule.hazards(engine) == []


@pytest.mark.parametrize("policy", ["rtl", "attempt2", "combined", "root_first"])
def test_tables_add_up(policy):
    engine, result = run("workload", policy)
    chain = schedule.engine_summary(engine, result)
    parts = sum(value for name, value in chain[:7])
    assert parts == chain[7][1]
    assert chain[7][1] + chain[8][1] == chain[9][1] == result["ctu_cycles"]
    slots = schedule.slot_table(engine, result)
    assert sum(value for name, value in slots) == result["ctu_cycles"]
    assert dict(slots)["issue: candidate block"] == 2048
    assert dict(slots)["issue: final-pass block"] == 1024


def test_hazard_check_sees_overwritten_lines():
    # parking ahead of the line reads overwrites depth-0 line words that the root-unsplit CTU still reads
    unsafe = replace(schedule.POLICIES["attempt2"], lines_over_parking=False)
    engine, result = run("workload", unsafe)
    found = schedule.hazards(engine)
    print(f"{len(found)} line words overwritten, first {found[0]}")
    assert found and all(kind == "line read" and depth == 0 for ctu, depth, address, cycle, kind, parked in found)

    # without the hold at word 448 the successor's words reach line words of depths 1 to 3
    unsafe = replace(schedule.POLICIES["attempt3"], hold_at=1024)
    engine, result = run("workload", unsafe)
    assert any(kind == "line read" and depth > 0 for ctu, depth, address, cycle, kind, parked in
               schedule.hazards(engine))


def test_early_skip_case_refused():
    with pytest.raises(ValueError):
        schedule.load_case("skip")


@pytest.mark.parametrize("policy", sorted(schedule.POLICIES))
def test_turnaround(policy):
    # every successor is picked in the cycle in which its predecessor's last word is captured, or earlier
    engine, result = run("workload", policy)
    entries = schedule.turnaround(engine)
    late = [entry for entry in entries if entry[3] > 0]
    print(f"{policy}: {len(entries)} successors, {len(late)} late, at most {max(e[3] for e in entries)} cycles")
    assert len(entries) == 5 * (3 + 3 + 15 + 63)
    if policy in WINDOWED_ROOT:
        # the check sees the transform blocks that wait for the window, 26 to 48 cycles late
        assert len(late) == 15 and all(depth == 0 and 26 <= cycles <= 48 for ctu, depth, pb, cycles in late)
    elif policy == "attempt3":
        # attempt 3 alone, which is not to be built, picks one depth-2 PB a cycle late
        assert late == [(2, 2, 3, 1)]
    else:
        assert late == []


def line_reads_paused(engine):
    cycles = {}
    for ctu, index, cycle in engine.line_reads:
        cycles.setdefault(ctu, []).append(cycle)
    return [ctu for ctu, values in cycles.items() if values != list(range(values[0], values[0] + len(values)))]


@pytest.mark.parametrize("hold", [100, 300])
def test_south_wait(hold):
    # line reads that wait for the south buffer, with the stream armed at line start, meet parked words
    latency = schedule.Latency(south_hold=hold)
    engine, result = run("workload", "attempt2", latency)
    found = schedule.hazards(engine)
    print(f"attempt 2 as written, south held {hold} cycles: {len(found)} line words overwritten")
    assert found and all(kind == "line read" and depth == 0 for ctu, depth, address, cycle, kind, parked in found)

    # armed at the first line read, or early with depth 0's lines kept, nothing is overwritten
    for policy in ("combined", "root_first"):
        engine, result = run("workload", policy, latency)
        print(f"{policy}, south held {hold} cycles: ctu_cycles {result['ctu_cycles']}")
        assert schedule.hazards(engine) == []
        assert line_reads_paused(engine) == []


@pytest.mark.parametrize("policy", sorted(schedule.POLICIES))
def test_line_reads_never_pause(policy):
    engine, result = run("workload", policy)
    assert len(engine.line_reads) == 31 * 5
    assert line_reads_paused(engine) == []


@pytest.mark.parametrize("delay", [200, 300])
def test_slow_partner(delay):
    # an arm after depth 0's last final pass is sent lets block 3's late return overwrite parked words
    latency = schedule.Latency(root_return_delay=delay)
    engine, result = run("workload", "attempt2+3", latency)
    found = schedule.hazards(engine)
    print(f"attempts 2 and 3 as written, block 3 returned {delay} cycles late: {len(found)} words overwritten")
    assert found and all(kind == "write" and depth == 0 for ctu, depth, address, cycle, kind, parked in found)

    # the arm waits for that return to be written
    for policy in ("combined", "root_first"):
        engine, result = run("workload", policy, latency)
        print(f"{policy}, block 3 returned {delay} cycles late: ctu_cycles {result['ctu_cycles']}")
        assert schedule.hazards(engine) == []


@pytest.mark.parametrize("policy,figure", [("combined", 3956), ("root_first", 3899)])
def test_alternating_worst_order(policy, figure):
    # the model's own cases of both orders; the testbench case is the one from 85 records
    assert schedule.get_case("alternating").records == schedule.get_case("alternating_85").records
    figures = {order: run(f"alternating_{order}", policy)[1] for order in (1, 85)}
    for order, result in figures.items():
        print(f"{policy}, records from {order}: intervals {result['intervals']}")
        # every interval that sets the figure has an 85-record CTU after a 1-record one
        records = schedule.get_case(f"alternating_{order}").records
        assert records[result["figure_ctu"]] == 85 and records[result["figure_ctu"] - 1] == 1
    worst = max(result["ctu_cycles"] for result in figures.values())
    assert worst == figures[85]["ctu_cycles"] == figure
    assert worst <= 4096


def test_stall_row_reached_without_skip():
    # depth 3 waits 48 cycles or more behind 64-word returns, so the figure moves with that threshold
    figures = {cycles: run("workload", replace(schedule.POLICIES["combined"], depth3_stalled=cycles))[1]["ctu_cycles"]
               for cycles in (40, 48, 56)}
    print(f"ctu_cycles by threshold: {figures}")
    assert len(set(figures.values())) > 1


def test_pruned_last_readers_wait_for_their_depth():
    # the model runs no early skip, so the arm's rule for pruned nodes is tested on its own
    none = {1: set(), 2: set(), 3: set()}
    all_started = {1: set(range(4)), 2: set(range(16)), 3: set(range(64))}
    assert not schedule.regions_released(none)
    assert schedule.regions_released(all_started)
    assert schedule.regions_released(none, {(0, 0)})
    before_quadrant_3 = {1: set(range(4)), 2: set(range(12)), 3: set(range(48))}
    assert schedule.regions_released(before_quadrant_3, {(1, 3)})
    assert not schedule.regions_released(before_quadrant_3, {(1, 2)})
    assert not schedule.regions_released(before_quadrant_3, {(2, 12)})
    assert not schedule.regions_released({1: {3}, 2: {12}, 3: set()}, {(2, 12)})
    assert schedule.regions_released({1: {3}, 2: {12}, 3: set(range(48))}, {(2, 12)})
    assert not schedule.regions_released({1: set(range(4)), 2: set(range(12)), 3: set(range(40))}, {(1, 3)})
    assert schedule.regions_released({1: set(range(4)), 2: set(range(12)), 3: set(range(48))}, {(1, 3)})
