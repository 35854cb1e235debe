"""Common parts of the own checks."""

import json
import os
import shlex
import subprocess
import sys
import time


class CheckError(Exception):
    """A check that can't run or can't read what it was given."""


JSON_TCL = r"""
proc json_value {value} {
  if {[llength $value] > 1} {
    return "\[[join [lmap item $value {json_value $item}] ,]\]"
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}
set pairs {}
foreach name $names {
  if {![info exists $name]} {
    puts stderr "no setting $name"
    exit 1
  }
  lappend pairs "\"$name\": [json_value [set $name]]"
}
puts "{[join $pairs ,]}"
"""


def read_settings(path, names):
    """Flow settings as Tcl computes them; lists come back as Python lists."""
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    env.setdefault("FLOW_BUILD", "build/flow")
    env.setdefault("THREADS", "4")
    script = f"source {{{path}}}\nset names {{{' '.join(names)}}}\n{JSON_TCL}"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
        return json.loads(result.stdout)
    except (OSError, subprocess.CalledProcessError, json.JSONDecodeError) as error:
        raise CheckError(f"settings {path}: {getattr(error, 'stderr', None) or error}")


def words(value):
    return value if isinstance(value, list) else [value]


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


def run_logged(command, log, timeout, env=None):
    """Run a command with its output in a log; a missing program or a time-out can't pass."""
    print(f"  $ {shlex.join(command)}", flush=True)
    print(f"  log {log}", flush=True)
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except FileNotFoundError as error:
        raise CheckError(f"can't start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran over {timeout} s (log {log})")
    print(f"  exit {result.returncode} after {time.time() - started:.0f} s", flush=True)
    return result.returncode


def tail(path, count=15):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()[-count:]
    except OSError:
        return []


def report(name, passed, figure, reason="", pending_key=None, pending_text=""):
    """Print the verdict line, and the pending row that a miss would need; return the exit code."""
    if passed:
        print(f"CHECK PASS {name} {figure}", flush=True)
        return 0
    if pending_key:
        print(f"row for signoff/pending: {pending_key}  {pending_text or reason}", flush=True)
    print(f"CHECK FAIL {name} {figure} {reason}", flush=True)
    return 1


def cant_run(name, error):
    return report(name, False, "none", f"can't run: {error}")


def hook_command(text):
    """A tool hook given on the command line as one string, such as make passes it."""
    command = shlex.split(text or "")
    if not command:
        raise CheckError("no simulator command given")
    return command


if __name__ == "__main__":
    sys.exit("check_common.py is imported by the checks")
