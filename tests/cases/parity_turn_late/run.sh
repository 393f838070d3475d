#!/bin/sh
# Parity turn check on an RTL copy whose writes leave two cycles late
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${WORK:-build/tests/parity_turn_late}
: "${SIM:?SIM must name the simulator command, as the tools make include does}"
mkdir -p "$work/rtl"
work=$(realpath "$work")

# Delay the write register by two stages in a copy of the parity unit
# One stage would give a turn of 4, still inside the limit, so the copy adds
# two and every write reaches the macro pins 5 cycles after its read.
cp "$rtl"/*.sv "$work/rtl/"
unit="$work/rtl/pfe_parity.sv"
sed -i -e 's/^\( *\)wr_valid\( *\)<=/\1formed_valid\2<=/' \
       -e 's/^\( *\)wr_addr\( *\)<=/\1formed_addr\2<=/' \
       -e 's/^\( *\)wr_data\( *\)<=/\1formed_data\2<=/' "$unit"
for name in formed_valid formed_addr formed_data; do
    if ! grep -q "^ *$name *<=" "$unit"; then
        echo "parity turn late: no register assignment of the write ($name) found in $rtl/pfe_parity.sv" >&2
        exit 1
    fi
done
python3 - "$unit" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
ports_end = text.index("\n);\n", text.index("module pfe_parity")) + 4
declarations = """
  // Two more stages on the write
  logic         formed_valid;
  logic [7:0]   formed_addr;
  logic [511:0] formed_data;
  logic         late_valid;
  logic [7:0]   late_addr;
  logic [511:0] late_data;
"""
delay = """  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      late_valid <= formed_valid;
      wr_valid <= late_valid;
    end
    late_addr <= formed_addr;
    late_data <= formed_data;
    wr_addr <= late_addr;
    wr_data <= late_data;
  end

endmodule
"""
end = text.rstrip().rfind("endmodule")
open(path, "w").write(text[:ports_end] + declarations + text[ports_end:end] + delay)
PYTHON
echo "parity turn late: write register delayed by two cycles in $unit"

# List the sources with the checker bound in
{
    for model in "$root"/models/*.sv; do
        echo "-v $model"
    done
    ls "$work"/rtl/*.sv
    echo "$root/tb/pfe_parity_tb.sv"
    echo "$root/tb/pfe_parity_check.sv"
} > "$work/unit.f"

# Expect the checker to flag the late writes
echo "parity turn late: running the full_rate case of the parity unit testbench"
simulator=0
$SIM -f "$work/unit.f" --top pfe_parity_tb +test=full_rate > "$work/run.log" 2>&1 || simulator=$?
grep "parity-check: write of pair .* cycles after its read" "$work/run.log" | head -3 || true
grep "parity-check: largest turn" "$work/run.log" || true
if ! grep -q "^parity-check: FAIL" "$work/run.log" \
    || ! grep -q "parity-check: write of pair .* cycles after its read at cycle .*, limit 4" "$work/run.log"; then
    tail -20 "$work/run.log"
    echo "parity turn late: FAIL, the checker passed the late writes (simulator exit $simulator)" >&2
    exit 1
fi
grep "^parity-check: FAIL" "$work/run.log"
echo "parity turn late: PASS, the checker caught the late writes (simulator exit $simulator)"
