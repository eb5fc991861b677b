#!/usr/bin/env bash
# Usage: strict_antenna.sh GDS TOPCELL OUT [antenna_report.py options]
set -euo pipefail
gds=$1
top=$2
out=$3
shift 3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-4}

rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$gds" ]; then
  echo "antenna FAIL: no GDS at $gds"
  exit 1
fi

# The deck resolves a relative report path from the GDS's folder.
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# STRICTER DECK
# The kit's deck lets a diode that only a higher metal joins protect every
# layer below it. Here a layer's area counts unless a diode is joined by that
# layer or a lower one, against the limit without a diode. The deck is
# written from the kit's copy at each run.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "antenna FAIL: the kit's deck has changed, '$edit' was not written"
    exit 1
  fi
done

# RUN
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1; then
  echo "antenna FAIL: the deck stopped, see $out/antenna.log"
  exit 1
fi
if ! grep -q "Evaluating topmetal2_drw ratio" "$out/antenna.log"; then
  echo "antenna FAIL: the deck did not reach TopMetal2, see $out/antenna.log"
  exit 1
fi

# RESULT
python3 scripts/antenna/antenna_report.py "$out/antenna.lyrdb" "$@"
