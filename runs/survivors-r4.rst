Release 4.0: the mutants that survived the locked benches
=========================================================

Sign-off's coverage and mutant checks ran on both levels of release 4.0 with the benches now locked in ``tb/``
(01a7af9) and ``rtl/`` as 364cade left it, which is release 3.0's. Both passed, with the figures that the
proposed benches gave in their scratch copy:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - level
     - lines
     - branches
     - mutants
     - control mutants
   * - graupel_pte_r4
     - 99.813%
     - 98.545%
     - 27 of 30
     - 20 of 20
   * - graupel_pair_r4
     - 99.064%
     - 96.881%
     - 28 of 30
     - 17 of 20

Sign-off proved two more mutants equivalent at each level (and one and two control mutants), which its draw
replaces. Eight survived. The window mutants of release 3.0's run are caught now, and the eight are the ones
that the survivor records of releases 2.0 and 3.0 call equal to the RTL at every port:

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 24 22

   * - number
     - level
     - place and change
     - patch in ``tests/cases``
     - evidence here
   * - 3
     - graupel_pte
     - ``pte_measure.sv:580``, ``u_measure.read_used0`` never reset
     - ``survivor_read_used_reset``
     - proof in functional mode; argument in test mode
   * - 12
     - graupel_pte
     - ``pte_sync.sv:15``, ``u_regif.u_ack_sync.meta`` never reset
     - ``survivor_ack_meta_reset``
     - argument only
   * - 25
     - graupel_pte
     - ``pte_detector.sv:250``, ``u_detector.history_pairs`` never reset
     - ``survivor_history_reset``
     - proof
   * - 12
     - graupel_pair
     - ``pte_sram_512x64.sv:78``, ``u_ch1.u_tmpl.read_pending[1]`` stuck at 1
     - ``survivor_template_pending``
     - argument only
   * - 18
     - graupel_pair
     - ``pte_detector.sv:363``, ``u_ch0.u_detector.guard_fill[2]`` stuck at 1
     - ``survivor_guard_fill``
     - argument and bounded check, proof undecided
   * - 98
     - graupel_pair
     - ``pte_measure.sv:363``, the value after ``scan_back <= 1'b1;`` stuck at 0
     - ``survivor_scan_back_set``
     - argument only
   * - 102
     - graupel_pair
     - ``pte_measure.sv:494``, ``scan_back`` inverted in ``scan_back && falling_done``
     - ``survivor_scan_read``
     - argument only
   * - 108
     - graupel_pair
     - ``pte_record.sv:227``, ``read_stage == 3'd0`` stuck at 1
     - ``survivor_read_load``
     - argument only

No proof and no run found a difference that the specification lets reach a port, so no test is proposed and
``tests/bench`` holds no proposed bench. Every difference that the equivalence tool found needs an input that
the specification rules out, or comes from the tool's view of a macro (its pins compared, its output free in
every clock), as below.

Proofs
------

Each patch was proved against the RTL with the equivalence tool, at the unit that holds the changed register
(``tools/survivor_proof.tcl``). The golden is the tool's reference of ``rtl/``, the candidate the netlist of
the patched copy, synthesized with registers kept. Both sit in the same wrapper, which puts the block's core
reset synchronizer (``pte_reset_sync``) in front of the unit's ``rst_n`` and ``rst_gate_n`` where it has them,
and holds ``scan_en`` and ``test_mode`` low. The detector's ``cfg_capture_enable`` is ANDed with ``rst_n``, since the
register block clears ``CAPTURE_ENABLE`` with the same reset.

The proof is a sequential equivalence from reset: the reset pin is held low for the first two clock edges, and
from then on both designs take the same inputs, among them any later reset, and every output must agree in
every clock. Registers are free, not paired by name. A pass is the tool's certificate of a relation between
the two designs' registers that holds in every state reachable from the reset, checked again by its own
checker. So it is unbounded, not a check to a fixed depth. The proof takes an edge at which a clear ends as
settled, since recovery and removal are timed, and an x of the golden as any value. Macros are compared at
their pins.

