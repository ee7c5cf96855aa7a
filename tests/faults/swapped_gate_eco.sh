#!/usr/bin/env bash
# ==============================================================================
# swapped_gate_eco.sh  one AND gate of the ECO layout made an OR
# ==============================================================================

set -eu -o pipefail

layout=${BUILD_DIR:-build/flow}/eco/final/sorsogon_acq.def
[ -f "$layout" ] || { echo "missing $layout, which make signoff builds"; exit 1; }
sed '0,/ sky130_fd_sc_hd__and2_1 + PLACED/s// sky130_fd_sc_hd__or2_1 + PLACED/' "$layout" > "$layout.fault"
if cmp -s "$layout" "$layout.fault"; then
    echo "$layout is unchanged"
    exit 1
fi
mv "$layout.fault" "$layout"
