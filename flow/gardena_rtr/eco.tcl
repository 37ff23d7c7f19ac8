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

# The ECO's detailed route stops after 12 passes, as the stage's route does (flow/gardena_rtr/route.tcl).
set eco_route_end_iteration 12

# Paths from the input ports and the partitions' outputs would keep 20 ps of hold at both corners
# (flow/eco.tcl, port_hold_allowance). It is off for now: with it, r35's ECO put 159 delay cells in
# at their endpoints' pins, and its detailed route stopped three times with DRT-1231 (no access
# point) at registers of u_spine.u_node.u_pool, where node-port inputs end. Whether those cells
# caused it is not established.
# set eco_port_hold_allowance 20

# The router found no access point at these registers' pins in the ECOs of r35 (entry_payload, D and
# SI) and r37 (free[14], SI), all in the node pool (DRT-1231), so the nets around them are routed afresh.
set eco_clear_cells {u_spine.u_node.u_pool.entry_payload\[1681\]_reg u_spine.u_node.u_pool.entry_payload\[1452\]_reg
  u_spine.u_node.u_pool.free\[14\]_reg}
