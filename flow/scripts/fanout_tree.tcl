# Buffer tree of the scan enable
#
# Timing-driven global placement buffers a high-fanout net against the fanout limit by
# hanging one buffer on every few loads in a row. On the scan enable, whose setup the
# flow did not time, that gave a chain of about 60 drive-1 buffers through the lane,
# 23 ns at the slow corner against the 20 ns that shift mode leaves it. The port's
# loads are therefore taken off whatever buffers they hang on and given a tree: the
# loads are split by location into groups of at most INFL_FANOUT_TREE_FANOUT, each
# group gets a buffer at its centre, and the same is repeated on those buffers until
# the port's own buffer drives no more than that. Leaves get the first cell of
# INFL_FANOUT_TREE_BUFFERS, every level above the second. Repair sizes them later.

# Split loads, each {x y pin}, into groups of at most fanout by halving the longer side
proc infl_tree_groups {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [infl_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [infl_tree_groups [lrange $sorted $half end] $fanout]]
}

proc infl_is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# The net of the port's input buffer, or the port's own net without one
proc infl_tree_root {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1001 "No port $port for its buffer tree."
  }
  set root [$bterm getNet]
  set inputs [$root getITerms]
  if {[llength $inputs] == 1 && [infl_is_buffer [[lindex $inputs 0] getInst]]} {
    set root [[[[lindex $inputs 0] getInst] findITerm X] getNet]
  }
  return $root
}

proc infl_build_fanout_tree {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fanout $::env(INFL_FANOUT_TREE_FANOUT)
  lassign $::env(INFL_FANOUT_TREE_BUFFERS) leaf_cell upper_cell

  set root [infl_tree_root $block $port]

  # Collect the buffers that hang on it
  set buffers {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [infl_is_buffer $inst]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }

  # Take them out and hang their loads on the root net. This edits the database
  # directly, so it must run before any parasitics are estimated: remove_buffers, in
  # the global placement step, took every buffer of the lane.
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set level_loads {}
  foreach pin [get_pins -of_objects [get_nets [$root getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    if {!$ok} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    lappend level_loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
  }
  utl::info FLW 1002 "Took [llength $buffers] buffers off $port's [llength $level_loads] loads."
  set loads $level_loads

  # Build the tree level by level, from the loads up
  set level 0
  set count 0
  while {[llength $level_loads] > $fanout} {
    set cell [expr {$level == 0 ? $leaf_cell : $upper_cell}]
    set next {}
    foreach group [infl_tree_groups $level_loads $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set name "${port}_tree_${level}_${count}_"
      set pins [lmap load $group {lindex $load 2}]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name "${name}net" \
        -location [list $x $y]
      set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match "${name}*" [[$driver getInst] getName]]} {
        utl::error FLW 1003 "insert_buffer put no buffer $name before [get_full_name [lindex $pins 0]]."
      }
      lappend next [list $x $y [get_pins "[[$driver getInst] getName]/A"]]
      incr count
    }
    set level_loads $next
    incr level
  }
  utl::info FLW 1004 "Buffer tree of $port: $count buffers in $level levels for [llength $loads] loads."
  return $count
}
