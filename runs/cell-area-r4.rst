Cell area by class and weak drivers of release 3.0
==================================================

Release 4.0 must report the cell area at synthesis, first placement, after the clock tree and on the final
layout, by class and beside release 3.0's, and must end at no more than release 3.0's 455,093 um² of cells
(architecture, section "Release 4.0", "Area of the cells"). This record gives release 3.0's figures and the
rules behind them, and the size-1 drivers on its worst setup paths.

Method
------

``make cell-area`` runs ``scripts/cell_area.tcl`` in the layout tool on a build folder (``BUILD``). It reads
``1_synth.v`` (linked against the LEF views), ``3_2_place.def`` (first placement, legalized and repaired),
``4_1_cts.def`` and ``6_final.def`` one after another and writes ``reports/cell_area.txt``. Areas are the LEF
sizes. With ``CELL_AREA_BASE`` set to a second build folder, the report adds a table per stage of both builds
side by side with the change. Fill, decap, antenna and tap cells (by LEF class) and the SRAM macros are
reported apart and are not in the cell area, as in the runs table.

Every cell is put in a class by the first rule that matches its instance name, its master or the master's LEF
class. The script fails on any cell that no rule matches, on a stage with no cells, on a missing file, and when
the classes do not add up to the cells' total. ``make cell-area-bad`` reads
``tests/cases/cell_area_unclassified.def``, a small layout with one buffer named ``split7``, and passes only if
the script fails on exactly that cell.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - class
     - rule, in the order tried
     - added by
   * - spare pool
     - name ``spare_*``
     - the spare pool at global placement, ties included
   * - clock tree
     - names ``clkbuf_*``, ``clk_core_*``, ``clk_slew_*``, ``*_clock_buffer`` and its ``_pad_N_cell``
     - the tree builder, the trunk, tap, chain and SRAM branches with their padding, slew repair
   * - hold cells
     - names ``holdN`` and ``eco_hold_N``, then any delay cell (``sg13g2_dlygate*``) left
     - hold repair at the clock tree stage, global route and the ECO stage
   * - scan
     - names ``scan_en_tree_*``, ``scan_in_N_buffer``, ``scan_out_N_buffer``, ``scan_tap_N``, and each scan
       flop's area over its plain twin
     - scan swap, scan stitching and the scan enable tree
   * - ties
     - masters ``sg13g2_tiehi`` and ``sg13g2_tielo``
     - the netlist's two ties, copied to each load by the tie repair at placement
   * - clock gates
     - masters ``sg13g2_slgcp_*`` and ``sg13g2_lgcp_*``
     - the RTL's clock gate wrappers
   * - port buffers
     - names ``inputN`` and ``outputN``
     - port buffering at global placement
   * - reset trees
     - name ``reset_tree_*``
     - the reset trees at placement
   * - repair buffers
     - names ``rebufferN``, ``load_slewN``, ``fanoutN``, ``wireN`` and ``splitN``
     - design and setup repair at every stage
   * - logic
     - names ``remapN``, ``_N_`` and names with a hierarchy dot
     - synthesis, and gates that the setup repair rebuilt

A scan flop counts under logic at its plain twin's area (``sg13g2_dfrbpq_1``, 48.99 um²) and its extra
14.52 um² counts under scan. We chose this over counting whole scan flops as scan so that logic compares with
the synthesis netlist, which has plain flops, and so that the scan class shows what scan costs. Spare flops stay
whole in the spare pool. A delay cell counts as a hold cell under any name outside the clock tree: 59 port and
repair buffers had become delay cells by the final layout, all of them at the clock tree stage or later.

Release 3.0
-----------

Run at 34496b2 with ``make cell-area BUILD=build/f150/graupel_pte THREADS=2`` on a copy of the release run's
build, whose ``6_final.def`` has the release's SHA-256 (17a2cab1...). The run took about a second. Every
stage had 0 cells unclassified.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - class
     - synthesis cells
     - um²
     - placement cells
     - um²
     - clock tree cells
     - um²
     - final cells
     - um²
   * - logic
     - 15,311
     - 304,824.6
     - 14,845
     - 301,007.1
     - 14,849
     - 300,985.4
     - 14,850
     - 301,030.7
   * - scan
     - 0
     - 0.0
     - 411
     - 62,097.8
     - 411
     - 62,201.3
     - 411
     - 62,174.0
   * - clock gates
     - 193
     - 5,953.0
     - 193
     - 5,953.0
     - 193
     - 5,953.0
     - 193
     - 5,953.0
   * - port buffers
     - 0
     - 0.0
     - 202
     - 2,117.4
     - 163
     - 1,810.8
     - 160
     - 1,798.1
   * - reset trees
     - 0
     - 0.0
     - 73
     - 1,090.5
     - 73
     - 1,090.5
     - 73
     - 1,090.5
   * - repair buffers
     - 0
     - 0.0
     - 1,924
     - 15,493.2
     - 1,981
     - 15,257.3
     - 2,085
     - 16,443.9
   * - hold cells
     - 0
     - 0.0
     - 0
     - 0.0
     - 575
     - 8,241.0
     - 689
     - 9,193.6
   * - clock tree
     - 0
     - 0.0
     - 0
     - 0.0
     - 1,058
     - 16,955.6
     - 1,058
     - 16,955.6
   * - ties
     - 2
     - 14.5
     - 4,314
     - 31,309.3
     - 4,314
     - 31,309.3
     - 4,314
     - 31,309.3
   * - spare pool
     - 0
     - 0.0
     - 480
     - 9,144.6
     - 480
     - 9,144.6
     - 480
     - 9,144.6
   * - cell area
     - 15,506
     - 310,792.2
     - 22,442
     - 428,212.9
     - 24,097
     - 452,948.6
     - 24,313
     - 455,093.3
   * - fill (apart)
     - 0
     - 0.0
     - 0
     - 0.0
     - 0
     - 0.0
     - 20,023
     - 151,602.2
   * - macros (apart)
     - 10
     - 582,269.1
     - 10
     - 582,269.1
     - 10
     - 582,269.1
     - 10
     - 582,269.1

