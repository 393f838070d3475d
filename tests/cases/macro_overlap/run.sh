#!/bin/sh
# Placement check on overlapping macros
set -eu

database=${1:-build/place.odb}
work=${WORK:-build/tests/macro_overlap}
: "${PNR:?PNR must name the layout tool command, as the tools make include does}"
mkdir -p "$work"

# Move a macro onto another in a copy of the database
DATABASE="$database" BROKEN="$work/broken.odb" $PNR tests/cases/macro_overlap/move_macro.tcl > "$work/move.log" 2>&1
grep '^moved' "$work/move.log"

# Expect the check to pass on the database and fail on the copy
echo "macro overlap: checking $database and $work/broken.odb"
DATABASE="$database" $PNR flow/check_place.tcl > "$work/placed.log" 2>&1
if DATABASE="$work/broken.odb" $PNR flow/check_place.tcl > "$work/broken.log" 2>&1; then
    grep '^check:' "$work/broken.log"
    echo "macro overlap: FAIL, the check passed overlapping macros" >&2
    exit 1
fi
grep '^check: FAIL' "$work/broken.log"
echo "macro overlap: PASS, the check caught the overlap"
