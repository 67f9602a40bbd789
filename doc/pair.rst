graupel_pair physical design
============================

graupel_pair stacks two hardened graupel_pte macros in the column that a chip builds from four of them.
``u_ch0`` sits directly on ``u_ch1``, so that ``u_ch0``'s ``cho_`` pins touch ``u_ch1``'s ``chi_`` pins and the
report chain passes from one instance to the next with no metal of the top. Around the pair a margin on every
side holds the top's port buffers, the antenna diodes, the hold padding and the clock feeds, and a TopMetal2
grid over both instances carries the supplies. We use the pair to close the chain between two instances at the
slow and fast corners with graupel_pte's timing views, and to show that those views agree with flat timing.

.. image:: graupel_pair.png
   :alt: graupel_pair of release 1.0 after routing

The picture is release 1.0's pair, whose layout the later pairs repeat around their own instances.

Release 4.0 pair
----------------

graupel_pair_r4 abuts two release 4.0 instances of 1,620.00 x 810.00 um. Its margins, ring, grid and clock
feeds are those of the earlier pairs, and its outline is derived again from the instances' LEF size, so the
rules below are the same as in section Release 1.0: outline.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - quantity
     - value (um)
     - source
   * - macro, W x H
     - 1,620.00 x 810.00
     - graupel_pte's LEF abstract (``SIZE 1620 BY 810``)
   * - west margin, core edge to ``u_ch0`` and ``u_ch1``
     - 23.04
     - 48 sites
   * - east margin
     - 30.72
     - 64 sites; the macro is 3,375 sites wide, so no rounding is needed
   * - north margin
     - 22.68
     - 6 rows
   * - south margin
     - 24.30
     - 6 rows and the rounding of the core height
   * - ring band, die edge to core
     - 15.36 (x), 15.12 (y)
     - ring of 2 + 4 + 3 + 4 um, and 2 um to the edge
   * - core
     - 1,673.76 x 1,666.98
     - 23.04 + W + 30.72 (3,487 sites) by 22.68 + 2H + 22.68 = 1,665.36, rounded up to 441 rows
   * - die
     - 1,704.48 x 1,697.22
     - core and two ring bands

The core height rounds up by 1.62 um to whole rows, where release 2.0's and 3.0's came out whole, because 810 um
is not a whole number of rows. The instances stack down from the north margin, so that ``u_ch0``'s top edge lies
on a row and the 1.62 um go to the south margin: ``u_ch0`` is placed at (38.40, 849.42) um and ``u_ch1`` at
(38.40, 39.42) um. With the 1.62 um in the north margin, as in the first build, the first row above
``u_ch0``, where the ``chi_`` inputs' hold cells stand, had its VDD rail within 2.3 um of the block's edge,
where the margin's TopMetal1 straps give no via. It was fed along the row from afar, and the pair read 0.423%
of static drop against its 0.5% (run record *Release 4.0 first full pass*, section Pair). Stacking from the
north only moved the gap to the first row below ``u_ch1``. The Metal4 stitches of the margin grid (section
Power grid) now reach every rail, and the same layout built with the old stacking reads 0.028% on VDD, so the
drop no longer depends on where the rounding falls (run record *Pair grid of release 4.0*).

The TopMetal2 grid is drawn as for every pair (section Power grid): 54 straps of 8 um, VDD and VSS in pairs at
a 60.48 um pitch, with centres from y = 43.25 to 1,645.97 um, and a ring of 4 um sides. ``make pair-tm2``
counts 58 TopMetal2 lines and reads 22.24 um as the closest wide-line neighbour.

Results
~~~~~~~

