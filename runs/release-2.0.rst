Release 2.0 run
===============

We cloned commit 84a9133 into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_ARGS=--record`` on the default eight threads. It took release 1.3's release commit from the history into
``build/r13``, built release 1.0's graupel_pte there and applied ECO 1, ECO 2 and ECO 3 to reach release 1.3's
final layout, the start of release 2.0's frozen check. It then built release 2.0's graupel_pte from synthesis to
GDS, its views, the pair and the hand-off files, ran the equivalence proofs and the side-by-side runs with their
bad inputs, signed off graupel_pte_r2 and graupel_pair_r2, and ran every check of our own on release 2.0 with
its bad input. It took 48 minutes, 41 steps, none failed, and its largest process held 3.44 GB. Both
configurations gave SIGNOFF PASS. ``make release`` then ran both against the release bars, each into a folder
of its own (below).

Releases 1.0 to 1.3
-------------------

The final DEFs that release 1.3's tree built in this run are byte for byte those of a second clean clone (at
a1339e5) that ran ``make signoff-all`` for releases 1.0 to 1.3, of a third (at b48baaf) that built the four
layouts alone, and of the development builds at release 1.3's sources. The release 1.3 record gives the
SHA-256 of releases 1.2 and 1.3, which match:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - release
     - final DEF
     - SHA-256
   * - 1.0
     - ``build/r13/build/graupel_pte/6_final.def``
     - bf121834ff9a5cb5...
   * - 1.1
     - ``build/r13/build/eco1/graupel_pte/6_final.def``
     - 3a556a3af9513f15...
   * - 1.2
     - ``build/r13/build/eco2/graupel_pte/6_final.def``
     - 1760efff885cc8c6... (as in the release 1.3 run)
   * - 1.3
     - ``build/r13/build/eco3/graupel_pte/6_final.def``
     - f61adc43a13cf9a3... (as in the release 1.3 run)
   * - 2.0
     - ``build/r2/graupel_pte/6_final.def``
     - 89f2ed642814eee4...

``make signoff-all`` for releases 1.0 to 1.3 (``RELEASE_2_0_STEPS`` left empty) ran on the clean clone of a1339e5,
whose configurations of those releases, release 1.3's tree and its make rules are those of the release commit,
on four threads beside the other runs: 51 steps in 190 minutes, SIGNOFF PASS for all eight configurations
(graupel_pte, graupel_pair and the eco1, eco2 and eco3 pairs of them), their committed views passing the rebuilt
checks, and two steps failed, the spare distance in the own checks of releases 1.2 and 1.3 (222.5 um, the open
item ``spare_distance``). Release 2.0's steps are those of ``make signoff`` here. ``make signoff-all`` was
therefore not run in one piece over all five releases on the final commit.

Function
--------

- ``make equivalence-r13``: release 2.0's RTL with ECO 1's and ECO 3's function written in (573100a),
  synthesized, proved equal to release 1.3's patched RTL from any power-up state: EQUIVALENT.
  ``equivalence-r13-bad``, the same RTL with CLIPPED cleared first: NOT-EQUIVALENT, as it must be.
- ``make equivalence-power``: the SRAM wrappers' enables (bf8910e) against the rescan change (3044b9f), with
  A_WEN and A_REN left out, and this checkout's RTL (the clock gates) against bf8910e: EQUIVALENT both. The
  same first proof with no pin left out found A_REN of ``u_cap0`` different (``runs/power-changes.rst``).
- ``make side-by-side``: the locked bench's 11 runs and six random pulse trains, release 2.0's RTL beside release
  1.3's, every ring record word, register read and local and forwarded chain beat compared in order: 17 of 17
  equal, in the same clocks. ``side-by-side-bad`` (the backward rescan stops after 12 words) and
  ``side-by-side-droop-bad`` (droop off by one) were caught.
- Sign-off of graupel_pte_r2: bench 15 of 15, lines 99.8% and branches 98.3%, mutants 28 of 30 and 20 of 20,
  gate-level runs 22 of 22. graupel_pair_r2: bench and gate-level runs pass, lines 99.0% and branches 96.1%,
  mutants 29 of 30 and 17 of 20. Workload: 0 dropped pulses, first beat 438 clocks (at most 584), as in
  release 1.3.