The scan class's cells are the 400 buffers of the scan enable tree and 11 scan port buffers. Its area is
mostly the 4,065 scan flops' share (59,004 um²), with 3,090 um² of scan enable tree on the final layout. The
scan taps of global placement (68) are gone by the first placement.

How the totals match:

- The final 455,093.3 um² is release 3.0's figure in the release record and in sign-off's ``cell_area_um2``
  (455,093).
- The first placement's 428,212.9 um² is the closure layout's placed figure in the runs table (428,213). The
  431,856 um² that the physical notes use for the outline is the placed figure of the first full pass (RTL of
  acf9e6d), an earlier layout, not the released one.
- The synthesis figure is 310,792.2 um² by LEF sizes, against 310,720.6 um² that synthesis reports (892,989.6
  less the macros) by its Liberty areas. With every flop at its scan twin's size it is 369,796 um², the
  floorplan's figure, and the first placement is 1.158 times that (the settings hold 1.17).

What the layout adds
--------------------

From the netlist with scan to the final layout the cell area grows by 85,297 um² (23%):

- Ties, 31,309 um² (6.9% of the final area). The tie repair copies a tie cell next to each load, and 3,575
  scan flops tie ``RESET_B`` high, each through a tie cell of its own: 3,827 of the 3,835 ``sg13g2_tiehi``
  drive exactly one pin. Shared at the libraries' eight loads a cell, those pins would need 447 cells, which
  bounds the saving at about 22,700 um² (5.0%). How far the tie separation lets them share was not measured.
- Repair buffers, 16,444 um²: 865 rebuffers (772 of them inverters, 6,213 um²), 713 slew buffers (6,428 um²)
  and 507 fanout buffers (3,803 um²). Most are placed at the first placement (15,493 um²).
- Clock tree, 16,956 um², of which 822 leaf buffers take 9,529 um².
- Hold cells, 9,194 um², 575 cells after the clock tree and 114 more at global route and the ECO stage.
- Spare pool, 9,145 um² (40 clusters), scan enable tree, port buffers and reset trees, about 6,000 um².

Weak drivers
------------

``make weak-drivers`` runs ``scripts/weak_drivers.tcl`` in the layout tool on ``6_final.odb`` with
``parasitics/slow.spef`` (OpenROAD's extraction scaled to maximum RC, as sign-off's) and the functional
constraints with their 5% derates. It takes the worst setup endpoints (``WEAK_PATHS``, one path each), and on
each path lists every stage whose driver is a size-1 cell (master ending in ``_1``) and drives more than
``WEAK_LOAD`` fF or more than ``WEAK_WIRE`` um of routed wire. The delay is the cell's own, from its input on
the path (or from the clock pin for the launching register) to its output. The script fails on a missing
input, a path driver without parasitics or an unrouted net.

Run at 34496b2 on the same copy with 20 paths, 30 fF and 200 um. The worst path reads +0.413 ns (sign-off's
release run +0.414 ns). Of 174 stages on the 20 paths, 145 are driven by size-1 cells, and 6 stages over the
limits come from two drivers::

     1  slack +0.413 ns  u_measure.top[1]$_DFF_P_/Q to u_measure.ratio_ok$_DFF_P_/D
      driver                             cell             delay ns  slew ns  load fF wire um  fanout
      fanout5402/X                       sg13g2_buf_1        0.458    0.371     71.4     372       3
     2  slack +0.453 ns  u_measure.prepare_job[0]$_DFFE_PP0P_/Q to u_measure.denominator[15]$_DFF_P_/D
      driver                             cell             delay ns  slew ns  load fF wire um  fanout
      _14540_/Y                          sg13g2_inv_1        0.261    0.229     34.1      83       7

