# Power grid

source flow/common.tcl
read_db $build/2_floorplan.odb

# Build this level's grid
source flow/$level/pdn.tcl

# Check every supply net
foreach net [dict keys $supply_nets] {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
