# Scan flop swap

# Replace every flop by its scan twin, found by name (sg13g2_dfrbp_1 to sg13g2_sdfrbp_1).
# The master can't be swapped in place because the twin has two more pins, so each flop
# is rebuilt under its own name with its nets. This runs before the power grid, since
# scan_replace crashes on IHP once the grid exists.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [set scan_enable [$scan_port getNet]] eq "NULL"} {
  utl::error FLW 910 "no scan_en net to connect the scan flops to"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {![regexp {^sg13g2_(dfrbpq?)_(\d+)$} $name -> kind drive]} {
    if {![regexp {^sg13g2_s} $name] && ![$master isBlock]} { lappend kept $name }
    continue
  }
  set twin [$db findMaster sg13g2_s${kind}_$drive]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $name"
  }

  # Record the pins' nets, then rebuild the flop as its twin
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

if {[llength $kept]} {
  utl::error FLW 912 "sequential cells without a scan twin: [lsort -unique $kept]"
}
puts "Scan swap: $swapped flops replaced by scan flops"
