rtr_link: rebuilt with timed placement, sized clock gates and SRAM clock buffers
=================================================================================

The partition went through every stage again (``make final abstract LEVEL=rtr_link THREADS=8``) at
commit f2e66b9 with the placement fix of record r12, the clock gates sized to x4, a clock buffer of
its own beside each SRAM, and a buffer on each input that meets logic at the pin. The bench changes
of commit f0a9350 were in the checkout when ``signoff run signoff/rtr_link.toml -j 6`` ran on the
result.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (worse corner)
     - other
   * - placement (ideal clocks)
     - +0.2 ps (a fresh session reads the same)
     - n/a
     - 25,009 cells and 2,262 taps, 53.4%, SLVT 2.1%, 31 inputs buffered
   * - clock tree, after repair
     - +2.5 ps
     - +3.9 ps (FF)
     - 5,284 hold buffers
   * - global route, after repair
     - -3.0 ps (TNS -13.6 ps)
     - +3.0 ps (FF)
     - no overflow, 335 more hold buffers
   * - detailed route and fill
     - n/a
     - n/a
     - 7,619 violations after the first pass, 0 after the seventh (2,941 s), 183,239 um, 305,540 vias
   * - final, extracted
     - +2.8 ps
     - -2.8 ps (FF), TNS -15.6 ps
     - 60.4% utilization, insertion 288 ps at SS (440 ps in r09)

Sized gates took the setup after the tree from -35.0 to -4.0 ps in a trial of the same placement,
and the latest register clock pin is now 314 ps from the clock port at SS.

Sign-off passed 25 checks and failed 2:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: sp_link_up
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002849 ns (at least 0), u_slot.g_queue[1].data_value[6]_reg/QN to
         u_slot.u_table.u_mem/wd_in[6]; 11 of 12523 endpoints miss, by 0.01563 ns in all
   PASS  clocks       10 of 10 items passed   (port skew 28.5 ps at SS, clock slew 27.2 ps at TT)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed     (0.47% on VSS, 0.40% on VDD)
   PASS  mutants      2 of 2 items passed     (28 of 30, 17 of 20)

The clock slew fell from 150 to 27 ps and the port skew from 53 to 28 ps. The gate-level bench, which
failed every run in r09, passed all 24 items. ``sp_link_up`` is driven straight from a flop whose
output also feeds the next flop's scan input, so the port's net carries a scan hop. Hold at FF misses
by 2.8 ps on SRAM write-data pins, where extraction moved the slack by about 9 ps from global route.

The next run (r15) buffers a scan hop off any port's net and repairs hold with 12 ps in hand instead
of 6.
