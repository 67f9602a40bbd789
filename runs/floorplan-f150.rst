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
     - +0.278 / 0 (-1.31)
   * - global-route WNS / TNS
     - **-2.990 / -9.814**
     - **-1.868 / -4.686**
     - +0.013 / 0
   * - capture bus to register, mean / longest
     - 124.7 / 346.8 um
     - 63.8 / 232.6 um
     - 92.3 / 372.2 um
   * - capture bus to engine, mean / longest
     - 573.3 / 950.4 um
     - 452.9 / 1,113.1 um
     - 775.6 / 1,348.6 um
   * - template bus to register, mean / longest
     - 131.7 / 335.4 um
     - 52.5 / 141.5 um
     - 346.5 / 787.1 um
   * - template bus to engine, mean / longest
     - 515.4 / 1,101.9 um
     - 442.9 / 897.6 um
     - 675.3 / 1,467.6 um
   * - global-route wire length (the router's total)
     - 1,931,825 um
     - 1,751,700 um
     - 1,839,333 um

The worst endpoints at global route:

::

    pairs   u_envelope.g_lane[1].low_squares[12]$_DFF_P_/D   5.464  8.454  -2.990 (VIOLATED)
            u_envelope.g_lane[0].cross_i[10]$_DFF_P_/D       5.602  7.462  -1.861 (VIOLATED)
            u_envelope.power[23]$_DFF_P_/D                   6.035  6.819  -0.783 (VIOLATED)
    shared  u_envelope.g_lane[0].high_squares[11]$_DFF_P_/D  6.053  7.921  -1.868 (VIOLATED)
            u_envelope.g_lane[0].high_squares[10]$_DFF_P_/D  6.055  7.541  -1.486 (VIOLATED)
            u_record.g_bank[0].address[5]$_DFF_P_/D          5.794  5.852  -0.058 (VIOLATED)
    turned  u_regif.core_rdata[12]$_DFF_P_/D                 5.944  5.931   0.013 (MET)
            u_tmpl.rdata_lower[48]$_DFF_P_/D                 6.067  5.826   0.241 (MET)
            u_tmpl.rdata_lower[49]$_DFF_P_/D                 6.067  5.824   0.243 (MET)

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
     - 78.7%
   * - middle band / band west of the captures
     - 75.2%
     - 71.9%
     - 70.1%
   * - capture channel / capture channels between the columns
     - 69.8%
     - 72.5%
     - 78.4%
   * - band above the captures
     - 
     - 
     - 79.4%
   * - west rows beside the macros
     - 69.2%
     - 67.7%
     - 66.7%
   * - chain channel
     - 71.0%
     - 71.5%
     - 71.9%
   * - ring channels
     - 68.1%
     - 71.0%
     - 70.5%
   * - band between the ring pairs
     - 75.9%
     - 76.6%
     - 79.0%
   * - east region
     - 73.7%
     - 73.4%
     - 75.0%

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
unit need not straddle a macro. Its one long bus is the template's: the wrapper registers follow the
alignment lanes away from the 784 um wide template macros (mean 347 um from the pin), and the template read
is among its worst paths at placement and at global route, before the clock tree clocks the macros early.

Pin access of the turned macros
-------------------------------

The first full run of turned (``make gds`` on the same netlist) stopped in the ECO stage on one router marker
that the route stage had left:

::

    violation type: Metal Spacing
        srcs: net:net211 net:net7296
        bbox = (380.5400, 396.6000) - (380.7400, 396.8000) on Layer Metal2

The two nets are ``A_ADDR[6]`` of ``u_cap0.u_macro_lower`` and the tie of its ``A_BIST_ADDR[6]``, whose
pins are 0.26 um squares 0.51 um apart on the macro's east edge. Turned, the pins are reached along the
horizontal Metal3 tracks (0.42 um pitch), and no track fell inside the tie's pin. Two further router calls on
the routed layout, one with another seed and one letting wires leave the tracks, left the same marker. The
floorplan now moves each turned macro up by the fraction of a track pitch that puts a track inside the most
pins (``align_pins_to_tracks`` in ``flow/macros.tcl``): 0.29 um for the lower halves and 0.13 um for the
upper halves, a track in 104 of 186 pins. The route stage then closed with 0 violations.

The table above gives turned with that shift. Before it the same arrangement read +0.305 ns placed and
+0.285 ns at global route, with 0 overflow. A placement moved by a fraction of a um thus moved the
global-route slack by 0.27 ns, which is the scatter to allow for in these figures. The overflow of pairs and
shared and their detours lie well beyond it.

Choice
------

We take turned: it is the only arrangement that routes without overflow and meets timing at global route on
the 53% outline, so the outline needs no enlargement and no miss against 53% is listed. Its risks, for the first full pass to show:

- The turned macros' pins lie on their east and west edges, across the preferred direction of the pin layers.
  With the shift above one full route closed; later netlists may meet another knot of this kind.
- The band above and below the capture columns is 41.6 um of rows, at about 80% density.
- The template read registers are far from their pins. The early SRAM clock covers them at the comparison.

First full run of the chosen floorplan
--------------------------------------

``make gds THREADS=4`` on the same netlist, with ``DIE_SIZE`` empty, ran from synthesis to GDS in 6 minutes
40 seconds (build ``build/f150/graupel_pte``). Timing is the flow's own: slow corner for setup, fast corner
for hold, ideal clocks up to placement.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - setup at slow
     - hold at fast
     - other
   * - placement, before sizing
     - -1.20 (``u_ring0.u_macro/A_MEN``)
     - 
     - 
   * - placement, after repair
     - +0.278, TNS 0
     - 
     - 52.8%, 399,362 um² of cells
   * - global route, after the clock tree
     - +0.372
     - +0.062
     - overflow 0, usage 29.2%
   * - ECO stage, extracted as sign-off does
     - +0.334 (func)
     - +0.090 (func and shift)
     - 0 router markers, 39 hold buffers
   * - final, with fill
     - +0.293
     - +0.092
     - 

The detailed route closed with 0 violations, the ECO stage added 39 hold buffers and rerouted 196 nets
with no marker left, and the GDS was written. Sign-off was not run on this layout.

What was not checked
--------------------

- No clock tree, detailed route or extraction in the comparison. Setup reads about 0.6 ns worse at global
  route than after the tree in this kit, so the negative figures of pairs and shared are not final, but
  their overflow is.
- Each arrangement was placed once, with one seed.
- The congestion map spreads each layer's capacity evenly over the gcells open to it, so it shows where use
  is high, not where the router overflowed.
