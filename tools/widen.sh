#!/usr/bin/env bash
# Widen the top's tapered trunk wires, in up to three tries: each try is
# checked by the layout tool, and its violations keep the wires that they
# touch at the default width in the next. The clean try becomes the final
# layout. Arguments: the level's build folder, the trunk rule, its layers.
set -euo pipefail
dir=$1
rule=$2
layers=$3
python=${PYTHON:-python3}
keep=()
rm -f "$dir/final.odb" "$dir/final.def"
for try in 1 2 3; do
  "$python" scripts/widen_trunks.py --def "$dir/6_eco.def" --out "$dir/widen_$try.def" \
    --rule "$rule" --layers $layers --keep "${keep[@]}"
  report=$dir/reports/widen_$try.drc.rpt
  rm -f "$report"
  WIDEN_DEF=$dir/widen_$try.def WIDEN_DRC=$report \
    ${LAYOUT:-laypnr} ${LAYOUT_FLAGS:--threads 4 -no_splash -exit} -log "$dir/logs/widen_$try.log" flow/top/widen.tcl
  rm -f "$dir/widen_$try.def"
  if [[ -f $dir/final.odb ]]; then
    echo "widen: try $try is clean"
    exit 0
  fi
  keep+=("$report")
done
echo "widen: FAIL, violations left after three tries"
exit 1
