# rtr_link: the link partition, hardened once and placed eight times
kind = "block"
kit = "asap7"

# ceiling: twice the planned 24,000 cells of one partition
cells = 48000

[limits]
# the 2% static-drop budget, shared: 0.5% inside the partition, 1.5% at the top
ir_drop_pct = 0.5

[routing]
# partitions route on M1-M6; the top owns M7 and M8-M9 for power
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
# IR-analysis figures from the specification
fakeregfile_128x64 = 2.0
fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline from 52% partition utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 10792
