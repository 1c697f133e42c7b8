# ------------------------------------------------------------------------------
# miter.tcl
# Path miter as an and-inverter graph for the prover
# ------------------------------------------------------------------------------

# PROOF_DIR holds the mutant copies and takes the graph.
yosys -import
set proof_dir $::env(PROOF_DIR)

read_slang --top path_miter \
    rtl/macros/fakeram7_256x32.v rtl/macros/fakeregfile_32x46.v \
    rtl/csf_history_ram.sv rtl/csf_coef_ram.sv rtl/csf_tap_column.sv rtl/csf_filter_path.sv \
    $proof_dir/csf_tap_column_mutant.sv $proof_dir/csf_filter_path_mutant.sv \
    tb/proofs/path_miter.sv
prep -top path_miter
chformal -lower
flatten

# The macros become registers, so that the graph holds their words. Unknown
# bits of unused read multiplexer arms are folded away.
memory_map
opt -mux_undef
techmap
opt -fast
dffunmap

# The ports of the miter are free in every cycle.
setundef -undriven -anyseq

# Every register of both paths starts at zero.
zinit -all
aigmap
opt_clean
write_aiger -zinit $proof_dir/miter.aig
