Power of the 150 MHz derivative on the workload
===============================================

The derivative runs the locked bench's workload (``+test=workload +period_ns=6.666``) in the same clocks as
release 2.0: the traffic window holds 12,019 edges of clk_core at 6.666 ns (80,125 ns), against 12,020 at 8.0 ns
(96,160 ns). The goal is 22.7 mW, which is release 2.0's goal of 18.9 mW at the same energy per clock. We judge
the block in energy per clock (power times period), so that the two periods compare directly.

Both figures below come from the first full pass of graupel_pte on the RTL of 348c687, which has the register
stages added for 6.666 ns (4,065 flops against 3,649 before them).

Sign-off's figure and the estimate
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - graupel_pte
     - release 2.0 (mW at 8.0 ns)
     - release 2.0 (pJ a clock)
     - derivative (mW at 6.666 ns)
     - derivative (pJ a clock)
   * - sign-off ``power_mw``
     - 15.400
     - 123.2
     - 16.220
     - 108.1
   * - of which macros (sign-off)
     - 6.508
     - 52.1
     - 3.672
     - 24.5
   * - of which clock, sequential, combinational
     - 3.082, 4.429, 1.381
     - 24.7, 35.4, 11.0
     - 4.399, 6.086, 2.064
     - 29.3, 40.6, 13.8
   * - internal, switching, leakage
     - 12.645, 2.749, 0.006
     - 101.2, 22.0, 0.05
     - 12.256, 3.957, 0.007
     - 81.7, 26.4, 0.05
   * - macros by their counted joint enable states
     - 10.162
     - 81.3
     - 9.438
     - 62.9
   * - our estimate (sign-off less its macros, plus the counted macros)
     - 19.054
     - 152.4
     - 21.987
     - 146.6
   * - goal
     - 18.9
     - 151.2
     - 22.7
     - 151.3

Both figures meet the goal: sign-off's by 6.5 mW and the estimate by 0.7 mW, which is little. Per clock the
estimate is 5.8 pJ below release 2.0's. The macros take 18.4 pJ less (62.9 against 81.3 pJ): the halved
capture buffers write and read at 33.4 and 26.0 pJ against 42.3 and 36.0 pJ, and only the addressed half is
enabled. The logic takes 12.6 pJ more (83.7 against 71.1 pJ): the sequential part 5.2 pJ for the added
register stages, the clock tree 4.6 pJ, which also feeds them and ten macro clock pins, and the combinational
logic 2.8 pJ.

The first run of the chosen floorplan, on the RTL of e6b85d0 before the register stages, gave 14.832 mW by
sign-off and 20.601 mW by the estimate (98.9 and 137.3 pJ a clock), with the macros at 9.457 mW by their counts.
The register stages therefore cost about 1.4 mW, 9.3 pJ a clock.

Sign-off's macro figure (3.672 mW) is again far below the counted one (9.438 mW). As in release 2.0, its power
check weighs each macro's (``A_MEN``, ``A_WEN``, ``A_REN``) states by the product of the pins' probabilities, which
reads a capture half at 0.78 to 0.89 mW where its counted writes and reads give 1.83 to 1.98 mW. The product of
probabilities taken from our own counts gives 3.299 mW, and with the other input pins at their upper bound
(0.367 mW) it lands within 0.01 mW of sign-off's internal macro power (3.661 mW). The estimate is the figure we
hold to the goal.

Counts
------

Clocks of the 12,019 in the window by state (``A_MEN``, ``A_WEN``, ``A_REN``). No enable was x or z at an edge,
and only the states 000, 101 and 110 occur.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - macro
     - 000 (off)
     - 101 (read)
     - 110 (write)
     - joint (mW)
   * - u_cap0.u_macro_lower
     - 7,177
     - 921
     - 3,921
     - 1.936
   * - u_cap0.u_macro_upper
     - 7,472
     - 699
     - 3,848
     - 1.833
   * - u_cap1.u_macro_lower
     - 7,329
     - 687
     - 4,003
     - 1.894
   * - u_cap1.u_macro_upper
     - 7,110
     - 804
     - 4,105
     - 1.975
   * - u_tmpl.u_macro_lower
     - 9,587
     - 2,432
     - 0
     - 1.507
   * - u_tmpl.u_macro_upper
     - 12,000
     - 19
     - 0
     - 0.012
   * - u_ring0 to u_ring3, each
     - 11,829
     - 95
     - 95
     - 0.070

The workload's templates lie in the lower half of the template store, so its upper macro is read only 19
times. The capture writes split about evenly between the halves of each buffer.

Runs
----

- ``make power-estimate POWER_RUN=build/pass1/power ESTIMATE_DIR=build/pass1/estimate`` on the RTL of 348c687
  with the counter of ``tests/power/macro_states.sv``, simulation ending ``BENCH PASS`` (first beat 442 clocks,
  0 dropped), and ``PASS power_estimate``::

      sign-off power_mw 16.220, of which macros 3.672, rest 12.549
      estimate 21.987 mW (rest 12.549 + macros by joint states 9.438), goal 22.7 mW
      per clock of 6.666 ns: sign-off 108.1 pJ (macros 24.5), estimate 146.6 pJ (macros 62.9), goal 151.3 pJ