.. list-table::
   :header-rows: 1
   :widths: 22 32 26 20

   * - patch
     - unit and setting
     - verdict
     - time
   * - ``read_used_reset``
     - ``pte_measure``, functional mode
     - equivalent, from reset, unbounded
     - 3 s, 2 threads
   * - ``read_used_reset``
     - ``pte_measure``, test mode (pin drives ``rst_n``)
     - different in frame 40
     - 2 s
   * - ``ack_meta_reset``
     - ``pte_regif``, both clocks and resets
     - different in frame 25,108
     - 77 s
   * - ``history_reset``
     - ``pte_detector``
     - equivalent, from reset, unbounded
     - 139 s, 4 threads
   * - ``template_pending``
     - ``pte_sram_512x64``, from any power-up (no reset)
     - different in frame 6
     - 1 s
   * - ``guard_fill``
     - ``pte_detector``
     - undecided: no relation found
     - 273 s, 4 threads
   * - ``guard_fill``
     - ``pte_detector``, budget 1500 s and 1800 s
     - undecided: no relation found, the search ended by itself
     - 4 min 15 s on 4 threads, 3 min 11 s on 5
   * - ``scan_back_set``, ``scan_read``
     - ``pte_measure``
     - different at ``eng_read_addr`` in frame 59
     - 10 s
   * - ``scan_back_set``, ``scan_read``
     - ``pte_measure``, ``eng_read_en`` and ``eng_read_addr`` left open
     - undecided: no relation found
     - 585 s and 771 s, 4 threads
   * - ``scan_back_set``
     - the same, budget 1500 s
     - undecided: no relation found, the search ended by itself
     - 7 min 49 s, 4 threads
   * - ``scan_read``
     - the same, budget 1500 s
     - undecided: no relation found, the search ended by itself
     - 13 min 16 s, 3 threads
   * - ``read_load``
     - ``pte_record``
     - different at ``ring_mem_addr`` in frame 16
     - 1 s
   * - ``read_load``
     - ``pte_record``, ring macro pins left open
     - different at ``ring_done`` in frame 20
     - 1 s
   * - controls ``control_history_kept``, ``control_guard_start``
     - ``pte_detector``
     - different at ``job_pretrigger`` and ``job_count``
     - 1 s each

Each unit without a patch is equivalent to itself in the same setting (``pte_measure``, ``pte_detector``,
``pte_regif``, ``pte_record``, ``pte_sram_512x64``), so the wrappers and the synthesis of the candidate are
sound. ``history_reset`` was undecided at 300 s on two threads and proved in 139 s on four.
``make survivor-proofs THREADS=4`` runs the two proofs and ``survivor-proofs-bad`` the two controls, which must
be found different. The tool's messages for every case are kept in ``tools/survivor_proofs.txt``.

Where the tool cannot express the case
--------------------------------------

The differences found all take an input or a behavior that the design's setting excludes:

- **``read_used0`` in test mode.** The witness holds ``rst_core_n`` low in one frame, half a clock, between
  two rising edges. In test mode the pin drives ``rst_n``, so no edge falls inside that reset and the tag keeps
  its value. The specification's minimum is 160 ns (24 ``clk_core`` edges at 6.666 ns). The tool holds a reset
  only at the start and cannot bound a later pulse's length, so the test-mode case rests on release 3.0's
  argument (the first edge under reset loads 0, because ``read_last0`` differs from ``scan_last`` while the
  reset holds).
