#!/bin/bash
# stream the routed level from its DEF, with the cells' and blocks' layouts
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
def=$FLOW_BUILD/final.def
gds=$FLOW_BUILD/final.gds
test -f "$def" || { echo "no DEF at $def"; exit 1; }

lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
layouts=($platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
if [ "$FLOW_LEVEL" = manama_eq ]; then
  lefs+=($platform/lef/fakeram_256x128.lef "$FLOW_BLOCK_LEF_eq_slice")
  layouts+=("$FLOW_ROOT/build/eq_slice/final.gds")
fi

# the technology file names the LEFs from the DEF's folder, or the vias are
# lost with a warning only
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output "$FLOW_BUILD/scratch/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$FLOW_BUILD"

# the SRAM is an abstract with no layout of its own
rm -f "$gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$FLOW_LEVEL" -rd in_def="$def" \
  -rd in_files="${layouts[*]}" -rd seal_file="" -rd out_file="$gds" \
  -rd tech_file="$FLOW_BUILD/scratch/klayout.lyt" -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
test -s "$gds"
touch "$FLOW_OUTPUT"