- ``signoff run signoff/graupel_pte_f150.toml --only power -D build=build/pass1/power-in --out build/pass1/power
  -j 4``: ``PASS power``, ``power_mw=16.220``, activity counted from 97,524 to 177,649 ns. On the pass's own final
  DEF the check stopped with an error, because the final netlist holds a buffer and a net of one name
  (``_02016__root``, the core reset tree's new root), which the check's netlist reader refuses. The run above
  reads a copy of that DEF with the buffer alone renamed ``_02016__root_buffer``, and is otherwise the pass.
- ``signoff run ... --only power -D build=build/lead/snap`` on the first run of the chosen floorplan, and ``make
  power-estimate`` on the RTL of e6b85d0 against it: 14.832 and 20.601 mW. A first attempt there stopped with an
  error, because the configuration named the workload run ``test=workload`` while every run now carries
  ``period_ns=6.666`` in its name. The configuration now names ``test=workload,period_ns=6.666``.
- ``make power-estimate-bad``: the good pair passes, and the counts without ``state3``, the enable of
  ``u_cap0.u_macro_lower`` at x in one clock and the run whose ten macro rows add to 4.0 mW against a
  ``macro_power_mw`` of 4.5 mW each fail with their own message.
- Release 2.0's figures are those of its release run (``runs/release-2.0.rst``, ``runs/power-changes.rst``).

Two things changed in the estimate for the derivative. The kit's cell models now come after the bench in the
file list, because their timescale of 1ns/10ps otherwise reached the bench and rounded its 3.333 ns half period
to 3.33 ns, which put the simulated window 72 ns short of sign-off's. And the window's clocks are counted from
the edges rather than divided out, since the window's whole-nanosecond ends fall between edges of a 6.666 ns
clock.

Not run: graupel_pair's power, and sign-off's power check on the pass's own DEF, which waits for the flow to
give the reset tree's root buffer a name of its own.

The first full pass of record
-----------------------------

The layout above was an earlier pass of the same RTL, built before the flow's spare pool and clock tree stage
changes. On the first full pass of record (``runs/f150-first-pass.rst``), ``make power-estimate
POWER_RUN=build/signoff/graupel_pte_f150`` gave:

::

    sign-off power_mw 16.610, of which macros 3.671, rest 12.939
    estimate 22.377 mW (rest 12.939 + macros by joint states 9.438), goal 22.7 mW
    per clock of 6.666 ns: sign-off 110.7 pJ (macros 24.5), estimate 149.2 pJ (macros 62.9), goal 151.3 pJ
    PASS power_estimate

Against release 2.0's 152.4 pJ a clock by the estimate, the derivative takes 149.2 pJ, 2.1% less, and 0.32 mW
under the goal. The macros' counted states are those of the earlier pass, since the RTL is the same.

Release 3.0
-----------

The closure changes (``runs/closure-f150.rst``) move wire and buffers: the five-stage trunk and the chain
output branch, the pair's single feed buffer, 68 scan taps, 422 held tie nets, the capture channels' limit and
the read registers' weight. On the closure layout of e81a192, ``make power-estimate
POWER_RUN=build/signoff/dev1/graupel_pte_f150`` read sign-off's run of that layout and gave:

::

    sign-off power_mw 16.467, of which macros 3.668, rest 12.799
    estimate 22.237 mW (rest 12.799 + macros by joint states 9.438), goal 22.7 mW
    per clock of 6.666 ns: sign-off 109.8 pJ (macros 24.4), estimate 148.2 pJ (macros 62.9), goal 151.3 pJ
    PASS power_estimate

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - graupel_pte, pJ a clock (mW)
     - release 2.0
     - first pass
     - release 3.0
     - goal
   * - sign-off ``power_mw``
     - 123.2 (15.400)
     - 110.7 (16.610)
     - 109.8 (16.467)
     - 151.3 (22.7)
   * - of which clock tree
     - 24.7 (3.082)
     - 30.9 (4.639)
     - 30.5 (4.582)
     - 
   * - of which sequential, combinational
     - 35.4, 11.0
     - 41.5, 13.8 (6.226, 2.073)
     - 41.1, 13.7 (6.165, 2.052)
     - 
   * - of which macros, sign-off's weighting
     - 52.1 (6.508)
     - 24.5 (3.671)
     - 24.4 (3.668)
     - 
   * - macros by their counted joint enable states
     - 81.3 (10.162)
     - 62.9 (9.438)
     - 62.9 (9.438)
     - 
   * - our estimate
     - 152.4 (19.054)
     - 149.2 (22.377)
     - 148.2 (22.237)
     - 151.3 (22.7)

The closure took 0.14 mW off both figures (0.9 pJ a clock): the clock tree 0.06 mW, the registers 0.06 mW
and the switching power 0.07 mW (3.989 against 4.055 mW), with 372 fewer placed cells (24,313 against 24,685,
mostly tie cells now shared) and 1.1% more routed wire (1,556,149 against 1,539,692 um, sign-off's figures). The
estimate meets the goal by 0.46 mW, and sign-off's figure by 6.2 mW. The release run's own figures are in
``runs/release-3.0.rst``.
