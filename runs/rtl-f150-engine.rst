Engine pipelining for 150 MHz
=============================

The measurement and alignment engine (``pte_measure``, ``pte_align``, ``pte_divider``) was taken from release
2.0 to ``clk_core`` at 6.666 ns. Its worst paths came from release 2.0's routed layout re-timed at 6.666 ns
(slow corner, extracted), and each change below names the path that asked for it. The function is release 2.0's
and only cycle timing inside the engine moved. The locked testbench passed at 6.666 ns on every commit (15 of 15
items, no pulse dropped, 20 reported, first beat 439 to 442 clocks against release 2.0's 438).
``pte_divider`` is unchanged.

How the paths were judged
-------------------------

After each change we ran ``make synth`` and timed its netlist with our own OpenSTA script (not in the
repository): the slow Liberty of the cells and of both 256-word macros, ``constraints/graupel_pte.func.sdc``
with its 5% derates, ideal clocks and 3 fF of wire for every sink pin. The wire figure was checked on release
2.0's own netlist against the routed figures above. Arithmetic inside one unit came out 0.07 to 0.3 ns worse than
the layout on the product and the divider step and up to 1 ns worse on the radix-4 step and the ratio path, which
repair upsized. Paths with long wires came out 0.7 to 1.1 ns better than the layout (``job_head`` from the
detector into the division, the state decode into the backward start address), and paths into the macros'
address and enable pins 4 ns better, since the netlist has no hold delay cells, no early SRAM clock and no wire
across the die. Every path that crosses units or ends at a macro pin was therefore registered at its receiving
end whatever its synthesized slack.

We did not time the netlist with propagated clocks. Each clock gate of the synthesized netlist drives its
registers unbuffered and the root net has about 3,600 sinks, so propagated clocks put the gated registers 0.5 to
0.85 ns after the ungated ones. The layout's tree balances them instead, and a gated capture there arrives up to
0.33 ns early. A path into a gated register would have been credited with time that it does not have.

Synthesis spends any slack that the RTL gives it. ``make synth`` meets its own layout estimate by 0.01 to
0.06 ns at every commit, and the path that a change shortened came back as a smaller, slower structure (the
two-stage product, for example, was built as a ripple and is the latest path of the estimate at 4d853f2).
The slack of the ``make synth`` netlist therefore says more about the synthesis target than about the RTL. To
see the RTL's own depth we also synthesized privately with the same script and synthesis's layout estimate
lengthened by 25% between registers, and by 15, 20, 35 and 50%.

Paths
-----

Slacks in ns at the slow corner. Release 2.0 is its routed layout re-timed at 6.666 ns. The other columns are our
script on the netlist of ``make synth`` and of the 25% derated synthesis, at e6b85d0 (before) and d910a15
(after). After a change the path's name moves to its new registers, given in the change column.

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 8 8 8 8

   * - path (release 2.0)
     - r2.0 routed
     - change (commit)
     - synth before
     - synth after
     - 25% before
     - 25% after
   * - ``u_detector.job_head`` -> ``u_measure.top``
     - +0.130
     - job registered at the take, division loads in its own clock (57879ea)
     - +0.87
     - +2.22
     - +1.60
     - +2.16
   * - ``u_measure.top`` -> ``divide_rem``
     - -0.690
     - three trial differences side by side (57879ea)
     - +0.27
     - +0.17
     - +1.76
     - +1.16
   * - ``u_measure.state`` -> ``back_addr``
     - +0.123
     - start address formed in the load clock (57879ea)
     - +1.16
     - +3.24
     - +1.66
     - +3.02
   * - ``u_measure.state`` -> ``u_fraction.divisor``, ``remainder``
     - -0.863, -0.711
     - operands into ``numerator``, ``denominator`` by ``prepare_job`` (05f0fe8)
     - +0.15
     - -0.24
     - +1.25
     - +1.25
   * - ``u_measure.state`` -> ``ratio_ok``, ``ratio_num``
     - -0.500, -0.272
     - select by ``droop_next`` (668db5f)
     - -0.24
     - -0.21
     - +1.23
     - +1.15
   * - ``u_measure.fraction_chain`` -> ``rec_width``, ``rec_rise``
     - -0.181
     - ``rise_span``, ``width_span`` in ALIGN (fce4710)
     - +0.44
     - +1.05
     - +1.24
     - +1.55
   * - ``u_measure.state`` -> ``u_cap0``, ``u_cap1`` address and enable
     - -0.242
     - ``read_request``, ``request_addr`` (21f9355)
     - +2.51
     - +4.13
     - +2.87
     - +4.09
   * - ``u_measure.fraction50`` -> ``u_align.g_lane.step``
     - -0.858
     - product in two stages from ``g_lane.fraction`` (68be049)
     - +0.12
     - -0.10
     - +1.10
     - +1.08
   * - ``u_align.k_count`` -> ``g_window.count``, and the take into the windows
     - -0.330
     - ``write_window``, ``write_count``, ``window_clear`` (4d853f2)
     - -0.01
     - +2.29
     - +1.45
     - +2.34
   * - ``u_tmpl.select_upper`` -> ``u_align.miss`` (from the 25% synthesis at 4d853f2)
     - 
     - masks registered as ``upper_limit``, ``lower_limit``; read half by ``read_upper`` (d910a15)
     - +1.19
     - +4.69
     - +1.87
     - +4.25
   * - ``u_measure.u_ratio.divisor`` -> ``remainder``
     - -0.088
     - none
     - +0.35
     - +0.16
     - +1.25
     - +1.38
   * - ``u_measure.top`` -> ``level90``
     - +0.287
     - none
     - +0.23
     - +0.72
     - +1.03
     - +1.27

In the derated synthesis the latest path of synthesis's own estimate was ``u_measure.state`` ->
``u_fraction.remainder`` at e6b85d0 (missed by 0.04 ns at 20% and 0.07 ns at 35%), and ``job_head`` ->
``divisor3`` at 50%. With the engine's cuts in, at 50%, it was the first product stage while the measurement
unit's fraction register still fed both lanes, and once each lane had its own copy, ``width_span`` and the
alignment's slope, single 17-bit subtractions level with the envelope's squares. At d910a15 with 15% and 25%
it is the ring macro's read into its wrapper register, and no engine path of our script is below +0.5 ns (15%)
or +1.0 ns (25%).

With ``make synth`` as it stands, the engine's worst paths in our script are ``prepare_job`` -> ``denominator``
(-0.24), ``droop_next`` -> ``ratio_ok`` (-0.21), ``g_lane.fraction`` -> ``product_low`` (-0.10) and the
fraction divider's step (-0.09), each a single mux and subtraction that synthesis built to just meet its estimate.
The +0.3 ns aim is not met on that netlist, and no RTL change will meet it while synthesis aims at the whole
period. Lengthening synthesis's estimate by 15% met it on every engine path with fewer cells (15,359 against
15,958, 888,032 um\ :sup:`2`). That setting belongs to the synthesis script and is a change of its own.

