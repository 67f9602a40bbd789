Release 3.0: read registers beside their macros
===============================================

Every SRAM wrapper registers its macro's read data at the macro's pins, and at the slow corner the 256-word
macros take about 5.15 ns of the 6.666 ns period to give it. In the turned floorplan the placer left the
template's lower read registers (``u_tmpl.rdata_lower[*]``) a mean 260 um and up to 562 um from their
``A_DOUT`` pins at global route (347 um and 787 um in the floorplan comparison, on an earlier netlist), so the
access time and a long wire sat in one path, the worst of the block at placement:

::

    Startpoint: u_tmpl.u_macro_lower
    Endpoint: u_tmpl.rdata_lower[36]$_DFF_P_
    Fanout      Cap     Slew    Delay     Time   Description
         1    0.008    0.075    5.426    5.426 ^ u_tmpl.u_macro_lower/A_DOUT[36] (RM_IHPSG13_1P_256x64_c2_bm_bist)
         1    0.110    0.186    0.275    5.702 ^ max_cap5414/X (sg13g2_buf_4)
                       0.187    0.011    5.713 ^ u_tmpl.rdata_lower[36]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                         0.334   slack (MET)

The upper half's registers stood a mean 42 um from their pins (117 um at most), the capture buffers' 34 to
48 um (98 um) and the ring banks' 66 to 77 um (189 um).

Fix
---

``flow/read_registers.tcl``, sourced by ``flow/gplace.tcl`` before global placement, takes every macro in
turn, finds the registers that its output pins drive, and fences them into a region of rows along its pin
edge just outside the 20 um halo. The region runs the length of the output pins and is as deep as the
registers' area needs at ``read_region_density`` (0.5), but at least one register wide. Each output net gets
a placement weight of ``read_net_weight`` (4), so that each register stands at its own pin. The script finds
all ten macros:

::

    read registers: u_cap0.u_macro_lower, 32 in 16.80 x 400.68 um at (438.72, 219.24), 30% of its rows
    read registers: u_ring0.u_macro, 32 in 412.80 x 11.34 um at (1156.80, 687.96), 43% of its rows
    read registers: u_tmpl.u_macro_lower, 64 in 780.48 x 11.34 um at (5.76, 143.64), 46% of its rows
    read registers: u_tmpl.u_macro_upper, 64 in 780.48 x 11.34 um at (5.76, 687.96), 46% of its rows

The placer treats every region as a fence, whatever its type, so other cells keep out of the regions, and
it raised its target density from 0.62 to 0.64 to fit them. A turned capture macro's region is one register
wide and 30% full, since its pins lie 12.7 um apart along the column. The fence alone was not enough. The
placer gathered each macro's registers towards the middle of its region, after their gated clock and the
half select, 52 to 93 um from their pins on average and up to 190 um. The weight on the output nets brought
them to 25 to 37 um.

Results
-------

Both layouts are the frozen netlist of 22292ad at the frozen outline. Before is the layout that make builds at 22292ad (its stage sums match), after
is ``make place`` and ``make groute`` at b7a9b5f with ``THREADS=4`` in ``build/f150/graupel_pte``. WNS, hold
and overflow are the flow's own reports. The read paths are ``make read-bus`` (``reports/read_bus_*.txt``),
which times the saved databases again. At global route it reads the design's WNS 0.06 ns lower than the
flow for the layout before and the same for the layout after, and the read paths within 0.01 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - 
     - before
     - after
   * - placed WNS, after the placement's repair
     - +0.334 ns (template read)
     - +0.534 ns (``u_envelope.power[25]`` to ``u_detector.first_larger``)
   * - WNS after the clock tree
     - +0.351 ns
     - +0.345 ns
   * - global route: WNS, hold at fast
     - +0.254 ns, +0.061 ns
     - +0.314 ns, +0.064 ns
   * - global-route overflow
     - 0
     - 0
   * - tightest global-route area
     - 102% at (460.8, 417.6) to (489.6, 446.4) um
     - 87% at (417.6, 648.0) to (446.4, 676.8) um
   * - router's wire length
     - 1,978,529 um
     - 2,076,939 um (+5.0%)
   * - placed cell area, utilization
     - 431,856 um², 52.7%
     - 430,720 um², 52.6%
   * - clk_core insertion at the tree stage, registers and macros
     - 2.101 to 2.262 ns, 1.967 to 1.991 ns
     - 2.072 to 2.256 ns, 1.978 to 2.027 ns

