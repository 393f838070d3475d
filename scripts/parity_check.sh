#!/bin/sh
# Parity read and write spacing in every bench run
# Usage: scripts/parity_check.sh [RTL_DIR] [WORK]
# The spacing checker of tb/pfe_parity_check.sv is bound into the parity unit,
# and each run of the bench named in design.json must end with its PASS line.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${2:-build/parity_check}
mkdir -p "$work"
work=$(realpath "$work")
: "${SIM:?SIM must name the simulator command, as the tools make include does}"

# List the sources with the checker bound in
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$rtl"/*.sv
    echo "$root/tb/pfe_model.sv"
    echo "$root/tb/pfe_tb.sv"
    echo "$root/tb/pfe_parity_check.sv"
} > "$work/bench.f"

# Run each bench test
tests=$(python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('$root/design.json'))['bench']['plusargs'] if a.startswith('+test=')))")
if [ -z "$tests" ]; then
    echo "parity check: no bench tests found in design.json" >&2
    exit 1
fi
failed=0
for test in $tests; do
    simulator=0
    $SIM -f "$work/bench.f" --top pfe_tb +test=$test > "$work/$test.log" 2>&1 || simulator=$?
    if [ "$simulator" = 0 ] && grep -q "parity-check: PASS" "$work/$test.log" && ! grep -q "parity-check: FAIL" "$work/$test.log"; then
        echo "parity check: $test PASS"
    else
        echo "parity check: $test FAIL (simulator exit $simulator, $work/$test.log)" >&2
        failed=1
    fi
done
grep -h "parity-check: write .* at least" "$work"/*.log | sort | uniq | head -20 || true
exit $failed
