# Clock tree stage

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(PLACE_ODB) {ss ff}
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

define_mode_scenes func {ss ff}
read_mode_constraints func

keep_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_center {name} {
  set box [[lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0] getBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc move_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no instance $name"
  }
  return $inst
}

proc driver_of {inst pin} {
  foreach term [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "cts: [$inst getName]/$pin has no driver"
}

# Clock roots
# The core clock mux stands at the core_clk pin in the middle of the south
# edge, so the core trunk starts there and reaches both bands over equal
# distances.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
lassign [port_center core_clk] core_x core_y
move_cell [find_cell u_clocks/u_core_mux/u_mux] [expr {$core_x - 0.5}] $core_bottom

# Every clock mux drives the root buffer of a whole tree, so it gets the
# faster cell of the same function.
foreach mux [$block getInsts] {
  if {[string match {u_clocks/u_*_mux/u_mux} [string map {\\ {}} [$mux getName]]]} {
    $mux setDoNotTouch 0
    $mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
    $mux setDoNotTouch 1
  }
}

# The transmit divider and the tx_clk90 register stand between the two
# transmit lanes with their buffers, muxes and the divider's reset gate, so
# both lanes get short branches of the same length. Everything from the
# core_clk pin to a transmit pin is timed with 5% derates and no credit for
# the common part, since data and forwarded clock start from opposite core_clk
# edges, so these cells are strong and SLVT. The tree builder follows
# the divider's output to every load, so a reset gate left behind would get a
# clock branch of its own in the path of tx_clk.
proc clock_register {buffer} {
  set inst [driver_of $buffer A]
  while {[$inst findITerm CLK] eq "NULL"} {
    set inst [driver_of $inst A]
  }
  return $inst
}

lassign [port_center tx0_clk] lane0_x lane0_y
lassign [port_center tx1_clk] lane1_x lane1_y
set group_x [expr {$lane0_x - 25.0}]
set group_y [expr {($lane0_y + $lane1_y) / 2.0}]
set row_y $group_y
set clock_registers {}
foreach buffer_name {u_clocks/u_tx_div/u_buf u_clocks/u_tx90_buf} mux_name {u_clocks/u_tx_mux/u_mux u_clocks/u_tx90_mux/u_mux} {
  set buffer [find_cell $buffer_name]
  set register [clock_register $buffer]
  lappend clock_registers $register
  move_cell $register $group_x $row_y
  regsub {x\d+_ASAP7_75t_.*} [[$register getMaster] getName] x3_ASAP7_75t_SL strong_register
  $register swapMaster [[ord::get_db] findMaster $strong_register]
  set inst [driver_of $buffer A]
  while {$inst ne $register} {
    move_cell $inst [expr {$group_x + 1.5}] $row_y
    $inst swapMaster [[ord::get_db] findMaster INVx6_ASAP7_75t_SL]
    set inst [driver_of $inst A]
  }
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $::env(TX_CLOCK_BUFFER)]
  $buffer setDoNotTouch 1
  foreach term [[[$register findITerm QN] getNet] getITerms] {
    set load [$term getInst]
    if {$load ne $register && [string match AND* [[$load getMaster] getName]]} {
      move_cell $load [expr {$group_x - 1.5}] $row_y
    }
  }
  move_cell $buffer [expr {$group_x + 3.0}] $row_y
  move_cell [find_cell $mux_name] [expr {$group_x + 4.5}] $row_y
  set row_y [expr {$row_y + 0.27}]
}

# Transmit stages
# Every data, frame and clock stage of a lane gets the same cells: registers
# and inverters of one strong master, and the XOR straight into the port
# buffer. Timing-driven placement had put buffers between some XORs and their
# port buffers or inverters and sized the rest apart, which spread the pins of a lane by
# over 100 ps. The stages are then kept from resizing.
proc same_stage {xor register_masters inverter_master} {
  set buffer [direct_port_buffer $xor]
  foreach inst [list $xor $buffer] master [list $::env(TX_XOR_CELL) $::env(TX_PORT_BUFFER)] {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
  }
  foreach pin {A B} {
    set inst [driver_of $xor $pin]
    while {[string match BUF* [[$inst getMaster] getName]]} {
      set term [$xor findITerm $pin]
      set input_net [[$inst findITerm A] getNet]
      $xor setDoNotTouch 0
      $term disconnect
      $term connect $input_net
      $xor setDoNotTouch 1
      set output_net [[$inst findITerm Y] getNet]
      if {[llength [$output_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      }
      set inst [driver_of $xor $pin]
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $inverter_master]
      $inst setDoNotTouch 1
      set inst [driver_of $inst A]
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $register_masters $pin]]
    $inst setDoNotTouch 1
  }
}

