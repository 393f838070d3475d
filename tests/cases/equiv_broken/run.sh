#!/bin/bash
# Equivalence check on a netlist with one gate changed
set -uo pipefail

netlist=${1:-build/final.v}
work=${WORK:-build/tests/equiv_broken}
register=${REGISTER:-u_extent.write_data}
if [ -z "${EQUIV:-}" ]; then
    echo "broken gate: FAIL, EQUIV does not name the equivalence check" >&2
    exit 1
fi
mkdir -p "$work"

# Swap the AND gate that drives the first register of the word for an OR
python3 - "$netlist" "$register" "$work/broken.v" <<'PYTHON' || exit 1
import re
import sys

netlist, register, broken = sys.argv[1:]
text = open(netlist).read()
cells = list(re.finditer(r"^ (\w+) \\?(\S+)\s+\((.*?)\);", text, re.M | re.S))
drivers = {}
for cell in cells:
    if cell.group(1).startswith("AND2x2_"):
        output = re.search(r"\.Y\(([^()]*)\)", cell.group(3))
        drivers[output.group(1)] = cell
for cell in cells:
    if not cell.group(2).startswith(register + "["):
        continue
    data = re.search(r"\.D\(([^()]*)\)", cell.group(3))
    gate = drivers.get(data.group(1)) if data else None
    if gate:
        break
else:
    sys.exit(f"broken gate: no AND gate drives a register of {register} in {netlist}")
swapped = gate.group(1).replace("AND2", "OR2", 1)
print(f"broken gate: {gate.group(2)} before {cell.group(2)}, {gate.group(1)} swapped for {swapped}")
open(broken, "w").write(text[:gate.start(1)] + swapped + text[gate.end(1):])
PYTHON

# Expect the check to find the copy not equivalent
$EQUIV "$work/broken.v" "$work/check"
status=$?
if [ $status -ne 1 ]; then
    echo "broken gate: FAIL, the check ended with exit $status instead of 1 (not equivalent)" >&2
    exit 1
fi
echo "broken gate: PASS, the check rejected the changed gate"
