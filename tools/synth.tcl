# Synthesis of the flat block, with every setting from the environment

set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries: the first Vt gives flops and clock buffers, macros come last
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set_flatten_separator /
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions
foreach param $::env(SYNTH_PARAMS) {
  read_rtl -parameter $param
}
foreach dir $::env(SYNTH_INCLUDE) {
  read_rtl -include $dir
}
read_rtl {*}$::env(SYNTH_FILES)

# Registers stay as written, so the register check of sign-off can pair
# them by name. Constant and equal ones would otherwise be joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat $out/nqs.v

# Reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cell_usage.rpt
write_register_record -flat $out/registers.tsv

set total 0
set buffers 0
set ties 0
set macros 0
set flops 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[get_property $cell is_macro]} {
    incr macros
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $master]} {
    incr ties
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    incr flops
  }
}
set logic [expr {$total - $macros - $buffers - $ties}]
set report [open $out/cells.rpt w]
puts $report [format "%-36s %10d" "standard cells" [expr {$total - $macros}]]
puts $report [format "%-36s %10d" "logic cells (no buffers, no ties)" $logic]
puts $report [format "%-36s %10d" "flip-flops" $flops]
puts $report [format "%-36s %10d" "buffers" $buffers]
puts $report [format "%-36s %10d" "tie cells" $ties]
puts $report [format "%-36s %10d" "macros" $macros]
puts $report [format "%-36s %10.1f" "SLVT share of standard cells, %" [expr {100.0 * $slvt / ($total - $macros)}]]
puts $report [format "%-36s %10.1f" "area um2 (macros included)" $area]
close $report
