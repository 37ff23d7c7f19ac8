# gardena_rtr threshold-voltage swaps on the fix stage's database

# Slow the launch of the PLL request into its reference-domain synchronizer
# In shift mode both domains run on test_clk, and the hold check from u_spine.pll_request_reg to
# u_spine.u_reset.u_request_sync.stage1_reg/D missed by 14.9 ps at SS on r39c, since the fix stage
# repairs hold in functional mode only, where the path is a crossing. As an RVT flop it met with
# 12.0 ps (shift, SS) and 20.6 ps (shift, FF), and its own paths kept 651 ps of setup.
set swaps {
  u_spine.pll_request_reg SDFHx1_ASAP7_75t_R
}
