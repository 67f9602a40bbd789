Clock tree: first trees
=======================

We built the clk_core trunk as designed, seven ``sg13g2_buf_16`` from the east pin to the core's centre, and
tried three ways of hanging the tree below it on the placed design of the time (3,388 clk_core registers,
166 clock gates, seven SRAM clock pins). Latencies are the placement estimate at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trees built
     - registers (ns)
     - SRAM clock pins (ns)
   * - one tree per listed net: the tap, every gate's output, the SRAM branch
     - 1.54 to 2.54
     - 1.25 to 1.26
   * - the tap and the SRAM branch only
     - 3.77 to 4.45
     - 2.54 to 2.55
   * - one tree from the clock source, with the trunk in place
     - 2.28 to 2.44
     - 1.22 to 1.50

With separate nets the builder does not balance a gate's branch against the registers on the tap, so the
registers behind gates came up to 1 ns late. Listing only the tap left the gates' outputs unbuffered, with
slews up to 4.45 ns::

    [WARNING CTS-0917] 24 clock net(s) may pass the limit on slew: see report_check_types -max_slew.
    [INFO CTS-0901]  Latency 2870.0 - 3557.0 ps, skew 687.0 ps, largest slew at a register 4452.8 ps

Built from the source, the tree kept the trunk, added two buffers at its end and balanced every register and
gate within 0.16 ns. We kept that, and set the insertion with delay cells after the tree: in the trunk ahead
of the split for the registers, and ahead of each SRAM clock pin for the macros.

The first version of the padding step classified the SRAM pins by a timer property that the layout tool does
not set, found no macro pin, and padded without end until it was stopped after 30 minutes. The step now stops
when a clock reaches no pin of the kind it pads, and after 12 cells on one place.
