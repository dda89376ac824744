# Hand-off views of nqs: abstract and netlists, one corner's parasitics and timing model, or one mode's constraints

set_thread_count $::env(THREADS)

set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $views_dir $work_dir

# Only one corner's libraries are read. With a second corner in the session
# the fast model takes the slow corner's clock-to-output delays.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

if {$::env(VIEWS) eq "abstract"} {
  # Abstract
  write_abstract_lef -bloat_occupied_layers $views_dir/nqs.lef

  # Netlists
  # Cells without a timing view (taps and fillers) carry no logic and are
  # left out of the logical netlist. The supply netlist keeps every cell.
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      lappend physical $master
    }
  }
  puts "views: cells without a timing view: $physical"
  write_verilog -remove_cells $physical $views_dir/nqs.v
  write_verilog -include_pwr_gnd $views_dir/nqs_pg.v
  exit
}

source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/checks.tcl
set ::clock_tree_built 1

if {$::env(VIEWS) eq "shift"} {
  # Shift-mode constraints, written back with the port budgets resolved
  read_sdc_checked $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/nqs_shift.sdc
  puts "views: wrote $views_dir/nqs_shift.sdc"
  exit
}

set corner $::env(VIEWS)

# Constraints without the input drivers
# write_timing_model would count a driving cell into every arc from an
# input, so the set_driving_cell lines of the SDC are dropped for the model
# and put back before the constraints are written out.
set source [open $::env(FUNC_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set drivers {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
set views_sdc $work_dir/func_$corner.sdc
set sdc [open $views_sdc w]
puts $sdc [join $kept "\n"]
close $sdc
puts "views: [llength $drivers] set_driving_cell lines dropped from $::env(FUNC_SDC)"

read_sdc_checked $views_sdc
set_propagated_clock [all_clocks]

# Parasitics
# The platform's extraction rules hold one model, so both corners' SPEF
# come out the same. Estimates from the placement serve only to try the
# views on a database that is not routed yet.
set spef $views_dir/nqs_$corner.spef
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
  estimate_parasitics -placement -spef_file $spef
} else {
  error "VIEWS_PARASITICS must be extract or estimate, not $::env(VIEWS_PARASITICS)"
}

# Timing model
set lib $views_dir/nqs_$corner.lib
write_timing_model -library_name nqs_$corner -cell_name nqs $lib

# Functional constraints, whole again
foreach line $drivers {
  uplevel #0 $line
}
write_sdc $work_dir/nqs_func_$corner.sdc

# The model must have every signal port of the block as a pin
read_liberty $lib
set missing {}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set name [$bterm getName]
  if {[llength [get_lib_pins -quiet nqs_$corner/nqs/[string map {[ \\[ ] \\]} $name]]] == 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "$lib lacks [llength $missing] ports, such as [lindex $missing 0]"
}
puts "views: $lib has all $signals signal ports"
