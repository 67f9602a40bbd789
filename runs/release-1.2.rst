Release 1.2 run
===============

We cloned commit 05e6d6e into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_ARGS=--record`` on the default eight threads. It built release 1.0's graupel_pte from synthesis to GDS,
applied ECO 1 to its final layout (``make eco``), applied ECO 2 to ECO 1's final layout (``make eco2``), built
the pair on ECO 2's block and release 1.2's hand-off files, signed off graupel_pte_eco2 and graupel_pair_eco2,
and ran every check of our own on release 1.2 (``make eco2-checks``). It took 28 minutes, and its largest
process held 3.45 GB. Both configurations gave SIGNOFF PASS. Seven of the eight steps passed, and the eighth,
the own checks, failed on one of its 25 steps, the spare distance. ``make release`` then ran both
configurations against the release bars, each into a folder of its own.

ECO 2's final DEF in this run was byte for byte the one of the development run at the same sources (SHA-256
1760efff...), and its abstract equals release 1.1's (SHA-256 f7e71e7f...).

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - step
     - minutes
     - memory (GB)
     - result
   * - graupel_pte (release 1.0 to GDS)
     - 1.4
     - 1.34
     - built
   * - eco1-layout (ECO 1's final layout)
     - 0.6
     - 1.41
     - built
   * - eco2, eco2-pair, eco2-handoff
     - 1.4
     - 1.42
     - built
   * - signoff-graupel_pte_eco2
     - 13.1
     - 3.45
     - SIGNOFF PASS, 31 checks passed
   * - signoff-graupel_pair_eco2
     - 9.7
     - 2.86
     - SIGNOFF PASS, 30 checks passed
   * - own checks of release 1.2 (``make eco2-checks``, 25 steps)
     - 1.9
     - 1.06
     - 24 passed, each bad case failing as it must; the spare distance failed
   * - release bars, two configurations
     - 22
     -
     - SIGNOFF PASS for each, 32 and 31 checks passed

``signoff/pending`` holds one row, the spare distance, which is the project's own key and not a sign-off
item. graupel_pte_eco2 leaves the density rules to the pair, as the earlier releases do, and
graupel_pair_eco2 checks them over both filled instances of ECO 2's block.

Lines from the sign-off logs of ``make signoff``::

    graupel_pte_eco2:  PASS  rebuilt      6 of 6 items passed, 1 s
    graupel_pte_eco2:  PASS  structure    6 of 6 items passed, 34 s
    graupel_pte_eco2:  PASS  frozen       7 of 7 items passed, 80 s
    graupel_pte_eco2:          note: clock_tree: frozen.except allows 60 changes
    graupel_pte_eco2:  PASS  equiv        6 of 6 items passed, 164 s
    graupel_pte_eco2:  PASS  lvs          12 of 12 items passed, 347 s
    graupel_pte_eco2:  PASS  gatesim      20 of 20 items passed, 548 s
    graupel_pte_eco2:  PASS  drc          3 of 3 items passed, 782 s
    graupel_pte_eco2:  PASS  goals        10 of 10 items passed, 0 s
    graupel_pte_eco2:  SIGNOFF PASS graupel_pte_eco2: 31 passed; not applicable: levels, faults, record
    graupel_pair_eco2: PASS  drc          3 of 3 items passed, 578 s
    graupel_pair_eco2: PASS  levels       1 of 1 items passed, 0 s
    graupel_pair_eco2: SIGNOFF PASS graupel_pair_eco2: 30 passed; not applicable: frozen, goals, faults, record

The spares pass sign-off's structure, equivalence and gate-level checks with no entry of their own: no constant
output, unread input or undriven net is reported for their tied inputs and open outputs, the equivalence with
ECO 1's patched netlist proves every item, and every gate-level run of the bench passes on the final netlist.
This is what the sign-off tool's notes on spares lead one to expect.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2
     - release 1.1
   * - graupel_pte, setup at slow, func and shift
     - +0.153, +25.074 ns
     - +0.153, +25.076 ns
   * - graupel_pte, hold at fast, func and shift
     - +0.081, +0.081 ns
     - +0.081, +0.081 ns
   * - graupel_pair, setup at slow, func and shift
     - +0.994, +24.994 ns
     - +0.973, +24.973 ns
   * - graupel_pair, hold at fast, func and shift
     - +0.156, +0.156 ns
     - +0.162, +0.162 ns
   * - grounded fill, setup at slow and hold at fast, func (``make fill-bound-eco2``)
     - +0.023, +0.081 ns
     - +0.022, +0.081 ns
   * - clk_core insertion and skew at slow (``make eco2-clock-insertion``)
     - 2.175 to 2.632 ns, 0.457 ns
     - 2.175 to 2.631 ns, 0.456 ns
   * - worst clock slew at slow (``make eco2-clock-slew``), clock-pin slew at typical (sign-off)
     - 0.188 ns, 106.88 ps
     - 0.188 ns, 105.68 ps
   * - static IR drop, block and pair (sign-off ir)
     - 0.269%, 0.059%
     - 0.269%, 0.059%
   * - cells added, removed, resized, moved; nets rerouted (sign-off frozen)
     - 365, 0, 0, 0; 326
     - 440, 76, 0, 0; 923 (ECO 1)
   * - placed cells, logic cells
     - 21,566, 13,416
     - 21,201, 13,416
   * - spare gate and spare flop, worst distance from a logic cell (``make spare-distance-eco2``)
     - 107.2 um, 222.5 um
     -
   * - DRC and LVS
     - clean at both levels
     - clean at both levels
   * - coverage, graupel_pte and graupel_pair (lines, branches)
     - 99.8% and 99.5%, 98.6% and 97.1%
     - the same
   * - mutants, graupel_pte and graupel_pair (all, control)
     - 29 of 30 and 20 of 20, 29 of 30 and 18 of 20
     - the same
   * - power on the workload, graupel_pte
     - 21.02 mW
     - 20.94 mW

The mutants and their survivors are release 1.1's, since the configurations share the patched RTL and bench
(``runs/release-1.1.rst``).

Own checks
----------

From ``build/release/logs/eco2-checks.log``::

    PASS eco2-pair, eco2-pair-final-bad, eco2-pair-tm2, eco2-pair-tm2-bad, eco2-pair-flat, eco2-pair-flat-bad
    PASS eco2-clock-insertion, eco2-clock-insertion-bad, eco2-clock-slew, eco2-clock-slew-bad
    PASS eco2-gated-flops, eco2-gated-flops-bad, eco2-scan-sim, eco2-scan-sim-bad, eco2-scan-unchained-bad
    PASS eco2-fourstate, eco2-fourstate-bad, eco2-floorplan-check, eco2-floorplan-bad
    PASS eco2-ir-split, eco2-ir-split-bad, eco2-fill-bound, eco2-fill-bound-bad
    FAIL eco2-spare-distance
          spare flop      mean 55.4 um, worst 222.5 um (limit 120 um) from _12048_ at (1207.2, 383.7) um to spare_27_flop1
          FAILED: spare flop 222.5 um from _12048_, over 120 um
    PASS eco2-spare-distance-bad
    eco2-checks: 25 steps, 1 failed

The scan check read ``3459 of 3459 flops lie on the chains, 60 spare flops apart``, and the scan-unchained bad
case, a spare flop whose D takes a functional net, failed naming that flop. The gated share is 90.7% of 3,459
flops with the 60 spare flops left out. The chain timing of the views agrees with flat timing within 3 ps,
and the closest TopMetal2 wide-line neighbour is 22.24 um away.

All releases
------------

After the release bars, ``make signoff-all RELEASE_DIR=build/release-all`` ran in the same clone at 05e6d6e,
on the layouts already built (no stage was rebuilt). All six configurations gave SIGNOFF PASS: graupel_pte
and graupel_pair (31 checks each), graupel_pte_eco1 and graupel_pair_eco1 (32, 31), graupel_pte_eco2 and
graupel_pair_eco2 (32, 31), with release 1.0's 21 own check steps, ``make eco1-checks`` and the grounded-fill
bound of each release passing. Of its 40 steps only ``eco2-checks`` failed, on the spare distance as above. It
took 77 minutes. ``make release-all`` was not run.

Not run
-------

- ``make release-all``, which holds releases 1.0 and 1.1 to the release bars again; their last such run is in
  ``runs/release-1.1.rst``.
- No metal-only change has yet used a spare.
