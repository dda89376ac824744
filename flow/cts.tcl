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
# The divider's buffer sets the duty cycle of tx_clk, whose two edges launch
# alternate bits. With the BUFx8 of the tx_clk90 branch the bits launched on
# the falling edge came about 6 ps short at SS, and each lane's worse edge
# lost that window. On the routed layout of run r38 a BUFx6f there widened
# the worse edge of both lanes by 1.9 ps in the flow's own reading, the most
# of the sizes and cells tried between the divider and the tree.
foreach buffer_name {u_clocks/u_tx_div/u_buf u_clocks/u_tx90_buf} mux_name {u_clocks/u_tx_mux/u_mux u_clocks/u_tx90_mux/u_mux} \
  buffer_cell [list $::env(TX_DIVIDER_BUFFER) $::env(TX_CLOCK_BUFFER)] {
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
  $buffer swapMaster [[ord::get_db] findMaster $buffer_cell]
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
    set inst [bypass_buffers $xor $pin]
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $inverter_master]
      $inst setDoNotTouch 1
      set inst [bypass_buffers $inst A]
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $register_masters $pin]]
    $inst setDoNotTouch 1
  }
}

# Connects an input of a stage cell to the net ahead of the buffers that drive
# it, and removes a buffer that is left with no load. Placement repair had put
# one between a register and its inverter, which kept the register from its
# swap to the strong master and made that pin 27 ps later than the rest of its
# lane (run r41).
proc bypass_buffers {inst pin} {
  set driver [driver_of $inst $pin]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    move_load [$inst findITerm $pin] [[$driver findITerm A] getNet]
    set output_net [[$driver findITerm Y] getNet]
    if {[llength [$output_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output_net
    }
    set driver [driver_of $inst $pin]
  }
  return $driver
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

# The output stages of a lane, frame and clock stages first
proc stage_names {lane} {
  set names [list u_tx$lane/u_ddr_frame0 u_tx$lane/u_ddr_frame1 u_tx$lane/u_ddr_clk]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names u_tx$lane/u_ddr_data$bit
  }
  return $names
}

set stage_registers {A SDFHx4_ASAP7_75t_SL B SDFLx4_ASAP7_75t_SL}
set removed 0
foreach lane {0 1} {
  set names [stage_names $lane]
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

# Equal loads on the stage registers
# The lane logic reads the stage registers, at the register or behind its
# inverter, with loads that differ from pin to pin (an OR, an XNOR, an AO33 or
# buffers), and they spread the clock-to-output delays of a lane by about
# 20 ps (run r42). Each register with other loads therefore drives its
# inverter and one buffer that takes them, and what read the inverter's output
# reads an inverter behind that buffer, so each inverter drives its XOR alone.
# The stitch stage moves the scan link behind the same buffer.
proc stage_loads {net skip} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [$term getInst] ne $skip} {
      lappend loads $term
    }
  }
  return $loads
}

proc new_stage_cell {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

set isolated 0
foreach lane {0 1} {
  foreach name [stage_names $lane] {
    set xor [find_cell $name/u_xor]
    foreach pin {A B} {
      set inverter [driver_of $xor $pin]
      set register [driver_of $inverter A]
      set register_net [[$inverter findITerm A] getNet]
      set direct [stage_loads $register_net $inverter]
      set inverted [stage_loads [[$inverter findITerm Y] getNet] $xor]
      if {[llength $direct] + [llength $inverted] == 0} {
        continue
      }
      lassign [$register getLocation] x y
      incr isolated
      set buffer_net [new_stage_cell $::env(TX_LOAD_BUFFER) tx_load_buffer$isolated $register_net $x $y]
      foreach term $direct {
        move_load $term $buffer_net
      }
      if {[llength $inverted] > 0} {
        set inverter_net [new_stage_cell $::env(TX_LOAD_INVERTER) tx_load_inverter$isolated $buffer_net $x $y]
        foreach term $inverted {
          move_load $term $inverter_net
        }
      }
    }
  }
}
puts "cts: $isolated transmit registers drive their other loads through one buffer"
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

# Core tree
# The core mux feeds a trunk of strong buffers laid out as an H-tree over the
# core: a stem from the mux to the centre and three levels of H below it,
# which end in taps in each tile of an 8 x 8 grid. Below each tap the tree has
# one level of leaf buffers, and below each leaf the clock gates, the buffers
# over groups of free registers and the SRAM clock buffers, so every register
# of core_clk sits at the same depth. Left to itself, the tree builder had
# clocked gated and free registers 70 ps apart, and given the taps, it built
# trees of two to seven levels below them.
set core_mux [find_cell u_clocks/u_core_mux/u_mux]
set core_net [[$core_mux findITerm Y] getNet]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set tile_width [expr {($core_right - $core_left) / 8.0}]
set tile_height [expr {($core_top - $core_bottom) / 8.0}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# The places beside a macro, west and east, of a point on it or its halo
proc macro_sides {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left - 2.0 && $x < $right + 2.0 && $y > $bottom - 2.0 && $y < $top + 2.0} {
      return [list [expr {$left - 2.5}] [expr {$right + 2.5}]]
    }
  }
  return {}
}

