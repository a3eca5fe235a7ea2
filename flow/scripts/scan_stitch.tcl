# Scan chain stitching

# INFL_SCAN_CHAINS lists each chain of this level with its clock port, for example
# {0 clk 1 clk}. Flops are ordered along a serpentine over the placed rows, region by
# region, and cut into chains of equal length, one clock domain to a chain.
set ::scan_block [ord::get_db_block]
set ::scan_strip 50.0
set dbu [$::scan_block getDbUnitsPerMicron]

# Find the clock port that drives a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {gcp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# Return the net on an output pin, making one if the pin is open
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the net that a scan input port feeds, past its port buffer
proc scan_input_net {port} {
  set bterm [$::scan_block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 920 "no port $port" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_buf_} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# Join a scan output port to a net, in place of the tie cell that holds it low
proc scan_drive_port {port net} {
  set bterm [$::scan_block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 921 "no port $port" }
  set sink $bterm
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set port_net [$sink getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 922 "$port is not tied off, so it can't end a chain"
  }
  $sink disconnect
  $sink connect $net
  if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $port_net
  }
}

# Collect scan flops by clock domain, with each synchronizer's first stage
# followed by its second, so that no chain ends on a first stage.
set flops {}
set units {}
foreach inst [$::scan_block getInsts] {
  if {![regexp {^sg13g2_sdfrb} [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} { utl::error FLW 923 "no clock port found for [$inst getName]" }
  dict set flops [$inst getName] $root
}
set partners {}
foreach name [dict keys $flops] {
  if {![regexp {(^|[./])meta(\\?\[|_|\$|$)} $name]} continue
  set inst [$::scan_block findInst $name]
  set q [[$inst findITerm Q] getNet]
  set second ""
  if {$q ne "NULL"} {
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]]} {
        set second [[$iterm getInst] getName]
      }
    }
  }
  if {$second eq ""} { utl::error FLW 924 "synchronizer stage $name has no second stage" }
  dict set partners $name $second
}
set seconds [dict values $partners]
dict for {name root} $flops {
  if {$name in $seconds} continue
  set members [list $name]
  if {[dict exists $partners $name]} { lappend members [dict get $partners $name] }
  set inst [$::scan_block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend units $root [list $x $y $members]
}

# Order each domain's flops along a serpentine, region by region. Flops that lie apart
# across a macro (more than scan_gap in x, as the top's west and east regions do) form
# separate regions, so a chain crosses between them once and not on every strip.
set ::scan_gap 200.0
proc scan_order {placed} {
  set xs [lsort -real [lmap unit $placed {lindex $unit 0}]]
  set edges {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    if {$right - $left > $::scan_gap} { lappend edges [expr {($left + $right) / 2}] }
  }
  set keyed {}
  foreach unit $placed {
    lassign $unit x y members
    set region 0
    foreach edge $edges {
      if {$x > $edge} { incr region }
    }
    set strip [expr {int($y / $::scan_strip)}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $region $strip $key $members]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
  puts "Scan order: [expr {[llength $edges] + 1}] regions"
  return [lmap unit $ordered {list 0 0 [lindex $unit 3]}]
}

# Order a lane's flops by region: the band in upright strips from west to east, and
# each column beside a bank as a pocket of the band's end strip, entered and left
# once from the band, down its outer half and back up its inner half (or up and down
# in the north). No chain then hops over a bank.
proc scan_order_regions {placed} {
  lassign $::infl_fp(scan_band) x0 y0 x1 y1 strips
  set width [expr {($x1 - $x0) / $strips}]
  set keyed {}
  foreach unit $placed {
    lassign $unit x y members
    set column ""
    foreach candidate $::infl_fp(scan_columns) {
      lassign $candidate name cx0 cy0 cx1 cy1 side strip
      if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
        set column $candidate
        break
      }
    }
    if {$column eq ""} {
      set strip [expr {min($strips - 1, max(0, int(($x - $x0) / $width)))}]
      lappend keyed [list $strip 1 0 [expr {$strip % 2 ? -$y : $y}] $members]
      continue
    }
    lassign $column name cx0 cy0 cx1 cy1 side strip
    set upward [expr {$strip % 2 == 0}]
    set away [expr {$side eq "south" ? -$y : $y}]
    set outer [expr {($x < ($cx0 + $cx1) / 2) == ($strip == 0)}]
    set part [expr {($side eq "south") == $upward ? 0 : 2}]
    lappend keyed [list $strip $part [expr {$outer ? 0 : 1}] [expr {$outer ? $away : -$away}] $members]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
    [lsort -real -index 3 $keyed]]]]
  puts "Scan order: band in $strips strips, [llength $::infl_fp(scan_columns)] columns"
  return [lmap unit $ordered {list 0 0 [lindex $unit 4]}]
}

