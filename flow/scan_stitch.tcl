# Scan chains in the order of the clock tree's leaves, stitched after the tree

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set column_width [$block micronsToDbu 10.0]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Domain of a clock net, from the clock mux at the root of its tree. In shift
# mode every mux selects scan_clk, so a chain may take the flops of one mux
# only, or of the two transmit muxes together.
array set mux_domain {
  u_clocks/u_core_mux/u_mux core
  u_clocks/u_tx_mux/u_mux tx
  u_clocks/u_tx90_mux/u_mux tx
  u_clocks/u_rx0_mux/u_mux rx0
  u_clocks/u_rx1_mux/u_mux rx1
  u_clocks/u_ring_mux/u_mux ring
}

proc clock_domain {net} {
  global mux_domain net_domain
  set walked {}
  set domain ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists net_domain([$net getName])]} {
      set domain $net_domain([$net getName])
      break
    }
    lappend walked [$net getName]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set name [plain_name $driver]
    if {[info exists mux_domain($name)]} {
      set domain $mux_domain($name)
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  foreach name $walked {
    set net_domain($name) $domain
  }
  return $domain
}

# Flops of each domain, and the leaf (the cell that drives its clock pin)
set domains {core tx rx0 rx1 ring}
foreach domain $domains {
  set flops($domain) {}
}
set unassigned 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [clock_domain $clock_net]}]
  if {$domain eq ""} {
    puts "scan_stitch: [$inst getName] is clocked by none of the clock muxes"
    incr unassigned
    continue
  }
  lappend flops($domain) $inst
  set leaf_of($inst) [net_driver $clock_net]
}
if {$unassigned > 0} {
  error "scan_stitch: $unassigned scan flops belong to no domain"
}

