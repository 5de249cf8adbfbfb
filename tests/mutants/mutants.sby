[tasks]
bin_pass_end bin
bin_pass_end_bad bin
seq_load_start
seq_load_start_bad load
seq_load_half load
seq_load_half_bad load

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
bin_pass_end: read_slang --ignore-assertions ec_pkg.sv ec_bin.sv ec_bin_datapath.sv ec_bin_dot.sv ec_bin_mul.sv ec_bin_recip.sv ec_clock_gate.sv kit_cells.sv bin_pass_end.sv --top ec_bin
bin_pass_end_bad: read_slang --ignore-assertions -D BUSY_FIRST_STAGE=17 ec_pkg.sv ec_bin.sv ec_bin_datapath.sv ec_bin_dot.sv ec_bin_mul.sv ec_bin_recip.sv ec_clock_gate.sv kit_cells.sv bin_pass_end.sv --top ec_bin
seq_load_start: read_slang --ignore-assertions ec_pkg.sv ec_seq.sv ec_seq_init.sv ec_seq_load.sv ec_seq_start.sv ec_clock_gate.sv kit_cells.sv seq_load_start.sv --top ec_seq
seq_load_start_bad: read_slang --ignore-assertions ec_pkg.sv ec_seq_load.sv ec_clock_gate.sv kit_cells.sv seq_load_start.sv --top ec_seq_load
seq_load_half: read_slang --ignore-assertions ec_pkg.sv ec_seq_load.sv ec_clock_gate.sv kit_cells.sv seq_load_half.sv --top ec_seq_load
seq_load_half_bad: read_slang --ignore-assertions -D HALF_FROM_OTHER_PORT ec_pkg.sv ec_seq_load.sv ec_clock_gate.sv kit_cells.sv seq_load_half.sv --top ec_seq_load
read_verilog -sv -formal -overwrite proof_check.v
bin: prep -top ec_bin
seq_load_start: prep -top ec_seq
load: prep -top ec_seq_load
flatten
delete -port o:*
opt_clean

[files]
rtl/ec_pkg.sv
rtl/ec_bin.sv
rtl/ec_bin_datapath.sv
rtl/ec_bin_dot.sv
rtl/ec_bin_mul.sv
rtl/ec_bin_recip.sv
rtl/ec_clock_gate.sv
rtl/ec_seq.sv
rtl/ec_seq_init.sv
rtl/ec_seq_load.sv
rtl/ec_seq_start.sv
tests/models/kit_cells.sv
tests/mutants/proof_check.v
tests/mutants/bin_pass_end.sv
tests/mutants/seq_load_start.sv
tests/mutants/seq_load_half.sv
