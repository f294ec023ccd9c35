#!/usr/bin/env bash
# Ring protocol model checks

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=4
limit=300

# Each check: name, model, constants to change, expected outcome.
# "pass" means no error and every cover hit; otherwise the text of the error, or
# several texts separated by ";" when the fault can show as either.
checks=(
  "messages|ring_messages||pass"
  "messages_old_bypass|ring_messages|OLD_BYPASS=true|unexpected flit dropped"
  "messages_old_receive|ring_messages|OLD_RECEIVE=true|flit dropped before its local chunk was queued"
  "messages_old_production|ring_messages|OLD_PRODUCTION=true|partial beat dropped with no free bank"
  "messages_one_bank|ring_messages|BANKS=1|deadlock"
  "pipeline|ring_pipeline||pass"
  "pipeline_credit_window|ring_pipeline|CREDITS=4 OPERATIONS=1|pass"
  "pipeline_old_bypass|ring_pipeline|OLD_BYPASS=true|ring-out flits out of order"
  "pipeline_old_receive|ring_pipeline|OLD_RECEIVE=true|flit dropped before its local chunk was queued"
  "pipeline_old_production|ring_pipeline|OLD_PRODUCTION=true|partial beat dropped with no free bank"
  "pipeline_old_wait_word|ring_pipeline|OLD_WAIT_WORD=true|held write-back meets a beat on its pair"
  "pipeline_old_credit_start|ring_pipeline|OLD_CREDIT_START=true|credit pulse lost while"
  "pipeline_early_done|ring_pipeline|EARLY_DONE=true|sender and bypass take the same word;send reads a word before it is written"
  "pipeline_old_header|ring_pipeline|OLD_HEADER=true|ring-out header is not its chunk's"
  "pipeline_early_bank_credit|ring_pipeline|FLITS=1 EARLY_BANK_CREDIT=true|write to a word whose send is in flight"
  "pipeline_pop_in_credit_window|ring_pipeline|CREDITS=4 OPERATIONS=1 POP_IN_CREDIT_WINDOW=true|initial credit meets a returned credit"
  "pipeline_add_first|ring_pipeline|ADD_FIRST=true|head with a ready word and room does not send"
  "pipeline_no_read_wait|ring_pipeline|NO_READ_WAIT=true|two reads on one pair read port in a cycle"
  "pipeline_no_hold|ring_pipeline|NO_HOLD=true|two writes on one pair write port in a cycle"
  "pipeline_held_done_at_sum|ring_pipeline|HELD_DONE_AT_SUM=true|send reads a word before it is written"
  "pipeline_odd_chunk_three_banks|ring_pipeline|BANKS=3|held write-back meets a beat on its pair"
  "pipeline_follow_direct|ring_pipeline|FOLLOW_DIRECT=true|ring-out flits out of order;two flits for the ring-out port in one cycle"
)

# Keep only the checks named on the command line, if any
if [ $# -gt 0 ]; then
  selected=()
  for check in "${checks[@]}"; do
    for pattern in "$@"; do
      case "${check%%|*}" in
        *"$pattern"*) selected+=("$check"); break ;;
      esac
    done
  done
  if [ ${#selected[@]} -eq 0 ]; then
    echo "FAIL: no check matches $*"
    exit 1
  fi
  checks=("${selected[@]}")
fi

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool is not installed (the model checker comes from the rumur package)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1
echo "model: $(rumur --version 2>&1 | head -1), $threads threads, limit $limit s per run, output in $build"

# Write the model variant of each check
jobs=()
for check in "${checks[@]}"; do
  IFS='|' read -r name model settings expected <<<"$check"
  source_file="$here/$model.m"
  if [ ! -f "$source_file" ]; then
    echo "FAIL: $source_file is missing"
    exit 1
  fi
  cp "$source_file" "$build/$name.m"
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $constant : )[^;]+;/\1$value;/" "$build/$name.m"
    if ! grep -qE "^  $constant : $value;" "$build/$name.m"; then
      echo "FAIL: $name cannot set $constant in $model.m"
      exit 1
    fi
  done

  # Only a deadlock leaves the message model with no enabled rule, so stuck states
  # are reported. The pipeline model always has a clock edge and relies on its
  # liveness property instead.
  deadlock=off
  if [ "$model" = ring_messages ]; then
    deadlock=stuck
  fi
  jobs+=("$name $deadlock")
done

# Generate and compile the verifiers, four at a time
build_verifier() {
  if ! rumur --threads "$threads" --deadlock-detection "$2" --colour off \
       --output "$build/$1.c" "$build/$1.m" >"$build/$1.gen.log" 2>&1; then
    echo "FAIL: rumur rejected $1, see $build/$1.gen.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$1" "$build/$1.c" -lpthread >"$build/$1.cc.log" 2>&1; then
    echo "FAIL: $1 does not compile, see $build/$1.cc.log"
    return 1
  fi
  echo "  built $1"
}

echo "generate and compile ${#jobs[@]} verifiers"
running=0
broken=0
for job in "${jobs[@]}"; do
  build_verifier $job &
  running=$((running + 1))
  if [ "$running" -ge "$threads" ]; then
    wait -n || broken=1
    running=$((running - 1))
  fi
done
while [ "$running" -gt 0 ]; do
  wait -n || broken=1
  running=$((running - 1))
done
if [ "$broken" -ne 0 ]; then
  exit 1
fi

# Find any of the expected error texts in the error found
error_expected() {
  local texts text
  IFS=';' read -ra texts <<<"$2"
  for text in "${texts[@]}"; do
    if printf '%s' "$1" | grep -qF "$text"; then
      return 0
    fi
  done
  return 1
}

# Run each verifier and compare with the expected outcome
pid=""
trap 'if [ -n "$pid" ]; then kill "$pid" 2>/dev/null; fi; exit 1' INT TERM
failures=0
summary=()
for check in "${checks[@]}"; do
  IFS='|' read -r name model settings expected <<<"$check"
  log="$build/$name.log"
  echo "run $name${settings:+ with $settings} (expect: $expected)"
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$log" 2>&1 &
  pid=$!
  shown=""
  ticks=0
  while kill -0 "$pid" 2>/dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if [ $((ticks % 20)) -eq 0 ]; then
      progress=$(grep -E 'in the queue\.$|remaining$' "$log" | tail -1 | sed -E 's/^[[:space:]]+//')
      if [ -n "$progress" ] && [ "$progress" != "$shown" ]; then
        echo "  $progress"
        shown=$progress
      fi
    fi
  done
  wait "$pid"
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed -E 's/^[[:space:]]+//; s/^Assertion failed: [^ ]+: //')
  if grep -q 'violated' "$log"; then
    found=$(grep -m1 'violated' "$log" | sed -E 's/^[[:space:]]+//')
  fi

  if [ "$status" -eq 124 ]; then
    result="FAIL (ran past $limit s)"
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && ! grep -q 'not hit' "$log"; then
      result=PASS
    else
      result="FAIL (${found:-exit status $status, see $log})"
    fi
  elif [ "$status" -ne 0 ] && error_expected "$found" "$expected"; then
    result="PASS (counterexample: $found)"
  else
    result="FAIL (expected \"$expected\", got ${found:-exit status $status})"
  fi
  case "$result" in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  echo "  $result, ${states:-?} states, $seconds s"
  summary+=("$(printf '%-30s %-9s %10s %5s s' "$name" "${result%% *}" "${states:-?}" "$seconds")")
done

# Report
echo
printf '%-30s %-9s %10s %7s\n' check result states time
printf '%s\n' "${summary[@]}"
if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks gave the expected outcome"
