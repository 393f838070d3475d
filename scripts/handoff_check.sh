#!/usr/bin/env bash
# Hand-off views read back
set -u

out=$1
netlist=$2
model_sdc=$3
corners=${CORNERS:-slow fast}
sta=${STA:-sta}
openroad=${OPENROAD:-openroad}
python=${PYTHON_EXE:-python3}
scripts=$(dirname "$0")
check=$out/check
mkdir -p "$check"
failed=0

# Run one step into its log, and fail it on an error or without its own report
run() {
    local name=$1
    shift
    echo "handoff: $name"
    "$@" > "$check/$name.log" 2>&1
    local status=$?
    grep '^handoff: ' "$check/$name.log"
    if [ $status -ne 0 ] || ! grep -q '^handoff: ' "$check/$name.log" \
        || grep -q '^handoff: FAIL\|^Error\|^\[ERROR' "$check/$name.log"; then
        echo "handoff: FAIL $name (exit $status, $check/$name.log)"
        failed=1
    fi
}

# Write the wrapper and port list from the netlist
run ports python3 "$scripts/handoff_ports.py" wrapper "$netlist" "$check/wrapper.v" "$check/ports.txt"

# Read the layout and the abstract
run gds "$python" "$scripts/handoff_gds.py" "$out/pfe.gds"
run lef env TECH_LEF="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" LEF="$out/pfe.lef" \
    PORTS="$check/ports.txt" "$openroad" -no_init -exit "$scripts/handoff_lef.tcl"

# Read each model and compare its ports with flat timing
# The model is timed once as written and once with the derates of the
# constraints, which a top applies to its instance as to its own cells.
for corner in $corners; do
    for variant in plain ocv; do
        options=
        [ $variant = ocv ] && options=--derates
        run budgets_${corner}_$variant python3 "$scripts/handoff_ports.py" budgets $options \
            "$check/flat_$corner.txt" "$model_sdc" "$check/budgets_${corner}_$variant.sdc"
        run model_${corner}_$variant env LIBERTY="$out/pfe_$corner.lib" WRAPPER="$check/wrapper.v" \
            PORTS="$check/ports.txt" BUDGETS="$check/budgets_${corner}_$variant.sdc" \
            TIMING="$check/model_${corner}_$variant.txt" "$sta" -no_init -exit "$scripts/handoff_model.tcl"
    done
    run compare_$corner python3 "$scripts/handoff_ports.py" compare "$check/flat_$corner.txt" \
        "$check/model_${corner}_plain.txt" "$check/ports.txt" "$check/compare_$corner.txt" \
        --corner "$corner" --ocv "$check/model_${corner}_ocv.txt"
done

if [ $failed -ne 0 ]; then
    echo "handoff: FAIL read back of $out"
    exit 1
fi
echo "handoff: PASS read back of $out"
