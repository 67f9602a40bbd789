ECO 2: spare cells for metal-only changes
=========================================

ECO 2 adds a pool of 360 spare cells in 30 clusters to release 1.1's final layout, so that a later change of
the function can be made in the metal layers alone. The function stays revision 2. ``make eco2`` runs
``eco/eco2/eco.tcl`` on ``build/eco1/graupel_pte/6_final`` as make builds it. The method and the pool's size are
in the physical notes, section Release 1.2: spare pool. Figures below are from ``make eco2`` at commit 95c2a4c, the own
checks of ``make eco2-checks``, and ``signoff run signoff/graupel_pte_eco2.toml`` on the ECO of commit fa1f417
(first run) and ``--only clocks,slack`` on that of 95c2a4c, unless a line says otherwise. The release run
repeats them in ``runs/release-1.2.rst``.

First run
---------

The first script joined each spare flop to the nearest clk_core leaf with room, ahead of any clock gate. Only
96 leaves qualified, and two flops of the east edge went on a leaf 259 and 269 um away. We then let the
flops join gated leaves too (892 leaves), which brought every join within 37 um. Sign-off then passed all
but the two checks that the views and the record row were not yet committed for, but its clock check read
the worst clock-pin slew at the typical corner at a spare flop::

    slew/func/typ_1p20V_25C | 135.06 ps (at most 150), spare_27_flop1/CLK; 0 of 3519 pins over

Both flops of cluster 27 had joined ``_00301_``, the output of the clock gate of an alignment window, which is
a ``sg13g2_slgcp_1`` with no tree buffer behind it and was already the slowest edge in release 1.1 (105.68 ps
at ``u_align.g_window[12].count[0]``). The script now takes only leaves that a tree buffer drives (827
leaves), and the two flops went to buffered leaves nearby.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - first run
     - ECO 2
   * - clock leaves joined
     -
     - 52
     - 54
   * - worst clock-pin slew, typical (sign-off clocks)
     - 105.68 ps
     - 135.06 ps
     - 106.88 ps
   * - worst clock slew, slow (``make eco2-clock-slew``)
     - 0.188 ns
     - 0.210 ns
     - 0.188 ns
   * - farthest join to a leaf's nearest sink
     -
     - 37.4 um
     - 37.4 um

The pool
--------

The mix follows the cell counts of release 1.1's final netlist and of ECO 1's copied cones, counted from
``build/eco1/graupel_pte/6_final.v`` and ``build/eco1/graupel_pte/reports/eco1.txt`` (table in the physical
notes, section Spare pool). The most used logic cells of the netlist are ``inv_1`` (2,142), ``a22oi_1``
(1,928), ``buf_1`` (1,530), ``o21ai_1`` (1,032), ``buf_2`` (993), ``nand2_1`` (992), ``nor2_1`` (824),
``a21oi_1`` (635) and ``xnor2_1`` (610), and those of the cones ``inv_1`` (47), ``a22oi_1`` (45), ``xnor2_1``
(33), ``a21oi_1`` (27), ``nor2_1`` (25), ``nand2_1`` (24) and ``o21ai_1`` (21). Every one is of drive 1 but the
buffers. The cluster takes the first of each function, a 2:1 mux for a changed select, and ``buf_4`` as the
mid-size buffer for a long wire.

``eco/eco2/pool.py`` placed 28 nodes for the worst distance from a logic cell to its node (108.3 um) and two
more in the clusters with the most logic cells. Every cell went into free sites as they stood, and the
legalizer, run on the spares with every other cell locked, moved none (total displacement 0.0 um).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells
     - count
   * - ``sg13g2_sdfrbpq_1``
     - 60
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 30, 30
   * - ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``, ``a22oi_1``, ``o21ai_1``, ``mux2_1``, ``xnor2_1``, ``buf_4``
     - 30 each

The distance check (``make spare-distance-eco2``) finds them by connection::

    logic cells    17389 placed, 0 unplaced (fillers, antenna diodes, tie cells and spares left out)
    spares         360 found by connection, 240 gates, 60 flops and 60 tie cells placed
    spare gate      mean 44.8 um, worst 107.2 um (limit 120 um) from output135 at (984.2, 769.2) um to spare_28_nor0
    spare flop      mean 55.4 um, worst 222.5 um (limit 120 um) from _12048_ at (1207.2, 383.7) um to spare_27_flop1
    FAILED: spare flop 222.5 um from _12048_, over 120 um

