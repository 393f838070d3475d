#!/bin/sh
# Parity turn, port and spacing checks
# Usage: scripts/parity_check.sh [RTL_DIR] [WORK]
# The checker of tb/pfe_parity_check.sv is bound into the parity unit in each
# run of the bench named in design.json and in each case of the parity unit
# testbench, and every run must end with its PASS line.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${2:-build/parity_check}
mkdir -p "$work"
work=$(realpath "$work")
: "${SIM:?SIM must name the simulator command, as the tools make include does}"
# Unit cases, each with its burst length after a colon where it takes one
unit_tests="full_rate idle_pairs queue_full first_burst first_burst:5 first_burst:23 first_burst:41 first_burst:60 side_entry short_stripes"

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
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$rtl"/*.sv
    echo "$root/tb/pfe_parity_tb.sv"
    echo "$root/tb/pfe_parity_check.sv"
} > "$work/unit.f"

# Judge one run by the simulator exit and the checker's lines, and by the
# testbench's own PASS line where one is named
failed=0
judge() {
    name=$1
    log=$2
    simulator=$3
    own=${4:-}
    turn=$(sed -n 's/^parity-check: largest turn //p' "$log")
    queue=$(sed -n 's/^parity-check: queue held at most //p' "$log")
    issued=$(sed -n 's/^parity-check: \([0-9]*\) reads issued on completion checked$/\1/p' "$log")
    if [ "$simulator" = 0 ] && grep -q "^parity-check: PASS, 0 faults" "$log" && ! grep -q "parity-check: FAIL" "$log" \
        && [ -n "$turn" ] && [ -n "$queue" ] && [ -n "$issued" ] && { [ -z "$own" ] || grep -q "^$own" "$log"; }; then
        echo "parity check: $name PASS, largest turn $turn, queue held at most $queue, $issued reads issued on completion checked"
    else
        grep -h "ERROR\|FAIL" "$log" | head -5 >&2 || true
        echo "parity check: $name FAIL (simulator exit $simulator, largest turn ${turn:-unknown}, $log)" >&2
        failed=1
    fi
}

# Run each bench test
tests=$(python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('$root/design.json'))['bench']['plusargs'] if a.startswith('+test=')))")
if [ -z "$tests" ]; then
    echo "parity check: no bench tests found in design.json" >&2
    exit 1
fi
for test in $tests; do
    simulator=0
    $SIM -f "$work/bench.f" --top pfe_tb +test=$test > "$work/$test.log" 2>&1 || simulator=$?
    judge "$test" "$work/$test.log" $simulator
done

# Run each case of the unit testbench
for run in $unit_tests; do
    test=${run%%:*}
    name=$test
    plusargs=
    if [ "$run" != "$test" ]; then
        name="${test}_${run#*:}"
        plusargs="+burst=${run#*:}"
    fi
    log="$work/unit_$name.log"
    simulator=0
    $SIM -f "$work/unit.f" --top pfe_parity_tb +test=$test $plusargs > "$log" 2>&1 || simulator=$?
    grep -h "^parity-tb: hold\|^parity-tb: slots_read pulsed\|^parity-tb: .*refused\|^parity-tb: .*in the side registers while\|^parity-tb: .*stripes of one page\|^parity-tb: .*PASS\|^parity-tb: .*FAIL" "$log" || true
    judge "unit $name" "$log" $simulator "parity-tb: $test PASS"
done

# Show the closest spacing over all runs
grep -h "parity-check: write .* at least" "$work"/*.log | sort | uniq | head -20 || true
exit $failed
