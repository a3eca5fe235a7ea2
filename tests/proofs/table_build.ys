# Table build mutant equivalence

# read both modules
read_slang rtl/lane/infl_table_build.sv infl_table_build_mutant.sv --top infl_table_build --top infl_table_build_mutant
proc
opt_clean
async2sync
design -save both

# prove every register and output pairwise
# The nets in the blacklist carry the changed bit, so they differ by design and are left unpaired.
equiv_make -blacklist table_build.black infl_table_build infl_table_build_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status

# search a trace from zeros for a control
design -load both
miter -equiv -flatten -make_outputs infl_table_build infl_table_build_mutant miter
hierarchy -top miter
sat -seq 4 -set-init-zero -prove trigger 0 -show-outputs miter
