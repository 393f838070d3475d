#!/bin/sh
# Parity hazard check on an RTL copy that reads a pair twice
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${WORK:-build/tests/parity_read_hazard}
: "${SIM:?SIM must name the simulator command, as the tools make include does}"
mkdir -p "$work/rtl"
work=$(realpath "$work")

# Read pair 254 again for the trailer pair in a copy of the parity unit
# The trailer pair follows pair 254 at once, so its read lands on pair 254
# while that pair's write is still due.
cp "$rtl"/*.sv "$work/rtl/"
unit="$work/rtl/pfe_parity.sv"
sed -i 's/^\( *assign head_pair = trailer_next ? \)TRAILER_PAIR\( : \)/\1LAST_PAIR\2/' "$unit"
if ! grep -q "assign head_pair = trailer_next ? LAST_PAIR : " "$unit"; then
    echo "parity read hazard: no trailer pair address found in $rtl/pfe_parity.sv" >&2
    exit 1
fi
echo "parity read hazard: the trailer pair reads pair 254 in $unit"

# List the sources with the checker bound in
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$work"/rtl/*.sv
    echo "$root/tb/pfe_model.sv"
    echo "$root/tb/pfe_tb.sv"
    echo "$root/tb/pfe_parity_check.sv"
} > "$work/bench.f"

# Expect the checker to flag the reads
echo "parity read hazard: running the eos bench run"
simulator=0
$SIM -f "$work/bench.f" --top pfe_tb +test=eos > "$work/run.log" 2>&1 || simulator=$?
grep "parity-check: parity read of pair .* meets its open read-modify-write" "$work/run.log" | head -3 || true
if ! grep -q "^parity-check: FAIL" "$work/run.log" \
    || ! grep -q "parity-check: parity read of pair .* meets its open read-modify-write" "$work/run.log"; then
    tail -20 "$work/run.log"
    echo "parity read hazard: FAIL, the checker passed the second reads (simulator exit $simulator)" >&2
    exit 1
fi
grep "^parity-check: FAIL" "$work/run.log"
echo "parity read hazard: PASS, the checker caught the second reads (simulator exit $simulator)"
