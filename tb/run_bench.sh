#!/bin/sh
# Build and run the top-level testbench

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench
threads=4
period_ns=0.8889
cd "$root" || exit 1
mkdir -p "$out"

# Runs of the bench, one plusargs entry each
runs="+test=workload
+test=regs +seed=2
+test=ring_errors +seed=3
+test=backpressure +seed=4
+test=lockstep +seed=5
+test=core_reset +seed=6
+test=reg_reset +seed=7
+test=params +seed=8"
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
fi

# Kit cell models for the cells that the RTL instantiates. The kit has Verilog for the
# regular threshold only, so each other threshold gets a renamed copy.
regular=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$regular" ]; then
  echo "bench: ASAP7 cell models not found at $regular"
  exit 1
fi
cells=""
for flavour in $(grep -ohE '_ASAP7_75t_[A-Z]+' rtl/*.sv | sort -u | sed 's/_ASAP7_75t_//'); do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/\baltos_\([a-z_0-9]*\)/altos_\1_$flavour/g" \
    "$regular" > "$out/cells_$flavour.v"
  cells="$cells $out/cells_$flavour.v"
done

echo "bench: building in $out"
sources="rtl/gemv_pkg.sv $(ls rtl/*.sv | grep -v gemv_pkg.sv) $(ls rtl/macros/*.sv)"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    --Mdir "$out/obj" --top-module gemv_tile_tb -o bench \
    $sources $cells tb/gemv_tile_tb.sv > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "bench: build failed, see $out/build.log"
  exit 1
fi

failed=0
total=0
echo "$runs" | {
  while read -r args; do
    [ -n "$args" ] || continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$out/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" +verilator+seed+1 $args +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      printf 'bench: %-32s pass  %6.2f s\n' "$name" "$seconds"
    else
      printf 'bench: %-32s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'ERROR' "$log")"
      failed=$((failed + 1))
    fi
    grep '^FIGURE' "$log" | sed 's/^/bench:   /'
  done
  printf 'bench: %d failed, %.1f s in all\n' "$failed" "$total"
  [ "$failed" -eq 0 ]
}
