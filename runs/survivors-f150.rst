Release 3.0: the mutants that survived sign-off
===============================================

Sign-off's mutant check of the derivative's first full pass of record (``mutants/mutants.csv`` of
graupel_pte_f150 and graupel_pair_f150, on ``rtl/`` as 364cade left it) met its bars, 27 of 30 and 20 of 20 at graupel_pte and 27
of 30 and 16 of 20 at graupel_pair. Besides release 2.0's six survivors, which the release 2.0 survivor record
argues, it left three that release 2.0's RTL does not have. Their registers are new in the derivative, so their
cases run at the derivative's two levels only.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - number
     - level
     - place (the derivative's lines)
     - change
   * - 3
     - graupel_pte
     - ``pte_measure.sv:580``, ``u_measure.read_used0``
     - never reset
   * - 12
     - graupel_pair
     - ``pte_sram_512x64.sv:78``, ``u_ch1.u_tmpl.read_pending[1]``
     - register output stuck at 1
   * - 25, 105
     - graupel_pair
     - ``pte_align.sv:527``, ``window_write`` in the gate enable of ``u_ch1.u_align.g_window[57]`` and
       ``u_ch0.u_align.g_window[13]``
     - stuck at 1

Result
------

Two of the three cannot be seen at the ports, and the lockstep runs confirm it. The third, ``window_write``, can:
a window count of one record comes back in the next. No locked run shows it, and a new run, ``windows``, now
catches it at both levels. The runs below also close the gap that the survivor bench found in release 2.0's
record: a history count that a core reset does not clear passes every locked run.

- ``read_used0`` never reset: equivalent at the ports, no test.
- ``read_pending[1]`` stuck at 1: equivalent at the ports, no test.
- ``window_write`` stuck at 1: caught by ``windows`` in the proposed benches, at graupel_pte and graupel_pair.

Why two cannot be seen
----------------------

**3, ``read_used0`` never reset.** The tag sits behind ``u_tag_gate`` and, with two lanes, takes ``scan_read``
at every edge of its gated clock. While ``rst_n`` is low the engine state is ``IDLE``, so ``scan_slot`` and
``scan_read`` are 0. The gate is open at every edge under reset. In functional mode ``tag_change`` has
``!rst_gate_n``, which is low with ``rst_n``. In test mode ``rst_gate_n`` is held high, but the term
``{read_used0, read_back0, read_last0} != {scan_read, scan_back || scan_turn, scan_last}`` is 1, because the reset
holds ``read_last0`` at 0 while ``scan_last`` is 1 (``scan_left`` is reset to 0). So the first ``clk_core`` edge
under reset loads 0, the reset value, and the two designs hold the same state from then on. In functional mode the
synchronizer keeps ``rst_n`` low over at least one edge after the pin rises, so even a reset without an edge
while the pin is low clears the tag. In test mode the pin drives ``rst_n``, and the specification's 160 ns of
reset covers 24 edges at 6.666 ns. Only a test-mode reset shorter than one clock, or a stopped ``clk_core``, could
leave the tag set, and it would then reach only the rescan's word and found registers, which the next take clears.

**12, ``read_pending[1]`` stuck at 1.** The upper macro's data register ``rdata_upper`` then loads at every clock,
and ``select_upper``, which picks the half for ``rdata``, loads ``read_upper`` at every clock instead of only after
a read. The kit's macro model changes ``A_DOUT`` only at an edge that reads the macro, and the wrapper never raises
``A_REN`` with ``A_WEN``, so the extra loads of ``rdata_upper`` load the value it already holds, and from the clock
after a read on both designs hold the same data. ``select_upper`` holds bit 8 of the last read in the RTL and bit 8
of the address two clocks back in the changed design, and the two agree in clock c+2 after a read presented in
clock c. Every use of the store's ``rdata`` in ``pte_align`` falls in exactly that clock:

- a register read is presented in ``ACCESS_ISSUE`` and ``tmpl_rdata`` loads in ``ACCESS_DATA``, two clocks later;
- the pass reads one mask word a clock from the pre-roll on, and stage 4 registers ``upper_mask`` and
  ``lower_mask`` (``active_delay[6]``) two clocks after each read;
- ``mask_prev`` loads a clock after each read, which in a run of reads is also two clocks after the read before.
  Its one load after the pre-roll alone is overwritten before stage 4 uses it.

The two designs differ only in clocks in which nothing reads ``rdata``, such as after a write to the other half or
after the pass's last read, once the mask address has moved on. The argument rests on the macro model's output
holding from one read to the next.

Why ``window_write`` can be seen
--------------------------------

``window_write`` is ``active_delay[9]``, high in the clocks in which a pass writes its running window counts.
``write_window`` and ``write_count`` change only in ``ARMED`` and with ``active_delay[8]``, so after a pass they
keep the last window tested and its count. With the term stuck at 1, window w loads ``write_count`` in every clock
in which ``write_window`` is w. After a pass that ended in window w, the next take's ``window_clear`` clears the
window, and the clock after it loads the old count back. When the next pass leaves window w untested, its record
carries the old count there, where the interface note asks for 0 ("Windows with no tested sample read 0").

No locked run shows it, since none follows a pass that ends in window 13 or 57, with misses there, by one that
leaves that window untested. At graupel_pair the templates are 48 samples long (windows 0 to 2), and the far
template's edge at 985 ends every pass in window 61 or higher.

The new run ``windows`` sweeps the last window tested from 63 down to 0. The pass for window w uses a template of
16(w + 1) samples with its edge 8 samples before the window (at 16w - 8) and its base at 1,024 - 16w, which maps
the window onto mask samples 0 to 15. A 44-sample pulse then covers the window with its flat top, and 128 mask
samples (960 to 1,023 and 0 to 63), all 0, serve every pass, so each tested sample misses and the window ends with
16 misses. The next pass ends a window lower, and a last pass, with a 64-sample template whose edge is at 24, leaves
window 0 untested. Every window of either instance is checked, not only the two drawn. The patch
``survivor_window_write.patch`` holds the term at 1 in windows 13 and 57 of both instances:

::

    fail   +test=windows +period_ns=6.666    ERROR at 65082.0 ns, cycle 9772, test windows: record 7 differs from the capture opened at pair 9548 (L 44)
    fail   +test=windows +period_ns=6.666    ERROR cycle 10824: u_ch1 SEQ 7 differs from the model in 1 words: word 15 0x00001010 (model 0x00000010)

Record 7 is the pass that ends in window 56. Word 15 holds windows 56 to 59, and window 57 reads 16 where the model
has 0. We also held the term at 1 in window 0, 1, 62 or 63 alone (copies of the patch, not kept), and ``windows``
failed at both levels in each case.

Lockstep runs
-------------

Each patch is applied to a copy of ``rtl/`` and run in lockstep with the RTL, every output compared in every cycle,
by ``tests/survivors/run.tcl`` as in release 2.0's record. We ran the three patches first on the locked benches and
the survivor bench, then, with the script's new option, on the proposed benches (every locked run and the four new
ones) and the survivor bench, which is what ``make survivors-bad`` now runs for them.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - patch
     - graupel_pte, locked and survivor bench (17 runs)
     - graupel_pte, proposed and survivor bench (21 runs)
     - graupel_pair, locked (12 runs)
     - graupel_pair, proposed (16 runs)
   * - ``read_used_reset`` (3)
     - equal
     - equal
     - equal
     - equal
   * - ``template_pending`` (12)
     - equal
     - equal
     - equal
     - equal
   * - ``window_write`` (25, 105)
     - equal
     - caught in 1 (1), ``windows``
     - equal
     - caught in 1 (1), ``windows``

