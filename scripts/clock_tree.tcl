# Clock tree records of one corner

source [file join [file dirname [info script]] physical_load.tcl]
load_stage
sta::worst_slack_cmd max
set records [open $::env(PHYSICAL_RECORDS) w]

# The edge that clocks a sink, from its clock-to-output arc or else its setup check
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" setup}} continue
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    if {[$edge role] eq "Reg Clk to Q"} break
  }
  $edges finish
  return $active
}

# Early and late latency of one clock edge at a pin, in seconds, by clock name
proc latency {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} continue
      if {$mode ne "prop"} { error "clock $clock is ideal at [get_full_name [$vertex pin]]" }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# clocks
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  puts $records "clock\t[get_name $clock]\t[ns [$clock period]]"
}

# Walk each clock from its source through buffers, inverters and gates. A load
# that passes the clock on drives the next net, and any other load is a sink.
set driven {}
set sink_pins {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set queue {}
  foreach source [$clock sources] {
    lappend queue {*}[$source vertices]
  }
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    set pin [$vertex pin]
    set name [get_full_name $pin]
    if {[dict exists $driven $name]} continue
    dict set driven $name 1
    if {[$pin is_top_level_port]} {
      set master port
      set net [get_full_name [[$pin term] net]]
    } else {
      set master [get_name [[$pin instance] liberty_cell]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set net [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    set loads {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} { lappend loads [$edge to] }
    }
    $edges finish
    puts $records "net\t[get_name $clock]\t$net\t$name\t$master\t[llength $loads]"

    foreach load $loads {
      set passed 0
      set edges [$load out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
          lappend queue [$edge to]
          set passed 1
        }
      }
      $edges finish
      if {!$passed} { dict set sink_pins [get_full_name [$load pin]] $load }
    }
  }
}

# Latency at every sink: flops, macros, and other loads of the clock, which are listed only
set sinks {}
set macros {}
dict for {name vertex} $sink_pins {
  set pin [$vertex pin]
  set edge [active_edge $vertex]
  if {[$pin is_top_level_port]} {
    puts $records "other\t$name"
    continue
  }
  set kind flop
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind macro
  }
  if {$edge eq ""} {
    puts $records "other\t$name"
    continue
  }
  set inst [get_full_name [$pin instance]]
  if {$kind eq "macro"} {
    dict set macros $inst [$pin instance]
    puts $records "macro\t$name\t[get_name [[$pin instance] liberty_cell]]"
  }
  dict set sinks $inst $name
  dict for {clock sides} [latency $vertex $edge] {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      error "$name has no early or no late arrival of $clock"
    }
    puts $records "sink\t$clock\t$name\t$kind\t[ns [dict get $sides min]]\t[ns [dict get $sides max]]"
  }
}
puts "clock_tree: [dict size $sinks] register and macro clock pins"

# Registers whose data input is timed from an input port, clocks and constants aside
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
}
if {[llength $inputs]} {
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end check_role] ne "setup"} continue
    set inst [get_full_name [[$end pin] instance]]
    if {[dict exists $sinks $inst]} { puts $records "port\tin\t[dict get $sinks $inst]" }
  }
}

# Registers that reach an output port, traced back through wires and logic
proc fanin_registers {start} {
  set found {}
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "Reg Clk to Q"} {
        dict set found [get_full_name [[$edge from_pin] instance]] 1
      } elseif {$role in {wire combinational} && ![$edge is_disabled_constant]} {
        set from [$edge from]
        if {![dict exists $seen $from]} {
          dict set seen $from 1
          lappend queue $from
        }
      }
    }
    $edges finish
  }
  return [dict keys $found]
}

foreach port [all_outputs] {
  foreach vertex [[sta::get_port_pin $port] vertices] {
    foreach inst [fanin_registers $vertex] {
      if {[dict exists $sinks $inst]} { puts $records "port\tout\t[dict get $sinks $inst]" }
    }
  }
}

# Registers that capture each macro's outputs, traced forward to the first sink
dict for {inst object} $macros {
  set seen {}
  set queue {}
  set pins [$object pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} { lappend queue {*}[$pin vertices] }
  }
  $pins finish
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational} || [$edge is_disabled_constant]} continue
      set to [$edge to]
      if {[dict exists $seen $to]} continue
      dict set seen $to 1
      set target [get_full_name [[$edge to_pin] instance]]
      if {$target ne $inst && [dict exists $sinks $target]} {
        puts $records "capture\t[dict get $sinks $inst]\t[dict get $sinks $target]"
      } else {
        lappend queue $to
      }
    }
    $edges finish
  }
}

puts $records end
close $records
puts "clock_tree: records written"
