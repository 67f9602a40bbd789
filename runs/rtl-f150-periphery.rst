Periphery RTL at 150 MHz
========================

Release 2.0's routed layout, re-timed at 6.666 ns at the slow corner, showed long paths in the periphery: the
counters that a register write reduces, the register read mux, the envelope's first stage, the detector's level
gate and pair sums, and the clip flag on its way to the register port. We cut each of them in the RTL with a
register stage or by moving logic between existing stages. The reset term of the clock-gate enables now comes
from the reset synchronizer ahead of its ``test_mode`` bypass, for the pair's reset window. The memories'
wrappers were reviewed and kept.

How the figures were made
-------------------------

- ``make synth`` at e6b85d0 (before) and at the commit of these changes (after), with THREADS=4.
- Our estimate on each synthesized netlist: ``sta -no_splash -exit scripts/synth_paths.tcl`` with ``LIB_SLOW``
  as the Makefile sets it, ``NETLIST`` the synthesized netlist, ``SDC_FUNC=constraints/graupel_pte.func.sdc``,
  ``TOP=graupel_pte`` and ``WIRE_LOAD=1k``. OpenSTA times the netlist at the slow corner with the functional
  constraints (``scan_en`` and ``test_mode`` at 0, 5% derates, 0.24 ns uncertainty), the kit's ``1k`` wire load
  by fan-out (5 loads about 60 um, 20 loads about 216 um), and propagated clocks over clock nets without load,
  so that each clock gate adds its own insertion. The 11 nets with more than 32 loads, whose buffers are left
  to layout, are taken as ideal. The script writes the worst slack for each pair of register groups.
- The estimate ranks the paths as release 2.0's layout does (the counters, the envelope's first stage, the
  measurement's ratio and fractions at the top), but reads the cross-block paths 0.5 to 1.9 ns better than
  the layout, since it has no placement. Paths that cross the block therefore get a register even where the
  estimate shows room.
- The locked bench: ``signoff run signoff/graupel_pte_f150.toml --only lock,design,bench --out
  build/signoff-bench -j 4``, and the same with coverage and mutants, and the pair's bench.

Paths and changes
-----------------

Slack in ns. "layout" is release 2.0's routed layout re-timed at 6.666 ns, "before" and "after" are our estimate
on the synthesized netlists.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 39

   * - path
     - layout
     - before
     - after
     - change
   * - ``u_regif.core_wdata`` to ``u_detector.sts_drop_count``
     - -0.743
     - +0.210
     - gone
     - Strobes and value registered in the detector (``pulse_write``, ``drop_write``, ``write_value``). The
       counter takes the write one clock after the decode. Worst counter path after: ``sts_drop_count`` to
       itself +0.605.
   * - ``u_regif.core_addr`` to ``u_detector.sts_pulse_count``
     - -0.703
     - +1.224
     - gone
     - As above. Worst after: ``buffer_state`` to ``sts_pulse_count`` +0.654.
   * - ``u_regif.core_addr`` to ``u_regif.core_rdata``
     - -0.070
     - +3.098
     - gone
     - The register read mux loads ``local_read`` in the decode clock, and ``core_rdata`` takes it a clock
       later. ``core_addr`` to ``local_read`` reads +3.191, local to the register port.
   * - ``u_regif.tmpl_req`` to ``u_regif.core_rdata``
     - +0.058
     - +3.519
     - +3.787
     - The source select no longer ORs the ID and ``CLIPPED`` bits into template and ring data, which no
       access reaches, and the register data comes from ``local_read``.
   * - ``u_sample_in.sample_*`` to ``u_envelope.g_lane.cross_i``, ``cross_q``
     - -0.029 to +0.198
     - +0.458
     - +2.094
     - Each cross product is two 6 by 3 products, summed in stage 2 with the other terms. No stage is added.
       Stage 2 after: ``cross_q_low`` to ``power`` +1.188 (+1.343 before).
   * - ``u_sample_in.sample_*`` to ``u_envelope.g_lane.low_squares``
     - (not listed)
     - +0.677
     - +0.805
     - Unchanged. The squares of the lower halves stay summed in stage 1.
   * - ``u_regif.cfg_shift`` to ``u_detector.u_level_gate``
     - -0.286
     - +1.415
     - gone
     - The level gate opens on ``cfg_threshold_write``, a register in the register port set by a write of
       ``SHIFT`` or either threshold, instead of on a comparison of the shifted thresholds with the levels.
   * - ``u_envelope.env`` to ``u_detector.delay_near``
     - +0.235
     - +1.747
     - gone
     - ``delay_near`` holds the raw pair, and the sum is formed on the way to ``delay_far`` (+1.907 after).
   * - ``u_envelope.shift_amount`` to ``u_regif.clipped``
     - (not listed)
     - +0.423
     - gone
     - The clip flag is registered in the envelope (``shift_amount`` to ``clip`` +2.657). ``CLIPPED`` sets one
       clock later, 5 clocks after the sample port against the 8 of the interface.
   * - ``u_core_reset.stage`` to ``u_detector.u_level_gate``
     - (not listed)
     - +0.167
     - gone
     - The enable is ``cfg_threshold_write`` alone, a register (+5.905 into the gate).
   * - ``u_detector.delay_far`` to ``u_detector.sum_low``, ``g_slot.held_low``
     - (not listed)
     - +0.667
     - gone
     - No change to this logic. The netlist now sets these sums by ``sum_low`` itself, +0.674 and +0.684.
   * - ``u_measure.state`` to the capture macros' enables and address
     - -0.242
     - +2.860
     - +2.905
     - Wrappers kept, see Memories.

