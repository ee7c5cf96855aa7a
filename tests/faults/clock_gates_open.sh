#!/usr/bin/env bash
# ==============================================================================
# clock_gates_open.sh  root clock gates of the final netlist never close
# ==============================================================================

set -eu -o pipefail

netlist=${BUILD_DIR:-build/flow}/checks/netlist/sorsogon_acq.v
[ -f "$netlist" ] || { echo "missing $netlist, which make signoff builds"; exit 1; }
sed '/ sky130_fd_sc_hd__sdlclkp_/,/;/s/\.GATE([^)]*)/.GATE(1'"'"'b1)/' "$netlist" > "$netlist.fault"
gates=$(grep -c " sky130_fd_sc_hd__sdlclkp_" "$netlist")
[ "$gates" -ge 3 ]
[ "$(grep -c "\.GATE(1'b1)" "$netlist.fault")" -eq "$gates" ]
mv "$netlist.fault" "$netlist"
