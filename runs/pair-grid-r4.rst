Pair grid of release 4.0
========================

graupel_pair_r4's core is 1.62 um taller than its two instances and margins, since its height rounds up to
whole rows. One instance edge therefore lies 1.62 um off the row boundaries, and the first full row beyond it
has a rail 1.62 um from that edge. In the first build the instances stacked from the south margin, and the VDD
rail of the row above u_ch0, which holds the ``chi_`` inputs' hold cells, read 0.423% of static drop against
the pair's 0.5% share. Stacking from the north margin (4885823) moved the gap to the VSS rail of the row below
u_ch1, which carries little current. This record fixes the gap in the grid itself.

Cause
-----

The margins' TopMetal1 straps stop where they would come within 1.64 um of an instance, whose abstract
obstructs TopMetal1 over its whole outline, and a via from Metal1 up to TopMetal1 is 1.26 um tall. A rail
whose centre lies within 2.3 um of an instance's edge so gets no via from them, while the rows are kept only
0.96 um from the instances. A row beside an edge that lies 0.96 to 2.3 um off the row boundaries thus has a
rail with no via across the 1,620 um width of the instance. That rail is fed only at its ends, from the straps
of the west and east margins, and its middle lies 822 um from a via. The grid stage warned of it in each build.

With the north stacking the rail (VSS at y = 37.80 um) holds 12 cells that draw almost nothing, and it read
0.002 mV. The pass of record's drop of 0.072% on VSS is at the ``clk_core`` feed root in the east margin, not
in that row.

Fix
---

``flow/pair/grid.tcl`` adds Metal4 stitches of 1 um to the core grid, 0.5 um beside every other pair of
TopMetal1 margin straps, so that each net has one every 30.72 um. Metal4 keeps 0.24 um of spacing at most and
its via to Metal1 is small, so the stitches reach up to the instances, give each rail that they cross a via and
join it to the next rails of its net, which have their vias up to TopMetal1. The connection no longer depends
on where the rows fall. A trace of the grid's DEF (each Metal1 rail against the vias on it) finds no margin
rail without a via in any margin, and no point of a rail over 16.9 um from one, with either stacking.

Metal2 stitches were tried first. The placer keeps cells off Metal2 supply wires, so beside every pair of
straps they left no room for the clock feeds' 12 um root buffers in the east margin, and placement failed.
Beside every other pair they placed, but spread the ``scan_en`` hold chain in the east margin and cost its path
82 ps at the slow corner. On Metal4 the placement is the same as before, cell for cell, and the router ends
with no violation.

Runs
----

The block's build and sign-off run were copied from release 4.0's pass of record, so the block was not
rebuilt. The pair was built with ``make pair-final pair-gds THREADS=4`` in ``build/r4/graupel_pair``; on the
unchanged grid (01a7af9) it gave the pass of record's final DEF byte for byte. Each layout's drop comes from
``signoff run signoff/graupel_pair_r4.toml --only grid,power,ir -j 4``, each with its own ``--out``, and
``make pair-ir-margins`` read the rails next to the instances from it. The south stacking was built in a
scratch copy of the checkout (``git archive`` of the commit, with ``macro_y`` in ``flow/pair/floorplan.tcl``
set back to ``$core_y0 + $margin_south``), once with the old grid and once with the new, on copies of the
block's build.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - static drop (share 0.5%)
     - north, old grid
     - north, stitches
     - south, old grid
     - south, stitches
   * - VDD, worst
     - 0.036% (0.437 mV, ``feed_clk_core_root``)
     - 0.031% (0.370 mV, ``feed_clk_core_root``)
     - 0.423% (5.080 mV, ``hold1030``)
     - 0.028% (0.332 mV, ``hold1002``)
   * - VSS, worst
     - 0.072% (0.866 mV, ``feed_clk_core_root``)
     - 0.049% (0.591 mV, ``feed_clk_core_root``)
     - 0.079% (0.942 mV, ``feed_clk_core_root``)
     - 0.051% (0.612 mV, ``feed_clk_core_root``)
   * - rail 1.62 um off an instance
     - VSS under u_ch1, 0.002 mV, vias only in the west and east margins
     - 0.000 mV, a via every 30.72 um
     - VDD over u_ch0, 5.080 mV, vias only in the west and east margins
     - 0.332 mV, a via every 30.72 um
   * - setup at slow, hold at fast (flow, func)
     - +0.350, +0.211 ns
     - +0.350, +0.211 ns
     - +0.352, +0.208 ns
     - +0.352, +0.208 ns

