source flow/scripts/flow_setup.tcl
open_stage $flow_build/2_floorplan.odb

source flow/scripts/grid.tcl

# every supply pin on a net and every net joined up
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

finish_stage $flow_build/3_pdn.odb
