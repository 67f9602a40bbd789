Release 3.0: spare pool and clock tree
======================================

The first run of the turned floorplan to GDS (``runs/floorplan-f150.rst``) left two points open. The spare
pool's search put a node 129.9 um from the farthest logic cell, over the 120 um that every logic cell needs
to a spare gate and to a spare flop, and the clock tree stage still sized its trunk for latency alone, the
cause of release 2.0's 0.282 ns at the register tap (``runs/clock-tap-r2.rst``). Both were fixed in the flow
and run to GDS on e6b85d0's netlist, then on d29fae7 and acf9e6d, whose engine and periphery are pipelined
for 150 MHz. Every
run was ``make gds THREADS=4`` in ``build/f150/graupel_pte``, with the checks below on its final layout.

Spare pool
----------

``make spare-distance`` on the first layout:

::

    spare gate      mean 51.2 um, worst 129.9 um (limit 120 um) from hold10161 at (361.9, 678.5) um to spare_24_oai0
    spare flop      mean 59.9 um, worst 146.7 um (limit 120 um) from _12527_ at (830.4, 538.6) um to spare_22_flop0

The search moved each node to the centre of the smallest circle around its logic cells, wherever that fell.
In the turned floorplan the centres of four groups fell inside the capture macros (``spare_04``, ``_14``,
``_18`` and ``_22``), where the rows are cut, and their clusters were packed into the nearest rows, 41 to 136
um from their nodes. ``spare_22``'s node lay in ``u_cap1.u_macro_lower`` and its flops went to the band above
the column, 146.7 um from a flop in the channel of that column pair. Global placement had also left cells in
the macros' halos, which pulled the circles further in. Two clusters in the band between the ring pairs left
its middle 115 um from both.

The fix in ``flow/spares.tcl``:

- Nodes stand only at sites, the middle of a row stretch at least one flop wide, every 10 um along every row.
  A bin of logic cells in a halo is taken at its nearest site.
- Each pass moves a node to the circle's centre and then to the site within 20 um beyond the nearest one
  that has the least distance to the group's farthest bin. The best set of nodes over the passes is kept.
- A node whose bins other nodes can serve is moved to the worst bin, and the move is kept if the worst reach
  falls, up to 40 moves.
- Three clusters go in the band between the ring pairs.
- The count starts at 34 and grows until every bin is within 106 um of a node (at most 44).

The search with sites alone reached 128.8 um at 30 clusters, 123.5 um at 32 and 114.9 um at 40, where the
band's midpoint set the figure. With the moves and the third band cluster it reached 105.2 um at 38.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - 
     - first layout, e6b85d0
     - e6b85d0
     - d29fae7
     - acf9e6d
   * - clusters, cells
     - 30, 360
     - 38, 456
     - 40, 480
     - 40, 480
   * - search's worst reach to a node
     - 129.9 um (nodes in macros)
     - 105.2 um
     - 104.1 um
     - 105.3 um
   * - spare gate, mean and worst
     - 51.2, 129.9 um
     - 43.6, 100.3 um
     - 42.5, 102.2 um
     - 44.4, 104.0 um
   * - spare flop, mean and worst
     - 59.9, 146.7 um
     - 50.6, 107.5 um
     - 49.8, 106.2 um
     - 51.0, 111.0 um

The e6b85d0 column is the layout of the last clock change below. The first layout with the new pool read
102.1 and 108.5 um. ``make spare-distance-bad`` failed as it must on d29fae7's layout (696.2 and 704.4 um
with the west third's spares cut from their ties), once its run on release 1.1's layout read that layout with
its own 512-word macros. Before that change the run stopped while loading the layout, which the target did
not accept as the failure it expects.

Clock tree
----------