Sign-off of graupel_pair_r4 in the release run (commit af6a09e), with the views of the release, beside the
first full pass (commit 4885823):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first full pass
     - release run
     - bound
   * - setup at slow, ``cho_`` outputs
     - +0.348 ns (``cho_data[26]``)
     - +0.313 ns (``cho_data[4]``)
     - +0.15 ns
   * - hold at fast
     - +0.190 ns (``rst_reg_n`` into ``u_ch1``)
     - +0.225 ns (``ch0_scan_in[0]`` into ``u_ch0``)
     - 0
   * - static drop in the pair's grid, worst rail
     - 0.072% (VSS)
     - 0.038% (VSS, at the clock feed's root buffer in the east margin)
     - 0.5%
   * - power on the workload
     - 33.40 mW
     - 33.29 mW
     -
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     -

In the release run the chain paths agree with flat timing within 3 ps at both corners, with the crossings into
``clk_reg`` no looser than flat (``make pair-flat``). With the locked benches the pair's coverage is 99.064% of
lines and 96.881% of branches, and its mutants 28 of 30 and 17 of 20.

Pins
----

Every port of one instance faces that instance's pin on the same edge, layer and track, so its wire runs
straight across the margin. The chain ports lie over the instances' chain pins: ``chi_`` ports on the north
edge above ``u_ch0``'s ``chi_`` pins and ``cho_`` ports on the south edge below ``u_ch1``'s ``cho_`` pins, all on
Metal4. Ports shared by both instances (``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_en``,
``test_mode``) sit on the east edge halfway between their two pins, which puts the clocks and resets near the
abutment line. ``scan_en`` and ``test_mode`` would land among ``u_ch1``'s register ports there, so they move next
to the others.

The abutment joins each ``cho_`` pin of ``u_ch0`` to its ``chi_`` twin of ``u_ch1`` edge to edge. The router adds
nothing to those 35 nets, so each gets a 0.5 um Metal4 stub across the junction, inside both pins, which lets
extraction see the link joined. Note that the abstract carries no antenna areas, and these links have no diode
of the pair, so graupel_pte must protect its own ``chi_`` inputs.

Power grid
----------

- TopMetal2 straps of 8 um run east to west over both instances, VDD and VSS 30.24 um apart in pairs at a
  60.48 um pitch, 26 pairs. They are the pair's supply pins and cross every TopMetal1 supply pin of the
  instances, where a macro grid puts the vias.
- A ring of 4 um TopMetal2 (north, south) and TopMetal1 (east, west) sides lies 2 um outside the core.
- TopMetal1 straps of 2.2 um every 7.68 um run up the margins, from ring to ring, and are cut at the
  instances. They feed the Metal1 rails of the margin rows.
- Metal4 stitches of 1 um run up the margins 0.5 um beside every other pair of TopMetal1 straps, so that each
  net has one every 30.72 um. A TopMetal1 strap stays 1.64 um off an instance and its via to Metal1 is 1.26 um
  tall, so it gives no via to a rail within 2.3 um of an instance's edge. The rows come to 0.96 um of the
  instances, and the rounding of the core's height to whole rows decides whether a rail falls in that band. The
  stitches reach up to the instances and join every rail that they cross to the next rails of its net, so no
  point of a margin rail lies over 17 um from a via whatever the rounding. On Metal4 they leave the cells'
  places free, where Metal2 stitches would crowd the margin rows.
- The TopMetal2 straps are wider than 5 um, so each keeps 5 um to every other TopMetal2 line beside which it
  runs for over 50 um. The gap between straps is 22.24 um, and the pattern is centred in the core so that the
  outer straps stay over 20 um from the ring's 4 um sides. ``make pair-tm2`` measures it on the pair's GDS.

The static drop of 3% per rail is shared as 2.5% inside graupel_pte and 0.5% in this grid. With each instance
drawing 34.5 mW (graupel_pte's placement figure) and the grid fed at its TopMetal2 pins, the drop in the pair's
grid is 0.059% on VDD (0.71 mV, at the ``clk_core`` feed root) and 0.036% on VSS, against its share of 0.5%.
In release 4.0 sign-off reads 0.031% on VDD and 0.049% on VSS in the pair's grid, both at the ``clk_core``
feed root in the east margin, and 0.028% and 0.051% with the instances stacked from the south margin instead
(Pair grid of release 4.0, in the run records).

Clock feeds
-----------

Each clock port drives a sg13g2_buf_16 at its pin, and that root drives a sg13g2_buf_16 beside each instance's
clock pin, which is its only load. The port lies halfway between the two clock pins, so both branches are
387 um long and the feed is balanced by construction. The final stage fails if the two clock pins of either
clock are more than 30 ps apart at the slow or fast corner.

Timing
------

The pair is timed with graupel_pte's Liberty views, one for each corner. The views need three things that the
view writer does not do alone:

- Each corner's view is written in a session of its own, from the functional constraints without
  ``set_driving_cell``, because a second corner in the session would give every view the slow clock-to-output,
  and a driving cell would be counted into every arc.
- The writer derates the check arcs by the constraints' 5% derates but not the delay arcs, so
  ``flow/derate_view.py`` derates each clock-to-output arc, split into the insertion of the register behind the
  pin and the rest. The pair then leaves ``u_ch0`` and ``u_ch1`` underated, with the reason in the sign-off
  configuration.
- ``scan_en`` and ``test_mode`` stay free, so that the views keep the shift and reset bypass arcs.

The port budgets of the pair count from the clock at its own port, while each instance captures its inputs 1.9
to 2.9 ns later at the slow corner. Every input therefore carries hold padding of about that insertion, about
four to five delay cells, and the flow repairs hold to 0.15 ns at placement because the step from estimated to
extracted wires takes up to 0.1 ns of it.

Before graupel_pte has a clock tree, its views stand for the tree with the planned insertion at the slow corner
(2.45 ns for ``clk_core``, 0.85 ns for ``clk_reg``), scaled to the other corners by the tree buffer's delay
(0.70 at typical, 0.50 at fast), and with a root buffer at each clock port, so that the clock pin has its load.

``make pair-flat`` times the 35 chain paths between the instances at the slow and fast corners twice: with the
views, and flat through each level's final netlist and parasitics (each instance's with ``read_spef -path``). It
fails where the two differ by more than 100 ps.

Flow
----

``make pair`` builds every stage under ``build/graupel_pair`` and runs the checks. ``make views`` writes
graupel_pte's LEF abstract and three Liberty views into ``build/graupel_pte/views`` from the block's final
stage, which the pair's flow and sign-off read. ``VIEW_STAGE`` names another stage of the block (for example
``3_2_place``, whose views stand for the tree as above), ``VIEW_SPEF`` its extracted parasitics (``%`` for the
corner where each has its own), and ``PTE_VIEWS`` another folder. A stage without a GDS, such as the
placement, goes as far as ``make pair-final pair-flat``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - target
     - database
     - contents
   * - ``pair-synth``
     - ``1_synth.v``
     - the top over graupel_pte's slow view
   * - ``pair-floorplan``
     - ``2_1_floorplan``
     - outline, rows, tracks, both instances, pins
   * - ``pair-grid``
     - ``2_2_grid``
     - ring, TopMetal1 margin straps, TopMetal2 straps and vias to the instances
   * - ``pair-place``
     - ``3_place``
     - port buffers, clock feeds, antenna diodes, repair, hold padding
   * - ``pair-route``
     - ``4_route``
     - global route, hold repair, fill, detailed route, chain link stubs
   * - ``pair-final``
     - ``5_final``
     - extraction, netlist, abutment, margin, placement, router and clock feed checks, and both modes timed
       at slow and fast
   * - ``pair-gds``
     - ``5_final.gds``
     - merged with the cells' and graupel_pte's layouts
   * - ``pair-tm2``, ``pair-flat``
     -
     - TopMetal2 spacing, and the chain paths with the views against flat timing

