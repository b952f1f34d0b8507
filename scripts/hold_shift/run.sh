#!/bin/sh
# ============================================================================
# run.sh  Hold shift from global route to extraction of one build
# ============================================================================
# RESULTS holds 6_1_grt.odb, 6_route.odb and 6_route.spef; HOLD_OUT receives
# the tables. Run from the project's root.
set -e
: "${RESULTS:?}" "${HOLD_OUT:?}"
cpus=${FLOW_CPUS:-0-3}
here=$(cd "$(dirname "$0")" && pwd)
export RESULTS HOLD_OUT CORNER=ff FLOW_THREADS=2
mkdir -p "$HOLD_OUT"

# Worst hold path per endpoint on each view
PARASITICS=global_route OUTPUT=$HOLD_OUT/global_route taskset -c "$cpus" \
  openroad -no_init -exit "$here/hold_paths.tcl" > "$HOLD_OUT/global_route.log" 2>&1 &
PARASITICS=extracted OUTPUT=$HOLD_OUT/extracted taskset -c "$cpus" \
  openroad -no_init -exit "$here/hold_paths.tcl" > "$HOLD_OUT/extracted.log" 2>&1 &
wait

# The global-route view again with layer values fitted to the extraction
PARASITICS=global_route LAYER_RC=$here/layer_rc.tcl OUTPUT=$HOLD_OUT/global_route_fitted taskset -c "$cpus" \
  openroad -no_init -exit "$here/hold_paths.tcl" > "$HOLD_OUT/global_route_fitted.log" 2>&1

taskset -c "$cpus" python3 "$here/hold_shift.py"
