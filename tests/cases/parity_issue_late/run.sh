#!/bin/sh
# Parity issue check on an RTL copy that reads a completed pair a cycle late
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${WORK:-build/tests/parity_issue_late}
: "${SIM:?SIM must name the simulator command, as the tools make include does}"
mkdir -p "$work/rtl"
work=$(realpath "$work")

# Drop the completing pair from the head of the read order in a copy of the parity unit
# The pair is then read only from its entry, in the cycle after it completes.
cp "$rtl"/*.sv "$work/rtl/"
unit="$work/rtl/pfe_parity.sv"
sed -i 's/^\( *assign head_valid = trailer_next | head_waiting\) | q_push;$/\1;/' "$unit"
if ! grep -q "^ *assign head_valid = trailer_next | head_waiting;$" "$unit"; then
    echo "parity issue late: no head_valid with the q_push term found in $rtl/pfe_parity.sv" >&2
    exit 1
fi
echo "parity issue late: head_valid without q_push in $unit"

# List the sources with the checker bound in
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$work"/rtl/*.sv
    echo "$root/tb/pfe_parity_tb.sv"
    echo "$root/tb/pfe_parity_check.sv"
} > "$work/unit.f"

# Expect the checker to flag the late reads
echo "parity issue late: running the full_rate case of the parity unit testbench"
simulator=0
$SIM -f "$work/unit.f" --top pfe_parity_tb +test=full_rate > "$work/run.log" 2>&1 || simulator=$?
grep "parity-check: pair .* completes at cycle .* read_pins is low" "$work/run.log" | head -2 || true
grep "parity-check: page 2 pair .* completes at cycle .* slot_req is low" "$work/run.log" | head -2 || true
grep "parity-check: .* reads issued on completion checked" "$work/run.log" || true
if ! grep -q "^parity-check: FAIL" "$work/run.log" \
    || ! grep -q "parity-check: pair .* completes at cycle .*, but read_pins is low at cycle" "$work/run.log"; then
    tail -20 "$work/run.log"
    echo "parity issue late: FAIL, the checker passed the late reads (simulator exit $simulator)" >&2
    exit 1
fi
grep "^parity-check: FAIL" "$work/run.log"
echo "parity issue late: PASS, the checker caught the late reads (simulator exit $simulator)"
