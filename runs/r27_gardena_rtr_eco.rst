gardena_rtr: ECO stage on the routed top, and the configuration read capture
============================================================================

Run r27 takes run r26's final database of the top (RTL of 6ba7282) through the ECO stage, judges
the result with sign-off, and changes the spine's configuration read capture in the RTL (commit
b8fbfab). The partition was signed off again on that RTL.

ECO stage
---------

``make eco LEVEL=gardena_rtr THREADS=4`` (with ``-o`` on the partition's databases and the top's
``8_final.odb``) ran ``flow/eco.tcl`` with the settings in ``flow/gardena_rtr/eco.tcl``. It took
13,437 s at up to 21.7 GB, 95 minutes of it in detailed routing.

.. code-block:: text

   repair_design     50 slew violations: 4 cells resized, 2 buffers in 46 nets
   useful skew       28 groups kept, 89 registers, none taken out (WNS -67.7 -> -60.4 ps)
   repair_timing     437 cells resized, 49 pin swaps; WNS -13.9 ps, 7 endpoints (estimate)
   repair_timing -hold  157 buffers, WNS +4.0 ps (estimate)
   detailed_route    33, 16, 11, 6, 3, 3, 3 ... violations; 3 left after 12 passes
   antennas          0 net and 0 pin violations

The useful-skew step delays the clocks of the allocator inputs' ``last``, ``remaining`` and
``skip`` registers, whose clocks arrived up to 80 ps before their launch registers' on the same spine
tree (``reports/eco_skew.txt``, 277 lines). The router's route took the M5 rectangle-only markers at
the trunk's jogs away with the rest of its repairs. The three violations left are all at the PLL's
``BYPCLK`` pin, where ``pll_bypclk`` meets the PLL's obstructions on M4 and VDD on M5.

Timing from the flow's extraction, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - r26 final
     - r27 ECO
   * - setup WNS at SS (ps)
     - -67.7
     - -38.9
   * - setup TNS at SS (ps)
     - -4,002
     - -225.7
   * - hold WNS at SS / FF (ps)
     - -4.4 / -12.5
     - +4.5 / +1.4
   * - router violations
     - 18
     - 3

The resizer's estimate (-13.9 ps) was 25 ps better than the routed result. The worst path is
still the allocator's loop, from ``u_spine.u_alloc.g_output[2].u_output.masked_reg`` to
``g_input[1].u_input.last[0]_reg``, 945 ps of logic in 27 stages, with its capture clock 78 ps ahead
of its launch clock (569.2 against 491.4 ps, before 41 ps of reconvergence pessimism). The skew
report lists that register with no buffer: its clock arrives at 555.0 ps, and one more buffer (30
ps) would put it past the latest register clock of the spine (575.3 ps), which the step never
exceeds.

The picture is ``images/r27_gardena_rtr_eco.png`` (outlines and M9). It looks as r26's.

Sign-off of the ECO database
----------------------------

``signoff run signoff/gardena_rtr.toml -D stage=9_eco --only layout,timing,equiv,structure,crossings,size,levels``
(``-j 10``, out of ``build/signoff``). drc, lvs and rtl were left out, because they take two hours
each at the top and the ECO did not change what failed there in r26. The function checks were run
on the new RTL, below.

.. code-block:: text

   PASS  size, placement, structure, equiv, crossings (10 of 10), grid, macros, parasitics, corners
   OPEN  electrical   slew/func/SS: 62 pins over; worst _51053_/Y 0.3707 ns (at most 0.32)
                      slew/func/TT: 19 pins over; slew/func/FF: 21 pins over
                      port_buffers: ref_clk meets logic with no buffer or pad between
   OPEN  slack        setup/func/SS: -0.038891 ns, masked_reg/QN to last[0]_reg/D; 19 of 23057
                      endpoints miss, by 0.2257 ns in all
                      hold/shift/SS: -0.64667 ns, u_spine.u_reset.cfg_run_ref_reg/QN to
                      u_spine.u_reset.u_cfg_sync.stage1_reg/D; 91 endpoints
   OPEN  power, ir    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout
   OPEN  routing      Lef58SpacingEndOfLine/M5, Metal_Spacing/M4 and M5: pll_bypclk at (144.92, 36.95) um

Hold in functional mode passes at every corner (r26: -6.3 ps at FF). The slew misses fell from 129
to 62 pins at SS, since slew repair ran ahead of timing repair. The shift-mode hold miss at the reset
synchronizers is unchanged, because its cause is in the clock tree (record r26).

Function checks on commit b8fbfab
---------------------------------

Flat timing of r26 missed setup by 62.2 ps through a partition pin, along the configuration read
capture, whose last-wins loop over the eight partitions became a chain of four OA211/OR3 stages.
Only the addressed partition answers a read, so commit b8fbfab takes the data by a one-hot AND-OR
and asserts that no two partitions answer in one cycle. On that RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught
                      control: 85 % (at least 70), 17 of 20 caught

The partition's sign-off reads ``rtl/rtr_spine_cfg.sv`` (its bench is the top's), so it ran again on
the layout of r21 (``signoff run signoff/rtr_link.toml -j 4``, 38 minutes):
``SIGNOFF PASS rtr_link: 28 passed``, every figure as in r21.

The top's layout was built from the RTL of 6ba7282, so it does not carry this change; the next
build of the top does.

The project's own checks on the ECO database
--------------------------------------------

``make targets`` (now on ``9_eco.odb`` at the top) and ``make flat-timing`` on the sign-off run of
the ECO database and the partition's r27 run:

.. code-block:: text

   FAIL    utilization  62.2% of the core (target 52%, within 3 points)
   PASS    channels     26 channels, widest 10.13 um (u_link_xn to u_link_yn), 0 over the 12 um limit
   PASS    slvt         gardena_rtr 14.1%, 8665 of 61499 cells (at most 32%)
   PASS    cells        337419 placed: 61499 at the top + 8 x 34490 in rtr_link
   FAIL    setup        SS func: worst -14.1 ps through a partition pin, 14 of 6233 endpoints negative
   PASS    hold         SS func: worst 11.3 ps through a partition pin
   FAIL    skew         SS: 166.7 ps, latest late arrival less earliest early one (at most 100.0 ps)
   FAIL    hold         SS shift: worst -4.2 ps through a partition pin, 7 of 6233 endpoints negative
   PASS    setup, hold  FF func: worst 312.3 and 9.4 ps through a partition pin
   PASS    skew         FF: 95.8 ps
   FAIL    hold         FF shift: worst -21.6 ps through a partition pin, 1034 of 6233 endpoints negative

The configuration read chain no longer misses in the layout either: the ECO's skew buffers moved
``read_capture`` to the latest clocks of the spine (586.2 ps), which is also why skew across the levels
grew by 6.6 ps. The worst path through a partition pin is now the spine phit from ``u_link_yp`` into
the spine's input register ``sp_xin_phit[254]``, -14.1 ps. The shift-mode hold misses at the link
input ports are those of r26.

Not run on the ECO database: drc, lvs, rtl, gatesim (the r26 results stand in the pending list), and
the scan shift simulation. The sign-off run's clocks, sdc, constrained and exceptions checks were
still running when this record was written.
