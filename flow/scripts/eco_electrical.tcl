# Electrical misses on the extraction, mended one pin at a time

# repair_design in the ECO sees no wire (EST-0027: it works on wire-load models, not on
# the extraction that is read), so a drive-1 gate on a long net stays over its
# capacitance limit, and an edge diode counts as a load for the timer but not for the
# repair, which leaves a fanout buffer with nine loads (run "Closure 4": u_control's
# and2 on boundary_error at 308.7 fF against 300 fF, and a fanout buffer with 8 loads
# and a diode; at the top a drive-1 buffer on 2.3 mm of a net across lane 3, at
# 660 fF against its 300 fF). The timer's
# own checks, on the extraction, list them here.

# The timer and the database spell names differently: the database keeps the escapes of a
# netlist name (u_dec.state_q\[3\]), the timer drops them (u_dec.state_q[3]). Objects
# therefore go from the timer to the database by handle (sta::sta_to_db_*), never by name.
proc infl_db_inst {inst} {
  set dbinst [sta::sta_to_db_inst $inst]
  if {$dbinst eq "NULL"} { utl::error FLW 999 "No database cell for [get_full_name $inst]." }
  return $dbinst
}

proc infl_db_net {net} {
  set dbnet [sta::sta_to_db_net $net]
  if {$dbnet eq "NULL"} { utl::error FLW 999 "No database net for [get_full_name $net]." }
  return $dbnet
}

proc infl_db_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { utl::error FLW 999 "No database pin for [get_full_name $pin]." }
  return $iterm
}

# A violator that is no cell pin is a level port: the round holds its net, so it is left,
# and named. A name that is neither stops the round.
proc infl_violator_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { return $pin }
  if {[get_ports -quiet $name] ne ""} {
    utl::warn FLW 979 "Electrical mend leaves $name: it is a port."
    return ""
  }
  utl::error FLW 974 "Electrical mend found no pin or port $name in the timer's report."
}

# Violating pins of one check, parsed from the timer's report
proc infl_electrical_violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [lindex $line 0]
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
  return $pins
}

# The next drive of a cell's family, or "" at the strongest
proc infl_stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master all stem drive]} { return "" }
  set best ""
  set best_drive 1000
  foreach lib [get_libs *] {
    foreach cell [get_lib_cells -quiet "[get_name $lib]/${stem}*"] {
      set name [get_name $cell]
      if {![regexp "^[string map {. \\.} $stem](\\d+)$" $name all d]} continue
      if {[get_property $cell dont_use]} continue
      if {$d > $drive && $d < $best_drive} { set best $name; set best_drive $d }
    }
  }
  return $best
}

proc infl_mend_electrical {block buffer_cell prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set sized 0
  set buffered 0
  # Capacitance and slew: the driver steps up its family's drives until the timer
  # lists it no more, and gets a buffer at its pin once it is the strongest
  set buffered_drivers {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set drivers {}
    foreach kind {max_capacitance max_slew} {
      foreach pin [infl_electrical_violators $kind] {
        set p [infl_violator_pin $pin]
        if {$p eq ""} continue
        if {[get_property $p direction] ne "output"} {
          # a load pin with a slow slew: mend its net's driver
          set net [get_nets -of_objects $p]
          set p [get_pins -quiet -of_objects $net -filter "direction == output"]
          if {$p eq ""} {
            if {$pass == 0} { utl::warn FLW 979 "Electrical mend leaves $pin: a port drives it." }
            continue
          }
        }
        set name [get_full_name $p]
        if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
      }
    }
    set changed 0
    foreach name $drivers {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      set dbinst [infl_db_inst $inst]
      if {[[$dbinst getMaster] isBlock]} {
        if {$pass == 0} { utl::warn FLW 994 "Electrical mend leaves $name: its cell is a block." }
        continue
      }
      if {[$dbinst isDoNotTouch]} {
        if {$pass == 0} { utl::warn FLW 994 "Electrical mend leaves $name: its cell is held." }
        continue
      }
      set master [get_property $inst ref_name]
      set stronger [infl_stronger_master $master]
      if {$stronger ne ""} {
        replace_cell $inst $stronger
        utl::info FLW 990 "Sized [get_full_name $inst] from $master to $stronger for $name."
        incr sized
        incr changed
      } elseif {[lsearch -exact $buffered_drivers $name] < 0} {
        lappend buffered_drivers $name
        set net [get_nets -of_objects $pin]
        if {[[infl_db_net $net] isDoNotTouch]} {
          utl::warn FLW 994 "Electrical mend leaves $name: its net is held."
          continue
        }
        set loc [$dbinst getLocation]
        insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] \
          -buffer_name "${prefix}_$buffered" -net_name "${prefix}_$buffered" \
          -location [list [expr {double([lindex $loc 0]) / $dbu}] [expr {double([lindex $loc 1]) / $dbu}]]
        utl::info FLW 991 "Buffered $name, $master has no stronger drive."
        incr buffered
        incr changed
      }
    }
    if {$changed == 0} break
  }
  # Fanout: the farther half of the loads move behind a buffer at their middle
  foreach name [infl_electrical_violators max_fanout] {
    set pin [infl_violator_pin $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set dbnet [infl_db_net $net]
    if {[$dbnet isDoNotTouch]} {
      utl::warn FLW 994 "Electrical mend leaves $name: its net is held."
      continue
    }
    lassign [[infl_db_iterm $pin] getAvgXY] ok dx dy
    # Diodes stay with the gate beside them: the farther half of the other loads moves,
    # with each diode within 20 um of a moved load
    set loads {}
    set diodes {}
    foreach load_pin [get_pins -of_objects $net -filter "direction == input"] {
      set iterm [infl_db_iterm $load_pin]
      lassign [$iterm getAvgXY] ok x y
      set load [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $load_pin]
      if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $load
      } else {
        lappend loads $load
      }
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    foreach diode $diodes {
      lassign $diode d x y
      foreach load $moved {
        if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) <= 20 * $dbu} {
          lappend moved $diode
          break
        }
      }
    }
    set total [expr {[llength $loads] + [llength $diodes]}]
    set sx 0
    set sy 0
    set pins {}
    foreach load $moved {
      lassign $load d x y load_pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $load_pin
    }
    set count [llength $moved]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -buffer_name "${prefix}_$buffered" -net_name "${prefix}_$buffered" \
      -location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]]
    utl::info FLW 992 "Buffered $count of $total loads of $name."
    incr buffered
  }
  utl::info FLW 993 "Electrical mend: sized $sized drivers, added $buffered buffers."
}
