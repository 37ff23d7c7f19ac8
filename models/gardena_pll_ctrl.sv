// Controls that a testbench sets on the PLL model
package gardena_pll_ctrl;

  // Hold LOCK low while set, as a loss of lock would
  bit force_unlock = 1'b0;

  // Reference cycles from a stable divider to lock
  int lock_cycles = 20;

endpackage