# The port buffer of a stage, and the buffers between it and the XOR
proc port_buffer {xor} {
  set net [[$xor findITerm Y] getNet]
  set chain {}
  while 1 {
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "cts: [$xor getName] drives [llength $loads] loads"
    }
    set load [lindex $loads 0]
    if {[llength [[[$load findITerm Y] getNet] getBTerms]] > 0} {
      return [list $load $chain]
    }
    lappend chain $load
    set net [[$load findITerm Y] getNet]
  }
}

# Joins the XOR straight to its port buffer and removes what stood between
proc direct_port_buffer {xor} {
  lassign [port_buffer $xor] buffer chain
  if {[llength $chain] > 0} {
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$xor findITerm Y] getNet]
    $buffer setDoNotTouch 1
    foreach inst $chain {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $buffer
}

set stage_registers {A SDFHx4_ASAP7_75t_SL B SDFLx4_ASAP7_75t_SL}
set removed 0
foreach lane {0 1} {
  set names [list u_tx$lane/u_ddr_frame0 u_tx$lane/u_ddr_frame1 u_tx$lane/u_ddr_clk]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names u_tx$lane/u_ddr_data$bit
  }
  foreach name $names {
    set xor [find_cell $name/u_xor]
    incr removed [llength [lindex [port_buffer $xor] 1]]
    same_stage $xor $stage_registers INVx4_ASAP7_75t_SL
    foreach pin {A B} {
      set register [driver_of [driver_of $xor $pin] A]
      # Repair buffers can stand between the register and its inverter
      while {[$register findITerm CLK] eq "NULL"} {
        set register [driver_of $register A]
      }
      if {[string match *u_ddr_clk $name]} {
        lappend clock_stage($lane) $register
      } else {
        lappend data_stage($lane) $register
      }
    }
  }

  # Each stage stands in a row at its own pin, so that every XOR drives the
  # same short wire to its port buffer
  foreach name $names {
    set xor [find_cell $name/u_xor]
    set buffer [lindex [port_buffer $xor] 0]
    set port [[lindex [[[$buffer findITerm Y] getNet] getBTerms] 0] getName]
    lassign [port_center $port] pin_x pin_y
    move_cell $buffer [expr {$pin_x - 3.0}] $pin_y
    move_cell $xor [expr {$pin_x - 5.0}] $pin_y
    foreach pin {A B} offset {0.0 4.5} {
      set inverter [driver_of $xor $pin]
      move_cell $inverter [expr {$pin_x - 6.5 - $offset}] $pin_y
      move_cell [driver_of $inverter A] [expr {$pin_x - 9.0 - $offset}] $pin_y
    }
  }
}
puts "cts: $removed buffers taken out between transmit XORs and port buffers"
detailed_placement

# Lane trees
# Each lane's registers of tx_clk, and its forwarded-clock registers of
# tx_clk90, get a tree of their own of two levels: a root buffer at the lane
# and leaf buffers over groups of neighbouring registers. The tree builder
# would give them the depth of the core tree and tens of ps of skew, which the
# pin window cannot spare. Both trees of a lane have the same cells and depth.
proc clock_pins {insts} {
  return [concat {*}[lmap inst $insts {clock_pin $inst}]]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]]
}

