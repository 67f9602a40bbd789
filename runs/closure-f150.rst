Release 3.0 closure: chain output clock, pair feed and capture channels
=======================================================================

The first full pass (``runs/f150-first-pass.rst``) left graupel_pair's cho_ outputs at +0.051 ns of setup at
the slow corner, and -0.142 ns in a build whose ``rst_reg_n`` pin sat one track lower. The tree had put u_ch1's
chain output registers behind their clock gate and two levels of its tree, 0.28 ns after the registers' mean in
that build. Its global route also had its tightest spot in the middle of u_cap0's pin channel. This record
follows the runs that closed both by design, on the frozen netlist and outline.

Chain output registers
----------------------

``flow/cts.tcl`` now finds the registers that drive ``cho_valid``, ``cho_last`` and ``cho_data`` from the
output pins, walks up from each register's clock pin through the tree's buffers to the first cell that is
not one (``u_chain.u_out_gate`` for the 32 data registers), and moves that clock gate, or the register itself
where none is, off the tap tree onto a branch of its own, ``clk_core_chain``, driven from the register tap.
Each member is then padded to ``chain_latency_aim`` as the SRAM pins are. A tree buffer left without loads is
taken out.

The first run with the branch (chain aim 1.95 ns) put the group 0.30 ns ahead of the registers' mean, yet the
pair gained only 0.03 ns (+0.084 ns). The ECO stage had put hold buffers on the cho_ outputs and turned one
output buffer into a delay cell, since the block's cho_ outputs must hold against the registers' mean at the
fast corner (the limits' minimum output delay of 0 ns):

::

    cho_data[19] (output)   required 1.053   actual 1.144   slack 0.091 (MET)   hold, fast
    u_chain.cho_data[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1) ... output147/X (sg13g2_dlygate4sd1_1)

So the cho_ arc at slow is bounded below by about 2.55 times the hold floor at fast, which moves with the
registers' mean insertion. Three changes followed, each for a part of that:

- The tree alone came out over its aim (2.22 and 2.35 ns against 2.10 ns by the estimate in two builds), so
  the registers' mean, and the floor with it, followed where the tree landed. The trunk now has 260 um between
  buffers (five stages, 130 um and eight before), so that the registers reach the aim by padding: 2.087 ns.
- The pair fed each block's clock pin through a root buffer and a leaf buffer (0.309 ns). One root buffer now
  drives both clock pins (0.188 to 0.202 ns), and both clock pins still see the same arrival (skew 0.0001 ns).
- ``cho_data[1]``'s register also fed a far scan successor, and the shift path's hold repair put its delay cells
  on the shared net. The scan stitch now gives every flop that drives an output pin a buffer of its own for
  its successor (68 flops).

With the aim at 2.00 ns, the final form keeps the group clear of the 1.9 ns end of the insertion window.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - routed, slow corner, maximum RC
     - first pass (26dbbe7)
     - chain branch only
     - e81a192
   * - chain output registers' clock arrival
     - 2.234 to 2.321 ns
     - 1.939 to 2.111 ns
     - 2.030 to 2.135 ns, mean 2.043
   * - registers' mean (``make clock-insertion``)
     - 2.314 ns
     - 2.307 ns
     - 2.200 ns
   * - insertion, skew
     - 2.009 to 2.398 ns, 0.389 ns
     - 1.989 to 2.415 ns, 0.426 ns (trunk at 260 um, aim 1.95 ns)
     - 2.044 to 2.274 ns, 0.230 ns
   * - u_ch1's worst cho_ arc in the slow view
     - 3.115 ns (``cho_data[11]``)
     - 3.103 ns (``cho_data[1]``)
     - 2.962 ns (``cho_last``)
   * - graupel_pair's clock feed to the blocks' pins
     - 0.309 ns
     - 0.309 ns
     - 0.202 ns
   * - graupel_pair, cho_ setup at slow (flow's own timing)
     - +0.051 ns
     - +0.084 ns
     - +0.344 ns
   * - graupel_pair, hold at fast (flow's own timing)
     - +0.138 ns
     - +0.166 ns
     - +0.204 ns

The chain between the blocks stays met with the earlier launch. In the pair's views (``make pair-flat``'s
model timing of e81a192) u_ch0's cho_ outputs reach u_ch1's chi_ pins with at least +4.439 ns of setup at slow and
+0.314 ns of hold at fast, and flat timing agrees within 3 ps. The development sign-off of the pair on e81a192's
views (``build/signoff/dev1``) read +0.342 ns of setup at slow, the cho_ outputs the worst, and +0.193 ns of hold
at fast on ``rst_reg_n``, with every check passing but ``record``, which needs a run with ``--record``.

One build between these, with the scan taps but the trunk at 130 um, came out with the registers' mean at
2.444 ns (2.346 ns by the estimate), and the pair's ECO stage stopped at -0.059 ns of setup at slow. Its reports
were overwritten before the path was read, so the path is not given here.

In the flow's own timing of the pair, which leaves ``scan_en`` and ``test_mode`` free so that the pair repairs
their hold, the worst setup paths are now ``scan_en`` into both blocks at +0.134 and +0.144 ns: the view's
setup arc of ``scan_en`` to clk_core (2.0 to 2.3 ns) behind the pair's 2.8 ns of hold delay cells. Sign-off's
functional mode holds ``scan_en`` at 0, and its shift mode runs at 40 ns.

Tie nets at the turned macros
-----------------------------

The placement's macro tie step shares one tie cell among up to eight neighbouring tied pins of a macro, to
clear a Metal2 spacing marker between two tie nets at a turned capture macro's BIST pins. The next
``repair_design`` undid it for all 442 shared pins (``RSZ-9912 ... added 442``), and the marker came back
between ``A_BIST_ADDR[1]`` and ``A_BIST_ADDR[0]`` of ``u_cap0.u_macro_lower``. Routing the two nets again in
the ECO stage, twice, left it in place. The shared nets are now held (422 of them), and the ECO stage also
routes again the nets of any marker that the route stage left. The layout of e81a192 has no marker after
the route or the ECO stage.

Global route
------------

The global route of the first pass ended with no overflow, as every run of this flow does, since it stops on
any. The 4 tracks over on 4 gcell edges in its log are the state after the third of its extra iterations,
which the fourth cleared. Its tightest area was the middle of u_cap0's pin channel, (460.8, 417.6) to (489.6,
446.4) um at 102% of what detailed routing can fill, and 109% in the first run above. Cell area in a 70 x 65 um
window there (4,550 um²):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - before
     - with the channel limit
   * - global placement
     - 2,547 um² (56%)
     - 1,266 um² (28%)
   * - placement, after repair and legalization
     - 3,974 um² (87%)
     - 2,429 um² (53%)
   * - global route
     - 4,249 um² (93%)
     - 

The window holds the capture wrapper's half select, 48 tie cells and about 80 repair buffers, which the repairs
after global placement add to what the placer put there. ``flow/macros.tcl`` now puts a partial blockage of
``channel_density`` (50%) between the mouths of each channel that two macros' pins face, and ``flow/gplace.tcl``
removes it after global placement, since the legalizer read it as a hard blockage and emptied the channel
(placed WNS -0.036 ns in that trial). The global route of e81a192 starts with 5,509 tracks over on its first
routes (5,737 in the first pass), clears them in its extra iterations, and ends with no overflow; its tightest
area is (705.6, 417.6) to (734.4, 446.4) um, over u_cap1's lower column, at 95%, and no part of the die is over
100%.

Runs
----

Each run is ``make gds views`` and ``make pair-final`` at eight threads in ``build/f150``, from the stage that
changed. The flow changes are in 9885630 (channels), d7e1614 (chain branch and trunk), 3843dba (pair feed),
8e5b8e3 (scan taps), 5de5f20 (tie nets and marker nets) and e81a192 (read registers). Sign-off of the final layout
is the release run (``runs/release-3.0.rst``).

Not run: a build of each change alone, so the share of each in the pair's +0.29 ns is the estimate above.
