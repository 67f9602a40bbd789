Power changes of release 2.0
============================

Each change that release 2.0 makes for power, in the RTL or the flow, is listed here with its reason from the
power baseline of release 1.3 (runs "Power baseline of release 1.3"), the macro accesses that it changes, and
its effect. The
macro figures come from the access counts of the locked testbench's workload run (``+test=workload``, window
97,792 to 193,952 ns, 12,020 clocks, 20 pulses), taken with ``make macro-counts-r2`` on the RTL of the change.
They are estimates. Two are given for each macro change: the Liberty's energy per access (the count script's
``estimate_mw``), and the weighting that sign-off's power check applies to the capture buffers' clock pin (the
enabled share times ``w²·42.3 + w(1−w)·47.6 + (1−w)²·36.0`` pJ a clock, ``w`` the share of clocks with
``A_WEN`` high), which is the one that the measured figure will follow. The measured column is filled in from
a layout run of the change.

.. list-table::
   :header-rows: 1
   :widths: 22 24 20 20 14

   * - change
     - reason
     - capture reads, before and after
     - estimated saving
     - measured power_mw
   * - rescan reads only near the edges
     - capture buffers 8.26 mW, each enabled in 97% of the clocks; 7,410 reads in the window, 370 per pulse
     - u_cap0 3,860 to 1,600, u_cap1 3,550 to 1,471 (writes unchanged, 7,810 and 8,145)
     - 1.50 mW by the check's weighting (1.61 mW by energy per access), to about 19.5 mW
     - 19.344 (layout of 8592d20, with the spare pool; 21.615 before)
   * - spare flops hung on ungated leaves after the tree
     - the tree gave the spare flops leaves of their own, 94 buffers more (runs "Release 2.0: spare pool placed
       with the design", Cost)
     - unchanged
     - about 0.2 mW, the spare flops' leaves and the buffers above them
     - 19.344 to 19.174 mW (``build/r2/c2-before``, ``build/r2/c2-spares2``); not kept, grounded-fill setup
       -0.049 ns
   * - leaf clusters of 100 um instead of 60 um
     - ungated leaves held three sinks on average, against a fanout limit of 8
     - unchanged
     - not estimated
     - 19.174 to 18.811 mW (``build/r2/c2-spares2``, ``build/r2/c2-leafb2``); not kept, grounded-fill setup
       -0.063 ns
   * - tree built without ``sg13g2_buf_16``
     - 11 ``buf_16`` and 26 ``buf_8`` named as leaves of the tap take 0.93 mW
     - unchanged
     - not estimated
     - 19.174 to 18.940 mW (``build/r2/c2-leafa2``); dropped, insertion up to 2.724 ns
   * - clock gates on the flops that took every clock edge
     - 338 of 3,512 flops without a clock gate, about 5 uW each even when their data holds
     - unchanged
     - 1.21 mW, the power of the 234 flops gated, in the run before the changes
     - 19.344 to 18.009 mW, and 17.207 to 15.503 mW on the later head (see below)

Summary
-------

Power on the locked workload, sign-off's ``power_mw`` and our estimate with each macro's part counted from the
joint states of its enables (``make power-estimate``, runs "Power estimate from the macros' joint enable
states"). Sign-off's check weighs the macros' enable states as though the enables were independent, so the two
part most where a change moves the enables. Each row is the full flow to the final layout of the commit named,
with sign-off's power check on it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - layout
     - commit
     - sign-off (mW)
     - estimate (mW)
     - proof of the change
   * - release 1.3, the baseline
     - 4d7212a
     - 21.027
     - 22.583
     -
   * - release 2.0's RTL with the ECOs written in, and the spare pool placed with the design
     - 004c2f9
     - 21.615
     - not run
     - ``make equivalence-r13`` on 573100a, which adds only the read data term of states that no reset reaches
   * - rescan reads only near the edges
     - 3044b9f
     - 19.344
     - 20.772
     - side-by-side run against release 1.3
   * - SRAM enables low while a macro is off
     - bf8910e
     - 17.207
     - 20.861
     - ``equivalence-power``, A_WEN and A_REN left out
   * - clock gates on 234 flops of six units (ECO stage database)
     - e02d3e6
     - 15.503
     - not run
     - ``equivalence-power``
   * - leaf clusters of 100 um, setup repaired to 0.3 ns, pins in the spare node search
     - 536098f
     - 15.400
     - 19.054
     - flow only
   * - release run
     - 84a9133
     - 15.400
     - 19.054
     -

By sign-off's figure release 2.0 draws 26.8% less than release 1.3 and meets the goal of 18.9 mW. By the
estimate it draws 15.6% less, and 19.054 mW is above 18.9 mW. Most of the enables' change (2.14 mW by
sign-off) is the check's reading: by the joint states it saves 0.02 mW in the capture buffers, which are seldom off,
and 0.18 mW in the template store and the rings together. The largest item left is the capture
buffers' pretrigger history writes (physical notes, section Release 2.0: new base
layers).

