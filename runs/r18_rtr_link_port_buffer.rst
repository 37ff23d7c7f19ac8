rtr_link: a port buffer that left two nets of one name
======================================================

The partition went through every stage again at commit 9149a5f, whose scan stitching moved a port
that a chain member drives (``sp_link_up``) onto a new net behind a buffer of its own. Routing ended
with 0 violations, and the final database met setup (+1.0 ps at SS) and hold (+1.3 ps at FF) on its
own extraction.

Sign-off's first groups then showed the port check fixed and a new fault:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    5 of 7 items passed
         fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (scan_port_buffer_1)
         fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": sp_link_up

The database was right, but the written netlist named the flop's old net after the port and added
``assign sp_link_up = scan_port_net_1``, so the port had two drivers. The run was stopped there. The
port now keeps its net and name, and the flop moves to a new net ahead of the buffer (commit
f57a0ba, run r19).
