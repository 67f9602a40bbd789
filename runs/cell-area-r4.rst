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

Release 4.0, tie cells grouped by nearest neighbour
---------------------------------------------------

The first pass shared the scan flops' reset ties by a fixed grid of 30 um squares. Loads on either side of a
grid line went to different cells, so 3,577 single-load ``sg13g2_tiehi`` loads kept 824 cells, 4.3 loads a
cell against the libraries' eight, and 126 loads stayed alone.

The placement stage (``flow/place.tcl``) now groups these loads by nearest neighbour. From the westmost load
not yet grouped, the nearest free loads of the same kind join while the group still fits in a square of
``tie_share_reach``, up to eight, and the group keeps the tie cell nearest its middle. The square now lies
where the loads are, not on a grid. The macros' tie sharing and the spare pool's own ties are unchanged.

The loads are ``RESET_B`` pins held high by a constant in both modes, so they carry no timing: no recovery or
removal check and no slew. Only the wire counts. The tie output has the libraries' default limits of 0.3 pF and
eight loads. Within a 30 um square each load lies about 60 um at most from its cell, so a net has at most 480 um of
star wire, 83 fF at the estimate's 0.173 fF/um, and 38.6 fF of pins: 41% of the limit. We kept 30 um, since a
larger square only lengthens asynchronous reset nets whose coupling no check measures. On the first pass's
placement a scratch script of the same grouping, not kept, counted (single-load ``sg13g2_tiehi`` only, star
wire from each kept cell):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - grouping
     - cells kept
     - star wire, mm
     - farthest load, um
   * - fixed 30 um grid (first pass)
     - 824
     - 46.6
     - 43.6
   * - nearest neighbour, 25 um square
     - 703
     - 48.8
     - 42.7
   * - nearest neighbour, 30 um square
     - 586
     - 53.9
     - 45.4
   * - nearest neighbour, 40 um square
     - 502
     - 58.7
     - 69.1
   * - fanout bound, eight loads a cell
     - 448
     -
     -

A pass that dissolved small groups into their neighbours took only 4 more cells at 30 um and was not kept.

Built with ``make gds THREADS=4`` from an empty build folder (``build/r4/graupel_pte``), and again at 50991fb
once the change was committed, with the same final DEF (SHA-256 e69bef5a...). The placement log reads::

    macro ties: 442 tie cells taken out, their pins joined to a neighbour's cell, 422 shared nets held
    cell ties: 2994 tie cells taken out, 568 shared nets

against 2,757 cells and 701 nets in the first pass. The first pass was rebuilt from 01a7af9 at four threads
in a folder of its own, with its final DEF byte for byte (5262d52e...). ``make cell-area`` with
``CELL_AREA_BASE`` on that rebuild, in um²:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - class
     - first pass, placed
     - now, placed
     - first pass, final
     - now, final
     - release 3.0 final
     - now against release 3.0
   * - logic
     - 300,733.2
     - 300,640.6
     - 300,510.0
     - 300,473.7
     - 301,030.7
     - -557.0
   * - scan
     - 62,763.7
     - 62,250.2
     - 62,829.0
     - 62,119.6
     - 62,174.0
     - -54.4
   * - clock gates
     - 5,953.0
     - 5,953.0
     - 5,953.0
     - 5,953.0
     - 5,953.0
     - 0.0
   * - port buffers
     - 2,052.1
     - 2,070.2
     - 1,574.9
     - 1,348.1
     - 1,798.1
     - -450.0
   * - reset trees
     - 1,090.5
     - 1,090.5
     - 1,090.5
     - 1,090.5
     - 1,090.5
     - 0.0
   * - repair buffers
     - 16,364.1
     - 15,524.0
     - 18,688.3
     - 16,331.4
     - 16,443.9
     - -112.5
   * - hold cells
     - 0.0
     - 0.0
     - 9,164.5
     - 9,643.5
     - 9,193.6
     - +449.9
   * - clock tree
     - 0.0
     - 0.0
     - 16,409.4
     - 15,467.8
     - 16,955.6
     - -1,487.8
   * - ties
     - 11,300.1
     - 9,580.0
     - 11,300.1
     - 9,580.0
     - 31,309.3
     - -21,729.3
   * - spare pool
     - 8,458.7
     - 8,458.7
     - 8,458.7
     - 8,458.7
     - 9,144.6
     - -685.9
   * - cell area
     - 408,715.4
     - 405,567.4
     - 435,978.5
     - 430,466.4
     - 455,093.3
     - -24,626.9 (-5.41%)

The final cell area is 430,466 um², 5.41% under release 3.0's 455,093 um², which meets the 5% aim (432,338 um²)
by 1,872 um². Only the ties' 1,720 um² come from the grouping itself. The other 3,792 um² are the repairs
landing differently on the changed placement: 2,357 um² fewer repair buffers (from the first placement to the
final layout the later repairs added 807 um² of them, against 2,324 um² in the first pass), 942 um² less clock
tree, 709 um² less scan enable tree, 263 um² less port buffers and logic, and 479 um² more hold cells. The flow
rebuilds these figures exactly, but they are not a designed gain, and a later change of the placement can move
them by as much either way. With the ties alone the final area would be 434,258 um², 4.58% under release 3.0's.

Routed, the 1,320 tie nets carry 57.6 mm of wire (first pass 56.6 mm). The longest is 104.5 um with eight
loads (first pass 113.4 um), and the largest wire capacitance on one is 21.3 fF, 60 fF with its pins
(``6_final.spef``).

Checks on this build:

- ``signoff run ... --only slack,electrical --out build/signoff/q -j 4``: setup +0.527 ns at slow
  (first pass +0.369 ns), hold +0.090 ns at fast (+0.092 ns), shift +26.773 ns and +0.090 ns; electrical 19 of
  19.
- ``signoff run ... --only routing,antenna,drc,lvs,placement,structure,equiv --out build/signoff/rules -j 4``:
  all seven pass (DRC without density, the SRAMs as black boxes, as sign-off notes).
- ``make fill-bound-pte``: with the fill grounded, setup +0.331 ns at slow (at least +0.10; first pass
  +0.191 ns) and hold +0.076 ns at fast (at least 0.05; first pass +0.081 ns). Grounding took 0.196 ns of
  setup here, more than the 0.17 ns that the settings' setup margin allows for.
- ``make floorplan-check``: 18 of 18, 57.1% placed against the outline's 57.8% (2 points).
- ``make spare-distance``: spare gate 100.2 um worst, spare flop 108.3 um worst (120 um), 37 clusters.
- ``make scan-sim``: all 8 chains shift on the routed netlist, 4,065 flops.
- ``make fourstate``: passes at both levels. It runs the RTL, which did not change.
- ``make clock-insertion``: 2.025 to 2.239 ns, skew 0.213 ns. ``make clock-slew``: worst 0.206 ns at slow.

Not run: the whole sign-off (bench, coverage, mutants, power, static drop, record and the rest), the views and
graupel_pair's sign-off. The square's size rests on the capacitance limit and the routed figures above. The
coupling onto the tie nets was not analysed, since no check of the flow or of sign-off measures it.
