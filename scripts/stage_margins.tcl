# Setup slack of every endpoint at one stage

source [file join [file dirname [info script]] physical_load.tcl]
load_stage
set records [open $::env(PHYSICAL_RECORDS) w]

# one record an endpoint, worst path only
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
  if {[$end is_unconstrained]} continue
  puts $records "endpoint\t[get_full_name [$end pin]]\t[$end check_role]\t[ns [$end slack]]"
  incr count
}
puts $records end
close $records
puts "stage_margins: $count endpoints written"
