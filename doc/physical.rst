graupel-pte physical design
===========================

graupel_pte is a flat block of about 21,100 placed cells and ten 256-word SRAM macros on IHP SG13G2, in a die of
exactly 1,620.00 x 810.00 um that the chip's slot for one receive channel fixes. The two 256x64 template halves
lie on the north and south edges and face the middle band, where the sample path, the envelope, the detector,
the measurement and the alignment engine are placed around the four 256x32 capture macros, which stand turned
by 90 degrees as two column pairs. The report chain crosses the block from north to south in a macro-free
channel east of them. The four ring banks stand back to back in two pairs east of that channel, and a narrow
east region holds the register port's own logic beside its pins.

.. image:: graupel_pte_r4_routed.png
   :alt: graupel_pte release 4.0 routed, signal and clock wires over the macros

The release 4.0 figures in these notes come from its release run at commit af6a09e (run record *Release 4.0
run*), and the picture is its final layout. The floorplan's derivation and the arrangements were settled in the
first full pass (commit 4885823, run record *Release 4.0 first full pass*), whose figures they keep where a
table says so. The flow that every release shares follows release 4.0's sections, and the sections of earlier
releases come last, each marked with its release.

Release 4.0 floorplan
---------------------

Release 4.0 is release 3.0's netlist in the chip's slot for one receive channel, a die of exactly 1,620.00 x
810.00 um. The west side keeps release 3.0's turned arrangement: template halves on the north and south
edges, the four capture macros standing turned by 90 degrees as two column pairs in the middle band. The ring
banks now stand back to back in two pairs east of the chain channel, each pair facing one shared channel.

.. image:: floorplan_r4_shared_rings.png
   :alt: release 4.0 floorplan after global route, congestion map with the macros outlined

The picture is the congestion map of ``make arrangements`` for this floorplan, drawn as for release 3.0
(section Release 3.0: floorplan).

Outline
~~~~~~~

The die is fixed by the chip, not derived from the netlist, so the utilization follows from it. The growth
and the target of 57.8% were set from the first full pass (run record *Release 4.0 first full pass*), and the
placed figures are those of the release run, whose tie grouping takes 3,148 um² more out at first placement.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - die
     - 1,620.00 x 810.00 um, 1,312,200 um²
     - the chip's slot
   * - core, inset 3.84 um and 3.78 um, whole sites and rows
     - 1,612.32 x 801.36 um, 1,292,057 um²
     - 3,359 sites, 212 rows
   * - macro area A\ :sub:`m`, its share of the core
     - 582,269 um², 45.1%
     - 41.0% in release 3.0
   * - core outside the macros
     - 709,788 um²
     -
   * - synthesized cell area, every flop at its scan twin's size
     - 369,796 um²
     - release 3.0's frozen netlist
   * - growth to the first placement
     - 1.11
     - 408,715 / 369,796, with the shared tie cells (release 3.0: 1.17)
   * - utilization of the core outside the macros, 1.11 x 369,796 / 709,788
     - 57.8% (placed 57.1%, first pass 57.6%)
     - release 3.0's first placement would fill 60.3%
   * - rows, less the pin halos' blockages
     - 652,883 um², 580,951 um² placeable
     -
   * - density of the placeable rows, first placement and final
     - 69.8%, 74.1%
     - 405,567 and 430,466 um² of cells (first pass 70.4% and 75.0%)

The requirements' starting utilization of 53% is not met. At 53% the netlist would need a core of about
1,356,000 um² outside any margin, 5% more than the slot gives. The miss is listed in ``signoff/pending``
for graupel_pte_r4, and the floorplan check holds the placed figure to this outline's 57.8% within its 2
points (``outline_utilization`` in the settings).

Halos
~~~~~

Each macro keeps 20 um on its pin edge, where the read buses leave and the SRAM grid's straps join the
macro, and 5 um on its other three edges. The 5 um are the SRAM grid's 2 um halo, inside which the rails get
no via from the straps, and 3 um so that the first cell column keeps its pins clear of the macro's
blockage on Metal1 to Metal4. The front-end rules ask less: the SRAM layouts keep Activ 0.24 um and GatPoly
0.61 um inside their edges, and the kit's well rules reach 0.62 um. Rows are cut at 5 um, and a hard
placement blockage covers the rest of each pin halo. The flow's placement checks hold cells and macros to
these keep-outs. The narrow halos are what let two banks stand back to back 10 um apart and the capture
channels shrink to 70 um.

Bands and regions
~~~~~~~~~~~~~~~~~

West to east, in um of the core:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - region
     - x
     - contents
   * - west of the captures
     - 3.8 to 367.7
     - sample input registers at the west pins, envelope, detector, between the template halves' pin halos
   * - capture columns
     - 367.7 to 993.8
     - u_cap0 lower (R90) and upper (R270) at 367.7 and 556.8, u_cap1 at 685.9 and 875.0, 416.64 high from
       y 196.9; each pair faces a 70 um channel (30 um of rows), the pairs stand 10 um apart back to back
   * - bands above and below the columns
     - 367.7 to 999.5
     - 73 um between a column's end and a template half, 48 um of rows; measurement and alignment
   * - template halves
     - 3.8 to 788.3
     - u_tmpl upper on the north edge (R0), lower on the south edge (MX)
   * - chain channel
     - 999.5 to 1,099.5
     - ``chi_`` and ``cho_`` pins at one x, chain registers, buffer and merge
   * - ring
     - 1,104.5 to 1,521.1
     - u_ring0 on the north edge (R0) and u_ring1 (MX) face one channel of 155 um (115 um of rows),
       u_ring2 (R0) and u_ring3 on the south edge (MX) another; u_ring1 and u_ring2 stand back to back
       16.3 um apart
   * - east region
     - 1,526.2 to 1,616.2
     - register port and configuration, the east pins

The middle band between the template halves is 563.8 um high. Region densities at first placement are in
``runs/floorplan-r4.rst``: 55 to 73% by region, the chain channel and the east region densest.

Pins
~~~~

The pins keep release 3.0's edges, layers, order and pitches, placed again for the new outline. The positions
are pin centres in die coordinates, read from the abstract (``views/r4/graupel_pte.lef``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 46

   * - ports
     - edge
     - layer
     - pitch (um)
     - position
   * - ``chi_*``
     - north
     - Metal4
     - 1.92
     - x = 1,016.64 to 1,081.92 um, ``chi_valid``, ``chi_last``, ``chi_data[0]`` to ``[31]`` and ``chi_credit``
       from west to east, inside the chain channel (x = 1,003.3 to 1,103.3 um)
   * - ``cho_*``
     - south
     - Metal4
     - 1.92
     - each at the x of its ``chi_`` twin (``cho_credit`` under ``chi_credit``)
   * - ``smp_*``
     - west
     - Metal3
     - 3.36
     - y = 323.82 to 485.10 um, centred on the middle band
   * - clocks and resets
     - east
     - Metal3
     - 3.36
     - y = 399.84 to 409.92 um, ``clk_core`` at 406.56 um
   * - ``reg_*``
     - east
     - Metal3
     - 3.36
     - y = 476.28 to 738.36 um
   * - scan and test
     - east
     - Metal3
     - 3.36
     - y = 173.88 to 231.00 um
   * - VDD, VSS
     - top
     - TopMetal1
     - 75.6
     - 43 straps of the core grid (section Release 4.0 power grid)

Every signal pin is 0.2 um wide and 1 um long, with one end on the die edge. ``make place`` stops on a pin off
its edge or off its twin, and nothing of the block uses TopMetal2.

Choice of arrangement
~~~~~~~~~~~~~~~~~~~~~

We compared three arrangements through global route and the whole flow at this outline
(``runs/floorplan-r4.rst``): release 3.0's turned arrangement with the narrower halos, the same with the ring
banks facing shared channels and 70 um capture channels (shared_rings), and the ring banks turned as well
(turned_rings). All three route without markers and close timing. We took shared_rings for the least
routed wire (1,489 mm against 1,543 and 1,520 mm), the shortest template and ring buses to the engine, and
global routes under 100% everywhere. turned_rings keeps 0.17 ns more setup slack but doubles the ring's
bus to the record and chain logic, and its tightest global-route area, over 100%, is the chain channel's
south mouth. ``FLOORPLAN_ARRANGEMENT`` builds any of the three, and ``make arrangements`` repeats the
comparison.

Release 4.0 clock tree
----------------------

The trunk from the east pin to the tap is 66 um shorter than release 3.0's and keeps its five
``sg13g2_buf_16`` at 260 um. By the tree stage's estimate the registers land at 2.119 ns against their 2.10
ns aim with no delay cell behind the split (release 3.0: 2.085 ns, none), each SRAM clock pin takes one delay
cell and is trimmed to 1.997 to 2.045 ns against 1.98 ns, and the chain output branch takes one delay cell at
two of its three clock pins, to 2.05 and 2.06 ns against 2.00 ns. So the shorter trunk needs no padding at
the tap, and the lower bound of 1.9 ns keeps 0.13 ns. Routed, at the slow corner with maximum RC (``make
clock-insertion`` and ``make clock-slew`` in the release run; the chain output registers from a timing query
of the same layout):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - release 4.0
     - release 3.0
     - target
   * - insertion, all register and SRAM clock pins
     - 2.025 to 2.239 ns
     - 2.044 to 2.274 ns
     - 1.9 to 2.7 ns
   * - skew
     - 0.213 ns
     - 0.230 ns
     - 0.6 ns
   * - registers, mean and spread
     - 2.177 ns, 0.204 ns
     - 2.200 ns, 0.197 ns
     - spread at most 0.25 ns
   * - chain output registers
     - 2.003 to 2.096 ns
     - 2.030 to 2.135 ns
     - ahead of the registers' mean
   * - SRAM clock pins
     - 2.025 to 2.106 ns
     - 2.044 to 2.074 ns
     - 2.0 to 2.2 ns
   * - clock slew, worst at slow
     - 0.206 ns (``clkbuf_0__00510_/A``)
     - 0.188 ns
     - 0.30 ns

The first full pass read 2.029 to 2.304 ns, 0.275 ns of skew and 0.218 ns of slew. The tie grouping of the
release moved the placement, and the tree came out 65 ps shorter at its late end.

Release 4.0 power grid
----------------------

The grid is release 3.0's drawn again over the new core: Metal1 rails under the rows, TopMetal1 straps of
2.2 um at a pitch of 75.6 um from 13.6 um (43 straps across 1,612 um), and the SRAM grid's Metal5 straps with
its 2 um halo, inside the 5 um side halos, so that the rail beside each macro still gets its vias. The pair's
TopMetal2 straps run across the TopMetal1 straps and join them by vias alone, so any TopMetal1 pitch serves
them; their spacing, 22.24 um between wide lines, is measured by ``make pair-tm2``. On the workload sign-off
reads a static drop of 0.210% in the block against its share of 2.5% and 0.038% in graupel_pair against 0.5%
(``make ir-split`` in the release run). The pair's margin grid is in *graupel_pair physical design*, section
Release 4.0 pair.

Release 4.0 margins
-------------------

Release 4.0 keeps release 3.0's targets and the margins that the flow holds beyond them. Setup is read at the
slow corner with maximum RC and hold at the fast corner with minimum RC, as sign-off reads them, and the
figures are those of the release run.

.. list-table::
   :header-rows: 1
   :widths: 18 13 21 32 16

   * - quantity
     - target
     - margin in the flow
     - derivation
     - release run
   * - setup, func
     - slack >= 0
     - 0.30 ns at placement, after the tree, at global route and in the ECO stage
     - The global route's repair moved the worst paths by 0.14 to 0.41 ns from one layout to the next, and
       grounded fill takes up to 0.17 ns, after which 0.10 ns must be left (next row).
     - +0.527 ns
   * - setup with the fill grounded
     - at least +0.10 ns
     - none of its own
     - The 0.30 ns cover the fill's 0.17 ns and the 0.10 ns bound with 0.03 ns to spare. The release loses
       0.196 ns of its worst slack to the grounded fill, a little more than the fill's allowance (the first
       pass lost 0.178 ns), and keeps 0.231 ns above the bound, since its worst path ends well above the
       repair's margin.
     - +0.331 ns
   * - hold
     - slack >= 0
     - 0.06 ns after the tree, 0.08 ns in the ECO stage, repaired 0.01 ns past it
     - 0.03 ns for the chip's clock feed (graupel_pair holds its two clock pins within 30 ps), 0.02 ns for the
       chip's own extraction, 0.03 ns held back for the metal fill, which the ECO stage does not see
     - +0.090 ns
   * - hold with the fill grounded
     - at least 0.05 ns
     - none of its own
     - the ECO stage's 0.08 ns less the 0.03 ns held back for the fill
     - +0.076 ns
   * - graupel_pair, ``cho_`` setup
     - at least +0.15 ns
     - chain output branch aimed at 2.00 ns
     - The pair's chain output arc counts the insertion of the registers behind the ``cho_`` pins, so that
       branch runs ahead of the registers' mean (section Release 4.0 clock tree).
     - +0.313 ns
   * - graupel_pair, hold
     - slack >= 0
     - 0.15 ns at placement
     - The step from estimated to extracted wires takes up to 0.1 ns of the inputs' hold padding.
     - +0.225 ns
   * - data transition
     - 1.5 ns
     - repaired 40% below each limit, to about 0.9 ns
     - On a layout repaired to 1.5 ns sign-off read 1.459 ns. A trial at 20% left three pins at 1.593 ns
       (section Release 4.0 cell area).
     - met
   * - clock transition
     - 0.30 ns
     - 0.20 ns by the placement estimate
     - two thirds of the limit, since the routed slew came within 0.03 ns of the estimate either way in
       release 3.0's first pass
     - 0.206 ns
   * - insertion
     - 1.9 to 2.7 ns
     - registers 2.10 ns, SRAM clock pins 1.98 ns, chain branch 2.00 ns, by the placement estimate
     - near the low end, because the pair's ``cho_`` arc counts the insertion, and the routed tree reads
       about 0.1 ns later than the estimate
     - 2.025 to 2.239 ns

