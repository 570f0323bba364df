#!/bin/bash
# Runs one unit testbench of tb/unit in the simulator on the RTL. It passes on a clean exit with a
# PASS line and no error line.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
bench=$1
out=${BENCH_OUT:-build/checks/unit}
mkdir -p "$out"

files=$out/$bench.f
{
  echo rtl/sbu_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/sbu_pkg.sv$'
  ls tb/models/*.sv
  echo "tb/unit/$bench.sv"
} > "$files"

log=$out/$bench.log
poppy sim -f "$files" --top "$bench" --seed 1 --threads 2 --build-threads 2 > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q '^\(ERROR\|FAIL\)' "$log" || ! grep -q '^\(UNIT \)\?PASS' "$log"; then
  tail -20 "$log"
  echo "FAIL unit bench: $bench (exit $status), see $log"
  exit 1
fi
grep '^\(UNIT \)\?PASS' "$log"
echo "PASS unit bench: $bench"
