#!/bin/sh
# Scan shift simulation
set -eu

if [ $# -lt 2 ]; then
    echo "usage: scripts/scan_shift.sh NETLIST CHAIN_FILE [WORK_DIR]" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=${3:-build/scan_shift}
mkdir -p "$work"
work=$(realpath "$work")
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
: "${SIM:?SIM must name the simulator command, as the tools make include does}"

# Copy the kit's cell models once for each threshold voltage
# The kit ships models of the RVT cells only; the other flavours are the same
# logic under another suffix, and the primitives are kept in the RVT copy alone.
for flavour in R L SL; do
    for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
        if [ "$flavour" = R ]; then
            cat "$file"
        else
            sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
        fi
    done > "$work/cells_$flavour.v"
done

# List the sources
cat > "$work/scan_shift.f" <<LIST
-v $work/cells_R.v
-v $work/cells_L.v
-v $work/cells_SL.v
$root/models/fakeram7_256x256.sv
$root/models/fakeram_256x128.sv
$netlist
$root/scripts/scan_shift.sv
LIST

# Shift through every chain
echo "scan shift: $netlist with $chains"
$SIM -f "$work/scan_shift.f" +chains="$chains" 2>&1 | tee "$work/scan_shift.log"
status=$(grep -c "scan shift: PASS" "$work/scan_shift.log" || true)
if [ "$status" != 1 ]; then
    echo "scan shift: failed, see $work/scan_shift.log" >&2
    exit 1
fi