Worst paths
~~~~~~~~~~~

From sign-off's timing of the release run (folders ``graupel_pte_r4`` and ``graupel_pair_r4`` under
``build/signoff``), with the drivers that ``make weak-drivers`` finds on the 20 worst setup paths (size-1 cells
over 30 fF or 200 um of routed wire).

.. list-table::
   :header-rows: 1
   :widths: 28 9 38 25

   * - path
     - slack (ns)
     - cause
     - next step
   * - graupel_pte, setup, func: ``u_measure.top[1]`` to ``u_measure.numerator[15]``
     - +0.527
     - The ratio test of the rescan's top. The launching register, an ``sg13g2_sdfrbpq_1``, drives 48.4 fF
       over 226 um of wire at a fanout of 4 (0.571 ns), and is the one weak driver on the 20 worst paths. The
       same register starts the second worst path, to ``u_measure.ratio_ok`` (+0.603 ns).
     - None. The setup repair sizes only paths under its 0.30 ns margin, and this path ends 0.23 ns above it.
       A stronger register would add area and clock-pin load for slack that the path does not need.
   * - graupel_pte, setup, func: SRAM read data into the wrapper registers (``u_ring1``, ``u_cap0``)
     - +0.618 to +0.628
     - Paths 3 to 20: the macros' access time at the slow corner into the register beside the pins, with no
       weak stage.
     - None.
   * - graupel_pte, setup, func: ``u_measure.prepare_job[1]`` to ``u_measure.denominator[15]``
     - +0.629 (timing query)
     - The first pass's worst path (+0.369 ns), through an ``sg13g2_nand2b_1`` at 61.8 fF over 318 um of wire
       there. On the release layout it passes two ``sg13g2_buf_1`` repair buffers at 23 and 29 fF and is no
       longer among the 20 worst.
     - None.
   * - graupel_pte, setup, shift: ``rst_reg_n`` to ``u_regif.reg_ack``
     - +26.772
     - The register reset into the register port's acknowledge, on the 40 ns shift clock.
     - None.
   * - graupel_pte, hold, both modes: ``u_measure.u_ratio.divisor[5]`` to ``u_ratio.remainder[3]``, and
       ``smp_q1[7]`` to ``u_sample_in.sample_q1[7]``
     - +0.090
     - A register-to-register step of the ratio divider, and an input with a minimum delay of 0 ns from the
       block's mean clock arrival into a register beside the pin, each padded to the ECO stage's 0.08 ns
       margin.
     - A chip that states a real minimum input delay gains that delay on the input.
   * - graupel_pair, setup, func: ``u_ch1`` to ``cho_data[4]``
     - +0.313
     - The lower instance's chain output, through the view's arc from ``clk_core`` to the pin and the pair's
       output buffer, against 6.666 - 0.24 - 2.8 ns.
     - None.
   * - graupel_pair, hold, func: ``ch0_scan_in[0]`` to ``u_ch0``
     - +0.225
     - A scan input through the pair's port buffer into the view's hold arc, which the pair pads for hold.
     - None.

Release 4.0 cell area
---------------------

``make cell-area`` sorts every cell of a build by class at synthesis, first placement, after the tree and
final (``scripts/cell_area.tcl``; ``make cell-area-bad`` fails on a cell that no rule names). Release 4.0
with the tie cells grouped by nearest neighbour (``runs/cell-area-r4.rst``) against release 3.0's release
build, in um²:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - class
     - release 3.0, placed
     - release 4.0, placed
     - release 3.0, final
     - release 4.0, final
   * - logic
     - 301,007
     - 300,641
     - 301,031
     - 300,474
   * - scan (over the plain flops)
     - 62,098
     - 62,250
     - 62,174
     - 62,120
   * - clock gates
     - 5,953
     - 5,953
     - 5,953
     - 5,953
   * - port buffers and reset trees
     - 3,208
     - 3,161
     - 2,889
     - 2,439
   * - repair buffers
     - 15,493
     - 15,524
     - 16,444
     - 16,331
   * - hold cells
     - 0
     - 0
     - 9,194
     - 9,644
   * - clock tree
     - 0
     - 0
     - 16,956
     - 15,468
   * - ties
     - 31,309
     - 9,580
     - 31,309
     - 9,580
   * - spare pool
     - 9,145
     - 8,459
     - 9,145
     - 8,459
   * - cell area
     - 428,213
     - 405,567
     - 455,093
     - 430,466

The final cell area is 5.4% under release 3.0's and meets the 5% aimed at by 1,872 um². Of the 5,512 um²
gained over the first pass (4.2% under), 1,720 um² are tie cells, and the rest is the repairs landing
differently on the changed placement, which a later change can move either way. What was recovered:

- Ties. Every flop without a reset in the RTL is a scan flop with its reset pin tied high, and the tie
  repair gave each its own cell: 3,575 single-load ``sg13g2_tiehi``. Loads of one kind that fit in a
  30 um square, placed where the loads are, share the cell nearest their middle, up to the libraries' fanout
  limit of eight (``flow/place.tcl``), and 2,994 cells go, 21,729 um². The first pass's fixed grid of 30 um
  squares took 2,757.
- Spare pool. Its count follows from the reach: starting from 24 clusters, the search needs 37 to bring
  every logic cell within its node reach, against 40 in release 3.0's larger die.
- Tried and not kept: the setup repair's area recovery after placement changed no cell size and rebuilt 32
  cones of logic; a slew margin of 20% in place of 40% took 3,470 um² of repair buffers out but left three
  pins at 1.593 ns against the 1.5 ns limit at sign-off (``runs/r4-first-pass.rst``).
- Left: most hold cells stand on the SRAMs' data, mask and address pins, whose hold time at the fast corner
  is 0.30 to 0.36 ns against the launching registers' clock to output of about 0.1 ns with the SRAM clock
  pins already 0.13 to 0.19 ns ahead of the registers' mean. A clock that took them away would put the SRAM pins
  under the insertion window or the launching registers on a late branch, so they stay.

RTL changes since release 3.0
-----------------------------

Release 4.0 is release 3.0's RTL in the new outline. ``make rtl-check`` compares every file of ``rtl/`` with
the same file at release 3.0's release commit (a000640) and fails on any file that differs, is added or is
missing and is not listed below with its reason. A change needs a failing report of this outline as its
reason. One that leaves every register's function alone is proved equal to release 3.0's unit with the
equivalence tool, and one that moves a record or a read in time is run beside release 3.0's RTL. None is
listed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - file
     - change
     - reason
   * - none
     -
     -

Clocks
------

``clk_core`` enters at the middle of the east edge and has these targets at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - target
   * - insertion delay at every register and SRAM clock pin
     - 1.9 to 2.7 ns
   * - skew
     - 0.6 ns
   * - registers
     - 2.45 ns, spread at most 0.25 ns
   * - SRAM clock pins
     - 2.0 to 2.2 ns

The flow draws a trunk and the register tap, has the tree builder build the register tree from the port,
and then adds the SRAM branch, each found by query from the port, the core and the macros. The figures below
are those of the derivative's last layout (release 3.0, ``runs/spares-clock-f150.rst``).

- A row of ``sg13g2_buf_16`` is drawn from the east pin to the core's centre, 260 um apart (five in
  release 3.0), with the register tap (``sg13g2_buf_16``) on the split net at the centre. The tree builder
  builds from the port and puts a buffer of its own beside the pin. In releases 1.3 and 2.0 the row had 130 um
  between buffers and the builder gathered it within about 25 um of the tap; in release 2.0 it also made a
  copy of the tap 811 um from it (``runs/clock-tap-r2.rst``). With eight stages the derivative's tree alone
  came out 0.12 to 0.25 ns over the registers' aim, so the aim was not reached by padding and the registers'
  mean followed where the tree landed. With five it reaches the aim by padding (``runs/closure-f150.rst``).
- Below the tap the builder balances every register and clock gate, with leaf clusters of at most 8 sinks
  (the libraries' fanout limit) within 100 um (60 um up to release 1.3) and a skew bound of 0.1 ns. Without
  the bound it spent skew on data paths, and the routed register spread came to 0.25 ns. In the derivative
  it copies no gate, so the tap stays one cell. In the last layout the tap drives the first level, five
  loads across 1,692 um, from (861, 833) um at the core's north edge, where the legalizer left it. clk_core
  has 788 leaf buffers.
- In release 3.0 the registers that drive the chain's output pins (``cho_valid``, ``cho_last`` and the 32
  ``cho_data`` registers behind ``u_chain.u_out_gate``) are found from those pins and moved, with their clock
  gate, off the tap tree onto a branch of their own, ``clk_core_chain``, driven by a ``sg13g2_buf_8`` beside
  the tap. The gate's own subtree drives its registers, and each ungated register gets a ``sg13g2_buf_4`` of its
  own. graupel_pair's ``cho_`` budget counts from its clock port, and on the tap tree these registers had landed up
  to 0.28 ns after the registers' mean. Since the ``cho_`` outputs must hold against the registers' mean at the fast
  corner, an earlier branch only buys hold buffers, so the branch is padded towards 2.00 ns by the estimate.
  The data registers reach it, about 0.1 ns ahead of the registers' mean, and ``cho_valid`` and ``cho_last``,
  behind their own buffers, come to 2.07 to 2.09 ns.
- The SRAM clock pins are kept off the tree while it is built, since it would balance them with the
  registers. After it, a root beside the tap (``sg13g2_buf_8``) feeds one ``sg13g2_buf_16`` for the macros
  west of the centre and one for those east of it, each at the middle of its macros' clock pins, and each
  SRAM clock pin gets a driver of its own beside it.
- Delay cells and buffer sizes then set the insertion. The trunk's stages, the builder's buffers on it and
  the tap are sized, delay cells go in behind the split net and the trunk is sized again, until the
  registers' mean latency reaches its aim. Each SRAM driver then gets delay cells ahead of it, and those
  cells and the driver are sized, until its pin reaches the SRAM aim. Every step is timed in place on
  legalized cells, and the cell or size that lands nearest the aim is kept.