proc lane_tree {registers group_size name} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $registers]
  # Groups of equal size, so that every leaf drives the same load. A short
  # last group made the pins at the north end of each lane the earliest.
  set count [llength $sorted]
  set groups [expr {($count + $group_size - 1) / $group_size}]
  set leaves {}
  for {set index 0} {$index < $groups} {incr index} {
    set first [expr {$index * $count / $groups}]
    set last [expr {($index + 1) * $count / $groups - 1}]
    set group [lrange $sorted $first $last]
    foreach inst $group {
      $inst setDoNotTouch 0
    }
    set leaf [insert_buffer -buffer_cell $::env(TX_LEAF_BUFFER) -load_pins [clock_pins $group] \
      -location [centre $group] -buffer_name ${name}_leaf$index -net_name ${name}_leaf$index]
    foreach inst $group {
      $inst setDoNotTouch 1
    }
    lappend leaves [sta::sta_to_db_inst $leaf]
  }
  set loads [concat {*}[lmap inst $leaves {get_pins [string map {\\ {}} [$inst getName]]/A}]]
  set root [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(TX_ROOT_BUFFER) -load_pins $loads \
    -location [centre $leaves] -buffer_name ${name}_root -net_name ${name}_root]]
  set nets {}
  foreach inst [concat $leaves [list $root]] {
    $inst setDoNotTouch 1
    lappend nets [[[$inst findITerm Y] getNet] getName]
  }
  return $nets
}

set lane_nets {}
foreach lane {0 1} {
  lappend lane_nets {*}[lane_tree $data_stage($lane) $::env(TX_LEAF_SIZE) tx${lane}_data_clock]
  lappend lane_nets {*}[lane_tree $clock_stage($lane) $::env(TX_LEAF_SIZE) tx${lane}_forward_clock]
}

# The tx_clk90 mux drives the two forwarded-clock roots alone. tx_clk also
# clocks the lane logic behind the data registers, so its mux net gets a tree
# from the tree builder, with the two lane roots among its sinks.
lappend lane_nets [[[[find_cell u_clocks/u_tx90_mux/u_mux] findITerm Y] getNet] getName]
set_cts_config -skip_nets $lane_nets
detailed_placement

# Trunk to the transmit clock registers
# Both transmit clocks are timed against each other at the pins, so their
# common path from core_clk is built by hand as one chain of strong buffers
# and kept out of the tree builder, which would balance it against the core
# tree and stretch it.
set trunk_loads {}
foreach register $clock_registers {
  lappend trunk_loads "[string map {\\ {}} [$register getName]]/CLK"
}
set trunk_points [list \
  [list [expr {$group_x - 4.0}] [expr {$group_y - 3.0}]] \
  [list [expr {($core_x + $group_x) / 2.0}] [expr {$group_y / 2.0}]] \
  [list [expr {$core_x + 3.0}] [expr {$core_bottom + 6.0}]]]
set trunk {}
set loads $trunk_loads
foreach point $trunk_points {
  set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [get_pins $loads] -location $point \
    -buffer_name tx_trunk -net_name tx_trunk]
  set inst [sta::sta_to_db_inst $buffer]
  lappend trunk $inst
  set loads "[string map {\\ {}} [$inst getName]]/A"
}
set trunk_nets {}
foreach inst $trunk {
  $inst setDoNotTouch 1
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}

# The core_clk pin drives the core mux and the trunk a few um away. Left to
# the tree builder, its net gets a chain of buffers ahead of the mux that
# delays the whole core tree to match the trunk's registers.
lappend trunk_nets [[[$block findBTerm core_clk] getNet] getName]
set_cts_config -skip_nets $trunk_nets
detailed_placement

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers they talk to. They leave the clock net here and join the
# register tree beside them once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set term [$inst findITerm clk]
    lappend sram_pins [list $inst [[$term getNet] getName]]
    $term disconnect
  }
}

# Trees
# The core tree is not delayed to meet the later transmit trees: that would
# spend the core insertion limit to save hold buffers.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -no_tree_balance \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN)
report_cts -out_file $::env(STAGE_DIR)/cts.rpt
write_db $::env(STAGE_DIR)/tree.odb

