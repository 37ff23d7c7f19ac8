# gardena_rtr settings for the fix stage alone, so that changing them restarts no earlier stage

# Launch registers clocked from the net ahead of their leaf driver, about 30 to 50 ps earlier
# On the ECO database of run r37, 27 of the 31 endpoints that missed setup (worst -26.0 ps, all in
# the allocator) were launched by these three registers, which sit at the end of the spine's leaf
# delay chains (460 to 474 ps at SS). Their own inputs keep 54 ps or more at setup, and the scan
# hops and short paths that they launch lose hold, which the hold repair below restores.
set fix_early_registers {
  u_spine.u_alloc.g_output[8].u_output.link_up_reg
  u_spine.u_alloc.g_output[1].u_output.private_free[0]_reg
  u_spine.u_alloc.g_input[8].u_input.skip_none[1]_reg
}

# Useful skew for what misses after that, with the ECO stage's settings (flow/gardena_rtr/eco.tcl)
# The registers that output 7's owned bits feed missed by up to 8.7 ps, and owned's own inputs keep
# only 38 ps, too little to clock them earlier.
set fix_useful_skew 1
set skew_buffer BUFx4_ASAP7_75t_L
set skew_delay_ss 30
set skew_delay_ff 18
set skew_margin 5
set skew_endpoints 300
