#!/bin/bash
set -u

router="laypnr -threads ${FLAT_THREADS:-4} -exit"
lib_dir=${FLAT_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}

settings=${FLAT_SLICE_SETTINGS:-signoff/sbu_slice.toml}
slow=${FLAT_SLOW_CORNER:-SS}

# A FINISHED RUN JUDGED AGAIN
if [ "${1:-}" = summary ]; then
  python3 scripts/flat_timing_summary.py "${2:?summary takes the run folder}" "$slow" "$settings"
  exit
fi

# STAND-IN INPUTS
# A level's netlist and parasitics from its routed database, where no sign-off run has left them.
if [ "${1:-}" = extract ]; then
  FLAT_EXTRACT_DB=$2 FLAT_EXTRACT_OUT=$3 FLAT_EXTRACT_LEFS="${FLAT_EXTRACT_LEFS:-}" \
    FLAT_EXTRACT_RULES=${FLAT_EXTRACT_RULES:-$FLOW_HOME/platforms/asap7/rcx_patterns.rules} \
    $router scripts/flat_timing_extract.tcl > "$3.log" 2>&1
  status=$?
  grep -E "^(FAIL|wrote|design)|LPN-0001" "$3.log"
  exit $status
fi

# ONE SESSION FOR EACH MODE AND CORNER
out=${FLAT_DIR:-build/flat_timing}
modes=${FLAT_MODES:-func shift mbist}
corners=${FLAT_CORNERS:-SS FF}
top_out=${FLAT_TOP_OUT:?FLAT_TOP_OUT names the sign-off output folder of the top}
slice_out=${FLAT_SLICE_OUT:?FLAT_SLICE_OUT names the sign-off output folder of the slice}
mkdir -p "$out"
summary=$out/flat_timing.rpt
: > "$out/verdicts.txt"
: > "$out/budgets.txt"
: > "$out/usage.txt"
: > "$out/constraints.txt"
status=0

for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    budgets=0
    [ "$corner" = "$slow" ] && budgets=1
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_BUDGETS=$budgets FLAT_SETUP_UNCERTAINTY=${FLAT_SETUP_UNCERTAINTY:-25} \
      FLAT_LIB_DIR=$lib_dir FLAT_TOP_OUT=$top_out FLAT_SLICE_OUT=$slice_out FLAT_REPORT=$out/$name.rpt \
      FLAT_CORE_PERIOD_NS=${FLAT_CORE_PERIOD_NS:-} \
      /usr/bin/time -f "$name: %e s, peak %M kB" -a -o "$out/usage.txt" $router scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    session=$?
    verdict=$(grep -E "^(FLAT TIMING|FAIL:)" "$out/$name.log")
    [ -n "$verdict" ] || verdict="FAIL: $mode $corner session ended with $session and no verdict"
    [ $session -eq 0 ] || status=1
    echo "$verdict" | tee -a "$out/verdicts.txt"
    grep "^BUDGET " "$out/$name.log" >> "$out/budgets.txt"
    grep -E "^(NOTE|constraints):" "$out/$name.log" | sed "s/^/$name /" >> "$out/constraints.txt"
  done
done

# SUMMARY
python3 scripts/flat_timing_summary.py "$out" "$slow" "$settings" > "$summary"
[ $? -eq 0 ] || status=1

sed -n '/^Slice port/,$p' "$summary"
echo "report: $summary"
exit $status