# A point on a macro moves sideways to the nearer edge
proc clear_of_macros {x y} {
  set sides [macro_sides $x $y]
  if {[llength $sides] > 0} {
    lassign $sides west east
    set x [expr {$x - $west < $east - $x ? $west : $east}]
  }
  return [list $x $y]
}

proc pin_location {term} {
  lassign [$term getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

proc centroid {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [pin_location $term] term_x term_y
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

proc tile_of {x y} {
  set column [expr {int(($x - $::core_left) / $::tile_width)}]
  set row [expr {int(($y - $::core_bottom) / $::tile_height)}]
  return [list [expr {min(max($column, 0), 7)}] [expr {min(max($row, 0), 7)}]]
}

# Splits a list of {item x y weight} into the given number of parts of about
# equal weight, halving the longer side of their box at the weighted median
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  set first_parts [expr {$parts / 2}]
  set total 0.0
  foreach item $sorted {
    set total [expr {$total + [lindex $item 3]}]
  }
  set share [expr {$total * $first_parts / $parts}]
  set sum 0.0
  set index 0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 3]}]
    incr index
    if {$sum >= $share} {
      break
    }
  }
  set index [expr {min(max($index, 1), [llength $sorted] - 1)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$index - 1}]] $first_parts] \
    [split_sinks [lrange $sorted $index end] [expr {$parts - $first_parts}]]]
}

# Cells of the core tree, kept from every later step once the tree is wired
set core_tree_cells {}

proc tree_buffer {cell pins x y name} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name $name]]
  lappend ::core_tree_cells $buffer
  return $buffer
}

# Sinks of the core mux
set core_gates {}
set free_registers {}
set macros {}
foreach term [net_loads $core_net] {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match ICG* [$master getName]]} {
    lappend core_gates $inst
  } else {
    lappend free_registers $inst
  }
}

proc sta_pin {term} {
  return [get_pins "[string map {\\ {} [ \\[ ] \\]} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
}

# Clock gates
# Each gate stands at the centroid of its registers and drives them without a
# buffer. The registers of a wide gate span more than CORE_WIDE_SPAN um,
# mostly in two or three clusters far apart. Such a gate drives a buffer over
# each cluster and hangs from a tap instead of a leaf, so the level that it
# gains below makes up for the leaf above.
set wide_gates {}
set gate_spans [dict create]
foreach gate $core_gates {
  set registers [net_loads [[$gate findITerm GCLK] getNet]]
  set items [lmap term $registers {list $term {*}[pin_location $term]}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $::env(CORE_WIDE_SPAN)} {
    move_cell $gate {*}[centroid $registers]
    $gate swapMaster [[ord::get_db] findMaster $::env(CORE_GATE_CELL)]
    continue
  }
  set buffers {}
  while {[llength $items] > 0} {
    lassign [lindex $items 0] seed seed_x seed_y
    set cluster {}
    set rest {}
    foreach item $items {
      lassign $item term x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $::env(CORE_WIDE_SPAN) / 2.0} {
        lappend cluster $term
      } else {
        lappend rest $item
      }
    }
    set items $rest
    lappend buffers [tree_buffer $::env(CORE_GROUP_BUFFER) [lmap term $cluster {sta_pin $term}] \
      {*}[centroid $cluster] core_gate_leaf]
  }
  move_cell $gate {*}[centroid [lmap buffer $buffers {$buffer findITerm A}]]
  $gate swapMaster [[ord::get_db] findMaster $::env(CORE_WIDE_GATE_CELL)]
  lappend wide_gates $gate
  dict set gate_spans $gate $span
}