The rule of ``runs/clock-tap-r2.rst`` went into ``flow/cts.tcl`` and ``flow/settings.tcl`` with a slew aim of
0.20 ns at slow by the placement estimate. Before it, the first layout's stage read 0.142 ns on the trunk and
the SRAM branch, but 0.203 ns at ``u_align.g_window[38].count[1]/CLK``, a register pin, and the tree builder
had copied the tap once. The stage was then run on the same placement until it passed:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - trunk and branch by the estimate
     - result
   * - the rule as written, the builder's leaves aiming under 0.20 ns
     - the builder made five copies of the tap, three hung on its own ``sg13g2_buf_16`` at 0.229 to
       0.237 ns
     - no trial kept, registers 2.263 ns and SRAM pins 1.62 to 1.66 ns against 2.40 and 2.10 ns; stopped
   * - over the aim, the size nearest the latency aim among those that bring the pins under, the builder's
       buffers and the tap's copies sized too
     - 0.198 ns
     - passed, registers 2.545 ns; routed, ``make clock-insertion`` failed on 1,968 register pins over
       2.7 ns (2.708 to 2.717 ns)
   * - the driver of a pin over the aim raised a size first, then every trial kept only under the aim
     - 0.229 ns, the driver already a ``sg13g2_buf_16``
     - stopped
   * - the builder copies no gate
     - 0.142 ns
     - stopped at ``clkbuf_0__00519_/A``, 0.231 ns, behind the clock gate
       ``u_measure.u_fraction.u_step_gate``
   * - a pin below the tap over the aim gets a larger driver, or a ``sg13g2_buf_8`` that takes over a net
       that a gate or a ``sg13g2_buf_16`` drives
     - 0.142 ns
     - passed

A copy of the tap far from the tap on a wire of its own is release 2.0's fault again, and sizing cannot mend
a net whose driver is already the largest buffer, so the builder makes no copies (``tools/layout_hooks.tcl``).
The clock gates have one size, and the buffer that takes over beside the gate moves that subtree's latency
by one stage before the padding. Sizing to bring the trunk under the aim ahead of latency moved the registers
0.15 ns past their aim, which padding cannot take back, so a size is raised only where a pin is over.

The last e6b85d0 layout, routed, read 0.199 ns on clk_core and 0.189 ns on clk_reg at slow, insertion 2.104
to 2.604 ns, skew 0.500 ns, registers at 2.499 ns, 0.107 ns over their estimate of 2.392 ns, with a spread
of 0.254 ns, and SRAM pins 2.104 to 2.165 ns. The register aim is now 2.35 ns by the estimate.

``make clock-stage-bad`` runs the stage on the placed layout with the buffer of the widest net below the port,
the tap, turned into a ``sg13g2_buf_1``:

::

    case: clk_core_tap_buffer (sg13g2_buf_16) becomes a sg13g2_buf_1, its net spans 1560 um
    clock tree: 6 clock pins over the slew aim of 0.20 ns, first clkbuf_leaf_0_clk_core_tap/A 2.027 ns, driven by clk_core_tap_buffer/X

The first version of this case turned the buffer ahead of the tap into a ``sg13g2_buf_1``. It drove 25 um,
the stage read 0.187 ns, passed, and so the case was changed.

Runs on main
------------

