#!/usr/bin/env bash
# ============================================================================
# ring_skew.sh  Icarus sweep of the ring reset crossing skew
# ============================================================================
set -uo pipefail

fail() {
  echo "ring_skew: FAIL $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: ring_skew.sh FOLDER"
folder=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$folder/rtl"
mkdir -p "$folder/rtl" || fail "cannot make $folder"
start=$(date +%s)

# Copy of the RTL
rtl_root=${RTL_ROOT:-.}
names=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
sources=""
for name in $names; do
  [ -f "$rtl_root/$name" ] || fail "$rtl_root/$name not found"
  cp "$rtl_root/$name" "$folder/rtl/" || fail "cannot copy $name"
  sources="$sources $folder/rtl/$(basename "$name")"
done
sources="$sources tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v"

# Wire models in front of the two core-side synchronizers. The instances are
# found by name, so the edit holds for any placement of the lines.
python3 - "$folder/rtl/txll_ring.sv" <<'PY' || fail "txll_ring.sv not rewritten"
import re
import sys

path = sys.argv[1]
text = open(path).read()

def reroute(text, instance, signal, wire):
    pattern = re.compile(r"(\b" + instance + r"\s*\((?:(?!\);).)*?\.d\s*\(\s*)" + signal + r"(\s*\))", re.S)
    text, count = pattern.subn(r"\g<1>" + wire + r"\g<2>", text)
    if count != 1:
        sys.exit(f"ring_skew: .d ({signal}) of {instance} found {count} times")
    return text

text = reroute(text, "u_request_sync", "request", "request_wire")
text = reroute(text, "u_ring_reset_view", "ring_rst", "ring_reset_wire")

header = re.compile(r"(\bmodule\s+txll_ring\s*\(.*?\n\s*\);\n)", re.S)
text, count = header.subn(r"\1\n  logic request_wire;\n  logic ring_reset_wire;\n", text, count=1)
if count != 1:
    sys.exit("ring_skew: module header of txll_ring not found")

models = """
  ring_skew_wire u_request_wire (
    .clk (core_clk),
    .d   (request),
    .q   (request_wire)
  );

  ring_skew_wire u_ring_reset_wire (
    .clk (core_clk),
    .d   (ring_rst),
    .q   (ring_reset_wire)
  );

endmodule"""
if text.count("endmodule") != 1:
    sys.exit("ring_skew: txll_ring.sv does not hold exactly one module")
text = text.replace("endmodule", models.lstrip("\n"), 1)
open(path, "w").write(text)
PY
grep -q '^ *\.d *(request_wire)' "$folder/rtl/txll_ring.sv" || fail "request synchronizer not rerouted"
grep -q '^ *\.d *(ring_reset_wire)' "$folder/rtl/txll_ring.sv" || fail "ring reset view not rerouted"

# Build
# shellcheck disable=SC2086
iverilog -g2012 -o "$folder/ring_skew.vvp" -s ring_skew_tb scripts/ring_skew_tb.sv $sources \
  > "$folder/compile.log" 2>&1 || fail "iverilog failed, see $folder/compile.log"

# Four runs side by side, one per take edge and pair of late variants
logs=""
pids=""
for run in 1:0:1 1:2:3 2:0:1 2:2:3; do
  IFS=: read -r take late_first late_last <<< "$run"
  log="$folder/take$take.late$late_first$late_last.log"
  timeout 300 vvp -n "$folder/ring_skew.vvp" +take="$take" +late_first="$late_first" +late_last="$late_last" \
    > "$log" 2>&1 &
  logs="$logs $log"
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait "$pid" || status=1
done

# Verdict
# shellcheck disable=SC2086
failures=$(cat $logs | grep -c '^ERROR')
# shellcheck disable=SC2086
cat $logs | grep -m 20 '^ERROR'
# shellcheck disable=SC2086
cat $logs | grep '^RING_SKEW'
seconds=$(( $(date +%s) - start ))
[ "$status" = 0 ] || fail "a vvp run failed or timed out, see $folder/take*.log ($seconds s)"
[ "$failures" = 0 ] || fail "$failures failing points, all listed in $folder/take*.log ($seconds s)"
for log in $logs; do
  grep -q '^RING_SKEW PASS$' "$log" || fail "sweep incomplete, see $log ($seconds s)"
done
echo "ring_skew: PASS ($seconds s)"
