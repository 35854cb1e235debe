#!/bin/bash
# Control unit benches
#
# Run from the repository root. Every bench must pass on good input and must
# fail on its planted fault, or the script fails.

set -u -o pipefail

out=${1:-build/control/unit}
threads=3
status=0

mkdir -p "$out"

# build one bench with Verilator, assertions on
build() {
  local name=$1
  shift
  echo "build $name"
  if ! verilator --binary --timing --assert -j $threads -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$name" -Mdir "$out/obj_$name" -o bench "$@" > "$out/build_$name.log" 2>&1; then
    echo "FAIL $name does not build, see $out/build_$name.log"
    exit 1
  fi
}

# run a bench that must pass
expect_pass() {
  local label=$1
  shift
  "$@" > "$out/run.log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q '^PASS' "$out/run.log"; then
    echo "pass  $label: $(grep '^PASS' "$out/run.log")"
  else
    echo "FAIL  $label (exit $code)"
    tail -5 "$out/run.log"
    status=1
  fi
}

# run a bench on a planted fault, which must fail with the given message
expect_fail() {
  local label=$1
  local message=$2
  shift 2
  "$@" > "$out/run.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q "$message" "$out/run.log"; then
    echo "pass  $label: caught ($message)"
  else
    echo "FAIL  $label: the planted fault was not caught (exit $code)"
    tail -5 "$out/run.log"
    status=1
  fi
}

# reference window against the reference model
echo "vectors from the reference model"
python3 tests/unit/control/gen_ref_window.py "$out/vectors" --cases 400 || exit 1
python3 tests/unit/control/gen_ref_window.py "$out/planted" --cases 400 --planted || exit 1
build ref_window_tb rtl/ref_sum.sv rtl/ref_ramp.sv rtl/ref_window.sv rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_L.v \
  tests/unit/control/ref_window_tb.sv
expect_pass "ref_window" "$out/obj_ref_window_tb/bench" +vectors="$out/vectors"
expect_fail "ref_window, empty line filled with 127" "^FAIL" "$out/obj_ref_window_tb/bench" +vectors="$out/planted"

# east port: order, tags, writes, and the skid buffer check
build recon_port_tb rtl/rdo_pkg.sv rtl/recon_port.sv rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_L.v \
  tests/unit/control/recon_port_tb.sv
expect_pass "recon_port" "$out/obj_recon_port_tb/bench"
expect_fail "recon_port, words beyond the credits" "skid buffer overflow" "$out/obj_recon_port_tb/bench" +overflow

if [ $status -eq 0 ]; then
  echo "PASS control unit benches"
else
  echo "FAIL control unit benches"
fi
exit $status
