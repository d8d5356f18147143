#!/bin/sh
# The DEF comparison must fail on a moved cell, on a changed net that the
# ECO does not list, and on a pin count that differs, and pass on the ECO.
# Usage: def_compare_test.sh START_DEF FINAL_DEF REROUTED PINS SCRATCH
set -e
start=$1
final=$2
rerouted=$3
pins=$4
scratch=$5
mkdir -p "$scratch"

expect() {
  wanted=$1
  shift
  if python3 status_fix/def_compare.py "$@" > "$scratch/out.txt"; then got=PASS; else got=FAIL; fi
  if [ "$got" != "$wanted" ]; then
    cat "$scratch/out.txt"
    echo "CHECK status_def_compare_test FAIL expected $wanted"
    exit 1
  fi
  echo "  $wanted: $(cat "$scratch/out.txt")"
}

# The ECO as built
expect PASS --start "$start" --final "$final" --rerouted "$rerouted" --pins "$pins"

# A cell moved by one site
awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( 54"); done = 1 } { print }' \
  "$final" > "$scratch/moved.def"
expect FAIL --start "$start" --final "$scratch/moved.def" --rerouted "$rerouted" --pins "$pins"

# A listed net left out of the list
tail -n +2 "$rerouted" > "$scratch/short.txt"
expect FAIL --start "$start" --final "$final" --rerouted "$scratch/short.txt" --pins "$pins"

# One pin fewer than the ECO moves
expect FAIL --start "$start" --final "$final" --rerouted "$rerouted" --pins $((pins - 1))

echo "CHECK status_def_compare_test PASS the comparison fails on a moved cell, an unlisted net and a wrong pin count"
