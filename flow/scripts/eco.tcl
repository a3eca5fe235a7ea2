# Timing ECO on the routed block

# Repair the last setup, hold and electrical misses on the routed database, timed with
# the sign-off command's own parasitics at its slow and fast corners, then route the
# changed nets again and refill. Every setting comes from the environment that
# flow/flow.mk passes.
source $::env(INFL_FLOW)/scripts/repair_chains.tcl
source $::env(INFL_FLOW)/scripts/port_buffers.tcl
source $::env(INFL_FLOW)/scripts/eco_electrical.tcl

# corners and libraries
define_corners slow fast
foreach lib $::env(INFL_ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(INFL_ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INFL_ECO_IN)/6_final.odb
set block [ord::get_db_block]
infl_name_port_nets $block

# Rename any cell that shares its name with a net, which a netlist can't hold and which
# left those nets without parasitics in sign-off (the top's first clock roots)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_root"
    utl::info FLW 942 "Renamed cell $name to ${name}_root."
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires before the constraints, because port budgets count from the
# measured clock arrival
read_spef -corner slow $::env(INFL_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(INFL_ECO_SPEF)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
source $::env(INFL_ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
eco_report before

# Note each net's pins with their cells' masters and places, to find the nets that the
# repair touches: added, resized or moved cells, and nets joined by a removed buffer
proc eco_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [eco_signature $net] }
}

# Buffer each output of the listed macros whose extracted load passes the given bound.
# repair_design leaves such nets alone here: it judges loads from its own wire estimate,
# which puts a long macro output net under the limit that extraction shows it over. The
# buffer goes at the pin and drives the rest of the net.
proc infl_buffer_macro_outputs {block masters bound cell prefix} {
  set scene [sta::cmd_scene]
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set net [get_nets -of_objects $pin]
      set load [expr {[$net capacitance $scene max] * 1e12}]
      if {$load <= $bound} continue
      lassign [$iterm getAvgXY] ok x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -buffer_name "${prefix}_$count" \
        -net_name "${prefix}_$count" -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      utl::info FLW 943 "Buffered [get_full_name $pin], [format %.1f [expr {$load * 1000}]] fF."
      incr count
    }
  }
  utl::info FLW 944 "Buffered $count macro outputs over [expr {$bound * 1000}] fF."
}

# Strengthen the driver of each input of the listed macros whose extracted slew passes
# the given bound: a buffer is sized up in place, and any other driver gets a buffer at
# the pin. repair_design misses these for the same reason as the outputs above.
proc infl_strengthen_macro_inputs {block masters bound cell prefix} {
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew <= $bound} continue
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set driver_cell [get_cells -of_objects $driver]
      if {[string match "sg13g2_buf_*" [get_property $driver_cell ref_name]]} {
        replace_cell $driver_cell $cell
      } else {
        lassign [$iterm getAvgXY] ok x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name "${prefix}_$count" \
          -net_name "${prefix}_$count" -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      utl::info FLW 945 "Strengthened the driver of [get_full_name $pin], [format %.3f $slew] ns."
      incr count
    }
  }
  utl::info FLW 946 "Strengthened $count macro input drivers over $bound ns."
}

# Speed up the clock of registers that arrive late, each on its own: the longest wire on
# its clock path gets a repeater at its middle, and the buffer that drives that wire
# moves one level up the tree. A few top registers in the channel between lanes 0
# and 1 hung from the west region's tree by 1.3 mm of wire and arrived 0.52 ns after
# the mean (run "Top 11"); in the lane, eight u_copy/u_writes registers behind a
# 0.3 pF branch of the copy clock's tree in the column beside the banks arrived
# 0.513 ns after the mean of the port registers at sign-off's slow corner (bar 0.50;
# release 1.1's first clean run), where earlier runs had them 0.44 to 0.46 ns late.
# Lateness is taken from the mean of the clock pins of every register on clk, with
# the constraints' late derate, at the slow corner of sign-off's extraction.
proc infl_late_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc infl_clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [get_pins -of_objects $net -filter "direction == output"]
}

proc infl_speed_late_clocks {block bar cell prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [infl_late_clock_arrival $pin]}] }
  set mean [expr {$total / [llength $pins]}]
  set done {}
  set count 0
  foreach pin $pins {
    set late [expr {[infl_late_clock_arrival $pin] - $mean}]
    if {$late <= $bar} continue

    # find the clock path's longest wire
    set load $pin
    set worst_delay 0.0
    set worst_load {}
    while 1 {
      set driver [infl_clock_driver $load]
      if {$driver eq "" || [$driver is_top_level_port]} break
      set delay [expr {[infl_late_clock_arrival $load] - [infl_late_clock_arrival $driver]}]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst_load $load
      }
      set input [get_pins -quiet [get_full_name [$driver instance]]/A]
      if {$input eq ""} break
      set load $input
    }
    if {$worst_load eq ""} continue
    set driver [infl_clock_driver $worst_load]
    set driver_name [get_full_name [$driver instance]]
    if {[dict exists $done $driver_name]} continue
    dict set done $driver_name 1

    # repeater at the wire's middle
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set load_inst [sta::sta_to_db_inst [$worst_load instance]]
    lassign [$driver_inst getLocation] x0 y0
    lassign [$load_inst getLocation] x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $worst_load -buffer_name "${prefix}_$count" \
      -net_name "${prefix}_$count" -location [list $x $y]

    # the wire's driver one level up, where that net has room
    set input [$driver_inst findITerm A]
    set upper [infl_clock_driver [get_pins $driver_name/A]]
    set moved "stays"
    if {$upper ne "" && ![$upper is_top_level_port]} {
      set upper_inst [sta::sta_to_db_inst [$upper instance]]
      set upper_net [[$upper_inst findITerm A] getNet]
      if {$upper_net ne "NULL" && [llength [$upper_net getITerms]] < 8} {
        $input disconnect
        $input connect $upper_net
        set moved "moves to [$upper_net getName]"
      }
    }
    utl::info FLW 977 [format "Clock of %s %.0f ps late: repeater %s_%d on %.0f ps of wire to %s; %s %s" \
      [get_full_name $pin] [expr {$late * 1000}] $prefix $count [expr {$worst_delay * 1000}] \
      [get_full_name $worst_load] $driver_name $moved]
    incr count
  }
  utl::info FLW 978 "Sped up $count clock paths of registers over [format %.0f [expr {$bar * 1000}]] ps late."
}

