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

# Supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
