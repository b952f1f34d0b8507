#!/usr/bin/env bash
# ============================================================================
# run.sh  Generate, compile and run the Murphi models
# ============================================================================
set -euo pipefail

model_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$model_dir/.." && pwd)
out="$root/build/model"
threads=2
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done
mkdir -p "$out"

passed=0
failed=0

# ----------------------------------------------------------------------------
# One verifier run
# ----------------------------------------------------------------------------
# check NAME MODEL EXPECT [FROM TO]
# EXPECT is "pass" or the error message the run must stop on. FROM and TO
# replace one constant line to make a counterexample variant.
check() {
  local name=$1 model=$2 expect=$3 from=${4:-} to=${5:-}
  local source="$out/$name.m"
  local log="$out/$name.log"
  local status=0
  local start end

  cp "$model_dir/$model" "$source"
  if [[ -n $from ]]; then
    if [[ $(grep -cxF -- "$from" "$source") -ne 1 ]]; then
      echo "FAIL $name: line '$from' not found once in $model"
      failed=$((failed + 1))
      return
    fi
    sed -i "s|^${from}\$|${to}|" "$source"
    grep -qxF -- "$to" "$source"
  fi

  rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
    --counterexample-trace diff --colour off "$source" --output "$out/$name.c"
  cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  end=$(date +%s)

  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tr -d ' \t' | sed 's/states//' | tail -1)
  local summary="$name: ${states:-?} states, $((end - start)) s"

  if [[ $status -eq 124 ]]; then
    echo "FAIL $summary, not finished within $limit s"
    failed=$((failed + 1))
  elif [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q 'No error found' "$log"; then
      echo "PASS $summary"
      passed=$((passed + 1))
    else
      echo "FAIL $summary, error found (see $log)"
      failed=$((failed + 1))
    fi
  else
    if [[ $status -ne 0 ]] && grep -qF -- "$expect" "$log"; then
      echo "PASS $summary, stops on \"$expect\""
      passed=$((passed + 1))
    else
      echo "FAIL $summary, expected to stop on \"$expect\" (see $log)"
      failed=$((failed + 1))
    fi
  fi
}

# ----------------------------------------------------------------------------
# Link model and its counterexamples
# ----------------------------------------------------------------------------
check link txll_link.m pass
check link_full_region txll_link.m "deadlock" \
  "  FULL_REGION_RULE  : true;" "  FULL_REGION_RULE  : false;"
check link_repeated_request txll_link.m "replay mark with no retry request outstanding" \
  "  SINGLE_REQUEST    : true;" "  SINGLE_REQUEST    : false;"
check link_no_timeout txll_link.m "deadlock" \
  "  RECEIVER_TIMEOUT  : true;" "  RECEIVER_TIMEOUT  : false;"
check link_replay_first txll_link.m "replay mark with no retry request outstanding" \
  "  PAUSE_REPLAY      : true;" "  PAUSE_REPLAY      : false;"

# ----------------------------------------------------------------------------
# Pipeline model and its counterexamples
# ----------------------------------------------------------------------------
check pipe txll_pipe.m pass
check pipe_held_3 txll_pipe.m "slot dropped: context full" \
  "  HELD_SLOTS     : 4;" "  HELD_SLOTS     : 3;"
check pipe_ready_by_room txll_pipe.m "slot dropped: context full" \
  "  READY_BY_ROOM  : false;" "  READY_BY_ROOM  : true;"
check pipe_late_retry_decode txll_pipe.m "slot dropped: context full" \
  "  RETRY_DECODE_LATE : false;" "  RETRY_DECODE_LATE : true;"
check pipe_no_bypass txll_pipe.m "context differs from the projected counts" \
  "  PK_BYPASS      : true;" "  PK_BYPASS      : false;"
check pipe_room_without_flight txll_pipe.m "numbered flit with no free entry" \
  "  ROOM_IN_FLIGHT : true;" "  ROOM_IN_FLIGHT : false;"

echo "model: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
