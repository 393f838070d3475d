#!/bin/sh
# Clock check on a register behind a delay chain
set -eu

database=${1:-build/final.odb}
work=${WORK:-build/tests/clock_delayed_register}
: "${PNR:?PNR must name the layout tool command, as the tools make include does}"
: "${SDC:?SDC must name the constraints of mode func}"
mkdir -p "$work"
export SDC SCHEDULE="${SCHEDULE:-}" CORNER=ss

# Measure the database and find its latest clk_core register
echo "delayed register: checking $database"
DATABASE="$database" $PNR scripts/check_clocks.tcl > "$work/database.log" 2>&1 || true
grep '^clocks: .*clk_core' "$work/database.log"
pin=$(sed -n 's/^clocks: clk_core latest \(.*\)$/\1/p' "$work/database.log")
if [ -z "$pin" ]; then
    echo "delayed register: FAIL, the check named no latest clk_core register" >&2
    exit 1
fi

# Delay that register's clock in a copy of the database
DATABASE="$database" BROKEN="$work/broken.odb" REGISTER="${pin%/CLK}" \
    $PNR tests/cases/clock_delayed_register/delay_clock.tcl > "$work/delay.log" 2>&1
grep '^delayed' "$work/delay.log"

# Expect the check to fail on the copy, with the skew grown by the chain
echo "delayed register: checking $work/broken.odb"
if DATABASE="$work/broken.odb" $PNR scripts/check_clocks.tcl > "$work/broken.log" 2>&1; then
    grep '^clocks:' "$work/broken.log"
    echo "delayed register: FAIL, the check passed the delayed register" >&2
    exit 1
fi
grep '^clocks: .*clk_core' "$work/broken.log"
skew() {
    sed -n 's/^clocks: [a-zA-Z]* *clk_core unscheduled skew \([0-9.]*\) ps.*/\1/p' "$1"
}
before=$(skew "$work/database.log")
after=$(skew "$work/broken.log")
if ! grep -q '^clocks: FAIL *clk_core unscheduled skew' "$work/broken.log" \
   || ! awk -v before="$before" -v after="$after" 'BEGIN { exit !(after - before >= 60) }'; then
    echo "delayed register: FAIL, expected clk_core skew to miss and grow by 60 ps or more, from '$before' to '$after'" >&2
    exit 1
fi
echo "delayed register: PASS, the check caught the delayed register (skew $before to $after ps)"
