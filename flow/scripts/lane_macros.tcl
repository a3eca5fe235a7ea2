# Lane macro placement

source $::env(INFL_FLOORPLAN_TCL)
set block [ord::get_db_block]

# Collect the store banks and the table SRAM by master
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::infl_fp(bank_master)} {
    lappend banks [$inst getName]
  } elseif {$master eq $::infl_fp(table_master)} {
    lappend tables [$inst getName]
  }
}
if {[llength $banks] != [llength $::infl_fp(bank_slots)] || [llength $tables] != 1} {
  utl::error FLW 901 "expected [llength $::infl_fp(bank_slots)] banks and one table SRAM, found [llength $banks] and [llength $tables]"
}

# Place banks by bank number, lowest first, in slot order
foreach name [lsort -dictionary $banks] slot $::infl_fp(bank_slots) {
  lassign $slot label x y orient
  puts "Placing $name at $label ($x, $y) $orient"
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

lassign $::infl_fp(table_slot) label x y orient
puts "Placing [lindex $tables 0] in the band ($x, $y) $orient"
place_macro -macro_name [lindex $tables 0] -location [list $x $y] -orientation $orient

# Block halos and the strips beside the banks for placement. The table's keep-out
# follows the table as placed, since place_macro moves it onto its own grid.
set dbu [$block getDbUnitsPerMicron]
set table_box [[$block findInst [lindex $tables 0]] getBBox]
foreach keepout $::infl_fp(keepouts) {
  lassign $keepout label x0 y0 x1 y1
  if {$label eq "halo_table"} {
    set x0 [expr {[$table_box xMin] / double($dbu) - $::infl_fp(halo)}]
    set y0 [expr {[$table_box yMin] / double($dbu) - $::infl_fp(halo)}]
    set x1 [expr {[$table_box xMax] / double($dbu) + $::infl_fp(halo)}]
    set y1 [expr {[$table_box yMax] / double($dbu) + $::infl_fp(halo)}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  puts "Keep-out $label ($x0, $y0) to ($x1, $y1)"
}
