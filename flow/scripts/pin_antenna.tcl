# Pin antenna values of an abstract

# Read the antenna values of every cell and macro pin from the library LEFs. A pin that
# gives its area on several layers (sg13g2_sdfbbp_1 D) counts the largest, as OpenROAD's
# antenna checker does.
proc infl_library_antennas {paths} {
  set values [dict create]
  foreach path $paths {
    set before [dict size $values]
    set source [open $path]
    set macro ""
    set pin ""
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
        continue
      }
      if {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set key [list $macro $pin [string tolower $kind]]
        if {[dict exists $values {*}$key]} {
          set value [expr {max($value, [dict get $values {*}$key])}]
        }
        dict set values {*}$key $value
      }
    }
    close $source
    if {[dict size $values] == $before} {
      utl::error FLW 980 "$path gives no antenna areas."
    }
  }
  return $values
}

# Sum the gate and diffusion areas on the net of each signal port. A diode or a driver
# adds diffusion, an input gate adds gate area, and a pin that the LEFs give neither
# stops the step.
proc infl_port_antennas {block library} {
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 981 "Port $name has no net, so its antenna values are unknown."
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set found 0
      foreach kind {gate diff} {
        if {![dict exists $library $master $pin $kind]} continue
        set $kind [expr {[set $kind] + [dict get $library $master $pin $kind]}]
        incr found
      }
      if {!$found} {
        utl::error FLW 982 "Port $name: no LEF gives an antenna area for $master pin $pin\
          ([[$iterm getInst] getName]), so the port can't be resolved."
      }
      if {[$iterm isOutputSignal] && ![dict exists $library $master $pin diff]} {
        utl::error FLW 983 "Port $name: driver $master pin $pin has no diffusion area in its LEF."
      }
    }
    dict set ports $name [list $gate $diff]
  }
  return $ports
}

# Write the values into each pin of the abstract, ahead of its first port shape
proc infl_write_pin_antennas {path ports} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set written [dict create]
  set pin ""
  set result {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      lappend result $line
      continue
    }
    if {$pin ne "" && [regexp {^\s*PORT\s*$} $line] && [dict exists $ports $pin] && ![dict exists $written $pin]} {
      lassign [dict get $ports $pin] gate diff
      if {$diff > 0} {
        lappend result [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      if {$gate > 0} {
        lappend result "    ANTENNAMODEL OXIDE1 ;"
        lappend result [format "      ANTENNAGATEAREA %.4f ;" $gate]
      }
      dict set written $pin 1
    }
    lappend result $line
  }
  set missing {}
  foreach name [dict keys $ports] {
    if {![dict exists $written $name]} { lappend missing $name }
  }
  if {[llength $missing]} {
    utl::error FLW 984 "$path has no PIN with a PORT for [llength $missing] ports, first [lindex $missing 0]."
  }
  set sink [open $path w]
  puts -nonewline $sink [join $result "\n"]
  close $sink
}

set library [infl_library_antennas $::env(INFL_ANTENNA_LEFS)]
set ports [infl_port_antennas [ord::get_db_block] $library]

# Report the ports that carry no diffusion: the top's router must protect their gates
set bare {}
set unloaded {}
dict for {name areas} $ports {
  lassign $areas gate diff
  if {$gate == 0 && $diff == 0} {
    lappend unloaded $name
  } elseif {$diff == 0} {
    lappend bare $name
  }
}
infl_write_pin_antennas $::env(INFL_ANTENNA_ABSTRACT) $ports
puts "Pin antennas: [dict size $ports] ports in $::env(INFL_ANTENNA_ABSTRACT)"
puts "Pin antennas: gate area without diffusion on [llength $bare] ports: [join $bare { }]"
puts "Pin antennas: no cell on [llength $unloaded] ports: [join $unloaded { }]"