- The survivors: at graupel_pte, ``u_regif.u_ack_sync.meta`` never reset (as in releases 1.1 to 1.3) and
  ``u_detector.history_pairs`` never reset, which is new. At graupel_pair, ``guard_fill[2]`` stuck at 1 and
  ``read_stage == 0`` stuck at 1 (as before), and two mutants of the rescan's new ``scan_back`` flag (stuck at 0,
  and inverted in the read of the backward pass). An earlier form of this record said that graupel_pte's bench
  catches the two; neither was drawn at graupel_pte, and with either patch every run of that bench passes. The
  survivor record of release 2.0 gives the argument that no test at the ports can catch any of the six. The
  locked benches cannot be changed, so no test was added for them.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (mW, workload window)
     - release 1.3
     - release 2.0
     - change
   * - graupel_pte, sign-off ``power_mw``
     - 21.027
     - 15.400
     - -26.8%
   * - graupel_pte, our estimate (``make power-estimate``)
     - 22.583
     - 19.054
     - -15.6%
   * - graupel_pte, sign-off: macros, sequential, clock, combinational
     - 10.417, 5.744, 3.419, 1.447
     - 6.508, 4.429, 3.082, 1.381
     -
   * - graupel_pair, sign-off ``power_mw``
     - 43.145
     - 31.887
     - -26.1%

The goal of 18.9 mW in ``signoff/graupel_pte_r2.toml`` passes on sign-off's figure. Our estimate counts each
macro's enable states in the workload and reads 19.054 mW, over the goal by 0.15 mW, because sign-off's check
weighs the macros' enable states as though the enables were independent; it stands in ``signoff/pending`` as
``power_estimate``. The changes and their figures are in ``runs/power-changes.rst``.

Layout and timing
-----------------

Sign-off's frozen check against release 1.3's final DEF: ports, pins, pin order and outline, 0 changes each.

The views in ``views/r2`` against ``views/eco3``: the abstract differs only in its pins' antenna figures, so
nothing that the chip floorplan reads (size, pins, obstructions) has changed. The Liberty views are written from
the new layout, so every arc moves, and the setup arcs of ``rst_core_n``, ``rst_reg_n``, ``scan_en`` and
``test_mode`` against clk_reg keep the clk_reg insertion, which makes them about one insertion tighter (0.69 to
0.84 ns at slow on release 1.3's layout). The hand-off constraints name other reference registers for the port
delays, since the register that the writer picks at the mean clock arrival is another cell of the new layout.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - worst slack (ns), sign-off
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - graupel_pte_r2, func
     - +0.471
     - +3.662
     - +0.220
     - +0.091
   * - graupel_pte_r2, shift
     - +24.749
     - +27.781
     - +0.298
     - +0.091
   * - graupel_pair_r2, func
     - +0.680
     - +3.436
     - +0.335
     - +0.125
   * - graupel_pair_r2, shift
     - +24.680
     - +27.713
     - +0.335
     - +0.125

Own checks of release 2.0 in the same run:

- Grounded fill (``make fill-bound-pte``): setup at slow +0.273 ns in func (at least 0.10), +24.535 ns in
  shift, hold at fast +0.091 ns in both (at least 0.05). ``fill-bound-bad`` fails on hold as it must.
- Insertion of clk_core at slow: 2.186 to 2.646 ns (1.9 to 2.7), skew 0.460 ns (0.6), registers' spread 0.230 ns,
  SRAM pins 2.186 to 2.193 ns. Clock slew: 0.282 ns worst at slow, at ``clk_core_tap_buffer/A`` (0.30 ns).
- Spare distance: every logic cell within 106.4 um of a spare gate (mean 48.6 um) and 111.8 um of a spare flop
  (mean 55.3 um), limit 120 um, 30 clusters; the bad layouts fail for their reasons.
- Scan shift: 3,512 of 3,512 flops on the eight chains shift, the 60 spare flops on none. Four-state runs pass
  at both levels. Gated share 97.0% of 3,512 flops.
- Static drop 0.198% (share 2.5%) and 0.059% at the pair (share 0.5%). TopMetal2 wide-line spacing 22.24 um.
- Flat timing against the views at graupel_pair: chain paths within 3 ps, and the crossings of ``rst_core_n``,
  ``rst_reg_n``, ``scan_en`` and ``test_mode`` into clk_reg no looser than flat timing (at most +0.000 ns) at
  slow and fast. ``pair-flat-bad`` holds release 1.3's ``rst_core_n`` crossing, 0.841 ns looser, and fails.
- Floorplan: 18 checks, placed utilization 55.6% against 53% open (``floorplan_utilization`` in
  ``signoff/pending``).

Release bars
------------

``make release`` ran each configuration against the release bars into a folder of its own
(``build/signoff/graupel_pte_r2-release`` and ``graupel_pair_r2-release``), in 31 minutes::

    SIGNOFF PASS graupel_pte_r2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS graupel_pair_r2: 31 passed; not applicable: frozen, goals, faults

Not done
--------

- ``make release-all`` was started for the earlier releases' eight configurations and stopped unfinished, so the
  release bars were not run on them in this release; their own release runs passed the bars.
- The clock slew at the register tap's input is 0.282 ns against 0.30 ns, closer than release 1.3's 0.188 ns.
- The power estimate's macro part comes from RTL simulation, and sign-off's from its own gate-level run.
