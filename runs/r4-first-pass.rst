Release 4.0 first full pass
===========================

The first full pass of release 4.0 took release 3.0's RTL (``make rtl-check``: no file differs) through
synthesis, scan, the shared_rings floorplan in the 1,620 x 810 um die, the clock tree, routing, the ECO stage,
fill and GDS, wrote graupel_pte's views, built graupel_pair_r4 on them, and signed off both levels in both
modes with ``--record``. The block was built from an empty build folder at e91c0ef with the default eight
threads (``make gds views``, then ``make pair-final pair-gds handoff``). Its pair showed 0.42% of static drop
against its 0.5% share (below), so the pair was built again at 4885823 with the blocks stacked from the north
margin, and signed off again. The block's sources did not change between the two commits, so 4885823 builds
both levels of the pass of record. Final DEF of graupel_pte
5262d52ea99b8fc85fb0d404e4d2d7373496a6b7198cd7aad7986b47e8d57d7b, GDS 05d68ea7...; graupel_pair DEF
5f422a4e..., GDS 53108422....

Both levels give **SIGNOFF PASS** (29 checks each) with the margins that release 4.0 asks for. A clean clone
of d45feb2 rebuilt both levels (``make gds views pair-final pair-gds``) with final DEF and GDS equal to these
byte for byte.

``make signoff THREADS=8`` then ran on a clean clone of 8c06bb7 with an empty build folder: release 1.3's layout,
release 2.0's steps from its tree, release 3.0's from its tree and release 4.0's from the checkout, 125 steps,
none failed, in 141 minutes, the largest process 3.38 GB. All six configurations gave SIGNOFF PASS:
graupel_pte_r2 (32 checks), graupel_pair_r2, graupel_pte_f150 and graupel_pair_f150 (31 each),
graupel_pte_r4 and graupel_pair_r4 (30 each, sign-off's record check now comparing their figures with
``runs/signoff.csv``: 20 of 20 within its bounds for the block). Release 4.0's layouts in that run have the
same final DEF sums as above; its two sign-offs took 16.7 and 13.1 minutes. The run was not recorded
(no ``--record``).

Block
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - synthesis
     - 15,516 cells, 4,065 registers, 892,990 um² with the ten macros, as release 3.0
   * - first placement, slow corner
     - +0.461 ns after the placement's repair (-0.72 ns before sizing, at ``u_detector.buffer_state[1][0]``);
       57.6% of the core outside the macros, 70.4% of the placeable rows; 2,757 tie cells shared out
   * - clock tree
     - +0.428 ns setup at slow, +0.061 ns hold at fast
   * - global route
     - 14 gcell edges over the adjusted capacity, all with free tracks, 3 after the incremental route;
       tightest area 99%, none over 100%; +0.403 ns, hold +0.070 ns
   * - ECO stage
     - +0.369 ns setup at slow, +0.091 ns hold at fast, 0 router markers
   * - sign-off of graupel_pte_r4
     - SIGNOFF PASS, 29 checks; not applicable: frozen, rebuilt (no views committed yet), levels, faults

Sign-off's figures of graupel_pte_r4 (``runs/signoff.csv``):

- setup +0.369 ns at slow, ``u_measure.prepare_job[1]`` to ``u_measure.denominator[15]`` (the divider's
  operand preparation); hold +0.092 ns at fast, ``chi_data[8]`` into the chain's input register; shift
  +26.325 ns setup, +0.092 ns hold.
- bench 15 of 15: 0 pulses dropped, 20 reported, first beat 442 clocks (at most 584).
- coverage 99.813% of lines, 98.337% of branches; mutants 27 of 30 and 20 of 20, survivors
  ``u_measure.read_used0``, ``u_regif.u_ack_sync.meta`` and ``u_detector.history_pairs`` never reset, as in
  release 3.0.
- power 16.12 mW on the workload (release 3.0: 16.47 mW); static drop 0.194% on VDD, 0.167% on VSS (2.5%).
- 14,993 logic cells, buffers and ties aside; 435,984 um² of cells; 1,490 mm of wire; DRC and LVS clean.

Pair
----

graupel_pair_r4 abuts two release 4.0 instances. Its die is derived from the instances' LEF size and the
margins of release 3.0's pair: 1,704.48 x 1,697.22 um, core 1,673.76 x 1,666.98 um. The core's height rounds
up to whole rows, 1.62 um over the two blocks and margins.

The first build stacked the blocks from the south margin, as release 3.0's did, where the rounding was 0. Its
sign-off passed with a static drop of 0.423% on VDD against the pair's 0.5% share, at the hold cells of the
chi_ inputs in the first row above u_ch0 (5.08 mV at ``hold1030``). That row started 1.62 um above u_ch0's
top edge, and its VDD rail lay below the ends of the margin's VDD straps, which stop 8.5 um above the edge, so
it got no via and was fed along the rail from afar. The blocks now stack down from the north margin, so that
u_ch0's top edge lies on a row boundary and the 1.62 um go to the south margin (``flow/pair/floorplan.tcl``).
The first row below u_ch1 now starts 1.62 um off that block's edge in the same way; it holds fewer cells, and
the drop of record is 0.072% on VSS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - graupel_pair_r4
     - first build
     - pass of record
   * - static drop VDD, VSS (share 0.5%)
     - 0.423%, 0.079%
     - 0.036%, 0.072%
   * - cho\_ setup at slow (at least +0.15 ns)
     - +0.353 ns
     - +0.348 ns (``cho_data[26]``)
   * - hold at fast
     - +0.193 ns
     - +0.190 ns (``rst_reg_n`` into u_ch1)
   * - power on the workload
     - 33.39 mW
     - 33.40 mW
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Its coverage is 98.876% of lines and 96.05% of branches, its mutants 27 of 30 and 16 of 20, with the locked
benches' survivors of release 3.0 (``read_pending[1]``, ``window_write``, ``guard_fill[2]``, ``scan_back``,
``read_load``).

