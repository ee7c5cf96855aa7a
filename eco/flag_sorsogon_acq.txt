# ==============================================================================
# flag_sorsogon_acq.txt  release 1.4 change list, one-lane naming
# ==============================================================================

# INTERVAL_LOST register: spare register a of cluster 51, on the ungated tap
# of clk and in chain 5, moved onto the main reset beside the sequencer
reset      spare_51_reg_a/RESET_B  net5345

# Clear strobe: the write pulse with the held write data bit 1, then the
# FLAGS select. The held data and the address change at any time against
# clk, so each reaches the keep term only through a gate that the write
# pulse holds: no select of a mux is fed from them.
net        interval_lost_write_n
connect    spare_51_nand2_a/A      net7206
connect    spare_51_nand2_a/B      net748
connect    spare_51_nand2_a/Y      interval_lost_write_n

net        interval_lost_write
connect    spare_51_inv_a/A        interval_lost_write_n
connect    spare_51_inv_a/Y        interval_lost_write

# The FLAGS select's driver is a nor3_1 beside its one load, so its copy
# on a buf_1 drives the spare buf_4 of cluster 51, which carries it to both
# clusters
net        flags_select
connect    spare_51_buf/A          net3054
connect    spare_51_buf/X          flags_select

net        interval_lost_keep
connect    spare_51_nand2_b/A      interval_lost_write
connect    spare_51_nand2_b/B      flags_select
connect    spare_51_nand2_b/Y      interval_lost_keep

# Next state: set by the sequencer's loss event, else kept unless cleared
net        interval_lost_next_n
connect    spare_51_a21oi/A1       scan_chain_5_247
connect    spare_51_a21oi/A2       interval_lost_keep
connect    spare_51_a21oi/B1       u_ctrl.lost
connect    spare_51_a21oi/Y        interval_lost_next_n

net        interval_lost_next
connect    spare_51_inv_b/A        interval_lost_next_n
connect    spare_51_inv_b/Y        interval_lost_next
connect    spare_51_reg_a/D        interval_lost_next

# FLAGS[1]: read data bit 1 ORed with the FLAGS select and the flag, ahead
# of the buffer that carries it to the read data register
net        read_flags_1
connect    spare_46_a22o/A1        _012269_
connect    spare_46_a22o/A2        spare_46_hi
connect    spare_46_a22o/B1        flags_select
connect    spare_46_a22o/B2        scan_chain_5_247
connect    spare_46_a22o/X         read_flags_1
disconnect rebuffer7421/A
connect    rebuffer7421/A          read_flags_1

# ID[4]: read data bit 4 ORed with the ID select
net        read_id_4
connect    spare_51_a22o/A1        _024003_
connect    spare_51_a22o/A2        spare_51_hi
connect    spare_51_a22o/B1        net7210
connect    spare_51_a22o/B2        spare_51_hi
connect    spare_51_a22o/X         read_id_4
disconnect rebuffer4054/A
connect    rebuffer4054/A          read_id_4
