#!/usr/bin/env bash
# ============================================================================
# sched_held.sh  Prove or refute a held-slot property of txll_sched
# ============================================================================
# Arguments: work folder, "holds", "bounded" or "fails" for the expected
# outcome, then the defines of formal/sched_core.sv that select the property and
# the rules, and UNDO_LIMITS or UNDO_HEADROOM to patch one part of the fix out
# of the copy.
# A verdict other than the expected PASS or FAIL, such as an undecided proof,
# fails the script.
set -euo pipefail
work=$1 expect=$2
shift 2
FAIL_DEPTH=${FAIL_DEPTH:-16}
HOLD_DEPTH=${HOLD_DEPTH:-64}
root=$(cd "$(dirname "$0")/.." && pwd)
command -v sby >/dev/null || { echo "sched_held: sby not found" >&2; exit 1; }
rm -rf "$work"; mkdir -p "$work"
for file in txll_sched txll_ctx txll_clock_gate txll_pack txll_retry txll_out txll_csr; do
  cp "$root/rtl/$file.sv" "$work/"
done
cp "$root/formal/sched_core.sv" "$root/formal/icg_model.v" "$root/formal/sched_held.sby" "$work/"

# Copy patches that undo one part of the retry controller's held-slot fix, for
# the partner runs that must find the trace again
undo() {
  grep -qF "$1" "$work/txll_retry.sv" || { echo "sched_held: patch text not found: $1" >&2; exit 1; }
  FROM=$1 TO=$2 perl -pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/g' "$work/txll_retry.sv"
  if grep -qF "$1" "$work/txll_retry.sv"; then
    echo "sched_held: patch not applied: $1" >&2
    exit 1
  fi
}

defines=""
for name in "$@"; do
  case "$name" in
    THRESHOLD_IDLE) echo "rule: THRESHOLD written only while STATUS.idle is set";;
    ACKS_SENT)      echo "rule: no acknowledgment beyond the flits sent";;
    SLOT_OVERFLOW)  echo "property: accepted slots fit the positions";;
    UNDO_LIMITS)
      echo "copy: CX decides with the THRESHOLD value of its own cycle"
      undo "acks_sum >= {1'b0, ack_limit}" "acks_sum >= {1'b0, next_ack_limit}"
      undo "credits_sum >= {1'b0, credit_limit}" "credits_sum >= {1'b0, next_credit_limit}"
      continue;;
    UNDO_HEADROOM)
      echo "copy: every ack taken off the headroom, which can wrap"
      undo "(ack_event && !now_headroom[11])" "ack_event"
      continue;;
    *) echo "sched_held: unknown define $name" >&2; exit 1;;
  esac
  defines="$defines -D$name"
done
sed -i "s/^read_slang /read_slang$defines /" "$work/sched_held.sby"
grep -q "^read_slang$defines " "$work/sched_held.sby" || { echo "sched_held: defines not set" >&2; exit 1; }

# A trace is found faster by bounded search, and only a trace counts as "fails".
# "bounded" claims no trace up to HOLD_DEPTH cycles and nothing beyond.
case "$expect" in
  fails)   depth=$FAIL_DEPTH;;
  bounded) depth=$HOLD_DEPTH;;
  holds)   depth="";;
  *) echo "sched_held: unknown expectation $expect" >&2; exit 1;;
esac
if [ -n "$depth" ]; then
  sed -i "s/^mode prove/mode bmc\ndepth $depth/; s/^abc pdr/smtbmc yices/" "$work/sched_held.sby"
  grep -q "^depth $depth" "$work/sched_held.sby" || { echo "sched_held: bounded search not set" >&2; exit 1; }
fi

cd "$work"
set +e
timeout 1200 sby -f sched_held.sby > sby.out 2>&1
rc=$?
set -e
status=$(cat sched_held/status 2>/dev/null || echo "NONE")
echo "sby exit $rc, status: $status"
tail -3 sby.out
case "$expect:$status" in
  holds:PASS*) echo "sched_held: PASS (property holds in every reachable state)";;
  bounded:PASS*) echo "sched_held: PASS (no trace within $HOLD_DEPTH cycles; unbounded not shown)";;
  fails:FAIL*) echo "sched_held: PASS (trace reaches the state, as expected)";;
  *) echo "sched_held: FAIL (expected $expect, got $status)"; exit 1;;
esac
