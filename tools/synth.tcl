# Synthesis of the block with gatesyn, for the flow's make include.
# Environment: DESIGN, RTL_FILES, SYNTH_SDC, SYNTH_DIR, THREADS, KIT_LIB_SLOW, KIT_MACRO_LIBS, KIT_LEFS.

source flow/settings.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the cells come before the SRAMs.
read_liberty $::env(KIT_LIB_SLOW)
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::flow(dont_use)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}

# SOURCES
read_rtl -top $::env(DESIGN) -unit_per_file -ignore_assertions {*}$::env(RTL_FILES)

# SETTINGS
# Registers keep their RTL names and are neither merged nor dropped as constants, so that the sign-off
# comparison with the RTL can pair them. Stored values keep their polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist $out/$::env(DESIGN).v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
