#!/bin/sh
# Run a check that may stand open
# Usage: scripts/open_item.sh KEY COMMAND...
# The command's failure is taken as an open item only if signoff/pending lists
# KEY as its first word, and the row is printed. A row whose check passes is
# reported as one to remove, and fails.
set -u

if [ $# -lt 2 ]; then
    echo "usage: scripts/open_item.sh KEY COMMAND..." >&2
    exit 2
fi
key=$1
shift
pending=signoff/pending
row=$(grep -E "^${key}[[:space:]]" "$pending" 2>/dev/null || true)

# Run the check
echo "open item $key: running $*"
if "$@"; then
    if [ -n "$row" ]; then
        echo "open item $key: the check passes, so remove its row from $pending" >&2
        exit 1
    fi
    echo "open item $key: pass"
    exit 0
fi

# Take a listed failure as open
if [ -n "$row" ]; then
    echo "open item $key: fails, listed in $pending: $row"
    exit 0
fi
echo "open item $key: FAIL, and $pending does not list it" >&2
exit 1
