rtr_link: CRC chains in the first placement
===========================================

The first placement of ``rtr_link`` (NUM_VC 4, first RTL, flow at the SS corner) missed the 1.0 ns
clock by 872 ps. Every one of the worst paths ran from a transmit CRC register to another through a
chain of two-input XNOR and XOR cells:

.. code-block:: text

   Startpoint: crc_tx[1][31]_reg (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: crc_tx[1][24]_reg (rising edge-triggered flip-flop clocked by clk_core)
     2    7.1   98.0   92.8   92.8 ^ crc_tx[1][31]_reg/QN (DFFHQNx1_ASAP7_75t_L)
     6   11.1   55.5   63.6  156.5 v _39592_/Y (XNOR2x2_ASAP7_75t_SL)
     ...                                (45 XNOR and XOR stages)
     1    0.6   31.6   20.8 1822.1 ^ _40681_/Y (AOI22x1_ASAP7_75t_R)
                31.6    0.0 1822.2 ^ crc_tx[1][24]_reg/D (DFFHQNx1_ASAP7_75t_L)

The RTL writes each CRC output bit as an XOR reduction over a constant mask, which is 8 levels deep
when balanced. Yosys had shared the common terms between bits into long chains, and ABC kept the
chains as it found them. The fix is in ``flow/synth.tcl``: ``extract_reduce -allow-off-chain``
rebuilds the chains as balanced trees before mapping, and the ABC script restructures each cone
before every mapping pass.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - worst path
   * - first placement
     - -872.5 ps
     - -402,113 ps
     - transmit CRC, 45 XOR stages
   * - after the synthesis fix
     - -22.2 ps
     - -107.8 ps
     - none in the CRC units

Both runs used the development SDC of the flow (ideal clocks, port budgets of the plan) and no scan
flops. Hold was not judged (ideal clocks).
