#!/usr/bin/env bash
# Usage: topmetal2_rules.sh GDS TOPCELL OUT
set -euo pipefail
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc

rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$gds" ]; then
  echo "topmetal2 FAIL: no GDS at $gds"
  exit 1
fi
out=$(cd "$out" && pwd)

# TOPMETAL2 LAYERS
if ! klayout -b -r scripts/topmetal2/topmetal2_layers.py -rd input="$gds" -rd topcell="$top" \
  -rd output="$out/topmetal2.gds" > "$out/layers.log" 2>&1; then
  echo "topmetal2 FAIL: the layers could not be copied, see $out/layers.log"
  exit 1
fi
if ! grep -q '^Layer 134/0: [1-9]' "$out/layers.log"; then
  echo "topmetal2 FAIL: no TopMetal2 in $gds, see $out/layers.log"
  exit 1
fi

# KIT'S TOPMETAL2 TABLE
# Sign-off's drc run on the top did not report the recommended spacing rule
# TM2.bR, which the kit's deck finds when it runs the TopMetal2 table.
# The kit's runner also exits 1 when it finds violations.
if ! python3 "$deck_dir/run_drc.py" --path="$out/topmetal2.gds" --topcell="$top" --table=topmetal2 \
  --run_mode=flat --run_dir="$out" > "$out/drc.log" 2>&1 &&
  ! grep -q "Violations were detected" "$out/drc.log"; then
  echo "topmetal2 FAIL: the deck stopped, see $out/drc.log"
  exit 1
fi
log=$(ls "$out"/*topmetal2*.log 2>/dev/null | head -1)
report=$(ls "$out"/*topmetal2*.lyrdb 2>/dev/null | head -1)
if [ -z "$log" ] || [ -z "$report" ]; then
  echo "topmetal2 FAIL: the deck wrote no log or report in $out"
  exit 1
fi
for rule in TM2.a TM2.b TM2.bR; do
  if ! grep -q "Executing rule $rule\$" "$log"; then
    echo "topmetal2 FAIL: the deck did not run $rule, see $log"
    exit 1
  fi
done

# WIDE-LINE SPACE ON ONE LAYER
if ! klayout -b -r scripts/topmetal2/wide_spacing.drc -rd input="$out/topmetal2.gds" -rd topcell="$top" \
  -rd report="$out/wide_spacing.lyrdb" > "$out/wide_spacing.log" 2>&1 ||
  ! grep -q '^wide_spacing completed$' "$out/wide_spacing.log"; then
  echo "topmetal2 FAIL: the wide-line space check stopped, see $out/wide_spacing.log"
  exit 1
fi

# RESULT
python3 scripts/topmetal2/drc_report.py "$report" "$out/wide_spacing.lyrdb"
