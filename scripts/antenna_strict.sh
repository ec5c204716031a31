#!/usr/bin/env bash
# ----------------------------------------------------------------------
# antenna_strict.sh     Stricter antenna reading of a routed GDS
# ----------------------------------------------------------------------

# Usage: antenna_strict.sh GDS TOP_CELL [BUILD_DIR]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
limit=${ANTENNA_LIMIT:-220}
threads=${ANTENNA_THREADS:-4}
time_limit=${ANTENNA_TIMEOUT:-10800}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
    echo "FAIL antenna_strict, $*"
    exit 1
}

(( $# == 2 || $# == 3 )) || fail "give the GDS and its top cell"
gds=$(realpath -m "$1")
top=$2
build=$(realpath -m "${3:-$root/build/antenna}")
[[ -s $gds ]] || fail "no GDS $gds"
[[ -s $decks/antenna.drc ]] || fail "no antenna deck in $decks"
command -v klayout > /dev/null || fail "no klayout"
mkdir -p "$build"

# ======================================================================
# Stricter deck
# ======================================================================

# The kit's deck counts a net as protected once any diode joins it, even
# one that only a higher metal reaches, so the lower layers of a net
# tied to a lane's input diode pass unseen. The copy takes every gate
# as unprotected (limit 200, not the diode rule's) and counts the area
# of each layer only while no diode is joined up to that layer. It is
# written at run time, because the deck is the kit's and stays there.
deck=$build/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"

# Each edit must have landed, or the copy would be the kit's reading
grep -q "'has_diode', 0)" "$deck" || fail "the diode flag was not cleared in $deck"
grep -q '{ "d" => diode, var =>' "$deck" || fail "the layer ratios were not given the diode in $deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" || fail "the layer ratios were not made conditional in $deck"
grep -q "^ *script_dir = '$decks'" "$deck" || fail "the rule values were not pointed at the kit in $deck"

# ======================================================================
# Run
# ======================================================================

report=$build/antenna_strict.lyrdb
rm -f "$report"
echo "antenna_strict deck $deck on $gds ($top), $threads threads"
start=$(date +%s)
nice timeout "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
    -rd report="$report" -rd threads="$threads" -rd run_mode=deep -rd log="$build/antenna_strict_deck.log" \
    > "$build/antenna_strict_run.log" 2>&1
status=$?
echo "antenna_strict run took $(( $(date +%s) - start )) s, exit status $status"
(( status == 0 )) || { tail -n 20 "$build/antenna_strict_run.log"; fail "klayout ended with status $status"; }

# ======================================================================
# Violations
# ======================================================================

"${PYTHON_EXE:-python3}" "$root/scripts/antenna_strict.py" --report "$report" --limit "$limit" \
    | tee "$build/antenna_strict.txt"
