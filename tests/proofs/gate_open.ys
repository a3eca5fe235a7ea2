# Decoder clock gate held open two ways

# read both lanes, with the units away from the decoder as black boxes
read_slang rtl/infl_pkg.sv rtl/common/infl_clock_gate.sv rtl/common/infl_sram_512x16.sv rtl/common/infl_sram_2048x64.sv rtl/lane/infl_bit_reader.sv rtl/lane/infl_decode_loop.sv rtl/lane/infl_table_build.sv rtl/lane/infl_decoder.sv rtl/lane/infl_lane_capture.sv rtl/lane/infl_lane_control.sv rtl/lane/infl_lane_copy.sv rtl/lane/infl_lane_crc32.sv rtl/lane/infl_lane_drain.sv rtl/lane/infl_lane_fifo.sv rtl/lane/infl_lane_input_reader.sv rtl/lane/infl_lane_store.sv infl_lane_reference.sv infl_lane_mutant.sv clock_gate_cell.sv table_store_box.sv store_bank_box.sv --top infl_lane_reference --top infl_lane_mutant --blackboxed-module infl_lane_capture --blackboxed-module infl_lane_copy --blackboxed-module infl_lane_drain --blackboxed-module infl_lane_store
proc

# cut both lanes at the black boxes and the table store
# Their pins become compared outputs and their outputs inputs shared by both lanes, which covers whatever
# those units do. The table store's read data can differ only after its accesses have.
expose -evert infl_lane_reference/t:infl_lane_capture infl_lane_reference/t:infl_lane_copy infl_lane_reference/t:infl_lane_drain infl_lane_reference/t:infl_lane_store infl_lane_reference/t:RM_IHPSG13_1P_512x16_c2_bm_bist
expose -evert infl_lane_mutant/t:infl_lane_capture infl_lane_mutant/t:infl_lane_copy infl_lane_mutant/t:infl_lane_drain infl_lane_mutant/t:infl_lane_store infl_lane_mutant/t:RM_IHPSG13_1P_512x16_c2_bm_bist
memory_map
opt_clean

# turn the decoder clock gate into an enable of the decoder's registers
formalff -declockgate
async2sync
opt
design -save both

# prove every register and output pairwise
# The blacklist leaves out the gate's own registers, which feed nothing but the gate.
equiv_make -blacklist gate_open.black infl_lane_reference infl_lane_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status

# search a trace from zeros for a control
design -load both
miter -equiv -flatten -make_outputs infl_lane_reference infl_lane_mutant miter
hierarchy -top miter
sat -seq 6 -set-init-zero -prove trigger 0 -show-outputs miter
