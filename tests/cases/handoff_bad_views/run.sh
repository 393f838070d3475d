#!/bin/sh
# Hand-off read back on a cut abstract and a model without a port
set -eu

views=${1:-build/handoff}
netlist=${2:-build/final.v}
work=${WORK:-build/tests/handoff_bad_views}
rm -rf "$work"
mkdir -p "$work/views/check"

# Cut the abstract after its first 2000 lines
head -n 2000 "$views/pfe.lef" > "$work/views/pfe.lef"
echo "bad views: abstract cut to 2000 of $(wc -l < "$views/pfe.lef") lines"

# Remove the pin in_valid from the slow model
python3 - "$views/pfe_slow.lib" "$work/views/pfe_slow.lib" <<'PYTHON'
import sys

source, bad = sys.argv[1:]
text = open(source).read()
start = text.index('pin("in_valid")')
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(bad, "w").write(text[:start] + text[end + 1:])
print(f"bad views: pin in_valid removed from the slow model ({end + 1 - start} characters)")
PYTHON

# Take the other views and the flat timing as they are
for name in pfe.gds pfe_fast.lib; do
    ln -sf "$(realpath "$views/$name")" "$work/views/$name"
done
cp "$views/check/flat_slow.txt" "$views/check/flat_fast.txt" "$views/check/model_func.sdc" "$work/views/check/"

# Expect the abstract and both readings of the slow model to fail, and nothing else
echo "bad views: reading back $work/views"
if scripts/handoff_check.sh "$work/views" "$netlist" "$work/views/check/model_func.sdc" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "bad views: FAIL, the read back passed a cut abstract and a model without a port" >&2
    exit 1
fi
grep '^handoff: FAIL' "$work/check.log"
failed=$(sed -n 's/^handoff: FAIL \([a-z_]*\) (exit.*/\1/p' "$work/check.log" | sort | tr '\n' ' ')
if [ "$failed" != "compare_slow lef model_slow_ocv model_slow_plain " ]; then
    echo "bad views: FAIL, expected lef, model_slow_plain, model_slow_ocv and compare_slow to fail, got: $failed" >&2
    exit 1
fi
echo "bad views: PASS, the read back caught the cut abstract and the missing port"
