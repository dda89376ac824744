# Scan chains and timing repair, after the clock tree

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(CTS_ODB) {ss ff}
keep_cells
keep_transmit_stages
keep_receive_inputs

# Chains
# The functional constraints bound scan_in and scan_out only once the chains
# are there, so the modes are read after stitching.
source $::env(FLOW_DIR)/scan_stitch.tcl

# Scan links of the transmit stage registers
# Each stage register drives its inverter and a load buffer (flow/cts.tcl).
# Its scan link moves behind that buffer, so that the register keeps the same
# load on every pin and the link gains the buffer's delay for hold. Straight
# from the register, the links had 0.1 ps of hold at FF (run r43).
set moved_links 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match tx_load_buffer* [$inst getName]]} {
    continue
  }
  set buffer_net [[$inst findITerm Y] getNet]
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      move_load $term $buffer_net
      incr moved_links
    }
  }
}
puts "stitch: $moved_links scan links of transmit registers moved behind their load buffers"
detailed_placement
read_modes {ss ff}

# Scan links out of kept registers
# The transmit output and forwarded-clock registers are kept cells, and timing
# repair leaves the nets that they drive alone. The forwarded-clock registers
# hang from a branch of their own, clocked TX_CLOCK_LEAD ps after their lane,
# and with the derates on that branch the next register of their chain misses
# hold in shift mode. Delay cells go in front of each scan input that a kept
# cell drives until it has SCAN_LINK_HOLD_MARGIN of hold in both modes at SS
# and FF.
proc hold_slack {pin} {
  set worst 1e6
  foreach path [find_timing_paths -to $pin -path_delay min -scenes {shift_ss shift_ff func_ss func_ff}] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set kept_links {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm SI] getNet]]
  if {$driver ne "" && [$driver isDoNotTouch]} {
    lappend kept_links $inst
  }
}

estimate_parasitics -placement
set delay_cells 0
foreach load $kept_links {
  set pin [get_pins "[string map {\\ {}} [$load getName]]/SI"]
  set kept [$load isDoNotTouch]
  for {set added 0} {$added < $::env(SCAN_DELAY_LIMIT) && [hold_slack $pin] < $::env(SCAN_LINK_HOLD_MARGIN)} {incr added} {
    $load setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(SCAN_HOLD_CELL) -load_pins $pin \
      -buffer_name scan_hold -net_name scan_hold]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    $load setDoNotTouch $kept
    estimate_parasitics -placement
  }
  if {$added > 0} {
    puts [format "stitch: %s/SI %.1f ps of hold, %d delay cells" [$load getName] [hold_slack $pin] $added]
  }
  incr delay_cells $added
}
puts "stitch: [llength $kept_links] scan links out of kept registers, $delay_cells delay cells"
detailed_placement
estimate_parasitics -placement
stage_summary $::env(STAGE_DIR)/before_repair.txt stitch

# Setup only: hold is repaired at the global routing stage, once the scan
# clock delays have aligned the domains in shift mode (flow/shift_align.tcl).
# Repaired here, the functional paths between domains that are apart in shift
# mode take hold cells that the alignment would have made needless.
keep_transmit_registers
set_dont_touch [held_nets]

# Setup repair removes buffers that it finds needless, and once took the only
# buffer between rx1_rst_n and its synchronizers, which leaves the port on a
# bare flop pin. Every input port's own net therefore stays as placement left
# it, here and in the later stages that read this database.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_touch [held_nets]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_summary $::env(STAGE_DIR)/timing.txt stitch
report_design_area

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/nqs.v
