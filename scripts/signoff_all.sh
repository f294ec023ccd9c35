#!/bin/sh
# Whole sign-off of every level

set -u
cd "$(dirname "$0")/.." || exit 1
out=build/signoff_all
mkdir -p "$out"
failures="$out/failures.txt"
: > "$failures"

# Run one step, keep its log, note a failure and go on
step() {
  name=$1
  shift
  echo "signoff: $name"
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    echo "signoff: $name FAILED in $(( $(date +%s) - start )) s, see $out/$name.log"
    echo "$name" >> "$failures"
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)" "$out/$name.log" | sed 's/^/signoff:   /'
}

# Build every design to GDS with its views and hand-off, in three lanes: the
# released designs with the lane parity ECO, the 1.25 GHz grade, and the
# compact derivative. Each lane builds in its own folders.
layout_released() {
  for level in mac_slice ring_engine; do
    step "layout_$level" make final views picture LEVEL=$level
  done
  step layout_gemv_tile make gemv_tile-final gemv_tile-picture-routed
  step layout_ring_engine_eco make eco_layout
  step handoff make handoff LEVEL=gemv_tile
}
layout_grade() {
  step layout_1250 make grade_1250-layout
  step handoff_1250 make grade_1250-handoff
}
layout_compact() {
  step layout_compact make compact-layout
}
layout_released > "$out/lane_layout_released.txt" 2>&1 &
released=$!
layout_grade > "$out/lane_layout_1250.txt" 2>&1 &
grade=$!
layout_compact > "$out/lane_layout_compact.txt" 2>&1 &
compact=$!
wait $released
cat "$out/lane_layout_released.txt"
wait $grade
cat "$out/lane_layout_1250.txt"
wait $compact
cat "$out/lane_layout_compact.txt"

# The derivative's hand-off holds its pin places, checked against the
# released top's, so it waits for the released lane
step handoff_compact make compact-handoff

# Run the release sign-off of each configuration into build/signoff/NAME, in
# a lane for each design family, partitions first in each, so that a top's
# levels check finds its partitions' runs. The ECO has a lane of its own,
# whose tile waits for the released lane's slice run. The own checks run in
# a fifth lane, since none of them reads a sign-off run.
signoff_lane() {
  for config in "$@"; do
    step "signoff_$config" signoff run "signoff/$config.toml" --release
    touch "$out/signoff_$config.done"
  done
}
rm -f "$out"/signoff_*.done
signoff_lane mac_slice ring_engine gemv_tile > "$out/lane_released.txt" 2>&1 &
released=$!
{
  signoff_lane ring_engine_eco
  while [ ! -f "$out/signoff_mac_slice.done" ]; do sleep 20; done
  signoff_lane gemv_tile_eco
} > "$out/lane_eco.txt" 2>&1 &
eco=$!
signoff_lane mac_slice_1250 ring_engine_1250 gemv_tile_1250 > "$out/lane_1250.txt" 2>&1 &
grade=$!
signoff_lane mac_slice_compact ring_engine_compact gemv_tile_compact > "$out/lane_compact.txt" 2>&1 &
compact=$!

# Run the own checks on the final layouts
{
  step fourstate make fourstate
  step ring_loop make ringloop
  step ring_rate tb/run_bench.sh "+test=ring_rate +seed=12" "+test=ring_rate +seed=13 +stream_skew=600" \
      "+test=ring_link +seed=14 +channel_delay=0" "+test=ring_link +seed=15 +channel_delay=2" \
      "+test=ring_link +seed=16 +channel_delay=4" "+test=ring_link +seed=17 +channel_delay=8" \
      "+test=ring_link +seed=18 +channel_delay=24" "+test=ring_link +seed=19 +channel_delay=24 +stream_skew=600" \
      "+test=link_rate +seed=20"
  step flat_timing make flat_timing
  for level in mac_slice ring_engine gemv_tile; do
    step "figures_$level" make figures LEVEL=$level FIGURES_STAGE=8_final
    step "scan_shift_$level" make scanshift LEVEL=$level SCANSHIFT_STAGE=8_final
  done

  # Compare every final layout with release 1.6's record, written from the
  # development build that run S8 signed off
  step digests make digests_check DIGESTS=runs/release_1_6.sha256

  # Run the own checks on the ECO design, its flat timing, and the room count
  step own_checks_eco make own_checks_eco
  step flat_timing_eco make flat_timing_eco
  step ring_room make ring_room
  step ring_room_eco make ring_room ROOM_DB=build/ring_engine_eco/8_final.odb

  # Run the own checks on the 1.25 GHz grade's base, its flat timing and
  # port budgets, and count its hold buffers
  step flat_timing_1250 make grade_1250-flat
  step flat_timing_handoff_1250 make grade_1250-flat-handoff
  step port_budgets_1250 make grade_1250-budgets
  step own_checks_1250 make grade_1250-own
  step equivalence_1250 make grade_1250-equiv
  step top_pins_1250 make grade_1250-pins
  step hold_1250 make grade_1250-hold
  step headroom_1250 make grade_1250-headroom

  # Run the own checks on the compact derivative: its RTL and layouts, flat
  # timing with both extractions, port budgets, equivalence, the pins against
  # the released top's, hold buffers, and its testbench runs
  step own_checks_compact make compact-own
  step flat_timing_compact make compact-flat
  step flat_timing_handoff_compact make compact-flat-handoff
  step port_budgets_compact make compact-budgets
  step equivalence_compact make compact-equiv
  step pin_offsets_compact make compact-pins
  step hold_compact make compact-hold
  step bench_compact make compact-bench
} > "$out/lane_own.txt" 2>&1
cat "$out/lane_own.txt"
wait $released
cat "$out/lane_released.txt"
wait $eco
cat "$out/lane_eco.txt"
wait $grade
cat "$out/lane_1250.txt"
wait $compact
cat "$out/lane_compact.txt"

# Time the hand-off with its own files against the sign-off figures, and
# compare the tile models with flat timing
step handoff_sta make handoff_sta LEVEL=gemv_tile
step tile_models make tile_models

if [ -s "$failures" ]; then
  echo "signoff: FAILED: $(tr '\n' ' ' < "$failures")"
  exit 1
fi
echo "signoff: every level and every own check passed"
