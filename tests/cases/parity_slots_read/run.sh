#!/bin/sh
# Slot read-back check on an RTL copy whose pass never raises slots_read
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${WORK:-build/tests/parity_slots_read}
: "${SIM:?SIM must name the simulator command, as the tools make include does}"
mkdir -p "$work/rtl"
work=$(realpath "$work")

# Drop the pass from the slots_read term in a copy of the parity unit
# Only page 2's trailer pair then raises the pulse, so a stripe of one or two
# pages ends without it.
cp "$rtl"/*.sv "$work/rtl/"
unit="$work/rtl/pfe_parity.sv"
sed -i "s/^\( *slots_read <= .*slot_kind == KIND_TRAILER || \)slot_kind == KIND_PASS)/\11'b0)/" "$unit"
if ! grep -q "^ *slots_read <= .*(slot_kind == KIND_TRAILER || 1'b0);$" "$unit"; then
    echo "parity slots read: no slots_read term with KIND_PASS found in $rtl/pfe_parity.sv" >&2
    exit 1
fi
echo "parity slots read: slots_read without the pass term in $unit"

# List the sources with the checker bound in
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$work"/rtl/*.sv
    echo "$root/tb/pfe_parity_tb.sv"
    echo "$root/tb/pfe_parity_check.sv"
} > "$work/unit.f"

# Expect the testbench to flag the missing pulses
echo "parity slots read: running the short_stripes case of the parity unit testbench"
simulator=0
$SIM -f "$work/unit.f" --top pfe_parity_tb +test=short_stripes > "$work/run.log" 2>&1 || simulator=$?
grep "parity-tb: no slots_read at cycle" "$work/run.log" | head -3 || true
grep "^parity-tb: slots_read pulsed" "$work/run.log" || true
if ! grep -q "parity-tb: short_stripes FAIL" "$work/run.log" \
    || ! grep -q "parity-tb: no slots_read at cycle .* after the last slot read of stripe .* (address 255)" "$work/run.log"; then
    tail -20 "$work/run.log"
    echo "parity slots read: FAIL, the testbench passed the missing pulses (simulator exit $simulator)" >&2
    exit 1
fi
grep "parity-tb: short_stripes FAIL" "$work/run.log"
echo "parity slots read: PASS, the testbench caught the missing pulses (simulator exit $simulator)"