# Report the longest scan net between flops, and between a port buffer and its flop
proc scan_report_lengths {} {
  set longest {0 ""}
  foreach inst [$::scan_block getInsts] {
    if {![regexp {^sg13g2_sdfrb} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    lassign [[$inst findITerm SCD] getAvgXY] ok sx sy
    set length [expr {(abs($dx - $sx) + abs($dy - $sy)) / double([$::scan_block getDbUnitsPerMicron])}]
    if {$length > [lindex $longest 0]} {
      set longest [list $length "[[$driver getInst] getName] to [$inst getName]"]
    }
  }
  puts [format "Longest scan net: %.1f um, %s" {*}$longest]
}

# Stitch each domain's chains
if {[info exists ::env(INFL_FLOORPLAN_TCL)]} {
  source $::env(INFL_FLOORPLAN_TCL)
}
set chains $::env(INFL_SCAN_CHAINS)
foreach root [lsort -unique [dict values $chains]] {
  set indices {}
  dict for {index clock} $chains {
    if {$clock eq $root} { lappend indices $index }
  }
  if {![dict exists $units $root]} { utl::error FLW 925 "no flops on clock $root" }
  if {[info exists ::infl_fp(scan_band)]} {
    set ordered [scan_order_regions [dict get $units $root]]
  } else {
    set ordered [scan_order [dict get $units $root]]
  }
  set total 0
  foreach unit $ordered { incr total [llength [lindex $unit 2]] }
  set per_chain [expr {double($total) / [llength $indices]}]

  set chain 0
  set count 0
  set previous [scan_input_net "scan_in\[[lindex $indices 0]\]"]
  set lengths {}
  foreach unit $ordered {
    if {$count >= ($chain + 1) * $per_chain - 0.5 && $chain < [llength $indices] - 1} {
      scan_drive_port "scan_out\[[lindex $indices $chain]\]" $previous
      lappend lengths $count
      incr chain
      set previous [scan_input_net "scan_in\[[lindex $indices $chain]\]"]
    }
    foreach name [lindex $unit 2] {
      set inst [$::scan_block findInst $name]
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst Q]
      incr count
    }
  }
  scan_drive_port "scan_out\[[lindex $indices $chain]\]" $previous
  lappend lengths $count
  set start 0
  foreach index $indices end $lengths {
    puts "Scan chain $index on $root: [expr {$end - $start}] flops"
    set start $end
  }
}

scan_report_lengths

# Wire the chains of hardened blocks through to the level's ports. INFL_BLOCK_CHAINS
# names the block's master and its chain count; copies take the ports in name order.
if {[info exists ::env(INFL_BLOCK_CHAINS)] && $::env(INFL_BLOCK_CHAINS) ne ""} {
  lassign $::env(INFL_BLOCK_CHAINS) block_master block_chains
  set copies {}
  foreach inst [$::scan_block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} { lappend copies [$inst getName] }
  }
  set index 0
  foreach name [lsort -dictionary $copies] {
    set inst [$::scan_block findInst $name]
    for {set chain 0} {$chain < $block_chains} {incr chain} {
      set net [scan_output_net $inst "scan_out\[$chain\]"]
      scan_drive_port "scan_out\[$index\]" $net
      puts "Scan chain $index through $name/scan_out\[$chain\]"
      incr index
    }
  }
}

# Buffer the scan ports
source $::env(INFL_FLOW)/scripts/port_buffers.tcl
infl_buffer_scan_ports $::scan_block
