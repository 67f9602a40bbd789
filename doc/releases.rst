graupel-pte releases
====================

graupel_pte has been handed off as a 125 MHz block with seven SRAM macros (releases 1.0 to 2.0), as a 150 MHz
derivative with ten 256-word macros (release 3.0), and as that derivative in the chip's slot for one receive
channel (release 4.0), which is built from the head of this checkout. Every earlier release is built from its
own release commit, which make takes from the history into a tree of its own under ``build/``, so that its
sources never mix with the head's.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 9 27 20 20 24

   * - release
     - what changed
     - sources and tree
     - configurations, views
     - final DEF of graupel_pte (SHA-256)
   * - 4.0
     - release 3.0's function, RTL, clocks and timing in a die of exactly 1,620.00 x 810.00 um (7.7% less
       area)
     - head, ``build/r4/``; release run at af6a09e
     - ``graupel_pte_r4``, ``graupel_pair_r4``; ``views/r4/``
     - e69bef5a46041242125f4f201018c181bd44617194b0bef7bc5a793c55aa8d3c, GDS
       5c133afe4aeedd477d033dccd00cee0816130df7bbd975cd861cd3230bffd58b
   * - 3.0
     - 150 MHz derivative: clk_core at 6.666 ns, each capture buffer and the template store split into two
       256-word macros with only the addressed half enabled, outline 1,685.88 x 842.94 um
     - a000640, ``build/r30`` (``make r30-TARGET``)
     - ``graupel_pte_f150``, ``graupel_pair_f150``; ``views/f150/``
     - 17a2cab1de5132734676895ef7b4c2f2b903843fad1983ba5af4430ab27ba9f3, GDS
       4c48b06f1a1f91ccdeafa8f69bd1bf0b8e8d279bbd6f2b5cb1f02781b5d246ce
   * - 2.0
     - 125 MHz block on new base layers, ECO 1 and ECO 3 written into the RTL, the workload's power recovered,
       spare pool placed with the design
     - 84a9133, ``build/r20`` (``make r20-TARGET``)
     - ``graupel_pte_r2``, ``graupel_pair_r2``; ``views/r2/``
     - 89f2ed642814eee4...
   * - 1.3
     - ECO 3: the clipped-envelope status in metal alone (register revision 3)
     - release run at 4d7212a, the tree of 1.0 to 1.3, ``build/r13``
     - ``graupel_pte_eco3``, ``graupel_pair_eco3``; ``views/eco3/``
     - f61adc43a13cf9a3...
   * - 1.2
     - ECO 2: the spare pool
     - release run at 05e6d6e, built in ``build/r13``
     - ``graupel_pte_eco2``, ``graupel_pair_eco2``; ``views/eco2/``
     - 1760efff885cc8c6...
   * - 1.1
     - ECO 1: counters reduced by a register write (register revision 2)
     - release run at e59e94e, built in ``build/r13``
     - ``graupel_pte_eco1``, ``graupel_pair_eco1``; ``views/eco1/``
     - 3a556a3af9513f15..., GDS 46ed7cdd...
   * - 1.0
     - the first release
     - release run at d4785ff, built in ``build/r13``
     - ``graupel_pte``, ``graupel_pair``; ``views/``
     - bf121834ff9a5cb5..., GDS 8fc70e34...

A sum shorter than 64 digits is all that the release's run record gives. The GDS of releases 1.2, 1.3 and 2.0
have no sum in their records.

Release 4.0
~~~~~~~~~~~

