First routed layout
===================

The first runs from the placed design to the GDS (``make gds``), with the tree built from the clock source,
the trunk padded to 2.45 ns and each SRAM pin to 2.10 ns by the placement estimate. The second run changed
only how a delay cell is chosen, and its figures are given where they differ.

- Global route: two gcell edges over the adjusted capacity, by one track each, both with free tracks left,
  at the corner of u_ring2 by the chain channel and above its pins. We went on.
- Detailed route: 7,483 markers after the first pass (mostly Metal2 shorts and spacing), none after the
  second. The router bridged antennas on 72 nets with 77 jumpers, and the final check found none.
- Timing at the end of the route: WNS +0.58 ns, worst hold at the fast corner +0.058 ns, no TNS.

The insertion check on the routed layout first read the registers at 2.06 ns and the SRAM pins at 1.78 to
1.87 ns, which fails the window. The extraction had never reached the timer: the layout tool keeps its
extraction from timing until it is written to SPEF and read back. With that done the same layout read as
below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - nominal extraction, slow corner
     - placement estimate
     - routed
     - aim
   * - registers, mean
     - 2.39 ns
     - 2.36 ns
     - 2.45 ns
   * - registers, spread
     - 0.15 ns
     - 0.25 ns
     - 0.25 ns
   * - SRAM clock pins
     - 2.05 to 2.16 ns
     - 2.03 to 2.16 ns
     - 2.0 to 2.2 ns
   * - skew
     -
     - 0.46 ns
     - 0.6 ns

The smallest delay cell overshot the 0.06 ns that the trunk lacked, so no cell went in. Extraction spread the
registers 0.1 ns wider than the estimate had. Both aims were missed narrowly, which the next run takes up.