Each check is also run on an input that breaks it, and the target passes only if the check fails as it should:

- ``make pair-tm2-bad``: one wide pair of TopMetal2 lines 3 um apart over 100 um, beside narrow and short
  lines that keep the rule. Exactly that one violation is found.
- ``make pair-final-bad``: the routed pair with ``u_ch0`` lifted by one site. The abutment, every link and the
  north margin fail.
- ``make pair-flat-bad``: one chain path 150 ps apart and one that flat timing lacks. Both fail.

Release 1.0: outline
--------------------

Both instances keep R0, so their clock pins, register ports and scan ports line up on the east edge. The outline
is derived from the macro's LEF size, the margins and the ring band below, so a new outline of graupel_pte
moves everything without edits.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - quantity
     - value (um)
     - source
   * - macro, W x H
     - 1,549.80 x 774.90
     - graupel_pte's LEF abstract
   * - west margin, core edge to ``u_ch0`` and ``u_ch1``
     - 23.04
     - 48 sites
   * - east margin
     - 30.84
     - 64 sites, rounded up to whole sites
   * - south and north margins
     - 22.68
     - 6 rows
   * - ring band, die edge to core
     - 15.36 (x), 15.12 (y)
     - ring of 2 + 4 + 3 + 4 um, and 2 um to the edge
   * - core
     - 1,603.68 x 1,595.16
     - 23.04 + W + 30.72 (rounded up to whole sites) by 22.68 + 2H + 22.68
   * - die
     - 1,634.40 x 1,625.40
     - core and two ring bands

