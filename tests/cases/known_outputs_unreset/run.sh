#!/bin/sh
# Four-state simulation of an RTL copy with an unreset output
set -eu

rtl=${1:-rtl}
work=${WORK:-build/tests/known_outputs_unreset}
: "${SIM:?SIM must name the simulator command, as the tools make include does}"
mkdir -p "$work/rtl"

# Drop the reset of the write response code in a copy of the RTL
cp "$rtl"/*.sv "$work/rtl/"
sed -i '/^ *csr_bresp <= RESP_OKAY;$/d' "$work/rtl/pfe_csr.sv"
if cmp -s "$rtl/pfe_csr.sv" "$work/rtl/pfe_csr.sv"; then
    echo "unreset output: no reset of csr_bresp found in $rtl/pfe_csr.sv" >&2
    exit 1
fi
echo "unreset output: csr_bresp keeps no reset value in $work/rtl/pfe_csr.sv"

# Expect the simulation to fail on csr_bresp alone
if scripts/known_outputs.sh "$work/rtl" "$work/sim" > "$work/run.log" 2>&1; then
    cat "$work/run.log"
    echo "unreset output: FAIL, the simulation passed an unknown csr_bresp" >&2
    exit 1
fi
grep "known outputs: .* unknown in" "$work/run.log" || true
unknown=$(grep "known outputs: .* unknown in" "$work/run.log" | awk '{print $3}' | tr '\n' ' ')
if [ "$unknown" != "csr_bresp " ]; then
    echo "unreset output: FAIL, expected csr_bresp alone to be unknown, got '$unknown'" >&2
    exit 1
fi
echo "unreset output: PASS, the simulation caught the unknown csr_bresp"