Read paths at placement and at global route, worst slack into the read registers, their wire from the pins
(mean and longest), and the worst slack from the read registers on into the engine:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - macros
     - before: macro to register
     - after: macro to register
     - register to engine at global route, before / after
   * - ``u_tmpl.u_macro_lower``
     - +0.334 / +0.369 ns, 260.3 / 561.6 um
     - +0.663 / +0.766 ns, 32.1 / 42.7 um
     - +3.491 / +3.233 ns
   * - ``u_tmpl.u_macro_upper``
     - +0.607 / +0.772 ns, 42.1 / 116.5 um
     - +0.663 / +0.775 ns, 31.5 / 42.2 um
     - +3.807 / +3.280 ns
   * - ``u_cap0``, ``u_cap1`` (four macros)
     - +0.661 / +0.748 ns, 34.3 to 47.7 / 97.5 um
     - +0.689 / +0.776 ns, 25.3 to 36.9 / 41.1 um
     - +2.587 / +3.082 ns
   * - ``u_ring0`` to ``u_ring3``
     - +0.629 / +0.714 ns, 66.1 to 77.2 / 188.6 um
     - +0.686 / +0.855 ns, 32.9 to 34.7 / 48.7 um
     - +2.550 / +2.169 ns

Wire lengths are at global route and add pin-to-pin distances, as in the floorplan comparison. The long wire
now runs from the read register to the engine: for the template's lower half a mean 817.9 um and up to 1,286.4
um to the first engine register, against 675.9 and 1,440.8 um before, with more than 3.2 ns of slack.

Density at global route, cell area over row area (the fenced rows count as rows):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - rows
     - before
     - after
   * - within 20 um of the capture macros' pins
     - 91.1 to 96.3%
     - 39.9 to 41.1%
   * - within 20 um of the ring banks' pins
     - 91.6 to 95.4%
     - 67.9 to 69.7%
   * - within 20 um of the template halves' pins
     - 82.0%, 86.7%
     - 66.7%, 66.2%
   * - capture channels and columns
     - 86.0%
     - 63.7%
   * - middle band above and below the captures
     - 79.0%, 79.7%
     - 80.2%, 82.5%
   * - middle band west of the captures
     - 71.1%
     - 72.8%
   * - chain channel
     - 70.4%
     - 77.6%
   * - ring channels
     - 77.3%
     - 75.0%
   * - band between the ring pairs
     - 79.8%
     - 76.9%
   * - east region
     - 75.9%
     - 77.8%

The template read is no longer among the worst paths at any stage. The worst are now the measurement unit's
register-to-register paths (``u_measure.prepare_job[1]`` to ``u_measure.denominator[15]``, +0.314 ns at global
route). The rows beside the pins stay open after the clock tree, because its buffers and the repair's join no
group, and the capture channel, the tightest area before, is no longer the tightest. The cells that the
fences keep out went mostly to the chain channel and to the bands above and below the capture columns, which
were already the densest rows.

The placement stage's legalization moved the read registers 1.1 um on average and 3.5 um at most from where
global placement had put them. Its total displacement rose from 88,819 to 129,061 um and its largest move
from 160.7 to 180.3 um, and the largest move in the clock tree stage's legalization from 27.8 to 57.4 um, as
cells that the fences turn away find rows beyond them.

Other forms tried
-----------------