proc falling_edge {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

# Centre of a list of instances
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Items in a snake over columns of 10 um, west to east, northward and southward in turn
proc snake {items centres width} {
  set keyed {}
  foreach item $items {
    lassign [dict get $centres $item] x y
    set column [expr {int($x / $width)}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $item]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Items along the line from one point to another
proc along {items centres from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  if {$from_x == $to_x && $from_y == $to_y} {
    set from_x 0.0
    set from_y 0.0
  }
  set keyed {}
  foreach item $items {
    lassign [dict get $centres $item] x y
    lappend keyed [list [expr {($x - $from_x) * ($to_x - $from_x) + ($y - $from_y) * ($to_y - $from_y)}] $item]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# Each item in a list with the items before and after it
proc neighbours {items} {
  set count [llength $items]
  set triples {}
  for {set index 0} {$index < $count} {incr index} {
    lappend triples [list [lindex $items [expr {max($index - 1, 0)}]] [lindex $items $index] \
      [lindex $items [expr {min($index + 1, $count - 1)}]]]
  }
  return $triples
}

# The cell above a leaf in the clock tree
proc tree_parent {leaf} {
  set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return $leaf
  }
  set parent [net_driver [$input getNet]]
  return [expr {$parent eq "" ? $leaf : $parent}]
}

# The flops of one domain in leaf order. The leaves that share a parent in the
# clock tree stay together, because neighbouring leaves of one parent are
# clocked alike, while those of two parents can differ by tens of ps. The
# parents follow a snake, the leaves of a parent and the flops of a leaf run
# along the line from the group before to the group after. Falling-edge flops
# shift ahead of rising-edge ones, so the leaves are walked twice, forward for
# the falling flops and back for the rising ones. The turn between the two is
# a half-cycle link, which meets hold whatever the skew.
proc leaf_order {insts width} {
  global leaf_of leaf_index pass_position
  set members [dict create]
  foreach inst $insts {
    dict lappend members $leaf_of($inst) $inst
  }
  set centres [dict create]
  set children [dict create]
  dict for {leaf flops} $members {
    dict set centres $leaf [centre $flops]
    dict lappend children [tree_parent $leaf] $leaf
  }
  set parent_centres [dict create]
  dict for {parent leaves} $children {
    dict set parent_centres $parent [centre [concat {*}[lmap leaf $leaves {dict get $members $leaf}]]]
  }

  set leaves {}
  foreach triple [neighbours [snake [dict keys $children] $parent_centres $width]] {
    lassign $triple before parent after
    lappend leaves {*}[along [dict get $children $parent] $centres [dict get $parent_centres $before] \
      [dict get $parent_centres $after]]
  }
  set index 0
  foreach leaf $leaves {
    set leaf_index($leaf) $index
    incr index
  }

  set order {}
  foreach edge {1 0} walk [list $leaves [lreverse $leaves]] {
    set visited {}
    foreach leaf $walk {
      foreach inst [dict get $members $leaf] {
        if {[falling_edge $inst] == $edge} {
          lappend visited $leaf
          break
        }
      }
    }
    set position 0
    foreach triple [neighbours $visited] {
      lassign $triple before leaf after
      set flops {}
      set flop_centres [dict create]
      foreach inst [dict get $members $leaf] {
        if {[falling_edge $inst] == $edge} {
          lappend flops $inst
          dict set flop_centres $inst [$inst getLocation]
          set pass_position($inst) [list $edge $position]
        }
      }
      lappend order {*}[along $flops $flop_centres [dict get $centres $before] [dict get $centres $after]]
      incr position
    }
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then also reach scan_out. A first stage is a flop inside an nqs_sync
# whose D comes from outside that synchronizer.
proc first_stage {inst} {
  set name [plain_name $inst]
  if {![regexp {^(.*u_sync[^/]*)/} $name -> sync]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 1
  }
  return [expr {![string match "$sync/*" [plain_name $driver]]}]
}

# The nearest flop before such an end that has the same edge moves to the end,
# one of its own leaf first.
proc mend_end {chain index} {
  global leaf_of
  set last [lindex $chain end]
  if {![first_stage $last]} {
    return $chain
  }
  foreach same_leaf {1 0} {
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      set candidate [lindex $chain $position]
      if {[first_stage $candidate] || [falling_edge $candidate] != [falling_edge $last]} {
        continue
      }
      if {$same_leaf && $leaf_of($candidate) ne $leaf_of($last)} {
        continue
      }
      return [concat [lreplace $chain $position $position] [list $candidate]]
    }
  }
  error "scan_stitch: chain $index can only end on a synchronizer"
}

# Chains
set core_order [leaf_order $flops(core) $column_width]
set count [llength $core_order]
set chains {}
for {set index 0} {$index < 4} {incr index} {
  set first [expr {$index * $count / 4}]
  set last [expr {($index + 1) * $count / 4 - 1}]
  lappend chains [lrange $core_order $first $last]
}
foreach domain {tx rx0 rx1 ring} {
  lappend chains [leaf_order $flops($domain) $column_width]
}

# Wiring
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The transmit output registers are kept from every change, but their scan
# inputs may be wired.
proc connect_pin {term net} {
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term connect $net
  $inst setDoNotTouch $kept
}

proc place_near {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

set links [dict create same_leaf 0 neighbouring_leaf 0 one_parent 0 other 0]
set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan_stitch: chain $index is empty"
  }
  set chain [mend_end $chain $index]

  # scan_in through its port buffer to the first flop
  set first [lindex $chain 0]
  set input_net [port_net $block "scan_in\[$index\]"]
  if {[llength [$input_net getITerms]] > 0} {
    error "scan_stitch: scan_in\[$index\] is connected already"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set net [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  connect_pin [$first findITerm SI] $net
  place_near $buffer $first

  # Each flop feeds the next one's scan input
  set kinds [dict create same_leaf 0 neighbouring_leaf 0 one_parent 0 other 0]
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set current [lindex $chain $position]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      connect_pin $output $net
    }
    connect_pin [$current findITerm SI] $net

    lassign $pass_position($previous) previous_edge previous_step
    lassign $pass_position($current) current_edge current_step
    if {$leaf_of($previous) eq $leaf_of($current)} {
      set kind same_leaf
    } elseif {($previous_edge == $current_edge && abs($previous_step - $current_step) == 1) ||
              ($previous_edge != $current_edge && abs($leaf_index($leaf_of($previous)) - $leaf_index($leaf_of($current))) == 1)} {
      set kind neighbouring_leaf
      if {[tree_parent $leaf_of($previous)] eq [tree_parent $leaf_of($current)]} {
        dict incr kinds one_parent
        dict incr links one_parent
      }
    } else {
      set kind other
    }
    dict incr kinds $kind
    dict incr links $kind
  }

  # The last flop drives scan_out through its port buffer, in place of the tie
  set last [lindex $chain end]
  set output_net [port_net $block "scan_out\[$index\]"]
  foreach term [$output_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      $term disconnect
      set loads 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        set input [$driver findITerm A]
        set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        # The tie goes with its last load
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          set tie [net_driver $tie_net]
          if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
          }
        }
      }
    }
  }
  set output [$last findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${index}_out"]
    connect_pin $output $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  place_near $buffer $last

  puts [format "scan_stitch: chain %d, %d flops, links %d same leaf, %d neighbouring leaf (%d on one parent), %d other, from %s to %s" \
    $index [llength $chain] [dict get $kinds same_leaf] [dict get $kinds neighbouring_leaf] [dict get $kinds one_parent] \
    [dict get $kinds other] [$first getName] [$last getName]]
  incr index
}
puts [format "scan_stitch: links %d same leaf, %d neighbouring leaf (%d on one parent), %d other" \
  [dict get $links same_leaf] [dict get $links neighbouring_leaf] [dict get $links one_parent] [dict get $links other]]
global_connect
