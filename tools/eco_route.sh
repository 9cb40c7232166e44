#!/usr/bin/env bash
# Route the functional ECO's nets with every other wire held, in up to
# four tries: the layout tool routes the open nets of the held layout, the
# result is spliced into the edited one and checked, and each try frees the
# nets of the last one's violations and of the cells beside them.
# Arguments: the ECO's build folder, the route's top layer, the margin in um
# of the nets freed beside the reached cells.
set -euo pipefail
dir=$1
top_layer=$2
margin=$3
python=${PYTHON:-python3}
layout=${LAYOUT:-laypnr}
flags=${LAYOUT_FLAGS:--threads 4 -no_splash -exit}
extra=$dir/extra_nets.txt
: > "$extra"
rm -f "$dir/2_spliced.def"
for try in 1 2 3 4; do
  "$python" scripts/hold_nets_def.py hold --def "$dir/1_edit.def" --lef "$TECH_LEF" --nets "$dir/touched_nets.txt" \
    --cells "$dir/reached_cells.txt" --cell-lef "$CELL_LEF" --margin "$margin" --extra "$extra" \
    --top-layer "$top_layer" --nets-out "$dir/route_nets.txt" --out "$dir/2_hold.def"
  ECO_DIR=$dir ECO_HOLD_DEF=$dir/2_hold.def ECO_ROUTED_DEF=$dir/2_routed.def \
    $layout $flags -log "$dir/logs/2_route_$try.log" flow/top/eco_route.tcl
  "$python" scripts/hold_nets_def.py splice --def "$dir/1_edit.def" --routed "$dir/2_routed.def" \
    --nets "$dir/route_nets.txt" --out "$dir/2_try.def"
  report=$dir/reports/2_check_$try.drc.rpt
  ECO_CHECK_DEF=$dir/2_try.def ECO_CHECK_DRC=$report \
    $layout $flags -log "$dir/logs/2_check_$try.log" flow/top/eco_check.tcl
  if ! grep -q '^violation type' "$report"; then
    mv "$dir/2_try.def" "$dir/2_spliced.def"
    echo "eco route: try $try is clean"
    exit 0
  fi
  "$python" scripts/hold_nets_def.py near --def "$dir/2_try.def" --drc "$report" --cell-lef "$CELL_LEF" --out "$extra"
done
echo "eco route: FAIL, violations left after four tries"
exit 1