The spare flops miss the reach. The farthest cells lie in the band between the ring pairs, whose rows hold
the record writer, the reporter and the ring arbiter. With the fillers out, the widest free stretch in the
band is 7.2 um, and a flop needs 16.8 um. Over the whole core there are 262 free stretches of 16.8 um or more,
and 775 logic cells (668 in the band, 103 in the ring channels beside it, 4 in the chain channel) lie more
than 120 um from every one of them, the farthest 206.6 um (measured on the layout with the fillers out,
``build/eco2/graupel_pte/eco2/geometry.txt``). With the pool placed, 823 logic cells have no spare flop
within 120 um (666 in the band, 148 in the ring channels, 9 in the chain channel). A placement that served
each cluster's cells best from those stretches, tried outside the script, reached 218.5 um. No spare flop can
come within 120 um of the band without moving released cells, which ECO 2 must not do, so the item stays in
``signoff/pending`` with its figure. The clusters of the band (nodes 16 and 17) hold their gates there and
their flops at the nearest free stretches.

Cells and nets
--------------

::

    spare cells added: 360 in 30 clusters
    repair cells added: 5
    cells added: 365
    cells removed: 0
    cells resized: 0
    cells moved: 0
    nets routed: 124 (60 tie nets, 54 clock leaves, 10 by the repair)
    margins: setup 0.150 ns at slow, hold 0.080 ns at fast
    endpoints under the margins after routing the pool: 0 setup, 5 hold

After the route, five endpoints lay under the hold margin at fast, down to +0.068 ns: four inputs into
registers beside the pins (``u_chain.in_data[7]``, ``[11]`` and ``[13]``, and ``u_chain.credit_in``) and the
scan input of ``u_regif.cross_ack``. Their clock arrivals moved with the 60 new sinks on the tree, which we
did not trace further. The repair gave each a buffer. Sign-off's frozen and goals checks of the release run
(``runs/release-1.2.rst``) read::

    frozen: ports 0 changes, placement 0 changes, clock_tree 0 changes, pins 0 changes, pin_order 0 changes,
            outline 0 changes, listed 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 60 changes
    goals: cells_added 365 (at most 400), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
           cells_moved 0 (at most 0), nets_rerouted 326 (at most 400)

The targets follow from the first run. cells_added is the pool's 360 and up to 40 repair cells, against 57 in
ECO 1, whose repair followed a whole new cone. nets_rerouted counts every net whose wires differ from the
start. The first run unrouted and routed again 122 nets and sign-off counted 323, so the router moved the wires
of 201 neighbours. The bound is 400, the first run's 323 with a quarter more. The release run unrouted 124
and sign-off counted 326. The router ended with no marker, and the abstract is equal to release 1.1's byte for
byte (the same SHA-256 for ``build/eco2/handoff/graupel_pte.lef`` and ``build/eco1/handoff/graupel_pte.lef``).

Timing
------

Sign-off's slack check in the release run, setup at slow and hold at fast (the same figures as ``--only
clocks,slack`` on the ECO of 95c2a4c):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - worst slack (ns)
     - release 1.1
     - ECO 2
   * - func setup, slow
     - +0.153
     - +0.153
   * - func hold, fast
     - +0.081
     - +0.081
   * - shift setup, slow
     - +25.076
     - +25.074
   * - shift hold, fast
     - +0.081
     - +0.081

The worst paths are those of release 1.1 (physical notes, section Release 1.1: worst paths). With every fill shape
grounded, ``make fill-bound-eco2`` reads::

    PASS setup func_slow +0.0231 ns (at least 0.00), u_regif.cfg_capture_enable$_DFF_PP0_/Q to u_detector.sts_drop_count[13]$_DFF_PP0_/D
    PASS hold func_fast +0.0808 ns (at least 0.05), reg_addr[3] to u_regif.held_addr[3]$_DFF_P_/D
    PASS setup shift_slow +24.9957 ns (at least 0.00), rst_core_n to u_regif.g_word_gate[5].u_gate.u_cell/GATE
    PASS hold shift_fast +0.0808 ns (at least 0.05), reg_addr[3] to u_regif.held_addr[3]$_DFF_P_/D

The clock tree with the spares (``make eco2-clock-insertion``)::

    spares     60 of the register clock pins are of spare flops
    insertion  2.175 to 2.632 ns  (limit 1.9 to 2.7 ns)
    skew       0.457 ns  (limit 0.6 ns)
    registers  mean 2.561 ns, spread 0.161 ns  (aim 2.45 ns, spread at most 0.25 ns)

Release 1.1 read 2.175 to 2.631 ns and 0.456 ns.

Not done
--------

- The spare flops' reach, above.
- No spare has been put to use. The first metal-only change will do that, with its clock, reset, scan enable
  and chain joined in metal, and sign off with [frozen] keep ``base_layers``.

Later change to the script
--------------------------

After release 1.2, the summary at the head of ``eco/eco2/pool.py`` was taken out, to keep to the team's
files-without-headers style. The code is unchanged. The release 1.2 run above used the earlier text, with the
summary.
