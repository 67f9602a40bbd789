Alignment lanes at first synthesis
==================================

We synthesized graupel_pte at both accepted lane counts with the same script and constraints (``make counts``,
slow corner, registers kept by name, before scan). The counts below are synthesis cells without port buffers.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
   * - 1
     - 12,591
     - 3,323
   * - 2
     - 13,823
     - 3,474

Both lie well below the estimate of about 31,000 placed cells, and LANES = 2 comes nearest. It is also the only
value that meets the first-beat bound, since one lane makes each pass 2L clocks long. We keep LANES = 2.

The gap to the estimate is not closed by adding logic. The estimate counted 540,000 um\ :sup:`2` of cells, and
synthesis gives about 60% of that area, so the outline was sized from the measured area (see *graupel-pte physical
design*, section on the outline). Scan, clock trees and repair buffers add to the count after placement, and the
placed and routed counts are given in the run table.