# Free registers
# The free registers of each tile go in compact groups of up to
# CORE_GROUP_SIZE, and each group gets a buffer at its centroid, which stands
# in for a clock gate.
set tile_registers [dict create]
foreach inst $free_registers {
  lassign [pin_location [$inst findITerm CLK]] x y
  dict lappend tile_registers [tile_of $x $y] [list $inst $x $y 1.0]
}
set group_count 0
dict for {tile registers} $tile_registers {
  set parts [expr {int(ceil([llength $registers] / double($::env(CORE_GROUP_SIZE))))}]
  foreach group [split_sinks $registers $parts] {
    set terms [lmap item $group {[lindex $item 0] findITerm CLK}]
    tree_buffer $::env(CORE_GROUP_BUFFER) [lmap item $group {clock_pin [lindex $item 0]}] \
      {*}[centroid $terms] core_group
    incr group_count
  }
}
puts "cts: [llength $core_gates] clock gates, [llength $wide_gates] of them wide, and $group_count groups of free registers"

# SRAM clock pins
# Each macro gets a buffer of its own beside its clock pin, a sink of the
# same kind as a clock gate.
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  regsub -all {\W} $name _ stem
  lassign [pin_location [$macro findITerm clk]] pin_x pin_y
  tree_buffer $::env(SRAM_CLOCK_BUFFER) [get_pins $name/clk] [expr {$pin_x - 2.0}] [expr {$pin_y - 0.5}] ${stem}_clock
}

# Sinks of each tile, with their pin loads
proc pin_load {term} {
  set name [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]
  if {![info exists ::pin_loads($name)]} {
    set ::pin_loads($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
  }
  return $::pin_loads($name)
}

set tile_sinks [dict create]
set tile_gates [dict create]
foreach term [net_loads $core_net] {
  lassign [pin_location $term] x y
  if {[$term getInst] in $wide_gates} {
    dict lappend tile_gates [tile_of $x $y] $term
  } else {
    dict lappend tile_sinks [tile_of $x $y] [list $term $x $y [pin_load $term]]
  }
}

# Trunk
# A node covers span x span tiles from the given corner tile. Its buffers
# stand at their centre and drive the four nodes of half the span, and a node
# of one tile holds the taps. Nodes without sinks are left out. The centre of
# the core lies on u_bank3, so the whole trunk stands CORE_TRUNK_DROP um
# lower, where the centre is clear, and keeps the lengths of its branches.
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CORE_TRUNK_BUFFER)] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  move_cell $inst {*}[clear_of_macros $x $y]
  lappend ::core_trunk_cells $inst
  return $net
}

proc has_sinks {column row span} {
  foreach tile [concat [dict keys $::tile_sinks] [dict keys $::tile_gates]] {
    lassign $tile tile_column tile_row
    if {$tile_column >= $column && $tile_column < $column + $span && $tile_row >= $row && $tile_row < $row + $span} {
      return 1
    }
  }
  return 0
}

proc node_centre {column row span} {
  return [list [expr {$::core_left + ($column + $span / 2.0) * $::tile_width}] \
    [expr {$::core_bottom + ($row + $span / 2.0) * $::tile_height - $::env(CORE_TRUNK_DROP)}]]
}

# The branch of the trunk from a parent to a node of the given span
proc branch_length {span} {
  return [expr {$span / 2.0 * ($::tile_width + $::tile_height)}]
}

