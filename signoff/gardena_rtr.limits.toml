# gardena_rtr: the assembled router, spine and PLL at the top, eight rtr_link partitions
kind = "block"
kit = "asap7"

# ceiling: twice the planned 17,000 cells of the top's own logic (the spine)
cells = 34000

[limits]
# the 2% static-drop budget, shared: 1.5% at the top, 0.5% inside each partition
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# The PLL on its own supply; each partition counts with the power of its own sign-off run
gardena_pll = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: nine ports, 128 payload bits each per 1.0 ns cycle
[[goal]]
figure = "bench_payload_gbps"
min = 1150

# outline from 52% partition utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 134250