After the changes the worst path of the periphery in our estimate is ``u_detector.sts_drop_count`` to itself at
+0.605 ns, over the +0.3 ns aim. The worst path of the whole netlist is ``u_measure.divide_rem`` to itself at
+0.412 ns, in the engine.

Synthesis
---------

The table compares e6b85d0 with this branch before the engine's own pipelining reached main. On main at d29fae7
with the engine's changes, its synthesis lengthening of register paths, and every commit of this record,
``make synth`` gives 15,516 cells, 4,065 registers and 892,990 um\ :sup:`2`, with 97.1% of the flops gated, and
our estimate reads the worst periphery path at +1.115 ns (``u_envelope.shift_amount`` to ``clip``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make synth``
     - before (e6b85d0)
     - after
   * - cells
     - 14,837
     - 15,129
   * - registers
     - 3,649
     - 3,741
   * - area, with the ten macros
     - 869,796 um\ :sup:`2`
     - 875,670 um\ :sup:`2`
   * - worst slack that synthesis reports for its own netlist
     - -1.186 ns, ``core_wdata`` to ``sts_drop_count``
     - -1.068 ns, ``u_align.k_count`` to ``u_align.g_window.count``

``make gated-flops`` on the same netlists counts 96.9% of 3,649 flops behind a clock gate before and 96.8% of 3,741
after. The 92 new registers are the counter strobes and value (18), ``local_read`` (32) and ``local_done``,
``cfg_threshold_write``, the clip flag, the wider ``delay_near`` (15) and the split cross products (24).
``local_read`` and ``write_value`` sit behind clock gates of their own.

Placement
---------

The placements of e6b85d0's RTL and of this branch's, described under Reset window, give these figures at the slow
corner (ideal clocks before the tree, scan flops, clock gates, 5% derates and the full uncertainty), from the
placement stage's reports and the clock tree stage's summary:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * -
     - before (e6b85d0)
     - after
   * - utilization at first placement
     - 52.8%
     - 52.7%
   * - placed WNS before the stage's sizing
     - -1.31 ns, ``u_ring0.u_macro/A_WEN``
     - -0.85 ns, ``u_detector.g_slot[1].held_peak[10]``
   * - placed WNS after the stage's repair
     - +0.278 ns
     - +0.334 ns
   * - with the clock tree: setup at slow, hold at fast
     - +0.360 ns, +0.061 ns
     - +0.336 ns, +0.061 ns

Before sizing, the worst 20 endpoints of the new netlist are all in the detector's peak slots
(``held_peak``, from ``first_larger`` through the peak compare) and the envelope's shift and saturation
(``env``, ``clip``), -0.51 to -0.85 ns. The repair takes them to +1.49 ns and +1.84 ns. Both are local to their
unit, and we left them to the repair. The placed WNS is well inside the -0.33 ns allowed at first placement.

Reset window
------------

In release 2.0's slow view the setup arc of ``rst_core_n`` was 2.45 ns, set by the ``test_mode`` bypass through
six ``sg13g2_buf_1`` of the core reset tree into a clock-gate enable. Every enable that holds its gate open during
reset now takes ``~rst_gate_n``, the synchronizer's second stage ahead of the bypass, which equals ``rst_n`` in
functional operation. The detector's level gate takes no reset term at all: ``cfg_threshold_write`` is set by
the reset and stays high until the first clock edge after it.

The first version took the stage alone. graupel_pair's locked bench failed then on its run ``test=test_mode``
(``u_ch0 SEQ 0 differs from the model in 4 words``, words 0, 17, 18 and 19 read 0). In test mode the pin releases
``rst_n`` two clocks before the stage, and gates held open for those two clocks let registers that were already out
of reset move. We did not trace which of them spoiled the record. ``rst_gate_n`` is now held high in test mode,
where the pin resets every register behind these gates directly. Both benches pass with it.

On the synthesized netlists, with ``test_mode`` free as the views leave it, the clock-gate enables that
``rst_core_n`` reaches through logic were 36 before and 7 after, all in ``pte_measure`` (5) and ``pte_align``
(2), which kept ``!rst_n`` in their enables. The last change of this record gives those 7 ``rst_gate_n`` as well.
Every register behind them has an asynchronous reset. ``rst_core_n`` then reaches no enable.

We placed both RTLs on the derivative's floorplan as main had it at 57a6174 (``make place`` and ``make cts``
with THREADS=4, each in a build folder of its own; the before run took e6b85d0's RTL through ``RTL_FILES``) and
read the arc two ways:

- the slow view that ``flow/views.tcl`` writes from the placed stage (``VIEW_STAGE=3_2_place``), where every
  sink has the planned 2.45 ns of insertion, so the clock gates' early clock is not seen;
- ``scripts/reset_arc.tcl`` in OpenROAD on the stage with the clock tree, with placement parasitics, the test
  ports free, no input delay and no uncertainty, so that the period less each endpoint's slack is its arc.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``rst_core_n`` setup arc against ``clk_core``, slow
     - before (e6b85d0)
     - after
     - after, tree held
   * - placed stage's view, rising, zero transition
     - 1.251 ns
     - 1.077 ns
     -
   * - with the tree: worst clock-gate enable
     - 1.545 ns, ``u_detector.u_control_gate`` (36 enables)
     - 1.132 ns, ``u_measure.u_control_gate`` (7)
     - 1.831 ns, ``u_align.u_delay_gate`` (7)
   * - with the tree: worst asynchronous reset
     - 0.939 ns, ``u_detector.sts_drop_count[6]``
     - 1.532 ns, ``u_measure.u_fraction.busy``
     - 0.972 ns, ``u_detector.pair_address[7]``
   * - core reset tree after the placement step's repair (72 ``sg13g2_buf_4`` built)
     - 34 ``buf_1``, 36 ``buf_2``, 1 ``buf_8``
     - 47 ``buf_1``, 17 ``buf_2``
     - 72 ``buf_4``
   * - placed WNS after repair; with the tree, setup at slow and hold at fast
     - +0.278; +0.360, +0.061 ns
     - +0.334; +0.336, +0.061 ns
     - +0.348; +0.336, +0.061 ns

Before routing both runs are near 1.5 ns, and the arc moves between the enables and the recovery paths with the
tree that the repair leaves: the change took the enables down by 0.41 ns, and the recovery arc came out 0.59 ns
higher on a tree with more ``sg13g2_buf_1``. Release 2.0 reached 2.45 ns only in its final layout, so the routed
stages and their repairs add the rest. In both runs the repair sized the whole tree down from ``sg13g2_buf_4``.
Release 2.0's placement log shows the same step sizing 1,022 cells down and removing 1,020 buffers on paths that
met, and its final netlist keeps 60 of the 72 tree buffers, 46 as ``sg13g2_buf_1`` and 14 as ``sg13g2_buf_2``.

The last column is a trial of holding the tree, with a flow change that is not committed: the placement script
marked the tree's buffers and branch nets as not to be touched right after building them, and the same RTL was
placed and given its tree in a build folder of its own. The tree kept its 72 ``sg13g2_buf_4`` and the worst
recovery arc fell to 0.972 ns, while setup and hold stayed as they were. The worst arc was then an enable in
``pte_align`` that still took ``!rst_n``, 1.831 ns, and its path shows the next fault: the net from the bypass mux
to the tree's top buffer, which the trial left free, was given a string of six repair buffers (1.49 ns from the mux
to the tree), because that buffer sits at the centre of its loads, far from the mux at the east edge.

