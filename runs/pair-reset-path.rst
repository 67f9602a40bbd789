Reset path of the pair
======================

At graupel_pair the worst setup path at the slow corner runs from the ``rst_core_n`` port into the
``rst_core_n`` pin of both instances, in both releases. Sign-off reads +0.646 ns on release 1.0 and +0.973 ns
on release 1.1, and the release 1.1 record put the gain down to ECO 1's timing view. The view accounts for
0.022 ns of it. The other 0.305 ns come from the pair's own hold padding on the reset, where release 1.1 has
one shorter delay cell. The path that sets the view's arc is the reset bypass, which functional operation
does not use.

Runs
----

We timed the built layouts in ``build/graupel_pte``, ``build/eco1/graupel_pte``, ``build/graupel_pair`` and
``build/eco1/graupel_pair`` in the layout tool on 4 threads. They equal the release run's, and their
parasitics differ from it only in the date line. The scripts stayed in the work folder and are not committed.

- Each block's ``6_final.odb`` with its corner parasitics (``parasitics/slow.spef``, ``fast.spef``) and the
  views' functional constraints (``views/sdc/graupel_pte.func.sdc``, with ``scan_en`` and ``test_mode`` free as
  ``flow/views.tcl`` reads them), one corner a session. We reported the worst paths from ``rst_core_n`` to
  each endpoint, maximum and minimum, and checked that they give the views' arcs.
- Each pair as ``scripts/pair_chain_timing.tcl`` times it, with the views and flat through the block's
  final netlist and parasitics, at slow and fast, once with the test ports free and once held at 0 as
  sign-off holds them in functional mode. In both kinds the reset's input delay counts from the clock edge at
  the pair's port, as it does with the views. We reported the paths through ``u_ch0/rst_core_n``.

Our timing of the pair reads the pair's own extraction (``5_final.spef``), where sign-off extracts again, and
comes out 0.025 to 0.034 ns below sign-off's setup. ``u_ch1`` gives the same figures as ``u_ch0`` in
sign-off. We did not time the typical corner, nor the other three ports that the pair times against
``clk_core`` (``rst_reg_n``, ``scan_en``, ``test_mode``).

The block's arcs
----------------

Two paths inside graupel_pte set the views' arcs of ``rst_core_n`` against ``clk_core``. Each view's arc at
zero transition equals the path's figure to 0.1 ps.

- Setup: the port's two hold buffers and input buffer (``hold6522``, ``hold6677``, ``input82``), the reset
  bypass mux ``_10729_``, whose select is ``test_mode``, two buffers and six ``sg13g2_buf_1`` of the core reset
  tree (``reset_tree_654_0_50`` to ``reset_tree_654_0_26``), and ``_11187_`` (``sg13g2_o21ai_1``) into the
  enable of the clock gate ``u_regif.g_word_gate[5]``, which the reset holds open. The arc is the path's delay
  less the gate's clock insertion, plus its setup time. Recovery at the reset tree's flops (worst
  ``u_align.capture_read1``) comes 0.18 to 0.26 ns below it.
- Hold: the same three buffers into the reset pins of the synchronizer ``u_core_reset.stage[0]`` and
  ``[1]``. The arc is the synchronizer's clock insertion less the path's delay, plus its removal time.

Slow corner, from the block runs:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - setup arc
     - release 1.0
     - release 1.1
   * - ``input82`` (loads, delay)
     - 4, 0.180 ns
     - 2, 0.116 ns
   * - ``_10729_`` bypass mux
     - 0.233 ns
     - 0.194 ns
   * - six ``sg13g2_buf_1`` of the reset tree
     - 2.388 ns
     - 2.395 ns
   * - ``_11187_`` into the gate's enable
     - 0.312 ns
     - 0.374 ns
   * - port to enable, all stages
     - 3.679 ns
     - 3.646 ns
   * - gate's clock insertion, setup time
     - 1.847 ns, 0.254 ns
     - 1.858 ns, 0.273 ns
   * - setup arc (view, zero transition)
     - 2.0854 ns
     - 2.0613 ns

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - hold arc
     - release 1.0
     - release 1.1
   * - port to synchronizer reset pin, slow
     - 0.325 ns, through ``input82``
     - 0.452 ns, through ``input82`` and ``load_slew6693``
   * - synchronizer's clock insertion, removal time, slow
     - 2.502 ns, -0.209 ns
     - 2.508 ns, -0.207 ns
   * - hold arc, slow (view, zero transition)
     - 1.9679 ns
     - 1.8487 ns
   * - hold arc, fast (view, zero transition)
     - 0.8490 ns
     - 0.8046 ns

