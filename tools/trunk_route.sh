#!/usr/bin/env bash
# The top's clock trunks routed alone, held while the signal nets route, and
# written back under the trunk rule (scripts/trunk_wiring.py). The layout
# tool routes the trunks in a technology copy whose trunk layers have the
# rule's width and spacing as their own, then the signal nets with the
# trunks held as fixed metal; the spliced layout is checked against the
# kit's rules and must be clean. Arguments: the level's build folder and its
# settings file.
set -euo pipefail
dir=$1
settings=$2
python=${PYTHON:-python3}
layout=${LAYOUT:-laypnr}
flags=${LAYOUT_FLAGS:--threads 4 -no_splash -exit}
work=$dir/trunks
rm -rf "$work" "$dir/5_spliced.def"
mkdir -p "$work" "$dir/logs"

setting() {
  sed -n "s/^set $1 {\(.*\)}\$/\1/p; s/^set $1 \([^{ ]*\)\$/\1/p" "$settings"
}
rule=$(setting trunk_rule)
read -r -a widths <<< "$(setting trunk_widths)"
read -r -a spacings <<< "$(setting trunk_spacings)"
read -r -a kit <<< "$(setting trunk_kit_spacings)"
items=()
kit_items=()
for ((i = 0; i < ${#widths[@]}; i += 2)); do
  items+=("${widths[i]}:${widths[i + 1]}:${spacings[i + 1]}")
  kit_items+=("${kit[i]}=${kit[i + 1]}")
done
rounds=$(setting trunk_mirror_rounds)
if [[ -z $rule || ${#items[@]} -eq 0 || ${#kit_items[@]} -ne ${#items[@]} || ! $rounds =~ ^[1-9][0-9]*$ ]]; then
  echo "trunk route: FAIL, cannot run: no trunk rule in $settings"
  exit 1
fi
cp "$dir/trunk_nets.txt" "$work/trunk_nets.txt"
cp "$dir/5_global.def" "$work/placed.def"

"$python" scripts/trunk_wiring.py tech --lef "$TECH_LEF" --rule "${items[@]}" --out "$work/wide_tech.lef"
# A trunk that the trunk route takes off the trunk layers for more than the
# pin-access allowance had its piece at a tree buffer's pin under another
# trunk, mostly the buffer's own output. Each round mirrors a buffer at each
# such piece and routes the trunks again: first the net's own buffer at the
# piece, then, in later rounds, the buffers of the trunks that crowd the
# piece, each once, and last the net's own buffer moved along its row
# (trunk_wiring.py mirror, $work/tried.txt). A round that
# leaves fewer nets off their layers is kept; one that does not is undone,
# and the next round tries the next buffers from the kept layout. The nets
# still off their layers are routed with the signal nets under their rule.
best=""
rm -f "$work/tried.txt"
for ((round = 1; round <= rounds; round++)); do
  "$python" scripts/trunk_wiring.py alone --def "$work/placed.def" --nets "$work/trunk_nets.txt" --out "$work/alone.def"
  TRUNK_DIR=$work TRUNK_TECH_LEF=$work/wide_tech.lef \
    $layout $flags -log "$dir/logs/5_trunks_$round.log" flow/top/trunk_route.tcl
  "$python" scripts/trunk_wiring.py offlayer --def "$work/routed.def" --nets "$work/trunk_nets.txt" \
    --layers $(setting trunk_layers) --access "$(setting trunk_access)" --out "$work/rule_nets.txt"
  count=$(wc -l < "$work/rule_nets.txt")
  echo "trunk route: round $round leaves $count trunk nets off their layers"
  if [[ -n $best && $count -ge $best ]]; then
    cp "$work/kept/"* "$work/"
    echo "trunk route: round $round gains nothing and is undone, round $kept_round kept"
  else
    best=$count
    kept_round=$round
    mkdir -p "$work/kept"
    cp "$work/placed.def" "$work/routed.def" "$work/rule_nets.txt" "$work/kept/"
  fi
  if ((best == 0 || round == rounds)); then
    break
  fi
  "$python" scripts/trunk_wiring.py mirror --def "$work/kept/placed.def" --routed "$work/kept/routed.def" \
    --nets "$work/kept/rule_nets.txt" --all-nets "$work/trunk_nets.txt" --tried "$work/tried.txt" \
    --layers $(setting trunk_layers) --access "$(setting trunk_access)" \
    --cell-lef "$CELL_LEF" --cells "$(setting clock_buffer_pattern)" --shift "$(setting trunk_shift)" \
    --out "$work/placed.def" | tee "$work/mirror.log"
  if grep -q '^trunk wiring: 0 tree buffers mirrored' "$work/mirror.log"; then
    echo "trunk route: no tree buffer left to mirror, round $kept_round kept"
    break
  fi
done
rm -rf "$work/kept"
grep -vxF -f "$work/rule_nets.txt" "$work/trunk_nets.txt" > "$work/held_nets.txt" || true
"$python" scripts/trunk_wiring.py hold --def "$work/placed.def" --routed "$work/routed.def" --nets "$work/held_nets.txt" \
  --lef "$TECH_LEF" --wide-lef "$work/wide_tech.lef" --rule "${items[@]}" --kit-spacing "${kit_items[@]}" --out "$work/held.def"
TRUNK_DIR=$work $layout $flags -log "$dir/logs/5_signals.log" flow/top/signal_route.tcl
"$python" scripts/trunk_wiring.py splice --def "$work/signals.def" --routed "$work/routed.def" --nets "$work/held_nets.txt" \
  --rule-name "$rule" --out "$work/spliced.def"
report=$dir/reports/5_spliced.drc.rpt
mkdir -p "$dir/reports"
CHECK_ROUTE_DEF=$work/spliced.def CHECK_ROUTE_DRC=$report \
  $layout $flags -log "$dir/logs/5_spliced_check.log" flow/top/route_check.tcl
if grep -q '^violation type' "$report"; then
  echo "trunk route: FAIL, $(grep -c '^violation type' "$report") routing violations in the spliced layout, see $report"
  exit 1
fi
mv "$work/spliced.def" "$dir/5_spliced.def"
echo "trunk route: the spliced layout is clean"
