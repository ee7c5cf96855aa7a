# ==============================================================================
# free_gate_enable.tcl  ungated tap's gate copy on the lane enable
# ==============================================================================

source [file dirname [file normalize [info script]]]/../../flow/setup.tcl

set final $build_dir/final/$top.odb
if {![file readable $final]} { error "missing $final (make signoff builds it)" }

read_views
read_db $final

# The copy of the root gate in front of the ungated tap takes the lane's
# enable, so that the sequencer, register bank and result path stop with the
# lane.
set block [ord::get_db_block]
set copy  [$block findInst clock_free_tap0_gate]
if {$copy eq "NULL"} { error "no gate copy clock_free_tap0_gate in $final" }
set lane_gate [$block findInst {g_lane\[0\].u_gate_lane.u_cell}]
if {$lane_gate eq "NULL"} { error "no lane root gate in $final" }
set enable [[$lane_gate findITerm GATE] getNet]
set pin [$copy findITerm GATE]
unset_dont_touch [get_cells clock_free_tap0_gate]
$pin disconnect
$pin connect $enable
write_def $build_dir/final/$top.def
puts "moved the enable of [$copy getName] to [$enable getName]"
