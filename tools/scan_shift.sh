#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=${SCAN_SHIFT_OUT:-build/DFT/scan}

usage() {
  echo "usage: tools/scan_shift.sh [--level sbu_slice|sbu_top]... [--selftest]" >&2
  echo "  SCAN_SHIFT_SLICE_DB, SCAN_SHIFT_TOP_DB: the databases (DEF) to test" >&2
  echo "  SCAN_SHIFT_SLICE_LIST, SCAN_SHIFT_TOP_LIST: the stitcher's chain lists, or none" >&2
  echo "  SCAN_SHIFT_SLICE_LEF: the slice abstract that the top reads" >&2
  echo "  SCAN_SHIFT_OUT: the output folder" >&2
  exit 2
}

levels=
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --level) [ $# -ge 2 ] || usage; levels="$levels $2"; shift ;;
    --selftest) selftest=1 ;;
    *) usage ;;
  esac
  shift
done
[ -n "$levels" ] || levels="sbu_slice sbu_top"
for level in $levels; do
  case $level in
    sbu_slice|sbu_top) ;;
    *) usage ;;
  esac
done

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# The final database where it exists, else the placed one.
level_db() {
  local level=$1 given=$2
  if [ -n "$given" ]; then
    echo "$given"
  elif [ -r build/$level/6_final.def ]; then
    echo build/$level/6_final.def
  else
    echo build/$level/3_place.def
  fi
}

# The stitcher's list beside the database, where the flow left one.
level_list() {
  local db=$1 given=$2
  if [ -n "$given" ]; then
    [ "$given" = none ] || echo "$given"
    return
  fi
  for reports in "$(dirname "$db")/reports" "$(dirname "$db")/../reports"; do
    if [ -r "$reports/scan_chains.txt" ]; then
      echo "$reports/scan_chains.txt"
      return
    fi
  done
}

# CELL MODELS
# The kit models only its RVT cells, so the LVT and SLVT cells are renamed
# copies, made at run time outside the repository.
cells=$out/cells
mkdir -p "$cells"
models=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)
[ -n "$models" ] || fail "no cell models under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
for model in $models; do
  name=$(basename "$model" .v)
  cp "$model" "$cells/$name.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$cells/${name}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$cells/${name}_SL.v"
done

# TRACE
# Writes the level's netlist and its chain list for the testbench.
trace() {
  local level=$1 db=$2 list=$3 lefs=$4 blocks=$5
  local dir=$out/$level
  mkdir -p "$dir"
  [ -r "$db" ] || fail "$level: cannot read $db"
  echo "$level: $db, chains compared with ${list:-nothing}"
  CHECK_DB=$db CHECK_LEFS=$lefs SCAN_NETLIST=$dir/netlist.v SCAN_CHAINS_OUT=$dir/chains.txt \
    SCAN_MEMBERS_OUT=$dir/members.txt SCAN_FLOW_CHAINS=$list SCAN_BLOCK_CHAINS="$blocks" \
    openroad -exit -no_init -threads 2 scripts/scan_trace.tcl > "$dir/trace.log" 2>&1
  local status=$?
  grep '^SCAN TRACE' "$dir/trace.log"
  [ $status -eq 0 ] && grep -q '^SCAN TRACE [0-9]' "$dir/trace.log" || fail "$level: trace failed (exit $status), see $dir/trace.log"
}

