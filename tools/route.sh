#!/bin/bash
# Run one flow script in laypnr and hold its log to the constraints

set -euo pipefail
log=$1
script=$2
mkdir -p "$(dirname "$log")"

# Run, showing the flow's own progress lines and every warning or error
if ! laypnr -threads "${THREADS:-4}" -no_splash -exit "$script" 2>&1 | tee "$log" | { grep --line-buffered -v -E "^\[INFO|^read |^wrote |^ +" || true; }; then
  echo "laypnr failed on $script; see $log" >&2
  exit 1
fi

# A constraint or a query that matches nothing fails the stage
if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
  echo "$script: a name in the constraints matches nothing; see $log" >&2
  exit 1
fi
