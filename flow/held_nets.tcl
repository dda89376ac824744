# Buffer trees of the nets held constant in a mode
# scan_en and scan_mode are under case analysis in both modes, so timing
# repair passes over them, and scan_en reaches every scan flop and clock gate.
# Each such net gets a tree here, after stitching and before the clock tree:
# its loads are split at the median of their positions, along the longer side,
# until no group has more than HELD_NET_FANOUT loads, and each group gets a
# buffer at its centre. The buffers are then grouped the same way, level by
# level, up to the port buffer.
# The timer sees no slew on a constant net, so repair had sized every buffer
# of the tree down to BUFx2 and BUFx3, and a BUFx2 of the second level drove
# 16 buffers across the core at 443 ps of slew at SS in sign-off (run r37).
# The levels above the first and the port buffer therefore take
# HELD_NET_UPPER_BUFFER, and every cell of the tree is kept.

set block [ord::get_db_block]
set held_master [[ord::get_db] findMaster $::env(HELD_NET_BUFFER)]
set upper_master [[ord::get_db] findMaster $::env(HELD_NET_UPPER_BUFFER)]
set fanout_limit $::env(HELD_NET_FANOUT)

# Groups of at most limit items {x y object}
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc item_location {object} {
  if {[string match *dbITerm* $object]} {
    set inst [$object getInst]
  } else {
    set inst $object
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $object]
}

proc attach {object net} {
  if {[string match *dbITerm* $object]} {
    $object disconnect
    $object connect $net
  } else {
    [$object findITerm A] connect $net
  }
}

# Loads behind the buffers that placement put on the net, which go. Placement
# also put pairs of inverters on scan_en, behind which a BUFx2 drove 17 SE
# pins of a transmit lane at 337 ps of slew at SS in sign-off (run r44), so a
# pair goes too when nothing but buffers and the next inverter hangs on its
# first inverter.
proc held_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set second [expr {[string match INV* $master] && ![$inst isDoNotTouch] ? [inverter_pair $inst] : ""}]
    if {[string match BUF* $master] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[held_loads $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$second ne ""} {
      set middle [[$inst findITerm Y] getNet]
      set output [[$second findITerm Y] getNet]
      lappend loads {*}[held_loads $output]
      odb::dbInst_destroy $second
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $middle
      odb::dbNet_destroy $output
    } else {
      lappend loads $term
    }
  }
  return $loads
}

# The second inverter of a pair whose first drives that inverter alone, or ""
proc inverter_pair {inst} {
  set loads {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [$term getInst]
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set second [lindex $loads 0]
  if {[string match INV* [[$second getMaster] getName]] && ![$second isDoNotTouch]} {
    return $second
  }
  return ""
}

proc build_held_tree {root_net stem} {
  global block held_master upper_master fanout_limit
  set items [lmap term [held_loads $root_net] {item_location $term}]
  set loads [llength $items]
  if {$loads <= $fanout_limit} {
    puts "held_nets: $stem has $loads loads, no tree"
    return 0
  }
  set level 0
  set buffers 0
  while {[llength $items] > $fanout_limit} {
    set next {}
    set index 0
    foreach group [split_groups $items $fanout_limit] {
      # A net named like an instance reads back from SPEF as that
      # instance's pins, so the two names differ.
      set name ${stem}_tree_${level}_$index
      set buffer [odb::dbInst_create $block [expr {$level == 0 ? $held_master : $upper_master}] ${name}_buffer]
      lappend ::held_buffers $buffer
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach item $group {
        lassign $item item_x item_y object
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
        attach $object $net
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y $buffer]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    attach [lindex $item 2] $root_net
  }
  puts "held_nets: $stem $loads loads, $buffers buffers in $level levels"
  return 1
}

# The port buffer drives the loads
set held_buffers {}
foreach port $::env(HELD_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set port_buffer ""
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $loads 0] getInst]
    set net [[$port_buffer findITerm Y] getNet]
  }
  if {[build_held_tree $net $port] && $port_buffer ne ""} {
    $port_buffer swapMaster $upper_master
    lappend held_buffers $port_buffer
  }
}
foreach buffer $held_buffers {
  $buffer setDoNotTouch 1
}
global_connect