For the arc to stay near 1.5 ns in the final layout, the flow must build the core reset tree of
``sg13g2_buf_4`` or stronger and keep it out of every timing repair after it is built, in the placement, clock
tree and ECO stages, for example by marking its buffers and nets as not to be touched before the first repair,
and drive the tree's top from a strong buffer near the bypass mux so that the root net needs no repair.
That is layout work, outside these changes. The final arc is read from the slow view of the first full pass and
judged at the pair by sign-off and ``make pair-flat``.

Memories
--------

The capture and template wrappers were checked against the plan and kept as they are on e6b85d0:

- only the addressed macro is enabled, with its write and read enables, by address bit 8, one gate each;
- every macro's ``A_DOUT`` goes straight into its own register, clocked through a gate that opens in the clock
  after a read of that macro;
- the half is selected after those registers by a registered copy of bit 8 of the last read, so ``rdata`` holds
  the last read of either half;
- module names and ports are release 2.0's, and every macro is a full RM_IHPSG13_1P_256x32 or 256x64.

The half select puts a 2:1 mux on each read path after the data registers. Its worst path in our estimate runs
from the template's ``select_upper``, which drives 64 mux selects, to ``u_align.miss`` at +1.357 ns, where release
2.0 fed the template data straight into the mask compare. The capture halves meet the detector's buffer select
behind the mux, and their worst paths read +4.1 ns and more.