Rescan reads only near the edges
--------------------------------

The measurement unit read every word of a capture to find its crossings. R50, R10 and R90 depend only on the
samples up to R90's pair, and F50 and F90 only on the samples from F90's pair to the end, so the rescan now reads
forward from the first word until R50 and R90 are found, then backward from the last word until F50 and F90 are
found. The backward reads go on until F90 is found however deep in the top it lies, which a drooping pulse needs.
When they reach the last word read forward without finding a crossing, the crossing is the one that the forward
reads found, and the pair across the seam between the two passes is taken with the last backward word. Each
stop comes about four words late, from a registered flag, so that the compare stage stays as it was.

The rescan keeps its slot of one word a clock, and the engine its schedule: only the reads are left out. So
every record, register read and chain beat comes in the same clock as in release 1.3. We first let the engine
finish early, as it may, but the locked testbench's ``+test=registers`` then failed: its template writes are
timed to meet an alignment pass that had already ended ("template writes during an alignment pass took at
most 6 clk_reg edges"). The same schedule also keeps the capture buffers' history writes, which follow the
clocks in which a buffer is free, at release 1.3's count.

Access counts of the workload window (``make macro-counts-r2 POWER_DIR=build/r2/power-rtl/counts``, BENCH
PASS, against the baseline's ``make macro-counts-r2`` on release 2.0's unchanged RTL):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - macro
     - reads before
     - reads after
     - enabled per clock before
     - after
     - estimate (mW) before
     - after
   * - u_cap0
     - 3,860
     - 1,600
     - 0.971
     - 0.783
     - 4.884
     - 4.045
   * - u_cap1
     - 3,550
     - 1,471
     - 0.973
     - 0.800
     - 4.915
     - 4.143

The template store, the ring and every macro's writes are unchanged. Capture reads fall from 370.5 to 153.6 per
pulse. The alignment unit's reads are unchanged, so the rescan's reads fall from 256 words a pulse (L/2 for L = 512)
to about 39. By the check's weighting the capture buffers' clock pins go from 4.018 and 4.082 mW to 3.240 and 3.356
mW, 1.50 mW in all, which would put power_mw near 19.5 mW if nothing else moves. That is still 0.6 mW above
the goal of 18.9 mW.

Checks run on the change:

- The locked benches, ``signoff run signoff/graupel_pte_r2.toml --only lock,design,bench --out
  build/r2/power-rtl/bench -j 4`` and the same for ``graupel_pair_r2`` (``--out build/r2/power-rtl/bench-pair``).
  Both passed every run (15 of 15 and 16 of 16 items), with ``bench_first_beat_cycles=438`` and
  ``bench_dropped_pulses=0`` on the workload, as before.
- ``make side-by-side SIDE=build/r2/power-rtl/sidebyside``: ``SIDE BY SIDE RUN PASS: 17 runs matched``, every
  locked run and six random pulse trains, two of them with drop bursts.
- ``make side-by-side-bad SIDE=build/r2/power-rtl/sidebyside`` with ``tests/cases/rescan_stops_early.patch``,
  in which the backward reads stop after 12 words: ``8 of 17 runs found a difference, 4 of them in the records
  of a random run without drops``, each in words 0 and 18 (the missing F90 and the droop).
- One lane (``LANES = 1``) ran only beside release 1.3 in a development bench with random drooping pulse
  trains, three seeds, every output compared in every clock, with no difference. No layout or sign-off run has
  used one lane.
- Synthesis at the slow corner (``make synth``, 4 threads) of the change and of the RTL before it, with the
  rescan's endpoints listed. By the synthesis estimate the clock is met with 0.08 ns to spare (0.06 ns before),
  and the worst paths are still those of the dividers (``ratio_ok`` at −1.10 ns by ideal clocks, −1.07 ns
  before, before any repair). The rescan compare keeps its margin (``above_lo`` +4.21 ns, +4.00 ns before), the
  candidate registers gain (``cand_k`` +1.38 ns, +0.67 ns before), and the new backward address reaches the
  capture buffers' address pins with +4.89 ns (+6.54 ns before, from the alignment's address). A first version
  loaded the backward word count from the job port at the take, a new path of +0.64 ns through the detector's
  job select, so it is loaded from the job register in the levels clock instead.