# SRAM clock pins beside the nearest leaf of the core_clk register tree
# Most registers beside the macros sit behind clock gates, and a macro must not,
# so a net into clock gates serves as a leaf as well. Each macro gets a buffer
# of its own, a copy of that leaf's buffer on the same input net, placed at
# its clock pin. Hung on the leaf net itself, two macros and 47 um of wire had
# slowed a BUFx4 leaf to a 141 ps slew and made its registers the latest of
# the tree.
proc tree_root {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set driver ""
    foreach term [[[$inst findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst $driver
  }
  return [string map {\\ ""} [$inst getName]]
}

proc leaf_nets {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG)} [[[$term getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [tree_root $inst] eq $root} {
      lappend leaves [list $inst $net]
    }
  }
  return $leaves
}
set leaves [leaf_nets u_clocks/u_core_mux/u_mux]
foreach item $sram_pins {
  lassign $item macro old_net
  set term [$macro findITerm clk]
  lassign [$term getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  regsub -all {\W} [$macro getName] _ stem
  set copy [odb::dbInst_create $block [$best getMaster] ${stem}_clock_buffer]
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${stem}_clock]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  $term connect $copy_net
  move_cell $copy [expr {$pin_x / double($dbu) - 1.5}] [expr {$pin_y / double($dbu)}]
  puts [format "cts: %s clock pin on a copy of %s, %.1f um from it" [$macro getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Forwarded-clock branches
# The tx_clk90 tree of a lane reaches two registers and comes out shallower
# than the tx_clk tree of its 132 data registers. Buffers go in front of the
# lane's clock registers until these are clocked TX_CLOCK_LEAD ps after the
# mean of its data registers, which puts each forwarded edge near the middle
# of the window at the pins.
proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mean_arrival {insts} {
  return [mean_pin_arrival [clock_pins $insts]]
}

set_propagated_clock [all_clocks]
set tx90_rise [sta::time_sta_ui [lindex [[get_clocks tx_clk90] waveform] 0]]
foreach lane {0 1} {
  for {set added 0} {$added <= 12} {incr added} {
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $clock_stage($lane)] - $tx90_rise - [mean_arrival $data_stage($lane)]}]
    if {$lead >= $::env(TX_CLOCK_LEAD)} {
      break
    }
    # The tree builder may put the two registers on different leaves, and a
    # buffer can only take loads of one net, so each leaf gets its own.
    set groups [dict create]
    foreach inst $clock_stage($lane) {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      $inst setDoNotTouch 0
    }
    set buffers {}
    dict for {net insts} $groups {
      set loads [concat {*}[lmap inst $insts {clock_pin $inst}]]
      lassign [[lindex $insts 0] getLocation] x y
      set buffer [insert_buffer -buffer_cell $::env(TX_CLOCK_DELAY_CELL) -load_pins $loads \
        -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
        -buffer_name tx${lane}_clock_delay -net_name tx${lane}_clock_delay]
      lappend buffers [sta::sta_to_db_inst $buffer]
    }
    foreach inst [concat $clock_stage($lane) $buffers] {
      $inst setDoNotTouch 1
    }
  }
  puts [format "cts: lane %d forwarded-clock registers %.1f ps after the data registers, %d buffers added" \
    $lane $lead $added]
}
detailed_placement

# SRAM clock arrival
# A macro's buffer sits at the depth of the leaf that it copies, and a leaf
# near the root had clocked u_bank1 50 ps ahead of every register, which alone
# took the core tree over its skew limit. Delay cells go in front of each macro
# buffer until the macro is clocked no earlier than SRAM_CLOCK_BELOW_MEAN ps
# before the mean of the core registers.
estimate_parasitics -placement
set core_mean [mean_pin_arrival [all_registers -clock [get_clocks core_clk] -clock_pins]]
foreach item $sram_pins {
  set macro [lindex $item 0]
  set name [string map {\\ {}} [$macro getName]]
  regsub -all {\W} $name _ stem
  set pin [get_pins $name/clk]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  for {set added 0} {$added < $::env(SRAM_CLOCK_DELAY_LIMIT)} {incr added} {
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $core_mean - $::env(SRAM_CLOCK_BELOW_MEAN)} {
      break
    }
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins $pin \
      -location [list [expr {$pin_x / double($dbu) - 3.0}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name ${stem}_clock_delay -net_name ${stem}_clock_delay_net]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  }
  puts [format "cts: %s clocked at %.1f ps against a register mean of %.1f ps, %d delay cells" \
    $name $arrival $core_mean $added]
}
detailed_placement

# Timing after the tree
# The port budgets count from the mean clock arrival at the registers, so both
# modes are read again now that the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
define_mode_scenes shift {ss ff}
read_mode_constraints func
read_mode_constraints shift
propagate_clocks

# Scan clock
# In shift mode every tree hangs from scan_clk through its mux, and the core
# tree is the deepest by about 200 ps. Each other mux gets delay cells in front
# of its scan input until its registers see scan_clk no earlier than the core
# registers, or the paths between the domains and the port budgets of shift
# mode all need hold buffers.
proc shift_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {
      report_arrival -scene shift_ss -digits 3 $pin
    }
    if {[regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc sample {pins step} {
  set kept {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend kept [lindex $pins $index]
  }
  return $kept
}

estimate_parasitics -placement
set core_sinks [sample [all_registers -clock [get_clocks core_clk] -clock_pins] 40]
set core_arrival [shift_arrival $core_sinks]
# The transmit muxes are judged by the lane output registers, the earliest of
# their trees, because those drive the transmit pins, which keep a hold check
# in shift mode against the mean core arrival.
set lane_registers(tx_clk) [clock_pins [concat $data_stage(0) $data_stage(1)]]
set lane_registers(tx_clk90) [clock_pins [concat $clock_stage(0) $clock_stage(1)]]
foreach mux {u_tx_mux u_tx90_mux u_rx0_mux u_rx1_mux u_ring_mux} clock {tx_clk tx_clk90 rx0_clk rx1_clk ring_clk} {
  if {[info exists lane_registers($clock)]} {
    set sinks [sample $lane_registers($clock) 5]
  } else {
    set sinks [sample [all_registers -clock [get_clocks $clock] -clock_pins] 5]
  }
  set scan_input [get_pins u_clocks/$mux/u_mux/B1]
  lassign [[sta::sta_to_db_inst [get_cells u_clocks/$mux/u_mux]] getLocation] x y
  for {set added 0} {$added < $::env(SCAN_DELAY_LIMIT)} {incr added} {
    set arrival [shift_arrival $sinks]
    if {$arrival >= $core_arrival - $::env(SCAN_DELAY_STEP)} {
      break
    }
    set mux_cell [sta::sta_to_db_inst [get_cells u_clocks/$mux/u_mux]]
    $mux_cell setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(SCAN_DELAY_CELL) -load_pins $scan_input \
      -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name ${mux}_scan_delay -net_name ${mux}_scan_delay]
    $mux_cell setDoNotTouch 1
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    estimate_parasitics -placement
  }
  puts [format "cts: %s registers see scan_clk at %.1f ps against %.1f at the core, %d delay cells" \
    $clock $arrival $core_arrival $added]
}
detailed_placement
estimate_parasitics -placement

# Scan links out of the forwarded-clock registers
# These registers are clocked TX_CLOCK_LEAD ps after the lane, so in shift
# mode the next register of their chain misses hold. Timing repair leaves
# nets of kept cells alone, so delay cells go in front of that register's
# scan input here until it meets hold in both shift scenes.
proc hold_slack {pin} {
  set worst 1e6
  foreach path [find_timing_paths -to $pin -path_delay min -scenes {shift_ss shift_ff}] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

foreach lane {0 1} {
  foreach register $clock_stage($lane) {
    foreach term [[[$register findITerm QN] getNet] getITerms] {
      if {[[$term getMTerm] getName] ne "SI"} {
        continue
      }
      set load [$term getInst]
      set pin [get_pins "[string map {\\ {}} [$load getName]]/SI"]
      set kept [$load isDoNotTouch]
      for {set added 0} {$added < $::env(SCAN_DELAY_LIMIT) && [hold_slack $pin] < $::env(HOLD_MARGIN)} {incr added} {
        $load setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $::env(SCAN_HOLD_CELL) -load_pins $pin \
          -buffer_name scan_hold -net_name scan_hold]
        [sta::sta_to_db_inst $buffer] setDoNotTouch 1
        $load setDoNotTouch $kept
        estimate_parasitics -placement
      }
      puts [format "cts: %s/SI %.1f ps of hold in shift mode, %d delay cells" [$load getName] [hold_slack $pin] $added]
    }
  }
}
detailed_placement
estimate_parasitics -placement
stage_summary $::env(STAGE_DIR)/tree.txt tree

repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_summary $::env(STAGE_DIR)/timing.txt cts
report_design_area

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
