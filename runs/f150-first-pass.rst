Release 3.0 first full pass
===========================

The first full pass of the 150 MHz derivative took the RTL with the engine's and the periphery's register
stages (the RTL of acf9e6d, unchanged since) through synthesis, scan, the turned floorplan, the clock tree,
routing, the ECO stage, fill and GDS at both levels, wrote graupel_pte's views and ran graupel_pair on them,
and signed off both levels in both modes. The flow was that of c23121f, with the outline derived from the
netlist (1,685.88 x 842.94 um), which the RTL freeze then fixed. Runs: ``make gds views THREADS=8``, then
``PAIR_SETUP_MISS_KEPT=1 make build/f150/graupel_pair/5_final.gds``, then ``make
release-signoff-graupel_pte_f150`` and ``release-signoff-graupel_pair_f150`` on seven threads, and the own
checks on that layout.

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
     - +0.346 ns after the placement's repair; -1.252 ns before sizing, at ``u_chain.cho_data[15]`` under the
       chain's pin budget; 52.6% of the core outside the macros
   * - clock tree
     - +0.391 ns setup at slow, +0.059 ns hold at fast
   * - global route
     - 13 gcell edges over the adjusted capacity by 15 tracks, all with free tracks; +0.352 ns, hold +0.054 ns
   * - ECO stage
     - +0.399 ns setup at slow, +0.091 ns hold at fast, 0 router markers
   * - sign-off of graupel_pte_f150
     - 29 checks pass; ``record`` fails, since ``runs/signoff.csv`` had no row for the configuration (the run
       was made without ``--record``)

Sign-off's figures of graupel_pte_f150: setup +0.399 ns at slow (``u_tmpl.u_macro_lower/A_DOUT[48]`` into its
read register), hold +0.091 ns at fast in both modes (``reg_wdata[3]`` into the held word), shift setup
+26.453 ns; bench 15 of 15 (0 dropped, 20 reported, first beat 442 clocks against 584); lines 99.8% and
branches 98.3%; mutants 27 of 30 with 2 proved equivalent and 20 of 20 control; gate-level runs 22 of 22; power
16.44 mW on the workload; static drop 0.240% (VDD) and 0.210% (VSS); 14,993 logic cells, buffers and ties
aside; port skew 0.203 ns; clock slew at typical 108 ps; DRC and LVS clean. The survivors are
``u_regif.u_ack_sync.meta`` and ``u_detector.history_pairs`` never reset, as in release 2.0, and
``u_measure.read_used0`` never reset, a new rescan tag, which drains within four clocks of reset and which no
port can see (engine record).

Own checks on the same layout, each of which fails on its bad input as before:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make clock-insertion``
     - 2.018 to 2.566 ns (1.9 to 2.7), skew 0.547 ns (0.6); registers mean 2.315 ns, spread 0.484 ns against the
       0.25 ns aim; SRAM clock pins 2.018 to 2.044 ns
   * - ``make clock-slew``
     - worst 0.201 ns at slow (``clkbuf_leaf_5_clk_core_tap/A``), 0.122 ns at fast; clk_reg 0.132 ns
   * - ``make spare-distance``
     - spare gate 104.0 um worst, 44.3 um mean; spare flop 107.1 um worst, 50.9 um mean (120 um)
   * - ``make fill-bound-pte``
     - grounded fill: setup +0.358 ns at slow in func (at least +0.10), hold +0.070 ns at fast (at least 0.05)
   * - ``make scan-sim``
     - all 4,065 flops on the eight chains shift 256 bits; the 80 spare flops are on none
   * - ``make gated-flops``
     - 97.1% of 4,065 flops behind a clock gate
   * - ``make floorplan-check``
     - 18 checks, 0 failed, 0 open
   * - ``make fourstate``
     - both levels pass
   * - ``make pair-tm2``
     - closest wide TopMetal2 neighbour 22.24 um
   * - ``make pair-flat``
     - chain paths within 3 ps of flat timing at both corners, crossings into clk_reg no looser than flat
   * - ``make power-estimate``
     - 22.206 mW (goal 22.7), sign-off 16.441 mW

The core reset's arc in the slow view is now 0.53 to 0.98 ns of setup and 1.19 to 1.59 ns of hold to clk_core,
against 2.45 and 1.93 ns in release 2.0, since no clock-gate enable takes the bypassed reset any more and the
reset tree keeps its ``sg13g2_buf_4`` behind a ``sg13g2_buf_16`` root. At the pair, sign-off's worst setup into the blocks' input pins is
+0.858 ns at slow (``rst_reg_n``), and ``rst_core_n`` has +0.619 ns of hold at slow and +0.160 ns at fast.

graupel_pair
------------

The pair's ECO stage reads -0.142 ns of setup at slow after repair and stops on such a miss. For this pass it
was run with ``PAIR_SETUP_MISS_KEPT=1``, which keeps the layout for sign-off and prints the miss. Sign-off of
graupel_pair_f150 fails ``slack``:

::

    FAIL  slack        35 of 36 items passed
          fail output_setup/func/slow_1p08V_125C: -0.1424 ns (at least 0), u_ch1/cho_data[8] to cho_data[8];
          33 of 117 endpoints miss, by 2.893 ns in all

The pair's port budgets count from its clock port, since its registers sit inside the views. The cho_ path is
the pair's clock feed (0.312 ns), the view's arc of u_ch1's chain output (3.320 ns: the register's clock at
2.596 ns, clock to output and the pin path) and the port buffer (0.137 ns), 3.768 ns against 6.666 - 0.24 - 2.8 =
3.626 ns. The chain output registers sit behind their clock gate and two levels of the gated tree, 0.28 ns after the
registers' mean of 2.315 ns. With the registers aimed at 2.40 ns the pair missed by 0.13 ns; at 2.10 ns and the
tree before the slew stage it met by 0.006 ns. An ungated output register (0a15231) landed on a leaf at 2.660
ns and missed by 0.184 ns, so it was taken back (364cade). The next step is in the clock tree: the chain
output registers' gate fed from an earlier branch, or the spread of 0.484 ns closed. The rest of the pair's
sign-off is given in the release 3.0 section of the README.

Failures by class
-----------------

- Timing: graupel_pair's cho_ outputs, -0.142 ns at slow (above). Listed in ``signoff/pending``.
- Clock: the registers' spread of 0.484 ns against the 0.25 ns aim (an aim of the plan, not a limit); skew
  0.547 ns is inside 0.6 ns.
- Records: sign-off's ``record`` check, which needs a run with ``--record``.
- None in function, equivalence, layout, DRC, LVS, antennas, power, IR, electrical or the own checks.

RTL changes that the pass called for: none that held. The chain output register's clock gate was taken out and
put back, as above. The RTL was frozen after this pass with the outline.

Function against release 2.0
----------------------------

On the same RTL (acf9e6d), ``make side-by-side`` matched 17 runs (708 records and 655 chain records compared),
and ``side-by-side-bad``, ``side-by-side-droop-bad`` and ``side-by-side-half-bad`` each found differences;
``side-by-side-late`` matched; ``side-by-side-cases`` passed 6 cases and its bad input failed;
``equivalence-r20`` proved 8 of 8 listed units equal to release 2.0's and ``equivalence-r20-bad`` failed
``pte_record`` (side-by-side record of release 3.0).
