#!/usr/bin/env bash
# Hand-off views of one revision: checks/views_check.sh DIR FILE...
# Every file must be there and hold something. A Liberty named fold_engine_CORNER.lib must name
# that library and carry the corner's temperature and voltage, which shows that the session read
# the corner's own cell library, and its clock-to-output delays must lie below those of every
# slower corner's view.

set -u
dir=$1
shift
failed=0

fail() {
  echo "views: $1"
  failed=$((failed + 1))
}

for name in "$@"; do
  file=$dir/$name
  if [ ! -s "$file" ]; then
    fail "$file is missing or empty"
    continue
  fi
  [[ $name =~ ^fold_engine_(([a-z]+)_(n?)([0-9]+)C_([0-9])v([0-9]+))\.lib$ ]] || continue
  corner=${BASH_REMATCH[1]}
  temperature=${BASH_REMATCH[4]}
  [ -n "${BASH_REMATCH[3]}" ] && temperature=-$temperature
  voltage=${BASH_REMATCH[5]}.${BASH_REMATCH[6]}
  if ! grep -Eq "^library *\(fold_engine_$corner\)" "$file"; then
    fail "$file does not name library fold_engine_$corner"
  fi
  if ! awk -v temperature="$temperature" -v voltage="$voltage" '
      /^ *nom_temperature *:/ { gsub(/[^-0-9.]/, "", $3); found_temperature = ($3 + 0 == temperature + 0) }
      /^ *nom_voltage *:/ { gsub(/[^-0-9.]/, "", $3); found_voltage = ($3 + 0 == voltage + 0) }
      END { exit !(found_temperature && found_voltage) }' "$file"; then
    fail "$file is not at $temperature C and $voltage V"
  fi
done

# Clock-to-output from the slow view to the fast one
slow=""; typical=""; fast=""
for name in "$@"; do
  case $name in
    fold_engine_ss_*.lib) slow=$dir/$name ;;
    fold_engine_tt_*.lib) typical=$dir/$name ;;
    fold_engine_ff_*.lib) fast=$dir/$name ;;
  esac
done
if [ -z "$slow" ] || [ -z "$typical" ] || [ -z "$fast" ]; then
  fail "no slow, typical and fast Liberty to compare"
elif [ -s "$slow" ] && [ -s "$typical" ] && [ -s "$fast" ]; then
  python3 "$(dirname "$0")/view_delays.py" "$slow" "$typical" "$fast" || fail "clock-to-output does not fall from slow to fast"
fi

if [ $failed -gt 0 ]; then
  echo "views: $dir failed, $failed faults"
  exit 1
fi
echo "views: $# files in $dir, each Liberty at its corner and faster than the slower corners"
