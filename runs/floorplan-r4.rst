Release 4.0: floorplan arrangements at 1,620 x 810 um
=====================================================

Release 4.0 puts release 3.0's netlist into the chip's slot of 1,620.00 x 810.00 um. The core is 1,612.32 x
801.36 um (3,359 sites, 212 rows), 1,292,057 um², and the ten macros take 582,269 um² of it (45.1%, against
41.0% in release 3.0). Run unchanged at this outline, release 3.0's flow placed, routed and closed (setup
+0.433 ns, hold +0.079 ns at fast, no router markers), but its rows were 80% full by the placer's own
adjustment and the 20 um halos on every macro edge took the rows that the outline lost.

We therefore keep 20 um only on each macro's pin edge and 5 um on the other three (``macro_pin_halo``,
``macro_side_halo``): the SRAM grid's 2 um halo, inside which the rails get no via, and 3 um so that the first
cell column keeps its pins clear of the macro's blockage on Metal1 to Metal4. The SRAM layouts draw Activ
0.24 um and GatPoly 0.61 um inside their edges, and the kit's well rules ask at most 0.62 um, so the front-end
rules need less than that. Rows are cut at 5 um and a hard placement blockage covers the rest of each pin halo.

``make arrangements`` places each arrangement in ``build/r4/graupel_pte/arrangements/NAME`` with the whole
flow up to placement, routes it globally with the flow's layer adjustments and no clock tree
(``flow/arrangement.tcl``), and reports overflow, placed and global-route timing at the slow corner, the read
buses of every macro, the density of each region, the placeable row area and the distance from the clk_core
pin to each SRAM clock pin. Each arrangement was then also taken through the whole flow to the final layout
(``make final FLOORPLAN_ARRANGEMENT=NAME``). All figures below are from the flow of a508f25.

Arrangements
------------

- **turned**: release 3.0's arrangement with the narrower halos. Template halves on the north and south
  edges facing the middle band, the capture macros turned by 90 degrees as two column pairs facing 100 um
  channels, and the ring in two pairs on the east side, each outer bank facing a 100 um channel and the inner
  banks facing the band between the pairs.
- **shared_rings**, answering turned's map: its capture channels held cells at 30.6% of their rows, and its
  hottest area was the band between the ring pairs with the inner banks' pin edges on both sides. The capture
  channels narrow to 70 um, which gives the middle band west of the captures 33,000 um² more rows, and the
  ring banks stand back to back in two pairs, each pair facing one shared channel of 155 um (115 um of rows
  between the pin halos).
- **turned_rings**, answering shared_rings' map, which was hottest along the chain channel and at the ends of
  the ring channels, where the record writer's paths missed at global route: the ring banks also stand
  turned, as two column pairs facing 70 um channels east of the chain channel, so that the record and chain
  logic sit in full-width rows north and south of them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - turned
     - shared_rings
     - turned_rings
   * - placeable rows (rows less pin halos)
     - 581,838 um²
     - 580,951 um²
     - 577,151 um²
   * - density at first placement
     - 70.5%
     - 70.4%
     - 70.7%
   * - global-route overflow, tightest area
     - 2, 91%
     - 2, 95%
     - 1, 99% at the chain channel's south mouth
   * - placed WNS, worst endpoint
     - +0.561 ns, ``u_measure.numerator[15]``
     - +0.461 ns, ``u_measure.numerator[15]``
     - +0.665 ns, the template read registers
   * - global-route WNS before repair, worst endpoint
     - -0.897 ns, ``u_record.g_bank[3].enable``
     - -0.712 ns, ``u_record.group[8]``
     - +0.663 ns, ``u_ring1.rdata[28]``
   * - capture bus: to register, to engine (mean / longest)
     - 31 / 49, 884 / 1,359 um
     - 39 / 70, 809 / 1,385 um
     - 35 / 57, 943 / 1,433 um
   * - template bus: to register, to engine
     - 28 / 40, 786 / 1,268 um
     - 29 / 38, 653 / 1,110 um
     - 29 / 38, 714 / 1,330 um
   * - ring bus: to register, to engine
     - 29 / 39, 619 / 1,041 um
     - 29 / 42, 565 / 1,089 um
     - 39 / 71, 1,021 / 1,639 um
   * - clock entry, nearest and farthest SRAM
     - 374, 1,513 um
     - 437, 1,513 um
     - 222, 1,513 um
   * - final setup at slow, hold at fast
     - +0.334, +0.090 ns
     - +0.369, +0.091 ns
     - +0.535, +0.091 ns
   * - routed wire, flow's tightest global-route area
     - 1,543 mm, 94%
     - 1,489 mm, 99%
     - 1,520 mm, 102%
   * - final cell area, router markers
     - 436,436 um², 0
     - 435,979 um², 0
     - 433,812 um², 0

Overflow counts the gcell edges over the capacity that the layer adjustments leave; the router notes that
each of them still had free tracks. In the chosen arrangement's full flow, the first global route ends with 14
such edges and the incremental route after the repair with 3, again all with free tracks, and detailed
routing ends without markers.

Densities by region at first placement (cells over rows, cells counted by their centre):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - turned
     - shared_rings
     - turned_rings
   * - middle band west of the captures
     - 67.8%
     - 66.6%
     - 66.8%
   * - capture channels and columns
     - 30.6%
     - 29.3%
     - 27.7%
   * - middle band above / below the captures
     - 64.1 / 62.9%
     - 64.1 / 61.0%
     - 57.8 / 56.8%
   * - west rows beside the template halves
     - 70.4%
     - 67.5%
     - none
   * - chain channel
     - 74.5%
     - 72.5%
     - 71.3%
   * - ring channels (shared: both)
     - 56.8%
     - 55.3%
     - 27.2% (with the columns)
   * - band between the ring pairs
     - 57.6%
     - none
     - none
   * - rows north / south of the turned rings
     - none
     - none
     - 73.3 / 71.3%
   * - east region
     - 76.0%
     - 73.0%
     - 72.7%

Choice
------

We take **shared_rings**. All three route without markers and meet timing, so the choice rests on wire and
routing room. shared_rings has the shortest routed wire (3.5% less than turned, 2.0% less than
turned_rings), the shortest template and ring buses to the engine, and its global route stays at or under
99% everywhere. turned_rings has 0.17 ns more setup slack, but it doubles the ring's bus to the record and
chain logic, lengthens the capture bus, and its tightest area, over 100% in the flow's global route, is the
chain channel's south mouth, where the cho\_ pin paths leave. The two record-writer paths that shared_rings
misses at global route before repair are closed by the flow's repair at that stage. The map of the chosen
arrangement is ``doc/floorplan_r4_shared_rings.png``.

Not compared: the pairs and shared arrangements of release 3.0's west side (stacked macro rows), which
already failed at the larger outline (runs/floorplan-f150.rst).