Cells and area
--------------

From ``make synth`` at each commit, with the ten macros (582,269 um\ :sup:`2`) in the area.

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - registers
     - area (um\ :sup:`2`)
     - synthesis's estimate
   * - e6b85d0 (before)
     - 14,837
     - 3,649
     - 869,796
     - met by 0.06 ns
   * - 57879ea division
     - 14,990
     - 3,695
     - 872,977
     - met by 0.04 ns
   * - 05f0fe8 fraction operands
     - 14,969
     - 3,730
     - 874,485
     - met by 0.05 ns
   * - 668db5f ratio select
     - 14,960
     - 3,731
     - 874,201
     - met by 0.02 ns
   * - fce4710 spans
     - 14,950
     - 3,765
     - 876,152
     - met by 0.01 ns
   * - 21f9355 read request
     - 15,040
     - 3,779
     - 877,076
     - met by 0.03 ns
   * - 68be049 two-stage product
     - 15,136
     - 3,896
     - 882,828
     - met by 0.01 ns
   * - 4d853f2 window write
     - 15,158
     - 3,908
     - 883,989
     - met by 0.05 ns
   * - d910a15 mask registers
     - 15,958
     - 3,973
     - 891,761
     - met by 0.02 ns

The block gained 324 registers (3,649 to 3,973) and 21,965 um\ :sup:`2` of area (+2.5%). The last commit added 65
registers but 800 cells, most of them synthesis's own choice on paths outside the engine: the same RTL
synthesized with the 15% derate gave 15,359 cells and 888,032 um\ :sup:`2`.

First placement
---------------

Once the derivative's floorplan (the turned arrangement) was on main at 57a6174, we placed the engine's commits
on it with ``make place THREADS=4`` in a scratch tree: main alone, main with the eight RTL commits, and the same
with synthesis's estimate lengthened by 15%. The flow's figure is its own report after the placement stage's
repair (ideal clocks, scan flops, clock gates, 5% derates, full uncertainty, the chain's pin budgets). The engine
column is our script on the placed DEF with placement parasitics, worst path that starts or ends in
``u_measure`` or ``u_align``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 12 30

   * - netlist
     - utilization
     - placed WNS (before sizing)
     - engine worst
     - engine path
   * - e6b85d0 (main at 57a6174)
     - 52.8%
     - +0.278 (-1.31)
     - +0.124
     - ``word_valid`` -> ``u_fraction.remainder``; ``top`` -> ``divide_rem`` +0.208, ``fraction50`` -> ``step`` +0.252
   * - d910a15
     - 52.0%
     - +0.367 (-0.75)
     - +0.163
     - ``prepare_job`` -> ``denominator``; every other engine path +0.31 or more
   * - d910a15, estimate lengthened 15%
     - 52.4%
     - +0.381 (-0.42)
     - +0.312
     - ``top`` -> ``numerator``; no path of the block below +0.31

Before sizing, the worst paths at e6b85d0 were ``u_ring0``'s enables (-1.31) and ``u_measure.top`` (-1.07, the
radix-4 step). At d910a15 they are ``u_detector.sts_drop_count`` (-0.75) and ``u_chain.cho_data`` (-0.65), outside
the engine. The first placement is inside the 5% target (-0.33 ns) in all three.