# repair
remove_fillers
if {[info exists ::env(INFL_ECO_LATE_CLOCK)]} {
  infl_speed_late_clocks $block $::env(INFL_ECO_LATE_CLOCK) $::env(INFL_ECO_CLOCK_CELL) \
    "[file tail $::env(INFL_ECO_OUT)]_clock"
}
set_dont_use $::env(DONT_USE_CELLS)

# Put back any missing scan port buffer, and keep every cell on a port net out of the
# repair, so that no move takes a port buffer away
infl_buffer_scan_ports $block
set port_cells {}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  lappend port_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} { lappend port_cells $inst }
  }
}
set port_cells [lsort -unique $port_cells]
foreach inst $port_cells { $inst setDoNotTouch 1 }
utl::info FLW 947 "Holding [llength $port_cells] port cells."
if {[info exists ::env(INFL_ECO_MACROS)]} {
  infl_buffer_macro_outputs $block $::env(INFL_ECO_MACROS) $::env(INFL_ECO_MACRO_LOAD) \
    $::env(INFL_ECO_MACRO_BUFFER) "[file tail $::env(INFL_ECO_OUT)]_macro_out"
  infl_strengthen_macro_inputs $block $::env(INFL_ECO_MACROS) $::env(INFL_ECO_MACRO_SLEW) \
    $::env(INFL_ECO_MACRO_BUFFER) "[file tail $::env(INFL_ECO_OUT)]_macro_in"
}
# repair_design sizes the buffers that it adds on wire-load models here (EST-0027), which
# see no wire: it put a drive-1 buffer on 6 mm of a merger net of the top (run "Top 9").
# The last round leaves it out and mends such a net by sizing on the extraction.
# It still put an sg13g2_buf_1 on a 0.63 pF merger net of the top in a second round
# (3.99 ns of slew, -0.35 ns at bytes_west[6] on the next extraction; release 1.1's
# first clean run), so it adds none of INFL_ECO_WEAK_BUFFERS.
if {$::env(INFL_ECO_REPAIR_DESIGN)} {
  set weak [get_lib_cells $::env(INFL_ECO_WEAK_BUFFERS)]
  set_dont_use $weak
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  unset_dont_use $weak
}
repair_timing -setup -setup_margin $::env(INFL_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
infl_remove_buffer_chains
repair_timing -setup -setup_margin $::env(INFL_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
  -sequence "unbuffer,sizeup,swap,clone,split"
# Hold repair only adds cells. It runs with the port cells free and the port nets held
# instead, so that a delay cell can follow a port buffer but never come between the
# port and its buffer. With the buffer held, it tried to buffer the port itself and
# stopped (RSZ-3009 on scan_in[0], run "Lane 6").
foreach inst $port_cells { $inst setDoNotTouch 0 }
foreach net $port_nets { $net setDoNotTouch 1 }
# Hold repair may spend setup down to INFL_ECO_HOLD_SETUP_MARGIN (default 0); the top
# keeps room there for the fill on its capture clocks (flow/flow.mk).
set hold_setup_margin 0.0
if {[info exists ::env(INFL_ECO_HOLD_SETUP_MARGIN)]} {
  set hold_setup_margin $::env(INFL_ECO_HOLD_SETUP_MARGIN)
}
unset_dont_use $::env(INFL_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(INFL_ECO_HOLD_MARGIN) -setup_margin $hold_setup_margin
set_dont_use $::env(INFL_DELAY_CELLS)
# Electrical misses on the extraction that the repair above leaves, with the port nets
# still held
infl_mend_electrical $block sg13g2_buf_4 "[file tail $::env(INFL_ECO_OUT)]_mend"
foreach net $port_nets { $net setDoNotTouch 0 }
detailed_placement
check_placement -verbose
eco_report "after repair"

# Drop the wires of every net whose pins changed
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
utl::info FLW 940 "ECO reroutes $touched nets."

# Route the changed nets. Incremental global routing can't start from this database
# (GRT-0703), so global routing runs whole for fresh guides, and the detailed router
# keeps every wire that is left and routes only the nets without one.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PLATFORM_DIR)/route_adjustments.tcl
global_route
detailed_route -verbose 0

# Rerouted nets can break antenna rules again: repair and route again, as ORFS does
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -verbose 0
  incr rounds
}
if {[check_antennas]} {
  utl::warn FLW 941 "ECO leaves antenna violations after $rounds rounds."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(INFL_ECO_OUT)
write_db $::env(INFL_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(INFL_ECO_OUT)/6_1_fill.sdc
puts "Wrote $::env(INFL_ECO_OUT)/6_1_fill.odb"