The drop map of the rails next to the instances (``make pair-ir-margins``), north stacking with the stitches.
The nearest rails in the margins' middle span, then the worst cell of each margin:

.. code-block:: text

   u_ch0 top edge 1659.42 um, 0.00 um off the nearest row boundary; u_ch1 bottom edge 39.42 um, 1.62 um off
   margin net    rail y  to edge  cells  worst mV  worst %  instance
   north  VDD   1666.98     7.56     86     0.157   0.0131  hold1009 (1077.32, 1667.30)
   south  VDD     34.02     5.40     23     0.000   0.0000  diode_334 (1080.24, 34.02)
   north  VSS   1663.20     3.78     44     0.100   0.0083  diode_215 (1089.36, 1663.20)
   south  VSS     37.80     1.62     12     0.000   0.0000  diode_334 (1080.24, 37.80)
   margin net   worst mV  worst %  instance
   north  VDD      0.157   0.0131  hold1007 (1081.72, 1674.22)
   north  VSS      0.164   0.0137  diode_217 (1101.84, 1670.76)
   south  VDD      0.001   0.0001  diode_350 (1106.64, 18.90)
   south  VSS      0.000   0.0000  diode_241 (1125.84, 22.68)
   west   VDD      0.255   0.0212  hold679 (17.56, 487.30)
   west   VSS      0.261   0.0218  hold679 (17.56, 484.05)
   east   VDD      0.370   0.0308  feed_clk_core_root (1665.36, 851.01)
   east   VSS      0.591   0.0493  feed_clk_core_root (1665.36, 853.89)

The south stacking on the old grid, which is the first build:

.. code-block:: text

   u_ch0 top edge 1657.80 um, 1.62 um off the nearest row boundary; u_ch1 bottom edge 37.80 um, 0.00 um off
   north  VDD   1659.42     1.62     34     5.080   0.4233  hold1030 (1066.28, 1659.73)
   north  VDD   1666.98     9.18     68     0.143   0.0119  hold1000 (1082.20, 1667.30)
   west   VDD      0.285   0.0237  hold854 (35.24, 487.30)
   east   VSS      0.942   0.0785  feed_clk_core_root (1671.60, 847.11)

and with the stitches:

.. code-block:: text

   north  VDD   1659.42     1.62     34     0.332   0.0277  hold1002 (1087.88, 1659.73)
   north  VDD   1666.98     9.18     68     0.153   0.0127  hold1000 (1082.20, 1667.30)
   west   VDD      0.253   0.0211  hold854 (35.24, 487.30)
   east   VSS      0.612   0.0510  feed_clk_core_root (1671.60, 847.11)

The worst point is now the ``clk_core`` feed root with either stacking, and the two stackings differ by
0.003% on each rail. The stitches also lower the drop in the west margin by a tenth and at the feed root by
a third, since they add paths up to the rails there.

``make ir-split`` on the north stacking's run: graupel_pte 0.193% of 2.50%, graupel_pair 0.049% of 0.50%,
shares 3.00% against 3.00%, passed. ``make pair-tm2``: 58 TopMetal2 lines, 54 parts wider than 5 um, closest
wide-line neighbour 22.24 um, passed, since the stitches change nothing on TopMetal2.

The full sign-off of the north stacking with the stitches (``signoff run signoff/graupel_pair_r4.toml --out
build/signoff/pair -j 4``, with the block's run of record in ``build/signoff/graupel_pte_r4``) gave **SIGNOFF
PASS**, 30 checks passed and frozen, rebuilt, goals and faults not applicable. The kit's DRC deck passed with
its extra rules, which it runs below 10,000 cells, LVS and the router's rules passed, and the record check
found its 18 figures within 2% of ``runs/signoff.csv`` (setup +0.348 ns, hold +0.190 ns, 33.40 mW, 28,794 um
of wire against 28,782). Final DEF b1e7a938f9dd50cafdb2f6cd776a0a2198069d394f44859f7f35356090619ed7, GDS
c51c275bc870f6f3ba18547b62a8bd3fa8f13593f982d0065170c2f2fbfa50c4.

Not run or not checked
----------------------

- The kit's DRC deck ran only in the full sign-off of the north stacking. The south stacking's layouts had
  the grid, power and drop checks alone.
- The trace of rails against vias is a one-off reading of the grid's DEF, not a check of the flow. The grid
  stage still stops on nothing if a rail gets no via.
- The stacking stays a fixed choice in ``flow/pair/floorplan.tcl``, whose comment still gives the old reason
  for it.