"caught in 1 (1)" is one run with an output different, in which the bench's own checks failed too. The difference
that the lockstep compare found first:

::

    differs+ design    +test=windows   LOCKSTEP DIFFERENCE at 65052.0 ns in graupel_pte_tb.dut.differ: cho_data reference 00000010, changed 00001010

The proposed benches
--------------------

``tests/bench/graupel_pte_tb.sv`` and ``graupel_pair_tb.sv`` are copies of the locked benches with the same module
names and ports and every locked run unchanged, to replace ``tb/`` at the next lock change. The model package is
unchanged. The new runs, selected by ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - what it drives and checks
     - control patch that it catches
   * - ``core_reset`` (graupel_pte), ``history_reset`` (graupel_pair)
     - ``rst_core_n`` at its minimum length in the middle of captures with 31 pairs of history, or in odd rounds
       ``CAPTURE_ENABLE`` cleared and set again, then ``OPEN_THRESHOLD`` and ``CLOSE_THRESHOLD`` at 0, so that a
       capture opens with the first enabled pair. Its record must report no history. 16 rounds at graupel_pte, 4 at
       graupel_pair, whose bench already has a ``core_reset`` run, hence the other name there.
     - ``control_history_kept``
   * - ``register_reset``
     - ``rst_reg_n`` at its minimum length and up to 1.5 ``clk_core`` periods longer, asserted from the rise of a
       held read of ``ID`` or a template word. At graupel_pte at 120 points a third of a ``clk_core`` period apart,
       in functional and in test mode, and eight more while a template read waits for an alignment pass. At
       graupel_pair at 60 points half a period apart and 30 a period apart in test mode, on both ports in turn
       during traffic. The read is served afresh with its data, and the next accesses too.
     - ``control_template_abandon``
   * - ``ring_reads``
     - 600 host reads of words of the three newest records while pulses keep the writer and the reporter on every
       bank, under random stalls. Each word equals the word that the chain carried.
     - ``control_ring_bank``
   * - ``windows``
     - the window sweep above
     - ``window_write``