# The trunk's length to a node is tracked as its excess over the H-tree's,
# which every node on a macro changes.
proc trunk_node {column row span input_net parent_x parent_y excess} {
  if {![has_sinks $column $row $span]} {
    return
  }
  lassign [node_centre $column $row $span] x y
  if {$span == 1} {
    tap_tile $column $row $x $y $input_net
    return
  }

  # A node on a macro moves to one side of it, which lengthens the trunk to
  # the children on that side or shortens it to those on the other. The side
  # is the one whose children end nearer the H-tree's length. Moved to the
  # nearer side, one node had made two taps 20 um later than the rest, and
  # moved towards its parent, one had made two taps 65 um early.
  set half [expr {$span / 2}]
  set children {}
  foreach offset_x [list 0 $half] {
    foreach offset_y [list 0 $half] {
      set child [list [expr {$column + $offset_x}] [expr {$row + $offset_y}]]
      if {[has_sinks {*}$child $half]} {
        lappend children $child
      }
    }
  }
  set sides [macro_sides $x $y]
  if {[llength $sides] > 0} {
    set best_x ""
    foreach side_x $sides {
      set worst 0.0
      foreach child $children {
        lassign [node_centre {*}$child $half] child_x child_y
        set child_excess [expr {$excess + abs($parent_x - $side_x) + abs($parent_y - $y) - [branch_length $span] \
          + abs($side_x - $child_x) + abs($y - $child_y) - [branch_length $half]}]
        set worst [expr {max($worst, abs($child_excess))}]
      }
      if {$best_x eq "" || $worst < $best_worst} {
        set best_x $side_x
        set best_worst $worst
      }
    }
    set x $best_x
  }
  if {$span < 8} {
    set excess [expr {$excess + abs($parent_x - $x) + abs($parent_y - $y) - [branch_length $span]}]
  }

  # Two buffers side by side, one for the west half of the H and one for the
  # east half. One buffer over the whole H of the centre had taken 67 ps.
  foreach offset_x [list 0 $half] side {west east} {
    set side_children [lsearch -all -inline -index 0 $children [expr {$column + $offset_x}]]
    if {[llength $side_children] == 0} {
      continue
    }
    set net [trunk_buffer core_trunk_${span}_${column}_${row}_$side $x $y $input_net]
    foreach child $side_children {
      trunk_node {*}$child $half $net $x $y $excess
    }
  }
}

# Taps
# The sinks of a tile go in leaves of about CORE_LEAF_LOAD fF of pins each,
# and a tile of many leaves gets a tap for every CORE_TAP_LEAVES of them, all
# on the same end of the trunk: a tap over 19 leaves had been 25 ps slower
# than one over a single leaf.
proc tap_tile {column row x y input_net} {
  set tile [list $column $row]
  set leaves {}
  if {[dict exists $::tile_sinks $tile]} {
    set sinks [dict get $::tile_sinks $tile]
    set load 0.0
    foreach item $sinks {
      set load [expr {$load + [lindex $item 3]}]
    }
    set parts [expr {max(1, int(ceil($load / $::env(CORE_LEAF_LOAD))))}]
    foreach leaf_sinks [split_sinks $sinks $parts] {
      set terms [lmap item $leaf_sinks {lindex $item 0}]
      lassign [centroid $terms] leaf_x leaf_y
      set leaf [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CORE_LEAF_BUFFER)] \
        core_leaf_[llength $::core_leaves]]
      # A net named as its driver is read as that instance from a SPEF, and
      # sign-off then finds the net without parasitics.
      set leaf_net [odb::dbNet_create [ord::get_db_block] [$leaf getName]_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm Y] connect $leaf_net
      foreach term $terms {
        $term disconnect
        $term connect $leaf_net
      }
      move_cell $leaf $leaf_x $leaf_y
      lappend ::core_leaves $leaf
      lappend leaves [list $leaf $leaf_x $leaf_y 1.0]
    }
  }

  set taps {}
  set parts [expr {max(1, int(ceil([llength $leaves] / double($::env(CORE_TAP_LEAVES)))))}]
  foreach part [expr {[llength $leaves] > 0 ? [split_sinks $leaves $parts] : [list {}]}] {
    set tap_x $x
    set tap_y $y
    if {[llength $part] > 0} {
      lassign [centroid [lmap item $part {[lindex $item 0] findITerm A}]] tap_x tap_y
    }
    set net [trunk_buffer core_trunk_1_${column}_${row}_[llength $taps] $tap_x $tap_y $input_net]
    foreach item $part {
      [[lindex $item 0] findITerm A] connect $net
    }
    lappend taps [list $net $tap_x $tap_y]
  }

  # Wide gates hang from the nearest tap of their tile. Those whose registers
  # span more than CORE_WIDE_SPAN * 3 um drive a long net to their buffers,
  # 25 ps slower than a gate on a leaf, so they hang from the trunk beside the
  # tap instead.
  if {[dict exists $::tile_gates $tile]} {
    foreach term [dict get $::tile_gates $tile] {
      lassign [pin_location $term] gate_x gate_y
      set nearest [lindex [lsort -real -index 1 [lmap tap $taps {
        lassign $tap net tap_x tap_y
        list $net [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
      }]] 0 0]
      $term disconnect
      if {[dict get $::gate_spans [$term getInst]] > 3 * $::env(CORE_WIDE_SPAN)} {
        $term connect $input_net
      } else {
        $term connect $nearest
      }
    }
  }
}

