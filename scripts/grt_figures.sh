#!/bin/sh
# Figures of one layout at global route: slack, overflow, cells by kind, unit distances and crossbar wire.
# usage: grt_figures.sh PNR_DIR [MACRO]
set -e
dir=$1
macro=${2:-fakeram_256x128}
python=${PYTHON:-python3}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
log=$dir/logs/global_route.log
def=$dir/global_route.def
for file in "$log" "$def"; do
  test -s "$file" || { echo "grt_figures: FAIL $file is missing"; exit 1; }
done

# the last timing summary and overflow of the stage, after repair
setup=$(grep '^slow max worst' "$log" | tail -n 1 | awk '{print $4}')
hold=$(grep '^fast min worst' "$log" | tail -n 1 | awk '{print $4}')
overflow=$(grep 'GRT-9010\]' "$log" | tail -n 1 | sed -E 's/.*\] ([0-9]+) gcell edges.*/\1/')
test -n "$setup" && test -n "$hold" || { echo "grt_figures: FAIL no timing summary in $log"; exit 1; }
if [ -z "$overflow" ]; then
  grep -q 'GRT-9010\]\|overflow' "$log" && { echo "grt_figures: FAIL unread overflow line in $log"; exit 1; }
  overflow=0
fi
echo "setup SS $setup ps, hold FF $hold ps, overflow $overflow gcell edges"

$python scripts/cell_mix.py --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" --lef "$lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  --lef "$lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$def"
$python scripts/crossbar_wire.py "$def"
$python scripts/unit_distance.py --def "$def" --macro "$macro" 2>/dev/null | sed -n '/^kind/,/^egress/p'
