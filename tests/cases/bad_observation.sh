#!/usr/bin/env bash
# Runs checks/observation_check.py on a stitched netlist and on three broken copies of it, and exits 1
# unless the netlist passes and every copy fails: the heap bank 0 observation register fed from its
# trailing register, the group map's observation register left out of the chain list, and the staging
# bank 3 port-1 observation register deleted.
#
#   tests/cases/bad_observation.sh NETLIST CHAINS FOLDER

set -u
netlist=$1
chains=$2
dir=$3
check="python3 $(dirname "$0")/../../checks/observation_check.py"
rm -rf "$dir"
mkdir -p "$dir"
status=0

# Heap bank 0: D taken from the trailing register's output
trailing=$(awk '/u_heap_bank0\.port0_selected\$/ { found = 1 } found && /\.Q\(/ { sub(/.*\.Q\(/, ""); sub(/\).*/, ""); print; exit }' "$netlist")
awk -v net="$trailing" '/u_heap_bank0\.port0_gate_observed\$/ { sub(/\.D\([^)]*\)/, ".D(" net ")") } { print }' \
  "$netlist" > "$dir/rewired.v"
cp "$chains" "$dir/rewired.chains"

# Group map: register missing from the chain list
cp "$netlist" "$dir/unchained.v"
grep -v 'u_group_map\.port0_gate_observed' "$chains" > "$dir/unchained.chains"

# Staging bank 3 port 1: register deleted, statement and all
awk '/u_stage_bank3\.g_port1\.port1_gate_observed\$/ { skip = 1 } !skip { print } skip && /;/ { skip = 0 }' \
  "$netlist" > "$dir/deleted.v"
cp "$chains" "$dir/deleted.chains"

if $check "$netlist" "$chains" > "$dir/good.log" 2>&1; then
  echo "good: passes"
else
  echo "good: FAILED, see $dir/good.log"; status=1
fi
for case in rewired unchained deleted; do
  if cmp -s "$dir/$case.v" "$netlist" && cmp -s "$dir/$case.chains" "$chains"; then
    echo "$case: the edit changed nothing"; status=1
  elif $check "$dir/$case.v" "$dir/$case.chains" > "$dir/$case.log" 2>&1; then
    echo "$case: PASSED, the check missed it"; status=1
  else
    echo "$case: fails ($(grep -m1 'FAIL' "$dir/$case.log" | sed 's/^observation: FAIL //'))"
  fi
done
exit $status