- A step is kept only while every pin from the port down to the tap's loads and the SRAM clock pins stays
  at or under 0.20 ns at the slow corner by the placement estimate, two thirds of the constraints' 0.30 ns.
  A driver over it is raised a size first. Below the tap, a pin over the aim gets a larger driver. Where a
  clock gate drives it, a ``sg13g2_buf_8`` beside the gate takes over the net, and where the driver is
  already the largest buffer, a ``sg13g2_buf_8`` midway to the pin takes over the loads nearer the pin.
  Release 2.0's trunk was sized for latency alone and left a ``sg13g2_buf_4`` on a 917 um split net
  (0.282 ns at the tap's input, ``runs/clock-tap-r2.rst``).
- The stage ends by reading every pin of both clock networks, and stops with an error naming the pin and
  its driver if one is over the aim. ``make clock-stage-bad`` runs the stage with the buffer of the widest
  net between the port and the tap turned into a ``sg13g2_buf_1`` and must see it stop (in the last layout
  the tap, 2.015 ns at a first-level buffer).
- The aims are 2.10 ns for the registers, 1.98 ns for the SRAM pins and 2.00 ns for the chain branch by the
  placement estimate, near the low end of the window, since graupel_pair's chain output arc counts the
  insertion (with the registers at 2.4 ns the pair's ``cho_`` outputs missed by 0.13 ns). With the five-stage
  trunk the registers need no delay cells and land at 2.085 ns. The routed derivative, timed with maximum RC,
  reads the register tree about 0.1 ns later than the estimate and the SRAM pins 0.01 to 0.06 ns later.
  Release 2.0 padded the registers to 2.40 ns, and release 1.0's routed tree read 0.16 ns over its estimate
  (below).

``clk_reg`` gets its own tree from the tree builder. Its 86 flops sit in the east region, and its latency is
about 0.9 ns.

After the tree the constraints are read again, so that the port budgets count from the registers' mean
arrival. Setup and hold are then repaired with both corners loaded, with a hold margin of 0.06 ns. The
early SRAM clock covers most of the hold time of the macros' inputs (A_DIN needs 1.06 ns at the slow corner),
and hold repair adds delay cells on the rest: 227 of the 315 address and data inputs have one.

The routed tree of the release 1.0 run (``runs/release-1.0.rst``), extracted and timed at the slow corner
with maximum RC (``make clock-insertion``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - routed
     - target
   * - insertion, all register and SRAM clock pins
     - 2.172 to 2.620 ns
     - 1.9 to 2.7 ns
   * - skew
     - 0.448 ns
     - 0.6 ns
   * - registers, mean and spread
     - 2.556 ns, 0.153 ns
     - 2.45 ns, 0.25 ns
   * - SRAM clock pins
     - 2.172 to 2.235 ns
     - 2.0 to 2.2 ns

The window and the skew hold. The register mean lies 0.11 ns above its aim, and the clock pins of
``u_ring0`` and ``u_ring3`` (2.235 and 2.231 ns) lie 0.03 ns above the SRAM aim, because the aims in the
settings still assume the earlier offset of about 0.06 ns between the estimate and the routed tree.

The check extracts the routed layout with the kit's rules, metal fill included, and raises every
capacitance by 12% for the maximum RC, as sign-off does at the slow corner. It takes each pin's latency
midway between its early and late arrival, so the 5% derates cancel. It fails when a pin leaves the window
or the skew passes 0.6 ns, and ``make clock-insertion-bad`` shows it failing on the same layout with one
register clocked through two extra delay cells (3.677 ns, skew 1.505 ns). Sign-off measures a typical
clock-pin slew of 106 ps against its limit of 150 ps. The clock transition rule and its own check follow
below.

Clock design rules
------------------

The constraints of both modes, at both levels, set two transition limits in their common file:

- 0.30 ns on every clock path (``set_max_transition -clock_path 0.30 [all_clocks]``)
- 1.5 ns on every other pin (``set_max_transition 1.5 [current_design]``)

The hand-off SDC, which the layout tool writes back from each mode, carries both lines, so they are also
the chip's rules at the ``clk_core`` and ``clk_reg`` pins of each instance. Sign-off's electrical check holds
the routed layout to them at every corner, and ``make clock-slew`` measures the clock networks itself.

The clock limit comes from the ranges over which the clock pins' Liberty tables are characterized. Each
pin's ``max_transition`` equals the end of its range.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock pin
     - slow
     - typical
     - fast
   * - ``CLK`` of ``sg13g2_sdfrbpq_1`` and ``_2``
     - 0.019 to 2.507 ns
     - 0.019 to 2.507 ns
     - 0.019 to 2.507 ns
   * - ``CLK`` of ``sg13g2_slgcp_1``
     - 0.019 to 2.507 ns
     - 0.019 to 2.507 ns
     - 0.019 to 2.507 ns
   * - ``A_CLK`` of the three SRAMs
     - 0.008 to 0.595 ns
     - 0.006 to 0.476 ns
     - 0.004 to 0.380 ns

- The SRAM clock pins bind. One limit in the SDC holds at every corner, so it must lie under 0.38 ns, or
  the fast views would be read beyond their tables.
- On the routed layout built before the rules, the worst clock slew of graupel_pte is 0.229 ns at the
  slow corner, on the split net at the end of the trunk. The register and SRAM clock pins see at most
  0.098 ns there.
- 0.30 ns lies about midway between the two. It leaves the tree 0.07 ns (24%) at the slow corner, and
  stays 0.08 ns under the SRAMs' fast range.
- graupel_pair feeds each instance from a ``sg13g2_buf_16`` beside its clock pin and sees 0.071 ns at the
  slow corner, so a chip can keep the rule at every instance of the column with one strong buffer at each
  pin. The pair's constraints carry the same limits, because its nets end on the instances' pins.

The 1.5 ns limit is the figure the flow had repaired to, 40% below the standard cells' 2.5 ns. The flow
keeps its 40% repair margin, now below the constraints' limit, so it repairs most nets to 0.9 ns. The margin
is needed: on the layout repaired to 1.5 ns, sign-off reads 1.459 ns at the slow corner
(``u_regif.core_rdata[20]``). No capacitance limit is set in the constraints, because the flow repairs each
pin to 20% under its own Liberty limit, which differs from cell to cell, and sign-off holds those limits.

The Liberty views take about 1.5 ns as the limit of every pin from the design rule, and the clock pins'
tables reach 2.5 ns. The clock rule therefore reaches the chip through the hand-off SDC alone.

Flow rebuilt with the rules, and the layout before them, from ``make gds`` and ``signoff run
signoff/graupel_pte.toml --only electrical,slack,clocks`` at 2598163 and e52fde8:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - graupel_pte
     - without the rules
     - with the rules
   * - cells at placement
     - 19,187
     - 19,264
   * - worst data slew, slow corner
     - 1.459 ns
     - 1.305 ns
   * - worst clock slew, slow corner (``make clock-slew``)
     - 0.229 ns
     - 0.185 ns
   * - clock-pin slew, typical (sign-off)
     - 63 ps
     - 106 ps
   * - setup slack, slow corner
     - +0.503 ns
     - +0.468 ns
   * - hold slack, fast corner
     - +0.081 ns
     - +0.082 ns

The tree differs between the two builds because the repairs before it differ, not because the tree build
knows the limit.

Clock slew check
~~~~~~~~~~~~~~~~

``make clock-slew`` times each level's routed layout in both modes at the slow, typical and fast corners, over
the corner parasitics that sign-off's extraction gives (1.12 and 0.88 times the nominal capacitance at the
slow and fast corners). graupel_pte takes its hand-off parasitics, and graupel_pair's own nets are extracted
and scaled the same way. From each clock's port, the check follows every cell that passes the clock on
(buffers, clock gates, any mux) and reads the slew at every pin it meets, down to the register and SRAM
clock pins, and at graupel_pair to the feed buffers and the instances' clock pins. The limit is read back
from the timer once the constraints are in. The check fails when a pin is over the limit, when a pin has no
slew or a net no parasitics, when a clock reaches no register or macro clock pin, and when the constraints
set no clock-path limit. Both levels take about 15 s.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - level, clock
     - pins
     - slow
     - typical
     - fast
   * - graupel_pte ``clk_core``
     - 5,902 (2,520 of buffers and gates, 3,373 register, 7 SRAM)
     - 0.185 ns
     - 0.138 ns
     - 0.112 ns
   * - graupel_pte ``clk_reg``
     - 157 (70 of buffers and gates, 86 register)
     - 0.136 ns
     - 0.091 ns
     - 0.062 ns
   * - graupel_pair ``clk_core``
     - 11 (6 of buffers, 2 instance pins, 2 diodes)
     - 0.071 ns
     - 0.048 ns
     - 0.035 ns
   * - graupel_pair ``clk_reg``
     - 11 (6 of buffers, 2 instance pins, 2 diodes)
     - 0.072 ns
     - 0.048 ns
     - 0.035 ns

The figures come from ``make clock-slew`` on the layouts of the release 1.0 run, which are built with the
rules. Both modes read the same, since case analysis changes nothing on either tree. The worst pin of
graupel_pte's ``clk_core`` is the input of a leaf buffer below the register tap. ``make clock-slew-bad``
turns the buffer with the widest output net on each level's ``clk_core`` into a ``sg13g2_buf_1`` and must
see both levels fail at the slow corner: graupel_pte reads 2.068 ns on eight pins behind its register tap,
and graupel_pair 0.756 ns on three pins behind its feed root.

Power grid
----------

- Metal1 rails of 0.44 um follow the rows.
- TopMetal1 straps of 2.2 um run north to south over the whole core, VDD and VSS alternating every 37.8 um
  (75.6 um for each net). They carry the rails' vias and are the block's supply pins.
- Over each SRAM, Metal5 straps of 2.0 um every 10 um, VDD and VSS alternating, cross the macro's Metal4
  supply columns (VDD!, VDDARRAY! and VSS!) and reach the TopMetal1 straps above. Both SRAM supplies join VDD.
- The SRAM grid's own halo is 2 um. With a halo as wide as the placement halo, the first rail beside each
  macro lost its vias and was fed from one end only.

The requirements allow a static drop of 3% on each rail. We give 2.5% to graupel_pte and 0.5% to the
TopMetal2 grid of graupel_pair, since the drops add. Release 1.0's first placement, with the default switching
activity and the TopMetal1 straps as sources, draws 34.5 mW at the slow corner and drops 0.57% on VDD and
0.86% on VSS.

Routing
-------

Signals and clocks route on Metal2 to TopMetal1. Metal1 carries the rails and the cells' own pins, and
TopMetal2 is left to the chip. The tracks of Metal1 to Metal5 lie on the cells' grid (0.48 um in x,
0.42 um in y), set at the floorplan.

- Global routing capacity is cut by 0.6 on Metal2, where the pins crowd, 0.45 on Metal3 and 0.15 above.
  The route ends with one gcell edge a track over its adjusted capacity, where the real tracks are free,
  and so does the route after repair. Cuts of 0.65 on Metal2 or 0.5 on Metal3 left one or two edges a
  track over at the corner of u_ring2 by the chain channel, which is the most crowded place. The route
  stops where the real tracks overflow.
- Setup and hold are repaired again on the global routes, with the chain pin budgets in force.
- Antennas are repaired on the global routes with a margin of 30% below the allowed ratios, which finds 29
  nets and needs one diode. The detailed router bridges the rest (84 jumpers on 81 nets), and the final
  check finds none.
- The detailed route ends with no violation. Fill is ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, because the
  kit's decap cells break Metal1 spacing (M1.b) beside some neighbours.
- The final database and DEF are written before extraction, which would drop the router's patches. KLayout
  then merges the routed DEF with the kit's cell and SRAM layouts into the GDS.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - routed layout
     - value
   * - cells, without fill
     - 20,837
   * - cell area, without fill
     - 381,748 um²
   * - utilization outside the macros
     - 56.5%
   * - wire length
     - 1,199,485 um (Metal1 21,983, Metal2 286,229, Metal3 410,225, Metal4 188,583, Metal5 271,903,
       TopMetal1 20,562)
   * - vias
     - 144,299
   * - router violations
     - 0

The figures are sign-off's placement and routing figures for the layout of the release 1.0 run, after the
ECO stage and without the metal fill.

Metal fill
----------

The LEF abstract blocks every layer up to TopMetal1 over the whole outline, so the chip's fill cannot reach
inside the block, and the block is filled to the kit's density rules by itself. The kit's density deck asks
for these densities over the whole layout and, where a window is given, in every window of 800 x 800 um
stepped by 400 um. The figures are sign-off's DRC with density, unfilled on the layout before the ECO stage
and filled on the layout built at 1a0fc47 (run record "Metal fill and density"):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - global
     - window
     - unfilled
     - filled
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - 32.7%
     - 38.3%
   * - GatPoly
     - 15% or more
     -
     - 18.0%
     - 18.0%
   * - Metal1
     - 35 to 60%
     - 25 to 75%
     - 31.5%
     - 37.5%
   * - Metal2
     - 35 to 60%
     - 25 to 75%
     - 21.0%
     - 36.3%
   * - Metal3
     - 35 to 60%
     - 25 to 75%
     - 24.4%
     - 37.9%
   * - Metal4
     - 35 to 60%
     - 25 to 75%
     - 23.4%
     - 37.9%
   * - Metal5
     - 35 to 60%
     - 25 to 75%
     - 12.8%
     - 37.7%
   * - TopMetal1
     - 25 to 70%
     -
     - 8.6%
     - 39.1%
   * - TopMetal2
     - 25 to 70%
     -
     - 0
     - 0

The final stage adds the fill of Metal1 to TopMetal1 to the database after the filler cells, with the layout
tool's density fill and a rules file that ``flow/fill.tcl`` writes from the settings. The sizes follow the
kit's filler rules (SG13G2 Layout Rules, sections 5.6, 5.18 and 5.23):

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - rule
     - kit
     - fill
   * - Metal(n) filler width (MFil.a1, MFil.a2)
     - 1.0 to 5.0 um
     - 5 x 2, 5 x 1, 2 x 1 and 1 x 1 um, long side along the preferred direction
   * - Metal(n) filler space (MFil.b)
     - 0.42 um
     - 1.2 um on Metal1, Metal4 and Metal5, 0.45 um on Metal2 and Metal3
   * - Metal(n) filler to Metal(n) (MFil.c)
     - 0.42 um
     - 1.0 um on Metal1, Metal4 and Metal5, 0.45 um on Metal2 and Metal3
   * - TopMetal1 filler width (TM1Fil.a, TM1Fil.a1)
     - 5 to 10 um
     - 5 x 10 and 5 x 5 um
   * - TopMetal1 filler space, and to TopMetal1 (TM1Fil.b, TM1Fil.c)
     - 3.0 um
     - 3.0 um
   * - Activ filler width (AFil.a1, AFil.a)
     - 1.0 to 5.0 um
     - 3 x 3 um
   * - Activ filler space (AFil.b)
     - 0.42 um
     - 0.6 um
   * - Activ filler to Activ, Cont and GatPoly, NWell (AFil.c1, AFil.c, AFil.d)
     - 0.42, 1.1, 1.0 um
     - 1.1 um from every cell and macro

- Fill keeps its clearance to metal from the outline too, so the metal of an abutted copy or of graupel_pair
  at the block's edge is at least as far from it.
- Metal1, Metal4 and Metal5 reach 35% with the wider clearance. Metal2 and Metal3 carry most of the signal
  wires and need the narrow one. Over the SRAMs only Metal5 and TopMetal1 are filled, since the macros'
  abstracts block Metal1 to Metal4.
- The technology LEF has no Activ layer, so ``flow/gds.py`` adds the Activ filler to the GDS, in the top
  cell. It can only go where no cell lies, which here means the macro halos and the core margins.
  GatPoly needs no fill.
- Nothing of the block is drawn on TopMetal2, so the deck's TopMetal2 minimum (TM2.c) fails on the block
  alone and is met by the chip's TopMetal2. graupel_pair reaches 26.5% with its straps. The density rules
  are therefore judged in graupel_pair's sign-off, which reads the block's GDS whole, and not in the
  block's own.
- graupel_pair fills its margins with the same sizes before extraction. Without it, its Metal2 and Metal3
  stay at 32.9% and 34.4% over the pair, because the margins carry little metal.

The layout tool's extraction counts the fill, and the final stage's timing includes it. The extraction that
sign-off and the ECO stage run does not read fill, so their slack is the same with and without it. We bound
the fill's effect for them by timing the layout with every fill shape drawn as a VSS wire, which couples more
than floating fill does (``scripts/fill_grounded.tcl``). On the block it takes setup at the slow corner from
+0.468 to +0.240 ns and hold at the fast corner from +0.082 to +0.081 ns. The layout tool's own extraction
loses 0.135 ns of setup and no hold to the fill on the same layout.

Scan
----

Every flop becomes its scan twin right after the floorplan, before the power grid, with SCE on ``scan_en``.
After global placement the flops are stitched by location into eight chains. Chains 0 to 6 take the clk_core
flops in horizontal bands from north to south, each band in rows that run east to west and back, so that
both ends lie near the east edge. Chain 7 takes the clk_reg flops. A flop whose output feeds only the data
pin of one flop of the same domain, such as a synchronizer's first stage, is followed by that flop in its
chain, so no chain ends on a synchronizer's first stage and no stage gains a load. No chain changes clock, so
there are no lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - clock
     - flops each, release 1.0
   * - 0 to 6
     - clk_core
     - 481 to 482
   * - 7
     - clk_reg
     - 86

``scan_en`` gets a buffer tree by location before repair, with at most eight loads a buffer (584 buffers in
three levels). Left to repair alone it became a chain of buffers across the die and missed the clock by
1.5 ns. Every reset net with more than eight reset pins gets the same kind of tree, which gives the core
reset 72 buffers in two levels, where repair had left a string of 14 buffers across the die.

Flow
----

Each stage saves an odb and a DEF under ``build/graupel_pte`` and runs again only when the sum over its
inputs' contents changes.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - database
     - contents
   * - ``synth``
     - ``1_synth.v``
     - netlist at the slow corner
   * - ``floorplan``
     - ``2_1_floorplan``
     - outline, rows, tracks, macros, halos, mouths, pins
   * - ``scan``
     - ``2_2_scan``
     - scan flops
   * - ``grid``
     - ``2_3_grid``
     - core and SRAM power grids
   * - ``gplace``
     - ``3_1_gplace``
     - port buffers, global placement, stitched chains
   * - ``place``
     - ``3_2_place``
     - scan_en tree, tie cells, repair, setup sizing, legal placement, checks
   * - ``cts``
     - ``4_1_cts``
     - trunk, clock trees, SRAM branch, insertion delay cells, setup and hold repair at both corners
   * - ``groute``
     - ``5_1_groute``
     - global route, repair on the global routes, antenna repair, route guides
   * - ``route``
     - ``5_2_route``
     - detailed route
   * - ``eco``
     - ``5_3_eco``
     - timing as sign-off times it, repair of endpoints under the ECO margins, reroute of the touched nets
   * - ``final``
     - ``6_final``
     - fill cells, metal fill, final checks, netlist ``6_final.v`` and extracted ``6_final.spef``
   * - ``gds``
     - ``6_final.gds``
     - the routed DEF merged with the kit's layouts

``make place`` stops on an unconstrained endpoint or unclocked register, any warning while the constraints
are read (such as a name that matches nothing), a macro that is loose, outside the core, off the grid, turned
or within two halos of another, a cell in a halo, an illegal placement, a supply pin off VDD or VSS, a pin
off its edge or off its twin, or a supply pin off TopMetal1. ``make groute`` stops on any overflow of the
global route, and ``make final`` on any marker left by the detailed route or the ECO, an antenna violation or
an illegal placement. ``make image`` draws the routed picture, and ``make early`` runs the early sign-off on
``build/graupel_pte/3_2_place.def``. The whole flow from synthesis to GDS takes about two minutes on 8 threads.

ECO
---

An ECO stage runs on the routed database of each level, between the detailed route and the final stage
(``5_2_route`` to ``5_3_eco`` in graupel_pte, ``4_route`` to ``4_1_eco`` in graupel_pair). It times the
layout as sign-off does and repairs only what lies under its margins. With nothing to fix it copies the
routed database through unchanged.

- The layout is extracted by OpenROAD from its DEF with the kit's rules, and the capacitance is scaled by
  1.12 for the slow corner and 0.88 for the fast one, as sign-off scales it. The layout tool's own
  extraction reads about 4% more capacitance and 0.12 ns less setup slack at the slow corner of graupel_pte.
- Each mode is timed at each corner in a mode of its own, so that the port delays count from that corner's
  mean clock arrival, as in sign-off's sessions. Setup is read at the slow corner with maximum RC and hold
  at the fast corner with minimum RC, with ``scan_en`` and ``test_mode`` held as sign-off holds them.
- Endpoints under the setup margin (0.05 ns) and the hold margin (0.08 ns) are repaired by sizing and by
  buffers or delay cells on their paths. Delay cells go ahead of any endpoint that the repair leaves.
- Only new and resized cells are legalized, with every other cell locked. Each net whose pins changed, or
  that reaches a new, resized or moved cell, loses its wires and is routed again.
- The stage fails when a slack cannot be read, when hold at the fast corner stays under the margin, when
  setup at the slow corner is negative, or when the router leaves a marker.

The hold margin is counted on sign-off's own figure, so it covers only what lies beyond sign-off of the
block:

- 0.03 ns for the chip's clock feed. graupel_pair lets the clock pins of its two instances differ by up to
  0.03 ns, and a chain input of the lower instance is launched by the upper one.
- 0.02 ns for the chip's own extraction. Two extractions of the same layout differ here by about 4% in
  capacitance, and the flow's nominal extraction and sign-off's minimum RC differ by about 0.01 ns on the
  short port paths that hold repair pads.
- 0.03 ns held back for the metal fill, which the final stage adds after the ECO and which the ECO does not
  see.

The setup margin of the flow's ECO stage (0.05 ns) only keeps the slow corner positive. That is enough for
release 1.0, whose setup at slow ends at +0.468 ns and at +0.240 ns with the fill grounded (see Metal fill).
It is not enough for an ECO script on release 1.1 or a later layout, because the metal fill also takes setup.
With every fill shape of release 1.1 drawn as a VSS wire, sign-off's slack check of graupel_pte_eco1 reads
setup at slow +0.022 ns against +0.153 ns without the fill, a loss of 0.131 ns on ECO 1's counter path, and
hold at fast +0.080 ns against +0.081 ns (``scripts/fill_grounded.tcl`` on
``build/eco1/graupel_pte/6_final.odb``, run folder ``build/signoff/fill-eco1-grounded``). An ECO script on
these layouts therefore repairs setup at slow to at least 0.15 ns, the measured loss and a guard of 0.02 ns.
The fill takes more from some longer paths, up to 0.25 ns (``u_detector.g_slot[0].held_flags[1]`` falls from
+0.768 to +0.515 ns, ``runs/fill2-bound.rst``), so the margin alone does not bound every path. The
grounded-fill check on the ECO's final layout decides.

The hold margin at fast stays 0.08 ns for every ECO, of which 0.03 ns is held back for the fill. On the layout
that ships, the grounded-fill check must read hold at fast of at least 0.05 ns, which is that margin less the
fill's share, and setup at slow of at least 0.

Release 3.0: floorplan
----------------------

Release 3.0 is the 150 MHz derivative with ten 256-word macros: four 256x32 capture macros (416.64 x 118.78
um, two for each of u_cap0 and u_cap1), two 256x64 template macros (784.48 x 118.78 um, u_tmpl's lower and
upper words) and the four ring banks. The template halves lie on the north and south edges with their pins
towards the middle band. The capture macros stand turned by 90 degrees in that band, as two pairs of
columns, each pair's lower half facing east and its upper half facing west across a channel. The report
chain's channel, the ring column and the east region follow east of them, in release 2.0's order.

.. image:: floorplan_f150_turned.png
   :alt: release 3.0 floorplan after global route, congestion map with the macros outlined

The picture is the congestion map of ``make arrangements`` for this floorplan: each layer's wires per gcell
over its mean capacity, blue low and red at capacity, with each macro's pin edge drawn thick.

Outline
~~~~~~~

The outline was derived from the netlist, as release 1.0's was, until release 3.0's RTL freeze, and is fixed
since then (``DIE_SIZE`` in the Makefile). The figures are those of the frozen netlist in the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - macro area A\ :sub:`m` (8 x 256x32 for capture and ring, 2 x 256x64)
     - 582,269 um²
     - the macros' LEF sizes
   * - synthesized cell area, every flop at its scan twin's size
     - 369,796 um²
     - synthesis at LANES = 2
   * - growth to the first placement
     - 1.17
     - measured on e6b85d0's netlist, 399,805 / 340,572
   * - core area A\ :sub:`m` + 1.17 x 369,796 / 0.53
     - 1,398,611 um²
     -
   * - die, height H and width 2H
     - 1,685.88 x 842.94 um, 1,421,096 um²
     - 221 rows
   * - core, inset 3.84 um and 3.78 um
     - 1,678.08 x 835.38 um
     -
   * - utilization at first placement
     - 52.7%
     - 431,856 / (1,401,834 - 582,269)

On e6b85d0's netlist, before the RTL's register stages, the same rule gave 1,648.08 x 824.04 um and 52.8%.

With release 2.0's growth of 1.12 the derivative placed at 54.9 to 55.5%, outside the floorplan check's 2
points.

Bands and regions
~~~~~~~~~~~~~~~~~

West to east, in um of the core:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - region
     - x
     - contents
   * - west of the captures
     - 3.8 to 241.6
     - sample input registers at the west pins, envelope, detector; 538 um of rows between the template halves' halos
   * - capture columns
     - 261.6 to 977.0
     - u_cap0 lower (R90) and upper (R270) at 261.6 and 480.5, u_cap1 at 639.4 and 858.2, each 118.78 wide
       and 416.64 high from y 204.4 (lower) and 204.3 (upper); the channel of each pair is 100 um (60 um of rows)
   * - bands above and below the columns
     - 261.6 to 977.0
     - 81.6 um between a column's end and a template half, 41.6 um of rows; measurement and alignment
   * - template halves
     - 3.8 to 788.3
     - u_tmpl upper on the north edge (R0), lower on the south edge (MX), 118.78 high
   * - chain channel
     - 997.0 to 1,097.0
     - ``chi_`` and ``cho_`` pins at one x, chain registers, buffer and merge
   * - ring column
     - 1,117.0 to 1,533.6
     - two pairs as in release 2.0, 100 um ring channels, a band of 141.4 um between the pairs
   * - east region
     - 1,554.0 to 1,640.2
     - register port and configuration, the east pins

The middle band between the template halves is 578.9 um high. The sample pins are centred on it at release
2.0's pitch. Soft blockages 20 um deep close both ends of every pin channel, capture and ring alike.

Densities at first placement (cell area over row area, cells counted by their centre; ``make arrangements``,
turned):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - region
     - density
   * - middle band west of the captures
     - 70.1%
   * - capture columns and their channels
     - 78.4%
   * - band above the captures
     - 79.4%
   * - band below the captures
     - 78.7%
   * - rows beside the template halves, east of them
     - 66.7%
   * - chain channel
     - 71.9%
   * - ring channels
     - 70.5%
   * - band between the ring pairs
     - 79.0%
   * - east region
     - 75.0%

Choice of arrangement
~~~~~~~~~~~~~~~~~~~~~

We compared three arrangements through global route at this outline (``runs/floorplan-f150.rst``). Stacked
pairs in release 2.0's manner, with the capture stack on the north edge and the template stack on the south
edge, overflowed by 327 edges and read -2.99 ns at global route. The same stacks facing one shared channel
overflowed by 17 and read -1.87 ns. Both leave a middle band of 141 um, so the envelope and measurement logic
spread into the channels beyond the inner macros and their nets detour round them. The turned arrangement
routes without overflow and reads +0.013 ns at global route (+0.285 ns on a placement a fraction of a um
away, which shows the scatter of these figures), with the whole band between the template halves open to
the logic. We took it.

The setting ``macro_arrangement`` (or ``FLOORPLAN_ARRANGEMENT``) still builds the other two, and ``make
arrangements`` repeats the comparison.

Open points of the floorplan:

- The turned macros' pins lie across the preferred direction of the pin layers and are reached along the
  Metal3 tracks. Each turned macro is moved up by the fraction of a track pitch that puts a track inside the
  most of its pins (0.29 um for the lower halves, 0.13 um for the upper, a track in 104 of 186 pins), after
  one pin of ``u_cap0.u_macro_lower`` had left a spacing marker that four router calls could not clear.
- The template's wrapper registers lay a mean 347 um from their pins, since they followed the alignment lanes,
  and their read path was the worst at placement. Each macro data output net that reaches a register now has
  a placement weight of 4, and the read registers lie 25 to 42 um from their pins, the template's 29 um
  (``flow/read_registers.tcl``, ``runs/template-read-registers.rst``). Fences along the pin edges did the same
  for 5% more wire and were not kept.
- The repairs after global placement filled the middle of u_cap0's pin channel to 93% of its area, the global
  route's tightest spot (102 to 109% of what detailed routing can fill). A partial blockage of 50% between the
  mouths of each capture channel holds the placer back there and is removed after global placement, and the
  channel's middle ends near 53%. The tightest spot is now 95%, over a capture column
  (``runs/closure-f150.rst``).
- The bands above and below the columns are the densest rows, at about 80%.

Release 3.0: spare pool
-----------------------

The pool is placed with the design before the clock tree, as in release 2.0 (``flow/spares.tcl``), with
release 1.2's mix of twelve cells a cluster and its names. Spare flops are sinks of ungated clk_core leaves
and join no chain. Every logic cell must have a spare gate and a spare flop within 120 um. The nodes are
placed for a reach of 106 um from every logic cell, which leaves 14 um for the spread of a cluster's cells.
Its flops go into the rows nearest the node.

The nodes are found after the first global placement, on logic cells gathered in 10 um bins, with every
signal pin counted as a logic cell:

- A node may stand only at a site, the middle of a row stretch at least one flop wide, taken every 10 um
  along every row. Rows are cut under each macro and its halo, so no node lies in a halo.
- A bin that global placement left in a halo is taken at its nearest site, where the legalizer will put
  its cells.
- Three clusters are put down in the band between the ring pairs before global placement, at a sixth, a
  half and five sixths of its length.
- The other nodes start from farthest-point seeds. Each pass moves every node to the centre of the smallest
  circle around its bins and then to the site near that centre with the least distance to the group's
  farthest bin. A node whose bins other nodes can take over is then moved to the worst bin, and the move is
  kept if the worst reach falls. The last two nodes split the clusters that serve the most logic cells.
- The count starts at 34 and grows by one until every bin lies within 106 um of a node, 44 at most.

The derivative's first pool placed its nodes where release 2.0's did, at the centre of each smallest circle.
In the turned floorplan four of those centres fell inside capture macros, and their clusters landed in the
nearest rows, 41 to 136 um from their nodes. With two clusters in the band between the ring pairs, the
middle of the band lay 115 um from both. With sites alone, thirty clusters reached 128.8 um, and the
search now settles at 38 to 40.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - final layout (``make spare-distance``)
     - first pool, e6b85d0
     - e6b85d0
     - d29fae7
     - 3e1f619
     - release 3.0
   * - clusters, cells
     - 30, 360
     - 38, 456
     - 40, 480
     - 40, 480
     - 40, 480
   * - worst reach of a node (the search's own figure)
     - 129.9 um
     - 105.2 um
     - 104.1 um
     - 105.3 um
     - 105.8 um
   * - spare gate, mean and worst
     - 51.2, **129.9** um
     - 43.6, 100.3 um
     - 42.5, 102.2 um
     - 44.3, 104.0 um
     - 45.3, 105.9 um
   * - spare flop, mean and worst
     - 59.9, **146.7** um
     - 50.6, 107.5 um
     - 49.8, 106.2 um
     - 50.9, 107.1 um
     - 51.7, 107.1 um

The pool of 3e1f619's layout is 2.4% of its 19,667 logic cells. ``make spare-distance-bad`` still fails on
the same layout with the west third's spares cut from their ties (673.6 um) and on release 1.1's layout,
which has no spares. The scan shift simulation passes through all eight chains with the pool in place.

Release 3.0: clock tree
-----------------------

The tree is built as the section Clocks describes, with the five-stage trunk, the chain output branch and the
slew aim of 0.20 ns in the clock tree stage. Release 3.0's layout (the release run, ``runs/release-3.0.rst``;
``make clock-insertion`` and ``make clock-slew``), at the slow corner with maximum RC:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - release 3.0
     - first pass (26dbbe7)
     - target
   * - insertion, all register and SRAM clock pins
     - 2.044 to 2.274 ns
     - 2.009 to 2.398 ns
     - 1.9 to 2.7 ns
   * - skew
     - 0.230 ns
     - 0.389 ns
     - 0.6 ns
   * - registers, mean and spread
     - 2.200 ns, 0.197 ns
     - 2.314 ns, 0.216 ns
     - spread at most 0.25 ns
   * - chain output registers
     - 2.030 to 2.135 ns
     - 2.234 to 2.321 ns
     - ahead of the registers' mean
   * - SRAM clock pins
     - 2.044 to 2.074 ns
     - 2.009 to 2.064 ns
     - 2.0 to 2.2 ns
   * - clock slew, worst at slow
     - 0.188 ns (the chain branch, ahead of ``u_chain.u_out_gate``)
     - 0.179 ns
     - 0.30 ns

clk_core reaches 4,059 register clock pins, 80 of them spare flops, and the ten SRAM clock pins. The trunk
runs with five ``sg13g2_buf_16`` from the east pin to the tap, and the registers land at their 2.10 ns aim by
the estimate (2.085 ns) with no delay cell behind the split. The chain output branch carries the 34 registers
of the chain's output pins, 0.07 to 0.17 ns ahead of the registers' mean, so that graupel_pair's ``cho_`` outputs
keep +0.34 ns of setup in the pair's own timing (``runs/closure-f150.rst``).

Open points of the clock tree:

- The insertion of the registers is set by the tree's depth below the tap (about 0.9 ns) on top of the
  trunk's 1.1 ns, and the ``cho_`` outputs' hold floor at the fast corner follows it. A lower mean would widen the
  pair's ``cho_`` margin further, at the cost of the SRAM read paths' early clock.
- The routed clock slew came within 0.03 ns of the stage's estimate either way in the first pass, so the
  estimate is no bound.

Release 3.0: power
------------------

On the workload at 6.666 ns, sign-off's ``power_mw`` of graupel_pte is 16.47 mW and our estimate, with each
macro's part taken from the counted joint states of its enables, 22.24 mW against the goal of 22.7 mW (148.2 pJ a
clock against release 2.0's 152.4 pJ). The split capture buffers take 18.4 pJ a clock less than release 2.0's
512-word macros, and the added register stages and their clock tree take about 12 pJ more. The breakdown and
the counts are in ``runs/power-f150.rst``.

Release 3.0: worst paths
------------------------

From sign-off's timing in the release run (``runs/release-3.0.rst``, folders ``graupel_pte_f150`` and
``graupel_pair_f150`` under ``build/signoff``). Setup is read at the slow corner with maximum RC and hold at the
fast corner with minimum RC. Both modes give the same hold paths at each level.

