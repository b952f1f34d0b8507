#!/usr/bin/env bash
# ============================================================================
# bank_gate.sh  Icarus run of the retry buffer clock gate check
# ============================================================================
set -uo pipefail

fail() {
  echo "bank_gate: FAIL $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: bank_gate.sh FOLDER"
folder=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$folder" || fail "cannot make $folder"

# Sources
rtl_root=${RTL_ROOT:-.}
sources="$rtl_root/rtl/txll_clock_gate.sv
$rtl_root/rtl/txll_sram.sv
$rtl_root/rtl/txll_rbuf.sv
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v"
for source in $sources; do
  [ -f "$source" ] || fail "$source not found"
done

# Build and run
# shellcheck disable=SC2086
iverilog -g2012 -o "$folder/bank_gate.vvp" -s bank_gate_tb scripts/bank_gate_tb.sv $sources \
  > "$folder/compile.log" 2>&1 || fail "iverilog failed, see $folder/compile.log"
timeout 600 vvp -n "$folder/bank_gate.vvp" > "$folder/bank_gate.log" 2>&1 || fail "vvp failed, see $folder/bank_gate.log"
grep -m 10 '^ERROR' "$folder/bank_gate.log"
grep '^BANK_GATE' "$folder/bank_gate.log"
grep -q '^BANK_GATE PASS$' "$folder/bank_gate.log" || fail "clock gates or data of the retry buffer wrong, see $folder/bank_gate.log"
echo "bank_gate: PASS"