The tree with the eight RTL commits then ran on from the placed stage with ``make gds THREADS=4`` (2 minutes 39
seconds). After the ECO stage it reads +0.440 ns of setup at slow and +0.090 ns of hold at fast in the functional
mode, with 0 router markers, against +0.334 and +0.090 ns for e6b85d0 in the floorplan's own record.

.. list-table::
   :header-rows: 1

   * - stage (d910a15)
     - setup at slow (ns)
     - hold at fast (ns)
   * - placement
     - +0.367
     - 
   * - clock tree
     - +0.264
     - +0.059
   * - global route
     - +0.456
     - +0.062
   * - route
     - +0.406
     - +0.084
   * - ECO stage
     - +0.440
     - +0.090

Schedule
--------

Measured with a probe on the engine's states around the locked testbench, at 6.666 ns (runs ``lengths``,
``workload``, ``throughput`` and ``random`` with seed 1), at e6b85d0 and d910a15. Clocks from the take, which
comes 5 clocks after pulse end with the engine idle (the workload's first beat is 437 clocks after the take and
442 after pulse end).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step, clocks from the take (N template positions tested)
     - e6b85d0
     - d910a15
     - bound
   * - first rescan decision
     - 11
     - 12
     - 
   * - rescan to the kick
     - L/2 + 4
     - L/2 + 5
     - 
   * - kick to ``align_start`` (R50's fraction)
     - 7
     - 8
     - 
   * - alignment pass, ``align_start`` to ``align_done``
     - N/2 + 12
     - N/2 + 13
     - 
   * - ``align_done`` to ``rec_valid``, then to the engine free
     - 3, 6
     - 3, 6
     - 
   * - ``eng_release`` with N = L (L = 34: 69 and 73)
     - L + 35
     - L + 39
     - 
   * - engine free with N = L (L = 34: 77 and 81)
     - L + 43
     - L + 47
     - L + 88
   * - ``rec_valid`` and engine free for L of 2 to 24 (fractions last)
     - L/2 + 46, L/2 + 52
     - L/2 + 52, L/2 + 58
     - L + 88
   * - first beat after pulse end with N = L and the chain idle (d910a15, L = 100: 157)
     - L + 53
     - L + 57
     - L + 72
   * - workload's first beat (FIGURE first_beat_cycles, L = 514)
     - 438
     - 442
     - 584

The derivative adds four clocks on the long path (division, rescan request, R50's operands, lane product) and six
for the shortest captures, whose record waits for the fourth fraction.

The specification's section *Engine schedule* gives the derivative's schedule from these runs.

Checks
------

At d910a15, ``signoff run signoff/graupel_pte_f150.toml --only lock,design,bench,coverage,mutants`` passed every
item (coverage 3 of 3, mutants 2 of 2), and ``signoff run signoff/graupel_pair_f150.toml --only
lock,design,bench`` passed 16 of 16 (first beat 336 clocks, pulse interval 600). The mutant run left three
survivors: release 2.0's two (``u_regif.u_ack_sync.meta`` and ``u_detector.history_pairs`` never reset) and
``u_measure.read_used0`` never reset, the new rescan tag. No test can catch that one: a tag that comes up set
only reaches the found flags, word counts and data registers of the rescan, which the next take clears or the
first word overwrites, and it drains within four clocks of reset, long before a capture can close.

Not run
-------

- The equivalence proof, since both units changed their registers. The side-by-side run against release 2.0's RTL
  is not part of this change.
- LANES = 1 is not in the sign-off configuration. We ran the locked testbench privately on copies of the RTL
  with LANES = 1, at e6b85d0 and at d910a15. Nine of the eleven runs pass on both. ``workload`` fails the
  first-beat bound on both (827 and 823 clocks for L = 514, as one lane makes each pass 2L clocks), and
  ``registers`` fails on both with a record that the model does not expect (record 37 at e6b85d0, record 17 at
  d910a15, in the same fields). The derivative is therefore no worse than release 2.0 at one lane, but that
  ``registers`` failure is open for both.
