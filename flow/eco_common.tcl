# Steps that every functional ECO shares: placement of the new cells among
# locked neighbours, routing of the nets whose pins changed, and the stage's
# database, DEF and netlist. The caller has opened the release database and
# started incremental global routing.

# Each new cell goes to its target and is legalized there, with every other
# cell locked. The fillers give way first and fill the rows again afterwards.
# A repair script, if given, runs on the legalized cells, and whatever it
# adds or resizes is legalized again. The cells added are returned.
proc eco_place {new_cells targets {repair {}}} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
  set start_places {}
  foreach inst [$::block getInsts] {
    if {$inst ni $new_cells} {
      dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      if {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  foreach cell $new_cells {
    lassign [dict get $targets $cell] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  if {$repair ne {}} {
    uplevel #0 $repair
    detailed_placement
  }
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
      lappend added $inst
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      lassign [dict get $start_places [$inst getName]] location orient status
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco: [$inst getName] moved"
      }
      $inst setPlacementStatus $status
    }
  }
  foreach cell $new_cells {
    puts "eco: placed [$cell getName] ([[$cell getMaster] getName]) at [$cell getLocation]"
  }
  foreach cell $added {
    if {$cell ni $new_cells} {
      puts "eco: placed [$cell getName] ([[$cell getMaster] getName]) at [$cell getLocation], added by the repair"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return $added
}

# The old wires of the changed nets are removed, the global router routes
# them around the existing wires, and the detailed router completes them.
proc eco_route_and_write {changed_nets new_cells} {
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend changed_nets [$iterm getNet]
      }
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  set names {}
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  puts "eco: [llength $changed_nets] nets to route: [lsort $names]"

  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(STAGE_DIR)/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  write_db $::env(STAGE_DIR)/nqs.odb
  write_def $::env(STAGE_DIR)/nqs.def
  write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(STAGE_DIR)/nqs.v
}
