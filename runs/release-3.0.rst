Release 3.0 run
===============

We cloned commit a000640 into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_ARGS=--record`` on the default eight threads. It built release 1.3's final layout in release 1.3's tree
(release 2.0's frozen start), built and signed off release 2.0 in its own tree with every own check, then built
release 3.0's graupel_pte from synthesis to GDS, its views, graupel_pair and the hand-off files, ran the
proofs and side-by-side runs against release 2.0, the one-lane and late-take runs, signed off
graupel_pte_f150 and graupel_pair_f150, and ran every own check of release 3.0 with its bad input, the power
estimate from its own sign-off run, the survivor cases and the proposed benches. It took 107
minutes, 91 steps, none failed, and its largest process held 3.21 GB. All four
configurations gave SIGNOFF PASS. ``make release RELEASE_BARS="graupel_pte_f150 graupel_pair_f150"`` then ran
release 3.0's two configurations against the release bars (below).

The commits after a000640 change only documents, records, the README and its picture.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - release
     - file
     - SHA-256
   * - 3.0
     - ``build/f150/graupel_pte/6_final.def``
     - 17a2cab1de5132734676895ef7b4c2f2b903843fad1983ba5af4430ab27ba9f3
   * - 3.0
     - ``build/f150/graupel_pte/6_final.gds``
     - 4c48b06f1a1f91ccdeafa8f69bd1bf0b8e8d279bbd6f2b5cb1f02781b5d246ce
   * - 3.0, graupel_pair
     - ``build/f150/graupel_pair/5_final.def``
     - 9a6c4df3638c3046b362aeaa62f757f3c4168363319fc7c59cfc51235ace33ab
   * - 3.0, graupel_pair
     - ``build/f150/graupel_pair/5_final.gds``
     - 350f6d3b87e580217f3234673567f527ba108da7536895a564f145df1c74131b
   * - 2.0
     - ``build/r20/build/r2/graupel_pte/6_final.def``
     - 89f2ed642814eee4... (as in its release run)
   * - 1.3
     - ``build/r13/build/eco3/graupel_pte/6_final.def``
     - f61adc43a13cf9a3... (as in its release run)

Release 3.0's final DEF and GDS are byte for byte those of the development build of the same flow sources
(e81a192, ``build/f150`` of the working checkout). The GDS is now written without time stamps, so its sum is
the release's own and a rebuild can be held to it. ``build/f150/handoff/SHA256SUMS`` holds the sums of every
hand-off file; sign-off's rebuilt check found the views in ``views/f150`` equal to those of this run.

Sign-off
--------

Sign-off's worst slacks (ns) of both levels in both modes, on extracted parasitics with 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - configuration, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - graupel_pte_f150, func
     - +0.414
     - +2.327
     - +0.280
     - +0.090
   * - graupel_pte_f150, shift
     - +26.701
     - +28.139
     - +0.280
     - +0.090
   * - graupel_pair_f150, func
     - +0.342
     - +2.206
     - +0.565
     - +0.193
   * - graupel_pair_f150, shift
     - +26.147
     - +27.960
     - +0.565
     - +0.193

::

    SIGNOFF PASS graupel_pte_r2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS graupel_pair_r2: 30 passed; not applicable: frozen, goals, faults, record
    SIGNOFF PASS graupel_pte_f150: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS graupel_pair_f150: 30 passed; not applicable: frozen, goals, faults, record
    make signoff: 91 steps, 0 failed, 107 minutes

graupel_pte_f150: 14,993 logic cells (buffers and ties aside), 455,093 um² of cells, die 1,421,095.7 um² (the
locked goal 1,421,094.7 to 1,421,096.7), static drop 0.283%, DRC and LVS clean, the committed views equal to the
rebuilt ones. graupel_pair_f150: the worst setup is u_ch1's ``cho_last`` output (+0.342 ns, +0.051 ns in the first
pass), the worst hold ``rst_reg_n`` into both blocks (+0.193 ns), static drop 0.059%, DRC and LVS clean on the
GDS of both blocks under the pair's grid. Release 2.0 gave the figures of its own release run again
(``runs/release-2.0.rst``): setup +0.471 and +0.680 ns, hold +0.091 and +0.125 ns. The sign-off records of all
four are in ``runs/signoff.csv``.

Function
--------

- Benches on the RTL and both netlists at 6.666 ns: graupel_pte 15 of 15 runs, graupel_pair 16 of 16, gate-level
  runs pass. Workload: 0 dropped pulses, first beat 442 clocks (at most 584), the pair 336.
- Coverage: graupel_pte lines 99.8% and branches 98.3%, graupel_pair 98.9% and 96.0%. Mutants: graupel_pte 27
  of 30 and 20 of 20 control, graupel_pair 27 of 30 and 16 of 20. The survivors are those of the first pass,
  argued and run in lockstep in the survivor record of release 3.0; ``make survivors`` and ``survivors-bad``
  pass (42 cases, 10 minutes), and the proposed benches pass on both releases' RTL at both levels and catch
  each control patch (``make bench-proposed``, ``bench-proposed-bad``).
