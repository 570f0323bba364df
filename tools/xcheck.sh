#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=build/checks/xcheck
mkdir -p "$out"

mode=rtl
selftest=0
for arg in "$@"; do
  case $arg in
    --netlist) mode=netlist ;;
    --selftest) selftest=1 ;;
    *) echo "usage: tools/xcheck.sh [--netlist] [--selftest] (XCHECK_EXTRA adds sources, XCHECK_NETLISTS names the netlists)" >&2; exit 2 ;;
  esac
done

# SOURCES
files=$out/$mode.f
if [ $mode = rtl ]; then
  {
    echo rtl/sbu_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/sbu_pkg.sv$'
    ls tb/models/*.sv
  } > "$files"
  options=
else
  # The kit models only its RVT cells, so the LVT and SLVT cells are
  # renamed copies, made at run time outside the repository.
  cells=$out/cells
  mkdir -p "$cells"
  for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    cp "$model" "$cells/$name.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$cells/${name}_L.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$cells/${name}_SL.v"
  done
  {
    echo rtl/sbu_pkg.sv
    for netlist in ${XCHECK_NETLISTS:-build/sbu_top/6_final.v build/sbu_slice/6_final.v}; do
      echo "$netlist"
    done
    ls tb/models/fake*.sv
    ls "$cells"/*.v
  } > "$files"
  options=-nospecify
fi
for extra in ${XCHECK_EXTRA:-}; do
  echo "$extra" >> "$files"
done
echo tb/sbu_xcheck_tb.sv >> "$files"

missing=0
while read -r source; do
  if [ ! -r "$source" ]; then
    echo "FAIL xcheck: cannot read $source"
    missing=1
  fi
done < "$files"
if [ $missing = 1 ]; then
  exit 1
fi

# RUNS
run() {
  local log=$1
  shift
  poppy sim -f "$files" $options --top sbu_xcheck_tb --seed 1 --threads 2 --build-threads 2 "$@" > "$log" 2>&1
}

run "$out/$mode.log"
status=$?
grep -E '^(PASS|FAIL) xcheck' "$out/$mode.log"
if [ $status -ne 0 ] || ! grep -q '^PASS xcheck' "$out/$mode.log"; then
  echo "FAIL xcheck: $mode run failed (exit $status), see $out/$mode.log"
  exit 1
fi

if [ $selftest = 1 ]; then
  run "$out/${mode}_stopped.log" +xcheck_stop_clock=apb
  status=$?
  if [ $status -ne 0 ] && grep -q '^FAIL xcheck' "$out/${mode}_stopped.log"; then
    echo "PASS xcheck selftest: with apb_clk undriven the check fails (exit $status)"
    grep '^FAIL xcheck' "$out/${mode}_stopped.log" | head -3
  else
    echo "FAIL xcheck selftest: with apb_clk undriven the check did not fail, see $out/${mode}_stopped.log"
    exit 1
  fi
fi
exit 0
