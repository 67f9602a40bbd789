Power baseline of release 1.3
=============================

Release 1.3 (``graupel_pte_eco3``, the handed-off layout) draws 21.03 mW on the testbench's workload, as
sign-off's power check measures it. This record splits that figure by kind, by unit and by macro, and counts
the macro accesses behind it, so that each power change of release 2.0 can be judged against it. The workload
is the run ``+test=workload`` of the locked testbench: one 512-sample capture every 600 clocks, 20 pulses, with
the chain idle. The check counts activity between the testbench's ``traffic_start_ns`` and ``traffic_end_ns``
(97,792 to 193,952 ns, that is 96,160 ns or 12,020 clocks of 8.0 ns), on the final netlist with its
parasitics, at the typical corner, in mode ``func``.

Runs
----

All on 2026-12-26 with 4 threads, in ``build/r2/power-baseline``:

- ``signoff run signoff/graupel_pte_eco3.toml --only power --out build/r2/power-baseline/signoff -j 4`` at
  b48baaf, 232 s. At 136f5c5 the same command stopped with ``SIGNOFF ERROR`` (two lists of open items). The
  check was then run through release 1.3's own make target in its tree
  (``make -C build/r13 release-signoff-graupel_pte_eco3 SIGNOFF_ARGS="--only power"``), and both runs wrote
  the same instance list to the last digit.
- ``make power-units`` on that run folder, and ``make power-units-bad``, in which the script fails on
  ``tests/cases/power_units_truncated`` (an instance list cut off in its sixth line).
- ``make macro-counts``, the workload run on release 1.3's patched RTL in the order of its design file, with
  ``tests/power/macro_count.sv`` bound into the design and ``tests/power/history_count.sv`` bound into the
  detector. It took under a minute and ended ``BENCH PASS``. ``make macro-counts-bad`` sees the count script
  refuse a run that the testbench failed (``tests/cases/macro_counts_failed_run``).
- ``make macro-counts-r2``, the same on release 2.0's ``rtl/`` as committed at b48baaf.

The make targets ran as ``make -f Makefile -f mk/power.mk TARGET``, since the Makefile did not include
``mk/power.mk`` yet.

The check's report::

    PASS  power        4 of 4 items passed, 232 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 97792 to 193952 ns of the run's 199647
    figures: power_mw=21.027

Every one of the 70,878 pins had its activity annotated. The figure agrees with release 1.3's sign-off record
(21.0268 mW).

Split
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - mW
     - share
   * - power_mw
     - 21.027
     - 100%
   * - internal
     - 17.992
     - 85.6%
   * - switching
     - 3.028
     - 14.4%
   * - leakage
     - 0.006
     - 0.0%
   * - clock
     - 3.419
     - 16.3%
   * - sequential
     - 5.744
     - 27.3%
   * - combinational
     - 1.447
     - 6.9%
   * - macro
     - 10.417
     - 49.5%

By unit
-------