set core_trunk_cells {}
set core_leaves {}
set stem_net [trunk_buffer core_trunk_stem [expr {$core_x + 1.5}] [expr {$core_bottom + 0.5}] $core_net]
trunk_node 0 0 8 $stem_net $core_x $core_bottom 0.0
puts "cts: core trunk of [llength $core_trunk_cells] buffers over [llength $core_leaves] leaves"
foreach inst [concat $core_trunk_cells $core_leaves $core_tree_cells] {
  $inst setDoNotTouch 1
}
detailed_placement

# Trees of the other clocks
# The core tree is complete. The tree builder would build a tree on every net
# of it, behind the clock gates too, so every one is named.
set core_tree_nets [list [$core_net getName]]
foreach inst [concat $core_trunk_cells $core_leaves $core_tree_cells $core_gates] {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  lappend core_tree_nets [[[$inst findITerm $output] getNet] getName]
}
set_cts_config -skip_nets $core_tree_nets

# The tree builder also resizes the clock gates below a skipped net, to the
# DC cells with three times the clock pin load, so they are kept while it runs.
foreach gate $core_gates {
  $gate setDoNotTouch 1
}

# The other trees are not delayed to meet the later transmit trees: that would
# spend the insertion limit to save hold buffers.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -no_tree_balance \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN)
report_cts -out_file $::env(STAGE_DIR)/cts.rpt
foreach gate $core_gates {
  $gate setDoNotTouch 0
}
write_db $::env(STAGE_DIR)/tree.odb

# tx_clk tree
# The tree builder's root on the tx_clk mux loads the mux, whose falling edge
# then comes late against its rising one: with a BUFx16f root the lane data
# launched on the falling edge of tx_clk came 6 ps later than with a BUFx12f,
# and the worse edge of tx0 lost 12 ps of window (run r36). The root takes
# TX_TREE_ROOT_BUFFER, and the tree's buffers down to the lane roots are
# kept from every later repair, as the lane trees are.
proc tree_buffers {net} {
  set buffers {}
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}

set tx_tree [tree_buffers [[[find_cell u_clocks/u_tx_mux/u_mux] findITerm Y] getNet]]
set tx_root [driver_of [lindex $tx_tree 0] A]
[lindex $tx_tree 0] swapMaster [[ord::get_db] findMaster $::env(TX_TREE_ROOT_BUFFER)]
foreach inst $tx_tree {
  $inst setDoNotTouch 1
}
puts "cts: tx_clk tree of [llength $tx_tree] buffers kept, root [[lindex $tx_tree 0] getName] driven by [$tx_root getName]"
detailed_placement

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

# Leaf arrivals
# The branches of the trunk and the loads of taps and leaves differ, so the
# registers of the leaves were clocked up to 42 ps apart on average. Each leaf,
# and each wide gate, is brought to the mean arrival of the latest one, as it
# stands on a trunk of full-size buffers.
proc sinks_below {inst} {
  set pins {}
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  foreach term [net_loads [[$inst findITerm $output] getNet]] {
    set load [$term getInst]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock] || ([$load findITerm CLK] ne "NULL" && ![string match ICG* $master])} {
      lappend pins [sta_pin $term]
    } else {
      lappend pins {*}[sinks_below $load]
    }
  }
  return $pins
}

set balanced [concat $core_leaves $wide_gates]
foreach inst $balanced {
  set balance_pins($inst) [sinks_below $inst]
}

proc leaf_means {} {
  estimate_parasitics -placement
  set ::latest 0.0
  set ::earliest 1e9
  foreach inst $::balanced {
    set ::mean($inst) [mean_pin_arrival $::balance_pins($inst)]
    set ::latest [expr {max($::latest, $::mean($inst))}]
    set ::earliest [expr {min($::earliest, $::mean($inst))}]
  }
}

leaf_means
set aim $latest
puts [format "cts: leaf means %.1f to %.1f ps on the full-size trunk" $earliest $latest]

