# Scan port buffers

# Put a buffer between each scan port and its logic. The flow buffers the ports at
# synthesis, when the scan ports were still open or tied, so these are added after
# stitching. A scan output's buffer hangs off the flop's output net alone, so the
# functional loads keep the flop's own drive.
proc infl_buffer_scan_ports {block} {
  set master [[$block getDataBase] findMaster sg13g2_buf_4]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    # A port is buffered when its net holds only the port and one buffer or hold delay
    # cell, besides antenna diodes. A repair buffer among a flop's loads does not count
    # (scan_out[10] of run "Top 9").
    set masters {}
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_antenna* $cell]} { lappend masters $cell }
    }
    if {[llength $masters] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $masters 0]]} continue

    # The port's own net keeps the port's name, or the netlist writer joins the name to
    # the buffer's other side
    regsub -all {[^A-Za-z0-9_]} $name _ label
    set inst [odb::dbInst_create $block $master "${label}_port_buffer"]
    if {$inst eq "NULL"} {
      utl::error FLW 934 "Cannot add ${label}_port_buffer on $name: the name is taken."
    }
    $net rename "${label}_buffered"
    set port_net [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $port_net
      [$inst findITerm X] connect $net
    } else {
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $port_net
    }

    # Start the buffer at the port and let legalization move it into a row
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 932 "Added $added scan port buffers."
  return $added
}

# Give each port's net the port's name where an earlier run of the buffering left the
# name on the buffer's other side
proc infl_name_port_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other eq "NULL" || [llength [$other getBTerms]] > 0} continue
    regsub -all {[^A-Za-z0-9_]} $name _ label
    $other rename "${label}_buffered"
    $net rename $name
    incr renamed
  }
  utl::info FLW 933 "Renamed $renamed port nets."
  return $renamed
}
