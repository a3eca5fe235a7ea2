# After global placement

# Move the top's registers out of the channels and the corridor, ahead of the chains
if {[info exists ::env(INFL_REGION_REGISTERS)]} {
  source $::env(INFL_FLOW)/scripts/region_registers.tcl
  infl_move_region_registers
}

# Stitch the scan chains first, so that no chain reaches a spare flop
source $::env(INFL_FLOW)/scripts/scan_stitch.tcl
source $::env(INFL_FLOW)/scripts/spare_cells.tcl