.. list-table::
   :header-rows: 1
   :widths: 28 9 38 25

   * - path
     - slack (ns)
     - cause
     - next step
   * - graupel_pte, setup, func: ``u_measure.top[1]`` to ``u_measure.ratio_ok``
     - +0.414
     - The ratio test of the rescan's top, 25 cells of logic (4.9 ns) from a register behind ``u_top_gate`` to
       one behind ``u_prep_gate``, whose clock comes 0.21 ns earlier with the derates, on another first-level
       branch. The launching flop drives 95 fF (0.61 ns to Q), and a ``sg13g2_buf_1`` fanout buffer behind it
       71 fF (0.47 ns).
     - A size-up of that fanout buffer, or the ratio's compare moved a stage later (an RTL change).
   * - graupel_pte, setup, func: ``u_measure.prepare_job[0]`` to ``u_measure.denominator[15]``
     - +0.454
     - The divider's operand preparation, captured behind the measurement unit's gate.
     - None.
   * - graupel_pte, setup, shift: ``rst_reg_n`` to ``u_regif.reg_ack``
     - +26.701
     - The register reset's bypass in test mode on the 40 ns shift clock.
     - None.
   * - graupel_pte, hold, both modes: ``reg_wdata[23]`` to ``u_regif.held_wdata[23]``, ``scan_in[3]`` to
       ``u_chain.g_entry[1].stored[17]``
     - +0.090, +0.091
     - Inputs with a minimum delay of 0 ns from the block's mean clock arrival into a register beside the pin,
       padded to the ECO stage's 0.08 ns margin, as in every release.
     - A chip that states a real minimum input delay gains that delay.
   * - graupel_pair, setup, func: ``u_ch1`` to ``cho_last``, ``cho_valid`` and ``cho_data``
     - +0.342 to +0.377
     - The lower instance's chain output: the pair's one-buffer clock feed (0.20 ns), the view's arc from
       ``clk_core`` to the pin (2.96 ns for ``cho_last``, its register on the chain branch at 2.07 ns) and the
       pair's output buffer, against 6.666 - 0.24 - 2.8 ns. The arc is held up by the ``cho_`` outputs' hold against
       the block's mean clock at fast.
     - A lower register insertion (the trunk and the tree's depth) lowers the hold floor and the arc with it.
   * - graupel_pair, setup, shift: ``u_ch1`` to ``ch1_scan_out[1]``
     - +26.147
     - Chain 1's last flop to its output pin, on the 40 ns shift clock.
     - None.
   * - graupel_pair, hold, both modes: ``rst_reg_n`` and ``rst_core_n`` to both instances
     - +0.193, +0.199
     - The views' hold arcs on the resets (the synchronizers' removal behind the clock insertion at fast), which
       the pair pads with four delay cells to its repair margin.
     - None.

