source [file join [file dirname [info script]] .. constraints fast func.sdc]

# TREE CLOCKS
# Synthesis times clocks as ideal, and behind each controller's gates it traces the clock through the
# gate's latch, which puts capture edges of the functional clocks near zero (SRAM reads were given
# -0.5 ns). A combinational clock on each tree root gives every unit register one clock of its own.
create_generated_clock -name sym_clk_tree -combinational -source [get_ports sym_clk] -master_clock sym_clk \
  [get_pins u_occ_sym.u_tree_or.u_cell/X]
create_generated_clock -name rx_clk_tree -combinational -source [get_ports rx_clk] -master_clock rx_clk \
  [get_pins u_occ_rx.u_tree_or.u_cell/X]
create_generated_clock -name pclk_tree -combinational -source [get_ports pclk] -master_clock pclk \
  [get_pins u_pclk_tm.u_tree_or.u_cell/X]

# SYM_CLK
set_clock_uncertainty -setup 0.25 [get_clocks sym_clk_tree]

# RX_CLK
set_clock_uncertainty -setup 0.31 [get_clocks rx_clk_tree]

# PCLK
set_clock_uncertainty -setup 0.25 [get_clocks pclk_tree]

set_clock_uncertainty -hold 0.05 [get_clocks {sym_clk_tree rx_clk_tree pclk_tree}]

# CROSSINGS
# The same pairs as in functional mode, between the tree clocks
bound_crossing sym_clk_tree rx_clk_tree
bound_crossing rx_clk_tree sym_clk_tree
bound_crossing sym_clk_tree pclk_tree
bound_crossing pclk_tree sym_clk_tree
bound_crossing rx_clk_tree pclk_tree
