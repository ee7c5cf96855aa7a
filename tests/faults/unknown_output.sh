#!/usr/bin/env bash
# ==============================================================================
# unknown_output.sh  final netlist drives res_valid with x
# ==============================================================================

set -eu -o pipefail

netlist=${BUILD_DIR:-build/flow}/checks/netlist/sorsogon_acq.v
[ -f "$netlist" ] || { echo "missing $netlist, which make signoff builds"; exit 1; }
[ "$(grep -c '\.X(res_valid));' "$netlist")" -eq 1 ]
sed -e 's/\.X(res_valid));/.X(fault_res_valid));/' \
    -e '0,/^endmodule/s/^endmodule/ wire fault_res_valid;\n assign res_valid = 1'"'"'bx;\nendmodule/' \
    "$netlist" > "$netlist.fault"
mv "$netlist.fault" "$netlist"
