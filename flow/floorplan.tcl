# Floorplan stage

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Outline, macros, channel blockages and pins, written by floorplan.py
source $::env(FLOORPLAN_TCL)

# Taps, with rows kept clear of the macros by the halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source $::env(FLOW_DIR)/pdn.tcl

# The core margin north of the macro row is a strip 2.16 um high along the
# die edge. Global routing crowded it with wires that bypass the macros'
# top corners, so the layers below M6 are closed there and those wires cross
# over the macros on M6.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_west [$die xMax]
set row_east [$die xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] == [$core yMax]} {
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_east [expr {max($row_east, [$box xMax])}]
  }
}
foreach layer $::env(NORTH_MARGIN_LAYERS) {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $row_west [$core yMax] $row_east [$die yMax]
}

# Supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
