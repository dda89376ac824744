# Scan stage

read_db $::env(FLOORPLAN_ODB)
source $::env(FLOW_DIR)/scan_swap.tcl

# The new flops join the supply nets by the rules of the power grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/nqs.odb
write_def $::env(STAGE_DIR)/nqs.def
