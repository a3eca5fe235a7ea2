# Extracted RC and routed length of every net

# Liberty sets the units that set_layer_rc reads
read_liberty $::env(PHYSICAL_CELL_LIB)
read_db $::env(PHYSICAL_ODB)
source $::env(PHYSICAL_SET_RC)
report_layer_rc
set records [open $::env(PHYSICAL_RECORDS) w]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# routing and cut layers, bottom up
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { puts $records "layer\t[$layer getName]\trouting" }
    CUT { puts $records "layer\t[$layer getName]\tcut" }
  }
}

# extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PHYSICAL_RCX_RULES)
puts "rc_correlation: extracted [llength [$block getNets]] nets"

# Cut layer between two routing layers, by the lower one's name
proc cut_above {layer} {
  return [[$layer getUpperLayer] getName]
}

# Length on each layer and vias on each cut layer, decoded from the net's wire.
# Points of one path on one layer bound a segment; a via keeps the point and
# changes the layer.
set decoder [odb::dbWireDecoder]
proc wire_shape {wire} {
  global decoder
  set lengths {}
  set vias {}
  set flags {}
  $decoder begin $wire
  set previous {}
  while 1 {
    set op [$decoder next]
    switch $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set previous {}
      }
      3 {
        dict set flags virtual 1
        set previous {}
      }
      4 - 5 {
        lassign [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {[llength $previous]} {
          lassign $previous px py
          dict incr lengths $layer [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        dict incr vias [cut_above [$via getBottomLayer]]
        set layer [[$decoder getLayer] getName]
      }
      11 {
        dict set flags rule 1
      }
      12 {
        break
      }
    }
  }
  return [list $lengths $vias $flags]
}

# one record a routed signal net
set units [[$block getTech] getDbUnitsPerMicron]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [wire_shape $wire] lengths vias flags
  if {[$net getNonDefaultRule] ne "NULL"} { dict set flags rule 1 }
  set length_field {}
  dict for {layer length} $lengths { lappend length_field "$layer=[expr {double($length) / $units}]" }
  set via_field {}
  dict for {cut n} $vias { lappend via_field "$cut=$n" }
  puts $records [join [list net [$net getName] [$net getTotalResistance] [$net getTotalCapacitance] \
    [$net getTotalCouplingCap] [join $length_field ";"] [join $via_field ";"] [join [dict keys $flags] ";"]] "\t"]
  incr count
}
puts $records end
close $records
puts "rc_correlation: $count routed nets written"
