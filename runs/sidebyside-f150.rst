Derivative against release 2.0: side by side and by proof
========================================================

The 150 MHz derivative keeps release 2.0's function, and only its cycle timing may change where a register
stage is added. We hold it to release 2.0 in two ways. The side-by-side run simulates the derivative's RTL
and release 2.0's RTL (from the tree of its release commit, modules prefixed ``f150_`` and ``r20_``) in one
bench at clk_core 6.666 ns and compares every record word and chain word in order. The proofs take each unit
that keeps release 2.0's registers, synthesize it from ``rtl/`` and prove it equal to release 2.0's RTL of that
unit with the equivalence tool.

Every figure below is from the derivative's RTL on main at acf9e6d, on four threads. It has the engine's
register stages for 150 MHz (``pte_measure``, ``pte_align``), those of the periphery (``pte_envelope``,
``pte_detector``, ``pte_regif``), the clock gates' reset term ahead of the test-mode bypass, and the capture
and template wrappers on two 256-word macros each. Where a figure has changed since e6b85d0 (the wrappers
alone), that figure is given beside it. The engine's stages alone (d29fae7) gave the same side-by-side figures
as acf9e6d.

What is compared
----------------

The derivative drives the bench's pins. Release 2.0 gets the same samples and register accesses, and its chain
input and credits are queued so that neither receiver overflows when the two send in other clocks.

- Ring writes are gathered into records, counted from each core reset. The n-th record of a reset belongs to
  the n-th capture opened after it.
- A capture is clear when, on both sides, the engine has been idle for more valid pairs than the pre-trigger
  history holds at its open, and no side has dropped a pulse that the other took. The record of a clear
  capture cannot depend on how long an engine takes, and it is compared word for word. Other records are
  counted as skipped, with those that are equal all the same.
- Records of the block's own on the chain are matched to their ring record by ``SEQ`` and compared word for
  word. Each side's own records must leave in the order written. Forwarded beats are compared in order.
- Register reads are compared only in the random trains, which read while both sides are idle.
- Drops, busy bits, ring status and reads of a slot being rewritten depend on the engine time and are not
  compared. The locked benches judge them, and so do the cases below.

The random trains (``tests/sidebyside/random_tb.sv``) have 40 pulses a seed: 8 drooping pulses whose 90%
fall crossing lies at 55 to 85% of the body, 6 of the shortest length (one high pair), 4 of the longest (880
to 1,100 body samples with 31 pairs of history and tail, so truncated), 6 pairs of back-to-back pulses, the
second cutting the first one's tail, and 10 of mixed shape. After each pulse the bench sends low pairs until
both engines are idle with both buffers free, then one pair more than the history holds, so each pulse comes
just beyond the slower engine. 24 records from above join the chain.

Results
-------

``make side-by-side`` passed: ``SIDE BY SIDE RUN PASS: 17 runs matched``, in 81 s.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - run
     - captures
     - clear
     - records compared
     - chain records compared
     - forwarded beats compared
   * - locked ``test=workload``
     - 20
     - 1
     - 1 (19 skipped, all equal)
     - 1
     - 0
   * - locked ``test=throughput``
     - 32
     - 32
     - 32
     - 32
     - 0
   * - locked ``test=random +seed=1``
     - 60
     - 48
     - 48 (12 skipped, all equal)
     - 48
     - 260
   * - locked ``test=random +seed=2``
     - 60
     - 45
     - 45 (15 skipped, all equal)
     - 45
     - 180
   * - locked ``test=lengths``
     - 27
     - 25
     - 25 (2 skipped, all equal)
     - 25
     - 0
   * - locked ``test=registers``
     - 58
     - 43
     - 43 (15 skipped, all equal)
     - 43
     - 0
   * - locked ``test=chain``
     - 181
     - 123
     - 123 (58 skipped, all equal)
     - 119
     - 880
   * - locked ``test=resets``
     - 88
     - 80
     - 79 (8 skipped, all equal)
     - 78
     - 540
   * - locked ``test=crossing``, ``test=clipped``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - locked ``test=counters``
     - 75
     - 73
     - 72
     - 24
     - 0
   * - random, seeds 1 to 6, each
     - 40
     - 40
     - 40
     - 40 (800 words)
     - 480

Over the 17 runs that is 708 records and 655 chain records (13,100 words) compared, with 4,740 forwarded
beats and 5,784 register reads. Every random seed had 6 records of length 2, 3 to 5 truncated records and 22 to
31 drooping records with F90. The workload's 512-sample pulses every 600 clocks find the engine busy with
the pulse before, so only its first pulse is compared. The locked bench itself passed all 11 runs on the
derivative inside the side-by-side bench. At e6b85d0, with both engines alike, the same runs compared 745
records and 692 chain records and also matched. The longer engine leaves fewer locked pulses clear, mostly in
``test=registers`` (43 against 55) and ``test=chain`` (123 against 138).

