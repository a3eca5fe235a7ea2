# Registers on the tree's trunk nets
#
# With sink clustering, the tree builder hangs a register that forms a cluster of its
# own straight on a branch net of its tree, beside the leaf buffers that the branch
# feeds. Such a branch net runs for hundreds of micrometres to buffer inputs of large
# capacitance, so the register's clock pin takes the trunk's slew: in run "Trial 1.1"
# one lane register sat 440 um from its tree buffer on a 533 um branch and read
# 163 ps at the typical corner against the 150 ps clock slew limit. Each such register
# gets a leaf buffer of its own beside its clock pin, so that every register clock pin
# is driven over a short leaf wire, as the tree gives the others. Timing repair after
# the tree then sees the buffer's delay.
#
# A trunk net here is a clock net driven by a tree buffer (CTS_BUF_LIST) that also
# feeds at least one tree buffer. The register is any sequential standard cell on it
# but a clock gate, which is part of the tree; macros keep their own clock buffers
# (bank_clock.tcl).

proc infl_buffer_trunk_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer $::env(INFL_TRUNK_REGISTER_BUFFER)
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master getName] ni $::env(CTS_BUF_LIST)} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match "sg13g2_*lgcp*" [$master getName]]} {
        lappend registers $iterm
      } elseif {[$master getName] in $::env(CTS_BUF_LIST)} {
        incr buffers
      }
    }
    if {$buffers == 0 || [llength $registers] == 0} continue
    incr nets
    foreach iterm $registers {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        utl::error FLW 995 "No location for the clock pin $pin."
      }
      set name "trunk_buffer_${count}_"
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name $name \
        -net_name "${name}_clk" -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      # insert_buffer appends a number to the names that it is given
      set new_net [$iterm getNet]
      set new_driver [expr {$new_net eq "NULL" ? "NULL" : [$new_net getFirstOutput]}]
      if {$new_net eq $net || $new_driver eq "NULL"
          || ![string match "${name}*" [[$new_driver getInst] getName]]} {
        utl::error FLW 996 "insert_buffer put no buffer $name before $pin."
      }
      $new_net setSigType CLOCK
      utl::info FLW 997 "Leaf buffer [[$new_driver getInst] getName] for $pin on the trunk net [$net getName]."
      incr count
    }
  }
  utl::info FLW 998 "Buffered $count registers on $nets trunk nets of the clock tree."
  return $count
}
