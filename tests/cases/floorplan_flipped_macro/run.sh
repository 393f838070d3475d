#!/bin/sh
# Floorplan check on a flipped macro
set -eu

floorplan=${1:-build/pfe/floorplan.def}
placed=${2:-build/pfe/place.def}
work=${WORK:-build/tests/floorplan_flipped_macro}
mkdir -p "$work"

# Turn the west macro of slot 3 from MY to R0
sed '/g_slot\\\[3\\\]\.u_slot\.u_ram_even\.u_macro /s/) FN ;/) N ;/' "$placed" > "$work/flipped.def"
if cmp -s "$placed" "$work/flipped.def"; then
    echo "flipped macro: the west macro of slot 3 is not MY in $placed" >&2
    exit 1
fi

# Check the design as placed and with the flipped macro
echo "flipped macro: checking $placed and $work/flipped.def"
python3 scripts/check_floorplan.py "$floorplan" "$placed" > "$work/placed.log" || true
if python3 scripts/check_floorplan.py "$floorplan" "$work/flipped.def" > "$work/flipped.log"; then
    cat "$work/flipped.log"
    echo "flipped macro: FAIL, the check passed a flipped macro" >&2
    exit 1
fi

# Expect the macro orientation to be the only new miss
grep '^FAIL ' "$work/flipped.log"
new=$(grep '^FAIL ' "$work/flipped.log" | cut -d: -f1 | sort > "$work/flipped.misses"
      grep '^FAIL ' "$work/placed.log" | cut -d: -f1 | sort > "$work/placed.misses"
      comm -13 "$work/placed.misses" "$work/flipped.misses")
if [ "$new" != "FAIL  macro orientation" ]; then
    echo "flipped macro: FAIL, expected only the macro orientation to miss anew, got: $new" >&2
    exit 1
fi
echo "flipped macro: PASS, the check caught the flipped macro"
