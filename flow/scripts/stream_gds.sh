#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh  GDS of a routed DEF with the kit's cells and SRAM
# ============================================================================
# Arguments: DEF, KLayout technology file, output GDS, log.
# STREAM_MAP, STREAM_GDS, STREAM_ALLOW_EMPTY and DESIGN_NAME come from the
# environment.
set -eo pipefail
def=$1
tech=$2
gds=$3
log=$4

# KLayout's DEF reader only warns when a LEF, a macro or a via is missing,
# and the GDS then lacks those shapes. Every such warning stops the step,
# except those for blockages and regions, which have no layer in the GDS.
start=$SECONDS
partial=${gds%.gds}.partial.gds
GDS_ALLOW_EMPTY=$STREAM_ALLOW_EMPTY klayout -zz -rd design_name="$DESIGN_NAME" \
    -rd in_def="$def" -rd in_files="$STREAM_GDS" -rd seal_file= \
    -rd tech_file="$tech" -rd layer_map="$STREAM_MAP" \
    -rd out_file="$partial" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"

if grep "^Warning:" "$log" | grep -v "No mapping for purpose '\(BLOCKAGE\|REGION\)'"; then
    echo "the DEF reader warned while streaming $gds" | tee -a "$log"
    exit 1
fi
mv "$partial" "$gds"
echo "streamed $gds in $((SECONDS - start)) s" | tee -a "$log"
