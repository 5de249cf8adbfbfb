change,pin,net
# COMPACT OUTLINE
# The same change as the released outline's list, on the compact outline's spare groups. The pclk groups
# keep their names, because in the compact table u_spare_pclk_03, _02 and _01 are again the three nearest
# u_apb's read data registers, in that order, and u_spare_pclk_00 is again the farthest and stays free.
# The sym groups are those on the way from tx_valid (lower west edge) through the bank corridor to u_apb.
#
# role                                                 released          compact
# word decode, TX_SEEN synchronizer, PRDATA[1] and [3] u_spare_pclk_03   u_spare_pclk_03
# scratch 0 and 1, read strobe, PSLVERR, PRDATA[0]     u_spare_pclk_02   u_spare_pclk_02
# scratch 2, write strobe, PRDATA[2]                   u_spare_pclk_01   u_spare_pclk_01
# TX_SEEN flop beside tx_valid, its buffer             u_spare_sym_09    u_spare_sym_04
# first repeater                                       u_spare_sym_12    u_spare_sym_14
# second repeater                                      u_spare_sym_26    u_spare_sym_11
# third repeater                                       u_spare_sym_43    u_spare_sym_29
# fourth repeater                                      u_spare_sym_51    u_spare_sym_43
#
# The crossing's hops are 170 to 484 um between group places (Manhattan), against 307 to 627 um on the
# released outline, so that no hop is longer than the released chain's longest and the 6.3 ns bound of the
# fast grade keeps its margin.

# WORD DECODE
# apb_paddr[11:2] is 0x011 (0x044)
connect,u_spare_pclk_03.u_nor4/A,signal:apb_paddr[8]
connect,u_spare_pclk_03.u_nor4/B,signal:apb_paddr[9]
connect,u_spare_pclk_03.u_nor4/C,signal:apb_paddr[10]
connect,u_spare_pclk_03.u_nor4/D,signal:apb_paddr[11]
drive,u_spare_pclk_03.u_nor4/Y,new:trial_upper_zero
connect,u_spare_pclk_03.u_nor3/A,signal:apb_paddr[3]
connect,u_spare_pclk_03.u_nor3/B,signal:apb_paddr[4]
connect,u_spare_pclk_03.u_nor3/C,signal:apb_paddr[5]
drive,u_spare_pclk_03.u_nor3/Y,new:trial_middle_zero
connect,u_spare_pclk_03.u_and4/A,new:trial_upper_zero
connect,u_spare_pclk_03.u_and4/B,new:trial_middle_zero
connect,u_spare_pclk_03.u_and4/C,signal:apb_paddr[2]
connect,u_spare_pclk_03.u_and4/D,signal:apb_paddr[6]
drive,u_spare_pclk_03.u_and4/X,new:trial_word_ones
connect,u_spare_pclk_03.u_nor2b_0/A,signal:apb_paddr[7]
connect,u_spare_pclk_03.u_nor2b_0/B_N,new:trial_word_ones
drive,u_spare_pclk_03.u_nor2b_0/Y,new:trial_at_word

# SETUP PHASE AND READ
connect,u_spare_pclk_02.u_nor2b_0/A,signal:apb_penable
connect,u_spare_pclk_02.u_nor2b_0/B_N,signal:apb_psel
drive,u_spare_pclk_02.u_nor2b_0/Y,new:trial_setup
connect,u_spare_pclk_02.u_nor2b_1/A,signal:apb_pwrite
connect,u_spare_pclk_02.u_nor2b_1/B_N,new:trial_setup
drive,u_spare_pclk_02.u_nor2b_1/Y,new:trial_read_setup
connect,u_spare_pclk_02.u_and2_0/A,new:trial_read_setup
connect,u_spare_pclk_02.u_and2_0/B,new:trial_at_word
drive,u_spare_pclk_02.u_and2_0/X,new:trial_read

# ERROR RESPONSE
# u_apb.pslverr_q holds the complement of PSLVERR, so the word's setup phase sets it.
connect,u_spare_pclk_02.u_and2_1/A,new:trial_setup
connect,u_spare_pclk_02.u_and2_1/B,new:trial_at_word
drive,u_spare_pclk_02.u_and2_1/X,new:trial_setup_at_word
connect,u_spare_pclk_02.u_or2/A,new:trial_setup_at_word
connect,u_spare_pclk_02.u_or2/B,pin:u_apb.pslverr_q/D
drive,u_spare_pclk_02.u_or2/X,new:trial_pslverr_next
move,u_apb.pslverr_q/D,new:trial_pslverr_next

# WRITE STROBE
# The complement of PSLVERR is the write strobe's own qualifier.
connect,u_spare_pclk_02.u_and4/A,signal:apb_psel
connect,u_spare_pclk_02.u_and4/B,signal:apb_penable
connect,u_spare_pclk_02.u_and4/C,signal:apb_pwrite
connect,u_spare_pclk_02.u_and4/D,signal:apb_pstrb[0]
drive,u_spare_pclk_02.u_and4/X,new:trial_access
connect,u_spare_pclk_01.u_and4/A,new:trial_access
connect,u_spare_pclk_01.u_and4/B,new:trial_at_word
connect,u_spare_pclk_01.u_and4/C,pin:u_apb.pslverr_q/Q
drive,u_spare_pclk_01.u_and4/X,new:trial_write