``scripts/power_units.py`` reads the run's ``power/instances.tsv`` and its final netlist. The routed netlist is
flat. Registers, clock gates and the macros' tie cells keep their hierarchical names (``u_align.g_window[3]
.count[5]$_DFF_P_``), and the cells that the flow adds are named by kind (``clkbuf_leaf_*``, ``rebuffer*``,
``hold*``, ``scan_en_tree_*``, ``reset_tree_*``, ``spare_*``). Of the 21,572 cells that are neither fill nor
antenna, 9,898 carry no unit in their name (``_12345_``, ``remap*``, ``eco1_cell_*``). The script places each
of them with the unit whose registers or named nets its output feeds, in rounds back from the registers, and
those that feed nothing placed go with the unit that drives them. Every cell found a unit this way. Clock,
reset and scan pins are left out of the vote, because every register shares them. The unit figures therefore
rest on that placement, while the named groups are exact. The rows add to the run's figures: 21.027 mW in
all, with internal, switching and leakage each equal to the report's. A flop counts as gated when its clock,
traced back through buffers, leaves a clock gate.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 14 12 12 10

   * - unit
     - cells
     - placed by connection
     - flops (ungated)
     - flop mW
     - total mW
     - share
   * - u_sample_in
     - 97
     - 0
     - 49 (49)
     - 0.463
     - 0.463
     - 2.2%
   * - u_envelope
     - 1,980
     - 1,613
     - 185 (7)
     - 1.525
     - 2.170
     - 10.3%
   * - u_detector
     - 2,471
     - 1,616
     - 458 (73)
     - 1.228
     - 1.379
     - 6.6%
   * - u_measure
     - 3,684
     - 2,412
     - 662 (55)
     - 0.775
     - 0.866
     - 4.1%
   * - u_align
     - 4,069
     - 2,347
     - 877 (34)
     - 0.769
     - 0.882
     - 4.2%
   * - u_record
     - 1,318
     - 894
     - 248 (38)
     - 0.216
     - 0.221
     - 1.1%
   * - u_chain
     - 1,170
     - 470
     - 366 (37)
     - 0.285
     - 0.288
     - 1.4%
   * - u_regif
     - 1,019
     - 515
     - 349 (19)
     - 0.064
     - 0.064
     - 0.3%
   * - u_core_reset
     - 3
     - 0
     - 2 (2)
     - 0.011
     - 0.011
     - 0.1%
   * - u_cap0 macro, wrapper
     - 1, 184
     - 7
     - 33 (1)
     - 0.094
     - 4.098, 0.094
     - 19.9%
   * - u_cap1 macro, wrapper
     - 1, 186
     - 9
     - 33 (1)
     - 0.081
     - 4.165, 0.081
     - 20.2%
   * - u_tmpl macro, wrapper
     - 1, 276
     - 3
     - 65 (1)
     - 0.131
     - 1.797, 0.131
     - 9.2%
   * - u_ring0 to u_ring3, each macro, wrapper
     - 1, 179
     - 3
     - 33 (1)
     - 0.007
     - 0.089 to 0.090, 0.007
     - 0.5%
   * - clock tree buffers
     - 1,127
     - 
     - 
     - 
     - 3.049
     - 14.5%
   * - clock gates
     - 168
     - 
     - 
     - 
     - 0.369
     - 1.8%
   * - repair buffers
     - 2,316
     - 
     - 
     - 
     - 0.440
     - 2.1%
   * - spare cells
     - 360
     - 
     - 60 (6)
     - 0.071
     - 0.071
     - 0.3%
   * - reset tree, scan
     - 62, 359
     - 
     - 
     - 
     - 0.000
     - 0.0%
   * - sum
     - 40,879
     - 9,898
     - 3,519 (327)
     - 5.744
     - 21.027
     - 

The flop column adds to sign-off's sequential figure (5.744 mW), and the clock tree buffers and gates add to
its clock figure (3.419 mW). Of the tree's 3.049 mW the 874 leaf buffers take 1.980 mW, the trunk and branches
0.884 mW, the macros' clock buffers and delay cells 0.155 mW and the ``clk_reg`` tree 0.031 mW.

Macro accesses in the window
----------------------------

The counter samples each macro's ``A_CLK``, ``A_MEN``, ``A_WEN`` and ``A_REN`` at every rising clock edge, in
the edge's first region, so it sees what the macro samples. The wrappers drive all three at high polarity,
with ``A_MEN = enable & ~scan_en``, ``A_WEN = write`` and ``A_REN = ~write``, so an enabled clock is either a
read or a write. The counter writes running totals at every clock, and ``scripts/macro_counts.py`` takes the
window that the same run prints. The counter's enabled share of ``u_cap0`` (11,670 of 12,020 clocks,
0.970882) equals the ``A_MEN`` probability that sign-off's gate-level run annotated.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 12 12 12 12

   * - macro
     - reads
     - writes
     - enabled clocks
     - clock edges
     - reads per pulse
     - writes per pulse
     - enabled per clock
     - sign-off mW
   * - u_cap0
     - 3,860
     - 7,810
     - 11,670
     - 12,020
     - 193.0
     - 390.5
     - 0.971
     - 4.098
   * - u_cap1
     - 3,550
     - 8,145
     - 11,695
     - 12,020
     - 177.5
     - 407.2
     - 0.973
     - 4.165
   * - u_tmpl
     - 2,451
     - 0
     - 2,451
     - 12,020
     - 122.5
     - 0.0
     - 0.204
     - 1.797
   * - u_ring0 to u_ring3, each
     - 95
     - 95
     - 190
     - 12,020
     - 4.8
     - 4.8
     - 0.016
     - 0.089 to 0.090

Every macro's clock pin toggles in every clock of the window: the macros' clocks are not gated. Release 2.0's
``rtl/`` at b48baaf gives the same counts in every column.

