#!/bin/sh
# Whole sign-off of every level

set -u
cd "$(dirname "$0")/.." || exit 1
out=build/signoff_all
mkdir -p "$out"
failed=""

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
    failed="$failed $name"
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)" "$out/$name.log" | sed 's/^/signoff:   /'
}

# Build every level to GDS and the partitions' views
for level in mac_slice ring_engine; do
  step "layout_$level" make final views picture LEVEL=$level
done
step layout_gemv_tile make gemv_tile-final gemv_tile-picture-routed

# Run the sign-off command on each level, partitions first, into
# build/signoff/NAME, where the top's levels check finds the partitions' runs
for level in mac_slice ring_engine gemv_tile; do
  step "signoff_$level" signoff run "signoff/$level.toml"
done

# Run the own checks on the final layouts
step fourstate make fourstate
step ring_loop make ringloop
step flat_timing make flat_timing
for level in mac_slice ring_engine gemv_tile; do
  step "figures_$level" make figures LEVEL=$level FIGURES_STAGE=8_final
  step "scan_shift_$level" make scanshift LEVEL=$level SCANSHIFT_STAGE=8_final
done

if [ -n "$failed" ]; then
  echo "signoff: FAILED:$failed"
  exit 1
fi
echo "signoff: every level and every own check passed"
