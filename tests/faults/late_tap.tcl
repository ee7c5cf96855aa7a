# ==============================================================================
# late_tap.tcl  delay cell in front of one tap of the final layout
# ==============================================================================

source [file dirname [file normalize [info script]]]/../../flow/setup.tcl

set tap   clock_fft_tap2
set final $build_dir/final/$top.odb
if {![file readable $final]} { error "missing $final (make signoff builds it)" }

read_views
read_db $final

# A slow delay cell on the tap's head input takes its registers about 1 ns
# later at the slow corner.
set block [ord::get_db_block]
set head  [$block findInst ${tap}_head]
if {$head eq "NULL"} { error "no head cell ${tap}_head in $final" }
lassign [$head getLocation] x y
unset_dont_touch [get_cells ${tap}_head]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -load_pins [get_pins ${tap}_head/A] \
    -location [list [um $x] [expr {[um $y] + 2.72}]] -buffer_name fault_late -net_name fault_late
write_db $final
puts "planted a delay cell in front of ${tap}_head"
