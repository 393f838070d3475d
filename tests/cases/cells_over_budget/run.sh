#!/bin/sh
# Cell check on a database with too many hold buffers and SLVT cells
set -eu

database=${1:-build/final.odb}
work=${WORK:-build/tests/cells_over_budget}
: "${PNR:?PNR must name the layout tool command, as the tools make include does}"
mkdir -p "$work"

# Add hold buffers and swap cells to SLVT in a copy of the database
DATABASE="$database" BROKEN="$work/broken.odb" $PNR tests/cases/cells_over_budget/add_cells.tcl > "$work/add.log" 2>&1
grep -E '^(added|swapped)' "$work/add.log"

# Expect the check to fail on both figures of the copy
echo "cells over budget: checking $database and $work/broken.odb"
DATABASE="$database" $PNR scripts/check_cells.tcl > "$work/database.log" 2>&1 || true
grep '^cells: ' "$work/database.log"
if DATABASE="$work/broken.odb" $PNR scripts/check_cells.tcl > "$work/broken.log" 2>&1; then
    grep '^cells:' "$work/broken.log"
    echo "cells over budget: FAIL, the check passed the copy" >&2
    exit 1
fi
grep '^cells: ' "$work/broken.log"
misses=$(grep -c -E '^cells: FAIL (hold-buffer area|SLVT share)' "$work/broken.log" || true)
if [ "$misses" != 2 ]; then
    echo "cells over budget: FAIL, expected the hold-buffer area and the SLVT share to miss" >&2
    exit 1
fi
echo "cells over budget: PASS, the check caught both"
