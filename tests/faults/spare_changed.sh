#!/usr/bin/env bash
# ==============================================================================
# spare_changed.sh  a taken spare cell resized or moved in a changed layout
# ==============================================================================

set -eu -o pipefail

kind=$1
layout=$2
spare=$3
[ -f "$layout" ] || { echo "missing $layout"; exit 1; }

# The cell takes the next drive strength in place, or moves one site
# (0.46 um) east.
case $kind in
    resized) perl -pe "s/^(\s*- \Q$spare\E sky130_fd_sc_hd__\w+?_)(\d+) /\$1 . (\$2 * 2) . ' '/e" "$layout" > "$layout.fault" ;;
    moved)   perl -pe "s/^(\s*- \Q$spare\E \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)/\$1 . (\$2 + 460)/e" "$layout" > "$layout.fault" ;;
    *)       echo "unknown fault $kind"; exit 1 ;;
esac
if cmp -s "$layout" "$layout.fault"; then
    echo "$spare is unchanged in $layout"
    exit 1
fi
mv "$layout.fault" "$layout"
