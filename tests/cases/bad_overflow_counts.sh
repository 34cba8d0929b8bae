#!/usr/bin/env bash
# Writes three bad overflow counts beside one good one, and runs checks/congestion_check.tcl on each.
# It prints one line a file, and exits 1 unless the check passes the good count and fails the three bad
# ones: a count of 3 edges, a line that does not parse, and a missing file.
#
#   tests/cases/bad_overflow_counts.sh /tmp/overflow_cases

set -u
dir=$1
rm -rf "$dir"
mkdir -p "$dir"
echo "overflow_edges 0" > "$dir/good.txt"
echo "overflow_edges 3" > "$dir/three_edges.txt"
echo "overflow edges: none" > "$dir/garbled.txt"
status=0
for case in good three_edges garbled missing; do
  if tclsh checks/congestion_check.tcl "$dir/$case.txt" > "$dir/$case.log" 2>&1; then verdict=pass; else verdict=fail; fi
  echo "$case: $verdict ($(tail -1 "$dir/$case.log"))"
  if [ "$case" = good ] && [ $verdict != pass ]; then status=1; fi
  if [ "$case" != good ] && [ $verdict != fail ]; then status=1; fi
done
exit $status
