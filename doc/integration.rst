graupel-pte integration notes
=============================

A chip stacks four graupel_pte macros in a column, one for each receive channel. The instances abut, so that
the report chain runs from the north edge of the top instance to the south edge of the bottom one with no
metal of the chip between them. The chip feeds each instance its clocks, resets, sample port, register port
and scan, joins their TopMetal1 supply pins with its own TopMetal2 grid, and takes the reports of all four
channels from the bottom instance into its report FIFO. What is seen at the ports is specified in
*graupel-pte interface*, and these notes refer to its sections by title.

Release 4.0's section gives its own figures. Elsewhere, unless a line says otherwise, every figure comes from
the release 1.0 run (``runs/release-1.0.rst``), which is ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit d4785ff, and figures read from the timing views and the abstract come from the views that the
same build wrote (``make views``). The sections of earlier releases are marked with their release.

Release 4.0 in the chip's slot
------------------------------

Release 4.0 is release 3.0 in the slot that the next analyzer chip gives the column of four receive channels,
1,620 x 3,240 um. Each instance is exactly 1,620.00 x 810.00 um, and four stack without a gap. The function,
the register map (revision 3, ``ID`` 0x00030002), the records, the ports with their edges, layers and order, the
clocks, the port budgets, the insertion window and the chain's two registers from ``chi_`` to ``cho_`` are
release 3.0's, and the RTL is release 3.0's file for file. Inside, the ring banks stand back to back facing two
shared channels.

The figures in this section come from release 4.0's release run, a clean clone of commit af6a09e, and from
the abstract and views that ``make handoff`` wrote there (run record *Release 4.0 run*). Both levels give
SIGNOFF PASS, also against sign-off's release bars, and the views are handed off in ``views/r4/``.

Outline and column
~~~~~~~~~~~~~~~~~~

All four instances are placed in R0, one directly on the next, at a pitch equal to the die height.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - quantity
     - value
   * - instance outline (W x H)
     - 1,620.00 x 810.00 um
   * - column outline
     - 1,620.00 x 3,240.00 um
   * - vertical pitch
     - 810.00 um
   * - orientation
     - R0 for every instance
   * - origin grid
     - a multiple of 0.48 um in x (the width is 3,375 sites)

We call the instances ``u_ch0`` (top) to ``u_ch3`` (bottom), as graupel_pair does for its two. Only R0 keeps
the ``chi_`` pins on the north edge, the chain on one x through the column and the east pins of
the four instances in line. Unlike release 3.0's 842.94 um (223 rows), 810 um is not a whole number of rows of
3.78 um or of Metal3 tracks of 0.42 um. At most one instance of the column can therefore sit on the chip's row
grid with its east and west pins on the chip's Metal3 tracks. graupel_pair_r4 places ``u_ch1`` at y = 39.42 um
and ``u_ch0`` at 849.42 um, so that ``u_ch0``'s north edge lies on a row, and neither origin is on its 0.42 um
track grid. Its router still reaches every pin without a marker (*graupel_pair physical design*, section
Release 4.0 pair, Outline).

Pins
~~~~

The chain pins lie on Metal4, 0.2 um wide and 1 um long, with one end on the die edge. The ``chi_`` pins sit on
the north edge at x = 1,016.64 to 1,081.92 um (centres, 1.92 um pitch, in the order ``chi_valid``, ``chi_last``,
``chi_data[0]`` to ``chi_data[31]``, ``chi_credit``), and each ``cho_`` pin sits on the south edge at the x of
its twin. Two abutted instances therefore meet pin to pin on 35 nets. The pins touch only edge to edge and the
router adds nothing to these nets, so the chip must draw a 0.5 um Metal4 stub across each junction, inside both
pins, as graupel_pair does. The abutment joins nothing else.

The other signal pins are on Metal3 at a 3.36 um pitch. Their centres, measured from the instance's south
edge:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - ports
     - edge
     - y (um)
   * - ``smp_*`` (49 inputs)
     - west
     - 323.82 to 485.10
   * - ``reg_*`` (79 pins)
     - east
     - 476.28 to 738.36
   * - clocks and resets
     - east
     - 399.84 to 409.92 (``clk_reg`` 403.20, ``clk_core`` 406.56)
   * - ``scan_*`` and ``test_mode``
     - east
     - 173.88 to 231.00

Supply pins and the chip's TopMetal2 grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has one supply pair, VDD and VSS, and both SRAM supplies join VDD inside. Its supply pins are the
TopMetal1 straps of its core grid, which run north to south over the whole core:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - TopMetal1 strap pins
     - value
   * - width
     - 2.2 um
   * - pitch of each net
     - 75.6 um, VDD and VSS alternating every 37.8 um
   * - VSS, 22 straps
     - centres at x = 17.44 + 75.6 k um (k = 0 to 21)
   * - VDD, 21 straps
     - centres at x = 55.24 + 75.6 k um (k = 0 to 20)
   * - extent
     - y = 3.56 to 805.36 um (six VSS straps from 3.15 um to 805.77 um)

The straps stop 3.15 to 4.64 um short of the north and south edges, so the supplies of two instances meet only
through the chip's grid. The chip's TopMetal2 straps run east to west across every TopMetal1 strap of the
column, with vias wherever they cross a strap of the same net, so the TopMetal1 pitch decides only where the
vias land. What the chip's grid must meet is the kit's wide-line rule for TopMetal2 (TM2.bR): 5 um between two
lines where one is wider than 5 um and they run side by side for over 50 um, in straps and rings as much as in
signals. graupel_pair_r4 uses 8 um straps in VDD and VSS pairs at a 60.48 um pitch, 22.24 um apart, and keeps
over 20 um to its 4 um ring (``make pair-tm2`` reads 22.24 um as the closest of its 58 TopMetal2 lines). The
same pattern, continued over the 3,240 um column, suits the chip.

