#!/usr/bin/env bash
# ==============================================================================
# swapped_gate.sh  one AND gate of the global placement made an OR
# ==============================================================================

set -eu -o pipefail

placed=${BUILD_DIR:-build/flow}/global_place/global_place.def
[ -f "$placed" ] || { echo "missing $placed, which make signoff builds"; exit 1; }
sed '0,/ sky130_fd_sc_hd__and2_1 + PLACED/s// sky130_fd_sc_hd__or2_1 + PLACED/' "$placed" > "$placed.fault"
if cmp -s "$placed" "$placed.fault"; then
    echo "$placed is unchanged"
    exit 1
fi
mv "$placed.fault" "$placed"
