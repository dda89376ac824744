# Scan chains by location, stitched after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set row_band [$block micronsToDbu 10.0]

# Flops of each clock domain
array set domain_clocks {
  core {core_clk}
  tx {tx_clk tx_clk90}
  rx0 {rx0_clk}
  rx1 {rx1_clk}
  ring {ring_clk}
}
set owner [dict create]
foreach domain {core tx rx0 rx1 ring} {
  set flops($domain) {}
  foreach clock $domain_clocks($domain) {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $owner $name]} {
        if {[dict get $owner $name] ne $domain} {
          error "scan_stitch: $name is clocked from two domains"
        }
        continue
      }
      dict set owner $name $domain
      lappend flops($domain) $inst
    }
  }
}
set unassigned 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
    puts "scan_stitch: [$inst getName] has no functional clock"
    incr unassigned
  }
}
if {$unassigned > 0} {
  error "scan_stitch: $unassigned scan flops belong to no domain"
}

# Order a list of flops as a snake over bands of 10 um, south to north
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    set point [$inst getLocation]
    set row [expr {[lindex $point 1] / $band}]
    set x [lindex $point 0]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# Falling-edge flops shift ahead of rising-edge ones in a chain
proc falling_first {insts} {
  set falling {}
  set rising {}
  foreach inst $insts {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [concat $falling $rising]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then also reach scan_out. A first stage is a flop inside an nqs_sync
# whose D comes from outside that synchronizer.
proc first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(.*u_sync[^/]*)/} $name -> sync]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [string map {\\ ""} [[$term getInst] getName]]
      return [expr {![string match "$sync/*" $driver]}]
    }
  }
  return 1
}

# Chains
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $flops(core)]
set count [llength $core_flops]
set chains {}
for {set index 0} {$index < 4} {incr index} {
  set first [expr {$index * $count / 4}]
  set last [expr {($index + 1) * $count / 4 - 1}]
  lappend chains [falling_first [snake [lrange $core_flops $first $last] $row_band]]
}
foreach domain {tx rx0 rx1 ring} {
  lappend chains [falling_first [snake $flops($domain) $row_band]]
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

proc place_near {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan_stitch: chain $index is empty"
  }
  if {[first_stage [lindex $chain end]]} {
    set last [expr {[llength $chain] - 1}]
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $chain $other]
      set candidate_kind [string range [[$candidate getMaster] getName] 0 3]
      set last_kind [string range [[[lindex $chain end] getMaster] getName] 0 3]
      if {![first_stage $candidate] && $candidate_kind eq $last_kind} {
        set chain [lreplace $chain $other $other [lindex $chain end]]
        set chain [lreplace $chain end end $candidate]
        break
      }
    }
    if {[first_stage [lindex $chain end]]} {
      error "scan_stitch: chain $index can only end on a synchronizer"
    }
  }

  # scan_in through its port buffer to the first flop
  set first [lindex $chain 0]
  set input_net [port_net $block "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set net [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  [$first findITerm SI] connect $net
  place_near $buffer $first

  # Each flop feeds the next one's scan input
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $net
    }
    [[lindex $chain $position] findITerm SI] connect $net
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
        odb::dbInst_destroy $driver
      }
    }
  }
  set output [$last findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${index}_out"]
    $output connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  place_near $buffer $last

  puts [format "scan_stitch: chain %d, %d flops, from %s to %s" $index [llength $chain] [$first getName] [$last getName]]
  incr index
}
global_connect
