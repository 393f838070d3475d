#!/bin/bash
# Equivalence check of a netlist
set -uo pipefail

netlist=$1
work=$2
for name in EQUIV_EXE EQUIV_TOP EQUIV_REFERENCE EQUIV_STAGES EQUIV_LIBS EQUIV_CLOCKS EQUIV_RESETS EQUIV_RESET_CYCLES \
            EQUIV_THREADS EQUIV_WALL_S; do
    if [ -z "${!name:-}" ]; then
        echo "equiv: $name is not set" >&2
        exit 4
    fi
done
if [ ! -f "$netlist" ]; then
    echo "equiv: no netlist $netlist" >&2
    exit 5
fi
tools=$(dirname "$(realpath "$0")")

# Resolve the working folder to its real path
# The checker refuses a path through a symbolic link (build/ is one) and inputs
# in its working folder, so every input goes one folder below it.
rm -rf "$work"
mkdir -p "$work/reference" "$work/netlist" || exit 5
work=$(realpath "$work")
echo "equiv: $netlist in $work"

# Link the reference and the stages into the working folder
ln "$(realpath "$EQUIV_REFERENCE")" "$work/reference/$EQUIV_TOP.v" || exit 5
ln "$(realpath "$EQUIV_REFERENCE").boxes" "$work/reference/$EQUIV_TOP.v.boxes" || exit 5
cp -al "$(realpath "$EQUIV_STAGES")" "$work/stages" || exit 5

# Copy the netlist with the removed outputs as internal nets
python3 - "$netlist" "$work/netlist/$EQUIV_TOP.v" ${EQUIV_REMOVED_OUTPUTS:-} <<'PYTHON' || exit 5
import re
import sys

source, copy, *removed = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in removed]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for name in removed:
    if name not in ports:
        sys.exit(f"equiv: {name} is not a port of {source}")
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {name} in {source}")
    print(f"equiv: output {name} taken off the copy")
open(copy, "w").write(text)
PYTHON

# Write the job
EQUIV_LIBERTY=$(printf "'%s', " $EQUIV_LIBS)
EQUIV_LIBERTY=${EQUIV_LIBERTY%, }
EQUIV_CLOCK_LIST=$(printf "'%s', " $EQUIV_CLOCKS)
EQUIV_CLOCK_LIST=${EQUIV_CLOCK_LIST%, }
EQUIV_CONSTANT_MAP=$(printf '%s, ' ${EQUIV_CONSTANTS:-} | sed 's/=/: /g')
EQUIV_CONSTANT_MAP=${EQUIV_CONSTANT_MAP%, }
EQUIV_RESET_MAP=$(printf '%s, ' $EQUIV_RESETS | sed 's/=/: /g')
EQUIV_RESET_MAP=${EQUIV_RESET_MAP%, }
export EQUIV_TOP EQUIV_LIBERTY EQUIV_CLOCK_LIST EQUIV_CONSTANT_MAP EQUIV_RESET_MAP EQUIV_RESET_CYCLES EQUIV_THREADS EQUIV_WALL_S
envsubst < "$tools/equiv.yaml" > "$work/job.yaml" || exit 5

# Run the checker
# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
echo "equiv: clocks $EQUIV_CLOCKS, held ${EQUIV_CONSTANTS:-none}, reset $EQUIV_RESETS for $EQUIV_RESET_CYCLES ticks"
echo "equiv: $EQUIV_THREADS threads, at most $EQUIV_WALL_S s"
start=$SECONDS
cd "$work" || exit 5
"$EQUIV_EXE" --config job.yaml 2>&1 | tee run.log | grep --line-buffered -E "search is at work|Found difference|Verdict"
status=${PIPESTATUS[0]}
case $status in
    0) verdict="equivalent" ;;
    1) verdict="not equivalent" ;;
    2) verdict="no answer" ;;
    3) verdict="netlist refused" ;;
    4) verdict="job, library or reference refused" ;;
    *) verdict="checker could not run" ;;
esac
echo "equiv: $verdict (exit $status) after $((SECONDS - start)) s, log in $work/run.log"
exit $status
