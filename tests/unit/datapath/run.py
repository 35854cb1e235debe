#!/usr/bin/env python3
# Datapath unit benches

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
RTL = os.path.join(ROOT, "rtl")

BENCHES = {
    "lane": ["rdo_pkg.sv", "lane_shift.sv", "satd_butterfly.sv", "satd_pipeline.sv", "pred_lane.sv"],
    "merge": ["rdo_pkg.sv", "satd_butterfly.sv", "satd_pipeline.sv", "merge_satd.sv"],
    "cost": ["rdo_pkg.sv", "cost_table.sv", "cost_pass.sv", "cost_tree.sv", "cost_emit.sv", "cost_decide.sv"],
}
PLUSARGS = {
    "lane": ("inputs", "taps", "sats"),
    "merge": ("inputs", "taps", "sats"),
    "cost": ("inputs", "events", "decided", "records"),
}


def run(command, log):
    print("  $ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def corrupt(folder, bench):
    """Flip one bit of the first expectation so that the bench must fail."""
    name = {"lane": "lane_tap.hex", "merge": "merge_sat.hex", "cost": "cost_record.hex"}[bench]
    path = os.path.join(folder, name)
    with open(path) as handle:
        lines = handle.read().split("\n")
    last = lines[0][-1]
    lines[0] = lines[0][:-1] + format(int(last, 16) ^ 1, "x")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"  corrupted the first word of {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "datapath", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", choices=sorted(BENCHES), action="append")
    parser.add_argument("--corrupt", action="store_true", help="flip an expected bit; every bench must fail")
    parser.add_argument("--stall", type=int, default=0, help="cycles of dec_ready low after each CTU decision")
    arguments = parser.parse_args()
    benches = arguments.bench or list(BENCHES)
    vectors = os.path.join(arguments.build, f"vectors_{arguments.seed}")
    os.makedirs(vectors, exist_ok=True)

    # generate the vectors
    print(f"generating vectors, seed {arguments.seed}", flush=True)
    started = time.time()
    for bench in benches:
        command = [sys.executable, "-B", os.path.join(HERE, "gen_vectors.py"), vectors, "--seed", str(arguments.seed),
                   "--only", bench]
        if run(command, os.path.join(arguments.build, f"gen_{bench}.log")) != 0:
            print(f"FAIL: vector generation for {bench}, see gen_{bench}.log")
            return 1
    counts = {}
    for bench in benches:
        with open(os.path.join(vectors, f"counts_{bench}.txt")) as handle:
            counts[bench] = handle.read().split()
    print(f"vectors ready in {time.time() - started:.0f} s", flush=True)

    failures = []
    for bench in benches:
        if arguments.corrupt:
            corrupt(vectors, bench)

        # build the bench
        print(f"{bench}: building", flush=True)
        objects = os.path.join(arguments.build, f"obj_{bench}")
        sources = [os.path.join(RTL, name) for name in BENCHES[bench]]
        sources.append(os.path.join(HERE, f"{bench}_tb.sv"))
        command = ["verilator", "--binary", "--timing", "-j", "3", "--threads", "1", "--assert", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", f"{bench}_tb", "-Mdir", objects, "-o", f"{bench}_tb", *sources]
        if run(command, os.path.join(arguments.build, f"build_{bench}.log")) != 0:
            print(f"{bench}: FAIL, the build failed, see build_{bench}.log")
            failures.append(bench)
            continue

        # run it
        print(f"{bench}: running", flush=True)
        plusargs = [f"+vectors={vectors}"]
        plusargs += [f"+{name}={value}" for name, value in zip(PLUSARGS[bench], counts[bench])]
        if bench == "cost":
            plusargs.append(f"+stall={arguments.stall}")
        log = os.path.join(arguments.build, f"run_{bench}.log")
        code = run([os.path.join(objects, f"{bench}_tb"), *plusargs], log)
        with open(log) as handle:
            text = handle.read()
        passed = code == 0 and f"{bench}: PASS" in text
        summary = [line for line in text.splitlines() if line.startswith(("ERROR", f"{bench}:"))]
        for line in summary[:12]:
            print("  " + line)
        print(f"{bench}: {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            failures.append(bench)

    if arguments.corrupt:
        if sorted(failures) == sorted(benches):
            print("every bench failed on corrupted vectors, as it must")
            return 0
        print("FAIL: a bench passed on corrupted vectors: " + ", ".join(sorted(set(benches) - set(failures))))
        return 1
    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("all datapath benches passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
