#!/usr/bin/env bash
# ============================================================================
# host.sh  CPU and tools of the machine that runs the flow
# ============================================================================
set -uo pipefail

field() {
  grep -m 1 "^$1[[:space:]]*:" /proc/cpuinfo | cut -d ':' -f 2- | sed 's/^ *//'
}

printf '%-12s %s\n' host "$(hostname)"
printf '%-12s %s\n' cpu "$(field 'model name')"
printf '%-12s family %s, model %s, stepping %s, microcode %s\n' id "$(field 'cpu family')" "$(field model)" "$(field stepping)" "$(field microcode)"
printf '%-12s %s\n' cores "$(nproc --all)"
printf '%-12s %s\n' memory "$(awk '/^MemTotal/ {printf "%.0f GB", $2 / 1048576}' /proc/meminfo)"
printf '%-12s %s\n' kernel "$(uname -r)"
printf '%-12s %s\n' openroad "$(openroad -version 2>/dev/null | head -1)"
printf '%-12s %s\n' yosys "$(yosys -V 2>/dev/null | head -1)"
printf '%-12s %s\n' flags "$(field flags)"