# SIMULATION
# $1 level, $2 chain list, $3 log, then the netlists.
simulate() {
  local level=$1 chains=$2 log=$3
  shift 3
  local files=${log%.log}.f
  local defines=
  [ $level = sbu_top ] && defines="-D SCAN_SHIFT_TOP"
  {
    echo rtl/sbu_pkg.sv
    for netlist in "$@"; do
      echo "$netlist"
    done
    ls tb/models/fake*.sv
    ls "$cells"/*.v
    echo tb/sbu_scan_shift_tb.sv
  } > "$files"
  poppy sim -f "$files" -nospecify $defines --top sbu_scan_shift_tb --seed 1 --threads 2 --build-threads 2 \
    +scan_chains="$chains" > "$log" 2>&1
}

# $1 level, $2 chain list, $3 log, then the netlists; passes only on exit 0 and a PASS line.
run_level() {
  local level=$1 chains=$2 log=$3
  shift 3
  simulate "$level" "$chains" "$log" "$@"
  local status=$?
  grep -E '^(PASS|FAIL) scan_shift' "$log" | head -12
  if [ $status -ne 0 ] || ! grep -q '^PASS scan_shift' "$log"; then
    fail "$level: simulation failed (exit $status), see $log"
  fi
}

slice_db=$(level_db sbu_slice "${SCAN_SHIFT_SLICE_DB:-}")
slice_list=$(level_list "$slice_db" "${SCAN_SHIFT_SLICE_LIST:-}")
trace sbu_slice "$slice_db" "$slice_list" "" ""

for level in $levels; do
  if [ $level = sbu_slice ]; then
    run_level sbu_slice $out/sbu_slice/chains.txt $out/sbu_slice/sim.log $out/sbu_slice/netlist.v
  else
    # The top's simulation holds the slice netlist, so its chains are flushed end to end.
    top_db=$(level_db sbu_top "${SCAN_SHIFT_TOP_DB:-}")
    top_list=$(level_list "$top_db" "${SCAN_SHIFT_TOP_LIST:-}")
    trace sbu_top "$top_db" "$top_list" "${SCAN_SHIFT_SLICE_LEF:-build/sbu_slice/sbu_slice.lef}" \
      "sbu_slice $out/sbu_slice/chains.txt"
    run_level sbu_top $out/sbu_top/chains.txt $out/sbu_top/sim.log $out/sbu_top/netlist.v $out/sbu_slice/netlist.v
  fi
done

# SELF-TEST
# Copies of the slice netlist with two SI pins of different chains swapped,
# and with one chain cut, must fail against the chains of the good one.
if [ $selftest = 1 ]; then
  dir=$out/selftest
  mkdir -p "$dir"
  members=$out/sbu_slice/members.txt
  first=$(awk '$1 == 0 { print $12 }' "$members")
  second=$(awk '$1 == 1 { print $22 }' "$members")
  cut=$(awk '$1 == 2 { print $102 }' "$members")
  [ -n "$first" ] && [ -n "$second" ] && [ -n "$cut" ] || fail "selftest: chains 0 to 2 are too short to break"

  # Instance names in the netlist are escaped Verilog names, in the database
  # they carry backslashes before brackets.
  edit_si() {
    FIRST=$1 SECOND=$2 MODE=$3 awk '
      function plain(name) { gsub(/\\/, "", name); return name }
      BEGIN { first = plain(ENVIRON["FIRST"]); second = plain(ENVIRON["SECOND"]); mode = ENVIRON["MODE"] }
      pass == 1 && /^ *SDF[HL]x/ { current = plain($2) }
      pass == 1 && /\.SI\(/ {
        net = $0; sub(/.*\.SI\(/, "", net); sub(/\).*/, "", net)
        if (current == first) first_net = net
        if (current == second) second_net = net
      }
      pass == 2 && /^ *SDF[HL]x/ { current = plain($2) }
      pass == 2 && /\.SI\(/ {
        if (mode == "swap" && current == first) sub(/\.SI\([^)]*\)/, ".SI(" second_net ")")
        else if (mode == "swap" && current == second) sub(/\.SI\([^)]*\)/, ".SI(" first_net ")")
        else if (mode == "cut" && current == first) sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
      }
      pass == 2 { print }
      END { if (first_net == "" || (mode == "swap" && second_net == "")) exit 1 }
    ' pass=1 "$out/sbu_slice/netlist.v" pass=2 "$out/sbu_slice/netlist.v"
  }
  edit_si "$first" "$second" swap > "$dir/swapped.v" || fail "selftest: cannot find the SI pins of $first and $second"
  edit_si "$cut" "" cut > "$dir/cut.v" || fail "selftest: cannot find the SI pin of $cut"
  cmp -s "$dir/swapped.v" "$out/sbu_slice/netlist.v" && fail "selftest: the swapped copy equals the netlist"
  cmp -s "$dir/cut.v" "$out/sbu_slice/netlist.v" && fail "selftest: the cut copy equals the netlist"

  for variant in swapped cut; do
    simulate sbu_slice $out/sbu_slice/chains.txt "$dir/$variant.log" "$dir/$variant.v"
    status=$?
    if [ $status -ne 0 ] && grep -q '^FAIL scan_shift' "$dir/$variant.log"; then
      echo "PASS scan_shift selftest: $variant netlist fails (exit $status)"
      grep '^FAIL scan_shift' "$dir/$variant.log" | head -4
    else
      fail "selftest: the $variant netlist did not fail, see $dir/$variant.log"
    fi
  done

  # The stitcher's list with two flops of chain 0 swapped must fail the trace.
  [ -n "$slice_list" ] || fail "selftest: no stitcher's list beside $slice_db"
  awk '$1 == 0 { swap = $3; $3 = $4; $4 = swap } { print }' "$slice_list" > "$dir/list_swapped.txt"
  CHECK_DB=$slice_db SCAN_NETLIST=$dir/list_swapped.v SCAN_CHAINS_OUT=$dir/list_swapped.chains \
    SCAN_FLOW_CHAINS=$dir/list_swapped.txt openroad -exit -no_init -threads 2 scripts/scan_trace.tcl > "$dir/list_swapped.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q '^SCAN TRACE problem: chain 0 holds .* first difference at position 0' "$dir/list_swapped.log"; then
    echo "PASS scan_shift selftest: a swapped stitcher's list fails (exit $status)"
    grep -m1 '^SCAN TRACE problem' "$dir/list_swapped.log"
  else
    fail "selftest: the swapped stitcher's list did not fail as it should, see $dir/list_swapped.log"
  fi
  rm -f "$dir/list_swapped.v"

  # A database that is not there must fail too.
  if SCAN_SHIFT_SLICE_DB=$dir/missing.def "$0" --level sbu_slice > "$dir/missing.log" 2>&1; then
    fail "selftest: a missing database passed, see $dir/missing.log"
  fi
  echo "PASS scan_shift selftest: missing database fails ($(grep -m1 '^FAIL' "$dir/missing.log"))"
fi
exit 0
