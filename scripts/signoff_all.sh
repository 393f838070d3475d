#!/bin/bash
# Whole sign-off and the own checks
# Usage: scripts/signoff_all.sh
# Every part runs, whatever the parts before it gave. The sign-off part passes
# only on the verdict SIGNOFF PASS, each other part on its exit status. One
# line is printed for each part, and the exit status is 1 if any part failed.
# SIGNOFF_COMMAND replaces the sign-off run, MAKE_COMMAND the make call of the
# other parts, and LOGS the folder of the parts' logs.
set -u

signoff_command=${SIGNOFF_COMMAND:-signoff run signoff/pfe.toml -j 4 --record}
make_command=${MAKE_COMMAND:-make --no-print-directory}
logs=${LOGS:-build/signoff-all}
mkdir -p "$logs"
results=()
failed=0

# Run the whole sign-off and read its verdict
echo "signoff-all: sign-off: $signoff_command"
$signoff_command > "$logs/signoff.log" 2>&1
status=$?
verdict=$(grep -E '^SIGNOFF [A-Z]+' "$logs/signoff.log" | tail -n 1)
case "$verdict" in
    "SIGNOFF PASS"*) pass=$((status == 0)) ;;
    *) pass=0 ;;
esac
if [ $pass -eq 1 ]; then
    results+=("sign-off      PASS  $verdict (exit $status, $logs/signoff.log)")
else
    results+=("sign-off      FAIL  ${verdict:-no verdict line} (exit $status, $logs/signoff.log)")
    failed=1
fi

# Run each own part by its make target
for part in measure scan-shift equiv handoff; do
    echo "signoff-all: $part: $make_command $part"
    if $make_command "$part" > "$logs/$part.log" 2>&1; then
        results+=("$(printf '%-13s PASS  %s' "$part" "$logs/$part.log")")
    else
        results+=("$(printf '%-13s FAIL  exit %s, %s' "$part" "$?" "$logs/$part.log")")
        failed=1
    fi
done

# Print one line for each part
echo "signoff-all: results"
for line in "${results[@]}"; do
    echo "  $line"
done
if [ $failed -ne 0 ]; then
    echo "signoff-all: FAIL"
    exit 1
fi
echo "signoff-all: PASS"
