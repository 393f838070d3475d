#!/bin/sh
# Parity spacing check on an RTL copy that reads the pair before its own
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${WORK:-build/tests/parity_read_hazard}
: "${SIM:?SIM must name the simulator command, as the tools make include does}"
mkdir -p "$work/rtl"
work=$(realpath "$work")

# Read the previous pair in a copy of the parity unit
# Each read then lands on a pair whose read-modify-write has just begun.
cp "$rtl"/*.sv "$work/rtl/"
sed -i 's/^\( *read_addr <= \)read_pair;$/\1read_pair - 8'"'"'d1;/' "$work/rtl/pfe_parity.sv"
if cmp -s "$rtl/pfe_parity.sv" "$work/rtl/pfe_parity.sv"; then
    echo "parity read hazard: no read address register found in $rtl/pfe_parity.sv" >&2
    exit 1
fi
echo "parity read hazard: reads of pair - 1 in $work/rtl/pfe_parity.sv"

# List the sources with the spacing check bound in
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$work"/rtl/*.sv
    echo "$root/tb/pfe_model.sv"
    echo "$root/tb/pfe_tb.sv"
    echo "$root/tb/pfe_parity_check.sv"
} > "$work/bench.f"

# Expect the spacing check to flag the reads
echo "parity read hazard: running the eos bench run"
simulator=0
$SIM -f "$work/bench.f" --top pfe_tb +test=eos > "$work/run.log" 2>&1 || simulator=$?
grep "parity-check: read of pair" "$work/run.log" | head -3 || true
if ! grep -q "parity-check: FAIL" "$work/run.log" || ! grep -q "parity-check: read of pair" "$work/run.log"; then
    tail -20 "$work/run.log"
    echo "parity read hazard: FAIL, the spacing check passed the early reads (simulator exit $simulator)" >&2
    exit 1
fi
grep "parity-check: FAIL" "$work/run.log"
echo "parity read hazard: PASS, the spacing check caught the early reads (simulator exit $simulator)"
