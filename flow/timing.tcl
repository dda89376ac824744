# Timing of the placed design at SS in one mode

read_db $::env(PLACE_ODB)
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/checks.tcl

# The constraints are read on the stitched design, since some of them depend
# on the scan chains being there.
set mode $::env(MODE)
read_sdc_checked $::env(MODE_SDC)
check_constrained $mode
estimate_parasitics -placement

set summary [open $::env(SUMMARY) w]
puts $summary "mode $mode"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]

# Worst setup slack of each clock's paths. At this stage the clocks are
# ideal, so the forwarded clocks lack the delay of their own output stage and
# their pin checks read pessimistic by about that much.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $summary [format "setup_wns_ps_%s %.1f" $name [get_property [lindex $paths 0] slack]]
  }
}

# Ten worst endpoints for setup and for hold
foreach delay {max min} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts $summary [format "%s_path %.1f %s %s" $kind {*}$row]
  }
}
close $summary

report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $::env(REPORT)