``fanout5402`` is the fanout buffer behind ``u_measure.top[1]`` that the physical notes name on the worst
path. It sits on paths 1, 4 and 6 (the ratio test and ``ratio_num``) with 372 um of wire, and on the
``ratio_num[14]`` path it reads 0.520 ns on its rising edge. ``_14540_`` is a netlist inverter on the
divider's operand preparation, paths 2, 3 and 5. Paths 7 to 20 are template read paths from the SRAM outputs,
with no weak stage. With 200 paths (down to +0.717 ns, most of them capture and template reads) one more
driver appears, ``_20749_`` (``sg13g2_inv_1``, 30.9 fF, 0.312 ns).

Sizing up ``fanout5402`` and ``_14540_`` would cost a few um². The area that release 4.0 must recover lies
off these paths, in the ties, the repair buffers and the hold cells.

Not run
-------

- No release 4.0 build was measured, and the comparison mode (``CELL_AREA_BASE``) was run only with release
  3.0's build against its own copy, which gave no change in any class.
- Weak drivers were read in the functional mode at the slow corner only, on setup paths. The shift mode, the
  fast corner and hold were not read.
- The sharing of tie cells is a bound from the counts, not a trial of the tie repair.

Release 4.0, first full pass
----------------------------

``make cell-area CELL_AREA_BASE=<release 3.0's build>`` on the first full pass (``runs/r4-first-pass.rst``),
in um². A wire buffer of the repair (``wireN``) first met no rule on a trial layout, and the rule for repair
buffers now names ``wireN`` and ``splitN`` as well.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - class
     - synthesis
     - placement
     - clock tree
     - final
     - release 3.0 final
     - change
   * - logic
     - 304,824.6
     - 300,733.2
     - 300,441.1
     - 300,510.0
     - 301,030.7
     - -520.7
   * - scan
     - 0.0
     - 62,763.7
     - 62,043.4
     - 62,829.0
     - 62,174.0
     - +655.0
   * - clock gates
     - 5,953.0
     - 5,953.0
     - 5,953.0
     - 5,953.0
     - 5,953.0
     - 0.0
   * - port buffers
     - 0.0
     - 2,052.1
     - 1,616.6
     - 1,574.9
     - 1,798.1
     - -223.2
   * - reset trees
     - 0.0
     - 1,090.5
     - 1,090.5
     - 1,090.5
     - 1,090.5
     - 0.0
   * - repair buffers
     - 0.0
     - 16,364.1
     - 15,188.3
     - 18,688.3
     - 16,443.9
     - +2,244.4
   * - hold cells
     - 0.0
     - 0.0
     - 8,262.8
     - 9,164.5
     - 9,193.6
     - -29.0
   * - clock tree
     - 0.0
     - 0.0
     - 16,409.4
     - 16,409.4
     - 16,955.6
     - -546.1
   * - ties
     - 14.5
     - 11,300.1
     - 11,300.1
     - 11,300.1
     - 31,309.3
     - -20,009.2
   * - spare pool
     - 0.0
     - 8,458.7
     - 8,458.7
     - 8,458.7
     - 9,144.6
     - -685.8
   * - cell area
     - 310,792.2
     - 408,715.4
     - 430,764.0
     - 435,978.5
     - 455,093.3
     - -19,114.7 (-4.2%)

The ties carry the recovery: the placement stage now lets loads of one kind within a 30 um square share one
tie cell, up to eight, and takes 2,757 cells out. The repair buffers grow by 2,244 um², mostly in the ECO
stage, where the longer wires of the narrower rows meet the 0.30 ns setup margin. Trials not kept are in the
physical notes (release 4.0 cell area).

Weak drivers on release 4.0's worst paths
-----------------------------------------

``make weak-drivers`` on the first pass (20 worst setup endpoints, functional mode, slow corner, over 30 fF
or 200 um): 124 stages, 103 driven by size-1 cells, 8 stages from 6 drivers over the bounds. The worst path,
+0.369 ns from ``u_measure.prepare_job[1]`` to ``u_measure.denominator[15]``, passes an
``sg13g2_nand2b_1`` driving 61.8 fF over 318 um (0.582 ns) and an ``sg13g2_buf_1`` fanout buffer at 34.8 fF
(0.248 ns). The next, +0.525 ns through the ratio test from ``u_measure.top[1]``, passes release 3.0's kind of
``sg13g2_buf_1`` fanout buffer at 48.7 fF (0.420 ns). Paths 5 to 20 are ring read paths with no weak stage.

The repair leaves them because it sizes only paths under its setup margin, 0.30 ns at placement and in the
ECO stage, and these paths had more at each stage that repaired; the design repair acts only on slews over
60% of the 1.5 ns limit, and the worst of these is 0.58 ns. A larger margin would size them up at the cost of
the cell area recovered above.