Release 4.0 is release 3.0's function, RTL, clocks and timing in the chip's slot for one channel, built from
head under ``build/r4/`` with the configurations ``signoff/graupel_pte_r4.toml`` and ``graupel_pair_r4.toml``.
Its release run, a clean clone of af6a09e with an empty build folder, gives SIGNOFF PASS for graupel_pte_r4 and
graupel_pair_r4, also against sign-off's release bars, with every own check passing (run record *Release 4.0
run*). The RTL is release 3.0's file for file (``make rtl-check``). The floorplan keeps the turned capture
columns and stands the ring banks back to back facing two shared channels, with 20 um halos on the macros'
pin edges and 5 um on the others (run record *Release 4.0: floorplan arrangements at 1,620 x 810 um*). The
views in ``views/r4/`` are held to the build by [[rebuilt]] entries in both configurations.

Done in release 4.0:

- The 1,620 x 810 um floorplan. Three arrangements were compared through global route and the whole flow, each
  answering the last one's congestion map. The chosen one, shared_rings, has the least wire (1,489 mm in the
  comparison) and global routes under 100% everywhere. Halos are 20 um on the pin edges and 5 um elsewhere,
  which the floorplan check holds with the outline's derived 57.8% utilization.
- Cell area by class at every stage beside release 3.0's (``make cell-area``, run record *Cell area by class
  and weak drivers of release 3.0*). The flops' reset ties share a cell up to eight loads, grouped by nearest
  neighbour in 30 um squares, 21,729 um² less, and the final cell area is 5.4% under release 3.0's.
- graupel_pair_r4's die, derived from the instances' LEF size and margins (1,704.48 x 1,697.22 um), and its
  margin grid, whose Metal4 stitches reach every margin rail, so its drop no longer depends on the rows'
  rounding (run record *Pair grid of release 4.0*).
- Release 3.0 built from a000640 in ``build/r30``, byte for byte its release run, and its steps signed off again
  from there. The RTL check.
- The benches locked in ``tb/`` (01a7af9), which fold the survivor checks of release 3.0 into the existing
  runs. Sign-off's bench, coverage, mutant and gate-level checks pass on them at both levels, and ``make
  bench-parts``, ``bench-lanes`` and ``bench-take-late`` run them on both releases' RTL, at one and two lanes
  and with late takes (run record *Proposed benches under sign-off's own bench*).
- The survivors under the locked benches (run record *Release 4.0: the mutants that survived the locked
  benches*).

Release 3.0
~~~~~~~~~~~

Release 3.0, the 150 MHz derivative, is made from commit a000640 of this checkout. It has the same function
and register map as release 2.0 (revision 3, ``ID`` 0x00030002). make takes that commit from the history into
``build/r30`` (``make r30-TARGET``), where its final DEF and GDS are byte for byte those of its release run, and
``make signoff`` signs it off again from there. Its release run (run record *Release 3.0 run*) gave SIGNOFF PASS
for both levels, also against the release bars, and its steps run from the tree passed again (run record
*Rebuild check of releases 1.0 to 2.0*). Its records are *Engine pipelining for 150 MHz*, *Periphery RTL at
150 MHz*, *Release 3.0: floorplan arrangements*, *Release 3.0: spare pool and clock tree*, *Derivative against
release 2.0: side by side and by proof*, *Power of the 150 MHz derivative on the workload*, *Own checks on the
150 MHz derivative*, *Release 3.0 first full pass*, *Release 3.0 closure: chain output clock, pair feed and
capture channels*, *Release 3.0: read registers beside their macros*, *Locked bench at one lane: the registers
run*, *Engine take held back 31 clocks*, *Release 3.0: the mutants that survived sign-off* and *Release 3.0
run*. The picture of its routed block is ``doc/graupel_pte_f150_handoff.png``, drawn by ``make image-handoff
HANDOFF_IMAGE_DEF=build/r30/build/f150/graupel_pte/6_final.def HANDOFF_IMAGE=doc/graupel_pte_f150_handoff.png``
from the release's final DEF.

Release 2.0
~~~~~~~~~~~

Release 2.0, the 125 MHz block, is made from commit 84a9133. make takes that commit from the history into
``build/r20`` (``make r20-TARGET``), where its final DEF is byte for byte that of its release run, and ``make
signoff`` signs it off again from there (run record *Release 2.0 run*). Its records are also *Power baseline of
release 1.3*, *Power changes of release 2.0*, *Power estimate from the macros' joint enable states*, *Release
2.0: spare pool placed with the design* and *Release 2.0: the mutants that survived sign-off*.

Releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3 are built from release 1.3's release commit 4d7212a in ``build/r13`` (``make r13-TARGET``,
and ``make eco1``, ``eco2``, ``eco3`` with their ``-`` targets). The ECO scripts and patches of releases 1.1 to
1.3 (``eco/eco1/`` to ``eco/eco3/``) are in that tree, ``build/r13/eco/``, as make extracts it. Their records
are *Release 1.0 run* to *Release 1.3 run*, and their views stay in ``views/``, ``views/eco1/``, ``views/eco2/``
and ``views/eco3/``.

