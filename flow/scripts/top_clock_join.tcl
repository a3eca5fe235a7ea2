# Top clock roots after the tree

# Join every clock root whose input the tree builder left open back to the port. The
# tree builder takes the roots as sinks of the port's net and, in this release, left two
# of the three unconnected, with the regions' registers unclocked.
proc infl_join_clock_roots {block} {
  set port_net [[$block findBTerm clk] getNet]
  set joined 0
  foreach name {clk_lanes_root clk_west_root clk_east_root} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} continue
    $input connect $port_net
    incr joined
  }
  utl::info FLW 943 "Joined $joined clock roots to the clock port."
  return $joined
}
