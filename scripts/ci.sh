#!/bin/sh
# Continuous integration checks

set -u
cd "$(dirname "$0")/.." || exit 1
out=build/ci
mkdir -p "$out"
failed=""

# Run one step, keep its log, note a failure and go on
step() {
  name=$1
  shift
  echo "ci: $name"
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/ci:   /'
    failed="$failed $name"
  fi
}

# Start the testbench and mutant runs of each level in the background
for level in mac_slice ring_engine gemv_tile; do
  echo "ci: function checks of $level started"
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "$out/function_$level" \
    > "$out/function_$level.log" 2>&1 &
  eval "pid_$level=$!"
done

# Patch a copy of the sources for the lane parity ECO, and start the
# testbench runs of both ECO configurations
step eco_sources make eco_sources
for level in ring_engine_eco gemv_tile_eco; do
  echo "ci: function checks of $level started"
  signoff run "signoff/$level.toml" --only lock,design,bench --out "$out/function_$level" \
    > "$out/function_$level.log" 2>&1 &
  eval "pid_$level=$!"
done

# Stage the 1.25 GHz grade's sources, and start the testbench runs of its
# three configurations at its clock period, the lane error run included
step grade_1250_sources make grade_1250-sources
for level in mac_slice_1250 ring_engine_1250 gemv_tile_1250; do
  echo "ci: function checks of $level started"
  signoff run "signoff/$level.toml" --only lock,design,bench --out "$out/function_$level" \
    > "$out/function_$level.log" 2>&1 &
  eval "pid_$level=$!"
done

# Stage the compact derivative's sources, and start the testbench runs of its
# three configurations, the lane error run included
step compact_sources make compact-sources
for level in mac_slice_compact ring_engine_compact gemv_tile_compact; do
  echo "ci: function checks of $level started"
  signoff run "signoff/$level.toml" --only lock,design,bench --out "$out/function_$level" \
    > "$out/function_$level.log" 2>&1 &
  eval "pid_$level=$!"
done

# Start the layout checks of the grade and of the derivative, in a lane of
# each family's own: place both partitions, hold them to the family's
# floorplan and scan targets, and run the early sign-off of every level. A
# lane's progress goes to its own log and the names of its failed steps to a
# file beside it, both read when the lane is collected.
grade_1250_lane() {
  step grade_1250_synthesis make grade_1250-synth
  step grade_1250_place make grade_1250-place
  step grade_1250_floorplan_check make grade_1250-floorplan-check
  step grade_1250_early make grade_1250-early
}

compact_lane() {
  step compact_synthesis make compact-synth
  step compact_place make compact-place
  step compact_floorplan_check make compact-floorplan-check
  step compact_early make compact-early
}

for lane in grade_1250 compact; do
  echo "ci: lane $lane started"
  rm -f "$out/lane_$lane.failed"
  ( failed=""; "${lane}_lane"; echo "$failed" > "$out/lane_$lane.failed" ) > "$out/lane_$lane.log" 2>&1 &
  eval "pid_lane_$lane=$!"
done

# Check the model and the generated files
step model_selftest python3 -m model.selftest
step cases_current python3 model/make_cases.py --check
step pin_order python3 scripts/pin_order.py --check
step fourstate make fourstate
step ring_loop make ringloop
step ring_rate tb/run_bench.sh "+test=ring_rate +seed=12" "+test=ring_rate +seed=13 +stream_skew=600" \
    "+test=ring_link +seed=14 +channel_delay=0" "+test=ring_link +seed=15 +channel_delay=2" \
    "+test=ring_link +seed=16 +channel_delay=4" "+test=ring_link +seed=17 +channel_delay=8" \
    "+test=ring_link +seed=18 +channel_delay=24" "+test=ring_link +seed=19 +channel_delay=24 +stream_skew=600" \
    "+test=link_rate +seed=20"

# Synthesize every level, then place both partitions
step synthesis make synth
for level in mac_slice ring_engine; do
  step "place_$level" make place LEVEL=$level
  step "floorplan_check_$level" make check_floorplan LEVEL=$level
  step "figures_$level" make figures LEVEL=$level
done
step equivalence_mac_slice make equiv LEVEL=mac_slice

# Hold the constraints of every level and of both ECO configurations to their limits
for level in mac_slice ring_engine gemv_tile; do
  step "early_$level" make early LEVEL=$level
done
step early_eco make eco_early

# Collect the lanes. A lane that ends without its file of failed steps
# fails as a whole.
for lane in grade_1250 compact; do
  eval "pid=\$pid_lane_$lane"
  wait "$pid"
  echo "ci: lane $lane ended"
  cat "$out/lane_$lane.log"
  if [ -r "$out/lane_$lane.failed" ]; then
    failed="$failed$(cat "$out/lane_$lane.failed")"
  else
    failed="$failed lane_$lane"
  fi
done

# Collect the function checks
for level in mac_slice ring_engine gemv_tile ring_engine_eco gemv_tile_eco mac_slice_1250 ring_engine_1250 \
    gemv_tile_1250 mac_slice_compact ring_engine_compact gemv_tile_compact; do
  eval "pid=\$pid_$level"
  if wait "$pid"; then
    echo "ci: function checks of $level passed"
  else
    echo "ci: function checks of $level FAILED"
    failed="$failed function_$level"
  fi
  grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|survivor|figures" "$out/function_$level.log" | sed 's/^/ci:   /'
done

if [ -n "$failed" ]; then
  echo "ci: FAILED:$failed"
  exit 1
fi
echo "ci: all checks passed"
