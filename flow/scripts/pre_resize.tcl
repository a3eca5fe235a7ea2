# Before the placement resizer

# Rebuild the buffering of the scan enable as a tree. This step loads the placed
# database without parasitics, so the tree may edit the netlist in the database.
source $::env(INFL_FLOW)/scripts/fanout_tree.tcl
foreach port $::env(INFL_FANOUT_TREE_PORTS) {
  infl_build_fanout_tree $port
}
