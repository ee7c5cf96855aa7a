#!/usr/bin/env bash
# ==============================================================================
# clock_gates_open.sh  root clock gates of the final netlist never close
# ==============================================================================

set -eu -o pipefail

netlist=build/flow/checks/netlist/sorsogon_acq.v
sed '/ sky130_fd_sc_hd__sdlclkp_/,/;/s/\.GATE([^)]*)/.GATE(1'"'"'b1)/' "$netlist" > "$netlist.fault"
[ "$(grep -c "\.GATE(1'b1)" "$netlist.fault")" -eq 3 ]
mv "$netlist.fault" "$netlist"
