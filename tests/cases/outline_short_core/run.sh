#!/bin/sh
# Outline check on a floorplan with its upper rows cut
set -eu

floorplan=${1:-build/floorplan.def}
work=${WORK:-build/tests/outline_short_core}
mkdir -p "$work"

# Remove the rows above 180 um, which shortens the core to about 178 um
python3 - "$floorplan" "$work/short.def" <<'PYTHON'
import re
import sys

source, short = sys.argv[1:]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$\n", text, re.M)
kept = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$\n",
              lambda row: row.group(0) if int(row.group(1)) < 180 * units else "", text, flags=re.M)
print(f"short core: {len(rows)} rows, {len(re.findall(r'^ROW ', kept, re.M))} kept below 180 um")
open(short, "w").write(kept)
PYTHON

# Check the floorplan and the short copy
echo "short core: checking $floorplan and $work/short.def"
python3 scripts/check_outline.py "$floorplan" > "$work/floorplan.log" || true
if python3 scripts/check_outline.py "$work/short.def" > "$work/short.log"; then
    cat "$work/short.log"
    echo "short core: FAIL, the check passed a core of the wrong size and shape" >&2
    exit 1
fi

# Expect utilization and aspect ratio to miss anew
grep '^FAIL ' "$work/short.log"
new=$(grep '^FAIL ' "$work/short.log" | cut -d: -f1 | sort > "$work/short.misses"
      grep '^FAIL ' "$work/floorplan.log" | cut -d: -f1 | sort > "$work/floorplan.misses"
      comm -13 "$work/floorplan.misses" "$work/short.misses" | grep -v 'core matches the settings' | tr '\n' ',')
if [ "$new" != "FAIL  core aspect ratio,FAIL  starting utilization," ]; then
    echo "short core: FAIL, expected utilization and aspect ratio to miss anew, got: $new" >&2
    exit 1
fi
echo "short core: PASS, the check caught the core's size and shape"