Each was run from the same grid stage through global route in a build folder of its own, with the script
changed for the run and not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - form
     - WNS placed / tree / global route
     - wire length, tightest area
     - read registers from their pins, at global route
   * - fence alone, no weight (placement only)
     - +0.384 ns
     - 
     - 52.0 to 92.8 um, up to 189.7 um (placed)
   * - weight alone, no fence
     - +0.488 / +0.282 / +0.328 ns
     - 1,980,786 um, 98%
     - 27.5 to 42.0 um, up to 72.6 um; rows beside the pins 87 to 100% full after the tree
   * - fences on the template and ring only, weight on all
     - +0.471 / +0.424 / +0.319 ns
     - 2,027,861 um, 98% in the capture channel
     - 27.2 to 38.2 um, up to 53.4 um; capture pin rows 90 to 92% full
   * - all fenced at 0.7 of the rows (two rows for the template and ring)
     - +0.469 / +0.320 / +0.436 ns
     - 2,084,048 um, 86%
     - 25.2 to 44.3 um, up to 60.5 um
   * - all fenced at 0.5 (kept)
     - +0.534 / +0.345 / +0.314 ns
     - 2,076,939 um, 87%
     - 25.3 to 36.9 um, up to 48.7 um

The same fences and weight made as inclusive rather than exclusive regions placed every read register at the
same spot and gave +0.497, +0.304 and +0.421 ns, with +0.036 ns of hold at global route. That spread of up to
0.11 ns between two runs of one placement is the scatter to allow for in the WNS figures, which puts all five forms
level. The fence on all ten macros keeps the rows beside every pin edge open through the clock tree and the repairs,
and it takes the capture channel out of the tightest areas. Its price is the 5% of wire, against a power goal
that the first pass met by 0.32 mW by our estimate. The weight alone costs no wire and keeps the registers
almost as close, but lets the clock tree and repair fill the rows beside the pins.

The form kept
-------------

The flow keeps the weight alone. The capture channels, whose rows the repairs filled, are held to 50% at
global placement by a partial blockage of their own (``channel_density``, in the closure record
``runs/closure-f150.rst``). The rows beside the ring pins fill to 92 to 98% once the tree and the repairs
are in, but the global route's tightest area stays at 95%. ``flow/read_registers.tcl`` now only weights the output nets that reach a register. The layout of
e81a192 (the frozen netlist with the closure's clock, tie and channel changes), built by ``make gds``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - 
     - weight and channel limit (e81a192)
     - first pass (26dbbe7)
   * - WNS placed / after the ECO stage, slow
     - +0.543 / +0.413 ns
     - +0.344 / +0.344 ns
   * - template lower: macro to register slack, placed / global route
     - +0.666 / +0.632 ns
     - +0.334 / +0.369 ns (at 22292ad)
   * - template lower: distance to register, mean / longest
     - 29.3 / 41.8 um
     - 260 / 562 um (at 22292ad)
   * - captures, rings: mean distance to register
     - 25.5 to 41.8 um, 28.8 to 29.3 um
     - 34 to 48 um, 66 to 77 um
   * - rows within 20 um of the template / ring pins, placed and at global route
     - 81 to 82% and 86%; 78 to 85% and 92 to 98%
     - 
   * - router wire length, tightest area
     - 2,013,537 um, 95%
     - 1,978,529 um, 102%

The read figures and row densities are ``make read-bus`` on that layout.

What was not run
----------------

- Detailed routing, the ECO stage, fill and sign-off were not run on this layout, so the router markers at
  the turned macros' pins and the final timing are unchecked. The fences stay in the DEF, and the ECO stage's
  legalization will keep hold buffers out of them.
- Power was not measured. The 5% more wire costs switching power against a goal (22.7 mW) that the first pass
  met by 0.32 mW by our estimate.
- Each form was placed once, with one seed. On the placed layout ``make floorplan-check`` passed all 18 checks,
  ``make scan-sim`` shifted 256 bits through all eight chains, and the early sign-off passed its four groups.
