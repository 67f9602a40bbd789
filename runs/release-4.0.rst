Release 4.0 run
===============

We cloned commit af6a09e into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_ARGS=--record`` on the default eight threads. After making the trees of releases 1.3, 2.0 and 3.0 it ran
two lanes side by side. One built release 1.3's final layout in release 1.3's tree (release 2.0's frozen start),
then built and signed off releases 2.0 and 3.0 in their trees with every own check, the proofs and
side-by-side runs of each against its predecessor and release 3.0's one-lane and late-take runs. The other built
release 4.0's graupel_pte from synthesis to GDS, its views, graupel_pair and the hand-off files, signed off
graupel_pte_r4 and graupel_pair_r4, and ran every own check of release 4.0 with its bad input, the power estimate
from its own sign-off run, the RTL check, the survivor cases and proofs, the locked benches on both releases'
RTL, the lane and late-take runs on them and the pair's drop by margin. The run took 69 minutes for
133 steps, none failed, and its largest process held 3.96 GB (the sign-off of graupel_pte_r2). The lane of
releases 2.0 and 3.0 took 69 minutes for 87 steps, and release 4.0's 42 minutes for 46 steps. All six
configurations gave SIGNOFF PASS.
``make release RELEASE_BARS="graupel_pte_r4 graupel_pair_r4"`` then ran release 4.0's two configurations
against the release bars (below).

The commits after af6a09e change the documents and records, make the release bars and ``make rebuild-check``
cover release 4.0, add a bounded check of one survivor to ``make signoff``, and give the committed views the
header line of those sources. No flow script, constraint,
RTL or bench changed.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - release
     - file
     - SHA-256
   * - 4.0
     - ``build/r4/graupel_pte/6_final.def``
     - e69bef5a46041242125f4f201018c181bd44617194b0bef7bc5a793c55aa8d3c
   * - 4.0
     - ``build/r4/graupel_pte/6_final.gds``
     - 5c133afe4aeedd477d033dccd00cee0816130df7bbd975cd861cd3230bffd58b
   * - 4.0, graupel_pair
     - ``build/r4/graupel_pair/5_final.def``
     - b5f702e3792fc31f33097f1941abb17b755325e88b7c8e35f769fd0ee651cf4f
   * - 4.0, graupel_pair
     - ``build/r4/graupel_pair/5_final.gds``
     - 8224f4759b89ce6e7e2fd28cca2e45e340db9c30e5849bd15158d754b7124940
   * - 3.0
     - ``build/r30/build/f150/graupel_pte/6_final.def``
     - 17a2cab1de5132734676895ef7b4c2f2b903843fad1983ba5af4430ab27ba9f3 (as in its release run)
   * - 2.0
     - ``build/r20/build/r2/graupel_pte/6_final.def``
     - 89f2ed642814eee48fb0370c6b709314c6c7c484af9c0c75d8c45c7e16e147ba (as in its release run)
   * - 1.3
     - ``build/r13/build/eco3/graupel_pte/6_final.def``
     - f61adc43a13cf9a36994e048284469e14718e5acd13bfcc5b49d7c65af29d7f0 (as in its release run)

Release 4.0's final DEF and GDS are byte for byte those of the development build of the same flow sources in
the working checkout, at eight threads and at four. ``build/r4/handoff/SHA256SUMS`` holds the sums of every
hand-off file, and sign-off's rebuilt check found the views in ``views/r4`` equal to those of this run.

Sign-off
--------

Sign-off's worst slacks (ns) of release 4.0's levels in both modes, on extracted parasitics with 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - configuration, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - graupel_pte_r4, func
     - +0.527
     - +2.403
     - +0.287
     - +0.090
   * - graupel_pte_r4, shift
     - +26.773
     - +28.087
     - +0.287
     - +0.090
   * - graupel_pair_r4, func
     - +0.313
     - +2.214
     - +0.541
     - +0.225
   * - graupel_pair_r4, shift
     - +26.069
     - +27.829
     - +0.541
     - +0.225

::

    SIGNOFF PASS graupel_pte_r2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS graupel_pair_r2: 30 passed; not applicable: frozen, goals, faults, record
    SIGNOFF PASS graupel_pte_f150: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS graupel_pair_f150: 30 passed; not applicable: frozen, goals, faults, record
    SIGNOFF PASS graupel_pte_r4: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS graupel_pair_r4: 30 passed; not applicable: frozen, goals, faults, record
    make signoff-earlier: 87 steps, 0 failed, 69 minutes
    make signoff-head: 46 steps, 0 failed, 42 minutes
    make signoff: two lanes, 69 minutes

graupel_pte_r4: 14,993 logic cells (buffers and ties aside), 21,121 placed cells, 430,477 um² of cells by
sign-off's count, die 1,312,200 um², wire 1,499.5 mm, static drop 0.210% on VDD and 0.102% on VSS, DRC and LVS
clean, the committed views equal to the rebuilt ones. Its worst setup path is ``u_measure.top[1]`` to
``u_measure.numerator[15]`` (+0.527 ns), whose launching register drives 48.4 fF over 226 um; the first pass's
worst, the divider's operand preparation, is now above +0.62 ns. The worst hold is a step of the ratio divider
and the ``smp_`` inputs (+0.090 ns at fast). graupel_pair_r4: the worst setup is u_ch1's ``cho_data[4]`` output
(+0.313 ns, at least +0.15 ns asked), the worst hold ``ch0_scan_in[0]`` into ``u_ch0`` (+0.225 ns), static drop
0.025% on VDD and 0.038% on VSS, DRC and LVS clean on the GDS of both blocks under the pair's grid. Releases 2.0
and 3.0 gave the figures of their own release runs again (graupel_pte_r2 +0.471 and +0.091 ns, graupel_pair_r2 +0.680 and +0.125 ns,
graupel_pte_f150 +0.414 and +0.090 ns, graupel_pair_f150 +0.342 and +0.193 ns). The sign-off records of all six are in
``runs/signoff.csv``.

Function
--------

- Benches locked in ``tb/`` (01a7af9) on the RTL and both netlists at 6.666 ns: graupel_pte 15 of 15 items,
  graupel_pair 16 of 16, gate-level runs 22 of 22 and 24 of 24 (each run from three random states and from
  ones, on the synthesized and the final netlist). Workload: 0 dropped pulses, first beat 442 clocks (at most
  584), the pair 336.
- Coverage: graupel_pte lines 99.813% and branches 98.545%, graupel_pair 99.064% and 96.881%. Mutants:
  graupel_pte 27 of 30 and 20 of 20 control, graupel_pair 28 of 30 and 17 of 20.
- The eight survivors are those of the survivor record of release 4.0. ``make survivor-proofs`` proved
  ``read_used0`` and ``history_pairs`` never reset equal to the RTL from reset (1.1 minutes), and
  ``survivor-proofs-bad`` found both control patches different. ``make survivors`` passed its 4 lockstep
  cases and ``survivors-bad`` its 38 (8.2 minutes).
- ``make bench-parts``: every run of both locked benches passes on release 2.0's RTL at 8.0 ns and on ``rtl/``
  at 6.666 ns (11 and 12 runs a level). ``bench-parts-bad``: every control patch is caught by every run named
  for it.
- ``make bench-lanes``: 10 of 10 runs at one lane and 11 of 11 at two; ``bench-take-late`` 11 of 11; their bad
  input, a pulse dropped while a buffer is free, fails 3 of 3 runs at one lane, 2 of 3 at two and 3 of 3 with
  the late take.
- ``make rtl-check``: ``rtl/`` equal to release 3.0's file for file, no change listed; ``rtl-check-bad`` fails.
- Release 3.0's proofs against release 2.0, side-by-side runs and cases, and one-lane and late-take runs ran in
  its tree and passed, as in its release run.

Power
-----

``make power-estimate`` on this run's own sign-off of graupel_pte_r4:

::

    sign-off power_mw 16.067, of which macros 3.668, rest 12.399
    estimate 21.837 mW (rest 12.399 + macros by joint states 9.438), goal 22.7 mW
    per clock of 6.666 ns: sign-off 107.1 pJ (macros 24.5), estimate 145.6 pJ (macros 62.9), goal 151.3 pJ
    PASS power_estimate

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - per clock of 6.666 ns, sign-off
     - release 4.0
     - first pass
     - release 3.0
   * - clock
     - 29.3 pJ
     - 29.9 pJ
     - 30.5 pJ
   * - sequential
     - 40.7 pJ
     - 40.5 pJ
     - 41.1 pJ
   * - combinational
     - 12.7 pJ
     - 12.5 pJ
     - 13.7 pJ
   * - macros
     - 24.5 pJ
     - 24.5 pJ
     - 24.4 pJ
   * - total
     - 107.1 pJ
     - 107.5 pJ
     - 109.8 pJ

graupel_pair_r4 draws 33.29 mW by sign-off (release 3.0's pair 34.11 mW). ``power-estimate-bad`` fails each bad
input for its reason.

Own checks
----------

Each check ran on this run's layout and on its bad input, on which it failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make clock-insertion``
     - 2.025 to 2.239 ns (1.9 to 2.7), skew 0.213 ns (0.6); SRAM clock pins 2.025 to 2.106 ns
   * - ``make clock-slew``
     - worst 0.206 ns at slow on clk_core (``clkbuf_0__00510_/A``), 0.204 ns on clk_reg; graupel_pair 0.070 ns
       and 0.170 ns, every pin, each corner and mode
   * - ``make spare-distance``
     - 37 clusters; spare gate 100.2 um worst, 43.7 um mean; spare flop 108.3 um worst, 50.7 um mean (120 um)
   * - ``make fill-bound-pte``
     - grounded fill: setup +0.331 ns at slow in func (at least +0.10), hold +0.076 ns at fast (at least 0.05)
   * - ``make scan-sim``
     - all 4,065 flops on the eight chains, the 74 spare flops on none, 8 chains shift
   * - ``make gated-flops``
     - 97.1% of 4,065 flops behind a clock gate
   * - ``make floorplan-check``
     - 18 checks, 0 failed, 0 open; 57.1% placed against the outline's 57.8% +- 2
   * - ``make fourstate``
     - both levels pass
   * - ``make pair-tm2``
     - closest wide TopMetal2 neighbour 22.24 um (5 um)
   * - ``make pair-flat``
     - chain paths within 3 ps of flat timing at both corners, crossings into clk_reg no looser than flat
   * - ``make ir-split``
     - 0.210% of graupel_pte's 2.50% and 0.038% of graupel_pair's 0.50%
   * - ``make pair-ir-margins``
     - worst margin cell 0.451 mV on VSS (0.038%, the clock feed's root buffer in the east margin); the rails
       next to the instances 0.161 mV at most
   * - pin checks (placement stage)
     - chain pins at one x on Metal4, pin sides and layers as specified

Release bars
------------

``make release RELEASE_BARS="graupel_pte_r4 graupel_pair_r4"`` ran each configuration against the release bars
into a folder of its own (``build/signoff/graupel_pte_r4-release`` and ``graupel_pair_r4-release``), in 21
minutes, beside the last steps of the earlier releases' lane::

    SIGNOFF PASS graupel_pte_r4: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS graupel_pair_r4: 31 passed; not applicable: frozen, goals, faults

Releases 2.0 and 3.0 passed the bars in their own release runs and were not run against them again here.

Rebuild check
-------------

After the run, the same clone was brought to af5892e, whose make files and records add release 4.0 to the
check, and ``make rebuild-check`` held the files that the run had built to the release records' sums (no
layout was built again, since every stage was current)::

    PASS      4.0  build/r4/graupel_pte/6_final.def
    PASS      4.0  build/r4/graupel_pte/6_final.gds
    PASS      3.0  build/r30/build/f150/graupel_pte/6_final.def
    PASS      3.0  build/r30/build/f150/graupel_pte/6_final.gds
    FAIL      1.0  build/r13/build/graupel_pte/6_final.gds
    FAIL      1.1  build/r13/build/eco1/graupel_pte/6_final.gds
    rebuild-check: 14 figures compared, 12 passed, 2 failed, 3 files unchecked (no figure in the record)

Every final DEF of releases 1.0 to 4.0 equals its record's sum, and so do the GDS of releases 3.0 and 4.0. The
two failures are the GDS of releases 1.0 and 1.1, whose writer put the time of writing into them, and the GDS
of 1.2 to 2.0 have no sum in their records; both stand in ``rebuild_gds`` in ``signoff/pending``, as before.

Failed or not done
------------------

- Failed: nothing in the run. ``make rebuild-check`` fails on the GDS of releases 1.0 and 1.1, as listed. Open
  items stand in ``signoff/pending``: ``floorplan_utilization_r4`` (57.1% placed against 53%, the chip's slot),
  and for releases 1.0 to 2.0 ``spare_distance``, ``floorplan_utilization_r2``, ``power_estimate`` and
  ``rebuild_gds``.
- ``make signoff-all`` and ``make release-all`` were not run; releases 1.0 to 1.3 were built here only as far as
  release 2.0's frozen start needs.
- Six of the eight survivors rest on the survivor records' arguments: ``guard_fill[2]``'s proof is undecided and
  five lie beyond what the equivalence tool can express. The bounded check of ``guard_fill[2]`` (26 steps from
  reset, ``make survivor-bounded``) was added after this run and is not part of it.
- The power figures are at the typical corner, and the macros' part of the estimate rests on the kit's typical
  access energies and on an RTL simulation of the workload.
