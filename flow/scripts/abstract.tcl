# Abstract views of a level

# Write one Liberty view of the level INFL_ABSTRACT_DESIGN for the corner in
# INFL_ABSTRACT_CORNER, and its LEF, from the database in INFL_ABSTRACT_ODB. One corner per
# session, since with several loaded the fast view gets the slow corner's clock-to-output.
set design $::env(INFL_ABSTRACT_DESIGN)
set corner $::env(INFL_ABSTRACT_CORNER)
set out $::env(INFL_ABSTRACT_DIR)
foreach lib $::env(INFL_ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(INFL_ABSTRACT_ODB)

# Choose the level's layer RC table, since make runs this outside ORFS without DESIGN_NAME
set ::env(DESIGN_NAME) $design

set routed [expr {[info exists ::env(INFL_ABSTRACT_SPEF)] && $::env(INFL_ABSTRACT_SPEF) ne ""}]
set tree [string match "*4_cts*" [file tail $::env(INFL_ABSTRACT_ODB)]]

# Read the routed block's extracted wires, or estimate them after the tree, before the
# constraints, because port budgets count from the measured clock arrival. Views from
# the tree stage let the top build its own tree before the lane is routed; their
# latency is an estimate.
if {$routed} {
  read_spef $::env(INFL_ABSTRACT_SPEF)
  set ::clock_tree_built 1
} elseif {$tree} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 1
}

# Read the constraints without port drivers, because write_timing_model counts the
# clock port's driving cell into every arc
set source [open $::env(INFL_ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set copy [file join $out ${design}_abstract_$corner.sdc]
set sink [open $copy w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $copy

if {$routed || $tree} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree the lane's clock net is one unbuffered net of some 8,000 pins, so the
  # view is written with an ideal clock: clock wires carry no RC and the clock gates,
  # each driving thousands of flops, no delay. Otherwise the view holds about 13 ns of
  # false insertion delay.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -resistance 0.0 -capacitance 0.0
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ *gcp*"] {
    set name [get_full_name $gate]
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0.0
    set_assigned_transition 0.15 [get_pins $name/GCLK]
  }
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Read each clock's whole insertion delay, the trees inside the lanes included
proc infl_clock_latencies {} {
  set latencies [dict create]
  with_output_to_variable report {
    report_clock_latency -include_internal_latency -digits 5
  }
  set clock ""
  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edges [list $from $to]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set latencies $clock {*}$edges min $early
      dict set latencies $clock {*}$edges max $late
    }
  }
  return $latencies
}

# Lines of a view, and the view written back
proc infl_read_lines {path} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  return $lines
}

proc infl_write_lines {path lines} {
  set sink [open $path w]
  puts -nonewline $sink [join $lines "\n"]
  close $sink
}

# Rewrite the scalar values of a view. For each, command gets the pin, related pin, timing
# type, timing sense and table name, and gives the new value, or nothing to keep it.
# Returns the count of values changed for each timing type.
proc infl_patch_liberty {path command} {
  set lines [infl_read_lines $path]
  set pin ""
  set related ""
  set type ""
  set sense ""
  set table ""
  set changed [dict create]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set sense ""
      set table ""
    }
    regexp {related_pin : "?([^";]+)"?;} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {timing_sense : (\w+)} $line -> sense
    regexp {^\s*(\w+)\(scalar\)} $line -> table
    if {$table ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
      set value [{*}$command $pin $related $type $sense $table]
      if {$value ne ""} {
        set line "$head$value$tail"
        dict incr changed $type
      }
      set table ""
    }
    lappend result $line
  }
  infl_write_lines $path $result
  return $changed
}

# write_timing_model gives a clock pin's clock tree path as the wire and buffer delay to
# the sink with the extreme latency, without the clock tree path of a block there. At the
# top that leaves out the lanes' trees (2.4 to 2.5 ns in place of about 5 ns at the slow
# corner), so put the whole insertion delay in its place. The port arcs count it already.
proc infl_clock_tree_value {latencies pin related type sense table} {
  if {![regexp {^(min|max)_clock_tree_path$} $type -> side]} {
    return ""
  }
  set to [string map {cell_ ""} $table]
  set from $to
  if {$sense eq "negative_unate"} {
    set from [expr {$to eq "rise" ? "fall" : "rise"}]
  }
  if {![dict exists $latencies $pin $from $to $side]} {
    utl::error FLW 988 "No $side latency $from to $to for clock pin $pin."
  }
  return [dict get $latencies $pin $from $to $side]
}