The detector writes every envelope pair into every free capture buffer as pretrigger history, so that the
buffer that opens next already holds the pairs before its opening. The probe in the detector splits the
capture buffers' writes by cause. The macro writes follow these clocks by one clock, so the totals differ by
one.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - capture buffer writes
     - clocks
     - writes
   * - history, one buffer free
     - 10,462
     - 10,462
   * - history, both buffers free
     - 266
     - 532
   * - capture of an open pulse
     - 
     - 4,960
   * - all
     - 
     - 15,954

Estimate from the Liberty's energy per access
---------------------------------------------

These figures are estimates. The kit's typical Liberty gives each macro's clock pin an energy for each state of
its enables. We multiply them by the counts and divide by the window, leaving out the other pins' energy and
leakage.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 18 18

   * - macro
     - read (pJ)
     - write (pJ)
     - idle clock (pJ)
     - estimate (mW)
     - sign-off (mW)
   * - u_cap0, u_cap1 (512x32)
     - 36.0
     - 42.3
     - 0.32
     - 4.884, 4.915
     - 4.098, 4.165
   * - u_tmpl (512x64)
     - 68.9
     - 80.0
     - 0.35
     - 1.791
     - 1.797
   * - u_ring0 to u_ring3 (256x32)
     - 26.0
     - 33.4
     - 0.30
     - 0.096 each
     - 0.089 to 0.090

The template store and the ring agree with sign-off. The capture buffers do not. Their figures fit a check
that weighs the clock pin's states by the product of the probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``,
as if they were independent, although ``A_REN`` is the complement of ``A_WEN``. With ``u_cap0``'s probabilities
(0.9709, 0.6498, 0.3503) that weighting gives 4.02 mW for the clock pin alone, close to the check's 4.094 mW of
internal power, where the states of each clock give 4.87 mW. It books part of the clocks at the 47.6 pJ of a
read with write, and part at no energy. The power work is judged by the check, so a change to the capture
buffers should be estimated with the check's weighting: the clock pin's power is then the enabled share times
``w²·42.3 + w(1−w)·47.6 + (1−w)²·36.0`` pJ per clock, where ``w`` is the share of clocks with ``A_WEN`` high.

What the figures point at
-------------------------

- The macros take half of the power (10.42 mW), and the two capture buffers alone 8.26 mW (39%). Each is
  enabled in 97% of the clocks.
- The capture buffers take 15,955 writes in 12,020 clocks, and 10,994 of them (69%) are pretrigger history.
  A pulse uses only the pairs just before its opening (8 pairs in the workload, at most 31), while about 550
  are written per pulse. By the per-clock estimate the history writes take 4.8 mW. Left out altogether,
  split evenly between the buffers, they would take about 3.9 mW off the check's figure (estimate, by the
  check's weighting above). Whatever holds the history instead must cost less and must keep it for a pulse
  that opens right after a short one.
- Capture reads are 7,410 in the window, 370 per pulse for a 256-word capture, so each word is read about 1.45
  times. Each read left out saves at most 36 pJ, so 100 fewer reads per pulse would save about 0.75 mW
  (estimate). Note that a buffer that the engine releases sooner is free sooner, and a free buffer is written
  in every clock, so reads saved come back as history writes unless the history writes change too.
- The template store is read 122.5 times per pulse, about once for each of the 128 words of the workload's
  256-sample template, and takes 1.80 mW.
- Clock power is 3.42 mW. The leaf buffers take 1.98 mW. The macros' clock pins are not gated and toggle in
  every clock, though their idle clock costs only 0.3 to 0.55 pJ.
- 327 of the 3,519 flops (9.3%) are not behind a clock gate. All 49 of ``u_sample_in`` are among them (0.46 mW).
  They load in every clock by design, because the channelizer delivers a pair in nearly every clock. The
  detector has the most ungated flops (73).
- The envelope unit takes 2.17 mW, 1.53 mW of it in its 185 flops, which take a new pair in every clock
  because the detector needs the envelope whether a pulse is open or not.
- The target of 18.9 mW is 2.13 mW below this baseline.

Not run
-------

- Sign-off's other checks. Only ``--only power`` ran, so this record says nothing of timing or layout.
- Glitch power. The check's activity comes from a run without cell delays.
- The workload's activity at any corner but typical, and any run but ``+test=workload``.
- The unit figures for cells without a unit in their name rest on their placement by connection, which no
  other run has checked.
- The split of capture reads between the measurement rescan and the alignment unit. The counter sees only
  the macros' pins.
