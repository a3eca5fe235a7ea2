# Timing of the top with its lanes, one corner

set out $::env(FLAT_REPORTS)
set lanes $::env(FLAT_LANES)
set paths $::env(FLAT_PATHS)

# Read the cells, the netlists and their parasitics
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design infl
read_spef $::env(FLAT_TOP_SPEF)
if {$::env(FLAT_LANE_SPEF) ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}
puts "flat: linked"
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# List the unannotated drivers that load nothing
# The tree builder's dummy loads and a lane's unused ring outputs have no net to
# annotate, so they are listed apart from the drivers that miss their parasitics.
set source [open $out/annotation.rpt]
foreach line [split [read $source] "\n"] {
  set name [string trim $line]
  if {![regexp {^ \S} $line]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] == 1} {
      puts "flat: unloaded $name"
    }
    continue
  }

  # An input port that synthesis left without loads (reg_wdata[2])
  set port [get_ports -quiet $name]
  if {$port eq ""} continue
  set net [get_nets -quiet $name]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    puts "flat: unloaded $name"
  }
}
close $source

# Read the constraints
# The port budgets count from the mean arrival of the built tree, and the shared
# procedure measures it only when clock_tree_built is set before the SDC is read.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
foreach key [array names ::clock_arrival::chosen] {
  puts "flat: reference [join [split $key ,] { }]"
}
puts "flat: clocks $::env(FLAT_CLOCKS)"

# Report slack and its total
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -max -digits 4
report_tns -min -digits 4

# Report the worst paths
report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count $paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/hold.rpt

# Read the lane ports that an assign joins to another net
set aliases {}
set source [open $::env(FLAT_LANE_ALIASES)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} {
    dict set aliases [lindex $line 0] [lindex $line 1]
  }
}
close $source

# Tell the lane or the top that a pin belongs to
proc side {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane] && $lane in $::lanes} {
    return $lane
  }
  return top
}

# Name the lane port that a pin reaches. In the abstract run it is the pin itself,
# and in the flat run the net of a pin inside the lane carries the port name.
proc lane_port {pin lane} {
  set name [get_full_name $pin]
  set rest [string range $name [string length $lane/] end]
  if {[string first / $rest] < 0} {
    return $rest
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  set port [string range $net [string length $lane/] end]
  if {[string first $lane/ $net] != 0} {
    error "the net $net of $name is not inside $lane"
  }
  if {[dict exists $::aliases $port]} {
    return [dict get $::aliases $port]
  }
  if {[get_pins -quiet $lane/$port] eq ""} {
    error "no port of $lane on the net $net of $name"
  }
  return $port
}

# Print one path as a tab-separated record
proc record {kind label pe} {
  set start [get_full_name [get_property $pe startpoint]]
  set end [get_full_name [get_property $pe endpoint]]
  set slack [format %.4f [get_property $pe slack]]
  puts [join [list $kind $label [$pe min_max] [$pe check_role] $slack [side $start] [side $end] $start $end] "\t"]
}

# Record the worst paths
foreach check {max min} {
  foreach pe [find_timing_paths -path_delay $check -group_path_count $paths -sort_by_slack] {
    record path worst $pe
  }
}

# Report each lane port on the worst path through it
# Every endpoint keeps its worst path through the lane's pins, and each path names
# the port where it enters or leaves the lane.
foreach lane $lanes {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $lane/* -filter "direction == $direction"] {
      if {[get_full_name $pin] ne "$lane/clk"} {
        lappend pins $pin
      }
    }
    foreach check {max min} {
      set ends [find_timing_paths -through $pins -path_delay $check \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst {}
      foreach pe $ends {
        set port ""
        set last ""
        foreach point [get_property $pe points] {
          set pin [get_property $point pin]
          set here [side [get_full_name $pin]]
          if {$last ne ""} {
            if {$direction eq "input" && $here eq $lane && $previous ne $lane} {
              set port [lane_port $pin $lane]
              break
            }
            if {$direction eq "output" && $here ne $lane && $previous eq $lane} {
              set port [lane_port $last $lane]
              break
            }
          }
          set previous $here
          set last $pin
        }
        if {$port eq ""} {
          error "a path through the $direction pins of $lane crosses none of them"
        }
        set slack [get_property $pe slack]
        if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
          dict set worst $port [list $slack $pe]
        }
      }
      set ordered {}
      dict for {port entry} $worst {
        lassign $entry slack pe
        record port "$lane\t$direction\t$port" $pe
        lappend ordered $entry
      }
      puts "flat: crossing $lane $direction $check [llength $ends] [dict size $worst]"

      # Write the worst few crossing paths in full
      set ordered [lsort -real -index 0 $ordered]
      set shown {}
      foreach entry [lrange $ordered 0 2] {
        lappend shown [lindex $entry 1]
      }
      set sink [open $out/crossing_$check.rpt a]
      puts $sink "Worst paths through the $direction pins of $lane\n"
      close $sink
      sta::redirect_file_append_begin $out/crossing_$check.rpt
      sta::report_path_ends $shown
      sta::redirect_file_end
    }
  }
}
puts "flat: done"
