Release 2.0: spare pool placed with the design
==============================================

Release 1.2 put its spare pool into a finished placement, and the band between the ring pairs had no free
stretch of 16.8 um left for a flop, so 823 logic cells there and beside it had no spare flop within 120 um
(worst 222.5 um, ECO 2 record). Release 2.0 places the pool with the design, before the clock
tree. ``flow/spares.tcl`` runs in the global placement stage and keeps release 1.2's mix, cluster size and
names: 30 clusters of 12 cells (two ``sg13g2_sdfrbpq_1``, one tie-low and one tie-high cell, and one each of
``inv_1``, ``nand2_1``, ``nor2_1``, ``a22oi_1``, ``o21ai_1``, ``mux2_1``, ``xnor2_1`` and ``buf_4``), cells
``spare_NN_<function><n>`` and tie nets ``spare_NN_lo`` and ``spare_NN_hi``.

Figures below are from ``make final BUILD=build/r2/spares-dev THREADS=4`` on commit c5d72ad (the flow
files of that commit on release 2.0's RTL of b48baaf), and from the own checks run on that build as named.
The reference is the same make on b48baaf alone (``build/r2/spares-dev/base``), from the same synthesized
netlist.

Method
------

- The band is found from the floorplan: the gap between the inner banks of the two ring pairs, less their
  halos, 1,017.12 to 1,433.76 um by 361.34 to 413.56 um. Before global placement two clusters are put down
  there on legal sites, fixed, at a quarter and three quarters of its width, so that the placer fills around
  them. Their cells become movable again once global placement is done.
- After the first global placement the logic cells are gathered in 10 um bins. The other nodes start as
  farthest-point seeds after the band's two, each then moves to the centre of the smallest circle around the
  bins nearest to it, and the last two nodes split the two clusters that serve the most logic cells, as
  release 1.2 did. Clusters are numbered from south-west to north-east, the band's taking their place in
  that order.
- Each cluster is packed around its node in windows one flop wide (a flop to a row, then the gates), and the
  detailed placement of the placement stage legalizes it with everything else. Rows are cut under every
  macro and its halo, so no spare lands in a halo.
- Gate inputs go on ``_hi``, and D, SCD, SCE and RESET_B of each flop on ``_lo``. Each flop's clock goes on
  clk_core's port net, so the clock tree stage takes it in as a register sink. Both tie nets are marked
  do-not-touch, because the tie repair would otherwise put a tie cell beside every load, and the design
  repair would buffer the 18 loads of ``_hi`` past the fanout limit of 8.
- The scan stitch leaves out every flop whose RESET_B is driven by a tie-low cell and prints the count.

::

    spares: 2 clusters fixed in the band between the ring pairs, 1017.12 to 1433.76 um by 361.34 to 413.56 um
    spares: 30 clusters, 360 cells, logic to node mean 56.5 um, worst 111.0 um (bins of 10 um)
    scan stitch: 3460 flops in 8 chains, 60 spare flops held in reset left out

After the clock tree every cell of a cluster lay within 21.6 um of its node. The band's clusters are
``spare_16`` (node 1,121.0, 387.0 um) and ``spare_17`` (node 1,329.0, 387.0 um), whose cells ended in y 374.2
to 396.9 um, inside the band. The nodes are listed in ``reports/spare_pool.txt`` of the build.

Reach
-----

``make spare-distance`` on the layouts of the build (``SPARE_LAYOUT`` set to each DEF):

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - layout
     - logic cells
     - gate mean
     - gate worst
     - flop mean
     - flop worst
   * - release 1.2 (ECO 2 record)
     - 17,389
     - 44.8 um
     - 107.2 um
     - 55.4 um
     - 222.5 um
   * - 3_2_place
     - 15,712
     - 47.3 um
     - 106.5 um
     - 53.9 um
     - 111.7 um
   * - 4_1_cts
     - 17,246
     - 47.1 um
     - 103.8 um
     - 53.3 um
     - 110.9 um
   * - 6_final
     - 17,352
     - 47.1 um
     - 103.8 um
     - 53.3 um
     - 110.9 um

On 6_final::

    spares         360 found by connection, 240 gates, 60 flops and 60 tie cells placed
    spare gate      mean 47.1 um, worst 103.8 um (limit 120 um) from u_align.write_word\[18\]$_DFF_P_ at (638.2, 221.1) um to spare_06_oai0
    spare flop      mean 53.3 um, worst 110.9 um (limit 120 um) from load_slew5925 at (434.6, 217.3) um to spare_10_flop1
    spare distance: passed

The worst cells now lie in the middle band, not between the ring pairs. ``make spare-distance-bad`` on the
placed layout still fails both ways (a west third cut from its tie nets: gate 535.5 um and flop 540.2 um;
release 1.1's layout: no placed spare gate or flop).

Clocks and scan
---------------

A trace from each spare flop's clock pin on 4_1_cts and 6_final (a script outside the project) found all 60
on 41 leaf nets of the clk_core tree, each reached from the port through buffers alone, none behind a clock
gate, with at most 5 loads on such a leaf. The clock checks of the routed layout count them as sinks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make clock-insertion``
     - without spares
     - with spares
   * - register clock pins (spare flops)
     - 3,374 (0)
     - 3,434 (60)
   * - insertion
     - 2.139 to 2.604 ns
     - 2.129 to 2.566 ns
   * - skew
     - 0.465 ns
     - 0.438 ns
   * - register mean and spread
     - 2.510 ns, 0.203 ns
     - 2.497 ns, 0.163 ns

The clock-pin slew script, run for graupel_pte alone (``make clock-slew`` also needs the pair), read a worst
of 0.194 ns at slow against 0.300 ns in both modes. ``make scan-sim`` passed on the placed and on the routed
netlist (``3460 of 3460 flops lie on the chains, 60 spare flops apart``, 8 chains, 0 failed), and
``make scan-sim-bad`` still fails chain 3.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - without spares
     - with spares
   * - cells at placement
     - 19,482
     - 19,888
   * - cells on the routed layout (fillers left out)
     - 21,013
     - 21,528
   * - cell area on the routed layout
     - 384,961 um²
     - 393,550 um²
   * - utilization at placement (``make floorplan-check``)
     - 53.6%
     - 54.7%
   * - func setup at slow, after the ECO stage
     - +0.687 ns
     - +0.510 ns
   * - func hold at fast, after the ECO stage
     - +0.082 ns
     - +0.080 ns

The pool itself is 360 cells and 6,858 um², one point of utilization. The rest of the difference is 121
buffers, 94 of them clock tree buffers (1,138 against 1,044) for the 60 more sinks. Both runs routed with no
marker and no antenna violation. Setup differs by up to 0.2 ns between the two runs at every stage, in both
directions (+0.243 ns without and +0.451 ns with spares after the tree), because the band's fixed cells
change the whole global placement. No path of the pool itself is timed.

Other checks on this build: ``make floorplan-check`` 18 of 18 passed, ``make gated-flops`` 90.7%, ``make
equivalence`` on the placed netlist EQUIVALENT, ``signoff run --early`` on 3_2_place.def passed (constrained,
exceptions, sdc), sign-off's placed groups (size, structure, crossings, equiv, placement, macros, grid) all
passed, and ``signoff run --only slack,electrical,clocks`` on 6_final passed all three (setup +0.510 ns
at slow, hold +0.081 ns at fast).

Spare flops hung on leaves after the tree
-----------------------------------------

The 94 tree buffers above come from leaves that the tree builder gave the spare flops, two to a cluster far
from other ungated sinks. We tried taking the spare flops off the clock before the tree is built and hanging
each on the nearest ungated leaf with room under the fanout limit of 8 afterwards, as ECO 2 did, ahead of the
timing repair and routing. On the placement of release 2.0 at 8592d20 the 60 flops went to 26 leaves, 32.5 um
from a leaf's sink on average and 247.6 um at worst, and the tree had 44 buffers fewer (1,097 against 1,141).
Power fell from 19.344 to 19.174 mW, insertion stayed in its window (2.113 to 2.636 ns, skew 0.523 ns), the
worst clock slew at slow was 0.215 ns, at the clock pin of ``spare_25_flop0``, 145.8 um from its leaf's
nearest sink, and every logic cell kept a spare flop within 117.4 um. Setup at slow came to +0.118 ns, and
to -0.049 ns with the fill grounded, below the release's +0.10 ns, so the change stays out of the flow until
the repairs keep a setup margin. The runs, the reason for the setup loss and a run with a margin are in
"Power changes of release 2.0", section Clock tree.

What failed on the way
----------------------

- The first build in this folder took a working copy of rtl/ with a change not yet committed, so its
  synthesis and clock tree were redone from release 2.0's committed RTL. All figures above are from the
  rebuilt run.
- ``FIXED`` is not a placement status of the database (``FIRM`` is), and Tcl's ``lsort`` has no
  ``-stable`` (it is always stable). Both stopped the first runs of the stage.

Not done
--------

- The final figures of the release come from the release run of ``build/r2/graupel_pte``.
- The floorplan check counts the pool in its utilization (54.7% against 53% +- 2), which leaves 0.3 points.
- No spare has been put to use on this layout.
