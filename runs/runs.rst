Run table
=========

Each row is one run of the flow, or of a copy of its scripts with the settings that the record
names. Times are at the SS corner with ideal clocks unless a record says otherwise; hold with ideal
clocks is not a real figure and is shown only as the tools printed it. Routing has not been run yet,
so overflow and DRC counts are not available (n/a). The record of each run that decided something is
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01a
     - rtr_link, NUM_VC 4
     - placement
     - -872.5
     - -402,113
     - -12.0 (ideal)
     - n/a
     - n/a
     - 4,144.6
     - r01_rtr_link_crc_chains
   * - r01b
     - rtr_link, NUM_VC 4
     - placement
     - -22.2
     - -107.8
     - -12.0 (ideal)
     - n/a
     - n/a
     - 4,072.1
     - r01_rtr_link_crc_chains
   * - r02
     - rtr_link, NUM_VC 2, 3, 4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,606.6 at NUM_VC 2
     - r02_num_vc
   * - r03 base2
     - rtr_link, NUM_VC 2, scan margin
     - placement
     - -25.2
     - -2,334
     - not read
     - n/a
     - n/a
     - not read
     - r03_rtr_link_timing
   * - r03 r7
     - rtr_link, NUM_VC 2, scan margin
     - placement
     - -15.9
     - -27.0
     - -12.0 (ideal)
     - n/a
     - n/a
     - 3,831.4
     - r03_rtr_link_timing
   * - r04 v5
     - spine strip, NUM_VC 2
     - placement
     - -1,110.1
     - -1,449,998
     - not read
     - n/a
     - n/a
     - not read
     - r04_spine_allocator
   * - r04 n5
     - spine strip, NUM_VC 2
     - placement
     - -473
     - -660,000
     - not read
     - n/a
     - n/a
     - not read
     - r04_spine_allocator
   * - r05
     - rtr_link, NUM_VC 2
     - placement
     - +11.9
     - 0.0
     - -12.0 (ideal)
     - n/a
     - n/a
     - 3,782.4
     - r05_rtr_link_place
   * - r06 c
     - gardena_rtr, NUM_VC 2
     - placement
     - -1,985.3
     - -1,664,858
     - +17.9 (ideal)
     - n/a
     - n/a
     - 8,924.7
     - r06_gardena_rtr_place
   * - r06 e2
     - gardena_rtr, NUM_VC 2
     - placement
     - -381.3
     - -184,182
     - +23.1 (ideal)
     - n/a
     - n/a
     - 7,949.6
     - r06_gardena_rtr_place
