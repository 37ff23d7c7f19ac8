# rtr_link scan shift mode

source /opt/signoff/sdc.tcl

# Test clock
create_clock -name clk_test -period 5000 [get_ports clk]

# Forwarded clock
# The PHY takes link_clk_out as its clock, so it is a clock at the pin and not a data output.
# Leave it out while the flow writes the timing views, so that the views give the pin an arc from clk for the top's own forwarded clock to follow.
if {!([info exists ::abstract_views] && $::abstract_views)} {
  create_generated_clock -name clk_link_out -source [get_ports clk] -divide_by 1 [get_ports link_clk_out]
}

source constraints/margins.sdc

# Derate the SRAMs by 10%, since their views are typical only
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test controls
# Shift mode holds test mode and the scan enable high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival clk_test]

# Ports
# Half the test clock's period is left to the partition on every port.
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {test_mode scan_en sp_port_id*}]]
set outputs [delete_from_list [all_outputs] [get_ports link_clk_out]]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Port number
# The top ties sp_port_id to a constant at each instance, so it never switches. A bound of one core period keeps its cone short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports sp_port_id*]
set_false_path -hold -from [get_ports sp_port_id*]
