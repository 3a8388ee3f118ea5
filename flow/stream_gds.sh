#!/usr/bin/env bash
set -euo pipefail

design=$1
def=$2
gds=$3
platform=$FLOW_HOME/platforms/asap7
folder=$(dirname "$def")

# TECHNOLOGY
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there. A DEF read with wrong LEF paths loses its vias with only a
# warning.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
cells=()
for vt in $VT_LIST; do
  tag=${vt%VT}
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  cells+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done

# Macros bring their LEF and, where they have one, their GDS. GDS_ALLOW_EMPTY
# names those without (the SRAMs).
for lef in ${EXTRA_LEFS:-}; do
  lefs+=("$lef")
done
for file in ${EXTRA_GDS:-}; do
  cells+=("$file")
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$folder/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$folder"

# STREAM
klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="${cells[*]}" \
  -rd seal_file= \
  -rd out_file="$gds" \
  -rd tech_file="$folder/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"

# The writer stamps the file with the time of writing, so that two streams of
# the same layout differ and a sign-off run of one does not judge the other.
# The file is written again without time stamps.
klayout -zz -rd gds="$gds" -r "$(dirname "$0")/gds_no_timestamps.py"
