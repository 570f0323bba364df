#!/usr/bin/env bash
# Proves the routed netlist of one level equal to its RTL with eqcheck.
#   tools/equiv.sh LEVEL
# EQUIV_NETLIST names another netlist (.v) or database (.odb) in place of build/LEVEL/6_final.odb.
# EQUIV_DIR names the work folder in place of build/EQUIV.
# The exit status is 0 only for a proof; a difference, no answer, a refusal or the time-out fail.
set -euo pipefail

level=${1:?usage: tools/equiv.sh LEVEL}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM
build=${BUILD:-build}
threads=${THREADS:-4}
wall=${EQUIV_WALL:-1800}
memory=${EQUIV_MEMORY_GB:-8}

# LEVEL SETTINGS
# The Makefile passes these; the defaults serve a run by hand.
case $level in
  sbu_slice)
    macros=${EQUIV_MACROS:-fakeram7_64x256 fakeregfile_64x64}
    blackboxes=${EQUIV_BLACKBOXES-}
    block_lefs=${EQUIV_BLOCK_LEFS-}
    block_libs=${EQUIV_BLOCK_LIBS-}
    ;;
  sbu_top)
    macros=${EQUIV_MACROS:-fakeram_256x64}
    blackboxes=${EQUIV_BLACKBOXES-sbu_slice}
    block_lefs=${EQUIV_BLOCK_LEFS-$build/sbu_slice/sbu_slice.lef}
    block_libs=${EQUIV_BLOCK_LIBS-$build/sbu_slice/sbu_slice_slow.lib}
    ;;
  *)
    echo "equiv: unknown level $level" >&2
    exit 4
    ;;
esac

# RTL_FILES replaces the level's file list, as in the Makefile.
sources=${RTL_FILES:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$level.json)}
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$level.json)
sdc=constraints/${level}_layout.sdc
candidate=${EQUIV_NETLIST:-$build/$level/6_final.odb}
if [[ ! -f $candidate ]]; then
  echo "equiv: no netlist $candidate" >&2
  exit 4
fi

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder and reads everything from in/ below it.
mkdir -p "${EQUIV_DIR:-$build/EQUIV}"
work=$(readlink -f "${EQUIV_DIR:-$build/EQUIV}")/$level
rm -rf "$work"
mkdir -p "$work/in" "$work/reports"

cell_libs=()
for vt in LVT RVT SLVT; do
  for group in INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120; do
    cell_libs+=("$lib_dir/asap7sc7p5t_${group%_*}_${vt}_SS_nldm_${group#*_}.lib.gz")
  done
  cell_libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_libs=()
macro_lefs=()
for macro in $macros; do
  macro_libs+=("$lib_dir/$macro.lib")
  macro_lefs+=("$platform/lef/$macro.lef")
done

# REFERENCE STAGES
# Synthesis runs again with its inner stages written; the netlist must come out the same.
SYNTH_TOP=$level PLATFORM_DIR=$platform SYNTH_THREADS=$threads \
SYNTH_MACRO_LIBS="${macro_libs[*]} $block_libs" SYNTH_BLACKBOXES="$blackboxes" SYNTH_SOURCES="$sources" \
SYNTH_SDC=$sdc SYNTH_REPORTS=$work/reports SYNTH_NETLIST=$work/in/synth.v SYNTH_STAGES=$work/in/stages \
  gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 4; }
if ! cmp -s "$work/in/synth.v" "$build/$level/1_synth.v"; then
  echo "equiv: synthesis gives another netlist than $build/$level/1_synth.v; the stages guide less" >&2
fi

# REFERENCE
# The RTL ties the scan outputs to 0 and the chains are stitched in layout, so the port goes from both.
ref_args=(--top "$level" --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in $blackboxes; do
  ref_args+=(--blackbox "$box")
done
gatesyn ref "${ref_args[@]}" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# The stages name the black boxes without their ports, which the check then cannot read.
if [[ -n $blackboxes ]]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# CANDIDATE
# A database is written out without taps and fillers; the scan output port then goes from the copy.
case $candidate in
  *.odb)
    PLATFORM_DIR=$platform EQUIV_LEFS="${macro_lefs[*]} $block_lefs" EQUIV_ODB=$candidate \
    EQUIV_NETLIST=$work/in/netlist.v laypnr -exit tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1 || \
      { tail -20 "$work/netlist.log"; exit 4; }
    ;;
  *)
    cp "$candidate" "$work/in/netlist.v"
    ;;
esac
python3 - "$work/in/netlist.v" "$work/in/final.v" "$level" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r'^module\s+' + re.escape(top) + r'\b', text, re.M).start()
end = text.index('endmodule', start)
module = text[start:end]
header_end = module.index(');') + 2
header = re.sub(r'\bscan_out\s*,\s*', '', module[:header_end])
header = re.sub(r',\s*scan_out\s*\)', ')', header)
body = re.sub(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)', r'\1wire\2', module[header_end:], flags=re.M)
open(target, 'w').write(text[:start] + header + body + text[end:])
EOF

# JOB
quote_list() {
  local out="" item
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
# A read past the end of an array (the dispatch queue has 12 lines) leaves an x in the reference where the
# netlist holds some value. Under golden_x: free no relation between the registers is then found, so such
# findings make the x a don't-care, which the verdict names. Written x constants keep the stricter reading.
golden_x=free
undefined=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | grep -v '^x Const ' || true)
if [[ -n $undefined ]]; then
  golden_x=dont_care
  echo "equiv: values that the RTL leaves open may take any value:" >&2
  sed 's/^/  /' <<< "$undefined" >&2
fi
# With two clocks the control rule is off: glitches on clocks and clears, and crossings, go unchecked.
control=""
if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
  control="control_rule: off"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/final.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quote_list "${cell_libs[@]}" "${macro_libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quote_list $clocks)
constants: {scan_en: 0, test_mode: 0}
$control
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# CHECK
# The wall budget is the checker's own; the time-out behind it catches a run that overstays.
cd "$work"
status=0
/usr/bin/time -f "EQUIV time %e s, peak memory %M kB" \
  timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|EQUIV time' run.log || true
if [[ $status -ne 0 ]]; then
  echo "equiv: $level FAILED (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "equiv: $level proved equal to its RTL"
