#!/bin/sh
# Open-item wrapper on a failing check that no row lists
set -u

# Expect a failing check with no row to fail
echo "open item test: a failing check that signoff/pending does not list"
if scripts/open_item.sh no_such_check false; then
    echo "open item test: FAIL, an unlisted failure passed" >&2
    exit 1
fi
echo "open item test: PASS, the unlisted failure failed"