Not run: layout and sign-off's power check on the change, so the measured column is empty. The equivalence
proof against release 1.3 does not apply, because the rescan's registers change their function, and the
side-by-side runs stand in for it.

Clock tree
----------

At 8592d20 the block draws 19.344 mW, 3.587 mW of it as clock power. The 1,141 buffers of the ``clk_core``
tree take 3.126 mW and the 60 spare flops 0.316 mW. We tried three changes to the tree stage. Each run below
starts from the placement of the reference run, so only the tree and the stages after it differ, except where
the table says otherwise.

- Spare flops after the tree. The tree is built over the spare flops, and a pair of them far from other
  ungated sinks gets a leaf of its own and buffers above it. In the trial the tree stage took them off the
  clock before the tree was built and then hung each on the nearest ungated leaf with room under the fanout
  limit of 8, judged by the leaf's nearest sink, as ECO 2 chose leaves for release 1.2. A leaf is a net that
  is reached from the port through buffers alone and whose loads are all register clock pins. The 60 flops
  went to 26 of 98 such leaves, 32.5 um from a sink on average and 247.6 um at worst (``spare_28_flop0``).
  On the final layout all 60 are reached from the port through buffers alone, with at most 8 loads on a leaf.
- With the spare flops off, the tree builder copied the register tap six times over the core. The split net
  at the end of the trunk then ran about 1 mm, and the design repair after the tree buffered one copy's
  branch with a ``sg13g2_buf_1``, so that 797 registers reached 3.03 ns (``build/r2/c2-spares``: insertion
  2.123 to 3.108 ns, skew 0.985 ns). The later runs hold the tap whole while the tree is built.
- Leaf sizes. In the reference run the 37 ``sg13g2_buf_8`` and ``sg13g2_buf_16`` named as leaves of the
  tap (``clkbuf_leaf_N_clk_core_tap``, 0.93 mW) drive no register. They drive 111 clock gates and 76
  further buffers, on nets of 57 to 770 um (median 260 um). The tree balances each gate against the flops
  behind it, so it reaches the gates about 0.8 ns before the last register, high in the tree and over long
  nets. By the typical Liberty a ``buf_16`` takes twice the internal energy of a ``buf_8`` per edge, so
  leaving ``buf_16`` out pays only where one ``buf_8`` does its work. Built without it
  (``build/r2/c2-leafa2``), the tree is slower at the top, insertion reaches 2.724 ns and the register spread
  0.371 ns, so that change is dropped.
- Cluster diameter. The true leaves of the ungated tree are mostly ``buf_2`` with three sinks each, fewer
  than half the fanout limit, because the ungated flops lie further apart than the 60 um clusters reach. At
  100 um the tree stage built 790 buffers instead of 1,063 and 95.7 mm of tree wire instead of 101.5 mm.

