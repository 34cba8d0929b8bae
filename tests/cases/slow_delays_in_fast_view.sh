#!/usr/bin/env bash
# Writes a copy of one revision's views whose fast Liberty carries the slow corner's delays under the
# fast corner's library name, temperature and voltage, as a session with both corners loaded can write
# it. checks/views_check.sh must fail on its clock-to-output delays alone.
#
#   tests/cases/slow_delays_in_fast_view.sh build/views/c0 build/views/slow_in_fast

set -eu
good=$(realpath "$1")
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
for file in "$good"/*; do
  ln -s "$file" "$bad/$(basename "$file")"
done

rm "$bad/fold_engine_ff_n40C_1v95.lib"
sed -e 's/^library (fold_engine_ss_100C_1v60)/library (fold_engine_ff_n40C_1v95)/' \
  -e 's/^\( *nom_temperature *:\).*/\1 -40.0;/' -e 's/^\( *nom_voltage *:\).*/\1 1.95;/' \
  "$good/fold_engine_ss_100C_1v60.lib" > "$bad/fold_engine_ff_n40C_1v95.lib"