``control_template_abandon`` is new: it drops the template request once the register reset reaches the core half,
so an access that the reset overtakes never finishes and the port hangs. It stands for the rule that the core half
still finishes such an access. In lockstep on the locked benches it changes outputs in ``registers`` and
``crossing`` at graupel_pte and in none of the 12 runs at graupel_pair, where ``register_reset`` is the first run
that catches it. ``control_history_kept`` and ``control_ring_bank`` are release 2.0's.

``make bench-proposed`` runs every run of both proposed benches on release 2.0's RTL (``build/r20/rtl``, 84a9133) at
``+period_ns=8.0`` and on the derivative's (``rtl/`` of 364cade) at 6.666, at both levels, and passes only when
all pass. ``make bench-proposed-bad`` runs, on each control patch, the new run aimed at it, at the four levels
(``window_write`` at the derivative's two, since release 2.0 has no such register), and passes only when that run
fails. Both use ``tests/bench/run.tcl`` and the simulator commands of the survivor runs. The new runs also passed
in the simulator's four-state mode on the derivative's RTL, at both levels, since the power counts run the bench
that way.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - ``make bench-proposed``
     - ``make bench-proposed-bad``
   * - release 2.0, graupel_pte, 8.0 ns
     - 15 of 15 runs pass
     - 3 of 3 patches caught
   * - release 2.0, graupel_pair, 8.0 ns
     - 16 of 16 runs pass
     - 3 of 3 patches caught
   * - derivative, graupel_pte, 6.666 ns
     - 15 of 15 runs pass
     - 4 of 4 patches caught
   * - derivative, graupel_pair, 6.666 ns
     - 16 of 16 runs pass
     - 4 of 4 patches caught

The first lines of the caught runs on the derivative:

::

    fail   +test=core_reset      ERROR at 54752.0 ns, cycle 8221, test core_reset: record 0 reports 62 history samples, which the capture opened at pair 504 cannot have
    fail   +test=history_reset   ERROR cycle 16043: u_ch1 SEQ 3 reports 62 history samples in the capture that opened with the first enabled pair
    fail   +test=register_reset  ERROR at 206604.0 ns, cycle 31022, test register_reset: no reg_ack for the access to 669
    fail   +test=register_reset  ERROR cycle 13128: ch0 register access to 0x419 not acknowledged
    fail   +test=ring_reads      ERROR at 32284.0 ns, cycle 4848, test ring_reads: ring slot 2 word 0 reads 30f30036 among the newest records, the chain carried 02005800
    fail   +test=ring_reads      ERROR cycle 7248: u_ch1 ring slot 0 word 17 reads 0x041a0000 among the newest records, the chain carried 0x8dab005d

Sign-off asks that a bench's runs take under 40 s together, since gate-level runs and mutants repeat them. Alone on
one process the proposed benches' runs take:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - locked runs
     - new runs
     - together
   * - release 2.0, graupel_pte, 8.0 ns
     - 17.5 s
     - 4.9 s
     - 22.4 s
   * - release 2.0, graupel_pair, 8.0 ns
     - 26.4 s
     - 6.4 s
     - 32.8 s
   * - derivative, graupel_pte, 6.666 ns
     - 20.5 s
     - 7.0 s
     - 27.5 s
   * - derivative, graupel_pair, 6.666 ns
     - 28.0 s
     - 6.8 s
     - 34.8 s

A first ``windows`` run read all 1,024 mask samples into the sweep with pulses up to 668 samples long and took 2.8
and 5.5 s, which put the pair at about 44 s under load. The base that maps each window onto the same 16 mask
samples brought it to 1.0 and 2.3 s, and the pair's ``register_reset`` and ``history_reset`` were cut to the
sweeps given above.

Targets and times
-----------------

On four simulator processes (``SURV_THREADS=1 make -j4``), beside no other runs, at the branch's last commit:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - time
   * - ``make bench-proposed``
     - 41 s, 62 runs (2 min 0 s on one process)
   * - ``make bench-proposed-bad``
     - 7 s, 14 cases
   * - ``make survivors survivors-bad``
     - 10 min 20 s, 4 and 38 cases

Not done and open
-----------------

- The arguments for ``read_used0`` and ``read_pending[1]`` are by hand from the RTL, and the second rests on the
  kit's macro model. No formal proof was run, and the lockstep runs show only that the runs named here see no
  difference. Sign-off's check will keep reporting both while they are drawn.
- Sign-off's mutant check was not run with the proposed benches, since sign-off runs the locked ``tb/``. That the
  new runs kill survivors 25 and 105 rests on the lockstep runs and ``make bench-proposed-bad``.
- ``register_reset`` catches its control patch by the acknowledge that never comes. Its data check, a read served
  afresh with other data, has not been seen to fail on a bad input.
- ``history_reset`` holds the probe record to its history alone and does not compare the rest of it with the model.
- Gate-level netlists were not run with the new runs. Release 2.0's six survivors were not argued again.
