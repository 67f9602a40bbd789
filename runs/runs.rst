Runs
====

Every run that decided something, newest last. Timing is at the slow corner (setup) and the fast corner
(hold), from the flow's own extraction unless marked as sign-off's. Overflow counts global-route edges over
the adjusted capacity. DRC counts the router's markers, and the kit's deck where it ran. Area is the cell
area without fill and macros.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 8 10 10 14 18

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
   * - `lanes <lanes.rst>`_
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 270,790 (LANES = 2, 778,286 with macros)
   * - first placement at 8 ns (figures in the physical notes)
     - placement
     - +0.21 (-0.84 before sizing)
     - 
     - 
     - 
     - 
     - 360,857
   * - `clock tree, first trees <cts1-clock-tree.rst>`_
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
   * - `first routed layout <route1-first-route.rst>`_
     - GDS
     - +0.58
     - 0
     - +0.058
     - 2
     - 0
     - 
   * - `insertion against extraction <cts2-insertion.rst>`_
     - GDS
     - +0.81 (sign-off +0.76)
     - 0
     - +0.066 (sign-off +0.052)
     - 2
     - 0, deck 0
     - 383,960
   * - `chain pin budgets after the tree <route2-chain-budgets.rst>`_
     - GDS
     - +0.35 (sign-off +0.27)
     - 0
     - +0.073 (sign-off +0.063)
     - 2
     - 0, deck 0
     - 383,659
   * - `global route capacity on Metal2 <groute1-metal2-capacity.rst>`_
     - GDS
     - +0.30 (sign-off +0.21)
     - 0
     - +0.057 (sign-off +0.050)
     - 0
     - 0, deck 0
     - 383,655
   * - `reset trees and finer insertion <cts3-reset-trees-and-trim.rst>`_
     - GDS
     - +0.41 (sign-off +0.39)
     - 0
     - +0.066 (sign-off +0.051)
     - 0
     - 0, deck 0
     - 384,119
   * - `first release runs <release1-first-signoff.rst>`_
     - sign-off, both levels
     - +0.392 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0, deck 0
     - 384,119
   * - `release run at 057e1ee <release1-first-signoff.rst>`_
     - sign-off PASS (graupel_pte), OPEN (graupel_pair)
     - +0.503 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, deck 0
     - 
   * - `ECO on the routed layouts <eco1-hold.rst>`_
     - GDS, sign-off slack, electrical, routing, antenna and placement at both levels
     - +0.468 (sign-off +0.468)
     - 0
     - +0.079 (sign-off +0.082)
     - 1
     - 0
     - 381,748
   * - `metal fill and density <fill1-density.rst>`_
     - GDS, sign-off DRC, LVS, routing and slack (graupel_pte), routing, slack and most of DRC (graupel_pair)
     - +0.468 (sign-off, which does not see the fill; +0.240 with it grounded)
     - 0
     - +0.082 (sign-off; +0.081 with the fill grounded)
     - 1
     - 0, deck TM2.c only (graupel_pte)
     - 381,748
   * - `release 1.0 run at d4785ff <release-1.0.rst>`_
     - sign-off PASS at both levels, release bars at both levels
     - +0.468 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 1
     - 0, deck 0 (density at graupel_pair)
     - 381,748
   * - `functional ECO 1 on release 1.0 <functional-eco1.rst>`_
     - GDS, sign-off logic, timing, layout and decks of graupel_pte_eco1
     - +0.153 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 
     - 0, deck 0
     - 385,101
   * - `release 1.1 run at e59e94e <release-1.1.rst>`_
     - sign-off PASS of all four configurations, release bars
     - +0.153 (sign-off, graupel_pte_eco1)
     - 0
     - +0.081 (sign-off, graupel_pte_eco1)
     - 
     - 0, deck 0 (density at graupel_pair_eco1)
     - 385,101
   * - `reset path of the pair <pair-reset-path.rst>`_
     - timing of the built layouts of releases 1.0 and 1.1, both levels
     - +0.646 and +0.973 (sign-off, graupel_pair and graupel_pair_eco1)
     - 0
     - +0.140 and +0.162 (sign-off)
     - 
     - 
     - 
   * - `grounded-fill bound of releases 1.0 and 1.1 <fill2-bound.rst>`_
     - own check on the final layouts of releases 1.0 and 1.1 (timing only)
     - +0.022 with the fill grounded, release 1.1 (sign-off +0.022; +0.239 release 1.0)
     - 
     - +0.081 with the fill grounded, release 1.1 (sign-off +0.080; +0.082 release 1.0)
     - 
     - 
     - 
   * - `ECO 2, spare cells <eco2-spares.rst>`_
     - ECO on release 1.1's final layout, routed, filled, sign-off of the first run
     - +0.153 (sign-off, graupel_pte_eco2)
     - 0
     - +0.081 (sign-off; +0.068 before the repair)
     - 
     - 0, deck 0
     - 391,996
   * - `release 1.2 run at 05e6d6e <release-1.2.rst>`_
     - sign-off PASS of graupel_pte_eco2 and graupel_pair_eco2, release bars; spare distance missed
     - +0.153 (sign-off, graupel_pte_eco2)
     - 0
     - +0.081 (sign-off, graupel_pte_eco2)
     - 
     - 0, deck 0 (density at graupel_pair_eco2)
     - 391,996
   * - `ECO 3, clipped-envelope status in metal <eco3-clipped.rst>`_
     - ECO on release 1.2's final layout from spares, routed, filled, sign-off of the development run
     - +0.152 (sign-off, graupel_pte_eco3; first script stopped at +0.144 by its own margin)
     - 0
     - +0.081 (sign-off)
     - 
     - 0, deck 0
     - 391,996
   * - `release 1.3 run at 4d7212a <release-1.3.rst>`_
     - sign-off PASS of graupel_pte_eco3 and graupel_pair_eco3, release bars; spare distance missed
     - +0.152 (sign-off, graupel_pte_eco3)
     - 0
     - +0.081 (sign-off, graupel_pte_eco3)
     - 
     - 0, deck 0 (density at graupel_pair_eco3)
     - 391,996
   * - `power baseline of release 1.3 <power-baseline.rst>`_
     - sign-off power check on release 1.3's final layout, by unit and by macro
     - 
     - 
     - 
     - 
     - 
     - 391,996 (21.03 mW on the workload)
   * - `power estimate from the macros' joint enable states <power-estimate.rst>`_
     - workload simulation of releases 1.3 and 2.0 against their sign-off power runs
     - 
     - 
     - 
     - 
     - 
     - (22.58 mW for release 1.3, 20.86 mW at bf8910e)
   * - `release 2.0 spare pool placed with the design <spares-r2.rst>`_
     - final, before the power changes (c5d72ad)
     - +0.510 (sign-off, slow)
     - 0
     - +0.081 (fast)
     - 
     - 0 markers
     - 393,550
   * - `release 2.0 power changes <power-changes.rst>`_, rescan, enables, clock gates, clock tree
     - final layouts of each change, sign-off power check
     - +0.147 to +0.618 (ECO stage, slow)
     - 0
     - +0.073 to +0.091 (three stopped at the ECO's hold check)
     - 
     - 0 markers
     - 
   * - `release 2.0 run at 84a9133 <release-2.0.rst>`_
     - sign-off PASS of graupel_pte_r2 and graupel_pair_r2, release bars
     - +0.471 (sign-off, graupel_pte_r2)
     - 0
     - +0.091 (sign-off, graupel_pte_r2)
     - 
     - 0, deck 0
     - 399,774 (15.40 mW on the workload)
   * - `release 3.0 floorplan arrangements <floorplan-f150.rst>`_, pairs, shared and turned (chosen)
     - global route without the clock tree, e6b85d0's netlist
     - -2.990, -1.868, +0.013 (global route); +0.319, +0.471, +0.278 (placed)
     - -9.814, -4.686, 0
     - 
     - 327, 17, 0
     - 
     - 394,699, 395,659, 399,362
   * - `release 3.0 spare pool and clock tree <spares-clock-f150.rst>`_, e6b85d0's netlist
     - final (ECO stage extracted as sign-off does)
     - +0.401 (ECO stage, slow)
     - 0
     - +0.091 (fast)
     - 0 (2 edges by 2 tracks after the repair's reroute)
     - 0 markers
     - 402,169 (placed)
   * - `release 3.0 first pass of the engine's RTL <spares-clock-f150.rst>`_, d29fae7
     - final, GDS
     - -0.191 placed, +0.448 (ECO stage), +0.125 final with fill (recovery)
     - -0.540 placed, 0 from the clock tree on
     - +0.084 (ECO stage), +0.088 final
     - 25 edges by 26 tracks (23 by 27 after the repair's reroute), all with free tracks
     - 0 markers
     - 428,628 (placed)
   * - `release 3.0 first pass of the engine's and periphery's RTL <spares-clock-f150.rst>`_, acf9e6d
     - final, GDS
     - +0.377 placed, +0.379 (ECO stage), +0.392 final with fill
     - 0
     - +0.091 (ECO stage), +0.071 final
     - 0 (1 edge by 2 tracks after the repair's reroute)
     - 0 markers (1 in the run before, at a turned capture macro)
     - 430,726 (placed)
   * - `release 3.0 first pass with the lower clock aims <spares-clock-f150.rst>`_, 3e1f619
     - final, GDS
     - +0.367 placed, +0.399 (ECO stage), +0.371 final with fill
     - 0
     - +0.091 (ECO stage), +0.092 final
     - 0 (13 edges by 15 tracks after the repair's reroute)
     - 0 markers
     - 431,141 (placed)
   * - `release 3.0 first full pass, frozen outline, both levels signed off <f150-first-pass.rst>`_, RTL of acf9e6d
     - sign-off
     - +0.344 placed, +0.346 sign-off (graupel_pair +0.051 at its ``cho_`` outputs)
     - 0
     - +0.083 sign-off
     - 0 (4 edges by 4 tracks, no edge short of tracks)
     - 0 markers, sign-off DRC clean at both levels
     - 431,856 (placed), 456,610 final
   * - `the first build of that pass, derived outline <f150-first-pass.rst>`_
     - sign-off
     - +0.346 placed, +0.399 sign-off (graupel_pair -0.142 at its ``cho_`` outputs)
     - 0 (graupel_pair -2.893)
     - +0.091 sign-off
     - 0 (13 edges by 15 tracks, all with free tracks)
     - 0 markers
     - 431,141 (placed), 458,090 final
   * - `rebuild check of releases 1.0 to 2.0 <rebuild-check.rst>`_, 5060d23
     - final DEF and GDS of graupel_pte for each release, rebuilt in its tree and held to its record's SHA-256
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release 3.0 read registers fenced beside their macros <template-read-registers.rst>`_, 22292ad's netlist
     - global route
     - +0.534 placed, +0.345 clock tree, +0.314 global route (before +0.334, +0.351, +0.254)
     - 0
     - +0.064 (fast, global route)
     - 0 (4 edges by 4 tracks, no edge short of tracks)
     - 
     - 430,720 (placed)
   * - `release 3.0 closure: chain output branch, trunk, pair feed, tie nets, channels <closure-f150.rst>`_, e81a192
     - sign-off (development)
     - +0.543 placed, +0.413 ECO stage, +0.414 sign-off (graupel_pair's ``cho_`` outputs +0.344 in the flow's timing)
     - 0
     - +0.090 sign-off
     - 0 (tightest area 95%, 102% before)
     - 0 markers after the ECO stage, sign-off DRC clean at graupel_pte
     - 428,213 (placed), 455,093 final
   * - `one lane and late takes on the locked bench <lanes1-registers.rst>`_, `take-delay-31.rst <take-delay-31.rst>`_
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `survivors of release 3.0's mutant run and the proposed benches <survivors-f150.rst>`_
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release 3.0 run <release-3.0.rst>`_, a000640 on a clean clone
     - sign-off and release bars, both levels, with release 2.0 from its tree
     - +0.414 sign-off (graupel_pair +0.342)
     - 0
     - +0.090 sign-off (graupel_pair +0.193)
     - 0 (tightest area 95%)
     - 0 markers, sign-off DRC and LVS clean at both levels
     - 455,093 final
   * - `rebuild check with release 3.0 from its tree <rebuild-check.rst>`_, f1a7671
     - final DEF and GDS of graupel_pte for releases 1.0 to 3.0, release 3.0's both equal to its record
     - 
     - 
     - 
     - 
     - 
     - 
   * - `proposed benches under sign-off's own bench <proposed-benches.rst>`_, both levels on release 3.0's RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release 4.0 arrangements at 1,620 x 810 um <floorplan-r4.rst>`_: turned, shared_rings, turned_rings,
       each through the whole flow at a508f25
     - final
     - +0.334, +0.369, +0.535 (global route before repair -0.897, -0.712, +0.663)
     - 0
     - +0.090, +0.091, +0.091
     - 2, 2, 1 (tightest 91%, 95%, 99%)
     - 0 markers each
     - 436,436, 435,979, 433,812 final
   * - `release 4.0 cell area by class <cell-area-r4.rst>`_, release 3.0's and the first pass
     - synthesis to final
     - 
     - 
     - 
     - 
     - 
     - 455,093 (release 3.0) to 435,979, -4.2%
   * - trial: slew margin 20% in place of 40% (physical notes, release 4.0 cell area)
     - final, sign-off slack and electrical
     - +0.506 sign-off
     - 0
     - +0.089 sign-off
     - 
     - 3 pins over the 1.5 ns slew limit at sign-off, not kept
     - 430,771 final
   * - `release 4.0 first full pass <r4-first-pass.rst>`_, 4885823, SIGNOFF PASS at both levels
     - sign-off, both levels
     - +0.369 sign-off (graupel_pair cho\_ +0.348)
     - 0
     - +0.092 sign-off (graupel_pair +0.190)
     - 14 over the adjusted capacity, all with free tracks, 3 after the repair (tightest 99%)
     - 0 markers, sign-off DRC and LVS clean at both levels
     - 408,715 placed, 435,979 final
   * - `make signoff on a clean clone <r4-first-pass.rst>`_, 8c06bb7: releases 2.0, 3.0 and 4.0, 125 steps in
       141 minutes, SIGNOFF PASS for all six configurations
     - sign-off, six configurations
     - +0.369 (graupel_pte_r4), as the first pass
     - 0
     - +0.092
     - as the first pass
     - 0 markers, sign-off DRC and LVS clean
     - 435,979 final (graupel_pte_r4)
   * - `tie cells grouped by nearest neighbour <cell-area-r4.rst>`_, 50991fb: 2,994 tie cells out (2,757 by
       the fixed grid), final cell area 5.4% under release 3.0's
     - GDS, sign-off slack, electrical and rules
     - +0.527 sign-off
     - 0
     - +0.090 sign-off
     - 0
     - 0 markers, sign-off DRC and LVS clean
     - 405,567 placed, 430,466 final
   * - `pair grid of release 4.0 <pair-grid-r4.rst>`_, Metal4 stitches in the margins: graupel_pair_r4 0.031% and
       0.049% static drop (0.036% and 0.072% before), 0.028% and 0.051% with the south stacking (0.423% and
       0.079% before), SIGNOFF PASS
     - sign-off, graupel_pair_r4
     - +0.348 sign-off (graupel_pair cho\_), as before
     - 0
     - +0.190 sign-off, as before
     - 
     - 0 markers, sign-off DRC and LVS clean
     - 22,480 (graupel_pair_r4)
   * - `survivors of release 4.0's mutant runs with the locked benches <survivors-r4.rst>`_, proofs from reset
     - equivalence proofs of units and simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release 4.0 run <release-4.0.rst>`_, af6a09e on a clean clone: releases 2.0, 3.0 and 4.0, 133 steps
       in 69 minutes in two lanes, SIGNOFF PASS for all six configurations
     - sign-off and release bars, both levels, with releases 2.0 and 3.0 from their trees
     - +0.527 sign-off (graupel_pair cho\_ +0.313)
     - 0
     - +0.090 sign-off (graupel_pair +0.225)
     - 0
     - 0 markers, sign-off DRC and LVS clean at both levels
     - 405,567 placed, 430,466 final
