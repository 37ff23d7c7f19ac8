# gardena_rtr settings for the ECO stage alone, so that changing them restarts no earlier stage

# Setup repair works through every violating endpoint, for at most 200 iterations, and skips the
# last-gasp pass. At global route in run r25 an iteration took about 9 s at the top, and the
# last-gasp pass sizes cells on every violating endpoint (record r24).
set eco_repair_tns 100
set eco_repair_iterations 200
set eco_last_gasp 0

# Useful skew ahead of repair: one or two BUFx4 ahead of the clock pins of early registers that
# miss setup. A trial on r25's global-route database with placement parasitics measured about
# 30 ps a buffer at SS and 18 ps at FF; the margin is the ECO's setup margin.
set eco_useful_skew 1
set skew_buffer BUFx4_ASAP7_75t_L
set skew_delay_ss 30
set skew_delay_ff 18
set skew_margin 5
set skew_endpoints 300

# The ECO's detailed route stops after 20 passes. From a handful of markers a pass takes seconds (run r37).
set eco_route_end_iteration 20

# Paths from the input ports and the partitions' outputs keep 20 ps of hold at both corners
# (flow/eco.tcl, port_hold_allowance), which covers the shift mode's later mean clock arrival at
# the ports.
set eco_port_hold_allowance 20

# Every net is routed afresh. Clearing only the nets at the changed cells and their neighbours, and
# then around each register that the router named, stopped five ECO routes at DRT-1231 (runs r35
# and r37), each time at another register's pin whose net had kept its wires.
set eco_clear_all 1
