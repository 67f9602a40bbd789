Release 3.0 first full pass
===========================

The first full pass of the 150 MHz derivative took the RTL with the engine's and the periphery's register
stages (the RTL of acf9e6d, unchanged since) through synthesis, scan, the turned floorplan, the clock tree,
routing, the ECO stage, fill and GDS at both levels, wrote graupel_pte's views and ran graupel_pair on them,
and signed off both levels in both modes. It was built twice. The first build derived the outline from the
netlist, as the flow did until the freeze. The second, the pass of record, was built from an empty build folder
with the outline that the freeze fixed, at the default eight threads: ``make gds views``, then
``PAIR_SETUP_MISS_KEPT=1 make build/f150/graupel_pair/5_final.gds``, then ``make
release-signoff-graupel_pte_f150`` and ``release-signoff-graupel_pair_f150`` with ``SIGNOFF_ARGS=--record``,
and the own checks on that layout. Its final DEF is 774db9b91db1753b... The two builds differ, and why, is
given at the end.

Block
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - synthesis
     - 15,516 cells, 4,065 registers, 892,990 um² with the ten macros (first synthesis, e6b85d0: 14,837 cells,
       3,649 registers, 869,796 um²)
   * - first placement, slow corner
     - +0.344 ns after the placement's repair; -0.919 ns before sizing, at ``u_chain.cho_data[5]`` under the
       chain's pin budget; 52.7% of the core outside the macros
   * - clock tree
     - +0.351 ns setup at slow, +0.060 ns hold at fast
   * - global route
     - 4 tracks over on 4 gcell edges, no edge short of tracks; +0.254 ns, hold +0.061 ns
   * - ECO stage
     - +0.344 ns setup at slow, +0.083 ns hold at fast, 0 router markers
   * - sign-off of graupel_pte_f150
     - SIGNOFF PASS, 29 checks

Sign-off's figures of graupel_pte_f150: setup +0.346 ns at slow, hold +0.083 ns at fast; bench 15 of 15 (0
dropped, 20 reported, first beat 442 clocks against 584); power 16.61 mW on the workload; 14,993 logic cells,
buffers and ties aside; DRC and LVS clean. The mutant run leaves ``u_regif.u_ack_sync.meta`` and
``u_detector.history_pairs`` never reset, as in release 2.0, and ``u_measure.read_used0`` never reset, a new
rescan tag, which drains within four clocks of reset and which no port can see (engine record).

Own checks on the same layout, each of which fails on its bad input (the bad inputs were run on the first
build, and ``clock-stage-bad`` and ``ir-split-bad`` on their own cases):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make clock-insertion``
     - 2.009 to 2.398 ns (1.9 to 2.7), skew 0.389 ns (0.6); registers mean 2.314 ns, spread 0.216 ns; SRAM
       clock pins 2.009 to 2.064 ns
   * - ``make clock-slew``
     - worst 0.179 ns at slow on clk_core (``clkbuf_0__00569_/A``), 0.139 ns on clk_reg, 0.096 ns at fast
   * - ``make spare-distance``
     - spare gate 98.5 um worst, 43.3 um mean; spare flop 103.8 um worst, 50.2 um mean (120 um)
   * - ``make fill-bound-pte``
     - grounded fill: setup +0.227 ns at slow in func (at least +0.10), hold +0.080 ns at fast (at least 0.05)
   * - ``make scan-sim``
     - all 4,065 flops on the eight chains shift 256 bits; the spare flops are on none
   * - ``make gated-flops``
     - 97.1% of 4,065 flops behind a clock gate
   * - ``make floorplan-check``
     - 18 checks, 0 failed, 0 open
   * - ``make fourstate``
     - both levels pass (on the same RTL)
   * - ``make pair-tm2``
     - closest wide TopMetal2 neighbour 22.24 um
   * - ``make pair-flat``
     - chain paths within 3 ps of flat timing at both corners, crossings into clk_reg no looser than flat
   * - ``make power-estimate``
     - 22.377 mW (goal 22.7), 149.2 pJ a clock; sign-off 16.610 mW, 110.7 pJ

The core reset's arc in the slow view is now -0.04 to 0.29 ns of setup and 1.42 to 1.72 ns of hold to
clk_core over the slew table, against 2.45 and 1.93 ns in release 2.0, since no clock-gate enable takes the
bypassed reset any more and the reset tree keeps its ``sg13g2_buf_4`` behind a ``sg13g2_buf_16`` root.