Engine time, measured by the bench in the random trains from the clock in which the detector offers a job
(or from the engine's idle, where the job waited for it):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - side
     - buffer released
     - engine idle
     - record written
   * - derivative at acf9e6d
     - at most L + 39 clocks
     - at most L + 57 clocks
     - within 5 clocks
   * - derivative at e6b85d0
     - at most L + 35 clocks
     - at most L + 51 clocks
     - within 5 clocks
   * - release 2.0
     - at most L + 35 clocks
     - at most L + 51 clocks
     - within 5 clocks

The bound is 2L/LANES + 88 = L + 88. The idle figure is set by the shortest captures, whose record waits for
the last fraction (L/2 + 58 after the take at L = 2 in the specification's schedule). The random trains waited
for the slower engine with 13,471 to 19,302 low pairs a seed. In ``test=chain``, where the ring fills, the
writer took up to 7 clocks for a record (the interface note allows 7).

Bad inputs
----------

Each runs the same 17 runs on a patched copy of ``rtl/`` and passes only when a random train reports a record
or chain record that differs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - patch
     - result
   * - ``side-by-side-bad``
     - ``rescan_stops_early_f150.patch``: the backward rescan stops after 12 words
     - 8 of 17 runs differ, all 6 random trains, first in words 0 and 18 (flags and droop)
   * - ``side-by-side-droop-bad``
     - ``droop_off_by_one_f150.patch``: droop one less when not 0
     - 14 of 17 runs differ, all 6 random trains, first in word 18 (droop)
   * - ``side-by-side-half-bad``
     - ``capture_wrong_half.patch``: the capture wrapper selects the half of the address one clock later
     - 12 of 17 runs differ, all 6 random trains, first in window counts (words 1 and 2), top, width, droop
       or flags
   * - ``side-by-side-late`` (must match)
     - ``engine_late.patch``: every take held back 16 clocks
     - 17 runs matched; derivative released at most L + 55 and idle at most L + 73, against L + 39 and L + 57

The last one is a control: an engine that only moves records in time must not fail the run.

Cases at the engine release
---------------------------

``make side-by-side-cases`` runs the derivative alone in ``tests/sidebyside/release_tb.sv`` on the cases of
``tests/cases/engine_release.cases``, each against the interface note's rule. Pulse A (128 samples) is in the
engine and pulse B (8 samples) waits in the other buffer, so both buffers are busy until the engine releases
A's. A calibration run finds the release clock and the clocks from the sample port to the detector's
judgement, and each case starts again from reset with the same stimulus.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - case
     - rule
     - result
   * - ``drop_before``, ``drop_at``, ``drop_after``, ``drop_after_two``
     - Pulse C is judged 1 clock before, in, 1 and 2 clocks after the clock of ``eng_release``. It is dropped
       exactly when both buffers read busy in its judging clock, and before the release it must be dropped,
       after it taken. Counters, ``STATUS``, ``RING_STATUS`` and the records on the chain (``SEQ`` and L) then
       agree with the outcome.
     - dropped, dropped, taken, taken. In the release clock both buffers still read busy, so the pulse is
       dropped.
   * - ``history_at``, ``history_after``, ``history_after_two``, ``history_whole``
     - The same with ``PRETRIGGER`` 3, judged in the release clock and 1, 2 and 4 clocks after it. A taken
       pulse goes into the released buffer (both busy bits set in the clock after its judgement), and its
       record carries one history pair for each clock between the release and its judgement, up to 3. A's and
       B's records carry their whole history.
     - dropped, then taken with 0, 2 and 6 history samples
   * - ``status_release``
     - ``STATUS`` and ``RING_STATUS`` read back to back from 40 clocks before to 40 clocks after the release,
       one start per run. A busy bit never rises again, a buffer busy alone is B's (buffers are released in
       order), slot and ``SEQ`` stay in step, and the unsent count lies between the records finished and
       started on the chain.
     - 81 runs, 162 busy bit changes seen
   * - ``slot_rewrite``
     - With ``REPORT_ENABLE`` at 0, pulse 49 rewrites slot 0 while the host reads it word by word. Each word
       is the old or the new record's, old ones first, and ``SEQ`` in words 0 and 19 agrees exactly when the
       read is of one record.
     - 42 runs; 19 of the 20 words differ between the two records, and the first new word read fell on
       each of words 0 to 17 and 19 in some run, or on none (all old)

``make side-by-side-cases-bad`` applies ``free_in_release_clock.patch``, a detector that takes the due buffer as
free in the release clock while ``STATUS`` still shows it busy: ``drop_at`` fails (``pulse C was taken with
buffers busy 11 in its judging period``), and so does ``history_at``. ``make side-by-side-cases-history-bad``
applies ``history_in_release_clock.patch``, a detector that counts the pair of the release clock as history:
``history_after`` fails (``record 2 has L = 4, not 2``), and so does ``history_after_two``. The other eight pass
in each. With the history cases, ``make side-by-side-cases`` passes 10 cases on ``rtl/`` (unchanged since
acf9e6d), and on release 2.0's RTL (``SIDE_RTL=build/r20/rtl``), where the release comes 3 clocks earlier and a
pair is also judged 4 clocks after it is on the port.

Busy bits are read from the status signals that feed ``STATUS`` (``sts_buffer_busy``), since a register read
cannot sample one given clock. The status case judges the order of what the host reads, not the clock of
each change.

Equivalence to release 2.0
--------------------------

``make equivalence-r20`` synthesizes each unit of ``EQ_R20_UNITS`` from ``rtl/`` (registers kept under their
names, ``tools/synth_unit.tcl``), writes release 2.0's RTL of the unit as the reference, and proves the two
equal from any power-up state of the derivative's unit, test inputs held at 0, registers free, macros compared
at their pins. ``make equivalence-r20-survey`` runs the same proof on every module, which is how the list was
found.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - unit
     - verdict
     - note
   * - ``pte_sample_in``, ``pte_divider``, ``pte_sram_256x32``, ``pte_clock_gate``, ``pte_sync``
     - EQUIVALENT
     - one clock each
   * - ``pte_record``, ``pte_chain``
     - EQUIVALENT
     - the added input ``rst_gate_n`` tied to ``rst_n`` (below)
   * - ``pte_reset_sync``
     - EQUIVALENT
     - the added output ``rst_gate_n`` left open
   * - ``pte_measure``, ``pte_align``
     - NOT-EQUIVALENT
     - register stages added for 150 MHz (job registers, rescan request, fraction operands, lane products and
       masks); proved at e6b85d0
   * - ``pte_envelope``, ``pte_regif``
     - NOT-EQUIVALENT
     - the clip flag registered beside the envelope, and a register read held a clock before the source
       select; proved at e6b85d0 and d29fae7
   * - ``pte_detector``
     - not proved
     - counter writes registered, and the levels loaded on a new input (the threshold write strobe from
       ``pte_regif``) that no tie stands for; proved at e6b85d0 and d29fae7
   * - ``pte_sram_512x32``, ``pte_sram_512x64``
     - not proved
     - other macros (two 256-word macros against one 512-word macro), so the tool finds no partner for the
       macro's pins; held by the side-by-side run and its wrong-half input
   * - ``graupel_pte``
     - not proved
     - contains those wrappers; its units are proved one by one

8 of 8 listed units were proved, in 5 s (13 of 13 at e6b85d0, 11 of 11 at d29fae7). The units that are not
proved are held to release 2.0 by the side-by-side run. ``make equivalence-r20-bad`` applies
``ring_full_early.patch`` (the ring counts as full at 47 unsent records) and the proof of ``pte_record`` ends
NOT-EQUIVALENT, as it must.

A unit may gain ports without changing its registers. An input that it adds is tied to the input that
``EQ_R20_TIES`` names, and an added output is left open, in a wrapper with release 2.0's ports. The one tie so
far is ``rst_gate_n=rst_n``: a clock gate's reset term taken from the reset synchronizer ahead of the test-mode
bypass equals the synchronized reset while ``test_mode`` is 0, as the proof holds it. A unit whose added input
has no tie, or whose register stages differ, fails its proof and leaves the list with its reason here.

Times and targets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 16

   * - target
     - time
   * - ``side-by-side``
     - 81 s
   * - ``side-by-side-bad``, ``-droop-bad``, ``-half-bad``, ``-late``
     - 61 to 84 s each
   * - ``side-by-side-cases``, ``side-by-side-cases-bad``, ``side-by-side-cases-history-bad``
     - 19 s each with six cases, 22 s with ten
   * - ``equivalence-r20``, ``equivalence-r20-bad``
     - 5 s each

All of them run in ``make signoff`` and not in CI, 7 minutes together. Release 2.0's own side-by-side
run and proofs against release 1.3 run in its tree (``make r20-side-by-side``, ``r20-equivalence-r13``).

Open points
-----------

- The run must be repeated on each later RTL change, and EQ_R20_UNITS found again with the survey.
- The side-by-side bench reads internal names of both RTLs: the status signals, ``job_valid``, ``job_ready``,
  ``eng_release``, the ring bank signals, ``rpt_beat_valid`` and ``rpt_beat_data``, and the detector's
  ``open_capture``, ``drop_pulse`` and ``env_valid``. A rename stops the build, so it cannot pass unseen.
- Under a longer engine fewer locked pulses are clear (with the 16-clock control, 11 of 32 in
  ``test=throughput`` at e6b85d0). The random trains stay fully compared.
- With the take held back 31 clocks, the locked bench's ``test=registers`` fails with a record that differs,
  record 18 at e6b85d0 and 15 on the frozen RTL. The block drops a pulse with both buffers busy, which the ring
  part of that run does not allow although its pulses come closer than the engine's stated hold time (record
  *Engine take held back 31 clocks*).
- The interface note gives the clock in which a released buffer is free again and what a pulse judged around
  it gets (section Detector), and the cases above cover it.
- The proofs of single units leave out the crossings between clocks and the macros' contents. The 512-word
  wrappers and the top are not proved against release 2.0.