Runs, each ``make gds THREADS=4`` in its own build folder, sign-off's power check with ``-D build=``, ``make
clock-insertion``, the clock-pin slew script for graupel_pte in both modes (the ``clock-slew`` runs without
graupel_pair), ``make fill-bound-pte`` and, where named, ``signoff run --only slack,electrical,clocks``:

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 8 14 8 9 8 8 8

   * - build (flow)
     - power_mw
     - clock mW
     - tree cells
     - insertion, ns
     - skew
     - spread
     - clock slew
     - setup
     - grounded
   * - ``c2-before`` (8592d20)
     - 19.344
     - 3.587
     - 1,141
     - 2.155 to 2.616
     - 0.462
     - 0.192
     - 0.194
     - +0.303
     - +0.194
   * - ``c2-spares`` (spares after the tree, tap copied)
     - 19.099
     - 3.340
     - 1,094
     - 2.123 to 3.108
     - 0.985
     - 0.737
     - 0.213
     - +0.098
     - not run
   * - ``c2-spares2`` (spares after the tree)
     - 19.174
     - 3.434
     - 1,097
     - 2.113 to 2.636
     - 0.523
     - 0.259
     - 0.215
     - +0.118
     - -0.049
   * - ``c2-diam-only`` (8592d20, clusters of 100 um)
     - 18.931
     - 3.219
     - 846
     - 2.145 to 2.634
     - 0.490
     - 0.201
     - not run
     - +0.092
     - -0.080
   * - ``c2-leafb2`` (spares after the tree, clusters of 100 um)
     - 18.811
     - 3.088
     - 824
     - 2.118 to 2.591
     - 0.473
     - 0.208
     - 0.222
     - +0.100
     - -0.063
   * - ``c2-leafa2`` (spares after the tree, no ``buf_16``)
     - 18.940
     - 3.200
     - 1,163
     - 2.143 to 2.724
     - 0.582
     - 0.371
     - not run
     - +0.086
     - -0.068
   * - ``c2-margin-base`` (8592d20, setup margin 0.3 ns, own placement)
     - 19.485
     - 3.714
     - 1,102
     - 2.158 to 2.612
     - 0.454
     - 0.209
     - not run
     - +0.618
     - +0.557
   * - ``c2-margin`` (spares after the tree, clusters of 100 um, setup margin 0.3 ns, own placement)
     - 18.999
     - 3.252
     - 787
     - 2.079 to 2.601
     - 0.523
     - 0.193
     - 0.239
     - +0.382
     - +0.231

Setup is the worst func slack at slow in ns, from sign-off's slack check where it ran (``c2-before``,
``c2-spares``, ``c2-spares2``, ``c2-leafb2``, ``c2-margin``, all three checks passed) and from the ECO
stage's report otherwise. Grounded is the same with the fill grounded, against the release's +0.10 ns.
Spread is the registers' spread against the aim of 0.25 ns. Sequential power stays within 0.03 mW of
5.527 mW in every run, and the macros' at 8.933 to 8.935 mW.

Every tree change fails the grounded-fill margin, the diameter alone too. By the placement estimate the tree
stage leaves +0.21 to +0.47 ns of setup, and the global routes take it down: 0.18 ns in the reference run,
0.14 to 0.41 ns in the others. The repair on the global routes buffers the measurement unit's divider select
nets (``u_measure.u_fraction``, ``ratio_ok``) and the fraction into the alignment unit differently in each run,
and grounded fill then takes 0.11 to 0.17 ns more. The flow repairs setup to a margin of 0 ns before the ECO
stage, so the grounded-fill margin holds only where routing happens to leave room, and the reference run is
such a case.

The last two runs repair setup to 0.3 ns in the placement, tree and global-route stages (``setup_margin`` in
the settings' placement section), each from the floorplan on. They share one placement, which differs from the
reference's. With that margin both hold the grounded-fill margin, and on that placement the tree with the spare
flops hung after it and clusters of 100 um draws 0.486 mW less than the tree of 8592d20 (18.999 against 19.485
mW). The flow repeats: ``c2-margin`` built again from the same placement (``c2-margin-tree``) gave the same
final DEF. The margin alone cost 0.141 mW against the reference (19.485 against 19.344 mW), but those two
differ in placement, so that figure carries the spread of one placement against another. In ``c2-margin`` every
logic cell has a spare flop within 117.6 um and a spare gate within 112.1 um, and the 60 spare flops sit on
ungated leaves.

The two tree changes stayed out of the flow until the repairs kept a setup margin. The flow then took the
setup margin of 0.3 ns and the leaf clusters of 100 um (ae1b19d, a1aa7c4). The spare flops hung after
the tree were taken back out (8d43307): on the layout of that flow their clock pins reached 191 ps of
transition at the typical corner, against sign-off's 150 ps. Not run on any of
these builds: the rest of sign-off, the scan shift simulation and the own checks other than those named.

Clock gates on the flops that took every clock edge
---------------------------------------------------

The synthesized netlist of 8592d20 had 338 of its 3,512 flops on a clock with no gate. Each costs about 5 uW in
the power check whether its data moves or not, and the clock tree's leaves that drive them cost more on top. We
put 234 of them behind 12 new gates in six changes, one unit at a time. A gate serves a group of registers that
move together, such as a unit's state machine and counters, or registers loaded from the configuration.

Every gate's enable is true in every clock in which one of its registers would load a value other than the one
it holds, so each register keeps its function exactly. The enables are built in three ways:

- From the unit's own state, where a register moves only in some states (the measurement's rescan count moves
  only in ``LEVELS`` and ``SCAN``).
