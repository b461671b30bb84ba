#!/bin/bash
# Traceback and reorder unit benches in Verilator

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)

# Build folder and seeds from the command line
build=${1:-$root/build/unit_backend}
seeds=${2:-"1 2 3"}
threads=4
passed=0
failed=0

cd "$root" || exit 1
mkdir -p "$build" || exit 1

# Fail when the simulator is missing
if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build one bench configuration
build_bench() {
  local name=$1 top=$2 list=$3 parameter=$4
  echo "building $name"
  if ! verilator --binary --timing -j $threads --top-module "$top" $parameter -Mdir "$build/$name" \
      -f "$list" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
  return 0
}

# Run one configuration and look for its closing line
run_bench() {
  local name=$1 top=$2 seed=$3 log
  log="$build/$name.seed$seed.log"
  "$build/$name/V$top" +verilator+seed+$seed > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log"; then
    echo "PASS $name seed $seed: $(grep -E 'passed, 0 failed' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name seed $seed: exit $status, see $log"
    failed=$((failed + 1))
  fi
}

# Bench, top, file list and parameter of each configuration
configs=(
  "traceback_l2 mlse_traceback_tb tb/unit/mlse_traceback_tb.f -GLOCAL_UNITS=2"
  "traceback_l3 mlse_traceback_tb tb/unit/mlse_traceback_tb.f -GLOCAL_UNITS=3"
  "traceback_l4 mlse_traceback_tb tb/unit/mlse_traceback_tb.f -GLOCAL_UNITS=4"
  "reorder mlse_reorder_tb tb/unit/mlse_reorder_tb.f -"
  "backend_n4 mlse_backend_tb tb/unit/mlse_backend_tb.f -GNUM_UNITS=4"
  "backend_n5 mlse_backend_tb tb/unit/mlse_backend_tb.f -GNUM_UNITS=5"
  "backend_n6 mlse_backend_tb tb/unit/mlse_backend_tb.f -GNUM_UNITS=6"
  "backend_n7 mlse_backend_tb tb/unit/mlse_backend_tb.f -GNUM_UNITS=7"
  "backend_n8 mlse_backend_tb tb/unit/mlse_backend_tb.f -GNUM_UNITS=8"
)

# Build and run every configuration
for config in "${configs[@]}"; do
  read -r name top list parameter <<< "$config"
  [ "$parameter" = "-" ] && parameter=""
  build_bench "$name" "$top" "$list" "$parameter" || continue
  for seed in $seeds; do
    run_bench "$name" "$top" "$seed"
  done
done

# The deadline assertion must fire when a unit reuses a slot too early
log="$build/traceback_l3.violate.log"
if [ -x "$build/traceback_l3/Vmlse_traceback_tb" ]; then
  "$build/traceback_l3/Vmlse_traceback_tb" +verilator+seed+1 +violate > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "rewrote survivor slot" "$log"; then
    echo "PASS slot deadline assertion fires on a reused slot"
    passed=$((passed + 1))
  else
    echo "FAIL slot deadline assertion did not fire: exit $status, see $log"
    failed=$((failed + 1))
  fi
else
  echo "FAIL slot deadline run: bench not built"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
