#!/usr/bin/env bash
# ==============================================================================
# metal_spare.sh  the trial repeater resized or moved in its layout
# ==============================================================================

set -eu -o pipefail

kind=$1
layout=${BUILD_DIR:-build/flow}/metal/final/sorsogon_acq.def
changes=tests/cases/metal_eco/repeater.txt
[ -f "$layout" ] || { echo "missing $layout, which make metal builds"; exit 1; }
spare=$(awk '$1 == "repeater" { print $2; exit }' "$changes")
[ -n "$spare" ] || { echo "no repeater in $changes"; exit 1; }

# The buf_4 becomes a buf_2 in place, or moves one site (0.46 um) east.
case $kind in
    resized) perl -pe "s/^(\s*- \Q$spare\E sky130_fd_sc_hd__)buf_4 /\${1}buf_2 /" "$layout" > "$layout.fault" ;;
    moved)   perl -pe "s/^(\s*- \Q$spare\E \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)/\$1 . (\$2 + 460)/e" "$layout" > "$layout.fault" ;;
    *)       echo "unknown fault $kind"; exit 1 ;;
esac
if cmp -s "$layout" "$layout.fault"; then
    echo "$spare is unchanged in $layout"
    exit 1
fi
mv "$layout.fault" "$layout"
