#!/bin/bash
# Unit benches in Verilator

set -u

usage() {
  echo "usage: $0 [-b BUILD] [-r RTL] [-o NAME,NAME...]"
  echo "  -b BUILD  build folder (default build/unit_tests)"
  echo "  -r RTL    take the RTL from this folder instead of rtl/"
  echo "  -o NAMES  run only these of scatter, unit, traceback, reorder, backend, control, regs, reorder_emit"
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_tests
rtl=$root/rtl
only=""
threads=2

while getopts "b:r:o:h" option; do
  case $option in
    b) build=$OPTARG ;;
    r) rtl=$OPTARG ;;
    o) only=",$OPTARG," ;;
    *) usage; exit 2 ;;
  esac
done

cd "$root" || exit 1
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" 2> /dev/null && pwd) || { echo "RTL folder not found"; echo "0 passed, 1 failed"; exit 1; }

# Fail when the simulator is missing
if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s)

# Build one bench from its file list, with the RTL taken from the chosen folder
build_bench() {
  local name=$1 top=$2 parameter=$3
  local list=tb/unit/$top.f
  echo "building $name"
  if [ ! -f "$list" ]; then
    echo "FAIL $name: $list missing"
    failed=$((failed + 1))
    return 1
  fi
  sed "s#^rtl/#$rtl/#" "$list" > "$build/$name.f"
  rm -rf "${build:?}/$name"
  if ! verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal --top-module "$top" \
      $parameter -Mdir "$build/$name" -f "$build/$name.f" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
  return 0
}

# Run one bench and look for its closing line
run_bench() {
  local name=$1 top=$2 label=$3 arguments=$4 log
  log="$build/$name.$label.log"
  timeout 120 "$build/$name/V$top" $arguments > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log" && ! grep -q '%Error' "$log"; then
    echo "PASS $name $label: $(grep -E '^[0-9]+ passed, 0 failed$' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name $label: exit $status, see $log"
    failed=$((failed + 1))
  fi
}

# Run one bench that must stop on a check
run_must_fail() {
  local name=$1 top=$2 label=$3 arguments=$4 message=$5 log
  log="$build/$name.$label.log"
  timeout 120 "$build/$name/V$top" $arguments > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$log"; then
    echo "PASS $name $label: check fired"
    passed=$((passed + 1))
  else
    echo "FAIL $name $label: check did not fire, exit $status, see $log"
    failed=$((failed + 1))
  fi
}

# Bench name, top, parameters and runs, each run as label:plusargs with commas for spaces
benches=(
  "scatter mlse_scatter_tb - seed1:+verilator+seed+1 seed2:+verilator+seed+2"
  "unit mlse_unit_tb - seed1:+verilator+seed+1 seed2:+verilator+seed+2 start_state:+verilator+seed+1,+start_state"
  "traceback mlse_traceback_tb -GLOCAL_UNITS=3 seed1:+verilator+seed+1 seed2:+verilator+seed+2"
  "reorder mlse_reorder_tb - seed1:+verilator+seed+1 seed2:+verilator+seed+2"
  "backend mlse_backend_tb -GNUM_UNITS=6 seed1:+verilator+seed+1 bubbles:+verilator+seed+2,+bubbles"
  "control mlse_control_tb - seed1:+seed=1 seed2:+seed=2"
  "regs mlse_regs_tb - seed1:+seed=1 seed2:+seed=2 control:+seed=3,+control"
)

# Build and run every bench
for bench in "${benches[@]}"; do
  read -r name top parameter runs <<< "$bench"
  if [ -n "$only" ] && [[ "$only" != *",$name,"* ]]; then
    continue
  fi
  [ "$parameter" = "-" ] && parameter=""
  build_bench "$name" "$top" "$parameter" || continue
  for run in $runs; do
    run_bench "$name" "$top" "${run%%:*}" "$(echo "${run#*:}" | tr ',' ' ')"
  done
done

# The slot deadline assertion must fire when a unit reuses a slot too early
if [ -z "$only" ] || [[ "$only" == *",traceback,"* ]]; then
  if [ -x "$build/traceback/Vmlse_traceback_tb" ]; then
    run_must_fail traceback mlse_traceback_tb violate "+verilator+seed+1 +violate" "rewrote survivor slot"
  else
    echo "FAIL traceback violate: bench not built"
    failed=$((failed + 1))
  fi
fi

# Prove that a beat never needs a missing high word of the reorder window, and see a weaker claim fail
prove_emit() {
  local label=$1 weak=$2 expect=$3 folder
  folder="$build/emit_$label"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root/tb/unit/mlse_reorder_emit_check.sv" "$rtl/mlse_pkg.sv" "$rtl/mlse_reorder.sv" "$folder/" || return 1
  sed "s/WEAK=0/WEAK=$weak/" "$root/tb/unit/mlse_reorder_emit.sby" > "$folder/emit.sby"
  (cd "$folder" && timeout 300 sby -f emit.sby > sby.log 2>&1)
  if grep -q "DONE ($expect" "$folder/sby.log"; then
    echo "PASS reorder_emit $label: $expect as expected"
    passed=$((passed + 1))
  else
    echo "FAIL reorder_emit $label: expected $expect, see $folder/sby.log"
    failed=$((failed + 1))
  fi
}

if [ -z "$only" ] || [[ "$only" == *",reorder_emit,"* ]]; then
  if command -v sby > /dev/null && command -v yosys > /dev/null && command -v yices-smt2 > /dev/null; then
    echo "proving reorder_emit"
    prove_emit proof 0 PASS
    prove_emit weak 1 FAIL
  else
    echo "FAIL reorder_emit: sby, yosys or yices not found"
    failed=$((failed + 1))
  fi
fi

echo "run time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
