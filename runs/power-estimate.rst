Power estimate from the macros' joint enable states
===================================================

Sign-off's power check takes each macro's clock pin energy from the Liberty's ``A_CLK`` states (the ``when``
of ``A_MEN``, ``A_WEN`` and ``A_REN``), but it weighs each state by the product of the three pins' static
probabilities, as if they were independent signals. The wrappers drive the three pins from one enable and one
write bit, so they are not independent, and the check's macro figure moves with how the pins are tied rather
than with the accesses made. We therefore estimate the block's power with each macro's part counted in
simulation, and the rest taken from sign-off's power run.

Method
------

``make power-estimate`` runs the locked testbench's workload (``+test=workload``) on RTL with
``tests/power/macro_states.sv`` bound into the design. At every rising edge of each macro's ``A_CLK`` the
counter reads the three enables in the edge's first region and counts the clock in one of the 8 states of
(``A_MEN``, ``A_WEN``, ``A_REN``), or as unknown when any of them is x or z. It also counts the 0 to 1 and 1 to
0 toggles of the address, data, bit-mask and enable pins. ``scripts/power_estimate.py`` takes the window that
the run prints and then works as follows:

- Each macro's power is the sum over states of the clocks in that state times the typical Liberty's ``A_CLK``
  rise energy for it, divided by the window.
- The rest of the block is sign-off's ``power_mw`` less its ``macro_power_mw``, after the seven macros' rows
  of the run's instance list are checked to add to ``macro_power_mw`` and all rows to ``power_mw`` (within
  0.001 mW).
- The estimate passes only if it is at most ``POWER_LIMIT_MW`` (18.9 mW, the goal of release 2.0).

The script fails when an enable is x or z at a clock edge inside the window, when the counts lack a state or
a clock, when the Liberty lacks one of the 8 states, when the run's window differs from the power run's, or
when the run's rows do not add up. ``make power-estimate-bad`` runs it on ``tests/cases/power_estimate_bad``:
a counts file with ``state3`` left out, one with ``A_MEN`` of ``u_cap0`` at x in one clock of the window, and a
run whose macro rows add to 2.8 mW against a ``macro_power_mw`` of 3.3 mW. All three fail with their own
message, and the good pair beside them passes.

For comparison the script also weighs each state by the product of the pins' probabilities, with the
probabilities taken from the same counts.

Left out of the macros' part:

- The other input pins' internal energy. Counted toggles at the larger of each pin's two ``when`` energies
  give at most 0.156 mW for the seven macros in each run below.
- Macro leakage, 0.0012 mW for the seven (the Liberty's ``cell_leakage_power``).
- Switching power of the macros' output nets, which sign-off books on the macro rows (0.008 to 0.011 mW) and
  which therefore leaves the estimate with the sign-off macro figure.

The model difference
--------------------

The template store shows it most plainly. It does 2,451 reads in the window in every run below, and it is
never written. In release 1.3 and at 3044b9f the wrapper ties ``A_REN`` to the complement of the write bit,
so ``A_REN`` is high in every clock, and the product of probabilities gives the same figure as the joint
states. At bf8910e the wrapper drives ``A_REN = A_MEN & ~write``, so ``P(A_REN) = P(A_MEN) = 0.204``, and the
product weighs a read by 0.204 × 0.204 in place of 0.204.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 14

   * - u_tmpl
     - clocks in state 101 (read)
     - clocks in state 001 or 000 (idle)
     - joint states (mW)
     - product of probabilities (mW)
     - sign-off (mW)
   * - release 1.3
     - 2,451
     - 9,569 (001)
     - 1.791
     - 1.791
     - 1.797
   * - 3044b9f
     - 2,451
     - 9,569 (001)
     - 1.791
     - 1.791
     - 1.796
   * - bf8910e
     - 2,451
     - 9,569 (000)
     - 1.756
     - 0.365
     - 0.371

The joint states give 0.035 mW less at bf8910e, the idle clocks' 0.35 pJ each with ``A_REN`` high. Sign-off gives 1.425 mW less.

In all three runs the product of probabilities, with the other pins added at their upper bound, lands within
0.004 mW of sign-off's internal power for the seven macros (10.409 against 10.405, 8.928 against 8.925, and
6.503 against 6.499 mW). That fits the weighting described above, but the check's own method was not read.

Runs
----

All with the script, counter and make targets of ca837e0, each simulation under a minute and ending ``BENCH PASS``:

- Release 1.3: ``make power-estimate POWER_DIR=build/r2/estimate-r13 DESIGN=designs/graupel_pte_eco3.json
  POWER_RUN=build/r2/power-baseline/signoff``, on the patched RTL in ``build/r13/build/eco3/src/rtl`` and the
  baseline's sign-off power run of the release 1.3 layout (21.027 mW).
- 3044b9f: ``make power-estimate POWER_DIR=build/r2/estimate-3044 RTL_COMMIT=3044b9f
  POWER_RUN=build/r2/power-3044``, with the RTL, bench and design file taken from that commit, and sign-off's
  power run of that commit's layout (19.344 mW).
