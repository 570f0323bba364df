#!/bin/bash
# Runs the top-level testbench once in the simulator, on the RTL or (--netlist) on the final netlists
# of both levels, with the plusargs given after the options. BENCH_NAME names the log.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=${BENCH_OUT:-build/checks/bench}
mkdir -p "$out"

mode=rtl
if [ "${1:-}" = --netlist ]; then
  mode=netlist
  shift
fi
name=${BENCH_NAME:-$mode}

# SOURCES
files=$out/$name.f
rtl=${BENCH_RTL:-rtl}
if [ $mode = rtl ]; then
  {
    echo $rtl/sbu_pkg.sv
    ls $rtl/*.sv | grep -v "^$rtl/sbu_pkg.sv\$"
    ls tb/models/*.sv
  } > "$files"
  options=
else
  # The kit models only its RVT cells, so the LVT and SLVT cells are renamed copies, made at run
  # time outside the repository.
  cells=$out/cells
  mkdir -p "$cells"
  for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
    cell=$(basename "$model" .v)
    cp "$model" "$cells/$cell.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$cells/${cell}_L.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$cells/${cell}_SL.v"
  done
  # Fill and tap cells have no model in the kit; they get empty ones.
  netlists=${BENCH_NETLISTS:-build/sbu_top/6_final.v build/sbu_slice/6_final.v}
  grep -ho '^ *\(FILLER[A-Za-z0-9]*\|TAPCELL\)_ASAP7_75t_[A-Z]*' $netlists | sort -u |
    sed 's/^ *\(.*\)$/module \1();\nendmodule/' > "$out/physical_cells.v"
  {
    echo rtl/sbu_pkg.sv
    for netlist in $netlists; do
      echo "$netlist"
    done
    ls tb/models/fake*.sv
    ls "$cells"/*.v
    echo "$out/physical_cells.v"
  } > "$files"
  options=-nospecify
fi
for bench in sbu_tb_random sbu_ref_model sbu_scoreboard sbu_tb_link sbu_tb_coherence sbu_tb_mesh sbu_tb_apb sbu_tb; do
  echo tb/$bench.sv >> "$files"
done

missing=0
while read -r source; do
  if [ ! -r "$source" ]; then
    echo "FAIL bench: cannot read $source"
    missing=1
  fi
done < "$files"
if [ $missing = 1 ]; then
  exit 1
fi

# RUN
log=$out/$name.log
poppy sim -f "$files" $options --top sbu_tb --seed 1 --threads 2 --build-threads 2 "$@" +period_ns=0.833 > "$log" 2>&1
status=$?
grep -E '^(FIGURE|MBIST|BENCH)' "$log"
if [ $status -ne 0 ] || grep -q '^BENCH FAIL' "$log" || ! tail -20 "$log" | grep -q '^BENCH PASS'; then
  echo "FAIL bench: $name (exit $status), see $log"
  exit 1
fi
echo "PASS bench: $name"
