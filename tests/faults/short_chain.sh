#!/usr/bin/env bash
# ==============================================================================
# short_chain.sh  chains report gives chain 3 one register too few
# ==============================================================================

set -eu -o pipefail

chains=${BUILD_DIR:-build/flow}/global_place/chains.txt
[ -f "$chains" ] || { echo "missing $chains, which make signoff builds"; exit 1; }
awk '$1 == "chain" && $2 == 3 { $3 = $3 - 1 } { print }' "$chains" > "$chains.fault"
if cmp -s "$chains" "$chains.fault"; then
    echo "$chains is unchanged"
    exit 1
fi
mv "$chains.fault" "$chains"