Release 2.0: new base layers
----------------------------

Release 2.0 is a new layout with new base layers, placed and routed whole from release 2.0's RTL, inside the
block that the chip already holds. Sign-off's frozen check of ``graupel_pte_r2`` holds its ports, pins, pin
order and outline against release 1.3's final DEF, as release 1.3's tree builds it (``make r13-...``).

Floorplan
~~~~~~~~~

The floorplan is release 1.0's: the outline, the macro rows, the ring channels, the pins and the grid come from
the same scripts and settings, since the data flow is unchanged. Two things differ. Two spare clusters are put
down in the band between the ring pairs before global placement (below), and the placed cells fill 55.6% of the
core outside the macros, against the 53% that sized the outline. Release 2.0's RTL adds 7,563 um² of
synthesized cells to release 1.0's (ECO 1's subtractors, the rescan's backward count, the clock gates) and the
pool 6,858 um², inside an outline that the chip keeps. The item stands in ``signoff/pending``
(``floorplan_utilization``), and the floorplan check prints it as open.

Spares with the design
~~~~~~~~~~~~~~~~~~~~~~

The pool is placed with the design, before the clock tree (``flow/spares.tcl``), with release 1.2's mix,
cluster size and names. Two clusters are put down fixed in the band between the ring pairs before global
placement, at a quarter and three quarters of its width, so that the placer fills the band around them. The
other 28 nodes are found after the first global placement, as in release 1.2, from logic cells gathered in
10 um bins, with every signal pin counted as a logic cell, since port buffers and the hold buffers of input
paths come later, at the pins. Each cluster is packed around its node, a flop to a row, and the detailed
placement legalizes it with the rest. Each spare flop's clock is put on clk_core before the tree, so the tree
builds it in as a sink of an ungated leaf, and the clock checks count it. The tie nets are marked
do-not-touch, because the tie repair would otherwise give every load its own tie cell and the design repair
would buffer the high net past the fanout limit. The scan stitch leaves out every flop held in reset by a
tie-low cell, so no spare is on a chain. The pool costs 6,858 um², one point of utilization. Hanging the spare
flops on existing leaves after the tree instead, as release 1.2 did, saved 44 tree buffers but gave their clock
pins up to 191 ps of transition at the typical corner, over sign-off's 150 ps, so they stay sinks of the tree
(``runs/spares-r2.rst``).

Clock tree
~~~~~~~~~~

The tree is built as in release 1.0, with leaf clusters of 100 um. The ungated flops lie far apart, and at 60 um
the ungated tree's leaves held about three sinks each. With the clock gates of release 2.0's power work only
104 flops take every edge, and the tree of clk_core has about a quarter fewer buffers.

Margins
~~~~~~~

The placement, the tree and the global route repair setup to 0.3 ns at the slow corner, and the ECO stage
holds 0.30 ns there, since the global route's repair moved the worst paths by 0.14 to 0.41 ns from one layout to
the next and grounded fill takes up to 0.17 ns more (``runs/power-changes.rst``, section Clock tree). The ECO
stage repairs hold 0.01 ns past its 0.08 ns margin and checks the margin after the reroute, which on three
layouts had moved hold back under it by 1 to 7 ps. With the ECOs written into the RTL, ECO 1's DROP_COUNT path
is synthesized whole, and it is no longer the worst path.

Power
~~~~~

Release 2.0 takes back power where the workload spends it without result (``runs/power-baseline.rst``,
``runs/power-changes.rst``, ``runs/power-estimate.rst``):

- The measurement rescan reads forward from the first word until R50 and R90 are found and backward from the
  last until F50 and F90 are found, and never reads the flat top. The engine keeps its schedule.
