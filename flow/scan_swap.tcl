# Swap every plain flop for its scan twin and tie its scan enable to scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# A flop whose clock comes straight from a port, and not through one of the
# scan clock muxes, cannot shift on scan_clk: the transmit divider and the
# tx_clk90 register stay plain. The reset synchronizers have asynchronous
# resets and no scan twin at all.
proc clocked_from_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set source ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
      }
    }
    if {$source eq ""} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# The kit's DFFHQN and SDFH both drive QN with the value of D (SE = 0), so the
# swap keeps the logic as it is. The same holds for DFFLQN and SDFL.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[clocked_from_port $inst]} {
    lappend kept [string map {\\ ""} $name]
    continue
  }

  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }

  # dbInst swapMaster refuses a master with more pins, so a new instance
  # takes over the nets and then the name.
  set scan [odb::dbInst_create $block $twin "scan_swap_$swapped"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # The chains are stitched after the clock tree. Until then each scan input
  # takes its own flop's output, so that no input floats and timing sees no
  # unconstrained endpoint.
  set output [$scan findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set own [odb::dbNet_create $block "scan_swap_own_$swapped"]
    $output connect $own
  }
  [$scan findITerm SI] connect [$output getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Clock gates that synthesis tied open in test get scan_en as well
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} {
    continue
  }
  set driver ""
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [[[$term getInst] getMaster] getName]
      }
    }
  }
  if {$net eq "NULL" || [string match TIELO* $driver]} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates
  }
}

puts "scan_swap: $swapped flops swapped, [llength $kept] left plain, $gates clock gates joined to scan_en"
foreach name $kept {
  puts "scan_swap: left plain $name"
}
