# gardena_rtr scan shift mode

source /opt/signoff/sdc.tcl

# Test clock
# In test mode the clock multiplexer passes test_clk to the PLL's bypass input and to the reference domain, and BYPASS is forced, so clk_test reaches every register.
create_clock -name clk_test -period 5000 [get_ports test_clk]

# Forwarded clocks
# Each PHY and the node take their clk_out port as a clock, so these are clocks at the pins and not data outputs.
foreach port [get_ports clk_out_*] {
  create_generated_clock -name [get_name $port] -source [get_ports test_clk] -master_clock clk_test -divide_by 1 $port
}

source constraints/margins.sdc

# Test controls
# Shift mode holds test mode and the scan enable high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival clk_test]

# Ports
# The tester takes 2 ns of the 5 ns test clock on every data port.
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {test_mode scan_en ref_clk rst_n}]]
set outputs [delete_from_list [all_outputs] [get_ports clk_out_*]]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset pin
# rst_n is asynchronous. In test mode it passes the bypassed synchronizers into the reset pipelines'
# D inputs, and it clears at once the core domain's synchronizers and reset pipeline (28 flops), whose
# recovery and removal checks this replaces. Their D inputs are at 0 or rise with the release, so a
# removal miss only delays the release by a cycle. The bound keeps both paths short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PLL lock
# LOCK is asynchronous and enters the reference domain, now clocked by the test clock, through a
# synchronizer. The PLL's Liberty view gives LOCK no timing arc, so no path starts at it and the wire
# to the synchronizer's first stage has no bound here; it is listed as open.
