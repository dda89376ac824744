# Timing summary of a stage, for every scene

proc stage_summary {file stage} {
  set summary [open $file w]
  puts $summary "stage $stage"
  foreach scene $::scenes {
    puts $summary [format "%s setup_wns_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "%s setup_tns_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format "%s hold_wns_ps %.1f" $scene [worst_slack -min -scene $scene]]
    puts $summary [format "%s hold_tns_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
  }

  # Latency and skew of every clock at the register clock pins
  foreach scene [lsearch -all -inline $::scenes func_*] {
    with_output_to_variable latency {
      report_clock_latency -scenes $scene -digits 1
    }
    with_output_to_variable skew {
      report_clock_skew -scenes $scene -digits 1
    }
    puts $summary "\n$scene clock latency\n$latency"
    puts $summary "$scene clock skew\n$skew"
  }

  # Worst paths of each kind
  foreach scene $::scenes {
    foreach delay {max min} {
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
                      -sort_by_slack] {
        puts $summary [format "%s %s_path %.1f %s %s" $scene $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $summary
}