``make rebuild-check`` rebuilds the final DEF and GDS of releases 1.0 to 3.0 in their trees and of release 4.0
from this checkout, and holds them to their records. Every final DEF rebuilds byte for byte, and the GDS of
releases 3.0 and 4.0 too (run record *Release 4.0 run*, section Rebuild check). The GDS of 1.0 and 1.1 carry
their time of writing, and the records of 1.2 to 2.0 give no GDS sum (``rebuild_gds`` in ``signoff/pending``).

Results by release
------------------

Release 4.0's figures are from its release run at af6a09e, release 3.0's from its release run at a000640,
release 2.0's from its own release run at 84a9133. Timing is sign-off's, on extracted parasitics with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 17 17 17 17 17 15

   * - target
     - specification
     - release 4.0
     - release 3.0, 150 MHz
     - release 2.0, 125 MHz
     - from
   * - core clock, setup at slow corner (func)
     - 6.666 ns (4.0, 3.0), 8.0 ns (2.0), slack >= 0
     - +0.527 ns
     - +0.414 ns
     - +0.471 ns
     - sign-off of graupel_pte
   * - hold at fast corner, both modes
     - slack >= 0
     - +0.090 ns
     - +0.090 ns
     - +0.091 ns
     - same
   * - register clock
     - 40 ns, asynchronous
     - met in both modes, crossings listed and proved in structure
     - same
     - same
     - same
   * - scan shift at 25 MHz
     - slack >= 0
     - +26.773 ns setup, +0.090 ns hold
     - +26.701 ns, +0.090 ns
     - +24.749 ns, +0.091 ns
     - sign-off, shift mode
   * - grounded-fill timing
     - setup at slow >= +0.10 ns, hold at fast >= 0.05 ns
     - +0.331 ns, +0.076 ns
     - +0.265 ns, +0.082 ns
     - +0.273 ns, +0.091 ns
     - ``make fill-bound-pte``
   * - clk_core insertion at slow corner
     - 1.9 to 2.7 ns
     - 2.025 to 2.239 ns
     - 2.044 to 2.274 ns
     - 2.186 to 2.646 ns
     - ``make clock-insertion``
   * - clk_core skew
     - 0.6 ns
     - 0.213 ns
     - 0.230 ns
     - 0.460 ns
     - same
   * - clock transition, every clock-tree pin, each corner and mode
     - 0.30 ns (our constraint)
     - 0.206 ns at slow
     - 0.188 ns
     - 0.282 ns
     - ``make clock-slew``
   * - power on the workload
     - at most 22.7 mW (4.0, 3.0), 18.9 mW (2.0), the same energy a clock
     - 16.07 mW by sign-off, 21.84 mW by our estimate (145.6 pJ a clock)
     - 16.47 mW, 22.24 mW (148.2 pJ)
     - 15.40 mW, 19.05 mW by our estimate, open (152.4 pJ)
     - sign-off power, ``make power-estimate``
   * - power of graupel_pair on the workload
     - (reported)
     - 33.29 mW
     - 34.11 mW
     - 31.89 mW
     - sign-off power of graupel_pair
   * - spare cells within reach of every logic cell
     - 120 um to a spare gate and to a spare flop
     - gate 100.2 um, flop 108.3 um worst
     - 105.9 um, 107.1 um
     - 106.4 um, 111.8 um
     - ``make spare-distance``
   * - outline
     - 2:1, 53% at first placement, fixed at RTL freeze; 4.0: 1,620.00 x 810.00 um
     - 1,620.00 x 810.00 um (1,312,200 um²), 57.1% placed, open
     - 1,685.88 x 842.94 um, 52.2% placed
     - 1,549.8 x 774.9 um, 55.6% placed, open
     - sign-off goals, ``make floorplan-check``
   * - pins, layers
     - chain north and south at one x on Metal4, nothing on TopMetal2
     - met
     - met
     - met
     - ``flow/checks.tcl``, sign-off
   * - port budgets (sample 3.6 ns, chain 2.8 ns, register 20 ns)
     - as constrained
     - met
     - met
     - met
     - sign-off sdc and slack
   * - scan
     - eight chains, full scan
     - all 4,065 flops on 8 chains, the 74 spare flops on none
     - all 4,065, 80 spares on none
     - all 3,512, 60 spares on none
     - ``make scan-sim``
   * - clock gating
     - (plan: 80% of flops)
     - 97.1% of 4,065 flops
     - 97.1%
     - 97.0% of 3,512
     - ``make gated-flops``
   * - static IR drop
     - 3% per rail: 2.5% in the block, 0.5% in the pair
     - 0.210% and 0.038%
     - 0.283% and 0.059%
     - 0.198% and 0.059%
     - sign-off ir, ``make ir-split``
   * - dropped pulses, workload of 512-sample pulses every 600 clocks
     - 0
     - 0
     - 0
     - 0
     - bench ``test=workload``
   * - first report beat after pulse end, L = 512
     - at most L + 72 = 584 clocks
     - 442
     - 442
     - 438
     - bench ``test=workload``
   * - engine free after the take
     - at most 2L/LANES + 88
     - L + 47 (release 3.0's RTL)
     - L + 47
     - L + 37 (549 clocks at L = 512)
     - engine records, design review
   * - function against the previous release
     - equal
     - ``rtl/`` equal to release 3.0's, file for file
     - 17 side-by-side runs against 2.0 matched, bad inputs caught, 8 units proved
     - proved equal to 1.3 before the power changes
     - ``make rtl-check``, ``side-by-side``, ``equivalence-r20``
   * - coverage (lines, branches)
     - 90% each
     - graupel_pte 99.8% and 98.5%, graupel_pair 99.1% and 96.9% (benches locked in ``tb/``)
     - 99.8% and 98.3%, 98.9% and 96.0%
     - 99.8% and 98.3%, 99.0% and 96.1%
     - sign-off coverage
   * - mutants (all, control)
     - 85% and 70%
     - graupel_pte 27 and 20 of 30 and 20, graupel_pair 28 and 17
     - 27 and 20, 27 and 16
     - 28 and 20, 29 and 17
     - sign-off mutants
   * - gate-level runs, DRC and LVS
     - every run on both netlists, clean, no waiver
     - pass, clean at both levels
     - same
     - same
     - sign-off gatesim, drc, lvs
   * - graupel_pair setup and hold, slow and fast, with the views
     - slack >= 0; 4.0: cho\_ setup at slow at least +0.15 ns
     - +0.313 ns setup (cho\_ outputs), +0.225 ns hold
     - +0.342 ns, +0.193 ns
     - +0.680 ns, +0.125 ns
     - sign-off of graupel_pair
   * - views against flat timing at the pair
     - within 100 ps
     - chain within 3 ps, crossings into clk_reg no looser than flat
     - same
     - same
     - ``make pair-flat``
   * - TopMetal2 wide-line spacing at the pair
     - 5 um
     - 22.24 um closest
     - 22.24 um
     - 22.24 um
     - ``make pair-tm2``
   * - cells
     - about 31,000 placed (estimate); 4.0: at most release 3.0's 455,093 um², aim 5% less
     - 14,993 logic (buffers and ties aside), 430,466 um² (-5.4%)
     - 14,993, 455,093 um²
     - 13,937, 399,774 um²
     - sign-off size, ``make cell-area``

Open items
----------

Each miss that sign-off or an own check reports stands in ``signoff/pending`` with its figure and cause:

- ``floorplan_utilization_r4``. The chip's slot fills release 4.0's core outside the macros to 57.1% at first
  placement against the requirements' 53%. At 53% the core would need 5% more area than the slot gives.
- ``floorplan_utilization_r2``. Release 2.0 places at 55.6% in release 1.3's outline, which the chip keeps.
- ``power_estimate``, a ``tool:`` row. Sign-off's power check weighs each macro's enables as independent. By our
  estimate release 2.0 draws 19.05 mW against its 18.9 mW. Releases 3.0 and 4.0 meet the power goal both ways.
  Tried again with sign-off 1.6d at release 4.0, with the same figures.
- ``rebuild_gds``. The final DEFs of releases 1.0 to 4.0 rebuild byte for byte, and the GDS of releases 3.0 and
  4.0 too, but the GDS of 1.0 and 1.1 carry their time of writing and the records of 1.2 to 2.0 give no GDS
  sum.
- ``spare_distance``. Releases 1.2 and 1.3 miss the spare flop distance in the band between the ring pairs.

Open besides them:

- Survivors. Of the eight mutants that survive the locked benches, ``u_measure.read_used0`` never reset (in
  functional mode) and ``u_detector.history_pairs`` never reset are proved equal to the RTL from reset with the
  equivalence tool (``make survivor-proofs``). The proof of ``guard_fill[2]`` stuck at 1 is undecided, and
  the open formal tools find no output difference for 26 steps (13 clock cycles) from reset, a bounded check
  only (``make survivor-bounded``). The other five lie beyond what the tool can express, so each of the six
  rests on the argument of the survivor records (run record *Release 4.0: the mutants that survived the locked benches*).
- One lane. The requirements accept one alignment lane, but one lane misses the first beat's L + 72 clocks on
  the workload (827 against 586 at L = 514), so every release builds two.

Building
--------

Each level is built from the checkout with make, and everything it writes goes under ``build/``, which may be
a link to a larger disk. Stages run again only when their inputs change. Besides the tools of
``tools/README.rst``, the build runs ``openroad``, ``klayout``, ``git`` and ``python3`` (3.11 or later, with the
``klayout`` module).

The Makefile finds the kit through two environment variables, which must be set before make is run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - variable
     - folder
   * - ``PDK_ROOT``
     - the process kits, holding ``ihp-sg13g2/libs.ref`` with the standard cells and SRAMs
   * - ``FLOW_HOME``
     - the ``flow`` folder of OpenROAD-flow-scripts, holding the ``platforms/ihp-sg13g2`` LEF and Liberty files

The layout steps run on ``THREADS`` threads, 8 by default (``tools/tools.mk``). The committed views were built
with the default, and a rebuild with it reproduces them.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - target
     - result
     - time
   * - ``make gds``
     - release 4.0's graupel_pte from synthesis through the ECO stage and the fill to
       ``build/r4/graupel_pte/6_final.gds``
     - 2.5 min
   * - ``make views``, ``make pair-final pair-gds``, ``make handoff``
     - graupel_pte's views, graupel_pair in ``build/r4/graupel_pair/`` and the hand-off files in
       ``build/r4/handoff/``
     - 1 min
   * - ``make arrangements``
     - the three floorplan arrangements of the 1,620 x 810 um outline placed and routed globally, with their
       reports and congestion maps; the chosen one's map goes to ``doc/``
     - 2 min on three folders side by side
   * - ``make cell-area``, ``cell-area-bad``, ``weak-drivers``
     - the cell area by class at each stage (``CELL_AREA_BASE=`` a second build beside it), and the size-1
       drivers on the worst paths
     - seconds
   * - ``make rtl-check``, ``rtl-check-bad``
     - ``rtl/`` against release 3.0's, file by file
     - seconds
   * - ``make side-by-side``, ``equivalence-r20`` and their bad inputs
     - the RTL beside release 2.0's, and its units proved equal to release 2.0's
     - 7 min
   * - ``make bench-lanes``, ``bench-take-late`` and their bad inputs
     - the locked graupel_pte bench on the RTL at one and two lanes, and with a take held back 31 clocks, and
       the same runs failing on a pulse dropped while a buffer is free
     - 1.4 min
   * - ``make survivors``, ``survivors-bad``, ``survivor-proofs``, ``survivor-proofs-bad``
     - the lockstep survivor cases of releases 2.0 and 4.0, and the survivors that the equivalence tool can
       express proved equal to the RTL from reset, with control patches that must differ
     - 9 min and 1 min
   * - ``make survivor-bounded``, ``survivor-bounded-bad``
     - ``guard_fill[2]`` checked against the RTL for 26 steps (13 clock cycles) from reset by the open formal
       tools, and a control patch that must differ
     - 3.5 min
   * - ``make pair-ir-margins``, ``pair-ir-margins-bad``
     - the static drop of the pair's rails next to the instances and the worst cell of each margin, from the
       pair's sign-off run
     - seconds
   * - ``make bench-parts``, ``bench-parts-bad``
     - every run of the locked benches on release 2.0's RTL and on ``rtl/`` at both levels, and the parts
       taken in at the lock change and the runs that hold them on their control patches
     - 26 s and 18 s on four processes
   * - ``make power-estimate``
     - the block's power with each macro's part from the joint states of its enables (``POWER_RUN=`` a
       sign-off run)
     - 2 min
   * - ``make r30-TARGET``, ``make r20-TARGET``
     - a target of release 3.0 or 2.0 in its own tree under ``build/r30`` or ``build/r20`` (``make r30-gds``,
       ``r30-handoff``)
     - as in their records
   * - ``make r13-TARGET``, ``make eco1`` and the other ECO targets
     - a target of releases 1.0 to 1.3, in release 1.3's tree under ``build/r13``
     - as in their records
   * - ``make signoff``
     - release 1.3's layout (the frozen start), then release 2.0's run, release 3.0's and release 4.0's
     - 69 min in two lanes, 133 steps, on a clean clone of af6a09e
   * - ``make release``
     - the handed-off configurations of releases 2.0, 3.0 and 4.0 against sign-off's release bars, after
       ``make signoff`` (``RELEASE_BARS=`` names some of them)
     - 21 min for release 4.0's two, 25 min for release 3.0's, 31 min for release 2.0's
   * - ``make rebuild-check``
     - releases 1.0 to 3.0 rebuilt in their trees and 4.0 from this checkout, each final DEF and GDS held to
       its release record's SHA-256
       (``rebuild-check-bad`` shows it failing)
     - 7 to 10 min from an empty build folder
   * - ``make signoff-all``, ``make release-all``
     - every release's steps and configurations, releases 1.0 to 3.0
     - 190 min for releases 1.0 to 1.3 on four threads, beside other runs

``make signoff``'s time is from release 4.0's release run on a clean clone of af6a09e on eight threads a lane,
whose largest process held 3.96 GB (run record *Release 4.0 run*), ``make release``'s from the release runs, and
the others from the records named, beside other runs.

Sign-off of every release
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` takes release 1.3's tree from the history and builds release 1.0's layout there, applies ECO 1
to ECO 3 to reach release 1.3's final layout, then builds release 2.0 to GDS with its views, pair and hand-off
files, runs its proofs and side-by-side runs, signs off graupel_pte_r2 and graupel_pair_r2 and runs release
2.0's own checks. It then builds release 3.0 the same way in its tree under ``build/r30``, runs its proofs
against release 2.0, the side-by-side runs and cases, the one-lane and late-take runs, signs off
graupel_pte_f150 and graupel_pair_f150 here, and runs every check of the project's own on it with the power
estimate from its own sign-off run. Last it builds release 4.0 from this checkout, signs off graupel_pte_r4
and graupel_pair_r4, and runs its own checks, the RTL check, the power estimate, the survivor cases and the
locked benches on both releases' RTL, each own check also on the bad input on which it must fail. Release
4.0's steps run in a lane of their own beside those of releases 2.0 and 3.0 (``SIGNOFF_LANES=1`` runs them
all in one).

``make signoff-all`` runs each release's steps in turn, releases 1.0 to 1.3 in their own tree and their
sign-off here on this checkout's configurations of them. A pair's levels check reads its block's run, so each
block's run goes to ``build/signoff/`` under its configuration's name. No failure stops the run. It ends with
a table of the steps, their minutes and the memory of their largest process, and the failing items of its
sign-off runs, and it fails if any step failed. A configuration whose misses are all listed in
``signoff/pending`` ends SIGNOFF OPEN, which completes its step. A release is signed off only when its
configurations give SIGNOFF PASS and every step passes. The run is not part of CI.

Hand-off files
~~~~~~~~~~~~~~

The hand-off files are taken from the routed databases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``graupel_pte.gds``, ``graupel_pair.gds``
     - layouts merged with the kit's cells and SRAMs
   * - ``graupel_pte.lef``
     - abstract, every used layer blocked over the outline
   * - ``graupel_pte_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, one corner a session, with the 5% derates inside
   * - ``graupel_pte.v``, ``graupel_pair.v``
     - final netlists
   * - ``graupel_pte_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the final layout extracted as sign-off extracts it, with capacitance at 1.12, 1.0 and 0.88 times nominal
   * - ``graupel_pte.func.sdc``, ``.shift.sdc``, and the same for graupel_pair
     - each mode's constraints over the routed clock trees
   * - ``SHA256SUMS``
     - checksums of the files above

``make handoff`` writes release 4.0's hand-off files into ``build/r4/handoff/``, and ``make r30-handoff`` and
``make r20-handoff`` release 3.0's and 2.0's into their trees. Each also writes ``handoff/views/``, the copies
of the abstract, the Liberty views and both levels' constraints that are committed in ``views/f150/`` and
``views/r2/`` (release 4.0's are not committed yet). Each copy starts with a line that names the last commit
that changed the sources it is built from (``rtl``, ``constraints``, ``flow``, ``scripts``, ``tools``,
``designs``, the Makefile and ``mk``) in place of the layout tool's own first line, and is otherwise the file
above. Sign-off's rebuilt check holds the committed views equal to them. A commit that changes those sources
therefore changes at least that first line, and ``make views-commit`` copies release 4.0's rebuilt files into
``views/r4/`` to be committed.

Continuous integration
----------------------

On every landing ``.ci/run`` installs the Debian packages that the scripts use, checks that the EDA tools and
the PDK are on the machine, and runs ``make --no-print-directory ci``, which fails when any of its steps fails.
The function checks run in one lane and release 4.0's flow with the checks that read it in another, side by
side. A step that needs the placement fails unrun once the place step has failed. Each step writes its log to
``build/ci/logs/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - step
     - passes when
   * - r20-tree, r30-tree
     - release 2.0's and release 3.0's release commits are in the checkout's history and are extracted into
       ``build/r20`` and ``build/r30``
   * - functions
     - the sign-off checks lock, design, bench, coverage and mutants pass for graupel_pte_r4 and
       graupel_pair_r4 (release 4.0) and graupel_pte_r2 and graupel_pair_r2 (release 2.0, on its own RTL from
       ``build/r20``), the four side by side on two threads each
   * - rtl-check, rtl-check-bad
     - every file of ``rtl/`` equals release 3.0's or is listed with its reason in the physical notes, and the
       check fails on a copy with one file changed and one added
   * - place
     - release 4.0's graupel_pte is synthesized and placed with no unconstrained endpoint, unmatched
       constraint, illegal macro or open supply
   * - equivalence
     - the placed netlist, with its scan chains stitched and held in functional mode, is proved equal to the RTL
   * - early-graupel_pte, early-graupel_pair
     - the early sign-off passes on the placed graupel_pte_r4, and on graupel_pair_r4 over views of that
       placement
   * - floorplan, floorplan-bad
     - ``scripts/check_floorplan.tcl`` finds the placement and the flow's settings on their targets, the
       utilization on the fixed outline's derived 57.8% (a miss listed in ``signoff/pending`` is printed open),
       and fails, naming each broken target, on ``tests/cases/floorplan_bad.def``
   * - gated-flops, gated-flops-bad
     - at least 80% of the synthesized flops are behind a clock gate, and the script fails on
       ``tests/cases/gated_flops_bad.v``
   * - scan-sim, scan-sim-bad
     - a pattern shifts through all eight chains of the placed netlist, and chain 3 alone fails with one flop's
       scan enable tied low
   * - fourstate, fourstate-bad
     - no control output of either level is unknown after reset from an unknown start, and the run fails with
       an unknown clock on chi_valid

Which run covers which configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- CI runs the function checks of release 4.0 (graupel_pte_r4, graupel_pair_r4) and of release 2.0
  (graupel_pte_r2, graupel_pair_r2), the RTL check, and takes release 4.0's graupel_pte through placement with
  the checks above. Release 3.0's RTL and benches are release 4.0's, which the RTL check holds, and its own
  function checks run in ``make signoff`` from its tree.
- ``make signoff`` builds release 1.3's layout as release 2.0's frozen start, then runs the whole sign-off and
  every own check of releases 2.0 and 3.0 from their trees and of release 4.0 from this checkout, at both
  levels, with the locked benches on both releases' RTL and the survivor cases.
- ``make rebuild-check``, outside CI, rebuilds releases 1.0 to 4.0 and holds their final DEF and GDS to their
  release records.
- ``make signoff-all`` adds releases 1.0 to 1.3 (graupel_pte and graupel_pair, and the ``_eco1``, ``_eco2`` and
  ``_eco3`` configurations of both levels) in release 1.3's tree: ECO 1's and ECO 3's patches applied as steps
  of their own, and a whole sign-off of each configuration, whose bench, coverage and mutants run on that
  release's own RTL and bench.

``.ci/run`` on a clean clone of 2b2bbe2 (release 4.0's sources and records after its release run), with an
empty ``HOME``, passed all 19 steps in 14 minutes, nearly all of it the functions step (774 s, the lock,
design, bench, coverage and mutant checks of graupel_pte_r4, graupel_pair_r4, graupel_pte_r2 and
graupel_pair_r2 on the locked benches) with the layout lane beside it. On a later 15-core machine the same
steps took 29 minutes on a clean clone of 7d2de54, the bench's compile taking 8 minutes a level at two jobs.
With three jobs a level a clean clone of b4306a3 passed all 19 steps in 20 minutes (functions 1,190 s). At the first pass, a clean clone of
d45feb2 passed the same 19 steps in 17 minutes and then rebuilt both levels of release 4.0 byte for byte.
``make signoff`` on a clean clone of af6a09e, release 4.0's release run, passed all 133 steps in 69 minutes in
two lanes, with SIGNOFF PASS for the six configurations of releases 2.0, 3.0 and 4.0. The tool that runs each
step is listed in ``tools/README.rst``.
