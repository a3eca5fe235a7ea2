# Netlist and parasitics of one level

set out $::env(FLAT_OUT)
set level $::env(FLAT_LEVEL)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]
puts "flat: design [$block getName]"

# Sort the masters in use into cells, blocks and physical-only cells
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  if {[$master isBlock]} {
    puts "flat: block $name $count"
    continue
  }
  if {[get_lib_cells -quiet */$name] ne ""} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      error "$name has signal pins but no Liberty cell"
    }
  }
  lappend physical $name
}
puts "flat: instances [llength [$block getInsts]]"
puts "flat: physical [llength $physical]"

# Find whether the clock tree is built
# Before the tree one net clocks thousands of registers. The tree's leaf clusters
# hold 8 and the kit's fanout limit is 8, so a net with more than 32 means no tree.
set clocked {}
foreach pin [all_registers -clock_pins] {
  dict incr clocked [get_full_name [get_nets -of_objects $pin]]
}
set widest 0
dict for {net count} $clocked {
  set widest [expr {max($widest, $count)}]
}
puts "flat: registers_on_one_clock_net $widest"
puts "flat: clock_tree [expr {$widest <= 32 ? "built" : "none"}]"

# Find whether the level is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "flat: routed $routed"

# Check that no net takes the name of a port it is not on
# Verilog joins a net to the port of its name, so such a net would short the port.
set clashes {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  set port_net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {$port_net eq "NULL"} {
    lappend clashes "[$bterm getName] (port unconnected)"
  } elseif {[$net getName] ne [$port_net getName]} {
    lappend clashes "[$bterm getName] (port net [$port_net getName])"
  }
}
if {[llength $clashes]} {
  error "nets named as ports they are not on: [join $clashes {, }]"
}

# Write the netlist without physical-only cells
if {[llength $physical]} {
  write_verilog -remove_cells $physical $out/$level.v
} else {
  write_verilog $out/$level.v
}
puts "flat: wrote $out/$level.v"

# Extract a routed level, estimate a placed one
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
  write_spef $out/$level.spef
  puts "flat: parasitics extracted"
} else {
  source $::env(FLAT_PLATFORM)/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$level.spef
  puts "flat: parasitics estimated"
}
puts "flat: wrote $out/$level.spef"
