# ==============================================================================
# flag_sorsogon_acq_dual.txt  release 1.4 change list, two-lane naming
# ==============================================================================

# INTERVAL_LOST register: spare register a of cluster 80, on the ungated tap
# of clk and in chain 4, moved onto the main reset beside the register bank
reset      spare_80_reg_a/RESET_B  net5973

# Clear strobe: the write pulse with the held write data bit 1, and the FLAGS
# decode from its two halves, as the REPLICA_REFUSED clear takes them. The
# held data and the address change at any time against clk, so the mux's
# select is the write term, which the write pulse holds low between
# accesses, and the decode reaches only its data input.
net        interval_lost_write_n
connect    spare_80_nand2_a/A      net3535
connect    spare_80_nand2_a/B      net9992
connect    spare_80_nand2_a/Y      interval_lost_write_n

net        interval_lost_write
connect    spare_80_inv_b/A        interval_lost_write_n
connect    spare_80_inv_b/Y        interval_lost_write

net        flags_select_n
connect    spare_80_nand2_b/A      _001034_
connect    spare_80_nand2_b/B      _001036_
connect    spare_80_nand2_b/Y      flags_select_n

net        interval_lost_keep
connect    spare_80_mux2/A0        spare_80_hi
connect    spare_80_mux2/A1        flags_select_n
connect    spare_80_mux2/S         interval_lost_write
connect    spare_80_mux2/X         interval_lost_keep

# Next state: set by the sequencer's loss event, else kept unless cleared
net        interval_lost_next_n
connect    spare_80_a21oi/A1       scan_chain_4_833
connect    spare_80_a21oi/A2       interval_lost_keep
connect    spare_80_a21oi/B1       u_ctrl.lost
connect    spare_80_a21oi/Y        interval_lost_next_n

net        interval_lost_next
connect    spare_80_inv_a/A        interval_lost_next_n
connect    spare_80_inv_a/Y        interval_lost_next
connect    spare_80_reg_a/D        interval_lost_next

# FLAGS[1]: read data bit 1 ORed with the FLAGS select and the flag, ahead
# of the buffer that carries it to the read data register
net        flags_select
connect    spare_80_nor2_a/A       flags_select_n
connect    spare_80_nor2_a/B       flags_select_n
connect    spare_80_nor2_a/Y       flags_select

net        read_flags_1
connect    spare_80_a22o/A1        _034193_
connect    spare_80_a22o/A2        spare_80_hi
connect    spare_80_a22o/B1        scan_chain_4_833
connect    spare_80_a22o/B2        flags_select
connect    spare_80_a22o/X         read_flags_1
disconnect rebuffer14384/A
connect    rebuffer14384/A         read_flags_1

# ID[4]: the read data register's next state ORed with the ID select of an
# access, which the upper ID bits already take
net        read_id_4
connect    spare_77_a22o/A1        _034207_
connect    spare_77_a22o/A2        spare_77_hi
connect    spare_77_a22o/B1        _001285_
connect    spare_77_a22o/B2        spare_77_hi
connect    spare_77_a22o/X         read_id_4
disconnect u_regs.rdata[4]$_DFFE_PP0P_/D
connect    u_regs.rdata[4]$_DFFE_PP0P_/D read_id_4
