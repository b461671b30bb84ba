#!/bin/bash
# Unit benches with the SRAM clocks gated

set -u

usage() {
  echo "usage: $0 -b BUILD [-t THREADS] [-p PATCH -m MESSAGE]"
  echo "  -b BUILD    build folder"
  echo "  -t THREADS  simulator threads (default 2)"
  echo "  -p PATCH    plant this fault in the copy of the RTL; every bench that runs the faulty module must then fail"
  echo "  -m MESSAGE  the text that the failing runs must print"
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=""
threads=2
patch_file=""
message=""

while getopts "b:t:p:m:h" option; do
  case $option in
    b) build=$OPTARG ;;
    t) threads=$OPTARG ;;
    p) patch_file=$OPTARG ;;
    m) message=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done

if [ -z "$build" ] || { [ -n "$patch_file" ] && [ -z "$message" ]; }; then
  usage
  exit 2
fi

cd "$root" || exit 1
if ! command -v poppy > /dev/null; then
  echo "poppy not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# Copy the RTL with the gates on by default and the test enable low
# The unit benches of release 2.0 instantiate the scatter, traceback and reorder modules without parameters or a
# scan enable, and their file lists name neither the clock gate's wrapper nor its cell model, so all are added here.
# A floating scan enable would leave every gate's latch unknown and open.
rm -rf "$build"
mkdir -p "$build/rtl" || exit 1
build=$(cd "$build" && pwd)
cp rtl/*.sv "$build/rtl/" || exit 1
if [ -n "$patch_file" ]; then
  echo "planting $patch_file"
  if ! (cd "$build" && patch -s -p1 < "$root/$patch_file"); then
    echo "FAIL: $patch_file does not apply"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi
for module in scatter traceback reorder; do
  file=$build/rtl/mlse_$module.sv
  if ! grep -q "parameter bit SRAM_CLOCK_GATES = 1'b0" "$file"; then
    echo "FAIL: $file has no SRAM_CLOCK_GATES parameter"
    echo "0 passed, 1 failed"
    exit 1
  fi
  if ! grep -Eq "^  input  logic +scan_en,$" "$file"; then
    echo "FAIL: $file has no scan_en input"
    echo "0 passed, 1 failed"
    exit 1
  fi
  sed -i -e "s/parameter bit SRAM_CLOCK_GATES = 1'b0/parameter bit SRAM_CLOCK_GATES = 1'b1/" \
    -e "s/^\(  input  logic  *scan_en\),$/\1 = 1'b0,/" "$file"
done

passed=0
failed=0

# Run one bench from its file list, the RTL taken from the copy
run_bench() {
  local name=$1 top=$2 parameter=$3 seed=$4 log
  local list=tb/unit/$top.f
  log=$build/$name.seed$seed.log
  echo "running $name, seed $seed"
  if [ ! -f "$list" ]; then
    echo "FAIL $name: $list missing"
    failed=$((failed + 1))
    return
  fi
  { sed "s#^rtl/#$build/rtl/#" "$list"; echo "$build/rtl/mlse_clock_gate.sv"; echo models/ICGx1_ASAP7_75t_R.sv; } \
    > "$build/$name.f"
  timeout 600 poppy sim -f "$build/$name.f" --top "$top" $parameter --seed "$seed" --threads "$threads" \
    > "$log" 2>&1
  local status=$?
  if [ -z "$patch_file" ]; then
    if [ $status -eq 0 ] && grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log" && ! grep -q 'Error' "$log"; then
      echo "PASS $name seed $seed: $(grep -E '^[0-9]+ passed, 0 failed$' "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL $name seed $seed: exit $status, see $log"
      failed=$((failed + 1))
    fi
  elif grep -q "$message" "$log"; then
    if [ $status -ne 0 ]; then
      echo "PASS $name seed $seed: the fault was caught"
      passed=$((passed + 1))
    else
      echo "FAIL $name seed $seed: the check printed but the run passed, see $log"
      failed=$((failed + 1))
    fi
  else
    echo "SKIP $name seed $seed: the fault does not show in this bench (exit $status)"
  fi
}

# Bench name, top and parameters
benches=(
  "scatter mlse_scatter_tb -"
  "traceback mlse_traceback_tb -GLOCAL_UNITS=3"
  "reorder mlse_reorder_tb -"
  "backend mlse_backend_tb -GNUM_UNITS=6"
)

for bench in "${benches[@]}"; do
  read -r name top parameter <<< "$bench"
  [ "$parameter" = "-" ] && parameter=""
  for seed in 1 2; do
    run_bench "$name" "$top" "$parameter" "$seed"
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
