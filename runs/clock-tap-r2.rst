Clock transition at the register tap of release 2.0
===================================================

``make clock-slew`` on release 2.0's layout reads 0.282 ns at slow on ``clk_core_tap_buffer/A``, against the
constraints' 0.30 ns and 0.188 ns in release 1.3. The pin sits on the net that leaves the trunk, the split
net. In release 2.0 that net is driven by a ``sg13g2_buf_4`` and runs 917 um, because the tree builder made a
copy of the tap and put the two taps 811 um apart, and the trunk's sizing, which looks at latency alone, then
left a drive-4 buffer as the net's driver. In release 1.3 a ``sg13g2_buf_16`` drove 163 um there.

Runs
----

- OpenROAD 26Q2 on the final DEFs of the release 2.0 run (``build/r2/graupel_pte/6_final.def``) and of
  release 1.3's layout as release 1.3's tree builds it (``build/eco3/graupel_pte/6_final.def`` under
  ``build/r13``), each with its own ``parasitics/slow.spef`` and ``fast.spef`` and its release's functional
  constraints, read only. We reported the nets from the trunk's last stage to the leaf buffers, read the slew
  at every input pin of the clock nets, took each net's routed length and layers from the DEF, and then
  swapped the driver of the split net for a larger buffer with the routed parasitics left in place.
- The layout tool on 4 threads, running release 2.0's ``flow/cts.tcl`` (84a9133) on a copy of the release
  run's ``3_2_place.odb`` in our work folder: the trunk, the tap, the tree, the SRAM branch and the trunk's
  trim and padding, without the SRAM pins' padding and the repair that follow. The as-built run gives the
  same trunk, tap and copy, at the same places and sizes, as the release run. Four variants changed one thing
  each (below). Slews and latencies are the placement estimate at slow after the stage was saved and read
  again.

The scripts stayed in the work folder and are not committed. Nothing was routed from the variants.

The net
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - split net, slow corner, routed
     - release 1.3 (``clk_core_trunk_pad_0``)
     - release 2.0 (``clk_core_trunk_6``)
   * - driver
     - ``clk_core_trunk_pad_0_cell``, ``sg13g2_buf_16`` at (918, 374)
     - ``clk_core_trunk_6_buffer``, ``sg13g2_buf_4`` at (978, 340)
   * - loads
     - tap at (901, 382), SRAM root at (775, 393)
     - tap at (477, 412), its copy ``clone_1_clk_core_tap_buffer`` at (1,288, 386), SRAM root at (775, 393)
   * - routed wire
     - 163 um: Metal5 143, Metal4 20
     - 917 um: Metal5 815, Metal4 101, no non-default rule
   * - capacitance, wire and pins
     - 22 fF and 24 fF
     - 126 fF and 40 fF
   * - slew at the tap's input
     - 0.043 ns
     - 0.282 ns (copy 0.279, SRAM root 0.280)
   * - worst clock pin of the block
     - 0.188 ns, ``clkbuf_leaf_0_clk_core_tap/A``
     - 0.282 ns, ``clk_core_tap_buffer/A``

The stage ahead of the split net's driver is a ``sg13g2_buf_1`` in both releases, and the driver's input reads
0.128 ns in release 1.3 and 0.167 ns in release 2.0. Sign-off's own setup report of the release run shows the
same stage:

::

     1   24.9505    0.1666    0.2106    1.0173 ^ clk_core_trunk_5_buffer/X (sg13g2_buf_1)
     3  166.1431    0.2760    0.3923    1.4096 ^ clk_core_trunk_6_buffer/X (sg13g2_buf_4)
     3  135.0786    0.0812    0.2773    1.6869 ^ clk_core_tap_buffer/X (sg13g2_buf_16)

and ``reports/clock_slew_func.txt`` of the release run:

::

  slow worst 0.282 ns at clk_core_tap_buffer/A, limit 0.300 ns
  typ  worst 0.177 ns at clk_core_tap_buffer/A, limit 0.300 ns
  fast worst 0.116 ns at clk_core_tap_buffer/A, limit 0.300 ns

Cause
-----

The clock tree script draws the trunk as seven ``sg13g2_buf_16`` from the east edge to the core's centre and
puts the tap at the centre. The tree builder, which builds from the clock port, takes the trunk and the tap
into its own tree. It puts a buffer of its own on the port's wire, gathers the seven trunk buffers between x =
858 and 978 um, and in release 2.0 makes one copy of the tap, placing the tap at x = 477 um and the copy at x
= 1,288 um, each amid the three buffers that it drives. In release 1.3 it made no copy and left the tap at x =
901 um, so the split net stayed short. The drawn trunk exists in neither layout, and the physical notes'
description of it (section Clocks) is out of date.