graupel_pair
------------

Sign-off of graupel_pair_f150 on the views of this layout: SIGNOFF PASS, 29 checks. Setup at slow +1.141 ns
into the blocks' input pins and +0.051 ns at the cho_ outputs (``u_ch1/cho_data[11]``), hold +0.533 ns at slow
and +0.138 ns at fast (``rst_reg_n``), shift setup +25.442 ns; bench 16 of 16 (first beat 336 clocks, one pulse
every 600); lines 98.9% and branches 96.0%; mutants 27 of 30 and 16 of 20; power 34.51 mW; static drop 0.060%;
``make ir-split``: graupel_pte 0.348% of its 2.50%, graupel_pair 0.060% of its 0.50%. The pair's ECO stage read
+0.051 ns after repair, so ``PAIR_SETUP_MISS_KEPT`` kept nothing.

The cho_ outputs are the pair's thinnest margin. Its port budgets count from its clock port, since its
registers sit inside the views, so the path is the pair's clock feed (about 0.31 ns), the view's arc of u_ch1's
chain output (insertion to the chain output register, clock to output and the pin path) and the port buffer,
against 6.666 - 0.24 - 2.8 = 3.626 ns. With the registers aimed at 2.40 ns the pair missed by 0.13 ns, which is
why the flow now aims them at 2.10 ns.

The first build
---------------

The first build of the same RTL and flow derived the outline, as the flow did until the freeze. Its die
height came out as 842.9399... um, so the snapped east pins fell one track lower for ``rst_reg_n`` (0.42 um)
than with the frozen 842.94 um, and the layout differed from the pass of record from the placement on. Its
figures: placed +0.346 ns (-1.252 ns before sizing), registers' spread 0.484 ns and skew 0.547 ns, clock slew
0.201 ns, spare gate and flop 104.0 and 107.1 um, grounded fill +0.358 and +0.070 ns, and graupel_pte_f150
passed every sign-off check but ``record``. graupel_pair_f150 missed setup by 0.142 ns at the cho_ outputs (33
of 117 endpoints), since u_ch1's chain output registers were clocked at 2.596 ns, 0.28 ns after the registers'
mean, behind their clock gate and two levels of its tree. An ungated chain output register (0a15231) landed
on a leaf at 2.660 ns and missed by 0.184 ns, so it was taken back (364cade). The pair's ECO stage was run
with ``PAIR_SETUP_MISS_KEPT=1`` to keep that layout for sign-off. So the pair's margin of +0.051 ns rests on
where the tree happens to put the chain output registers: closure should take them onto an early branch of
the tree rather than rely on it.

Own checks with their targets' dependencies rebuild what is out of date. The bad inputs run after the freeze
rebuilt the first build's layout on two threads with the frozen outline, which gave the DEF of the pass of
record, 774db9b9..., as the later clean build on eight threads did.

Failures by class
-----------------

None at either level in the pass of record. In the first build: graupel_pair's cho_ output setup (-0.142 ns),
and sign-off's ``record`` check, which needs a run with ``--record``. Open, not failures: the pair's +0.051 ns at
the cho_ outputs, and the new survivors, ``u_measure.read_used0`` never reset at graupel_pte, and at
graupel_pair ``u_ch1.u_tmpl.read_pending[1]`` stuck at 1 (the template wrapper's upper half) and
``u_align.window_write`` stuck at 1 (drawn twice), beside release 2.0's ``guard_fill[2]``, two ``scan_back`` and
``read_stage`` mutants. The benches are locked, so no test was added for them.

RTL changes that the pass called for: none that held. The chain output register's clock gate was taken out and
put back, as above. The RTL was frozen after this pass with the outline.

Function against release 2.0
----------------------------

On the same RTL (acf9e6d), ``make side-by-side`` matched 17 runs (708 records and 655 chain records compared),
and ``side-by-side-bad``, ``side-by-side-droop-bad`` and ``side-by-side-half-bad`` each found differences;
``side-by-side-late`` matched; ``side-by-side-cases`` passed 6 cases and its bad input failed;
``equivalence-r20`` proved 8 of 8 listed units equal to release 2.0's and ``equivalence-r20-bad`` failed
``pte_record`` (side-by-side record of release 3.0).
