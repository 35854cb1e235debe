#!/bin/sh
# APB and model unit tests

set -eu
cd "$(dirname "$0")/../../.."

BUILD_DIR=${BUILD_DIR:-build/unit/apb}
FILES=${FILES:-tests/unit/apb/files.f}
MODEL_FILES=${MODEL_FILES:-tests/unit/apb/models.f}
SEEDS=${SEEDS:-"1 2 3 4 5 6"}
mkdir -p "$BUILD_DIR"
failed=0

# Build one testbench
build() {
  echo "apb: building $1 with Verilator in $BUILD_DIR/$1"
  if ! verilator --binary --timing -j 3 -Wno-fatal --top-module "$1" -Mdir "$BUILD_DIR/$1" \
      -o "$1" -f "$2" > "$BUILD_DIR/$1.build.log" 2>&1; then
    tail -20 "$BUILD_DIR/$1.build.log"
    echo "apb: FAIL (build of $1)"
    exit 1
  fi
}

# Run one seed and look for its pass line
run() {
  log=$BUILD_DIR/$1.seed_$2.log
  status=0
  timeout 600 "$BUILD_DIR/$1/$1" +seed="$2" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -qx "$3" "$log" && ! grep -q "FAIL" "$log"; then
    echo "apb: $1 seed $2 passed"
  else
    grep -m 10 "FAIL" "$log" || tail -5 "$log"
    echo "apb: $1 seed $2 FAILED (exit $status, log $log)"
    failed=1
  fi
}

build models_tb "$MODEL_FILES"
run models_tb 1 "MODELS UNIT PASS"

build apb_tb "$FILES"
for seed in $SEEDS; do
  run apb_tb "$seed" "APB UNIT PASS"
done

if [ "$failed" -ne 0 ]; then
  echo "apb: FAIL"
  exit 1
fi
echo "apb: PASS"
