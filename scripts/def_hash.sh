#!/usr/bin/env bash
# ============================================================================
# def_hash.sh  MD5 of a stage database's DEF, added to its report
# ============================================================================
set -uo pipefail

fail() {
  echo "def_hash: FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: def_hash.sh STAGE.odb REPORT"
database=$1
report=$2
[ -f "$database" ] || fail "$database not found"
def=${database%.odb}.hash.def

# The DEF is written by a session of its own that reads only the database,
# so the hash does not follow what a stage still holds in memory.
HASH_DB=$database HASH_DEF=$def openroad -exit -no_init scripts/def_hash.tcl > "$def.log" 2>&1 \
  || { tail -5 "$def.log"; fail "write_def failed on $database"; }
[ -s "$def" ] || fail "no DEF from $database"
hash=$(md5sum < "$def" | cut -d ' ' -f 1)
rm -f "$def" "$def.log"
printf '%-40s %s\n' "DEF md5" "$hash" >> "$report"
echo "def_hash: $(basename "$database") $hash"
