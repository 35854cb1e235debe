#!/usr/bin/env python3
"""Liberty models of the macro against its extracted netlist, corner by corner."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cant_run, need_file, report, tail  # noqa: E402

LIMIT_PS = 10.0
KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*$")


def read_ports(netlist, top):
    """Ports of the top module as (direction, range, name), from the declarations ahead of its wires and cells."""
    need_file(netlist, "netlist")
    inside = False
    with open(netlist) as handle:
        text = ""
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*(wire|endmodule)\b", line) or "(" in line:
                break
            text += line
        statements = text.split(";")
    if not inside:
        raise CheckError(f"{netlist} has no module {top}")
    ports = []
    for statement in statements:
        match = PORT_LINE.match(" ".join(statement.split()))
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        raise CheckError(f"no port declarations found for {top} in {netlist}")
    return ports


def write_wrapper(ports, top, path):
    """A top module with one instance of the model and a port for each of its pins."""
    names = [name for _, _, name in ports]
    with open(path, "w") as handle:
        handle.write(f"module {top}_model ({', '.join(names)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  {top} u_model (\n    {connections});\nendmodule\n")


def run_timer(hook, script, log, env, timeout):
    """Run a timing script through the router hook; return its exit code, seconds and peak memory in MB."""
    command = shlex.split(hook) + [log, script]
    print(f"  $ {shlex.join(command)}", flush=True)
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    started = time.time()
    try:
        with open(log + ".out", "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    except OSError as error:
        raise CheckError(f"can't start {command[0]}: {error}")
    deadline = started + timeout
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            break
        if time.time() > deadline:
            process.kill()
            os.wait4(process.pid, 0)
            raise CheckError(f"{script} ran over {timeout} s (log {log})")
        time.sleep(0.5)
    seconds = time.time() - started
    peak = usage.ru_maxrss / 1024.0
    code = os.waitstatus_to_exitcode(status)
    print(f"  exit {code} after {seconds:.0f} s, peak {peak:.0f} MB", flush=True)
    return code, seconds, peak


def read_arcs(path):
    """{(port, kind, clock): (ps, endpoint)} from a session's table."""
    need_file(path, "arc table")
    arcs = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["port", "kind", "clock", "endpoint", "ps"]:
        raise CheckError(f"{path} has no header")
    for row in rows[1:]:
        if len(row) != 5 or row[1] not in KINDS:
            raise CheckError(f"unreadable line in {path}: {row}")
        try:
            arcs[(row[0], row[1], row[2])] = (float(row[4]), row[3])
        except ValueError:
            raise CheckError(f"figure of {row[0]} reads '{row[4]}'")
    if not arcs:
        raise CheckError(f"{path} holds no arcs")
    return arcs


def corner_env(threads, values):
    """The environment of one timing session, with its thread count pinned."""
    env = dict(os.environ, **values)
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    env.setdefault("FLOW_BUILD", "build/flow")
    env["THREADS"] = str(threads)
    return env


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", default="tempest_rdo")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--router", required=True, help="command that runs a timing script: ROUTER LOG SCRIPT")
    parser.add_argument("--script", default="signoff/check_liberty.tcl")
    parser.add_argument("--work", default="build/checks/liberty")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = "liberty_models"
    try:
        need_file(args.script, "script")
        netlist = need_file(os.path.join(args.views, f"{args.top}.v"), "netlist")
        spef = need_file(os.path.join(args.views, f"{args.top}.spef"), "parasitics")
        models = {corner: need_file(os.path.join(args.views, f"{args.top}_{corner}.lib"), f"{corner} model")
                  for corner in args.corners}
        print(f"{name}: {netlist} and {spef} against the models of {', '.join(args.corners)}", flush=True)

        # Wrap the model in a top with the macro's ports
        os.makedirs(args.work, exist_ok=True)
        ports = read_ports(netlist, args.top)
        wrapper = os.path.join(args.work, f"{args.top}_model.v")
        write_wrapper(ports, args.top, wrapper)
        print(f"  {len(ports)} port declarations; wrapper {wrapper}", flush=True)

        # Time each corner in sessions of its own, netlist then model
        misses = []
        largest = 0.0
        rows = []
        for corner in args.corners:
            tables = {}
            for view in ("netlist", "model"):
                table = os.path.join(args.work, f"{corner}_{view}.tsv")
                if os.path.exists(table):
                    os.remove(table)
                print(f"{name}: {corner} {view}", flush=True)
                env = corner_env(args.threads, {
                    "LIBERTY_VIEW": view, "LIBERTY_CORNER": corner, "LIBERTY_ARCS": table,
                    "LIBERTY_NETLIST": netlist, "LIBERTY_SPEF": spef,
                    "LIBERTY_MODEL": models[corner], "LIBERTY_WRAPPER": wrapper})
                log = os.path.join(args.work, f"{corner}_{view}.log")
                status, _, _ = run_timer(args.router, args.script, log, env, args.timeout)
                if status != 0:
                    raise CheckError(f"{corner} {view} session exit {status}: {' | '.join(tail(log + '.out', 4))}")
                tables[view] = read_arcs(table)

            # Require every arc in both views, and find the largest difference of each kind
            timed, modelled = tables["netlist"], tables["model"]
            only_netlist = sorted(set(timed) - set(modelled))
            only_model = sorted(set(modelled) - set(timed))
            if only_netlist:
                misses.append(f"{corner}: {len(only_netlist)} arcs missing from the model, such as {only_netlist[:3]}")
            if only_model:
                misses.append(f"{corner}: {len(only_model)} model arcs with no path in the netlist, such as {only_model[:3]}")
            for kind in KINDS:
                keys = [key for key in timed if key[1] == kind and key in modelled]
                if not keys:
                    misses.append(f"{corner}: no {kind} arcs")
                    continue
                worst = max(keys, key=lambda key: abs(modelled[key][0] - timed[key][0]))
                difference = modelled[worst][0] - timed[worst][0]
                rows.append((corner, kind, len(keys), difference, worst[0], timed[worst][0], modelled[worst][0]))
                largest = max(largest, abs(difference))
                if abs(difference) > LIMIT_PS:
                    misses.append(f"{corner} {kind} of {worst[0]} differs by {difference:+.1f} ps")

        # Print the largest difference per corner and kind
        print(f"{'corner':6} {'kind':20} {'arcs':>5} {'difference':>10}  {'port':24} {'netlist':>9} {'model':>9}")
        for corner, kind, count, difference, port, timed_ps, model_ps in rows:
            print(f"{corner:6} {kind:20} {count:5d} {difference:+9.2f}   {port:24} {timed_ps:9.2f} {model_ps:9.2f}")
        figure = f"largest={largest:.2f}ps"
        return report(name, not misses, figure, "; ".join(misses[:4]), "liberty_models",
                      f"{figure} against {LIMIT_PS:.0f} ps; {'; '.join(misses[:4])}")
    except CheckError as error:
        return cant_run(name, error)


if __name__ == "__main__":
    sys.exit(main())