- bf8910e: the same with ``RTL_COMMIT=bf8910e POWER_RUN=build/r2/power-ren`` (17.207 mW). The RTL and benches
  are unchanged from bf8910e to a4bf7ce, so the counts hold there too, but no layout of a4bf7ce has had a
  power run.
- ``make power-estimate-bad POWER_DIR=build/r2/estimate-bad``, which passed.

Each of the three estimates is above the goal, so each ``make power-estimate`` failed, as it must::

    estimate 22.583 mW (rest 10.609 + macros by joint states 11.973), goal 18.9 mW
    estimate 20.772 mW (rest 10.409 + macros by joint states 10.363), goal 18.9 mW
    estimate 20.861 mW (rest 10.699 + macros by joint states 10.162), goal 18.9 mW

Counts
------

Clocks of the 12,020 in the window, by state (``A_MEN``, ``A_WEN``, ``A_REN``). No enable was x or z at an
edge in the window in any run, and the states 010, 011, 100 and 111 did not occur.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - macro and run
     - 000
     - 001
     - 101 (read)
     - 110 (write)
   * - u_cap0, release 1.3
     - 0
     - 350
     - 3,860
     - 7,810
   * - u_cap0, 3044b9f
     - 0
     - 2,610
     - 1,600
     - 7,810
   * - u_cap0, bf8910e
     - 2,610
     - 0
     - 1,600
     - 7,810
   * - u_cap1, release 1.3
     - 0
     - 325
     - 3,550
     - 8,145
   * - u_cap1, 3044b9f
     - 0
     - 2,404
     - 1,471
     - 8,145
   * - u_cap1, bf8910e
     - 2,404
     - 0
     - 1,471
     - 8,145
   * - u_ring0 to u_ring3 each, release 1.3 and 3044b9f
     - 0
     - 11,830
     - 95
     - 95
   * - u_ring0 to u_ring3 each, bf8910e
     - 11,830
     - 0
     - 95
     - 95

Estimate against sign-off
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - mW
     - release 1.3 estimate
     - sign-off
     - 3044b9f estimate
     - sign-off
     - bf8910e estimate
     - sign-off
   * - block
     - 22.583
     - 21.027
     - 20.772
     - 19.344
     - 20.861
     - 17.207
   * - rest of the block
     - 10.609
     - 10.609
     - 10.409
     - 10.409
     - 10.699
     - 10.699
   * - seven macros
     - 11.973
     - 10.417
     - 10.363
     - 8.935
     - 10.162
     - 6.508
   * - u_cap0
     - 4.884
     - 4.098
     - 4.045
     - 3.330
     - 4.036
     - 2.986
   * - u_cap1
     - 4.915
     - 4.165
     - 4.143
     - 3.450
     - 4.135
     - 3.142
   * - u_tmpl
     - 1.791
     - 1.797
     - 1.791
     - 1.796
     - 1.756
     - 0.371
   * - u_ring0 to u_ring3, each
     - 0.096
     - 0.089 to 0.090
     - 0.096
     - 0.089 to 0.090
     - 0.059
     - 0.002 to 0.003

Where they part, by state (joint states against the product of probabilities, mW, for the states that differ
by 0.001 mW or more):

- Capture buffers. The product puts part of the clocks in state 111 (read with write, 47.6 pJ), which never
  occurs, and takes them from 101 and 110. For ``u_cap0`` at bf8910e: 101 gives 0.599 against 0.164, 110 gives
  3.437 against 2.332, and 111 gives 0 against 0.403. In release 1.3 the same states give 1.445 against 0.536,
  3.437 against 2.168, and 0 against 1.315. The product is 0.77 to 1.13 mW low on each buffer in every run.
- Template store. Equal before the wrapper change. At bf8910e state 101 gives 1.756 against 0.358.
- Ring banks. Before the wrapper change, 101 gives 0.026 against 0.051 and 110 gives 0.033 against 0, so the
  totals differ by only 0.007 mW. At bf8910e, 101 gives 0.026 against 0 and 110 gives 0.033 against 0.001.

What the runs show
------------------

- By the joint states, the wrappers' change at bf8910e saves 0.201 mW on the macros (10.363 to 10.162 mW),
  the idle clocks' energy with ``A_REN`` high. Sign-off's macro figure fell 2.427 mW.
- The rescan change at 3044b9f saves 1.610 mW on the macros by the joint states (11.973 to 10.363 mW).
- The rest of the block is 10.409 mW in the 3044b9f layout and 10.699 mW in the bf8910e layout. These are two
  layouts, and this record does not split that difference.
- None of the three estimates meets the goal of 18.9 mW. The nearest, 3044b9f, is 1.87 mW above it.

Not run
-------

- The counts come from RTL, while sign-off's activity comes from its own gate-level run. They were compared
  only through ``u_cap0``'s enabled share in the power baseline of release 1.3.
- Glitch power, corners other than typical, and any run but ``+test=workload``.
- No power run of a layout later than bf8910e was estimated.