# Trunk sizes
# A BUFx16f at every node of the trunk drew 9.5 uW of internal power at TT
# for about 12 fF of load, and a tap's output slew was 14 ps at SS (run r34):
# the 128 of them took 1.9 mW. Each trunk buffer but the stem now takes the
# smallest cell of CORE_TRUNK_TRIM whose output slew at SS stays within
# CORE_TRUNK_SLEW ps, the taps first, so that each parent sees its children's
# own loads.
estimate_parasitics -placement
set trunk_sizes [dict create]
foreach inst [lreverse [lrange $core_trunk_cells 1 end]] {
  set pin [get_pins "[$inst getName]/Y"]
  $inst setDoNotTouch 0
  foreach master $::env(CORE_TRUNK_TRIM) {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[get_property $pin slew_max] <= $::env(CORE_TRUNK_SLEW)} {
      break
    }
  }
  $inst setDoNotTouch 1
  dict incr trunk_sizes [[$inst getMaster] getName]
}
puts "cts: trunk sizes [lsort -stride 2 -index 0 $trunk_sizes]"
detailed_placement

# Late branches
# Sized by slew alone, the trunk had made the latest leaf 11 ps later, and
# every other leaf then took delay cells to follow it: 299 cells against 118
# (run r35). Each trunk buffer above the latest leaf, the tap first, goes back
# up a size until no leaf is later than on the full-size trunk.
proc trunk_driver {inst} {
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set driver [driver_of $inst $input]
  if {$driver in [lrange $::core_trunk_cells 1 end]} {
    return $driver
  }
  return ""
}

set trim_sizes $::env(CORE_TRUNK_TRIM)
set restored 0
for {set step 0} {$step < $::env(CORE_TRUNK_RESTORE_LIMIT)} {incr step} {
  leaf_means
  if {$latest <= $aim + 0.5} {
    break
  }
  set late [lindex [lsort -real -decreasing -index 1 [lmap inst $balanced {list $inst $mean($inst)}]] 0 0]
  set node [trunk_driver $late]
  while {$node ne "" && [lsearch $trim_sizes [[$node getMaster] getName]] == [llength $trim_sizes] - 1} {
    set node [trunk_driver $node]
  }
  if {$node eq ""} {
    break
  }
  set size [lindex $trim_sizes [expr {[lsearch $trim_sizes [[$node getMaster] getName]] + 1}]]
  $node setDoNotTouch 0
  $node swapMaster [[ord::get_db] findMaster $size]
  $node setDoNotTouch 1
  incr restored
}
leaf_means
puts [format "cts: %d trunk buffers sized up again, latest leaf %.1f ps against %.1f" $restored $latest $aim]
detailed_placement

# Delay cells and leaf sizes
proc add_delay_cells {inst steps} {
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set pin [sta_pin [$inst findITerm $input]]
  lassign [pin_location [$inst findITerm $input]] x y
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set buffers {}
  for {set step 0} {$step < $steps} {incr step} {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CORE_DELAY_CELL) -load_pins $pin \
      -location [list [expr {$x - 1.0}] $y] -buffer_name core_delay -net_name core_delay]]
    $buffer setDoNotTouch 1
    lappend buffers $buffer
  }
  $inst setDoNotTouch $kept
  return $buffers
}

