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
puts "rc_correlation: $count routed nets written"

# Extract again with one RC segment a shape. By default OpenRCX merges a via
# into the wire after it, and wires in series up to 50 ohm, so that few of its
# segments lie on one layer. Resistance and capacitance are computed shape by
# shape either way, so the nets' totals do not change.
extract_parasitics -ext_model_file $::env(PHYSICAL_RCX_RULES) -max_res 0 -no_merge_via_res
puts "rc_correlation: extracted again with one RC segment a shape"

# Shapes of a wire by junction id: kind, layer, centerline length and the
# junction before it on its path. A path begins at its first point, or at the
# junction that a branch or short names, which then stands for that point.
proc wire_shapes {wire} {
  global decoder
  set shapes {}
  set aliases {}
  $decoder begin $wire
  set start 0
  set named {}
  while 1 {
    set op [$decoder next]
    switch $op {
      0 {
        set start 1
        set named {}
      }
      1 - 2 - 3 {
        set start 1
        set named [$decoder getJunctionValue]
      }
      4 - 5 {
        lassign [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        set junction [$decoder getJunctionId]
        if {$start} {
          set start 0
          if {$named ne {}} { dict set aliases $junction $named }
        } elseif {$op == 5 && $x == $px && $y == $py} {
          continue
        } else {
          dict set shapes $junction [list wire [[$decoder getLayer] getName] \
            [expr {abs($x - $px) + abs($y - $py)}] $previous]
        }
        set previous $junction
        set px $x
        set py $y
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set junction [$decoder getJunctionId]
        dict set shapes $junction [list via [cut_above [$via getBottomLayer]] 0 $previous]
        set previous $junction
      }
      12 {
        break
      }
    }
  }
  return [list $shapes $aliases]
}

# Shapes that one RC segment spans, from its target back to its source
proc segment_span {shapes aliases source target} {
  set span {}
  set junction $target
  while {[dict exists $shapes $junction] && [llength $span] <= [dict size $shapes]} {
    lappend span $junction
    set previous [lindex [dict get $shapes $junction] 3]
    if {$previous == $source} { return $span }
    if {[dict exists $aliases $previous] && [dict get $aliases $previous] == $source} { return $span }
    set junction $previous
  }
  return {}
}

# One record a RC segment of a routed signal net: what it spans (a wire on one
# layer, one via, more than one shape, or shapes that can't be traced), the
# layer or cut, its centerline length, its resistance, and its capacitance with
# coupling counted in full and to ground alone.
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [wire_shapes $wire] shapes aliases
  set name [$net getName]
  foreach rseg [$net getRSegs] {
    set resistance [$rseg getResistance 0]
    set source [$rseg getSourceCapNode]
    if {$source eq "NULL" && $resistance == 0} continue
    set capacitance [$rseg getCapacitance 0 1.0]
    set ground [$rseg getCapacitance 0 0.0]
    set span {}
    if {$source ne "NULL"} {
      set span [segment_span $shapes $aliases [$source getShapeId] [$rseg getShapeId]]
    }
    if {![llength $span]} {
      puts $records [join [list segment $name untraced - 0 $resistance $capacitance $ground] "\t"]
      continue
    }

    # check the target against the wire's own shape
    set shape [$wire getShape [lindex $span 0]]
    lassign [dict get $shapes [lindex $span 0]] kind layer
    set same [expr {[$shape isVia] == ($kind eq "via")}]
    if {$same && $kind eq "wire"} {
      set same [expr {[[$shape getTechLayer] getName] eq $layer}]
    }
    odb::delete_dbShape $shape
    if {!$same} {
      error "net $name: shape [lindex $span 0] is not the $kind on $layer that the wire decodes"
    }

    # sort by what the segment spans
    set layers {}
    set length 0
    set cuts {}
    foreach junction $span {
      lassign [dict get $shapes $junction] kind layer shape_length
      if {$kind eq "via"} {
        lappend cuts $layer
      } else {
        dict set layers $layer 1
        incr length $shape_length
      }
    }
    set micron [expr {double($length) / $units}]
    if {[dict size $layers] == 1 && ![llength $cuts]} {
      set record [list wire [lindex [dict keys $layers] 0] $micron]
    } elseif {[llength $span] == 1} {
      set record [list via [lindex $cuts 0] 0]
    } else {
      set record [list mixed - $micron]
    }
    puts $records [join [list segment $name {*}$record $resistance $capacitance $ground] "\t"]
  }
  incr count
}
puts $records end
close $records
puts "rc_correlation: RC segments of $count routed nets written"
