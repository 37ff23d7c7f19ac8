# gardena_rtr functional mode

source /opt/signoff/sdc.tcl

# Core clock
# The PLL multiplies the reference, so its output is the source of a clock of its own.
create_clock -name clk_core -period 1000 [get_pins u_pll/CLKOUT]

# Reference clock
create_clock -name clk_ref -period 10000 [get_ports ref_clk]

# Forwarded clocks
# Each PHY and the node take their clk_out port as a clock, so these are clocks at the pins and not data outputs.
foreach port [get_ports clk_out_*] {
  create_generated_clock -name [get_name $port] -source [get_pins u_pll/CLKOUT] -master_clock clk_core -divide_by 1 $port
}

source constraints/margins.sdc

# Test controls
# Functional mode runs with the test controls low: the PLL output clocks the core and no clock gate is forced open.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set outside [at_mean_arrival clk_core]

# Link ports
set_input_delay {*}$outside -max 400 [get_ports link_*_rx_phit*]
set_input_delay {*}$outside -min 0 [get_ports link_*_rx_phit*]
set_output_delay {*}$outside -max 400 [get_ports link_*_tx_phit*]
set_output_delay {*}$outside -min 0 [get_ports link_*_tx_phit*]

# Node port
set_input_delay {*}$outside -max 500 [get_ports {node_in_phit* node_in_next*}]
set_input_delay {*}$outside -min 0 [get_ports {node_in_phit* node_in_next*}]
set_output_delay {*}$outside -max 500 [get_ports node_out_phit*]
set_output_delay {*}$outside -min 0 [get_ports node_out_phit*]

# Reference and core domains
# They meet only at the reset unit's synchronizers. A bound of one core period holds each crossing short, and hold has no meaning between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]

# Reset pin
# rst_n is asynchronous. Besides the reference domain's reset synchronizer, it clears at once the core
# domain's synchronizers and reset pipeline (28 flops), whose recovery and removal checks this replaces.
# Each of them is released with D at 0, because the reference domain is still in reset, so a removal
# miss only delays the release by a cycle. The bound keeps the assertion short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PLL lock
# LOCK is asynchronous to both clocks and enters the reference domain through a synchronizer. The
# PLL's Liberty view gives LOCK no timing arc, so no path starts at it and the wire to the
# synchronizer's first stage has no bound here; it is listed as open.

# Scan ports
# scan_in reaches only scan multiplexers, which scan_en holds on the functional input in this mode.
# The chains of the north partitions run 400 um from their pins on the south edge, so the outside
# keeps 200 ps of the cycle here. The tester uses these ports only in shift mode.
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# scan_out carries the last chain register's value in functional mode. Nothing reads it, but it is
# timed like any other output so that no endpoint is left without a check.
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