# SCRATCH BITS
connect,u_spare_pclk_02.u_mux2/A0,pin:u_spare_pclk_02.u_flop0/Q
connect,u_spare_pclk_02.u_mux2/A1,signal:apb_pwdata[0]
connect,u_spare_pclk_02.u_mux2/S,new:trial_write
drive,u_spare_pclk_02.u_mux2/X,new:trial_scratch_next_0
connect,u_spare_pclk_02.u_flop0/D,new:trial_scratch_next_0
connect,u_spare_pclk_02.u_flop0/RESET_B,signal:u_pclk_reset_sync.u_bypass/X
connect,u_spare_pclk_03.u_mux2/A0,pin:u_spare_pclk_02.u_flop1/Q
connect,u_spare_pclk_03.u_mux2/A1,signal:apb_pwdata[1]
connect,u_spare_pclk_03.u_mux2/S,new:trial_write
drive,u_spare_pclk_03.u_mux2/X,new:trial_scratch_next_1
connect,u_spare_pclk_02.u_flop1/D,new:trial_scratch_next_1
connect,u_spare_pclk_02.u_flop1/RESET_B,signal:u_pclk_reset_sync.u_bypass/X
connect,u_spare_pclk_01.u_mux2/A0,pin:u_spare_pclk_01.u_flop0/Q
connect,u_spare_pclk_01.u_mux2/A1,signal:apb_pwdata[2]
connect,u_spare_pclk_01.u_mux2/S,new:trial_write
drive,u_spare_pclk_01.u_mux2/X,new:trial_scratch_next_2
connect,u_spare_pclk_01.u_flop0/D,new:trial_scratch_next_2
connect,u_spare_pclk_01.u_flop0/RESET_B,signal:u_pclk_reset_sync.u_bypass/X

# TX_SEEN
# Set by tx_valid next to its port and held until the sym reset
connect,u_spare_sym_04.u_or2/A,pin:u_spare_sym_04.u_flop0/Q
connect,u_spare_sym_04.u_or2/B,signal:tx_valid
drive,u_spare_sym_04.u_or2/X,new:trial_tx_seen_next
connect,u_spare_sym_04.u_flop0/D,new:trial_tx_seen_next
connect,u_spare_sym_04.u_flop0/RESET_B,signal:u_sym_reset_sync.u_bypass/X

# The level crosses the die to u_apb through the buffers of four groups on the way, 170 to 484 um apart.
connect,u_spare_sym_04.u_buf/A,pin:u_spare_sym_04.u_flop0/Q
drive,u_spare_sym_04.u_buf/X,new:trial_tx_seen_0
connect,u_spare_sym_14.u_buf/A,new:trial_tx_seen_0
drive,u_spare_sym_14.u_buf/X,new:trial_tx_seen_1
connect,u_spare_sym_11.u_buf/A,new:trial_tx_seen_1
drive,u_spare_sym_11.u_buf/X,new:trial_tx_seen_2
connect,u_spare_sym_29.u_buf/A,new:trial_tx_seen_2
drive,u_spare_sym_29.u_buf/X,new:trial_tx_seen_3
connect,u_spare_sym_43.u_buf/A,new:trial_tx_seen_3
drive,u_spare_sym_43.u_buf/X,new:trial_tx_seen_4

# Two-flop synchronizer into pclk, on the sym reset released on pclk as the status events are
connect,u_spare_pclk_03.u_flop0/D,new:trial_tx_seen_4
connect,u_spare_pclk_03.u_flop0/RESET_B,signal:u_sym_reset_pclk.u_bypass/X
connect,u_spare_pclk_03.u_flop1/D,pin:u_spare_pclk_03.u_flop0/Q
connect,u_spare_pclk_03.u_flop1/RESET_B,signal:u_sym_reset_pclk.u_bypass/X

# READ DATA
# Each bit ORs the word's read term into the old next state, which is 0 at an unmapped word.
connect,u_spare_pclk_02.u_a21o/A1,new:trial_read
connect,u_spare_pclk_02.u_a21o/A2,pin:u_spare_pclk_02.u_flop0/Q
connect,u_spare_pclk_02.u_a21o/B1,pin:u_apb.prdata_q[0]/D
drive,u_spare_pclk_02.u_a21o/X,new:trial_prdata_next_0
move,u_apb.prdata_q[0]/D,new:trial_prdata_next_0
connect,u_spare_pclk_03.u_a21o/A1,new:trial_read
connect,u_spare_pclk_03.u_a21o/A2,pin:u_spare_pclk_02.u_flop1/Q
connect,u_spare_pclk_03.u_a21o/B1,pin:u_apb.prdata_q[1]/D
drive,u_spare_pclk_03.u_a21o/X,new:trial_prdata_next_1
move,u_apb.prdata_q[1]/D,new:trial_prdata_next_1
connect,u_spare_pclk_01.u_a21o/A1,new:trial_read
connect,u_spare_pclk_01.u_a21o/A2,pin:u_spare_pclk_01.u_flop0/Q
connect,u_spare_pclk_01.u_a21o/B1,pin:u_apb.prdata_q[2]/D
drive,u_spare_pclk_01.u_a21o/X,new:trial_prdata_next_2
move,u_apb.prdata_q[2]/D,new:trial_prdata_next_2
connect,u_spare_pclk_03.u_and2_0/A,new:trial_read
connect,u_spare_pclk_03.u_and2_0/B,pin:u_spare_pclk_03.u_flop1/Q
drive,u_spare_pclk_03.u_and2_0/X,new:trial_read_seen
connect,u_spare_pclk_03.u_or2/A,new:trial_read_seen
connect,u_spare_pclk_03.u_or2/B,pin:u_apb.prdata_q[3]/D
drive,u_spare_pclk_03.u_or2/X,new:trial_prdata_next_3
move,u_apb.prdata_q[3]/D,new:trial_prdata_next_3
