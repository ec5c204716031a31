#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_route.sh        Router violations and slack of a routed level
# ----------------------------------------------------------------------

# A router violation or a negative slack fails the level unless the
# pending list holds a row for it (LEVEL:routing or LEVEL:slack).

set -uo pipefail

level=$1
work=$2
reports=$work/reports/ihp-sg13g2/$level/base
pending=signoff/pending
failed=0

listed() {
    [[ -f $pending ]] && grep -q -E "^$level:$1([: ]|$)" "$pending"
}

judge() {
    local key=$1 ok=$2 detail=$3
    if [[ $ok == yes ]]; then
        echo "PASS $level $key: $detail"
    elif listed "$key"; then
        echo "OPEN $level $key: $detail (pending)"
    else
        echo "FAIL $level $key: $detail"
        failed=$((failed + 1))
    fi
}

# ======================================================================
# Router violations
# ======================================================================

drc=$reports/5_route_drc.rpt
if [[ ! -f $drc ]]; then
    judge routing no "no router report at $drc"
else
    violations=$(grep -c -E "^\s*violation type" "$drc")
    judge routing "$([[ $violations -eq 0 ]] && echo yes || echo no)" "$violations router violations"
fi

# ======================================================================
# Slack after routing
# ======================================================================

final=$reports/6_finish.rpt
if [[ ! -f $final ]]; then
    judge slack no "no final report at $final"
else
    setup=$(awk '/^worst slack max/ {print $4}' "$final" | tail -1)
    hold=$(awk '/^hold violation count/ {print $4}' "$final" | tail -1)
    setup_ok=$(awk -v slack="${setup:-x}" 'BEGIN {print (slack ~ /^-?[0-9.]+$/ && slack >= 0) ? "yes" : "no"}')
    judge slack "$setup_ok" "worst setup slack ${setup:-unread} ns"
    judge slack "$([[ ${hold:-x} == 0 ]] && echo yes || echo no)" "${hold:-unread} hold violations"
fi

exit $((failed > 0))