- From the conditions of each assignment, where a group moves only on events (the record writer, the chain's
  pointers and credits, the detector's buffer owners and history counts).
- By comparing the next value with the present one, where a register reloads every clock from a slow source.
  This covers the detector's threshold levels and the envelope's shift, which follow the configuration, and
  short delay lines, whose stages differ only at the edges of a feed or a rescan.

As in the existing gates, each enable also holds while ``rst_n`` is low, so that a simulation that starts in
reset clears the registers without a falling edge. The enables come from registers through a few gates. On the
routed layouts their setup slack at ``func_slow`` is 0.84 ns or more (the detector's level compare, on
18ed297's layout), and 2.7 ns or more for the others, against 0.15 to 0.56 ns for the worst data paths of the
same runs. Their hold slack at ``func_fast`` is 0.30 ns or more.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 10 10 14 16

   * - commit
     - registers gated
     - flops
     - ungated left
     - gated share
     - power_mw
     - run (``build/r2/``)
   * - 8592d20
     - none, the run before the changes
     - 
     - 338
     - 90.4%
     - 19.344
     - ``b2-base``
   * - 8970cd3
     - detector: threshold levels, and state, buffer owners, history counts and read owner
     - 68
     - 270
     - 92.3%
     - 19.331
     - ``b2-det``
   * - a91af00
     - chain: receiver pointers, credits, merge flags and reporter word
     - 32
     - 238
     - 93.2%
     - 18.808 (ECO database)
     - ``b2-chain``
   * - 186cf6f
     - record: writer, register read and reporter pipelines, bank port registers
     - 38
     - 200
     - 94.3%
     - 18.449
     - ``b2-rec``
   * - 5ccc1c1
     - measurement: engine state, rescan count, rescan tags, found flags, divider job counts
     - 59
     - 141
     - 96.0%
     - 18.110
     - ``b2-meas``
   * - 241faf0
     - alignment: pass state and feed count, read and feed delays, template port enables and access state
     - 33
     - 108
     - 96.9%
     - 18.153
     - ``b2-align``
   * - 18ed297
     - envelope: shift setting
     - 4
     - 104
     - 97.0%
     - 18.009 (ECO database)
     - ``b2-env``

The commits are those of the change's own history, on 8592d20. Each row's layout was built from its own commit
with ``make gds BUILD=build/r2/<run> THREADS=4``, and its power taken with ``signoff run
signoff/graupel_pte_r2.toml --only power -D build=build/r2/<run> --out build/r2/<run>/power -j 4``. The gated
share is ``make gated-flops`` on the synthesized netlist. Two layouts stopped at the ECO stage's hold check
(below), so their power was taken on the ECO stage's database with ``-D layout=5_3_eco --out
build/r2/<run>/power-eco``. The same command on 241faf0's ECO database gives 18.153 mW, equal to its final
layout, since the final stage adds only fill.

All six changes were then taken onto the head, after the SRAM wrappers' enable change. There the same flow and
check give 17.207 mW on a1339e5, before them (``b2-mainbase``, final layout), and 15.503 mW on e02d3e6, after
them (``b2-main``, ECO database, since that layout too stopped at the hold check with 0.080 ns). That is 1.70
mW less: 1.10 mW in the flops of the six units and 0.58 mW in the clock tree's buffers, 0.42 mW of it in the
``clk_core`` tree, whose trunk fell from 24 to 10 buffers and its leaves from 181 to 119.

The flops' own power falls as planned, but the clock tree moves by a few tenths of a milliwatt from one layout
to the next, in branches that a change does not touch. The split of the power check's instance list shows it:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 14

   * - figure (mW)
     - 8592d20
     - 8970cd3
     - 186cf6f
     - 18ed297
   * - power_mw
     - 19.344
     - 19.331
     - 18.449
     - 18.009
   * - sequential
     - 5.527
     - 5.231
     - 4.871
     - 4.441
   * - clock
     - 3.587
     - 3.913
     - 3.307
     - 3.254
   * - ``clk_core`` trunk and leaves, buffers
     - 213
     - 191
     - 154
     - 119

- 8970cd3: the detector's flops fell from 1.225 to 0.892 mW, but the same run built 13 more leaf and 14 more
  branch buffers, most of the rise in the envelope's gated branches (0.27 to 0.41 mW), which take a clock in
  nearly every cycle and which the change does not touch.
- 186cf6f, with a91af00: the chain's flops fell from 0.286 to 0.124 mW and the record's from 0.217 to 0.024
  mW, and with 70 fewer sinks the ungated tree shrank (trunk 28 to 15 buffers, leaves 163 to 139).
- 5ccc1c1: the measurement unit's flops fell from 0.477 to 0.218 mW.
- 241faf0: the alignment unit's flops fell from 0.743 to 0.596 mW, while the run placed 0.105 mW more slew
  repair buffers on the sample bus and 0.113 mW more clock branch buffers.
- 18ed297, all six: the six units' flops fell from 4.429 to 3.339 mW against 8592d20, and the ``clk_core``
  tree from 213 buffers and 2.175 mW to 119 buffers and 1.606 mW.

Checks run on each change:

- ``make equivalence-step EQ_STEP_FROM=<the commit before> BUILD=build/r2/<run>``: ``Verdict: EQUIVALENT``
  for all six, from any power-up state, with every register compared through the outputs.
- The locked benches on each commit, ``signoff run signoff/graupel_pte_r2.toml --only lock,design,bench --out
  build/r2/<run>/bench -j 4`` and the same for ``graupel_pair_r2``: 15 of 15 and 16 of 16 items passed on every
  commit, with ``bench_dropped_pulses=0`` and ``bench_reported_pulses=20`` on the workload.
- ``make side-by-side SIDE=build/r2/<run>/sbs``: ``SIDE BY SIDE RUN PASS: 17 runs matched`` on every commit.
- ``make fourstate`` on 18ed297: ``FOURSTATE PASS`` at both levels.
- The ECO stage's report of each layout. Worst setup at ``func_slow`` and hold at ``func_fast`` after it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - run
     - setup (ns)
     - hold (ns)
   * - ``b2-base``
     - 0.302
     - 0.081
   * - ``b2-det``
     - 0.562
     - 0.081
   * - ``b2-chain``
     - 0.373
     - 0.073, stopped
   * - ``b2-rec``
     - 0.147
     - 0.081
   * - ``b2-meas``
     - 0.559
     - 0.080
   * - ``b2-align``
     - 0.429
     - 0.080
   * - ``b2-env``
     - 0.543
     - 0.078, stopped
   * - ``b2-mainbase``
     - 0.602
     - 0.081
   * - ``b2-main``
     - 0.245
     - 0.080, stopped

Three layouts stopped at the ECO stage: after the reroute, hold at ``func_fast`` fell under the 0.08 ns margin
to which the repair had brought it, on paths that the changes do not touch. On a91af00 it was 0.073 ns, from
``scan_in[3]`` to ``u_measure.cand_b[17]/SCD``. On 18ed297 it was 0.078 ns, from ``smp_q0[4]`` to its input
register. On e02d3e6 it was 0.080 ns (0.0799 ns), from ``chi_data[0]`` to ``u_chain.in_data[0]``. The repair
aims at the same margin that the check then applies, so a few picoseconds from the reroute are enough to stop
a layout.

The worst setup path of 186cf6f (+0.147 ns) is the measurement's ``word_valid`` to ``ratio_ok``, the divider
path that synthesis already reports as the block's worst. It falls below the release's 0.10 ns grounded-fill
margin only if the fill costs it more than 0.047 ns, and the next run gives +0.559 ns.

Left without a gate (104 flops): the sample input registers (49, loaded with every valid sample), the reset and
crossing synchronizers (12), the chain's pin registers (5), the envelope's valid pipeline (3) and the detector's
pair flags and write strobes (5), which move in nearly every clock, the two dividers' control (12), the
register port's control (10), the SRAM wrappers' read flags (7) and one alignment flag. The spare flops stay
on the free-running clock.

Not run: the grounded-fill check and sign-off's timing on these layouts, and a final layout of a91af00,
18ed297 and e02d3e6. Each figure rests on one layout, whose clock tree varies by about 0.3 mW from run to run.