proc trim {inst masters} {
  set own [[$inst getMaster] getName]
  set best $own
  set best_gap 1e9
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach master [lsort -unique [concat $own $masters]] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set gap [expr {$::latest - [mean_pin_arrival $::balance_pins($inst)]}]
    if {$gap > -1.0 && abs($gap) < abs($best_gap)} {
      set best $master
      set best_gap $gap
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch $kept
}

# Tap delay
# The leaves below one tap share its branch, so the delay that all of them
# need goes in front of the tap, a cell for each whole CORE_DELAY_STEP ps that
# its latest leaf is early, rather than in front of every leaf.
set tap_cells 0
foreach tap [lrange $core_trunk_cells 1 end] {
  if {![string match core_trunk_1_* [$tap getName]]} {
    continue
  }
  set below {}
  foreach term [net_loads [[$tap findITerm Y] getNet]] {
    if {[$term getInst] in $balanced} {
      lappend below [$term getInst]
    }
  }
  if {[llength $below] == 0} {
    continue
  }
  set gap [tcl::mathfunc::min {*}[lmap inst $below {expr {$aim - $mean($inst)}}]]
  set steps [expr {int($gap / $::env(CORE_DELAY_STEP))}]
  if {$steps > 0} {
    set tap_delays($tap) [add_delay_cells $tap $steps]
    set tap_below($tap) $below
    incr tap_cells $steps
  }
}

# A delay cell drives a tap more slowly than a leaf, and slows the tap's own
# edge too, so a tap whose leaves now pass the aim gives its last cell back.
leaf_means
set returned 0
foreach tap [array names tap_delays] {
  set latest_below [tcl::mathfunc::max {*}[lmap inst $tap_below($tap) {set mean($inst)}]]
  if {$latest_below > $aim + 1.0} {
    take_out_buffer [lindex $tap_delays($tap) end]
    incr tap_cells -1
    incr returned
  }
}
puts "cts: $tap_cells delay cells in front of taps, $returned taken out again"

# Leaf balance
# Each round puts a delay cell in front for each whole CORE_DELAY_STEP ps that
# a leaf is early, then tries the cells of CORE_LEAF_TRIM (CORE_WIDE_GATE_TRIM
# for a wide gate) for the leaf buffer itself and keeps the one that brings
# the mean nearest the aim without passing it. A leaf's size changes the load
# of its tap and so moves its neighbours by a ps or two, which the next round
# takes up. The aim stays the latest mean on the full-size trunk, so that the
# few leaves that pass it by a cell's remainder do not drag the rest after
# them.
set delay_cells $tap_cells
for {set round 0} {$round < $::env(CORE_BALANCE_ROUNDS)} {incr round} {
  leaf_means
  puts [format "cts: leaf balance round %d, leaf means %.1f to %.1f ps, %d delay cells" \
    $round $earliest $latest $delay_cells]
  set latest $aim
  set added 0
  foreach inst $balanced {
    set steps [expr {int(($latest - $mean($inst)) / $::env(CORE_DELAY_STEP))}]
    if {$steps > 0} {
      add_delay_cells $inst $steps
      incr added $steps
    }
  }
  incr delay_cells $added
  if {$added > 0} {
    leaf_means
    set latest $aim
  }
  foreach inst $balanced {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      trim $inst [concat $::env(CORE_WIDE_GATE_CELL) $::env(CORE_WIDE_GATE_TRIM)]
    } else {
      trim $inst [concat $::env(CORE_LEAF_BUFFER) $::env(CORE_LEAF_TRIM)]
    }
  }

  # A light leaf or gate changes by less than a delay cell over all its
  # sizes. One still early by more than CORE_DELAY_GAP ps takes one more
  # cell and its fastest size. A cell in front of a gate's heavier clock pin
  # had passed the aim by up to 8 ps, so one that passes it by more than
  # CORE_DELAY_PASS ps is taken out again, and the size restored.
  set extra {}
  foreach inst $balanced {
    if {$latest - [mean_pin_arrival $balance_pins($inst)] > $::env(CORE_DELAY_GAP)} {
      set own [[$inst getMaster] getName]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [expr {[string match ICG* $own] ? \
        $::env(CORE_WIDE_GATE_CELL) : $::env(CORE_LEAF_BUFFER)}]]
      $inst setDoNotTouch $kept
      lappend extra [list $inst $own [add_delay_cells $inst 1]]
    }
  }
  if {[llength $extra] > 0} {
    leaf_means
    set latest $aim
  }
  set added 0
  foreach item $extra {
    lassign $item inst own buffer
    if {$mean($inst) > $aim + $::env(CORE_DELAY_PASS)} {
      take_out_buffer $buffer
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $own]
      $inst setDoNotTouch $kept
    } else {
      incr added
    }
  }
  incr delay_cells $added
}
leaf_means
set trimmed 0
foreach inst $balanced {
  if {[[$inst getMaster] getName] ni [list $::env(CORE_LEAF_BUFFER) $::env(CORE_WIDE_GATE_CELL)]} {
    incr trimmed
  }
}
puts [format "cts: leaf means %.1f to %.1f ps after balance, %d delay cells" $earliest $latest $delay_cells]
puts "cts: $trimmed leaves and wide gates trimmed by their size"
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
# The delay cells that align the domains in shift mode go in at the global
# routing stage (flow/shift_align.tcl), on the parasitics of the global
# routes, after repair has buffered the scan_clk nets to the muxes.

detailed_placement
estimate_parasitics -placement

stage_summary $::env(STAGE_DIR)/tree.txt tree

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