The static drop limit of 3% per rail is shared between the levels, because their drops add. Each instance
draws 16.07 mW on the testbench's workload (sign-off's power check).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - share
     - measured
   * - inside graupel_pte, from its TopMetal1 pins
     - 2.5%
     - 0.210% on VDD, 0.102% on VSS
   * - the chip's grid, to each instance's TopMetal1 pins
     - 0.5%
     - graupel_pair_r4's TopMetal2 grid, 0.025% on VDD, 0.038% on VSS

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` runs at 150 MHz (6.666 ns) and ``clk_reg`` at 25 MHz, asynchronous to it, with release 3.0's
uncertainties. The four ``clk_core`` pins of the column get the same arrival, as graupel_pair holds its two
within 30 ps. The report FIFO's input register is clocked no later than the registers behind the ``cho_`` pins
(section Report chain at the ends of the column, Chain budgets), and chip logic that drives the sample port at
the arrival of the registers at the sample pins, so that each keeps its budget. Every instance shares
``rst_core_n`` with the FIFO, which is released no earlier than the bottom instance.

Insertion from the ``clk_core`` pin, without the 5% derates, from the early end at zero transition to the late
end at the end of the slew table (1.5 ns):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``clk_core`` tree
     - slow
     - typical
     - fast
   * - release 4.0 views
     - 1.875 to 2.668 ns
     - 1.180 to 1.770 ns
     - 0.783 to 1.226 ns
   * - release 3.0 views, read the same way
     - 1.888 to 2.662 ns
     - 1.196 to 1.768 ns
     - 0.795 to 1.234 ns

On the routed layout with maximum RC at the slow corner, the register and SRAM clock pins span 2.025 to 2.239
ns with 0.213 ns of skew, and the registers behind the chain's output pins are clocked at 2.003 to 2.096 ns,
ahead of the registers' mean of 2.177 ns (``make clock-insertion``). The hand-off SDC of each mode limits the
transition to 0.30 ns on every clock path and to 1.5 ns on every other pin, and the 0.30 ns limit is the clock
design rule for the chip's feeds up to each instance's clock pins. The views do not carry the block's bound on
paths between the clocks, so the chip's constraints must bound paths from ``clk_core`` to ``clk_reg`` at one
``clk_core`` period (6.666 ns) without clock latency and cut their hold check, as graupel_pair's do. The reset
window that the views set is derived in section Resets (Reset window at 150 MHz).

Timing views
~~~~~~~~~~~~

``make handoff`` writes the hand-off files into ``build/r4/handoff/`` with their checksums in ``SHA256SUMS``,
written and derated as for every release (section Hand-off files). ``make views-commit`` copies the views of
the first four rows into ``views/r4/``, where they are committed, and the [[rebuilt]] entries of both
configurations hold them equal to the build. The netlists, parasitics and GDS stay in the build folder, since
the project commits none.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``graupel_pte.lef``
     - abstract, Metal1 to TopMetal1 blocked over the whole outline
   * - ``graupel_pte_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (SRAMs at -55 C), 5% derates inside
   * - ``graupel_pte.func.sdc``, ``graupel_pte.shift.sdc``
     - each mode's constraints over the routed clock trees, with the budgets and clock rules that the chip
       inherits
   * - ``graupel_pair.func.sdc``, ``graupel_pair.shift.sdc``
     - the same for the pair, with no derate on ``u_ch0`` and ``u_ch1``
   * - ``graupel_pte.v``, ``graupel_pair.v``
     - final netlists
   * - ``graupel_pte_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the final layout's extraction with capacitance at 1.12, 1.0 and 0.88 times nominal
   * - ``graupel_pte.gds``, ``graupel_pair.gds``
     - layouts merged with the kit's cells and SRAMs

Every view rests on the kit's SRAM Liberty models at its own corner. Between two abutted instances with these
views, graupel_pair_r4 reads +0.313 ns of setup on the ``cho_`` outputs at the slow corner (at least +0.15 ns
is asked) and +0.225 ns of hold at the fast corner, and the chain paths agree with flat timing within 3 ps,
with the crossings into ``clk_reg`` no looser than flat (``make pair-flat``).

What differs from release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 3.0
     - release 4.0
   * - outline
     - 1,685.88 x 842.94 um, 223 rows
     - 1,620.00 x 810.00 um, not a whole number of rows
   * - column of four
     - 1,685.88 x 3,371.76 um
     - 1,620.00 x 3,240.00 um
   * - chain pins
     - x = 1,052.16 to 1,117.44 um
     - x = 1,016.64 to 1,081.92 um
   * - ``clk_core`` pin
     - y = 423.36 um
     - y = 406.56 um
   * - TopMetal1 strap pins
     - 47 (23 VSS, 24 VDD), up to y = 839.79 um
     - 43 (22 VSS, 21 VDD), up to y = 805.77 um
   * - ``clk_core`` insertion, routed, slow
     - 2.044 to 2.274 ns, skew 0.230 ns
     - 2.025 to 2.239 ns, skew 0.213 ns
   * - power on the workload, sign-off
     - 16.47 mW
     - 16.07 mW
   * - static drop inside the block
     - 0.283%
     - 0.210%
   * - graupel_pair die
     - 1,770.72 x 1,761.48 um
     - 1,704.48 x 1,697.22 um
   * - views
     - ``views/f150/``, handed off
     - ``views/r4/``, handed off

The strap width, pitch and first offset, the pin edges, layers, order and pitches, the register map and the
chain protocol are unchanged, so a chip's plan for release 3.0 carries over once the outline, the pin positions
and the strap count are updated.

Known limits of release 4.0:

- The 53% starting utilization is not met (57.1% placed), because the chip's slot fixes the die.
- The power figures are at the typical corner, and the macros' part of our estimate (21.84 mW) rests on the
  kit's typical access energies alone, so they are estimates.

Report chain at the ends of the column
--------------------------------------

The chain protocol is given in *graupel-pte interface*, section Report chain. At the ends of the column the
chip plays the neighbour's part.

Top of the column
~~~~~~~~~~~~~~~~~

Without an upstream source, the chip ties ``chi_valid``, ``chi_last`` and ``chi_data[31:0]`` of ``u_ch0`` low
and leaves its ``chi_credit`` open. The tie cells stand north of the column, since no metal of the chip may
enter the outline. A chip that feeds the column from another source follows the same protocol as an
instance. The source starts with no credit after reset, sends a beat only against a credit from
``chi_credit``, shares ``rst_core_n`` with the column, and meets the chain budgets below.

Bottom of the column
~~~~~~~~~~~~~~~~~~~~

``u_ch3`` drives ``cho_valid``, ``cho_last`` and ``cho_data[31:0]`` into the chip's report FIFO and takes its
credits on ``cho_credit``. The FIFO is the receiver of that link and must do what an instance does on its
``chi_`` side:

- It accepts a beat in every clock in which ``cho_valid`` is high, into a buffer of at least 8 beats.
- After its own reset release it waits 4 clocks and then sends 8 credit pulses on ``cho_credit`` in 8
  consecutive clocks, each one clock high.
- After that it sends one credit pulse for each beat that leaves its buffer, and keeps no more than 8
  outstanding, because the sender's credit count stops at 8.

When the block's own receiver passes a beat on at once, its credit pulse follows two clocks after the beat was
on the link. A FIFO that does the same keeps the bottom link at one beat in every clock. A FIFO that drains more
slowly stalls the chain without losing a record. Each instance then keeps up to 48 unsent records in its ring
and drops and counts further pulses in ``DROP_COUNT`` (*graupel-pte interface*, section Ring).

Records arrive whole, 20 beats with ``cho_last`` on beat 19, and the records of the four channels alternate
only at record boundaries. Word 0 carries the sending instance's ``CHANNEL`` in bits 23:22.

The FIFO must share ``rst_core_n`` with the column and be released no earlier than ``u_ch3``, which releases 2
``clk_core`` clocks after the pin through its own synchronizer. A synchronizer of three ``clk_core`` stages on
the same net meets this. The FIFO must never be reset without the column, because a receiver that comes out of
reset alone grants 8 credits to a sender that may still hold some, and its buffer can then overflow. For the
same reason every instance of the column shares ``rst_core_n``.

Chain budgets
~~~~~~~~~~~~~

Each chain port has 2.8 ns of the 6.666 ns clock outside the block (of the 8.0 ns clock in releases 1.0 to
2.0), for input and for output, and a minimum delay of 0 ns. The constraints count these budgets from a
register clocked near the block's mean insertion delay, so the chip's part of each path has 2.8 ns against a
clock that arrives with the block's registers. Inside, the block's part of each path is short, which leaves
two abutted instances a wide margin. Release 4.0's views give these figures.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - view figure, from the ``clk_core`` pin (5% derates inside)
     - slow
     - fast
   * - ``cho_*`` outputs switch (late at slow, early at fast)
     - 2.76 to 2.97 ns
     - 1.02 to 1.10 ns
   * - ``chi_*`` inputs and ``cho_credit``, setup requirement
     - -1.25 to -0.98 ns
     - -0.57 to -0.47 ns
   * - ``chi_*`` inputs and ``cho_credit``, hold requirement
     - 1.33 to 1.62 ns
     - 0.62 to 0.71 ns
   * - registers behind the ``cho_`` pins, insertion without derates
     - 1.96 to 2.08 ns
     - 0.81 to 0.88 ns

The figures are taken at zero transition on the clock and the smallest load of each table. Between two
abutted release 4.0 instances with balanced clock pins, graupel_pair reads a worst chain setup slack
of +4.507 ns at the slow corner (``u_ch1/chi_data[21]``) and a worst chain hold slack of +0.312 ns at the fast
corner (``u_ch1/chi_data[31]``), and the views agree with flat timing within 3 ps (``make pair-flat`` on the
release 4.0 build). In release 1.0 the outputs switched at 3.12 to 3.33 ns (slow) and 1.16 to 1.24 ns (fast),
and the chain setup slack was +5.73 ns against the 8.0 ns clock.

For the FIFO the tight side is hold at the fast corner. ``cho_`` switches 1.02 ns after the edge at the
``clk_core`` pin, at least 0.21 ns after the registers behind those pins are clocked. The FIFO's input register
should therefore be clocked no later than those registers (the insertion in the table). Clocking it earlier
costs little, since the setup side has several nanoseconds to spare at the slow corner.

CHANNEL register
----------------

Each instance has its own register port, and the chip writes its channel number into ``CHANNEL`` (address
0x002, bits 1:0) before it sets ``CAPTURE_ENABLE``. ``CHANNEL`` resets to 0 with ``rst_core_n`` and is taken when
a record is written, so the chip must write it again after every core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - instance
     - position
     - ``CHANNEL``
   * - ``u_ch0``
     - top
     - 0
   * - ``u_ch1``
     - second
     - 1
   * - ``u_ch2``
     - third
     - 2
   * - ``u_ch3``
     - bottom, next to the FIFO
     - 3

The register map is in *graupel-pte interface*, section Register map.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own
domain. What each does alone is given in *graupel-pte interface*, section Resets. In short, ``rst_core_n``
returns every ``clk_core`` register to reset, including the configuration and ``CHANNEL``, while the memories
keep their contents. ``rst_reg_n`` alone clears only the register crossing, and the core keeps running with its
configuration.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - sharing
   * - ``rst_core_n``
     - 4 ``clk_reg`` periods (160 ns)
     - one net for all four instances and the report FIFO
   * - ``rst_reg_n``
     - 4 ``clk_reg`` periods (160 ns)
     - may be shared or separate

The two resets need no release order between them. The only order is that of the FIFO, which must be released
no earlier than the bottom instance. Instances released a clock apart start the chain correctly, because each
receiver waits 4 clocks after its own release before it grants credit.

In functional operation the chip may assert and release both resets at any time. The views still carry setup
and hold arcs on the reset pins in every mode, because ``test_mode`` takes the resets straight to the flops and
a view cannot follow the block's case analysis. graupel_pair times the resets against ``clk_core`` with the
block's budget of 1.667 ns (a quarter of the clock period), and the chip can do the same.

Reset window at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~

A chip that times ``rst_core_n`` against ``clk_core`` must bring it to each instance's pin inside a window that
the view's two arcs set. With the setup arc S and the hold arc H of the slow view, a clock period T of 6.666 ns
and the uncertainties of 0.24 ns (setup) and 0.05 ns (hold), the reset may change at the pin from H + 0.05 ns to
T - 0.24 ns - S after the clock edge. graupel_pair drives the reset with a quarter-period input delay (1.667 ns
at most, 0 at least) and pads its path to the pins for hold. With d the delay of that path:

- hold: d at its least must be at least H + 0.05 ns,
- setup: 1.667 ns + d at its most must be at most T - 0.24 ns - S = 6.426 ns - S.

Release 2.0's slow view gives S = 2.45 ns and H = 1.93 ns, so d must lie between 1.98 ns and 3.98 ns - 1.667 ns
= 2.31 ns. The pair's padding, about 2.7 ns at its most, misses the setup side by about 0.38 ns. At 8.0 ns, with
an input delay of 2.0 ns, the same figures leave about +0.6 ns, which is why release 2.0 closed.

Release 3.0 takes the reset term of the clock-gate enables from the reset synchronizer ahead of its ``test_mode``
bypass, and its layout is to keep the core reset tree out of the timing repair that turned release 2.0's tree into
small buffers. Together they are meant to bring S to about 1.5 ns. H runs to the synchronizer's own reset pins and
does not change. With S = 1.5 ns, d may reach 3.26 ns, and the same padding leaves about +0.56 ns. Before routing,
the derivative's placements with their clock trees read S between 1.5 and 1.8 ns, set by whichever of the reset
tree and the remaining enables is slower (run record *Periphery RTL at 150 MHz*).

The first full pass built the layout with the reset tree held behind a ``sg13g2_buf_16`` root and the engine's
enables on the synchronized term too. Its slow view gives S = -0.04 to 0.29 ns and H = 1.42 to 1.72 ns over the
slew table, so d may lie between 1.77 ns and 6.426 - 0.29 - 1.667 = 4.47 ns. graupel_pair's sign-off reads
+0.533 ns of hold at slow and +0.138 ns at fast on the resets (``rst_reg_n`` the worst), and its worst setup
into an input pin of the blocks is +1.141 ns at slow (release 3.0 first pass record).

Scan
----

Every flop of the block is a scan flop, on eight chains per instance. ``scan_in``, ``scan_out``, ``scan_en``
and ``test_mode`` are on the east edge, centred at a quarter of the height.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - clock
     - flops each, releases 3.0 and 4.0 (``make scan-sim``)
   * - 0 to 6
     - ``clk_core``
     - 568 to 569 (481 to 482 in release 1.0)
   * - 7
     - ``clk_reg``
     - 86

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high and both resets held high, since
``test_mode`` gives the resets straight to every flop. ``scan_en`` disables every SRAM, so shift writes no memory.
A full load of the longest chain takes 569 clocks (22.8 us), 482 clocks in release 1.0. No chain changes clock and
the block has no lockup latch, so a chip that joins chains of different instances adds what its own skew needs. In
functional operation ``scan_en`` and ``test_mode`` are held low. graupel_pair shares both among its instances, and
the chip may do the same.

``make scan-sim`` traces the chains in the stitched netlist and shifts 256 pattern bits through each of them in
shift mode.

Ports
-----

The constraints give every port a budget outside the block and assume a ``sg13g2_buf_4`` driving each input
and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 24 18

   * - ports
     - edge, layer
     - clock
     - outside, max and min (functional)
     - outside (shift)
   * - ``smp_*`` (49 inputs)
     - west, Metal3
     - ``clk_core``
     - input 3.6 ns, 0 ns
     - 10 ns
   * - ``chi_valid``, ``chi_last``, ``chi_data``, ``cho_credit``
     - north, south, Metal4
     - ``clk_core``
     - input 2.8 ns, 0 ns
     - 10 ns
   * - ``cho_valid``, ``cho_last``, ``cho_data``, ``chi_credit``
     - south, north, Metal4
     - ``clk_core``
     - output 2.8 ns, 0 ns
     - 10 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - east, Metal3
     - ``clk_reg``
     - input 20 ns, 0 ns
     - 10 ns
   * - ``reg_ack``, ``reg_rdata``
     - east, Metal3
     - ``clk_reg``
     - output 20 ns, 0 ns
     - 10 ns
   * - ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``test_mode``
     - east, Metal3
     - ``clk_core``
     - input 1.667 ns (a quarter of the clock period), 0 ns
     - 10 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - east, Metal3
     - ``clk_core``
     - 1.667 ns (a quarter of the clock period), 0 ns
     - 10 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - east, Metal3
     - ``clk_reg``
     - 10 ns, 0 ns
     - 10 ns

In releases 1.0 to 2.0, at 125 MHz, a quarter of the ``clk_core`` period is 2.0 ns.

The Liberty views hold no driving cell, because a driver in the view would be counted into every arc. Their
input arcs are tables on the transition at the pin, and their output arcs are tables on the load. The slow
view gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - pins
     - value
   * - input capacitance, functional inputs
     - 1.9 to 18 fF (``chi_valid`` is the largest)
   * - input capacitance, ``scan_in``
     - up to 85 fF
   * - input capacitance, ``clk_core`` and ``clk_reg``
     - 31.2 fF and 51.5 fF
   * - maximum load, outputs
     - 0.3 pF (0.6 pF on 26 ``cho_data`` pins, 2.4 pF on ``chi_credit`` and ``cho_data[18]``)
   * - maximum transition, every pin
     - about 1.5 ns, the constraints' design rule

The register port is a four-phase handshake and tolerates any delay in the chip's wiring, within its 20 ns
budget. Each instance needs its own ``reg_req``, ``reg_ack`` and ``reg_rdata``.

Layers and keep-outs
--------------------

Metal1 to TopMetal1 belong to the block, and TopMetal2 belongs to the chip. The abstract blocks Metal1, Metal2,
Metal3, Metal4, Metal5 and TopMetal1 over the whole outline of each instance, so the chip places no cell and
routes no wire on those layers inside the column. It reaches the signal pins at the die edges on Metal3 (east
and west) and Metal4 (north and south), and the supply pins from TopMetal2 above. Nothing of the block is drawn
on TopMetal2, which the chip may use over the column for its grid and its wires.

The abstract gives the antenna gate and diffusion areas of every signal pin, so the chip's router can check
its own wires to them. Around the column the chip needs room for its port buffers, and graupel_pair gives them
23.04 um on the west, 30.72 um on the east and 22.68 um on the north and south.

Metal fill
~~~~~~~~~~

Because the abstract blocks every layer up to TopMetal1, the chip's fill cannot reach inside the block. The
block therefore carries its own metal fill on Metal1 to TopMetal1, in the database as well as the GDS, and
Activ filler in its GDS, and none on TopMetal2. Filled, every layer from Metal1 to TopMetal1 lies between 36.3
and 39.1% and Activ at 38.3% (sign-off's DRC of the layout built at 1a0fc47, run record "Metal fill and
density"). The fill keeps its clearance to metal from the outline too, so the metal of an abutted instance or
of the chip at the edge is at least as far from it.

The kit's density rules are rules of the die. The block alone has no TopMetal2 and fails the TopMetal2 minimum
of 25% (TM2.c), so graupel_pte's sign-off leaves the density rules to graupel_pair, whose DRC reads the block's
GDS whole under the pair's TopMetal2 grid (26.5%). The chip fills TopMetal2 over the block together with the
rest of its TopMetal2, and its density check covers the block as part of the chip.

The hand-off parasitics and the timing views do not see the fill, as sign-off does not. We bound what the
chip's own extraction can find by timing the block with every fill shape as grounded metal. In release 1.2,
which is handed off, grounded fill leaves +0.023 ns of setup at the slow corner on ECO 1's counter path, and
+0.081 ns of hold at the fast corner. The figures of releases 1.1 and 1.2 are from ``make fill-bound-eco1``
and ``make fill-bound-eco2``, which time the grounded copy as sign-off does and agree with sign-off's own slack
check of it within 1 ps (run record "Grounded-fill bound of releases 1.0 and 1.1", and the release 1.2 record),
and for release 1.0 from run record "Metal fill and density". From release 1.2 on, make signoff fails if the
grounded-fill setup at slow of the layout that ships is negative or its hold at fast is under 0.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - release
     - setup at slow, as signed off
     - setup at slow, fill grounded
     - hold at fast, as signed off
     - hold at fast, fill grounded
   * - 1.2
     - +0.153 ns
     - +0.023 ns
     - +0.081 ns
     - +0.081 ns
   * - 1.1
     - +0.153 ns
     - +0.022 ns
     - +0.081 ns
     - +0.080 ns
   * - 1.0
     - +0.468 ns
     - +0.240 ns
     - +0.082 ns
     - +0.081 ns

Hand-off files
--------------

``make handoff`` collects the files below from the routed databases into ``build/handoff``, with their
checksums in ``SHA256SUMS``. Each is rebuilt by the target named, and ``make handoff`` runs every one of them
that is out of date.

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - file
     - corner
     - derates inside
     - rebuilt by
   * - ``graupel_pte.gds``
     -
     -
     - ``make gds``
   * - ``graupel_pte.lef``
     -
     -
     - ``make views``
   * - ``graupel_pte_slow.lib``
     - 1.08 V, 125 C
     - 5% late and early, in the delay and the check arcs
     - ``make views``
   * - ``graupel_pte_typ.lib``
     - 1.20 V, 25 C
     - as above
     - ``make views``
   * - ``graupel_pte_fast.lib``
     - 1.32 V, -40 C (SRAMs at -55 C)
     - as above
     - ``make views``
   * - ``graupel_pte.v``
     -
     -
     - ``make gds``
   * - ``graupel_pte_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - capacitance 1.12, 1.0 and 0.88 times OpenROAD's extraction of the final layout
     - none
     - ``make handoff``
   * - ``graupel_pte.func.sdc``, ``graupel_pte.shift.sdc``
     - all
     - ``set_timing_derate`` 0.95 and 1.05
     - ``make handoff``
   * - ``graupel_pair.gds``, ``graupel_pair.v``
     -
     -
     - ``make pair-gds``, ``make pair-final``
   * - ``graupel_pair.func.sdc``, ``graupel_pair.shift.sdc``
     - all
     - 0.95 and 1.05, none on ``u_ch0`` and ``u_ch1``
     - ``make handoff``

The Liberty views are written one corner per session from the functional constraints, with ``scan_en`` and
``test_mode`` free, so that they keep the shift and reset bypass arcs. The writer puts the constraints' 5%
derates into the check arcs. ``flow/derate_view.py`` then derates the clock tree arcs and each clock-to-output
arc, split into the insertion of the register behind the pin and the rest, as flat timing would. The chip
must therefore set no further derate on the instances, as graupel_pair does (*graupel_pair physical design*,
section Timing).

The SDC files are written by the layout tool over the routed clock trees, with the reference pins of the
port budgets resolved, so they need none of the project's sourced files. They time the block flat from its
netlist and parasitics, and they state the budgets and clock rules that the chip inherits. They are not
constraints for the chip.

The SPEF files are the corner extractions of the final layout (``build/graupel_pte/parasitics/slow.spef``,
``typ.spef`` and ``fast.spef``), extracted by OpenROAD from the DEF as sign-off extracts it and scaled to each
corner. The Liberty views and the hand-off SDC are timed over the same files.

The repository keeps the views that a chip reads in ``views/``: ``graupel_pte.lef``, ``graupel_pte_slow.lib``,
``graupel_pte_typ.lib``, ``graupel_pte_fast.lib``, and the func and shift SDC of both levels
(``graupel_pte.func.sdc``, ``graupel_pte.shift.sdc``, ``graupel_pair.func.sdc``, ``graupel_pair.shift.sdc``).
Each begins with a line that names its make target and the last commit of its sources (3f64370 for the
release 1.0 run). ``make handoff`` writes them into ``build/handoff/views``, ``make views-commit`` copies them
into ``views/``, and sign-off's rebuilt check fails unless each committed file equals its copy in
``build/handoff/views``, which a release run builds before sign-off.

Release 3.0: 150 MHz
--------------------

Release 3.0 is a derivative of release 2.0 for a 300 MSPS channelizer. The function, the register map (revision
3, ``ID`` 0x00030002), the records and the chain protocol are release 2.0's, and the chain still runs through two
registers from ``chi_`` to ``cho_``. The engine takes more clocks where stages were added, within the
specification's bounds (*graupel-pte specification*, section Engine schedule). For the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.0
     - release 3.0
   * - ``clk_core``
     - 125 MHz (8.0 ns)
     - 150 MHz (6.666 ns), same uncertainties
   * - outline, column pitch
     - 1,549.8 x 774.9 um
     - 1,685.88 x 842.94 um
   * - macros
     - seven (two 512x32, one 512x64, four 256x32)
     - ten 256-word macros (each capture buffer and the template store in two halves)
   * - pins
     - edges and order as in section Ports
     - same edges and order, positions of the new outline; ``chi_`` and ``cho_`` at one x on Metal4
   * - port budgets
     - sample 3.6 ns, chain 2.8 ns, register port 20 ns; resets, test ports and ``scan_*[6:0]`` a quarter of
       the ``clk_core`` period, 2.0 ns
     - sample, chain and register port the same in absolute time; resets, test ports and ``scan_*[6:0]`` a
       quarter of the period, 1.667 ns
   * - clk_core insertion in the slow view, early to late
     - as below
     - 1.888 to 2.662 ns (typical 1.196 to 1.768 ns, fast 0.795 to 1.234 ns)
   * - hand-off files
     - ``build/r2/handoff``, ``views/r2``
     - ``build/r30/build/f150/handoff`` (``make r30-handoff``), ``views/f150``

The registers of the chain's output pins hang on a clock branch of their own, 0.07 to 0.17 ns ahead of the
registers' mean at the slow corner, so that an abutted neighbour's ``chi_`` inputs get more of the period. The
outputs still hold for the minimum delay of 0 ns against the mean, which the chain budgets assume.

Every timing view rests on the kit's SRAM Liberty models at its own corner, which the kit gives for the slow,
typical and fast corners alike, so no view rests on a typical-only model. The block's abstract gives the
SRAMs as the kit's LEF abstracts draw them and carries no antenna figures, so a chip must put diodes at the
block's inputs as graupel_pair does. The power figures (``runs/release-3.0.rst``) are at the typical corner,
and the macros' part of our estimate rests on the kit's typical access energies alone: they are estimates.

Release 2.0: new base layers
----------------------------

Release 2.0 is a new layout of the block for the next tape-out, placed and routed whole from RTL that has ECO 1's
and ECO 3's function written in, so that every mask is new. For software nothing changes: the register map is
revision 3, ``ID`` reads 0x00030002, and records, the report chain, the first-beat bound and the workload's
throughput are release 1.3's. The RTL with the ECOs written in was proved equal to release 1.3's, and each power
change was proved equal to the RTL before it or run beside release 1.3's RTL with every record word, register
read and chain word compared in order.

For the chip the block is the same: outline, pins, pin order and their layers, and the TopMetal1 supply straps
are release 1.3's (sign-off's frozen check of ``graupel_pte_r2`` against release 1.3's final DEF). The abstract
differs from release 1.3's only in the pins' antenna figures. The Liberty views and the hand-off SDC are written
from release 2.0's layout. Two things differ in them:

- The setup arcs from ``rst_core_n``, ``rst_reg_n``, ``scan_en`` and ``test_mode`` into ``clk_reg`` keep the
  clk_reg insertion that the writer takes off an arc, so a bound set through the views is no looser than flat
  timing. Release 1.3's views were 0.69 to 0.84 ns optimistic on these four at the slow corner.
- The block draws less on the workload (``runs/release-2.0.rst``).

The hand-off files of release 2.0 are built by ``make r20-handoff`` into ``build/r20/build/r2/handoff``, and the committed
copies of the views are in ``views/r2``. Releases 1.0 to 1.3 stay buildable from release 1.3's release commit,
and their views stay in ``views/``, ``views/eco1``, ``views/eco2`` and ``views/eco3``.

Release 1.3: the clipped-envelope status
----------------------------------------

Release 1.3 is release 1.2 with ECO 3 applied to its signed-off layout in the metal layers alone. It adds
STATUS bit 5, CLIPPED, and raises ``ID`` to 0x00030002 (register revision 3, *graupel-pte interface*, section
Register map). Every cell, filler and base layer, the ports, pin shapes and order, the outline and the clock
tree are those of release 1.2, which sign-off's frozen check of ``graupel_pte_eco3`` confirms. Sixteen spare
cells of release 1.2 now carry the change, among them one spare flop that has become the register behind
CLIPPED.

Software sees the following:

- CLIPPED is set whenever a sample pair whose I²+Q², after SHIFT, lies above 0xFFFF reaches the envelope's
  last stage, in either lane. It stays set until software writes STATUS with bit 5 set, or until
  ``rst_core_n``. A clip in the clock of the clearing write wins, so a host that clears and reads again sees
  the bit set if the input still clips. ``rst_reg_n`` alone leaves it, and reads never clear it.
- At SHIFT 8 no input can clip. At SHIFT 7 only both inputs of a lane at -2048 clip.
- Records and the report chain are unchanged: a record carries no clip flag.
- Software that tells releases apart reads ``ID``: 0x00020002 for releases 1.1 and 1.2, 0x00030002 for 1.3.

For the chip, the views change little. The abstract is equal to release 1.2's byte for byte. The Liberty views and
hand-off SDC are written again from the ECO's final layout by the same rules, so arcs move by the few picoseconds
that the new wires and their neighbours add. The scan chain that takes the new register is one flop longer
(*graupel-pte physical design*, section Release 1.3: metal-only ECO). The masks to make are Metal1 to Metal5 and
Via1 to Via4. The base layers, TopVia1 and TopMetal1 are those of release 1.2.

The hand-off files of release 1.3 are built by ``make eco3-handoff`` into ``build/eco3/handoff``, and the
committed copies of the views are in ``views/eco3``.

Release 1.2: the spare pool
---------------------------

Release 1.2 is release 1.1 with ECO 2 applied to its signed-off layout. It adds 360 spare cells in 30
clusters (two scan flops with reset, tie cells and eight gates each) for later changes in metal alone, and
5 hold buffers. The function, the register map and ``ID`` (0x00020002) are those of release 1.1. Ports, pin
shapes and order, outline and the place of every released cell are unchanged, which sign-off's frozen check
of ``graupel_pte_eco2`` confirms, and the abstract equals release 1.1's byte for byte.

The clock tree gains the spare flops as 60 sinks of its leaves, with no tree cell added or moved. The spare
flops are held in reset with their outputs open, so the chip sees no change of behaviour, and the Liberty
views and hand-off SDC are written again from the ECO's final layout by the same rules. A later metal-only
change that puts a spare flop to use will join it to a scan chain, which changes the chain lengths given in
the physical notes (*graupel-pte physical design*, section Release 1.2: spare pool).

The hand-off files of release 1.2 are built by ``make eco2-handoff`` into ``build/eco2/handoff``, and the
committed copies of the views are in ``views/eco2``.

Release 1.1: register revision 2
--------------------------------

Release 1.1 is release 1.0 with ECO 1 applied to its signed-off layout. Its ports, pin shapes and order,
outline, clock tree and the place of every released cell are those of release 1.0, which sign-off's frozen
check of ``graupel_pte_eco1`` confirms, so a chip floorplanned for 1.0 takes 1.1 in the same place.

At the ports only the register map changes. ``ID`` reads 0x00020002, and a write of V to ``PULSE_COUNT``
(0x021) or ``DROP_COUNT`` (0x022) takes V out of the count together with that clock's event
(*graupel-pte interface*, sections Counters and Where requests meet). A release 1.0 instance acknowledges
and ignores these writes. Software that reads a counter and later writes back the value that it read gets
the count of each interval without a core reset, and software for both releases can tell them apart by
``ID``. A counter write is not idempotent, so the chip's register master should not retry it blindly after an
aborted access or a reset of either domain.

The hand-off files of release 1.1 are built by ``make eco1-handoff`` into ``build/eco1/handoff``, with the same
names, corners and derates as those of release 1.0 (section Hand-off files). The committed copies of the views are
in ``views/eco1``. The abstract is equal to release 1.0's byte for byte. The Liberty views and the hand-off SDC are
written again from the ECO's final layout by the same rules.

Release 1.0: column
-------------------

All four instances are placed in R0, one directly on the next, at a pitch equal to the die height.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - quantity
     - value
   * - instance outline (W x H)
     - 1,549.8 x 774.9 um
   * - column outline
     - 1,549.8 x 3,099.6 um
   * - vertical pitch
     - 774.9 um (205 rows of 3.78 um)
   * - orientation
     - R0 for every instance
   * - origin grid
     - a multiple of 0.48 um in x and 3.78 um in y

R0 is the only orientation that works. A mirrored instance would put its ``chi_`` pins on the south edge or
move the chain off the column's common x, and the east-edge pins of the four instances line up only in R0.
With every origin on the placement grid, as graupel_pair places its two instances, the pins stay on the chip's
routing tracks.

We call the instances ``u_ch0`` (top) to ``u_ch3`` (bottom), as graupel_pair does for its two.

What the abutment joins
~~~~~~~~~~~~~~~~~~~~~~~

The chain pins lie on Metal4, 0.2 um wide and 1 um long, with one end on the die edge. The ``chi_`` pins sit on
the north edge at x = 914.40 to 979.68 um (centres, 1.92 um pitch, in the order ``chi_valid``, ``chi_last``,
``chi_data[0]`` to ``chi_data[31]``, ``chi_credit``), and each ``cho_`` pin sits on the south edge at the x of
its twin. Two abutted instances therefore meet pin to pin on 35 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - upper instance, south edge
     - lower instance, north edge
     - direction
   * - ``cho_valid``, ``cho_last``, ``cho_data[31:0]``
     - ``chi_valid``, ``chi_last``, ``chi_data[31:0]``
     - down
   * - ``cho_credit`` (input)
     - ``chi_credit`` (output)
     - up

The pins touch only edge to edge. The router adds nothing to these nets, so graupel_pair draws a 0.5 um
Metal4 stub across each junction, inside both pins, and extraction and LVS then see each link joined. The chip
must do the same. The chain paths between two instances are timed by the views alone and need no buffer of
the chip (see Release 1.0: clocks).

The abutment joins nothing else. The TopMetal1 supply straps stop 3.15 to 3.56 um short of the north and south
edges, so the supplies of two instances meet only through the chip's TopMetal2 grid. Clocks, resets, the
register port, the sample port and scan have pins of their own on the east and west edges of every instance,
and no net passes through an instance from one to the next.

Release 1.0: clocks
-------------------

``clk_core`` (125 MHz) and ``clk_reg`` (25 MHz) enter every instance on the east edge, on Metal3, at 388.92 um
and 385.56 um above the instance's south edge. The two clocks are asynchronous, and every crossing between them
is inside the block. The chip may share ``clk_reg`` among the instances or give each its own.

The insertion delay from the ``clk_core`` pin, as the views give it, is below. The chip's timer reads the
derated values. The tables rise with the transition at the clock pin, and at the slow corner the late end moves
from 2.658 ns at zero transition to 2.717 ns at 0.097 ns and 2.754 ns at 0.174 ns. The early end is the
falling edge's.

.. list-table::
   :header-rows: 1
   :widths: 13 23 22 22 20

   * - corner
     - ``clk_core`` tree, early to late, as the view gives it (ns)
     - the same without the 5% derates (ns)
     - registers at the chain and sample pins, without derates (ns)
     - ``clk_reg`` tree, as the view gives it (ns)
   * - slow, 1.08 V, 125 C
     - 1.891 to 2.658
     - 1.991 to 2.531
     - 2.43 to 2.52
     - 0.722 to 0.907
   * - typical, 1.20 V, 25 C
     - 1.187 to 1.683
     - 1.250 to 1.603
     - 1.54 to 1.59
     - 0.458 to 0.579
   * - fast, 1.32 V, -40 C
     - 0.791 to 1.127
     - 0.833 to 1.073
     - 1.03 to 1.06
     - 0.306 to 0.399

``chi_valid`` is the exception among the chain and sample pins. It feeds a clock gate, which is clocked
earlier (1.75 ns at the slow corner, 0.74 ns at the fast corner).

On the routed layout with maximum RC at the slow corner, the register and SRAM clock pins alone span 2.172 to
2.620 ns, with 0.448 ns of skew, against the target window of 1.9 to 2.7 ns and 0.6 ns (``make
clock-insertion``).

The chip's ``clk_core`` is balanced as follows:

- The four ``clk_core`` pins of the column get the same arrival. graupel_pair feeds its two pins from a root
  halfway between them with a ``sg13g2_buf_16`` beside each pin, holds them within 30 ps, and measures 0.2 ps
  on the release build. A lower instance clocked later than the one above it loses that time from the
  0.280 ns of chain hold.
- The report FIFO's input register is clocked at the arrival of the instances' registers behind the ``cho_``
  pins, or earlier (see Chain budgets).
- Chip logic that drives the sample port is clocked at the arrival of the registers at the sample pins
  (2.44 to 2.47 ns after the ``clk_core`` pin at the slow corner), so that it has its 3.6 ns budget.

The hand-off SDC of each mode limits the transition to 0.30 ns on every clock path (``set_max_transition
-clock_path 0.3000`` on ``clk_core`` and ``clk_reg``) and to 1.5 ns on every other pin. The 0.30 ns limit is
the clock design rule for the chip's feeds up to each instance's ``clk_core`` and ``clk_reg`` pins.

The view writer leaves out path exceptions given with ``-through`` or ``-to``, so the views do not carry the
block's bound on paths between the clocks. The resets and test ports, which are timed against ``clk_core``, also
reach ``clk_reg`` registers inside each instance. The chip's constraints must therefore bound paths from
``clk_core`` to ``clk_reg`` at one ``clk_core`` period without clock latency and cut their hold check, as
graupel_pair's constraints do, because a synchronizer takes each of them.

Release 1.0: power
------------------

The block has one supply pair, VDD and VSS, and both SRAM supplies join VDD inside. Its supply pins are the
TopMetal1 straps of its core grid, which run north to south over the whole core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - TopMetal1 strap pins
     - value
   * - width
     - 2.2 um
   * - pitch of each net
     - 75.6 um, VDD and VSS alternating every 37.8 um
   * - VSS, 21 straps
     - centres at x = 17.44 + 75.6 k um (k = 0 to 20)
   * - VDD, 20 straps
     - centres at x = 55.24 + 75.6 k um (k = 0 to 19)
   * - extent
     - y = 3.56 to 771.34 um (a few straps from 3.15 um or to 771.75 um)

The first strap lies 13.6 um inside the core, whose edge is 3.84 um inside the die.

The chip's TopMetal2 grid joins the column. Its straps run east to west across every TopMetal1 strap of the four
instances, with vias wherever they cross a strap of the same net. The kit's wide-line rule for TopMetal2 (TM2.bR)
asks for 5 um between two lines where one is wider than 5 um and they run side by side for over 50 um, and this
holds for straps and rings as much as for signals. graupel_pair uses 8 um straps in VDD and VSS pairs at a
60.48 um pitch with 22.24 um between straps, and keeps over 20 um to its ring (``make pair-tm2`` reads 22.24 um
as the closest). The same pattern, continued over the column, suits the chip.

The static drop limit of 3% per rail is shared between the levels, because their drops add. Each instance
draws 20.92 mW on the testbench's workload (sign-off's power check).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - share
     - measured
   * - inside graupel_pte, from its TopMetal1 pins
     - 2.5%
     - 0.152% on VDD, 0.258% on VSS
   * - the chip's grid, to each instance's TopMetal1 pins
     - 0.5%
     - graupel_pair's TopMetal2 grid, 0.059%

Known limits of earlier releases
--------------------------------

- Hold at the fast corner keeps the ECO stage's margin of 0.08 ns and little more. Sign-off, at the fast
  corner with minimum RC and 5% OCV, reads +0.082 ns at graupel_pte after the ECO stage. At graupel_pair the
  ECO stage, which times as sign-off does, reads +0.140 ns. The pair's own timing reports +0.162 ns, where
  the worst paths run from its ``rst_reg_n`` port into the instances.
- Both levels passed sign-off and its release bars in the release 1.0 run. The kit's density rules are
  judged at graupel_pair, since on the block alone they ask for TopMetal2.
- The views and the hand-off SPEF are characterized on extractions that do not see the metal fill, as
  sign-off's does not. ``make clock-insertion`` reads the late end of the slow insertion about 0.09 ns later
  than the view (2.620 ns against 2.531 ns without derates at zero transition), and about 0.03 ns of that is
  the fill, which its extraction counts.
- The insertion window and skew are measured only at the slow corner. The typical and fast figures of the clocks
  come from the views alone.
- Only the functional and shift modes are constrained and signed off. A capture cycle (``scan_en`` low,
  ``test_mode`` high) has no mode of its own, and the hand-off holds no test patterns.
- The fast views take the SRAMs at -55 C, the kit's nearest corner, and the standard cells at -40 C.
- Up to release 1.3 the views are optimistic by 0.84 ns at slow and 0.35 ns at fast on ``rst_core_n``'s
  crossing into ``clk_reg`` (the synchronizer ``u_regif.u_core_alive_sync``), and by 0.69 to 0.83 ns at slow on
  ``rst_reg_n``, ``scan_en`` and ``test_mode``. The view takes the clk_reg insertion off the arc, and
  graupel_pair's bound on that crossing ignores clock latency, so it is never added back. Release 2.0's views
  keep that insertion (section Release 2.0: new base layers).
- In release 2.0 every logic cell has a spare gate and a spare flop within 120 um. Every logic cell of release
  1.2 has a spare gate within 120 um, but 823 have no spare flop that near, most
  of them in the band between the ring pairs, where the nearest is up to 222.5 um away (*graupel-pte
  physical design*, section Release 1.2: spare pool). Release 1.3 leaves 59 spare flops and 225 spare gates,
  with the same reach.
- Release 1.3 changes Metal5 and Via4 as well as Metal1 to Metal4 and their vias, so a further metal-only
  change of the block needs the same nine masks. TopMetal1, TopVia1 and every base layer are release 1.2's.
