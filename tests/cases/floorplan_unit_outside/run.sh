#!/bin/sh
# Floorplan check on a parity register moved out of channel A
set -eu

floorplan=${1:-build/floorplan.def}
placed=${2:-build/place.def}
work=${WORK:-build/tests/floorplan_unit_outside}
mkdir -p "$work"

# Move the first parity register to x 170 um, in the channel of column pair B
awk '!moved && /^ *- u_parity\..* SDFH.* PLACED \( [0-9]+ [0-9]+ \)/ {
         sub(/PLACED \( [0-9]+ /, "PLACED ( 170000 "); moved = 1
     }
     { print }' "$placed" > "$work/outside.def"
if cmp -s "$placed" "$work/outside.def"; then
    echo "unit outside: no placed parity register found in $placed" >&2
    exit 1
fi

# Check the design as placed and with the moved register
echo "unit outside: checking $placed and $work/outside.def"
python3 scripts/check_floorplan.py "$floorplan" "$placed" > "$work/placed.log" || true
if python3 scripts/check_floorplan.py "$floorplan" "$work/outside.def" > "$work/outside.log"; then
    cat "$work/outside.log"
    echo "unit outside: FAIL, the check passed a parity register in channel B" >&2
    exit 1
fi

# Expect the channel A units to be the only new miss
grep '^FAIL ' "$work/outside.log"
new=$(grep '^FAIL ' "$work/outside.log" | cut -d: -f1 | sort > "$work/outside.misses"
      grep '^FAIL ' "$work/placed.log" | cut -d: -f1 | sort > "$work/placed.misses"
      comm -13 "$work/placed.misses" "$work/outside.misses")
if [ "$new" != "FAIL  channel A units" ]; then
    echo "unit outside: FAIL, expected only the channel A units to miss anew, got: $new" >&2
    exit 1
fi
echo "unit outside: PASS, the check caught the parity register outside channel A"
