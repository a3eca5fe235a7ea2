# Decoder mutant equivalence

# read both decoders with their watch
read_slang rtl/infl_pkg.sv rtl/common/infl_sram_512x16.sv rtl/lane/infl_bit_reader.sv rtl/lane/infl_decode_loop.sv rtl/lane/infl_table_build.sv rtl/lane/infl_decoder.sv infl_decoder_mutant.sv decoder_watch.sv table_store_box.sv --top infl_decoder --top infl_decoder_mutant
proc
memory_map
opt_clean
async2sync

# cut out the table store
# Its pins become compared outputs and its read data an input shared by both decoders. That is sound,
# because the data can differ only after the pins have.
expose -evert infl_decoder/t:RM_IHPSG13_1P_512x16_c2_bm_bist infl_decoder_mutant/t:RM_IHPSG13_1P_512x16_c2_bm_bist
design -save both

# prove every register and output pairwise
# The blacklist leaves out fixed_q and the nets it drives alone. The watch net pairs it while the tables
# are built, which is when the decoder reads it.
equiv_make -blacklist decoder.black infl_decoder infl_decoder_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status

# search a trace from zeros for a control
design -load both
miter -equiv -flatten -make_outputs infl_decoder infl_decoder_mutant miter
hierarchy -top miter
sat -seq 6 -set-init-zero -prove trigger 0 -show-outputs miter