The reset tree, its cells and their places are the same in both layouts, and the view writer reproduces the
paths. What changed is the reset's load behind the port buffer. ECO 1 copied a bypass mux into the enable
cone of the counters' clock gates (``eco1_cell_209``, 90 um west of the port) and joined it to ``net82``, the
reset behind ``input82``. The ECO's repair, which may act on the new cells' nets, then put ``load_slew6693``
(``sg13g2_buf_2``) on that net ahead of the synchronizer, ``load_slew4087`` and the new mux. ``input82`` now
drives two loads instead of four, so the bypass reaches the reset tree 0.10 ns sooner. The last stage is
0.06 ns slower into a heavier enable net (24 fF against 19 fF) and the gate's setup time 0.02 ns longer, which
leaves the setup arc 0.024 ns lower. The synchronizer's reset comes one buffer later, so the hold arc is
0.119 ns lower at slow and 0.044 ns lower at fast.

The pair
--------

The pair's budget on ``rst_core_n`` counts from the clock at its own port, while the view's hold arc holds the
block's 1.07 ns of insertion at fast. The pair's flow therefore pads the reset with delay cells until hold at
fast reaches its 0.15 ns repair margin. With the 0.044 ns lower arc of release 1.1 the repair ended on a
``sg13g2_dlygate4sd2_1`` where release 1.0 has a fifth ``sg13g2_dlygate4sd3_1``. At fast that cell is 0.119 ns
shorter, and on the extracted layout release 1.0 would read about 0.145 ns with it, under the margin. The
repair works on estimated wires, so this explains its choice rather than replaying it. At slow the cell is
0.298 ns shorter, which is most of the gain.

Sign-off's path at slow, and our timing (model with the views, flat through the netlists):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``rst_core_n`` into ``u_ch0``
     - release 1.0
     - release 1.1
   * - delay cells on the reset, slow (sign-off)
     - 5 x ``dlygate4sd3``, 2.986 ns
     - 4 x ``dlygate4sd3`` and 1 x ``dlygate4sd2``, 2.688 ns
   * - arrival at ``u_ch0/rst_core_n`` (sign-off)
     - 5.250 ns
     - 4.945 ns
   * - view's setup arc on the path (sign-off)
     - 2.1452 ns
     - 2.1227 ns
   * - setup slack, slow (sign-off)
     - +0.646 ns
     - +0.973 ns
   * - setup slack, slow, model and flat with the test ports free
     - +0.612, +0.610 ns
     - +0.948, +0.947 ns
   * - setup slack, slow, flat with test mode off (recovery at ``u_core_reset.stage[0]``)
     - +4.354 ns
     - +4.534 ns
   * - hold slack, fast, model and flat
     - +0.264, +0.265 ns
     - +0.186, +0.187 ns (sign-off +0.162)
   * - crossing into ``u_regif.u_core_alive_sync.meta`` (``clk_reg``), slow, model and flat
     - +2.454, +1.613 ns
     - +2.624, +1.783 ns

Of the 0.327 ns, 0.305 ns is the earlier arrival, of which 0.298 ns is the delay cell, and 0.022 ns the lower
setup arc at the path's transitions.

Findings
--------

- Nothing needs fixing for sign-off. The block's arcs moved by 0.024 ns (setup, slow) and 0.044 ns (hold,
  fast), and the pair's figure follows the step of one delay cell in its hold padding, so it can move by about
  0.3 ns at a rebuild of the pair with no change in the block.
- The pair's worst functional setup path belongs to test mode. The views keep the test ports free, so the
  reset bypass arc stands in functional timing too. With test mode off, flat timing gives the pin +4.53 ns.
- The views are optimistic on the crossing from ``rst_core_n`` into ``clk_reg``, by 0.84 ns at slow and 0.35 ns
  at fast. The view's setup arc against ``clk_reg`` subtracts the ``clk_reg`` insertion of the synchronizer,
  and the pair bounds the crossing without clock latency, so the insertion is never added back. Flat timing
  still gives +1.78 ns. We did not time ``rst_reg_n``, ``scan_en`` and ``test_mode``, whose arcs against
  ``clk_reg`` the views write the same way. A chip that bounds these crossings through the views should
  allow for the insertion.