The paths into the capture macros start at the engine's read address and enable and pass the detector's owner
select and the wrapper's decode, one gate each. Our estimate reads them at +2.9 ns, while release 2.0's layout read
the address and enable path at -0.242 ns with its wires and hold delay cells. The wrapper gate is not what limits
it, so we left the wrappers alone. The hold times of the 256-word macros equal the 512-word ones on address and
enables (up to 1.38 ns at slow at the largest input transition) and on the 256x32 data, and the 256x64 data and
mask are 0.14 ns higher. Both halves share their address and data nets, so the budget of one delay cell per address
and data input holds with the cell ahead of the branch.

Function
--------

Locked benches at 6.666 ns after the changes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - graupel_pte_f150, ``--only lock,design,bench``
     - 15 of 15 pass, 0 dropped, first beat at 438 clocks, as on e6b85d0
   * - graupel_pte_f150, ``--only lock,design,bench,coverage,mutants``
     - bench 15 of 15; lines 99.8%, branches 98.3%; mutants 28 of 30 and 20 of 20 in control logic
   * - graupel_pair_f150, ``--only lock,design,bench``
     - 16 of 16 pass, first beat at 332 clocks
   * - graupel_pair_f150, ``--only lock,design,bench,coverage,mutants``
     - bench 16 of 16; lines 98.8%, branches 96.2%; mutants 28 of 30 and 17 of 20 in control logic
   * - graupel_pte_f150 on main at d29fae7 with every change of this record, ``--only
       lock,design,bench,coverage,mutants``
     - bench 15 of 15, 0 dropped, first beat at 442 clocks; lines 99.8%, branches 98.3%; mutants 27 of 30 and
       20 of 20 in control logic
   * - graupel_pair_f150, the same tree, ``--only lock,design,bench``
     - 16 of 16 pass, first beat at 336 clocks

The third survivor of the last graupel_pte run, ``u_measure.read_used0`` never reset, is the engine's new rescan
tag, which the run record *Engine pipelining for 150 MHz* lists already. graupel_pte's other two surviving mutants
are release 2.0's: ``u_regif.u_ack_sync.meta`` and ``u_detector.history_pairs`` are never reset, and no locked test
tells. graupel_pair's five are release 2.0's ``guard_fill[2]``, ``read_stage`` and the two of ``scan_back``, and
one in the template wrapper, which was not drawn in release 2.0: ``u_ch1.u_tmpl.read_pending[1]`` stuck at 1. With
it the upper template macro's data register loads in every clock and the half select follows bit 8 of every
address, also between reads, and no locked run reads ``rdata`` at such a time. The locked benches cannot take new
tests, and the weakness is listed here with the others. These changes leave these registers as they were.

The survivor cases of release 2.0's mutant run (``make survivors`` and ``survivors-bad``) were run at the
derivative's two levels on this branch: every case passes, the six survivor patches with no output differing and
the three control patches caught. The guard_fill patch no longer applied to the detector, whose ``delay_near``
lines it used as context, and was rewritten on lines that both releases share. Its release 2.0 cases pass with it
as well.

Not run
-------

- Routing and the later stages, so neither the routed slack of these paths nor the final views' reset arc is
  measured.
- The equivalence tool and the side-by-side run against release 2.0. ``pte_sample_in`` and the wrappers are
  unchanged. ``pte_record`` and ``pte_chain`` differ only in the reset term of their gate enables, which equals
  release 2.0's while ``test_mode`` is low. ``pte_envelope``, ``pte_detector`` and ``pte_regif`` no longer keep
  release 2.0's registers.
- Gate-level runs. ``make fourstate`` stopped at once, since its script reads release 2.0's tree, which was not
  extracted here.
