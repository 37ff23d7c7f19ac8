# gardena_rtr threshold-voltage swaps of run r39c (RTL of 9348d17), kept for that layout only

# Sign-off of r39c's fix stage found two misses that need no new cell and no new wire:
#
# Slow the launch of the PLL request into its reference-domain synchronizer
# In shift mode both domains run on test_clk, and the hold check from u_spine.pll_request_reg to
# u_spine.u_reset.u_request_sync.stage1_reg/D missed by 14.9 ps at SS, since the fix stage repairs
# hold in functional mode only, where the path is a crossing. As an RVT flop it meets with 12.0 ps
# (shift, SS) and 20.6 ps (shift, FF), and its own paths keep 651 ps of setup.
#
# Speed up the inverter behind the sp_xin_phit[843] register, which drives u_link_tp/sp_xin_phit[27]
# Its slew was 335.8 ps at SS against the 320 ps limit, and no pin is over it with the SLVT cell. The
# path into the partition keeps 142.7 ps of hold at FF.
set swaps {
  u_spine.pll_request_reg SDFHx1_ASAP7_75t_R
  _067710_ INVx2_ASAP7_75t_SL
}
