# Bank clock lead

# The tree builder delays each bank down a chain of buffers until it arrives with the
# registers. Each bank is hung instead from the chain where it arrives
# INFL_BANK_CLOCK_LEAD ns (slow corner, placement estimate) ahead of the mean of the
# registers that capture its read data, so that the read gets that time. The buffers
# below the new tap that then drive nothing are removed.
#
# The builder shares one chain between the two banks of a row, whose clock pins lie
# 800 um apart. Each bank therefore gets a buffer of its own beside its clock pin,
# fed from the tap, or the tap's wire reaches the pins with over a nanosecond of
# slew at the slow corner and the bank falls behind its registers (run "Outline 1").
set block [ord::get_db_block]
set lead $::env(INFL_BANK_CLOCK_LEAD)
estimate_parasitics -placement

# Late arrival of a pin's rising clock, in ns
proc infl_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock pins of the registers that capture a bank's read data
proc infl_capture_clock_pins {bank} {
  set pins {}
  foreach end [find_timing_paths -through [get_pins [get_full_name $bank]/A_DOUT*] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_pins -quiet [get_full_name [[$end pin] instance]]/CLK]
    if {[llength $clock]} {
      lappend pins [get_full_name $clock]
    }
  }
  return [get_pins [lsort -unique $pins]]
}

# Buffer that drives a net, or an empty string for any other driver
proc infl_driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[$inst findITerm A] eq "NULL" || [[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} { return "" }
  return $inst
}

# Put a buffer between a bank's clock pin and its net, just outside the macro's keep-out
# on the pin's side, and return it
proc infl_bank_clock_buffer {bank_inst iterm} {
  set block [ord::get_db_block]
  set master [[$block getDataBase] findMaster $::env(INFL_BANK_CLOCK_BUFFER)]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(($::env(INFL_HALO) + 1.0) * $dbu)}]
  set label [regsub -all {[^A-Za-z0-9_]} [$bank_inst getName] _]
  set inst [odb::dbInst_create $block $master "${label}_clock_buffer"]
  set net [odb::dbNet_create $block "${label}_clock"]
  $net setSigType CLOCK
  set upstream [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $upstream
  [$inst findITerm X] connect $net
  $iterm connect $net
  set pin [$iterm getBBox]
  set box [$bank_inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  if {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - $clearance - [$master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $clearance}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove buffers that drive nothing, from a net up its chain
proc infl_remove_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [infl_driving_buffer $net]
    if {$inst eq ""} break
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

set banks [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_2048x64*"]
if {[llength $banks] == 0} {
  utl::error FLW 960 "no 2048x64 bank found for the bank clock lead"
}
foreach bank $banks {
  set name [get_full_name $bank]
  set captures [infl_capture_clock_pins $bank]
  if {[llength $captures] == 0} {
    utl::error FLW 961 "bank $name has no capture register"
  }
  set total 0.0
  foreach pin $captures {
    set total [expr {$total + [infl_clock_arrival $pin]}]
  }
  set mean [expr {$total / [llength $captures]}]
  set target [expr {$mean - $lead}]
  set clock_pin [get_pins $name/A_CLK]
  set before [infl_clock_arrival $clock_pin]

  # give the bank its own buffer and measure what it adds
  set bank_inst [sta::sta_to_db_inst $bank]
  set iterm [$bank_inst findITerm A_CLK]
  set old_net [$iterm getNet]
  set own [infl_bank_clock_buffer $bank_inst $iterm]
  estimate_parasitics -placement
  set added [expr {[infl_clock_arrival $clock_pin] - [infl_clock_arrival [get_pins [$own getName]/A]]}]

  # climb the chain to the first net that arrives by the target less that
  set net $old_net
  while 1 {
    set buffer [infl_driving_buffer $net]
    if {$buffer eq ""} {
      utl::error FLW 962 "bank $name: no tap arrives by [format %.3f $target] ns on its clock chain"
    }
    set output [get_pins [$buffer getName]/X]
    if {[infl_clock_arrival $output] + $added <= $target} break
    set net [[$buffer findITerm A] getNet]
  }

  # move the bank's buffer, then clear the chain below the tap
  set input [$own findITerm A]
  if {$net ne $old_net} {
    $input disconnect
    $input connect $net
    set removed [infl_remove_dead_buffers $old_net]
  } else {
    set removed 0
  }
  estimate_parasitics -placement
  set after [infl_clock_arrival $clock_pin]
  utl::info FLW 963 [format "Bank %s: %d capture registers at %.3f ns; clock %.3f ns before, %.3f ns through %s on %s, %d buffers removed" \
    $name [llength $captures] $mean $before $after [$own getName] [$net getName] $removed]
  if {$after > $mean} {
    utl::error FLW 964 "bank $name is still clocked after its capture registers"
  }
}
