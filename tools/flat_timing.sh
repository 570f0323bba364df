#!/bin/bash
set -u

router="laypnr -threads ${FLAT_THREADS:-4} -exit"
lib_dir=${FLAT_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}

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
slow=${FLAT_SLOW_CORNER:-SS}
top_out=${FLAT_TOP_OUT:?FLAT_TOP_OUT names the sign-off output folder of the top}
slice_out=${FLAT_SLICE_OUT:?FLAT_SLICE_OUT names the sign-off output folder of the slice}
mkdir -p "$out"
summary=$out/flat_timing.rpt
: > "$out/verdicts.txt"
: > "$out/budgets.txt"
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
  done
done

# SUMMARY
# Each group is held to the first port entry of the slice's sign-off settings that matches one of its
# ports in that mode, as the sign-off command binds them.
python3 - "$out" "${FLAT_SLICE_SETTINGS:-signoff/sbu_slice.toml}" > "$summary" <<'EOF'
import fnmatch, pathlib, sys, tomllib

out, settings = pathlib.Path(sys.argv[1]), tomllib.load(open(sys.argv[2], "rb"))
ports = {"in": {"disp": "disp_payload", "snp": "snp_payload", "h2d": "h2d_credit", "egr": "egr_credit",
                "cpl": "cpl_payload", "bist": "bist_cmd", "scan": "scan_in", "control": "core_rst_n",
                "disp_valid": "disp_valid", "snp_valid": "snp_valid", "cpl_valid": "cpl_valid"},
         "out": {"disp": "disp_credit", "snp": "snp_rsp_valid", "h2d": "h2d_valid", "egr": "egr_valid",
                 "cpl": "cpl_credit", "bist": "bist_fail", "scan": "scan_out", "control": "idle"}}

def budget(mode, group, direction):
    key = "input_ns" if direction == "in" else "output_ns"
    for entry in settings["timing"]["port"]:
        if key in entry and fnmatch.fnmatch(ports[direction][group], entry["name"]) \
                and mode in entry.get("modes", [mode]):
            return entry[key][1]
    return None

print("Flat timing of sbu_top with its slices as netlists\n")
print((out / "verdicts.txt").read_text())
print("\n".join(line for line in (out / "usage.txt").read_text().splitlines() if not line.startswith("Command exited")))
print()
print("Slice port budgets at the slow corner. Outside is the delay that the top takes beyond the slice")
print("boundary, counted from the mean clock arrival at that copy's registers, worst of the four copies.\n")
print(f"{'mode':6} {'group':8} {'dir':4} {'outside ns':>10} {'of period':>9} {'budget ns':>9} {'of period':>9} {'margin ns':>9}  worst pin")
for line in (out / "budgets.txt").read_text().splitlines():
    _, mode, corner, group, direction, outside, fraction, period, pin = line.split()
    limit = budget(mode, group, direction)
    outside_ns, period_ns = float(outside) / 1000, float(period) / 1000
    if limit is None:
        print(f"{mode:6} {group:8} {direction:4} {outside_ns:10.4f} {float(fraction):9.4f} {'none':>9} {'':9} {'':9}  {pin}")
        continue
    flag = "" if outside_ns <= limit else "  over"
    print(f"{mode:6} {group:8} {direction:4} {outside_ns:10.4f} {float(fraction):9.4f} {limit:9.4f} "
          f"{limit / period_ns:9.4f} {limit - outside_ns:9.4f}  {pin}{flag}")
EOF
[ $? -eq 0 ] || status=1

cat "$summary" | sed -n '/^Slice port/,$p'
echo "report: $summary"
exit $status
