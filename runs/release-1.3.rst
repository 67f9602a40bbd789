Release 1.3 run
===============

We cloned commit 4d7212a into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_ARGS=--record`` on the default eight threads. It built release 1.0's graupel_pte from synthesis to GDS,
applied ECO 1 (``make eco``) and ECO 2 (``make eco2``) to build release 1.2's final layout and GDS, proved ECO
3's sources and saw the swapped list refuted, applied ECO 3 (``make eco3``), synthesized the patched RTL, built
the pair on ECO 3's block and release 1.3's hand-off files, signed off graupel_pte_eco3 and graupel_pair_eco3,
ran every check of our own on release 1.3 (``make eco3-checks``) and the mask report with its bad input. It
took 40 minutes, and its largest process held 3.25 GB. Both configurations gave SIGNOFF PASS. Thirteen of the
fourteen steps passed, and the own checks failed on one of their 26 steps, the spare distance. ``make release``
then ran both configurations against the release bars, each into a folder of its own.

The final DEFs were byte for byte those of the development runs at the same sources: release 1.2's (SHA-256
1760efff...) and ECO 3's (SHA-256 f61adc43...). The abstract equals release 1.2's.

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
     - 1.7
     - 1.34
     - built
   * - eco1-layout, eco2-layout (releases 1.1 and 1.2, and 1.2's GDS)
     - 1.7
     - 1.43
     - built
   * - eco3-sources, eco3-sources-bad
     - 0.2
     - 0.18
     - ten sources proved; the swapped list refuted, no list written
   * - eco3, eco3-synth, eco3-pair, eco3-handoff
     - 2.2
     - 1.81
     - built, every ECO check passed
   * - signoff-graupel_pte_eco3
     - 16.5
     - 3.25
     - SIGNOFF PASS, 31 checks passed
   * - signoff-graupel_pair_eco3
     - 11.6
     - 2.78
     - SIGNOFF PASS, 30 checks passed
   * - own checks of release 1.3 (``make eco3-checks``, 26 steps)
     - 2.3
     - 1.06
     - 25 passed, each bad case failing as it must; the spare distance failed
   * - eco3-masks, eco3-masks-bad
     - 3.9
     - 0.90
     - 14 of 41 layers changed; the bad case seen as one Metal1 box, and bad files refused
   * - release bars, two configurations
     - 21.5
     -
     - SIGNOFF PASS for each, 32 and 31 checks passed

``signoff/pending`` holds one row, the spare distance, which is the project's own key and not a sign-off
item. graupel_pte_eco3 leaves the density rules to the pair, as the earlier releases do.

Lines from the sign-off logs of ``make signoff``::

    graupel_pte_eco3:  PASS  rebuilt      6 of 6 items passed, 1 s
    graupel_pte_eco3:  PASS  structure    6 of 6 items passed, 31 s
    graupel_pte_eco3:  PASS  frozen       8 of 8 items passed, 103 s
    graupel_pte_eco3:  PASS  equiv        6 of 6 items passed, 388 s
    graupel_pte_eco3:  PASS  lvs          12 of 12 items passed, 410 s
    graupel_pte_eco3:  PASS  gatesim      22 of 22 items passed, 720 s
    graupel_pte_eco3:  PASS  drc          3 of 3 items passed, 987 s
    graupel_pte_eco3:  PASS  goals        10 of 10 items passed, 0 s
    graupel_pte_eco3:  SIGNOFF PASS graupel_pte_eco3: 31 passed; not applicable: levels, faults, record
    graupel_pair_eco3: PASS  lvs          10 of 10 items passed, 264 s
    graupel_pair_eco3: PASS  drc          3 of 3 items passed, 694 s
    graupel_pair_eco3: PASS  levels       1 of 1 items passed, 0 s
    graupel_pair_eco3: SIGNOFF PASS graupel_pair_eco3: 30 passed; not applicable: frozen, goals, faults, record

    frozen: base_layers, ports, pins, pin_order, outline, clock_tree, layer/TopMetal1, layer/TopVia1: 0 changes
    goals:  cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
            cells_moved 0 (at most 0), nets_rerouted 55 (at most 70)

Sign-off read the used spares as the tool's notes lead one to expect. Equivalence with the patched RTL's
netlist proved every item with no entry for them, the structure check reported no constant output, unread input
or undriven net for the spares that stay tied, the frozen check counted no cell added, removed, resized or
moved, and the clock tree unchanged (the used flop was already a sink of an ungated leaf), and every gate-level
run of the bench passed on the final netlist.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3
     - release 1.2
   * - graupel_pte, setup at slow, func and shift
     - +0.152, +25.074 ns
     - +0.153, +25.074 ns
   * - graupel_pte, hold at fast, func and shift
     - +0.081, +0.081 ns
     - +0.081, +0.081 ns
   * - graupel_pte, setup at fast, func
     - +3.648 ns
     - +3.648 ns
   * - graupel_pair, setup at slow, func and shift
     - +0.996, +24.996 ns
     - +0.994, +24.994 ns
   * - graupel_pair, hold at fast, func and shift
     - +0.154, +0.154 ns
     - +0.156, +0.156 ns
   * - grounded fill, setup at slow and hold at fast, func (``make fill-bound-eco3``)
     - +0.022, +0.081 ns
     - +0.023, +0.081 ns
   * - clk_core insertion and skew at slow (``make eco3-clock-insertion``)
     - 2.178 to 2.635 ns, 0.457 ns
     - 2.175 to 2.632 ns, 0.457 ns
   * - worst clock slew at slow (``make eco3-clock-slew``), clock-pin slew at typical (sign-off)
     - 0.188 ns, 106.88 ps
     - 0.188 ns, 106.88 ps
   * - static IR drop, block and pair (sign-off ir)
     - 0.270%, 0.059%
     - 0.269%, 0.059%
   * - cells added, removed, resized, moved; nets rerouted (sign-off frozen)
     - 0, 0, 0, 0; 55
     - 365, 0, 0, 0; 326
   * - placed cells; logic cells of the synthesized netlist of record
     - 21,566; 13,475 (the patched RTL's)
     - 21,566; 13,416 (ECO 1's)
   * - spare cells left (``make eco3-spare-distance``)
     - 225 gates, 59 flops, 57 ties; gate 107.2 um, flop 222.5 um worst
     - 240 gates, 60 flops, 60 ties; 107.2 um, 222.5 um
   * - layers changed against release 1.2 (``make eco3-masks``)
     - Metal1 to Metal5, Via1 to Via4 and the metal fill: 14 of 41 GDS layers, 5,819.8 um² in 1,788 polygons
     -
   * - DRC and LVS
     - clean at both levels
     - clean at both levels
   * - coverage, graupel_pte and graupel_pair (lines, branches)
     - 99.8% and 99.5%, 98.6% and 97.2%
     - 99.8% and 99.5%, 98.6% and 97.1%
   * - mutants, graupel_pte and graupel_pair (all, control)
     - 29 of 30 and 20 of 20, 29 of 30 and 18 of 20
     - the same
   * - power on the workload, graupel_pte
     - 21.03 mW
     - 21.02 mW

The survivors are release 1.1's (``runs/release-1.1.rst``): ``u_regif.u_ack_sync.meta`` never reset at
graupel_pte, and ``guard_fill[2]`` stuck at 1, ``read_armed`` never reset and ``read_stage == 0`` stuck at 1 at
graupel_pair. A pair survivor of the new function during its writing (``power_valid`` stuck at 1 in the clip
term) was caught by a case that sends a clipped pair followed by clocks without valid.

The views against release 1.2's
-------------------------------

The abstract is equal byte for byte. The Liberty views are written again from ECO 3's final layout by the same
rules: the ``clk_core`` window of the slow view moves from 1.993 to 2.909 ns to 1.996 to 2.911 ns, and the
insertion at any port by at most 4.9 ps at slow (``scan_in[1]``), 2.8 ps at typical and 1.5 ps at fast. The
hand-off SDC of each level is written again over the same tree. The pair's chain timing from the views agrees
with flat timing within 3 ps (``make eco3-pair-flat``).

Own checks
----------

``make eco3-checks`` (26 steps, each with its own log) gave these figures, and each bad input failed as it
must:

- pair on ECO 3's block: built; TopMetal2 closest wide-line neighbour 22.24 um; chain timing from the views
  against flat within 3 ps;
- clock insertion 2.178 to 2.635 ns and skew 0.457 ns at slow, the used flop among the sinks; worst clock slew
  0.188, 0.140 and 0.113 ns at slow, typical and fast (limit 0.30 ns);
- gated share 90.7% of 3,460 flops, the used flop counted and the 59 spare flops left out;
- scan shift through all eight chains of the final netlist, 3,460 of 3,460 flops chained (chains of 481, 482,
  482, 482, 482, 483, 482 and 86), with the used flop on chain 5; the copy with the used flop taken off its
  chain fails naming it;
- four-state reset run on the patched RTL at both levels, the floorplan targets of the routed layout, and the
  drop split (0.270% in the block, 0.059% in the pair, against shares of 2.5% and 0.5%);
- grounded fill: setup at slow +0.0216 ns in the functional mode, hold at fast +0.0808 ns in both modes;
- spare distance to the pool that is left (225 gates, 59 flops, 57 tie cells): gate 107.2 um, flop 222.5 um,
  which fails against 120 um as on release 1.2 and stands in ``signoff/pending``.

Not done
--------

- ``make signoff-all`` and ``make release-all`` were not run for this release. They cover the eight
  configurations of releases 1.0 to 1.3, and the configurations of 1.0 to 1.2 are unchanged since their own
  release runs, which passed.
- The bench cannot tell at the ports whether a clip in the clock of a clearing write keeps CLIPPED set: the
  specification gives no latency that pins that clock down, and a variant of the RTL in which the clear wins
  passed the bench too. The RTL gives the clip priority, and sign-off's equivalence holds the layout to the RTL.
- Metal5 and Via4 changed, above, and the spare flops' reach stays missed.
