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
}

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
}

runs = {}


def run(case, policy):
    key = (case, policy if isinstance(policy, str) else repr(policy))
    if key not in runs:
        print(f"running the schedule of case {case}, policy {key[1]}")
        runs[key] = schedule.run(schedule.load_case(case), policy)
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


@pytest.mark.parametrize("case,policy", sorted(MODEL_FIGURES))
def test_policy_figures(case, policy):
    engine, result = run(case, policy)
    print(f"{case}, {policy}: ctu_cycles {result['ctu_cycles']}")
    assert result["ctu_cycles"] == MODEL_FIGURES[(case, policy)]
    assert schedule.hazards(engine) == []


@pytest.mark.parametrize("policy", ["rtl", "attempt2"])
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