- The SRAM wrappers keep the write and read enables low while a macro is off.
- Clock gates on 234 flops of six units that took every clock edge, so that 104 flops are left on the ungated
  tree, and leaf clusters of 100 um.

Sign-off's power check weighs each macro's enable states as though its enables were independent signals, which
they are not. So the figures are given both ways: sign-off's, which is the goal's, and our estimate from the
counted joint states of each macro's enables. The largest item left is the capture buffers' pretrigger history
writes, 10,994 of 15,955 capture writes in the workload window (about 4 mW). A pair that arrives is written to
every free buffer, since any pair may turn out to precede an opening. Keeping the history out of the macros
needs a register store of up to 31 words beside a single-port macro, and a review of the capture timing, so it
is left for a later release.

Worst paths
~~~~~~~~~~~

The worst endpoints below come from sign-off's timing in the release 2.0 run (``runs/release-2.0.rst``,
folders ``graupel_pte_r2`` and ``graupel_pair_r2`` under ``build/signoff``). Setup is read at the slow corner
with maximum RC and hold at the fast corner with minimum RC, and both modes give the same hold paths. The split
of each path into cells, wire and clock, and its slack with ``clk_core`` at 6.666 ns, come from our timing of
the same routed layout in OpenROAD, whose slacks equal sign-off's (``runs/review-2.0-paths.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 9 38 25

   * - path
     - slack (ns)
     - cause
     - next step
   * - graupel_pte, setup, func: ``u_measure.state[0]`` to ``u_measure.u_fraction.divisor[15]``
     - +0.471
     - The divider's operand load. The control state's decode and fanout take 2.1 ns, and a ripple of
       ``a22oi`` and ``o21ai`` stages follows, 6.74 ns of cells in 33 stages. The capture clock, behind
       ``u_fraction.u_operand_gate``, arrives 0.31 ns before the launching one.
     - None in release 2.0. At 6.666 ns the path reads −0.863 ns, so the division step gets another
       register stage in the derivative's RTL.
   * - graupel_pte, setup, func: ``u_measure.fraction50[2]`` to ``u_align.g_lane[0].step[15]``
     - +0.476
     - The alignment offset. The measured 50% edge reaches both lanes over 422 um from one ``sg13g2_buf_2``
       (0.31 ns), and a 16-bit carry chain follows, 6.84 ns of cells in 32 stages. The capture clock,
       behind ``u_align.u_stage2_gate``, arrives 0.25 ns early.
     - None in release 2.0. At 6.666 ns it reads −0.858 ns. The offset is constant through a pass, so it
       can be registered beside the lanes before the pass starts.
   * - graupel_pte, setup, func: ``u_cap1.u_macro`` to ``u_cap1.rdata[26]``, 17 endpoints under
       +0.75 ns
     - +0.516
     - The 512-deep read, 6.73 ns from ``A_CLK`` at slow. A ``sg13g2_buf_1`` added for the pin's capacitance
       limit then drives 395 um to the wrapper register, which is placed 355 um from the pin (0.34 ns).
     - None in release 2.0. The derivative's 256-word macros take about 5.15 ns. Its wrapper registers
       should be held beside their macro pins, since 0.34 ns of wire is 5% of its period.
   * - graupel_pte, setup, func: ``u_regif.core_wdata[1]`` to ``u_detector.sts_drop_count[1]``, 14
       endpoints under +0.75 ns
     - +0.591
     - The counter write's subtraction. The write data leaves the register crossing at the east edge through
       an inverter that drives 856 um (0.29 ns) and three more stages (1.16 ns), then the 16-bit borrow
       chain. The capture clock, behind ``u_detector.u_drop_gate``, arrives 0.41 ns early.
     - None in release 2.0. At 6.666 ns it reads −0.743 ns, so the derivative's RTL cuts it, as it does
       the other counters that a write reduces.
   * - graupel_pte, setup, shift: ``rst_core_n`` to the enable of ``u_record.u_queue_gate``
     - +24.749
     - The reset bypass, which test mode selects, behind the 10 ns input delay: two hold buffers, the bypass
       mux, 16 buffers of the core reset tree and two gates, 4.07 ns in all, into a clock gate whose clock
       arrives 1.88 ns after the edge.
     - None in release 2.0. The same tree sets the views' setup arc on ``rst_core_n``, which the derivative
       shortens (design review, finding D4).
   * - graupel_pte, hold, both modes: ``chi_data[0]`` to ``u_chain.in_data[0]``,
       ``u_record.g_bank[3].data[1]`` to ``SCD`` of ``u_chain.g_entry[2].stored[11]``, and
       ``u_record.g_bank[0].address[6]`` to ``A_ADDR[6]`` of ``u_ring0``
     - +0.091, +0.092, +0.097
     - An input with a minimum delay of 0 ns from the registers' mean clock arrival, through one delay
       cell into a register whose clock comes 0.115 ns later than the mean. A scan hop with no cell between
       the flops and a capture clock 0.145 ns later than the launch. The SRAM's 0.30 ns address hold at
       fast. All lie just over the ECO stage's hold margin of 0.08 ns, which its repair keeps with 0.01 ns to
       spare. Under 0.10 ns there are 16 scan hops, 4 inputs and 3 SRAM inputs.
     - None. Hold does not change with the period, so the derivative keeps the same margins.
   * - graupel_pair, setup, func: ``rst_core_n`` to ``u_ch1`` and ``u_ch0`` (pin ``rst_core_n``)
     - +0.680
     - The view's setup arc on ``rst_core_n`` (2.51 ns) is the reset bypass path above. It comes after the
       2.0 ns input delay and 2.60 ns of delay cells that the pair adds for the view's hold arc.
     - None in release 2.0, since the path does not exist in functional operation. At 6.666 ns the plan
       expects about −0.38 ns (design review, finding D4).
   * - graupel_pair, setup, func: ``u_ch0`` to ``chi_credit``
     - +1.260
     - The upper instance's chain output, the view's clock to pin behind the pair's clock feed, against
       2.8 ns outside.
     - None.
   * - graupel_pair, setup, shift: ``rst_core_n`` to ``u_ch1`` and ``u_ch0``
     - +24.680
     - The same arc as in func, on the 40 ns clock.
     - None.
   * - graupel_pair, hold, both modes: ``rst_reg_n`` to ``u_ch0`` and ``u_ch1``, then ``rst_core_n``
     - +0.125, +0.146
     - The view's hold arc (0.75 ns on ``rst_reg_n``) is the block's removal at its reset synchronizer
       behind the clock insertion, which the pair pads with four delay cells and a buffer.
     - None.

Recovery and removal have at least +2.91 ns and +0.106 ns at graupel_pte, the removal at the core reset
synchronizer.

Release 1.3: metal-only ECO
---------------------------

ECO 3 (release 1.3) adds the clipped-envelope status of register revision 3 in the metal layers of release
1.2's final layout. ``make eco3`` runs ``eco/eco3/eco.tcl`` on ``build/eco2/graupel_pte/6_final`` and writes
``build/eco3/graupel_pte``. Every cell, filler cell and base layer stays as released: spares change only their
connections, and sign-off holds the result with [frozen] keep ``base_layers`` and ``clock_tree``.

Sources
~~~~~~~

ECO 1's cone method would have rebuilt each lane's saturation and both read muxes, since the saturation has no
name in the netlist. ECO 3 builds only the difference against release 1.2's netlist instead. Its inputs are
ten released nets, listed in ``eco/eco3/sources.tcl`` with the release 1.2 RTL expression that each carries:

- both lanes' saturation (the complement, from the ``o21ai`` that drives the envelope's 16 output gates),
  ``power_valid``, the write strobe ``config_write``, the decodes of address bits 5 to 0 for 0x20 and 0x00,
  the register-range decode (complement), write data bit 5 (complement), and the read-mux outputs ahead of
  ``core_rdata[5]`` and ``[16]``.

``eco/eco3/find_sources.py`` finds candidates by simulating the released netlist on random register states,
with the address drawn from the two decoded addresses and their one-bit neighbours, and matching every net
against each expression. Where several copies matched, we took the copies of ECO 1's cone beside the east edge
over those inside the DROP_COUNT cone's own rows, whose new branches cost that cone 7 to 10 ps in the first
runs. ``make eco3-sources`` then brings each source out on a port of release 1.2's netlist and of its RTL, with
the expression on the RTL's port, and proves the two equal with the equivalence checker. The ECO reads only
the list that a passing proof writes. ``make eco3-sources-bad`` swaps the nets of the two address decodes and
must be refuted.

The change
~~~~~~~~~~

With the sources' polarities, the difference is eleven gates and the register, written in
``eco/eco3/settings.tcl``:

- set: a ``nand2`` of both saturations' complements, then a ``nand2`` with ``power_valid``, giving the set
  term's complement;
- clear: a ``nand2`` of the strobe and the 0x20 decode, then a ``nor2`` with write data bit 5's complement;
- next state: an ``o21ai`` of the register's complement (an ``inv``), the clear and the set's complement, so
  that a clip in the clearing clock keeps the bit;
- reads: a ``nand2`` and a ``nor2`` form range, 0x20 decode and the register, which a ``mux2`` with its
  other input on the cluster's tie-high ORs into ``core_rdata[5]``; a ``mux2`` with a tie-low input forms
  range and 0x00 decode, and another ORs it into ``core_rdata[16]`` for the revision.

The patched RTL merges both bits after the read mux in the same way, so sign-off's equivalence compares like
with like.

Binding and joins
~~~~~~~~~~~~~~~~~

- The register is the free spare flop nearest the drivers of the crossing's sources and the two read
  registers among the flops already on a clk_core leaf that no clock gate feeds. Moving a flop's clock pin
  from a gated leaf would reroute two leaves and shift their sinks' arrivals, 4 ps at a launch register of the
  DROP_COUNT cone in a first run that did so. RESET_B joins the nearest net of the core reset tree and SCE the
  nearest ``scan_en`` tree net, each with fewer than 8 loads. The chain hop goes ahead of the nearest clk_core
  scan flop whose scan input net feeds it alone, with neither neighbour a synchronizer's first stage.
- Each gate takes the free spare of its function nearest its sources, its loads and the gates already bound.
  A new net that runs over 300 um is driven through a spare ``buf_4``, and a source whose new loads lie over
  300 um from its driver is tapped by the free ``buf_4`` nearest that driver, so that the released gate drives
  only a short branch. Without the taps, the 0x20 decode's ``nor2`` reached 1.553 ns of slew at slow against
  the 1.5 ns limit.
- Used spares leave their tie nets, which are routed again. The mux inputs that stay on a tie keep it as a
  constant.

Routing and fill
~~~~~~~~~~~~~~~~

