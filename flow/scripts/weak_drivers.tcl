# Weak drivers on long nets

# Give every drive-1 driver on a path with less than slack_bar ns of setup slack the
# drive that its estimated load calls for, at most load_bar pF for each unit of drive.
# A drive-1 gate turns the wire estimate's error into delay at about 9 ns/pF, and
# repair never looks at a path that meets its margin, so such a gate can lose a
# nanosecond between an estimate and extraction (run "Lane 6"). A cell
# with a stronger twin is sized up to it, and any other gets a buffer at its output
# that drives the net.
proc infl_weak_driver_cells {master} {
  set stem [regsub {_1$} $master ""]
  set found {}
  foreach cell [get_lib_cells -quiet "*/${stem}_*"] {
    set name [get_name $cell]
    if {![regexp {_(\d+)$} $name -> drive] || [regsub {_\d+$} $name ""] ne $stem || $drive < 2} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred} { lappend found [list $drive $name] }
  }
  return [lsort -integer -index 0 -unique $found]
}

proc infl_weak_driver_pick {cells needed} {
  set pick {}
  foreach cell $cells {
    set pick $cell
    if {[lindex $cell 0] >= $needed} break
  }
  return $pick
}

proc infl_master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Nets into a register's clock pin are the tree's, even before it is built
proc infl_feeds_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc infl_size_weak_drivers {load_bar slack_bar buffer_cells label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set buffers {}
  foreach name $buffer_cells {
    lappend buffers [list [regsub {^.*_} $name ""] $name]
  }

  # find the drivers over the bar
  set over 0
  set chosen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {_1$} [$master getName]]} continue
    if {[string match "sg13g2_dlygate*" [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      if {[infl_feeds_clock_pin $net]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
      if {$load <= $load_bar} continue
      incr over
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= $slack_bar} continue
      lappend chosen [list $inst $iterm $net $load]
    }
  }

  # Buffer the drivers without a stronger twin first, because insert_buffer stops on
  # parasitics that a resized cell has left stale (EST-0104)
  set buffered 0
  set added 0.0
  set resize {}
  foreach item $chosen {
    lassign $item inst iterm net load
    set needed [expr {int(ceil($load / $load_bar))}]
    set twin [infl_weak_driver_pick [infl_weak_driver_cells [[$inst getMaster] getName]] $needed]
    if {$twin ne ""} {
      lappend resize [list $inst [lindex $twin 1]]
      continue
    }
    set buffer [lindex [infl_weak_driver_pick $buffers $needed] 1]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name "${label}_weak_$buffered" \
      -net_name "${label}_weak_$buffered" -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set added [expr {$added + [infl_master_area [[ord::get_db] findMaster $buffer]]}]
    incr buffered
  }

  # size up the rest
  foreach item $resize {
    lassign $item inst twin
    set added [expr {$added - [infl_master_area [$inst getMaster]]}]
    replace_cell [get_cells [$inst getName]] $twin
    set added [expr {$added + [infl_master_area [$inst getMaster]]}]
  }
  utl::info FLW 975 [format "%d drive-1 drivers over %.3f pF, %d of them on paths under %.2f ns" \
    $over $load_bar [llength $chosen] $slack_bar]
  utl::info FLW 976 [format "Sized up %d weak drivers and buffered %d, %.0f um2 of cells added." \
    [llength $resize] $buffered $added]
}
