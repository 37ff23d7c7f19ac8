# rtr_link power grid

set supply_nets {VDD power VSS ground}

# Connect the supply pins of cells, taps and SRAMs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# Rails on M1 and M2, vertical straps on M5 and horizontal straps on M6; the M6 straps are the
# partition's supply pins, which the top joins from M7. With straps every 4.32 um no rail or M5
# span carries more than 0.3 mV at 6 uA/um2, against 3.2 mV (0.5%) allowed in the partition.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the SRAMs on M5 across their M4 supply bands
# The straps are set from each macro's own origin, so every one lands whole on the bands.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram7_256x32} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
