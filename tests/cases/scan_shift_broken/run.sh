#!/bin/sh
# Scan shift simulation on a broken chain
set -eu

netlist=${1:-build/final.v}
chains=${2:-build/flow/results/asap7/pfe/base/scan_chains.txt}
work=${WORK:-build/tests/scan_shift_broken}
mkdir -p "$work"

# Tie the scan input of the middle flop of chain 5 low
python3 - "$netlist" "$chains" "$work/broken.v" <<'PYTHON'
import re
import sys

netlist, chains, broken = sys.argv[1:]
members, current = [], None
for line in open(chains):
    words = line.split()
    if words and words[0] == "chain":
        current = int(words[1])
    elif words and current == 5:
        members.append(words[0].replace("\\", ""))
victim = members[len(members) // 2]
text = open(netlist).read()
start = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", text)
if not start:
    sys.exit(f"broken chain: {victim} is not in {netlist}")
pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end())
print(f"broken chain: {victim}, flop {len(members) // 2 + 1} of {len(members)} in chain 5, SI was {pin.group(1)}")
open(broken, "w").write(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])
PYTHON

# Expect chain 5 to fail and every other chain to pass
if scripts/scan_shift.sh "$work/broken.v" "$chains" "$work/sim" > "$work/run.log" 2>&1; then
    cat "$work/run.log"
    echo "broken chain: FAIL, the simulation passed a broken chain" >&2
    exit 1
fi
grep "scan shift: chain" "$work/run.log"
wrong=$(grep -E "scan shift: chain +[0-9]+ .* [1-9][0-9]* wrong" "$work/run.log" | awk '{print $4}' | tr -d '\n')
if [ "$wrong" != 5 ]; then
    echo "broken chain: FAIL, expected chain 5 alone to fail, got '$wrong'" >&2
    exit 1
fi
echo "broken chain: PASS, the simulation caught the break in chain 5"
