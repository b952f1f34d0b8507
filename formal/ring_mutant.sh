#!/usr/bin/env bash
# ============================================================================
# ring_mutant.sh  Prove whether a mutant of txll_ring changes an output
# ============================================================================
# Arguments: work folder, line of rtl/txll_ring.sv, its expression, the
# mutant's expression, and "equal" or "differ" for the expected outcome.
# A verdict other than the expected PASS or FAIL, such as an undecided proof,
# fails the script.
set -euo pipefail
work=$1 line=$2 from=$3 to=$4 expect=$5
root=$(cd "$(dirname "$0")/.." && pwd)
command -v sby >/dev/null || { echo "ring_mutant: sby not found" >&2; exit 1; }
rm -rf "$work"; mkdir -p "$work"
cp "$root/rtl/txll_sync.sv" "$root/rtl/txll_ring.sv" "$root/formal/ring_miter.sv" \
   "$root/formal/ring_miter.sby" "$work/"
python3 - "$root/rtl/txll_ring.sv" "$work/mutant.sv" "$line" "$from" "$to" <<'PY'
import sys
src, dst, line, old, new = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5]
lines = open(src).read().split('\n')
text = lines[line - 1]
if text.count(old) != 1:
    sys.exit(f"ring_mutant: line {line} holds '{old}' {text.count(old)} times: {text!r}")
lines[line - 1] = text.replace(old, new)
out = '\n'.join(lines)
if out.count('module txll_ring (') != 1:
    sys.exit("ring_mutant: module header not found")
open(dst, 'w').write(out.replace('module txll_ring (', 'module txll_ring_mutant (', 1))
print(f"mutant: line {line}: {lines[line - 1].strip()}")
PY
# Yosys's own Verilog reader can't take txll_sync's packed delay array, so
# each copy is elaborated by read_slang and flattened into plain Verilog.
for top in txll_ring:txll_ring.sv:gold.v txll_ring_mutant:mutant.sv:gate.v; do
  IFS=: read -r module source netlist <<< "$top"
  yosys -q -p "read_slang --top $module $work/txll_sync.sv $work/$source; hierarchy -top $module; proc; flatten; opt_clean; write_verilog -noattr $work/$netlist" \
    || { echo "ring_mutant: $module not elaborated" >&2; exit 1; }
done

if [ "${FREE_CLOCKS:-0}" = 1 ]; then
  sed -i 's/^read_verilog -sv -formal /read_verilog -sv -formal -DFREE_CLOCKS /' "$work/ring_miter.sby"
  grep -q -- '-DFREE_CLOCKS' "$work/ring_miter.sby" || { echo "ring_mutant: define not set" >&2; exit 1; }
  echo "environment: free clocks, resets and inputs"
fi
if [ "${CSR_DONE:-0}" = 1 ]; then
  sed -i 's/^read_verilog -sv -formal /read_verilog -sv -formal -DCSR_DONE /' "$work/ring_miter.sby"
  grep -q -- '-DCSR_DONE' "$work/ring_miter.sby" || { echo "ring_mutant: define not set" >&2; exit 1; }
  echo "environment: access_done follows access_valid as the registers drive it"
fi
if [ "${CSR_DATA:-0}" = 1 ]; then
  sed -i 's/^read_verilog -sv -formal /read_verilog -sv -formal -DCSR_DATA /' "$work/ring_miter.sby"
  grep -q -- '-DCSR_DATA' "$work/ring_miter.sby" || { echo "ring_mutant: define not set" >&2; exit 1; }
  echo "environment: access_error and access_read_data change only after access_valid"
fi
cd "$work"
set +e
timeout 1800 sby -f ring_miter.sby > sby.out 2>&1
rc=$?
set -e
status=$(cat ring_miter/status 2>/dev/null || echo "NONE")
echo "sby exit $rc, status: $status"
tail -3 sby.out
case "$expect:$status" in
  equal:PASS*)  echo "ring_mutant: PASS (outputs equal in every state reachable from zero)";;
  differ:FAIL*) echo "ring_mutant: PASS (trace shows a difference, as expected)";;
  *) echo "ring_mutant: FAIL (expected $expect, got $status)"; exit 1;;
esac
