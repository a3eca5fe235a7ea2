# Test of the ECO rounds' electrical mend (flow/scripts/eco_electrical.tcl) on cells and
# nets whose names the database keeps with escapes (tests/cases/eco_names.v). The limits
# below give one fanout miss (ten loads on u_x.drv[0], against 8), one capacitance miss
# (u_z.q[1][2], a drive-1 buffer, into 0.5 pF, against its 0.3 pF) and one slew miss that a port drives (b). The
# mend must clear the first two, leave the third with a warning, and not stop.
# openroad -no_init -exit tests/eco_names.tcl, with INFL_ROOT and PDK_ROOT set.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(INFL_ROOT)/tests/cases/eco_names.v
link_design eco_names
initialize_floorplan -die_area {0 0 200 200} -core_area {10 10 190 190} -site CoreSite
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step 0
foreach inst [$block getInsts] {
  $inst setLocation [expr {(20 + 10 * ($step % 10)) * $dbu}] [expr {(20 + 50 * ($step / 10)) * $dbu}]
  $inst setPlacementStatus PLACED
  incr step
}
create_clock -name clk -period 10
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_max_fanout 8 [current_design]
set_input_transition 3.0 [get_ports b]
set_load 0.5 [get_ports z]

source $::env(INFL_ROOT)/flow/scripts/eco_electrical.tcl
infl_mend_electrical $block sg13g2_buf_4 eco_names_mend

set failed 0
foreach {kind expected} {max_fanout 0 max_capacitance 0 max_slew 1} {
  set misses [llength [infl_electrical_violators $kind]]
  puts "eco_names: $kind violators $misses, expected $expected"
  if {$misses != $expected} { set failed 1 }
}
set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins {u_x.drv[0]/X}]] -filter "direction == input"]]
puts "eco_names: u_x.drv\[0\] drives $fanout loads"
if {$fanout > 8} { set failed 1 }
if {$failed} {
  puts "eco_names: FAIL"
  exit 1
}
puts "eco_names: PASS"