The margins are sized from what each edge carries:

- West: each instance's 49 sample inputs get a buffer, an antenna diode and about five delay cells of hold
  padding, 10,000 um² for both instances, which fill 27% of the margin's rows. The margin also holds a VDD and
  a VSS TopMetal1 strap.
- East: 79 register and 16 scan ports per instance, the four shared resets and test ports, and both clock feeds,
  9,200 um² or 19% of the rows. It is wider than the west margin because the shared nets and the clock feeds run
  390 um up and down it.
- North and south: the 35 chain ports sit at a 1.92 um pitch over 65 um, with a buffer and a diode each, and
  the north one also holds the chain inputs' 170 delay cells. Six rows take them with room for legalization.
- The macros' halo is 0.96 um, so that no cell covers a pin edge.

Release 1.0: results
--------------------

The figures come from the release 1.0 run (``runs/release-1.0.rst``), with views written from the final stage of
graupel_pte (``make views pair``), except the static drop (see Release 1.0: open points). The slacks are the ECO
stage's, which times the pair as sign-off does:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - result
     - bound
   * - setup slack, slow, func
     - +0.646 ns
     - 0
   * - hold slack, fast, func
     - +0.140 ns
     - 0
   * - clock feed skew, both clocks, slow and fast
     - 0.2 ps
     - 30 ps
   * - chain paths, views against flat, setup and hold
     - within 3 ps
     - 100 ps
   * - static drop in the pair's grid, VDD and VSS
     - 0.059%, 0.036%
     - 0.5%
   * - closest TopMetal2 neighbour of a wide strap
     - 22.24 um
     - 5 um
   * - cells of the pair (362 port buffers, 370 diodes, 986 delay cells, 15 buffers of hold padding, 6 feed
       buffers)
     - 1,739
     -
   * - router violations
     - 0
     - 0

On the flow's own extraction, the final stage reads +0.612 ns of setup at the slow corner and +0.162 ns of hold
at the fast corner, where the worst hold paths run from the ``rst_reg_n`` port into both instances. The ECO
stage found nothing under its margins and wrote the routed pair through unchanged. The chain paths between the
instances have +5.727 ns of setup at the slow corner and +0.280 ns of hold at the fast corner (``make
pair-flat``).

Release 1.0: open points
------------------------

- The static drop in the pair's grid, in the table and under Power grid, comes from an earlier build of the
  pair, before the ECO stage and the metal fill, read with 34.5 mW set for each instance. In the release 1.0
  run sign-off read 0.059% on the pair's grid, with each instance at its own run's 20.92 mW.
