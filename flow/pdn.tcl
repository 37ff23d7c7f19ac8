# Power grid

source flow/common.tcl
read_db $build/2_floorplan.odb

# Build this level's grid
source flow/$level/pdn.tcl

# Check every supply net
foreach net [dict keys $supply_nets] {
  check_power_grid -net $net
}

# Swap in scan flops
# The swap rebuilds each flop under its own name. A session's timing graph does not see a flop made
# that way as a launch point (its clock pin starts no path), so the swap ends this stage and
# placement reads it from a fresh session, where the timing that repair works from is complete.
read_sdc $::env(SDC_FILE)
source flow/scan.tcl
scan_swap

write_db $build/3_pdn.odb
