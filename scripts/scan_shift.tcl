# Netlist for the scan shift simulation

read_db $::env(SCAN_SHIFT_DB)

# Leave out cells without signal pins (fill and decap)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
if {[llength $physical]} {
  puts "scan shift: leaving out the instances of $physical"
}

write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
