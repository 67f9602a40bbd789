Release 3.0: spare pool and clock tree
======================================

The first run of the turned floorplan to GDS (``runs/floorplan-f150.rst``) left two points open. The spare
pool's search put a node 129.9 um from the farthest logic cell, over the 120 um that every logic cell needs
to a spare gate and to a spare flop, and the clock tree stage still sized its trunk for latency alone, the
cause of release 2.0's 0.282 ns at the register tap (``runs/clock-tap-r2.rst``). Both were fixed in the flow
and run to GDS on e6b85d0's netlist, then once more on d29fae7, whose engine is pipelined for 150 MHz. Every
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
   :widths: 40 20 20 20

   * - 
     - first layout, e6b85d0
     - e6b85d0
     - d29fae7
   * - clusters, cells
     - 30, 360
     - 38, 456
     - 40, 480
   * - search's worst reach to a node
     - 129.9 um (nodes in macros)
     - 105.2 um
     - 104.1 um
   * - spare gate, mean and worst
     - 51.2, 129.9 um
     - 43.6, 100.3 um
     - 42.5, 102.2 um
   * - spare flop, mean and worst
     - 59.9, 146.7 um
     - 50.6, 107.5 um
     - 49.8, 106.2 um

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

Run on d29fae7
--------------

d29fae7 holds the engine's RTL for 150 MHz (the periphery's changes were not on main yet). Synthesis gave
15,359 cells and 888,032 um² with the macros, and the floorplan derived a core of 1,670.40 x 831.60 um at 53.1%.
The flow ran from synthesis to GDS in about 4.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - setup at slow (ns)
     - hold at fast (ns)
     - other
   * - placement, before sizing
     - -0.62 (``u_envelope.env[8]``)
     - 
     - 
   * - placement, after repair
     - **-0.191**, TNS -0.540
     - 
     - 428,628 um² of cells, 22,980 instances
   * - clock tree, estimate
     - +0.288
     - +0.060
     - 
   * - global route
     - +0.279
     - +0.059
     - 25 gcell edges over the adjusted capacity by 26 tracks, all with free tracks; usage 34.1%
   * - ECO stage, extracted as sign-off does
     - +0.448 (func)
     - +0.084 (func), +0.090 (shift)
     - 0 router markers, 49 cells added, 197 nets rerouted
   * - final, with fill
     - +0.125 (recovery, ``rst_core_n``), +0.445 on data
     - +0.088
     - 

The placed WNS meets the target of -0.33 ns. Its worst paths all start at ``u_envelope.shift_amount[0]``
and end in the envelope's shifted power (``env[18]`` -0.191, ``env[22]`` -0.164, ``env[23]`` -0.158,
``env[8]`` -0.028 ns), which the periphery's changes register. The global route's tightest area is (547.2,
388.8) to (576.0, 417.6) um, and the detailed route closed with 0 violations. The final setup figure is a
recovery check from ``rst_core_n`` into ``u_record.group[7]``, the reset window of the design review's
finding D4, which the periphery's changes shorten.

Clock figures, routed, slow corner with maximum RC (``make clock-insertion``, and ``make clock-slew``'s
graupel_pte half, which reads all three corners):

::

    insertion  2.100 to 2.503 ns  (limit 1.9 to 2.7 ns)
    skew       0.403 ns  (limit 0.6 ns)
    registers  mean 2.417 ns, spread 0.217 ns  (aim 2.45 ns, spread at most 0.25 ns)
    SRAMs      2.100 to 2.110 ns  (aim 2.0 to 2.2 ns)
    graupel_pte func clk_core: 6434 pins (2456 of buffers and gates, 3967 register and 10 macro clock pins, 0 other)
      slow worst 0.180 ns at clkbuf_leaf_54_clk_core_tap/A, limit 0.300 ns
      typ  worst 0.115 ns at clkbuf_leaf_5_clk_core_tap/A, limit 0.300 ns
      fast worst 0.090 ns at clkbuf_leaf_5_clk_core_tap/A, limit 0.300 ns
    graupel_pte func clk_reg: 150 pins (62 of buffers and gates, 86 register and 0 macro clock pins, 1 other)
      slow worst 0.164 ns at clkbuf_0_clk_reg/A, limit 0.300 ns

The stage's own estimate read 0.184 ns on clk_core, 0.168 ns on clk_reg and 0.164 ns on the trunk and the SRAM
branch. No pin below the tap needed a larger driver or a buffer in this run. The bad cases failed as they
must: ``make clock-insertion-bad`` (skew 1.514 ns), graupel_pte's half of ``make clock-slew-bad`` (1.833 ns at
slow, 7 pins) and ``make clock-stage-bad`` (above). ``make spare-distance``, ``make scan-sim`` (8 chains, 0
failed) and ``make floorplan-check`` (18 checks, 0 failed) passed.

Not run or not passed
---------------------

- ``make clock-slew`` and ``make clock-slew-bad`` stop on graupel_pair. With the views of the last e6b85d0
  layout the pair's layout stopped in its ECO stage, setup at func_slow -0.211 ns on 35 endpoints (not
  traced), and it was not tried again on d29fae7, so the pair's half was not measured. graupel_pte's half was
  run through the same macros of ``mk/clock_slew.mk`` from a make file outside the repository.
- Sign-off was not run on these layouts, nor the grounded-fill check.
- The clock stage's slew check works on the placement estimate. The routed figures came within 0.02 ns of it
  either way (clk_reg on the last e6b85d0 layout read 0.189 ns routed against 0.172 ns), which is not a bound.
- ``make floorplan-check`` counts 60 spare flops apart at placement, where the pool has 80 and the stitch left
  all 80 out of the chains. That was not traced.
- Each search and stage ran once, with one seed.
