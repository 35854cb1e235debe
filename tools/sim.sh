#!/bin/bash
# Run one simulation in poppy
# Arguments: rtl or netlist, log, top, then sources and plusargs

set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: tools/sim.sh rtl|netlist LOG TOP SOURCE... [+PLUSARG...]" >&2
  exit 2
fi
mode=$1
log=$2
top=$3
shift 3

# Four states from an unknown start, with the bench's +seed as the simulator's seed too
options=(--top "$top" --threads "${THREADS:-4}" --build-threads "${THREADS:-4}")
for word in "$@"; do
  case $word in
    +seed=*) options+=(--seed "${word#+seed=}") ;;
  esac
done

# Netlists run without the cells' timing
case $mode in
  rtl) ;;
  netlist) options+=(-nospecify) ;;
  *) echo "tools/sim.sh: mode $mode is neither rtl nor netlist" >&2; exit 2 ;;
esac

mkdir -p "$(dirname "$log")"
status=0
poppy sim "${options[@]}" "$@" > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  echo "poppy exit $status on $top; see $log" >&2
fi
exit "$status"
