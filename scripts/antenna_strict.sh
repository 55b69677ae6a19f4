#!/usr/bin/env bash
# Stricter antenna deck of the IHP kit on a final GDS
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTPUT
set -euo pipefail

gds=$1
top=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-1}

fail() {
    echo "FAIL: $1"
    echo "antenna_strict: $top FAIL, $2"
    exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
report=$out/antenna.lyrdb
rm -f "$report" "$out/strict.drc"
test -s "$gds" || fail "no GDS at $gds" "no layout"
test -s "$decks/antenna.drc" || fail "no antenna deck at $decks/antenna.drc" "no deck"

# Strict deck from the kit's own
# The kit's deck lets a diode protect every layer of its net, even where only
# a higher metal joins it. Here a layer's area counts unless a diode is
# already connected at that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"

# A kit release that rewords these lines would leave the lenient deck in
# place without an error, so every edit must be found in the copy.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
            "script_dir = '$decks'"; do
    grep -qF "$edit" "$out/strict.drc" || fail "the kit's antenna.drc no longer takes the edit: $edit" "no strict deck"
done

# Deck run
# klayout writes the report beside the GDS unless its path is absolute.
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1 \
    || fail "klayout exited with $?, see $out/antenna.log" "deck did not run"
if grep -q '^ERROR' "$out/antenna.log"; then
    grep '^ERROR' "$out/antenna.log" | head -3
    fail "klayout reported an error, see $out/antenna.log" "deck did not run"
fi
echo "antenna_strict: $gds, top cell $top, $(( $(date +%s) - start )) s on $threads thread(s)"

# Gates over the ratio
"${PYTHON_EXE:-python3}" "$root/scripts/antenna_report.py" "$report" | tee "$out/antenna_strict.rpt"
