#!/bin/sh
# Known control outputs after reset
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${2:-build/known_outputs}
mkdir -p "$work"
work=$(realpath "$work")
: "${SIM:?SIM must name the simulator command, as the tools make include does}"

# List the sources
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$rtl"/*.sv
    echo "$root/scripts/known_outputs.sv"
} > "$work/known_outputs.f"

# Simulate from reset
echo "known outputs: RTL in $rtl"
simulator=0
$SIM -f "$work/known_outputs.f" > "$work/known_outputs.log" 2>&1 || simulator=$?
cat "$work/known_outputs.log"
status=$(grep -c "known outputs: PASS" "$work/known_outputs.log" || true)
if [ "$simulator" != 0 ] || [ "$status" != 1 ]; then
    echo "known outputs: failed, see $work/known_outputs.log" >&2
    exit 1
fi
