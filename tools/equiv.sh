#!/usr/bin/env bash
# Netlist equivalence

set -euo pipefail

level=$1
netlist=$2
stages=$3
work_dir=$4
shift 4
rtl_files=("$@")

# Check the inputs
if [[ -z ${EQUIV_CLOCKS:-} ]]; then
  echo "equiv: $level: FAIL, no clocks given (EQUIV_CLOCKS)" >&2
  exit 1
fi
for input in "$netlist" "$stages/hints.lec" "${rtl_files[@]}"; do
  if [[ ! -s $input ]]; then
    echo "equiv: $level: FAIL, missing input $input" >&2
    exit 1
  fi
done
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")

# Work in the real folder, with every input one folder below it, because the
# checker refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir -p "$work_dir/in"

# Collect the libraries, the synthesis flavour first and every flavour that layout used
flavours=(LVT)
grep -q '_ASAP7_75t_R\b' "$netlist" && flavours+=(RVT)
grep -q '_ASAP7_75t_SL\b' "$netlist" && flavours+=(SLVT)
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for flavour in "${flavours[@]}"; do
  for group in INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz \
               AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
    libraries+=("$lib_dir/asap7sc7p5t_$(printf "$group" "$flavour")")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_128x64; do
  libraries+=("$lib_dir/$macro.lib")
done

# Write the reference from the RTL, without the scan outputs
threads=${THREADS:-4}
echo "equiv: $level: writing the reference from ${#rtl_files[@]} RTL files"
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
if ! gatesyn ref --top "$level" "${lib_options[@]}" --remove-port scan_out --threads "$threads" \
       --findings "$work_dir/in/findings.txt" -o "$work_dir/in/ref.v" "${rtl_files[@]}" \
       > "$work_dir/ref.log" 2>&1; then
  tail -20 "$work_dir/ref.log"
  echo "equiv: $level: FAIL, the reference could not be written" >&2
  exit 1
fi
grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' "$work_dir/in/findings.txt" \
  | sed "s/^/equiv: $level: reference finding: /" || true

# Copy the netlist with the scan outputs turned into internal wires
echo "equiv: $level: copying $netlist without scan_out"
perl -0pe 's/(module\s+\w+\s*\([^;]*?),\s*scan_out\b/$1/s;
           s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out\s*;/$1wire$2scan_out;/m' \
  "$netlist" > "$work_dir/in/netlist.v"
if grep -qE '^\s*output\b.*\bscan_out\b' "$work_dir/in/netlist.v"; then
  echo "equiv: $level: FAIL, scan_out is still a port of the netlist copy" >&2
  exit 1
fi

# Copy the inner stages of synthesis as hints
cp -rL "$stages" "$work_dir/in/stages"

# Skip the tap cells, which have no Liberty and no logic
tap_cells=$({ grep -oE '^\s*TAPCELL\w*' "$netlist" || true; } | tr -d ' ' | sort -u | paste -sd, -)

# Write the job
quote_list() { printf "'%s', " "$@" | sed 's/, $//'; }
clocks=($EQUIV_CLOCKS)
budget=${EQUIV_BUDGET_S:-600}
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(quote_list "${libraries[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quote_list "${clocks[@]}")]
constants: {scan_en: 0}
ignored_cells: [$tap_cells]
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Prove, with a hard stop a little past the checker's own budget
echo "equiv: $level: proving, clocks ${clocks[*]}, budget ${budget} s, $threads threads"
start=$(date +%s)
status=0
(cd "$work_dir" && timeout $((budget + 120)) eqcheck --config job.yaml) > "$work_dir/eqcheck.out" 2>&1 \
  || status=$?
elapsed=$(( $(date +%s) - start ))
grep -h 'Verdict:' "$work_dir/eqcheck.out" || tail -20 "$work_dir/eqcheck.out"

# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
if [[ $status -ne 0 ]]; then
  echo "equiv: $level: FAIL, exit $status after ${elapsed} s (see $work_dir/eqcheck.out)" >&2
  exit 1
fi
echo "equiv: $level: PASS in ${elapsed} s"
