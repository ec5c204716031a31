#!/usr/bin/env bash
# ----------------------------------------------------------------------
# listed_misses.sh      Verdict of a check log against the pending list
# ----------------------------------------------------------------------

# Usage: listed_misses.sh LOG STATUS
#
# Each 'FAIL CHECK CORNER ITEM: text' line of the log is a miss with the
# key CHECK:CORNER:ITEM. The check passes when the log's own status is 0,
# and stays open, without failing, when every miss has a row in the
# pending list. A log without a verdict line fails.

set -uo pipefail

log=$1
status=$2
pending=${PENDING:-signoff/pending}

[[ -s $log ]] || { echo "FAIL no log $log"; exit 1; }
grep -q -E '^(PASS|FAIL) ' "$log" || { echo "FAIL no verdict in $log"; tail -5 "$log"; exit 1; }
(( status == 0 )) && exit 0

unlisted=0
misses=0
while read -r _ check corner item _; do
    key="$check:$corner:${item%:}"
    misses=$((misses + 1))
    if [[ -f $pending ]] && grep -q -E "^${key//[/\\[}([[:space:]]|$)" "$pending"; then
        echo "OPEN $key (pending)"
    else
        echo "FAIL $key is not in the pending list"
        unlisted=$((unlisted + 1))
    fi
done < <(grep -E '^FAIL ' "$log")

(( misses > 0 )) || { echo "FAIL $log ended with status $status and no miss"; exit 1; }
(( unlisted == 0 ))
