#!/usr/bin/env bash
# Writes a broken copy of one revision's views, which checks/views_check.sh must fail on five
# counts: no LEF, an empty SPEF, the fast model under the slow model's name, a typical model whose
# library has another name, and the clock-to-output delays, which that slow model then has below
# the typical ones.
#
#   tests/cases/bad_views.sh build/views/c0 build/views/bad

set -eu
good=$(realpath "$1")
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
for file in "$good"/*; do
  ln -s "$file" "$bad/$(basename "$file")"
done

rm "$bad/fold_engine.lef"

rm "$bad/fold_engine_rcnom.spef"
touch "$bad/fold_engine_rcnom.spef"

rm "$bad/fold_engine_ss_100C_1v60.lib"
sed 's/^library (fold_engine_ff_n40C_1v95)/library (fold_engine_ss_100C_1v60)/' \
  "$good/fold_engine_ff_n40C_1v95.lib" > "$bad/fold_engine_ss_100C_1v60.lib"

rm "$bad/fold_engine_tt_025C_1v80.lib"
sed 's/^library (fold_engine_tt_025C_1v80)/library (fold_engine_typical)/' \
  "$good/fold_engine_tt_025C_1v80.lib" > "$bad/fold_engine_tt_025C_1v80.lib"