d29fae7 holds the engine's RTL for 150 MHz, and acf9e6d the periphery's as well (register stages in the
detector, register port and envelope, and the clock gates' reset term). 3e1f619 adds a flow change from main
that holds the core reset tree through repair and lowers the clock aims to 2.10 ns for the registers and 1.98
ns for the SRAM pins, for graupel_pair's chain output arc. The runs before it aimed at 2.35 and 2.10 ns.

On acf9e6d the stage first gave up after 21 changes: the builder's root below the tap, a ``sg13g2_buf_16``, drives the first level across 1,702
um, and a buffer put beside it drove the same wire (0.214 ns at ``clkbuf_leaf_6_clk_core_tap/A``). A buffer
midway to the pin now takes over the loads nearer the pin. The next run placed one SRAM delay cell that
overshot ``u_cap0``'s pins to 2.24 ns, which sizing the buffers could not take back, so an SRAM branch's delay
cell may now be trimmed to another delay cell. That run also stopped in the ECO stage on one router marker at
``u_cap0.u_macro_lower`` (Metal2 spacing between the tie of ``A_BIST_ADDR[3]`` and ``A_ADDR[2]``, at (418.9,
423.9) um), the pin-access knot of the turned macros again. The run after it routed with 0 markers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - 
     - d29fae7
     - acf9e6d
     - 3e1f619
   * - synthesis, cells and area with the macros
     - 15,359, 888,032 um²
     - 15,516, 892,990 um²
     - 15,516, 892,990 um²
   * - core, utilization at the first placement
     - 1,670.40 x 831.60 um, 53.1%
     - 1,678.08 x 835.38 um, 52.6%
     - 1,678.08 x 835.38 um, 52.6%
   * - placed setup at slow, before sizing
     - -0.62 (``u_envelope.env[8]``)
     - -1.24 (``u_chain.cho_data[15]``, its pin budget)
     - -1.25 (``u_chain.cho_data[15]``)
   * - placed setup at slow, after repair
     - **-0.191**, TNS -0.540
     - **+0.377**, TNS 0
     - **+0.367**, TNS 0
   * - clock tree (estimate), setup and hold
     - +0.288, +0.060
     - +0.363, +0.060
     - +0.391, +0.059
   * - global route, setup and hold
     - +0.279, +0.059
     - +0.371, +0.058
     - +0.352, +0.054
   * - global route overflow
     - 25 gcell edges by 26 tracks, all with free tracks
     - 0 (1 edge by 2 tracks after the repair's reroute)
     - 0 (13 edges by 15 tracks after the repair's reroute, with free tracks)
   * - ECO stage, extracted as sign-off does
     - +0.448, hold +0.084, 0 markers
     - +0.379, hold +0.091, 0 markers
     - +0.399, hold +0.091, 0 markers
   * - final with fill, setup and hold
     - +0.125 (recovery from ``rst_core_n``), +0.088
     - +0.392, +0.071
     - +0.371, +0.092
   * - spare gate and flop, worst
     - 102.2, 106.2 um (40 clusters)
     - 104.0, 111.0 um (40 clusters)
     - 104.0, 107.1 um (40 clusters)
   * - insertion, skew
     - 2.100 to 2.503 ns, 0.403 ns
     - 2.082 to 2.630 ns, 0.548 ns
     - 2.018 to 2.566 ns, 0.547 ns
   * - registers, mean and spread
     - 2.417, 0.217 ns
     - 2.452, **0.319** ns
     - 2.315, **0.484** ns
   * - SRAM clock pins
     - 2.100 to 2.110 ns
     - 2.082 to 2.158 ns
     - 2.018 to 2.044 ns
   * - clock slew at slow, clk_core and clk_reg
     - 0.180, 0.164 ns
     - **0.220**, 0.131 ns
     - 0.201, 0.132 ns

Timing is at the slow corner for setup and the fast corner for hold, in ns. On d29fae7 the placed paths all
start at ``u_envelope.shift_amount[0]`` and end in the envelope's shifted power (``env[18]`` -0.191 ns), and
the final setup figure is the recovery check from ``rst_core_n`` into ``u_record.group[7]`` (design review
finding D4). acf9e6d's periphery changes register both, and its placed WNS is +0.377 ns, on the template's
read (``u_tmpl.u_macro_lower`` to ``u_tmpl.rdata_lower[42]``) before the early SRAM clock. The flow ran from
synthesis to GDS in about 5 minutes.

On acf9e6d the registers' spread is 0.319 ns against the aim of 0.25 ns, and the skew 0.548 ns is close to
its 0.6 ns. The stage added a buffer midway on the tap's first level and one beside the clock gate
``u_measure.u_divisor_gate``, and neither branch is balanced again after it (estimate 2.194 to 2.491 ns). The
worst routed clock pin, ``clkbuf_leaf_5_clk_core_tap/A`` on the same first-level net, reads 0.220 ns at
slow, 0.175 ns at typical and 0.144 ns at fast, where the stage's estimate read 0.193 ns at most, so on a net
of 1,702 um the estimate is 0.03 ns short of the routed figure. Both are within the 0.30 ns rule with 0.08
ns to spare, and both are listed as open.

The checks on acf9e6d's final layout:

::

    insertion  2.082 to 2.630 ns  (limit 1.9 to 2.7 ns)
    skew       0.548 ns  (limit 0.6 ns)
    registers  mean 2.452 ns, spread 0.319 ns  (aim 2.45 ns, spread at most 0.25 ns)
    SRAMs      2.082 to 2.158 ns  (aim 2.0 to 2.2 ns)
    graupel_pte func clk_core: 6486 pins (2416 of buffers and gates, 4059 register and 10 macro clock pins, 0 other)
      slow worst 0.220 ns at clkbuf_leaf_5_clk_core_tap/A, limit 0.300 ns
      typ  worst 0.175 ns at clkbuf_leaf_5_clk_core_tap/A, limit 0.300 ns
      fast worst 0.144 ns at clkbuf_leaf_5_clk_core_tap/A, limit 0.300 ns
    graupel_pte func clk_reg: 127 pins (40 of buffers and gates, 86 register and 0 macro clock pins, 0 other)
      slow worst 0.131 ns at u_regif.u_rdata_gate.u_cell/GCLK, limit 0.300 ns
    spare gate      mean 44.4 um, worst 104.0 um (limit 120 um) from hold8498 at (1158.5, 693.6) um to spare_34_oai0
    spare flop      mean 51.0 um, worst 111.0 um (limit 120 um) from load_slew5133 at (1160.2, 697.4) um to spare_34_flop0

Both modes read the same slews. On 3e1f619 the trunk's shortest form left the registers at 2.21 ns by the
estimate against the aim of 2.10 ns. The same two buffers went in (the midway one for two loads), and the
spread grew to 0.484 ns. The tap was left at (861, 833) um, on the core's north edge, so its first level
runs 1,692 um. Its checks passed as acf9e6d's did: spare distance, scan shift, floorplan check, insertion
(window and skew), graupel_pte's clock slew, and every bad case (skew 1.313 ns, 2.047 ns, 673.6 um, and the
stage stopping at 2.015 ns with the tap made weak).

On acf9e6d the bad cases failed as they must: ``make clock-insertion-bad`` (skew 1.475
ns), graupel_pte's half of ``make clock-slew-bad`` (2.415 ns at slow, 8 pins), ``make spare-distance-bad``
(669.6 um, and no spare on release 1.1's layout) and ``make clock-stage-bad``, whose case turned the port's
buffer into a ``sg13g2_buf_1``:

::

    case: clkbuf_0_clk_core (sg13g2_buf_8) becomes a sg13g2_buf_1, its net spans 1031 um
    clock tree: 1 clock pins over the slew aim of 0.20 ns, first clk_core_trunk_0_buffer/A 0.710 ns, driven by clkbuf_0_clk_core/X

``make scan-sim`` (8 chains, 0 failed) and ``make floorplan-check`` (18 checks, 0 failed, 80 spare flops
apart) passed.

Not run or not passed
---------------------

- ``make clock-slew`` and ``make clock-slew-bad`` stop on graupel_pair. With the views of the last e6b85d0
  layout the pair's layout stopped in its ECO stage, setup at func_slow -0.211 ns on 35 endpoints (not
  traced), and it was not tried again on the later layouts, so the pair's half was not measured. graupel_pte's half was
  run through the same macros of ``mk/clock_slew.mk`` from a make file outside the repository.
- Sign-off was not run on these layouts, nor the grounded-fill check.
- The clock stage's slew check works on the placement estimate. The routed figures came within 0.02 ns of it
  either way (clk_reg on the last e6b85d0 layout read 0.189 ns routed against 0.172 ns), which is not a bound.
- On d29fae7's layout ``make floorplan-check`` counted 60 spare flops apart at placement, where the pool had
  80 and the stitch left all 80 out of the chains. On acf9e6d's it counts 80. That was not traced.
- The registers' spread (0.484 ns on 3e1f619, 0.319 ns on acf9e6d, against 0.25 ns) is open: the stage's
  buffers on the tap's first level and behind a clock gate are not balanced again. So is the routed clock
  slew over the stage's estimate on that level (0.201 against 0.191 ns, and 0.220 against 0.193 ns). So is the pin access of the turned capture macros, which left a marker on one
  of three runs of the periphery's netlist.
- A tree builder's bound of 400 um between tree cells, tried on acf9e6d in a build folder of its own to break
  the tap's first level, gave 2.63 to 2.78 ns of latency at the registers against the aim of 2.35 ns, and the
  run was stopped at the clock tree stage.
- Each search and stage ran once on each netlist, with one seed.
