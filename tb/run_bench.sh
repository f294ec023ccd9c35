#!/bin/sh
# Build and run the top-level testbench

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/bench}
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
+test=params +seed=8
+test=chunk_rate +seed=11
+test=ring_rate +seed=12
+test=ring_rate +seed=13 +stream_skew=600
+test=ring_link +seed=14 +channel_delay=0
+test=ring_link +seed=15 +channel_delay=2
+test=ring_link +seed=16 +channel_delay=4
+test=ring_link +seed=17 +channel_delay=8
+test=ring_link +seed=18 +channel_delay=24
+test=ring_link +seed=19 +channel_delay=24 +stream_skew=600
+test=link_rate +seed=20"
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
build() {
  folder=$1
  build_log=$2
  shift 2
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
      --Mdir "$out/$folder" --top-module gemv_tile_tb -o bench "$@" \
      $sources $cells tb/gemv_tile_tb.sv > "$out/$build_log" 2>&1; then
    grep -m 5 '%Error' "$out/$build_log"
    echo "bench: build failed, see $out/$build_log"
    exit 1
  fi
}

# Build the ring of eight tiles apart, for the ring_rate and ring_link runs alone. Its clock
# gates are evaluated at every clock edge even while its clocks stand still, which slows any
# other run about tenfold.
ring_runs='test=ring_(rate|link)( |$)'
if echo "$runs" | grep -vE "$ring_runs" | grep -q .; then
  build obj build.log
fi
if echo "$runs" | grep -qE "$ring_runs"; then
  build obj_ring build_ring.log +define+RING_TILES
fi

failed=0
total=0
echo "$runs" | {
  while read -r args; do
    [ -n "$args" ] || continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$out/$name.log"
    start=$(date +%s.%N)
    bench="$out/obj/bench"
    case "$args" in
      *test=ring_rate*|*test=ring_link*) bench="$out/obj_ring/bench" ;;
    esac
    # shellcheck disable=SC2086
    timeout 300 "$bench" +verilator+seed+1 $args +period_ns=$period_ns > "$log" 2>&1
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