The script then sizes each trunk buffer, and pads behind the last, for the registers' mean latency alone.
In release 2.0 sizing reached 2.404 ns against the 2.40 ns aim with six ``sg13g2_buf_1`` and a
``sg13g2_buf_4`` last, so no delay cell was added and the ``sg13g2_buf_4`` kept the split net. Release 1.3's
sizing ended at 2.452 ns, the padding then put a ``sg13g2_buf_16`` behind the last stage (2.394 ns), and that
buffer drove the split net. Nothing in the stage looks at slew, and the repair after it did not change the
split net, so the slew came down to where the builder put the taps. In our run of the stage the placement
estimate read 0.289 ns at the tap's input right after the trunk's sizing, and 0.300 ns on the saved stage.

Driver of the split net
-----------------------

On the routed release 2.0 layout, with its extracted parasitics left in place and only the driver's cell
changed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``clk_core_trunk_6_buffer``
     - its input (ns)
     - tap's input (ns)
     - copy, SRAM root (ns)
   * - ``sg13g2_buf_4``, as built
     - 0.167
     - 0.282
     - 0.279, 0.280
   * - ``sg13g2_buf_8``
     - 0.195
     - 0.165
     - 0.160, 0.161
   * - ``sg13g2_buf_16``
     - 0.245
     - 0.110
     - 0.102, 0.104

A stronger last stage alone moves the slew onto its own input, since the ``sg13g2_buf_1`` ahead of it drives
175 um. The bound therefore has to hold on every trunk net, not on the split net alone.

The clock tree stage again
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - variant
     - copies of the tap
     - driver of the split net
     - worst pin (ns)
     - register mean (ns)
   * - as built
     - 1
     - ``sg13g2_buf_4``
     - 0.300, tap input
     - 2.435
   * - tree builder told to copy no gate
     - 0
     - ``sg13g2_buf_4`` added by the padding
     - 0.175, first buffers below the tap
     - 2.436
   * - trunk and tap held in place (FIRM) before the tree
     - 0
     - ``sg13g2_buf_16``
     - 0.225, first buffers below the tap
     - 2.419
   * - every sizing and padding trial kept only with all pins from the port to the first buffers below
       the taps at or under 0.20 ns
     - 1
     - ``sg13g2_buf_8`` added by the padding
     - 0.189, tap input
     - 2.422
   * - held in place and bounded as above
     - 0
     - ``sg13g2_buf_16``
     - 0.225, first buffers below the tap
     - 2.416

A fifth run built the tree from the tap's net alone, which would leave the trunk as drawn. The builder then
made 149 buffers for 3,486 sinks, with 3.5 ns of slew at registers, and that way was dropped.

Holding the tap at the centre keeps the split net short, but the tap alone then drives its first level
across the core, and those inputs read 0.225 ns. The bound on each trial keeps the builder's copy and still
brings every pin to 0.19 ns or less. On release 2.0 the routed
slew at the tap's input came out 0.018 ns under the saved stage's estimate.

Rule for the derivative's tree
------------------------------

- ``flow/settings.tcl``: a clock slew aim of 0.20 ns at slow by the placement estimate (``clock_slew_aim``),
  two thirds of the constraints' 0.30 ns.
- ``flow/cts.tcl``: a sizing or padding trial of the trunk or of an SRAM driver is kept only if it brings the
  latency nearer its aim and leaves every input pin on the nets that the port's buffer, the trunk and its
  delay cells, the tap and any copies of it, and the SRAM branch drive at or under the aim. Where those pins
  are over the aim before a buffer is sized, the size nearest the latency aim among those that bring them
  under is kept. Each net is found from the clock port by query, so a copy or a buffer that the builder adds
  is covered too, and a delay cell's net counts though it is marked as a signal net.
- ``flow/cts.tcl``: after the repair, the stage reads the slew at every pin of both clock networks by the
  estimate and stops with an error when one is over the aim, naming the pin and its driver. Release 2.0's
  stage as built (0.300 ns at the tap's input) is the bad input on which it must be seen to fail.
- The trunk and the tap are not held in place, and the tree is built from the clock port as now.

This keeps the estimate at 0.19 ns or less on release 2.0's placement, where the routed figure came in lower
than the estimate. It was tried on release 2.0's placement only. The derivative has ten SRAM clock pins and
another floorplan, so ``make clock-slew`` on its routed layout is the check that counts.

Not checked
-----------

The variants were not routed, extracted or timed at the typical and fast corners, and the SRAM pins' padding
and the repair after the tree were not run on them. Register skew and insertion of the variants were not
compared beyond the mean above.