Own checks
----------

On the pass of record, each with its bad input failing (``make release-STEP`` as ``make signoff`` runs them):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make clock-insertion``
     - 2.029 to 2.304 ns (1.9 to 2.7), skew 0.275 ns (0.6); registers mean 2.218 ns, spread 0.207 ns; SRAM
       clock pins 2.029 to 2.089 ns; chain output registers 2.048 to 2.091 ns
   * - ``make clock-slew``
     - every clock-tree pin, each corner and mode: worst 0.218 ns at slow (``clkbuf_0__00510_/A``), 0.169 ns
       on clk_reg; the pair 0.086 ns and 0.151 ns (0.30 ns)
   * - ``make spare-distance``
     - spare gate 102.2 um worst, 43.8 um mean; spare flop 108.3 um worst, 50.7 um mean (120 um); 37 clusters
   * - ``make fill-bound-pte``
     - with the fill grounded: setup +0.191 ns at slow (at least +0.10), hold +0.081 ns at fast (at least 0.05)
   * - ``make floorplan-check``
     - 18 of 18: 57.6% placed against the outline's 57.8% (2 points), halos 20 um on the pin edge and 5 um
       elsewhere, macros in their orientation and edge, eight chains
   * - ``make rtl-check``
     - every file of ``rtl/`` equal to release 3.0's; no change listed
   * - ``make scan-sim``
     - all 8 chains shift, 4,065 flops, the 74 spare flops on none
   * - ``make gated-flops``
     - 97.1% of 4,065 flops behind a clock gate (at least 80%)
   * - ``make fourstate``
     - no control output unknown after reset, at both levels
   * - ``make pin-checks``, ``pair-final-bad``
     - pins on their sides, chain pins at one x on Metal4; the pair's abutment and margins
   * - ``make pair-flat``
     - chain paths within 3 ps of flat timing at both corners, crossings into clk_reg no looser than flat
   * - ``make pair-tm2``
     - 58 TopMetal2 lines, closest wide-line neighbour 22.24 um over a run of more than 50 um (5 um)
   * - ``make ir-split``
     - 0.194% of 2.5% in graupel_pte, 0.072% of 0.5% in graupel_pair, 3.0% on each rail in all
   * - ``make power-estimate``
     - 21.890 mW against 22.7 mW (below)
   * - ``make bench-proposed``, ``bench-proposed-bad``
     - every run of the proposed benches on release 2.0's and release 3.0's RTL, and each control patch caught

``pair-final-bad`` lifted u_ch0 by one site and expected the north margin to fall under its least. On the
first build that margin had 1.62 um to spare and the bad input passed the margin check, so it now lifts u_ch0
by 5 um (3f8026d). The survivor cases (``make survivors``, ``survivors-bad``) were not run again for this
pass: they read only the RTL, which is release 3.0's, and ran with the proposed benches' rework
(``runs/proposed-benches.rst``).

Power
-----

``make power-estimate`` on graupel_pte_r4's sign-off run:

::

    sign-off power_mw 16.120, of which macros 3.668, rest 12.452
    estimate 21.890 mW (rest 12.452 + macros by joint states 9.438), goal 22.7 mW
    per clock of 6.666 ns: sign-off 107.5 pJ (macros 24.5), estimate 145.9 pJ (macros 62.9), goal 151.3 pJ
    PASS power_estimate

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - graupel_pte, pJ a clock (mW)
     - release 3.0
     - release 4.0
     - goal
   * - sign-off ``power_mw``
     - 109.8 (16.467)
     - 107.5 (16.120)
     - 151.3 (22.7)
   * - of which clock tree
     - 30.5 (4.582)
     - 29.9 (4.488)
     -
   * - of which sequential, combinational
     - 41.1, 13.7 (6.165, 2.052)
     - 40.5, 12.5 (6.082, 1.882)
     -
   * - of which macros, sign-off's weighting
     - 24.4 (3.668)
     - 24.5 (3.668)
     -
   * - macros by their counted joint enable states
     - 62.9 (9.438)
     - 62.9 (9.438)
     -
   * - our estimate
     - 148.2 (22.237)
     - 145.9 (21.890)
     - 151.3 (22.7)

The smaller die takes 0.35 mW off: the combinational part 0.17 mW and the clock tree 0.09 mW, with 4% less
routed wire (1,490 mm against 1,556 mm) and 2,757 fewer tie cells. The macros' part is unchanged, since the
workload and the enables are. graupel_pair_r4 draws 33.40 mW (release 3.0: 34.11 mW).

Open after the first pass
-------------------------

- The cell area is 4.2% under release 3.0's, short of the 5% aimed at (physical notes, release 4.0 cell area).
- The 53% starting utilization is not met (57.6% placed), listed as ``floorplan_utilization_r4``.
- The pair's margin straps stop short of the blocks' edges, so a row that starts off a block's edge can miss
  them; a grid that carries them to the edge would make the drop independent of where the rows fall.
- views/r4 and their [[rebuilt]] entries, the release run and the release bars follow with closure.