- **``u_ack_sync.meta``.** With two clocks the tool counts no tick under the starting reset ("no tick of any
  clock counted"), and its witness pulses ``rst_reg_n`` low for one frame while ``clk_core`` and ``clk_reg``
  interleave freely. Release 2.0's argument needs ``rst_reg_n`` low for its minimum length and ``clk_core``
  running, so that ``cross_ack`` is 0 at the last ``clk_reg`` edge under reset. Neither the clocks' ratio nor a
  reset's length can be stated to the tool.
- **``read_pending[1]``.** The witness reads the store in no frame at all: the candidate's upper data register
  loads the macro's output at every clock, and the tool takes a macro's output as free in every clock. The
  argument rests on the kit's macro model, which changes ``A_DOUT`` only at an edge that reads, and on
  ``pte_align`` using ``rdata`` only two clocks after its own reads, which is outside the unit.
- **``scan_back`` (98 and 102).** The difference is the extra capture-buffer reads that the argument names. They
  leave the unit at ``eng_read_en`` and ``eng_read_addr`` and reach only the capture macros, whose pins the tool
  compares. With those two outputs left open and the read data shared by both sides, both proofs were
  undecided: no relation found after 585 s (``scan_back_set``) and 771 s (``scan_read``) on four threads. With a
  budget of 1500 s they were undecided again, the search ending by itself after 7 min 49 s on four threads and
  13 min 16 s on three. Such a proof would also leave out that the RTL uses no read data of a clock in which
  it did not read, which holds the two designs' data apart after an extra read.
- **``read_load`` (108).** The extra ring reads differ at the ring macros' pins. With those left open the witness
  holds ``ring_req`` high for about seven clocks on end, so that the repeated read's ``ring_done`` is taken. The
  register block holds ``ring_req`` until ``ring_done`` and one clock beyond, and raises it again only after a
  round trip through the ``clk_reg`` crossing, more than 30 ``clk_core`` clocks, which the unit's proof cannot
  know. A proof with the register block in it would need the clocks' ratio, as for ``u_ack_sync.meta``.
- **``guard_fill[2]``** is undecided: the tool found no relation between the registers and no run that parts the
  designs. The golden's ``guard_fill[2]`` has no partner, and the relation needs the detector's state
  (the count is read only in the body, which every opening enters with a load of 1). With a budget of 1500 s on
  four threads and 1800 s on five the search ended by itself after about three minutes with the same verdict,
  so a larger budget does not help. The relation it lacks is that in ``BODY`` the candidate's two count bits
  equal the golden's and the golden's ``guard_fill[2]`` is set exactly when both are 0. The tool takes such a
  relation as hints, but its hint language is described only in pages that are not installed on this machine,
  and no hint that we wrote was read as one, so no hinted run was made. An undecided proof is not a pass, so
  the unbounded claim rests on release 2.0's argument, and the bounded check below covers the first clocks.

Bounded checks
--------------

Where the equivalence tool finds no relation, Yosys and SymbiYosys check the same wrappers to a fixed depth
(``scripts/survivor_bounded.py``). The RTL and the patched copy are read whole, the kit's clock gate as a latch
and an AND (``scripts/survivor_clock_gate.v``), and joined in a miter whose outputs are compared in every step
once the reset is over. The clock toggles in every step, so a clock cycle is two steps, and the other inputs
change only while the clock is low. ``rst_core_n`` is held low for the first five steps (two rising edges) and
is free after them, as in the proofs. The capture macros' read data is an input shared by both copies.
Registers without a reset start at 0 in both, which is one power-up, not all of them.

A pass is SymbiYosys's ``PASS`` of mode ``bmc`` at the stated depth and says nothing beyond it. The bounded
check of ``guard_fill`` covers the opening of a capture and the first body pairs, where the guard count runs
from 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 24 28 30 18

   * - patch
     - setting
     - verdict
     - time
   * - ``guard_fill``
     - ``pte_detector``, 26 steps (13 clock cycles)
     - no difference (``PASS``), bounded
     - 3 min 20 s, one thread
   * - ``guard_fill``
     - the same, 32 steps
     - no verdict, stopped with steps 0 to 28 searched
     - 19 min
   * - ``guard_fill``
     - the same, unbounded (mode ``prove``, ABC's ``pdr``)
     - no answer, stopped at the time-out
     - 15 min
   * - ``control_guard_start``
     - ``pte_detector``, 26 steps
     - different in step 19
     - 9 s
   * - ``scan_back_set``
     - ``pte_measure``, ``eng_read_en`` and ``eng_read_addr`` left open, 30 steps
     - no verdict, stopped with steps 0 to 20 searched
     - 18 min

The 26-step pass and the control come from ``make survivor-bounded`` and ``survivor-bounded-bad`` on ``rtl/`` of
364cade, each check on one thread beside the equivalence runs above. The unbounded attempt ran the same miter
from a scratch folder. ``make survivor-bounded`` runs the ``guard_fill`` check at ``SURV_BOUNDED_DEPTH`` (26 by
default) and ``survivor-bounded-bad`` the control ``control_guard_start``, which must be found different.

Lockstep runs
-------------

``make survivors`` and ``survivors-bad`` now run release 3.0's cases at release 4.0's levels (``r4-pte``,
``r4-pair``) with the design files of release 4.0, whose benches are the locked ones, beside release 2.0's cases
on its own RTL. On three processes (``make -j3 survivors survivors-bad SURV_THREADS=1``, 12 min 38 s beside the
proofs) at a5cbb90, all 4 and 38 cases passed. At release 4.0's levels graupel_pte has 17 runs (the design's 11
and the survivor bench's 6) and graupel_pair 12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - patch
     - graupel_pte
     - graupel_pair
   * - none, and the eight survivor patches
     - equal
     - equal
   * - ``control_guard_start``
     - caught in 14 (10)
     - caught in 11 (11)
   * - ``control_history_kept``
     - caught in 2 (2)
     - not run
   * - ``control_ring_bank``
     - caught in 6 (6)
     - not run
   * - ``window_write``
     - caught in 1 (1)
     - caught in 2 (2)

"caught in n (m)" is n runs with an output different, m of them with the bench's own checks failing too.
``control_history_kept`` is now caught by the locked ``resets`` run as well as by the survivor bench's
``core_reset``, where release 3.0's locked benches let it pass. Release 2.0's cases on its own RTL and benches
ended as in its record.

Not done and open
-----------------

- Six of the eight rest on the arguments of the release 2.0 and release 3.0 survivor records, with the lockstep
  runs showing only that the runs named there see no difference. ``guard_fill[2]`` is one of them, since its
  proof is undecided, and its bounded check covers only 13 clock cycles from one power-up.
- The tool's hints, which could state the relation that ``guard_fill[2]`` lacks, were not used.
- ``scan_back_set`` and ``scan_read`` stay undecided with the larger budgets, and the bounded check of
  ``scan_back_set`` reached no verdict, so both rest on release 2.0's argument. ``scan_read`` had no bounded run.
- The two proofs hold at the unit, in functional mode, with the wrappers above. The history proof takes
  ``CAPTURE_ENABLE`` low while ``rst_n`` is low as given, from the register block's reset, and does not prove
  it in the same run.
- Sign-off's mutant check will keep reporting all eight while they are drawn.
- ``survivor-proofs`` and ``survivor-bounded`` are not among the steps of ``make signoff``.