- ``make equivalence-r20``: the 8 listed units equal to release 2.0's; ``equivalence-r20-bad`` fails.
- ``make side-by-side``: 17 runs matched against release 2.0's RTL; the bad inputs (rescan stopping early,
  droop off by one, the wrong half) each found differences, and the late takes matched.
  ``side-by-side-cases`` passed its 10 cases at the engine release, and both bad inputs failed.
- ``make bench-lanes`` and ``bench-take-late`` passed with the proposed bench patches at one lane and with takes
  held back 31 clocks, and their bad inputs (the locked bench) failed as they must.

Power
-----

``make power-estimate`` on this run's own sign-off of graupel_pte_f150:

::

    sign-off power_mw 16.467, of which macros 3.668, rest 12.799
    estimate 22.237 mW (rest 12.799 + macros by joint states 9.438), goal 22.7 mW
    per clock of 6.666 ns: sign-off 109.8 pJ (macros 24.4), estimate 148.2 pJ (macros 62.9), goal 151.3 pJ
    PASS power_estimate

Per clock, against release 2.0's 123.2 pJ by sign-off and 152.4 pJ by the estimate (``runs/power-f150.rst``
gives the breakdown). graupel_pair_f150 draws 34.11 mW by sign-off. ``power-estimate-bad`` fails each bad input
for its reason.

Own checks
----------

Each check ran on this run's layout and on its bad input, on which it failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make clock-insertion``
     - 2.044 to 2.274 ns (1.9 to 2.7), skew 0.230 ns (0.6); registers mean 2.200 ns, spread 0.197 ns; SRAM
       clock pins 2.044 to 2.074 ns
   * - ``make clock-slew``
     - worst 0.188 ns at slow on clk_core, at the chain branch's delay cell ahead of ``u_chain.u_out_gate``;
       0.132 ns on clk_reg; graupel_pair 0.074 ns
   * - ``make spare-distance``
     - spare gate 105.9 um worst, 45.3 um mean; spare flop 107.1 um worst, 51.7 um mean (120 um)
   * - ``make fill-bound-pte``
     - grounded fill: setup +0.265 ns at slow in func (at least +0.10), hold +0.082 ns at fast (at least 0.05)
   * - ``make scan-sim``
     - all 4,065 flops on the eight chains (568 to 569 on the seven clk_core chains, 86 on clk_reg) shift 256
       bits; the spare flops are on none
   * - ``make gated-flops``
     - 97.1% of 4,065 flops behind a clock gate
   * - ``make floorplan-check``
     - 18 checks, 0 failed, 0 open; 52.2% placed against 53% +- 2
   * - ``make fourstate``
     - both levels pass
   * - ``make pair-tm2``
     - closest wide TopMetal2 neighbour 22.24 um (5 um)
   * - ``make pair-flat``
     - chain paths within 3 ps of flat timing at both corners, crossings into clk_reg no looser than flat
   * - ``make ir-split``
     - 0.283% of graupel_pte's 2.50% and 0.059% of graupel_pair's 0.50%
   * - pin checks (placement stage)
     - chain pins at one x on Metal4, pin sides and layers as specified

Release bars
------------

``make release RELEASE_BARS="graupel_pte_f150 graupel_pair_f150"`` ran each configuration against the release
bars into a folder of its own (``build/signoff/graupel_pte_f150-release`` and ``graupel_pair_f150-release``), in
25 minutes::

    SIGNOFF PASS graupel_pte_f150: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS graupel_pair_f150: 31 passed; not applicable: frozen, goals, faults

Release 2.0's configurations passed the bars in its own release run and were not run against them again here.

Failed or not done
------------------

- Failed: nothing in the run. Open items stand in ``signoff/pending`` for releases 1.2 to 2.0 (``spare_distance``,
  ``floorplan_utilization``, ``power_estimate``, ``rebuild_gds``); none is of release 3.0.
- ``make signoff-all`` and ``make release-all`` were not run; releases 1.0 to 1.3 were built here only as far as
  release 2.0's frozen start needs, and their final DEFs were held to their records by ``make rebuild-check``
  (``runs/rebuild-check.rst``) rather than signed off again.
- ``make rebuild-check`` is outside this run. It fails on the GDS of releases 1.0 and 1.1, which carry their
  time of writing, and leaves the GDS of 1.2 to 2.0 unchecked for want of a sum in their records.
- The proposed benches ran as ``make bench-proposed``, not under sign-off's bench, coverage and mutant checks,
  which read the locked ``tb/``.
- The power figures are at the typical corner, and the macros' part of the estimate rests on the kit's typical
  access energies and on an RTL simulation of the workload.