# write_timing_model also leaves out the SDC's timing derates. A chip's derate on the
# block's cell arcs covers clock to output, but not a setup or hold arc, whose value is
# the data delay less the capture clock delay, so those are timed again with the derates
# and on-chip variation, as sign-off times them, and written in place.
proc infl_check_arc {record pin related type sense table} {
  if {$type ni {setup_rising hold_rising}} {
    return ""
  }
  set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
  set edge [string map {_constraint ""} $table]
  if {$record} {
    lappend ::infl_check_arcs [list $pin $kind $related $edge]
    return ""
  }
  set timed [infl_port_arc $pin $kind $related $edge]
  if {[llength $timed] == 0} {
    utl::error FLW 990 "No $kind path from port $pin ($edge) with the derates."
  }
  return [format %.5f [lindex $timed 0]]
}

if {$routed || $tree} {
  source $::env(INFL_ROOT)/flow/scripts/port_margins.tcl
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  set ::infl_check_arcs {}
  infl_patch_liberty $out/${design}_$corner.lib {infl_check_arc 1}
  infl_launch_ports $::infl_check_arcs
  set changed [infl_patch_liberty $out/${design}_$corner.lib {infl_check_arc 0}]
  puts "Timed [llength $::infl_check_arcs] setup and hold values again with the derates"

  # The output tables stand as write_timing_model gives them: each takes the whole
  # capacitance of the port's net, and the pin's capacitance is the block's own wire to
  # the pin, which a timing tool adds to the chip's load (OpenSTA does). On run
  # "Trial 1.1"'s top, OpenSTA timing the view with 0.010 pF on reg_rdata[0] gave
  # 1.0104 ns against sign-off's 1.0111 ns. Reading the tables again at the chip's load
  # plus the wire, as earlier views did, counted part of the wire twice (+20 ps there).

  # Take the insertion delays without derates, as the other arcs of the view are
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set latencies [infl_clock_latencies]
  set changed [infl_patch_liberty $out/${design}_$corner.lib [list infl_clock_tree_value $latencies]]
  set written [expr {[dict exists $changed min_clock_tree_path] ? [dict get $changed min_clock_tree_path] : 0}]
  if {$written < 2 * [llength [all_clocks]]} {
    utl::error FLW 989 "Set $written minimum clock tree path values for [llength [all_clocks]] clocks."
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "Clock %s insertion at %s: %s to %s ns (rise), %s to %s ns (fall)" $name $corner \
      [dict get $latencies $name rise rise min] [dict get $latencies $name rise rise max] \
      [dict get $latencies $name fall fall min] [dict get $latencies $name fall fall max]]
  }
}
puts "Wrote $out/${design}_$corner.lib"

# write_abstract_lef -bloat_occupied_layers obstructs each layer up to the level's
# highest shape, which in the lane stops 3.15 um below the outline's top edge: the top
# then routed Metal3 over lanes 2 and 3 in that strip, where the lane's own fill may
# lie (run "Trial 1.1"). Each obstructed layer is obstructed over the whole outline, in
# one rectangle; the top's TopMetal2 strap gaps are cut afterwards (lef_straps.py).
proc infl_obstruct_outline {path} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set size [lsearch -inline -regexp $lines {^\s*SIZE\s}]
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $size -> width height]} {
    utl::error FLW 966 "No SIZE line in $path."
  }
  set out {}
  set in_obs 0
  set layers 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      incr layers
      lappend out $line
      lappend out "     RECT  0 0 $width $height ;"
      continue
    } elseif {$in_obs && [regexp {^\s*RECT\s} $line]} {
      continue
    } elseif {$in_obs} {
      utl::error FLW 967 "Unread line in the obstructions of $path: $line"
    }
    lappend out $line
  }
  if {$layers == 0} {
    utl::error FLW 968 "No obstructed layer in $path."
  }
  set sink [open $path w]
  puts -nonewline $sink [join $out "\n"]
  close $sink
  utl::info FLW 969 "Obstructed $layers layers over the outline of $width by $height um in $path."
}

# Write the LEF under a name of its own until its pins carry their antenna values, which
# write_abstract_lef leaves out, so that make never takes a LEF without them
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${design}_bare.lef
  infl_obstruct_outline $out/${design}_bare.lef
  set ::env(INFL_ANTENNA_ABSTRACT) $out/${design}_bare.lef
  source $::env(INFL_ROOT)/flow/scripts/pin_antenna.tcl
  file rename -force $out/${design}_bare.lef $out/$design.lef
  puts "Wrote $out/$design.lef"
}
