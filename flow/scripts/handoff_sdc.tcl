# Hand-off constraints of one mode

# Load the three extraction corners together, so that the reference register of each port
# budget is the one nearest the mean clock arrival at all of them
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(INFL_HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INFL_HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(INFL_HANDOFF_SPEF_[string toupper $corner])
}
report_parasitic_annotation

# Read the mode's constraints as sign-off does, after the extracted wires
set ::clock_tree_built 1
set sdc $::env(INFL_HANDOFF_SDC)
read_sdc $sdc

# Put in place of each at_mean_arrival call the clock and register that it names on this
# layout, and drop the sign-off helper that defines it, so that the file reads without it
set source [open $sdc]
set text [read $source]
close $source
set calls [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]]
foreach call $calls {
  regexp {at_mean_arrival (\w+)} $call -> clock
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    utl::error FLW 985 "at_mean_arrival $clock gave '$words', not a reference register; is the tree built?"
  }
  set pin [get_full_name [lindex $words 3]]
  if {[llength [get_pins $pin]] != 1} {
    utl::error FLW 986 "Reference pin $pin of $clock does not name one pin."
  }
  puts "Hand-off SDC: $clock counts from $pin"
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}
set text [regsub -line {^source /opt/signoff/sdc\.tcl\n\n?} $text ""]
if {[regexp {/opt/signoff|mean_arrival} $text]} {
  utl::error FLW 987 "$sdc still needs the sign-off helper after its calls were replaced."
}

# Write the file with the run it comes from
set out $::env(INFL_HANDOFF_OUT)
set sink [open $out w]
set lines [split $text "\n"]
puts $sink [lindex $lines 0]
puts $sink ""
puts $sink "# Written by flow/scripts/handoff_sdc.tcl from [file tail $sdc] on [file tail $::env(INFL_HANDOFF_ODB)]"
puts $sink "# of run \"$::env(INFL_HANDOFF_RUN)\"; port budgets count from the named register's clock pin."
puts -nonewline $sink [join [lrange $lines 1 end] "\n"]
close $sink
puts "Wrote $out"
