Reset trees and finer insertion
===============================

Two changes after the global route capacity settled, each run through to the GDS.

The core reset reached its 446 reset pins through a string of 14 repair buffers across the die. It met its
budget with +1.1 ns, but it was the same fault that ``scan_en`` had before it got a tree. Every reset net
with more than eight reset pins now gets a buffer tree by location before repair: 72 buffers in two levels
for the core reset.

The new placement moved the clock tree, and the insertion check at maximum RC read the registers at a mean
of 2.528 ns with one trunk delay cell, 0.08 ns over the aim. A whole cell was the smallest step, and the
estimate before legalization read the SRAM delay cells 0.05 to 0.1 ns fast. So:

- each delay cell is timed on legalized cells, and the cell that lands nearest the aim is kept;
- the trunk buffers are sized before and after padding, and each SRAM's delay cells and driver after its
  padding, for steps finer than a cell;
- the aims by the estimate are 2.40 ns for the registers and 2.10 ns for the SRAM pins, for 2.45 ns and the
  middle of 2.0 to 2.2 ns on the routed layout at maximum RC.

The SRAM pins then land within 0.03 ns of their padded latency.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - routed, maximum RC
     - one trunk cell
     - padded and sized
     - aim
   * - registers, mean
     - 2.528 ns
     - 2.446 ns
     - 2.45 ns
   * - registers, spread
     - 0.219 ns
     - 0.223 ns
     - 0.25 ns
   * - SRAM clock pins
     - 2.146 to 2.165 ns
     - 2.065 to 2.157 ns
     - 2.0 to 2.2 ns
   * - skew
     - 0.500 ns
     - 0.505 ns
     - 0.6 ns
   * - WNS, slow corner
     - +0.37 ns
     - +0.41 ns
     -
   * - hold, fast corner
     - +0.062 ns
     - +0.066 ns
     -

The last column also has Metal3 cut by 0.45, which took the route after repair to no overflow. Sign-off on
this layout passed placement, macros, grid, routing, antenna, parasitics, corners, slack, electrical,
constrained, clocks, sdc, drc and lvs::

    figures: die_area_um2=1.2009e+06 core_area_um2=1.1831e+06 cell_area_um2=3.8412e+05 wire_length_um=1.1975e+06
             period_ns=8 setup_slack_ns=0.39244 hold_slack_ns=0.050996 timed_endpoints=15613

Power, static drop and the checks that need the bench were not run from this layout.
