Release 2.0: the mutants that survived sign-off
===============================================

Sign-off's mutant check of release 2.0 (its release run, ``mutants/mutants.csv`` of graupel_pte_r2 and
graupel_pair_r2) left six survivors. The bars were met (28 of 30 and 20 of 20 at graupel_pte, 29 of 30 and 17 of
20 at graupel_pair), but a survivor asks for a better test. The benches in ``tb/`` are locked, so the tests are
kept in ``tests/survivors/`` as a proposed change to the benches, to be taken in at the next lock change.

.. list-table::
   :header-rows: 1
   :widths: 8 14 38 40

   * - number
     - level
     - place (release 2.0's lines)
     - change
   * - 10
     - graupel_pte
     - ``pte_sync.sv:15``, ``u_regif.u_ack_sync.meta``
     - never reset
   * - 26
     - graupel_pte
     - ``pte_detector.sv:250``, ``u_detector.history_pairs``
     - never reset
   * - 19
     - graupel_pair
     - ``pte_detector.sv:363``, ``u_ch0.u_detector.guard_fill[2]``
     - register output stuck at 1
   * - 98
     - graupel_pair
     - ``pte_measure.sv:336``, ``u_ch0.u_measure.scan_back``
     - the value after ``scan_back <= 1'b1;`` stuck at 0
   * - 102
     - graupel_pair
     - ``pte_measure.sv:446``, ``u_ch1.u_measure.scan_read``
     - ``scan_back`` inverted in ``scan_back && falling_done``
   * - 106
     - graupel_pair
     - ``pte_record.sv:226``, ``u_ch1.u_record.read_load``
     - ``read_stage == 3'd0`` stuck at 1

In sign-off's mutated netlist a lost reset is the register's reset pin held inactive, so the register goes on
taking its D input at every clock edge during the reset. The patches do the same.

Result
------

None of the six can be caught at the block's ports. Each is equivalent to the RTL in every run that the
specification allows, for the reasons below, so no test is proposed for them, and they will stay survivors of
sign-off's check. We confirmed this by simulation: the RTL and a patched copy ran side by side on the locked
benches and on the new survivor bench, which drives the cases that the arguments turn on, and no output of the
patched copy differed in any cycle. The same runs catch three control patches that change the same logic in a
way that the ports can see.

The survivor bench also found a gap in the locked benches. A history count that neither a core reset nor
``CAPTURE_ENABLE`` = 0 clears (the control patch ``survivor_control_history_kept.patch``) passes every locked run
of graupel_pte with outputs equal to the RTL's, and fails the new ``core_reset`` test, both on its own history
check and in the output compare.

Why no test can catch them
--------------------------

**10, ``u_ack_sync.meta`` never reset.** ``meta`` feeds only ``q`` (``host_ack``), and ``q`` keeps its reset, so
the two designs can differ only in the value that ``meta`` holds when ``reg_rst_n`` is released. In the changed
design that is ``cross_ack`` as sampled at the last ``clk_reg`` edge under reset. While ``reg_rst_n`` is low,
``cross_req`` is held at 0 asynchronously, so ``core_req`` is 0 two ``clk_core`` edges after the assertion, no
access can start, an access already started sets ``discard`` from the third edge (``busy & ~reg_alive``), and
``cross_ack`` (``finish & ~discard | cross_ack & core_req``) is 0 from the fourth edge on, at most 26.7 ns after
the assertion at 6.666 ns and 32 ns at 8 ns. It stays 0 until ``cross_req`` rises again, which needs
``reg_rst_n`` high. The reset is held at least 4 ``clk_reg`` periods (160 ns), and its synchronizer releases
``reg_rst_n`` two ``clk_reg`` edges after the pin rises, so the last edge under reset is at least 200 ns after
the assertion (120 ns in test mode, where the pin drives ``reg_rst_n`` directly). ``meta`` therefore samples 0
there, its reset value, and from then on the two designs hold the same state. A core reset does not reach this
synchronizer in either design, and it clears ``cross_ack`` at once. Only a ``rst_reg_n`` pulse far below its
minimum length (one that the core half misses, so that an access in flight can still raise ``cross_ack`` for a
clock), or a stopped ``clk_core``, could show the change, and the specification allows neither.

**26, ``history_pairs`` never reset.** A core reset clears ``cfg_capture_enable`` asynchronously, and the
detector's control gate is open while ``rst_n`` is low (``~rst_n`` is in ``control_change``). The synchronizer
holds ``rst_n`` low over at least two ``clk_core`` edges, and at each of them the changed register takes its
``!cfg_capture_enable`` branch and becomes 0, the reset value. Even a reset with no clock edge in it would not
show: after it ``history_change`` is high while the count is not 0 and ``CAPTURE_ENABLE`` is 0, so the first
clock clears it, and ``CAPTURE_ENABLE`` can be written only many clocks later, through the register crossing.
Until then the count reaches only ``pretrigger_pairs``, which is taken when a capture opens, and the enable of
the detector's control clock. An extra edge of that clock changes no other register, because each of them
changes only on its own events, which open the gate anyway.

**19, ``guard_fill[2]`` stuck at 1.** The count is loaded with 1 when a capture opens and is read in two places,
``guard_fill == 4`` (``add_pair``) and ``guard_fill != 4`` with ``guard_fill + 1`` (the count up). With bit 2
read as 1 the stored values run 1, 6, 7, 0 and are read as 5, 6, 7, 4, against 1, 2, 3, 4 in the RTL, after the
same body pairs. The two designs agree on ``== 4`` at every step, and the count stays at 4 in both. Nothing reads
the count before the first capture opens, since ``add_pair`` needs ``body_pair`` and so the body state, which
only an opening enters, and an opening always loads it. The change is therefore invisible from any reachable
state.

**98 and 102, the backward rescan that does not stop.** Both leave ``scan_read`` high after ``falling_done``
while the rescan reads backward. 98 never sets ``scan_back``, so ``scan_turn`` stays high from ``rising_done``
on and serves every place where the RTL uses ``scan_back || scan_turn``, and ``!(scan_back && falling_done)`` is
always 1. 102 inverts ``scan_back`` in that term, which is 0 while reading forward (``falling_done`` can only be
set by backward pairs, and ``take`` clears it) and 1 while reading backward. In both, the backward reads then
go on to the word after the last forward one, as they do in the RTL when no F90 is found. Every pair of those
extra words meets ``back50_found`` and ``back90_found`` already set, and the backward branch of the candidate
selection updates F50 and F90 only while one of them is clear, so no candidate, fraction or flag changes. The
rescan still ends on ``scan_left``, and the drain on the valid tags, so the engine's timing is unchanged. What
remains is capture-buffer reads of the buffer that the engine owns, which no output uses. This is the stop that
release 2.0 added to save power, and the mutants undo it.

**106, ``read_stage == 3'd0`` stuck at 1.** After a ring read issues, ``ring_req`` stays high until ``ring_done``
(``read_stage[2]``, 3 clocks later) and one clock beyond, so the changed ``read_load`` arms the same address
again up to twice, and the extra reads issue once their bank is free of the reporter and the writer. The
reporter takes a bank one clock in four and the writer five words a record, so they issue within about 10
clocks. Their ``ring_done`` pulses come while ``ring_req`` is 0, and the register crossing ignores them. The
host's next access needs the acknowledge to cross to ``clk_reg``, ``reg_req`` to fall, the acknowledge to fall
and cross back, and a new request to cross in, about five ``clk_reg`` periods or more than 30 ``clk_core``
clocks, so no extra read is pending or done when the next ring read arms. The extra reads also never take a
bank from the reporter or the writer, and each read's data reaches the bank's read register two clocks after its
issue, so they change no beat and no register read.

Method
------

- One patch per mutant in ``tests/cases/survivor_*.patch``, made against release 2.0's RTL and applied to a copy
  with ``patch -p1 --fuzz=0``. Survivor 10 is made on ``u_ack_sync`` alone, through a parameter of the
  synchronizer. The four graupel_pair survivors were drawn in one instance (``u_ch0`` or ``u_ch1``), while their
  patches change the module and so both instances. Since the module's ports are unchanged, so are the
  instance's.
- ``tests/survivors/lockstep_pte.sv`` is a ``graupel_pte`` whose pins are driven by the patched copy, with the
  RTL beside it on the same inputs. Every output is compared half a period after each edge of its clock, from
  the end of the first core reset. A run that starts from random register values (the pair bench's
  ``core_reset``) compares ``cho_data`` and ``cho_last`` only with ``cho_valid``, ``reg_rdata`` only with
  ``reg_ack`` and leaves ``scan_out`` out, since the two copies start with different unreset registers. The pair
  is built from the RTL's own ``graupel_pair``, so both of its instances are lockstep tops.
- ``tests/survivors/survivors_tb.sv``, the proposed tests, uses the locked model package for the register map
  and record layout. Its runs:

  - ``register_reset``: ``rst_reg_n`` at its minimum length, asserted at 120 points a third of a
    ``clk_core`` period apart from the request's rise through its acknowledge, with the request held, on ``ID``
    and on a template word that waits for its memory port. Each access must be served afresh with its data.
    Also run with ``+test_mode=1``, where the pin drives the reset directly.
  - ``core_reset``: ``rst_core_n`` at its minimum length in the middle of captures, with the history full, then
    ``CAPTURE_ENABLE`` written with ``OPEN_THRESHOLD`` at 0, so that the next capture opens with the first
    enabled pair and its record must report no history.
  - ``guard``: bodies of 1 to 12 pairs and longer ones, so that every guard count is seen.
  - ``droop``: drooping tops, ringing falls and flat tops of up to 700 samples, so that the backward rescan
    finds F90 early or not at all.
  - ``ring_reads``: 600 host reads of the newest ring slots while records are written and sent, each word
    compared with the word that the chain carried.

- ``tests/survivors/run.tcl`` builds the design's bench and, at graupel_pte, the survivor bench on the lockstep
  top, runs every run of the design file and of the survivor bench, and reports each as a match or a
  difference. ``mk/survivors.mk`` runs it on release 2.0's RTL (``build/r20/rtl``, commit 84a9133) and on the
  derivative's (``rtl/``) at both levels, each with its own design file and period (8.0 and 6.666 ns):
  ``make survivors`` with no patch, and ``make survivors-bad`` with each patch.

Runs
----

``make -j2 survivors survivors-bad`` on commit acc181f, with release 2.0's RTL from its tree (84a9133) and the
derivative's ``rtl/`` as last changed in e6b85d0, in which the four patched files are still release 2.0's. A
case passes when its runs end as the table says: "equal" is every run with ``BENCH PASS`` and no output
different, "caught in n" is n runs with an output different (with the number of those in which the bench's own
checks failed too). graupel_pte has 17 runs (the design's 11 and the survivor bench's 6) and graupel_pair 12.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - patch
     - release 2.0, graupel_pte
     - release 2.0, graupel_pair
     - derivative, graupel_pte
     - derivative, graupel_pair
   * - none (``make survivors``)
     - equal
     - equal
     - equal
     - equal
   * - ``ack_meta_reset`` (10)
     - equal
     - equal
     - equal
     - equal
   * - ``history_reset`` (26)
     - equal
     - equal
     - equal
     - equal
   * - ``guard_fill`` (19)
     - equal
     - equal
     - equal
     - equal
   * - ``scan_back_set`` (98)
     - equal
     - equal
     - equal
     - equal
   * - ``scan_read`` (102)
     - equal
     - equal
     - equal
     - equal
   * - ``read_load`` (106)
     - equal
     - equal
     - equal
     - equal
   * - ``control_guard_start``
     - caught in 13 (9)
     - caught in 11 (11)
     - caught in 13 (9)
     - caught in 11 (11)
   * - ``control_history_kept``
     - caught in 1 (1)
     - not run
     - caught in 1 (1)
     - not run
   * - ``control_ring_bank``
     - caught in 6 (6)
     - not run
     - caught in 6 (6)
     - not run

Each survivor case compared about 0.82 million ``clk_core`` cycles at release 2.0's graupel_pte (0.90 million at
the derivative's) and 0.40 million for each instance of graupel_pair. The summary lines:

::

    SURVIVORS: 4 lockstep cases of the RTL against itself passed, on release 2.0 (84a9133) and the derivative (rtl/ of e6b85d0)
    SURVIVORS BAD: 6 survivor patches change no output at 4 levels, and the control patches are caught

The control that only the new test catches, at release 2.0's graupel_pte:

::

    differs+ survivors +test=core_reset   1.9 s  LOCKSTEP DIFFERENCE at 1225200 in survivors_tb.dut.differ: cho_valid reference 00000000, changed 00000001
    ERROR at 1240800, cycle 1551, test core_reset: history of 38 samples in the first capture after a core reset

All 11 locked runs of graupel_pte passed on it with outputs equal to the RTL's. At graupel_pair the case is not
part of the target: one run of it, made before the patched copy was put on the pins, found all 12 locked runs
with outputs equal. ``control_guard_start`` is caught
by 9 of the locked bench's 11 runs and by 4 of the survivor bench's, whose own checks do not read the top.
``control_ring_bank`` is caught by 5 locked runs and by ``ring_reads``, in both by the bench's own checks.

Proposal for the benches
------------------------

At the next lock change we propose to take in:

- the ``core_reset`` test, since it closes a gap of the locked benches: no locked run checks the history of the
  first capture after a core reset, or after ``CAPTURE_ENABLE`` was cleared and set again;
- ``register_reset`` and ``ring_reads``, which hold the register crossing through a reset at every phase of a
  transfer and ring reads against the writer and the reporter, cases that the locked runs reach only at a few
  points;
- no test for the six survivors, which no test can catch.

``guard`` and ``droop`` carry no check of their own beyond the record's framing, so they serve only as stimulus
for the lockstep runs and are not proposed.

Not done and open
-----------------

- The arguments above are by hand from the RTL. No formal proof of the equivalences was run, and the lockstep
  runs show only that the runs named here see no difference.
- The survivor bench's register reset check has not been seen to fail on a bad input. Its history check and
  ring read check have (``control_history_kept`` and ``control_ring_bank``).
- The survivor bench runs at graupel_pte only. Gate-level netlists were not run.
- Sign-off's mutant check will keep reporting these six while they are drawn. The lockstep compare is the
  project's own and is not part of sign-off.
- The release 2.0 record says that graupel_pte's bench catches the two ``scan_back`` mutants. Neither was drawn at
  graupel_pte, and with either patch every run of that bench passes with outputs equal to the RTL's (above).