- Metal fill comes out for the route. Nets that lost a load are unrouted and routed again whole (the used
  clusters' tie nets, the two read-mux nets and the chain hop). Released nets that only gain a load join after
  the global route, so that the detailed router keeps their wires and adds the branch. Joined before it, the
  global route took off parts of their wires (up to 17 of 21 segments).
- The global router gets no room on Metal5 and TopMetal1, and the detailed router keeps their wires legal up
  to TopMetal1. A detailed route capped at Metal4 instead routes every net with wire above it again, which
  touched 5,000 nets in a first run. The detailed router still lays some branches on Metal5 (388 um² in the
  release run) and lands others on released Metal5 wires, so Metal5 and Via4 change, and TopMetal1 and
  TopVia1 are held.
- A fill shape goes back unless a new wire comes within its clearance on its layer, and density fill then runs
  over each cleared window with release 1.2's rules for that layer alone.

Timing and checks
~~~~~~~~~~~~~~~~~

The ECO times release 1.2 and its own result as the ECO stage does and fails unless every endpoint keeps
0.15 ns of setup at slow, or its release 1.2 slack less 5 ps where that is lower, and 0.08 ns of hold at fast,
and no pin misses a slew, capacitance or fanout limit. Both chain hops are timed in shift mode at fast, with
spare buffers as padding where needed. Its report lists every endpoint fed by a touched net with both slacks.
It also fails if a released cell or filler moved, changed or went, a source lost a released wire shape, or
the router left a marker. The grounded-fill check then runs on the ECO's layout, and only a pass copies it to
``6_final``.

The pool that is left
~~~~~~~~~~~~~~~~~~~~~

ECO 3 uses 16 of the 360 spares: the flop, four ``nand2``, two ``nor2``, one ``inv``, one ``o21ai``, three
``mux2`` and four ``buf_4``. The pool left holds 59 flops, 26 ``nand2``, 28 ``nor2``, 29 ``inv``, 29
``o21ai``, 27 ``mux2``, 30 ``a22oi``, 30 ``xnor2`` and 26 ``buf_4``, with every tie cell, since each tie still
holds its cluster's unused spares. Cluster 17, beside the crossing at the east edge, gave six of its twelve
cells (the flop, ``o21ai``, ``nand2``, ``nor2``, ``mux2`` and ``buf_4``), and clusters 16 and 21 two each, so
the next change at the crossing will find its nearest spares further off.

Release 1.2: spare pool
-----------------------

Releases 1.0 and 1.1 carry no spare cells, so every later change of the function would need new base
layers. ECO 2 (release 1.2) adds a pool of spare gates and flops to release 1.1's final layout, so that a
later change can be made in the metal layers alone. ``make eco2`` runs ``eco/eco2/eco.tcl`` on
``build/eco1/graupel_pte/6_final`` as make builds it and writes ``build/eco2/graupel_pte``. No released cell
is moved, removed or resized, and the function stays revision 2.

Size
~~~~

A spare is of use only where a change can reach it with a short wire, so the pool is sized for a reach of
120 um from every logic cell to a spare gate and to a spare flop. A cluster spreads over 10 to 20 um, which
leaves about 108 um from a logic cell to a cluster's node. The rows fall into six regions:

.. list-table::
   :header-rows: 1
   :widths: 34 26 14 26

   * - region
     - rows (um)
     - logic cells
     - clusters for 108 um
   * - middle band, west of the chain channel
     - 893 x 344
     - 10,323
     - 10 (two rows of hexagons of 30,300 um² each)
   * - rows south-east of u_tmpl
     - 89 x 211
     - 313
     - 1
   * - chain channel
     - 100 x 767
     - 2,642
     - 4 (a node every 191 um along a strip 100 um wide)
   * - ring channels, north and south
     - 2 x 456 x 57
     - 1,389
     - 5
   * - band between the ring pairs
     - 456 x 50
     - 1,109
     - 2
   * - east edge
     - 92 x 767
     - 1,608
     - 4

The estimate comes to 26 clusters. The node search below needed 28 for a worst distance from a logic cell to
its node of 108 um (26 gave 121 um), and two more split the clusters that serve the most logic cells, where
ECO 1's legalizer found the rows full. The pool is therefore 30 clusters of 12 cells, 360 cells in all, or
2.1% of the 17,389 logic cells.

Each cluster holds the functions that the netlist and ECO 1's cones use most, at drive 1, which covers 95% of
the logic cells, and a mid-size buffer for a long wire. The counts below are from release 1.1's final netlist
and from ECO 1's copied cones (``build/eco1/graupel_pte/reports/eco1.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - cell
     - netlist
     - ECO 1 cones
     - in each cluster
   * - ``sg13g2_sdfrbpq_1``
     - 3,429
     - 0
     - 2 (the design's own flop, scan with asynchronous reset)
   * - ``sg13g2_inv_1``
     - 2,142
     - 47
     - 1
   * - ``sg13g2_a22oi_1``
     - 1,928
     - 45
     - 1
   * - ``sg13g2_o21ai_1``
     - 1,032
     - 21
     - 1
   * - ``sg13g2_nand2_1``
     - 992
     - 24
     - 1
   * - ``sg13g2_nor2_1``
     - 824
     - 25
     - 1
   * - ``sg13g2_xnor2_1``
     - 610
     - 33
     - 1
   * - ``sg13g2_mux2_1``
     - 9
     - 0
     - 1 (a select is the commonest small change)
   * - ``sg13g2_buf_4``
     - 123
     - 0
     - 1
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 613, 3,203
     - 0
     - 1 each

Placement
~~~~~~~~~

- Filler cells and metal fill come out first, and the free sites of every row are read as gaps between the
  placed cells. Rows are cut under every macro and its halo, so no spare can stand in a halo, and the soft
  blockages at the mouths of the ring channels are left free.
- The nodes start from farthest-point seeds over the logic cells' centres. Each node then moves to the centre
  of the smallest circle around the logic cells nearest to it, which lowers the worst distance to a node.
  The last two nodes split the two clusters with the most logic cells (``eco/eco2/pool.py``).
- Each cluster's flops go first, into the free stretch of 16.8 um nearest its node, and then its tie cells and
  gates into the free sites nearest the node. Placement is legal as it stands, and the legalizer, run on
  the spares alone with every other cell locked, moves none of them.
- Fillers and metal fill go back in at the end.

Connections
~~~~~~~~~~~

- Each cluster has a tie-low and a tie-high cell, on nets ``spare_NN_lo`` and ``spare_NN_hi``. Every gate
  input is on the cluster's ``_hi`` net, and every gate output is open.
- A spare flop with its clock tied off would be an unclocked register. Each spare flop is therefore a sink of
  the nearest clk_core leaf net that a tree buffer drives and that stays within the tree's fanout limit of 8
  with it, gated or not. A clock gate's own output is left out, since the gate drives its registers with a
  weak stage, and a spare flop there made the slowest clock edge of the block (``runs/eco2-spares.rst``).
- D, SCD, SCE and RESET_B of each spare flop are on the cluster's ``_lo`` net, so the flop is held in reset
  with Q at 0, and Q is open. No spare flop is on a scan chain.
- Cells are named ``spare_NN_flop0``, ``spare_NN_flop1``, ``spare_NN_tielo0``, ``spare_NN_tiehi0`` and
  ``spare_NN_inv0``, ``_nand0``, ``_nor0``, ``_aoi0``, ``_oai0``, ``_mux0``, ``_xnor0``, ``_buf0``, with NN
  numbered from south-west to north-east, so that a later ECO script finds them by query.
- The project's own checks find spares by their connections, not their names (``scripts/spares.tcl`` and
  ``scripts/netlist.tcl``): every signal input on a tie net, and for a flop the clock pin on a clock net,
  with no load on any output. A spare that a change puts to use is a functional cell from then on.
- The tie nets and each clock leaf that gained a sink are routed. The layout is then timed as the ECO stage
  times it, and endpoints under the margins (0.15 ns of setup at slow, 0.08 ns of hold at fast) are repaired
  with new buffers and delay cells only, with every released cell and every spare held.
- The final checks fail if a released cell or a spare moved, changed its master or was removed, or if the
  router left a marker.

Reach
~~~~~

Every logic cell has a spare gate within 120 um, but not a spare flop. The band between the ring pairs holds
the record writer, the reporter and the ring arbiter in 50 um of rows, and its widest free stretch is 7.2 um,
while a flop needs 16.8 um. 775 logic cells, 668 of them in the band and 103 in the ring channels beside it,
lie more than 120 um from any free stretch of that length, the farthest 206.6 um. With the pool placed, 823
logic cells have no spare flop within 120 um, and the farthest is 222.5 um from one. No placement of the pool can bring a spare flop nearer without moving released cells,
which ECO 2 must not do. A change that needs a register in the band can take a spare flop from the chain
channel or the ring channels, about 200 um away, or wait for new base layers, in which rows for spare flops
can be kept free in the band. The figures are in the ECO 2 record (``runs/eco2-spares.rst``).

A later change
~~~~~~~~~~~~~~

A metal-only change puts spares to use without touching the base layers, and is signed off with [frozen] keep
``base_layers`` against its patched netlist.

- Every cell, filler cell and Activ or GatPoly fill shape stays where it is. Only wires and vias of Metal1 to
  TopMetal1 change, with the metal fill taken out where the new wires pass and drawn again after routing.
- A spare gate is taken by moving its inputs from the cluster's tie net to the functional nets, and its output
  onto the net that it now drives. The tie cell stays, so that the cluster's other spares stay tied.
- A spare flop put to use as a register joins, all in metal: its clock on the leaf of the logic it serves (or
  the one it has), RESET_B on the nearest leaf of the core reset tree, SCE on the nearest buffer of the
  ``scan_en`` tree, and SCD and Q into a scan chain between two neighbouring flops of the same clock. A used
  flop that is on no chain fails the scan shift check.
- Later ECO scripts keep every spare that they do not use: no sweep, resize or move.

Release 1.1: functional ECO
---------------------------

ECO 1 (release 1.1) changes the function on the signed-off layout of release 1.0, which ``make gds`` still
builds from the frozen sources. The RTL change is a patch in ``eco/eco1``, and ``make eco`` applies it to a
copy and runs ``eco/eco1/eco.tcl`` on release 1.0's final database (``6_final``). We start from the final
stage, not the routed one, because that is the layout that was signed off and handed off, and the sign-off
configuration holds the ECO's result against it. The script writes its stages under ``build/eco1/graupel_pte``.

- The patched RTL is synthesized as release 1.0 was. ``eco/eco1/cones.tcl`` walks back from each changed
  endpoint of the new netlist (the next state of both counters, the enables of their clock gates, and bits
  16 and 17 of the read data, which carry the ID revision) to register, clock gate and macro outputs and
  ports, which the released layout has under the same names. The endpoints are listed in
  ``eco/eco1/settings.tcl``. Sign-off's equivalence against the new netlist shows that none is missing.
- The cone cells are made under new names, joined to the released nets of their sources (a port behind the
  buffers that the flow put after it), and each endpoint moves to its copied cone. Every released cell left
  without a load is removed, with its antenna diodes, and reported with the cone it belonged to.
- Filler cells and metal fill are taken out. The new cells are placed where the squared wire length to their
  sources, endpoints and each other is least, by repeated averaging, and legalized with every released cell
  locked. On a released net only the driver pulls, since its other loads belong to other logic.
- Slew, capacitance and setup are repaired on estimated wires, confined to the new cells' nets: every other
  net and every released cell is marked do-not-touch and locked, so that no released cell is resized or
  moved. The new nets and those whose pins changed are routed again, incrementally.
- The layout is then timed as the ECO stage times it, and endpoints under its margins are repaired in the
  same confinement, with the nets of those endpoints added to it. Filler cells and metal fill go back in,
  and the checks of the final stage run, with one more: no released cell may have moved.

Release 1.1: worst paths
------------------------

This table is release 1.1's, kept for the records that cite it. Release 2.0's worst paths are in its own
section above (Release 2.0: new base layers, Worst paths). The worst endpoints below come from sign-off's timing in the release
1.1 run (``runs/release-1.1.rst``, folders ``graupel_pte_eco1`` and ``graupel_pair_eco1`` under
``build/signoff``). Release 1.2 has the same worst paths at graupel_pte within 2 ps, and at graupel_pair
+0.994 ns of setup and +0.156 ns of hold on the same ``rst_core_n`` paths (``runs/release-1.2.rst``). Release
1.3 has them too: +0.152 ns on the first row at graupel_pte, and +0.996 ns and +0.154 ns at graupel_pair
(``runs/release-1.3.rst``). Setup is read at the slow corner with maximum RC and hold at the fast corner with
minimum RC. Both modes give the same hold paths at each level, so hold has one row for both.

.. list-table::
   :header-rows: 1
   :widths: 28 9 38 25

   * - path
     - slack (ns)
     - cause
     - next step
   * - graupel_pte, setup, func: ``u_regif.cfg_capture_enable`` to ``u_detector.sts_drop_count[13]``
     - +0.153
     - ECO 1's copied DROP_COUNT cone, 15 stages, all but one of drive 1, that run 280 um west and back
       beside the chain channel. The launching flop drives 76 fF (0.67 ns to Q), and the capturing clock, behind
       ``u_detector.u_drop_gate``, arrives 0.31 ns before the launching one. With the fill grounded the same
       path reads +0.022 ns.
     - An ECO keeps 0.15 ns here (see ECO). A later ECO can size the cone and buffer the flop's output, or
       place the cells that the legalizer moved far nearer their sources.
   * - graupel_pte, setup, func: ``u_regif.core_wdata[0]`` to ``u_detector.sts_drop_count[10]`` and ``[7]``
     - +0.209, +0.235
     - The same cone, from the register crossing at the east edge.
     - As above.
   * - graupel_pte, setup, shift: ``rst_core_n`` to the enable of ``u_regif.g_word_gate[5]``
     - +25.076
     - The reset bypass, which test mode selects, through six ``sg13g2_buf_1`` of the core reset tree into a
       clock gate that the reset holds open, on the 40 ns shift clock.
     - None.
   * - graupel_pte, hold, both modes: ``reg_addr[3]`` to ``u_regif.held_addr[3]``, ``chi_data[13]`` to
       ``u_chain.in_data[13]``
     - +0.081, +0.083
     - Inputs with a minimum delay of 0 ns from the block's mean clock arrival, into a register beside the pin,
       padded to the ECO's 0.08 ns margin, as in release 1.0.
     - A chip that states a real minimum input delay gains that delay.
   * - graupel_pair, setup, func: ``rst_core_n`` to ``u_ch0`` and ``u_ch1`` (pin ``rst_core_n``)
     - +0.973
     - The view's setup arc on ``rst_core_n`` (2.12 ns) is the reset bypass path above, which the views keep
       for shift mode. It comes behind 2.69 ns of delay cells that the pair adds for the view's hold arc. In flat
       timing with test mode off, the pin's worst clk_core check is recovery at the reset synchronizer,
       +4.53 ns (``runs/pair-reset-path.rst``).
     - None, since the path does not exist in functional operation.
   * - graupel_pair, setup, func: ``u_ch1`` to ``cho_data[29]``
     - +1.117
     - The lower instance's chain output, with the view's 3.38 ns from clock to pin behind the pair's 0.31 ns
       clock feed, against 2.8 ns outside.
     - None.
   * - graupel_pair, setup, shift: ``rst_core_n`` to ``u_ch0`` and ``u_ch1``
     - +24.973
     - The same arc as in func, on the 40 ns clock.
     - None.
   * - graupel_pair, hold, both modes: ``rst_core_n`` to ``u_ch1`` and ``u_ch0``, then ``ch0_reg_addr[10]``
       to ``u_ch0``
     - +0.162, +0.189
     - The view's hold arc on ``rst_core_n`` is the block's removal check at its reset synchronizer, 1.07 ns
       of clock insertion behind the pin at fast, and the pair pads the reset to its 0.15 ns repair margin.
       The register inputs are padded the same way against ``clk_reg``.
     - None.

Recovery and removal have at least +3.40 ns and +0.14 ns at graupel_pte, the removal at the core reset
synchronizer.

Release 1.0
~~~~~~~~~~~

Sign-off's timing of the release 1.0 run (``runs/release-1.0.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - path
     - slack (ns)
     - cause
   * - graupel_pte, setup, func: ``u_measure.word_valid`` to ``u_measure.ratio_ok``, and the divider's first
       divisor and remainder
     - +0.468 to +0.574
     - A ripple of 24 ``nor2`` stages (4.5 ns), captured behind ``u_prep_gate`` 0.33 ns before the launch.
   * - graupel_pte, setup, func: ``u_measure.fraction50[2]`` to ``u_align.g_lane[1].step[15]``
     - +0.622
     - The alignment offset, captured behind ``u_stage2_gate`` 0.23 ns before the launch.
   * - graupel_pte, setup, func: ``u_cap1.u_macro`` to ``u_cap1.rdata[19]``
     - +0.631
     - 6.73 ns of access and a ``max_cap`` buffer ahead of the wrapper register.
   * - graupel_pte, hold, both modes: ``reg_addr[3]``, ``chi_data[13]`` and ``reg_addr[5]`` to their
       registers
     - +0.082 to +0.083
     - Inputs padded to the ECO stage's margin, as in release 1.1.
   * - graupel_pair, setup and hold, func
     - +0.646, +0.140
     - Setup on ``rst_core_n`` as in release 1.1, hold from ``rst_reg_n`` into both instances.

Release 1.0: outline
--------------------

Up to release 2.0, graupel_pte is a flat block of about 20,800 cells and seven SRAM macros. The capture
buffers sit on the north edge and the template store on the south edge, both facing the band between them
where the sample path, the detector, the measurement and the alignment engine are placed. The report chain
crosses the block from north to south in a macro-free channel east of them. The four ring banks form a column
east of that channel, and a narrow east region holds the register port's own logic beside its pins.

.. image:: graupel_pte_routed.png
   :alt: graupel_pte routed, signal and clock wires over the macros

The outline is a rectangle twice as wide as tall. We size it so that the standard cells of the first
placement fill 53% of the core area outside the macros' footprints, and it is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - macro area A\ :sub:`m` (2 x 512x32, 1 x 512x64, 4 x 256x32)
     - 507,496 um²
     - the macros' LEF sizes
   * - synthesized cell area, every flop at its scan twin's size
     - 319,451 um²
     - synthesis at LANES = 2
   * - growth to the first placement (port, tie and repair buffers)
     - 1.12
     - measured, 359,033 / 319,451
   * - cell area at first placement A\ :sub:`c`
     - 359,033 um²
     - placement report
   * - core area A\ :sub:`m` + 1.12 x 319,451 / 0.53
     - 1,182,563 um²
     -
   * - die, height H and width 2H
     - 1,549.80 x 774.90 um
     - 203 rows
   * - core, inset 3.84 um (8 sites) and 3.78 um (1 row)
     - 1,541.76 x 767.34 um
     -
   * - utilization at first placement
     - 53.1%
     - 359,033 / (1,183,054 - 507,496)

The die height follows from (2H - 7.68)(H - 7.56) = A\ :sub:`core`, rounded up to whole rows, and the core width
is rounded down to whole sites. Once the outline is frozen, its width and height go into ``DIE_SIZE`` and the
floorplan stops deriving them.

The cells come out at about 60% of the plan's estimate (540,000 um²), so the core is 1,542 um wide rather
than 1,747 um. The macro rows do not shrink with it, which sets the positions below.

Release 1.0: macros
-------------------

Every macro is fixed with its pins towards the logic that reads it. The 512-deep macros' pins face the middle
band. Both banks of a ring pair face the same way, so the outer bank's pins face the ring channel and the inner
bank's pins face the band between the pairs.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 22 20

   * - instance
     - macro
     - orient
     - lower left (um)
     - pins face
   * - u_cap0
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 3.84, 579.78
     - middle band
   * - u_cap1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 460.48, 579.78
     - middle band
   * - u_tmpl
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - 3.84, 3.78
     - middle band
   * - u_ring0
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - R0
     - 1,017.12, 652.34
     - north ring channel
   * - u_ring1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - R0
     - 1,017.12, 433.56
     - band between pairs
   * - u_ring2
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - MX
     - 1,017.12, 222.56
     - band between pairs
   * - u_ring3
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - MX
     - 1,017.12, 3.78
     - south ring channel

The floorplan script finds the macros by master name and derives every position from the core, the macro
sizes and the settings below, so a new outline moves them without edits.

- Halos are 20 um. Rows are cut under each macro and its halo, so no cell can sit there.
- The capture buffers stand two halos (40 um) apart, and the west macros' halos end at 897.12 um.
- The chain channel is 100 um wide. The plan puts its west edge at 894/1,747 of the core width, which is
  789 um here and falls on u_cap1, so the script takes the larger of that share and the end of the
  halo. It runs from 897.12 to 997.12 um.
- The ring column starts one halo later, at 1,017.12 um, and is 416.64 um wide. The east region runs from
  1,453.76 um to the core edge at 1,545.60 um, 91.8 um wide, against a floor of 40 um in the script.
- Each ring channel is 100 um high, which leaves 60 um of rows between the halos for the outer bank's
  wrapper registers, hold delays and tie cells.
- The band between the ring pairs is 767.34 - 2 x 337.56 = 92.2 um high, 52.2 um of rows. It holds the
  record writer, the reporter and the ring arbiter, and the clk_core trunk crosses it.
- The middle band is 384.7 um high between u_tmpl and the capture buffers, 344.7 um of rows.
- Soft blockages 20 um deep close both mouths of each ring channel to the placer, so that the outer banks'
  nets can leave through them.

Release 1.0: pins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 46

   * - ports
     - edge
     - layer
     - pitch (um)
     - position
   * - ``chi_*``
     - north
     - Metal4
     - 1.92
     - centred on the chain channel, x = 914.40 to 979.68 um
   * - ``cho_*``
     - south
     - Metal4
     - 1.92
     - each at the x of its ``chi_`` twin (``cho_credit`` under ``chi_credit``)
   * - ``smp_*``
     - west
     - Metal3
     - 3.36
     - centred on the middle band
   * - clocks and resets
     - east
     - Metal3
     - 3.36
     - ``clk_core`` near half the height
   * - ``reg_*``
     - east
     - Metal3
     - 3.36
     - centred at three quarters of the height
   * - scan and test
     - east
     - Metal3
     - 3.36
     - centred at a quarter of the height
   * - VDD, VSS
     - top
     - TopMetal1
     - 75.6
     - the core grid's straps

Every pin is 1 um long and 0.2 um wide, with one end on the die edge and its centre on a track of its layer.
Nothing of the block uses TopMetal2. Each port gets a buffer, and the port buffers are held at their pins
while the placer runs.

Release 1.0: timing budgets
---------------------------

All budgets hold at the slow corner (1.08 V, 125 C) with the setup uncertainty of each clock, a hold
uncertainty of 0.05 ns and derates of 5% early and late on cells and nets. The routed figures are those of
the release 1.0 run, from the flow's own extraction at the end of ``make final``, which counts the metal
fill. Sign-off, which times the slow corner with maximum RC and does not see the fill, reads a worst setup
slack of +0.468 ns and a worst hold slack of +0.082 ns (fast corner) on the same layout after the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 26 36 19 19

   * - path
     - budget
     - first placement
     - routed
   * - clk_core
     - 8.0 ns, 0.24 ns setup uncertainty
     - WNS +0.21 ns
     - WNS +0.48 ns
   * - clk_reg
     - 40 ns, 1.2 ns setup uncertainty, asynchronous to clk_core
     - slack over 17 ns
     - slack over 16 ns
   * - hold, fast corner
     - 0.05 ns uncertainty, repaired with a 0.06 ns margin in the flow and 0.08 ns in the ECO stage
     - not repaired
     - +0.08 ns
   * - SRAM read into its wrapper register
     - 6.45 ns access x 1.05, 0.24 ns uncertainty, about 0.35 ns setup, no logic between
     - 512x32 +0.64 ns, 512x64 +0.27 ns, 256x32 +1.97 ns
     - 512x32 +0.64 ns, 512x64 +0.87 ns, 256x32 +1.81 ns
   * - sample port
     - 3.6 ns outside, register at the pins
     - pin to register 0.36 ns
     - pin to register 0.64 ns
   * - chain input, chain output
     - 2.8 ns outside, under 1.0 ns inside
     - 0.58 ns pin to register, 0.93 ns register to pin
     - 0.59 ns pin to register, 0.77 ns register to pin
   * - chain through the block
     - one clock from the ``chi_`` register to the ``cho_`` register
     - met
     - met
   * - register port
     - 20 ns outside on the 40 ns clock
     - slack over 17 ns
     - slack over 16 ns
   * - resets, ``scan_en``, ``test_mode``
     - a quarter of the clk_core period (2.0 ns) against clk_core
     - met
     - met, +1.09 ns
   * - scan ports
     - a quarter of the period of the chain's clock
     - met
     - met
   * - crossings between the clocks
     - 8.0 ns without clock latency, no hold check
     - met
     - met, +1.51 ns

Notes on the constraints:

- The 512x64 path loses 0.3 ns in the wire from DOUT to its register. The early SRAM clock gives the read
  paths about 0.35 ns more.
- The crossing bound is one clk_core period. Every word that crosses is held for two clk_core cycles before a
  synchronized request or acknowledge qualifies it. Both resets and both test ports reach both domains, so
  they are timed against clk_core and their paths into clk_reg count as crossings.
- Shift mode holds ``scan_en`` and ``test_mode`` at 1, runs both clocks at 40 ns and gives every port a
  quarter of that.
- The flow reads the functional constraints with ``scan_en`` and ``test_mode`` free, so that shift paths
  and the reset bypass are timed at 8 ns and repaired. Sign-off holds both at 0 in functional mode.
- While placing and repairing, the flow holds the chain's pin paths to the 1.0 ns internal budget by
  tightening their port delays, counted from the registers' mean clock arrival once the tree stands.
  Reports and checks use the constraints as written. Without the budgets after the tree, repair shrank the
  port buffers and ``chi_credit`` took 1.16 ns from its register to the pin.

Release 1.0: synthesis size
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - LANES
     - cells
     - registers
     - area with macros (um²)
   * - 1
     - 12,591
     - 3,323
     - 761,330
   * - 2
     - 13,823
     - 3,474
     - 778,286

Synthesis keeps every register of the RTL under its own name and polarity (about 5% more cells). ``make
counts`` repeats both.

Open points of earlier releases
-------------------------------

- The placement estimate and the routed extraction differ by up to 0.16 ns on the clock tree, while the
  latency aims in the settings carry an offset of 0.05 ns. A change of the floorplan should be followed by
  ``make clock-insertion``.
- The platform's copy of the 512x64 Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip for
  the kit's 0.064 pF. The flow reads the kit's views, and sign-off must name them for that macro too.
- The trunk is sized for latency alone. On the current layout six of its seven buffers are
  ``sg13g2_buf_1``, and a ``sg13g2_buf_16`` added behind the last drives the split net. On the layout
  before the clock rules the last stage was a ``sg13g2_buf_4`` at 0.229 ns against the 0.30 ns rule. A
  rebuild that picks a weaker last stage could break the rule unseen until ``make clock-slew`` or sign-off.
- ECO 1 leaves setup at the slow corner at +0.153 ns, against +0.468 ns in release 1.0, on the counter path
  from the register crossing, which spans the block. The legalizer moved 91 of the new cells up to 172 um
  from the places that the wire-length placement chose, because the rows there were full. A placement that
  looked for free rows first would shorten those wires.
- At graupel_pair the worst setup path at slow enters ``rst_core_n`` through the view's reset bypass arc,
  which functional operation does not use, and release 1.1 gains 0.33 ns there mostly from one shorter hold
  delay cell on the pair's reset (``runs/pair-reset-path.rst``, which also finds the view 0.84 ns optimistic on
  that port's crossing into ``clk_reg``).
- A later metal-only ECO starts from release 2.0's final layout, ``build/r2/graupel_pte/6_final``, lists its
  own removed cells, since the frozen check counts against its start, and keeps every spare that it does not
  use. ECO 3's script, in release 1.3's tree, can serve as its model.
- In release 2.0 the register tap's input sees 0.282 ns of transition at slow, against the rule of 0.30 ns
  (0.188 ns in release 1.3). The tree builder made a copy of the tap and spread the two 811 um apart on the
  split net, which the trunk's sizing for latency alone left to a ``sg13g2_buf_4``. ``runs/clock-tap-r2.rst``
  traces it and gives the slew rule for the derivative's clock tree stage.
- In releases 1.2 and 1.3, 823 logic cells, most of them in the band between the ring pairs, have no spare
  flop within 120 um (see Release 1.2: spare pool). Release 2.0 keeps two clusters in the band.
