Release 3.0: floorplan arrangements
===================================

The derivative has ten macros where release 2.0 had seven: four 256x32 capture macros (416.64 x 118.78 um),
two 256x64 template macros (784.48 x 118.78 um) and the four ring banks. Every signal pin of these macros is
on one long edge, so two macros in a column need a pin channel between them, and the west side of an
unrotated floorplan needs four macro rows. Release 2.0's floorplan script expected seven macros and stopped
on the new netlist.

We compared three arrangements of the capture and template macros through global route, on the netlist of
e6b85d0 (14,837 cells, 340,572 um² of cells with every flop at its scan twin's size) at the 2:1 outline that
53% starting utilization gives. The ring column, the chain channel and the east region are the same in all
three (``flow/macros.tcl``).

- **pairs**: capture macros in two rows on the north edge, template halves in two rows on the south edge.
  Both rows of a stack face the middle band, and the outer row's pins face a 100 um channel of their own, as
  release 2.0's ring pairs do.
- **shared**: the same rows, with the inner row turned over, so that both rows of a stack face one 100 um
  channel and the inner row's back faces the middle band.
- **turned**: template halves on the north and south edges, pins towards the middle band. The four capture
  macros stand turned by 90 degrees in that band, as two pairs of columns, the lower half's pins facing east
  and the upper half's pins facing west across a 100 um channel.

``make arrangements`` rebuilds the comparison: each arrangement is placed in ``build/f150/graupel_pte/
arrangements/NAME`` by the flow as it stands (scan, grid, spares, repair), then ``flow/arrangement.tcl``
routes it globally with the flow's layer adjustments and no clock tree, and reports overflow, placed and
global-route timing at the slow corner, read-bus lengths and region densities. ``flow/congestion_map.py``
draws the map from the route's guides.

Outline
-------

The first runs used release 2.0's placement growth of 1.12 and placed at 54.9 to 55.5%, outside the
floorplan check's 2 points. The derivative's first placement grows the cell area by 1.174 (399,805 / 340,572
um² for turned), so the floorplan now takes 1.17, and all three place at 52.1 to 52.8%:

::

    outline: die 1648.08 x 824.04 um, core 1640.16 x 816.48 um, cell area 340572 um2, macro area 582269 um2
    macros: turned, chain channel 996.96 to 1096.96 um, rings 1116.96 to 1533.60 um, east region from 1554.00 um
    core 1640.16 x 816.48 um, cell area 399805 um2, macro area 582269 um2, utilization 52.8%

Results
-------

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and the full
uncertainty. Placed timing is after the placement stage's repair; "before sizing" is the same stage's report
ahead of it. Bus lengths add pin-to-pin distances: from each macro output to its wrapper register, and from
there along the longest chain of wires through the half select to the first registers of the engine.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - 
     - pairs
     - shared
     - turned
   * - utilization at first placement
     - 52.1%
     - 52.3%
     - 52.8%
   * - global-route overflow (Metal2, Metal4, TopMetal1)
     - **327** (160, 22, 141)
     - **17** (17, 0, 0)
     - **0**
   * - placed WNS / TNS (before sizing)
     - +0.319 / 0 (-0.78)
     - +0.471 / 0 (-1.22)
     - +0.305 / 0 (-1.27)
   * - global-route WNS / TNS
     - **-2.990 / -9.814**
     - **-1.868 / -4.686**
     - +0.285 / 0
   * - capture bus to register, mean / longest
     - 124.7 / 346.8 um
     - 63.8 / 232.6 um
     - 90.5 / 347.3 um
   * - capture bus to engine, mean / longest
     - 573.3 / 950.4 um
     - 452.9 / 1,113.1 um
     - 777.5 / 1,397.4 um
   * - template bus to register, mean / longest
     - 131.7 / 335.4 um
     - 52.5 / 141.5 um
     - 345.8 / 776.6 um
   * - template bus to engine, mean / longest
     - 515.4 / 1,101.9 um
     - 442.9 / 897.6 um
     - 678.6 / 1,462.5 um
   * - global-route wire length (the router's total)
     - 1,931,825 um
     - 1,751,700 um
     - 1,845,009 um

The worst endpoints at global route:

::

    pairs   u_envelope.g_lane[1].low_squares[12]$_DFF_P_/D   5.464  8.454  -2.990 (VIOLATED)
            u_envelope.g_lane[0].cross_i[10]$_DFF_P_/D       5.602  7.462  -1.861 (VIOLATED)
            u_envelope.power[23]$_DFF_P_/D                   6.035  6.819  -0.783 (VIOLATED)
    shared  u_envelope.g_lane[0].high_squares[11]$_DFF_P_/D  6.053  7.921  -1.868 (VIOLATED)
            u_envelope.g_lane[0].high_squares[10]$_DFF_P_/D  6.055  7.541  -1.486 (VIOLATED)
            u_record.g_bank[0].address[5]$_DFF_P_/D          5.794  5.852  -0.058 (VIOLATED)
    turned  u_tmpl.rdata_lower[44]$_DFF_P_/D                 6.018  5.733   0.285 (MET)
            u_tmpl.rdata_lower[55]$_DFF_P_/D                 6.044  5.715   0.328 (MET)
            u_regif.core_rdata[12]$_DFF_P_/D                 6.035  5.637   0.340 (MET)

Region densities (cell area over row area, cells counted by their centre; rows are cut under each macro and
its 20 um halo):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - pairs
     - shared
     - turned
   * - template channel / band below the captures
     - 70.7%
     - 73.3%
     - 79.9%
   * - middle band / band west of the captures
     - 75.2%
     - 71.9%
     - 70.4%
   * - capture channel / capture channels between the columns
     - 69.8%
     - 72.5%
     - 78.1%
   * - band above the captures
     - 
     - 
     - 80.3%
   * - west rows beside the macros
     - 69.2%
     - 67.7%
     - 67.1%
   * - chain channel
     - 71.0%
     - 71.5%
     - 71.3%
   * - ring channels
     - 68.1%
     - 71.0%
     - 71.1%
   * - band between the ring pairs
     - 75.9%
     - 76.6%
     - 78.9%
   * - east region
     - 73.7%
     - 73.4%
     - 74.5%

Congestion maps, from ``make arrangements`` (each layer's wires per gcell over that layer's mean capacity in
the route, over the gcell and its neighbours; blue is low, red is at capacity; macros are outlined in white
with their pin edge drawn thick):

.. image:: ../doc/floorplan_f150_pairs.png
   :alt: pairs, congestion after global route

.. image:: ../doc/floorplan_f150_shared.png
   :alt: shared, congestion after global route

.. image:: ../doc/floorplan_f150_turned.png
   :alt: turned, congestion after global route

Cause
-----

The placer takes a wire across a macro at its straight length, but a macro blocks Metal1 to Metal4. In
pairs and shared the middle band between the inner rows is 141 um high (101 um of rows between the halos),
too little for the sample path, the envelope and the engine, so the placer spreads the envelope and the
measurement logic into the channels above and below the inner macros. Nets between the band and a channel
then either cross the inner macro on Metal5 and TopMetal1, whose route resource is 23,843 tracks over the
whole die (under one a gcell), or go round the macro's end. In pairs the worst path ends in a 2-input XNOR
of the second envelope lane driving 0.365 pF into one flop (4.6 ns of transition), and TopMetal1 overflows
over the inner rows (141 edges). shared has fewer crossings, because the capture and template logic sits in
the channels and the engine in the band, but the first envelope lane still straddles the template stack, with
nets of 0.178 and 0.148 pF on its worst path. Placement repair does not see either detour.

In turned the band between the template halves is one open region of 579 um, and the turned capture columns
stand in it with channels between them that run the same way as the band. The sample path, envelope and
detector take the 238 um of rows west of the columns and the engine the rows around and between them, so a
unit need not straddle a macro. Its one long bus is the template's: the wrapper registers
follow the alignment lanes away from the 784 um wide template macros (mean 346 um from the pin), and the
template read is its worst path at +0.285 ns before the clock tree, which then clocks the macros early.

Choice
------

We take turned: it is the only arrangement that routes without overflow and meets timing at global route on
the 53% outline, so the outline needs no enlargement. Its risks, for the first full pass to show:

- The turned macros' pins lie on their east and west edges, across the preferred direction of the pin layers,
  so pin access in detailed routing is untested at the comparison.
- The band above and below the capture columns is 41.6 um of rows, at about 80% density.
- The template read registers are far from their pins. The early SRAM clock covers them at the comparison.

What was not checked
--------------------

- No clock tree, detailed route or extraction in the comparison. Setup reads about 0.6 ns worse at global
  route than after the tree in this kit, so the negative figures of pairs and shared are not final, but
  their overflow is.
- Each arrangement was placed once, with one seed.
- The congestion map spreads each layer's capacity evenly over the gcells open to it, so it shows where use
  is high, not where the router overflowed.
