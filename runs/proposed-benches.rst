Proposed benches under sign-off's own bench
===========================================

The proposed benches in ``tests/bench`` are to replace the locked ones in ``tb/`` at the next lock change, and
sign-off's bench, coverage and mutant checks will then run them. Sign-off builds the bench with Verilator at
``-O1`` and allows a bench at most twelve runs and about 40 s for all runs together. We tried them there before
the lock change, in a copy of the branch under the build folder with the proposed files copied into its ``tb/``
and ``rtl/`` equal to release 3.0's. Each level ran with its own ``--out`` folder::

    signoff run signoff/graupel_pte_f150.toml --only design,bench
    signoff run signoff/graupel_pair_f150.toml --only design,bench

The lock check differs in such a copy, so it was left out.

First try
---------

At 1a00885 the new runs were separate runs, added to the copy's design files. Both levels failed::

    graupel_pte   FAIL  design   13 of 14 items passed
                  fail bench/runs: 15 runs (at most 12)
                  PASS  bench    19 of 19 items passed, rtl_simulation_s=14.841
    graupel_pair  FAIL  design   13 of 14 items passed
                  fail bench/runs: 16 runs (at most 12)
                  FAIL  bench    19 of 20 items passed, rtl_simulation_s=18.975
                  fail run/test=register_reset: BENCH FAIL, after: ERROR cycle 225023: watchdog: the run did not finish

graupel_pair's ``register_reset`` had not hung under the simulator that ``make bench-proposed`` uses, where the run
ends at 197 us. We built the pair's bench with sign-off's command line and a trace of each reset in the sweep, and
the first point of the sweep never finished. The part forks the host's read with a branch that waits for
``@(posedge reg_req[ch])`` and then asserts ``rst_reg_n``. The host raises ``reg_req`` with a nonblocking
assignment in a task, which Verilator carries out at once (its build warns that it runs it as a blocking one). The
edge therefore came before the branch began to wait, the read finished on its own, and the branch waited for the
rest of the run while the sweep stood still. The branch now waits for the level, ``wait (reg_req[ch] === 1'b1)``,
which behaves the same under both simulators.

Fix
---

The new checks are now parts of the locked runs. Each follows the locked part of its run in the same
simulation, after both resets and with the bench's settings as a run starts them, and can still be run alone
with ``+test=PART`` (``tests/bench/runs.tcl``). The design files' run lists are unchanged, so taking the benches
into the lock needs only the two files in ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - graupel_pte, part in run
     - graupel_pair, part in run
   * - history after a core reset
     - ``core_reset`` in ``resets``
     - ``history_reset`` in ``core_reset``
   * - read held across ``rst_reg_n``
     - ``register_reset`` in ``crossing``
     - ``register_reset`` in ``reg_reset``
   * - ring reads against the writer and the reporter
     - ``ring_reads`` in ``chain``
     - ``ring_reads`` in ``stall``
   * - window counts
     - ``windows`` in ``lengths``
     - ``windows`` in ``shapes`` (both seeds)

The longest runs stay well inside each bench's watchdog: ``resets`` and ``crossing`` at graupel_pte end after
163,572 and 161,888 clocks (1.09 and 1.08 ms of 4 ms), and ``shapes`` at graupel_pair after 110,079 clocks
(0.73 of 1.5 ms).

Two checks were widened at the same time. graupel_pair's history part now compares the whole record of the
capture that opens with the first enabled pair with the model, not only its history. The source gives zero
samples around that capture and the template registers are written again after the core reset, so the record is
known whichever clock each write acts in. At graupel_pte the scoreboard already compared every record after the
reset with the model. The register reset part's data check is now seen to fail on a bad input (below).

Drops allowed by the engine's hold
----------------------------------

The one-lane and late-take records changed the gaps of three parts of the locked graupel_pte bench, because
those parts allowed no drop while an engine within its stated hold can drop there. The proposed bench keeps the
locked gaps and allows a drop only where the specification does. For each capture taken, the scoreboard keeps
the latest clock in which the engine may still hold it: 2L/LANES + 88 clocks from the later of the capture's
close (5 clocks after its last pair is on the port, or after the pair that closes it when it has no tail or
is cut) and the latest
release of the capture before. A pulse whose first high pair is judged (4 clocks after the port) by that clock of
the older of the two captures before it finds both buffers busy and may be dropped, in every part. The two parts
that stop the chain until the ring fills keep their old rule as well, since the engine then waits for room with
no bound. The two gap patches are removed.

Where such drops leave the ring short of a lap, the ``registers`` run added no records before it read a slot
being rewritten, and with takes held back 31 clocks it failed with ``ring word 0 read during a rewrite is
00000000, from neither record``. It now adds records until that slot holds a known one. On the RTL as it is, at
two lanes, the loop does not run.

The runs of ``make bench-lanes`` and ``make bench-take-late`` with ``LANES_TRACE=1`` on ``rtl/``, drops per
run. ``lengths``, ``chain`` and ``counters`` drop by design in their drop parts. The others drop only where the
new rule allows it:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - run
     - one lane
     - two lanes
     - two lanes, take held back 31 clocks
   * - ``registers``
     - passes, 3 drops
     - passes, 0
     - passes, 6
   * - ``resets``
     - passes, 3
     - passes, 0
     - passes, 1
   * - ``chain``
     - passes, 13
     - passes, 13
     - passes, 13
   * - every run (``workload`` left out at one lane)
     - 10 of 10 pass
     - 11 of 11 pass
     - 11 of 11 pass

The engine's longest hold stays inside the bound in every run, by at least 32 clocks at one lane and 31 at two,
and reaches the bound itself (90 clocks at L = 2) with the late take.

Control patches
---------------

Two patches are new. ``drop_free_buffer`` lets the detector open a capture only when both buffers are free, so a
pulse that opens while the other capture is still held is dropped with the buffer due next free.
``read_stale_after_reset`` keeps the host half's read data unchanged for the access that a host holds across
``rst_reg_n``, so the read served afresh returns the data of the read before it. ``make bench-proposed-bad``
runs each control patch on the part aimed at it alone and on the run that holds it (for ``drop_free_buffer`` the
runs whose gaps leave the engine busy), and needs every one to fail. For ``read_stale_after_reset`` the part must
fail on its data check. ``make bench-lanes-bad`` and ``bench-take-late-bad`` run ``drop_free_buffer`` on
``registers``, ``chain`` and ``resets`` at one and two lanes and with the late take.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - patch
     - graupel_pte, tests that fail
     - graupel_pair, tests that fail
   * - ``survivor_control_history_kept``
     - ``core_reset``, ``resets``
     - ``history_reset``, ``core_reset``
   * - ``survivor_control_template_abandon``
     - ``register_reset``, ``crossing``
     - ``register_reset``, ``reg_reset``
   * - ``read_stale_after_reset``
     - ``register_reset`` (data check), ``crossing``
     - ``register_reset`` (data check), ``reg_reset``
   * - ``survivor_control_ring_bank``
     - ``ring_reads``, ``chain``
     - ``ring_reads``, ``stall``
   * - ``survivor_window_write`` (derivative only)
     - ``windows``, ``lengths``
     - ``windows``, ``shapes``
   * - ``drop_free_buffer``
     - ``chain``, ``resets``
     - ``chain`` (seed 2)

All of them are caught on release 2.0's RTL at 8.0 ns and on the derivative's at 6.666 ns (22 cases). At one
lane and with the late take ``drop_free_buffer`` fails all three runs, and at two lanes ``chain`` and ``resets``.
First lines of the new checks on the derivative::

    fail +test=register_reset  ERROR at 101004.0 ns, cycle 15166, test register_reset: read of 665 returned 00030002 across a register reset at offset 1 in mode 0, expected c0de0001
    fail +test=register_reset  ERROR cycle 6690: ch0 read of 0x000 returned 0x00000000 across a register reset 0.25 ns after the request, expected 0x00030002
    fail +test=chain           ERROR at 35817.0 ns, cycle 5378, test chain: record 14 differs from the capture opened at pair 4914 (L 30)
    fail +test=chain +seed=2   ERROR cycle 8299: u_ch0 SEQ 1 differs from the model in 3 words: word 0 0x01c54800 (model 0x01c21800) ...

The locked ``crossing`` run of graupel_pte already catches ``read_stale_after_reset`` on its own data check
(``read of 002 returned 00030002 across a reset at offset 0``), and graupel_pair's locked ``reg_reset`` on an ID
read after the reset.

Results
-------

Sign-off's bench in the copy at 6e5ec0a, with the proposed files in ``tb/`` and the design files unchanged:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - runs
     - ``design``
     - ``bench``
     - ``rtl_simulation_s``
   * - graupel_pte, first try
     - 15
     - 13 of 14
     - 19 of 19
     - 14.8
   * - graupel_pte, now
     - 11
     - 14 of 14
     - 15 of 15
     - 17.0
   * - graupel_pair, first try
     - 16
     - 13 of 14
     - 19 of 20
     - 19.0
   * - graupel_pair, now
     - 12
     - 14 of 14
     - 16 of 16
     - 12.0

The workload figures are unchanged (first beat 442 and 336 clocks, 0 drops), since the workload runs are not
touched. On four simulator processes (``make -j4 SURV_THREADS=1``) at 6e5ec0a, ``make bench-proposed`` passed
46 runs in 39 s and ``make bench-proposed-bad`` 22 cases in 25 s. ``make bench-lanes`` took 71 s,
``bench-take-late`` 40 s, and their bad inputs 6 and 1 s, one run at a time. ``make survivors survivors-bad``
passed in 12 min 46 s on three processes. Its lockstep cases on the proposed benches now run the design files'
runs alone: ``window_write`` changes an output in ``lengths`` at graupel_pte and in both ``shapes`` runs at
graupel_pair, and ``read_used_reset`` and ``template_pending`` change none in 17 and 12 runs.

Coverage and mutants
--------------------

In the same copy (6e5ec0a, whose bench files are unchanged since) we also ran ``--only coverage,mutants`` at
both levels. Both passed. Against release 3.0's run of record on the locked benches:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - lines
     - branches
     - mutants
     - control mutants
   * - graupel_pte, locked
     - 99.8%
     - 98.3%
     - 27 of 30
     - 20 of 20
   * - graupel_pte, proposed
     - 99.813%
     - 98.545%
     - 27 of 30
     - 20 of 20
   * - graupel_pair, locked
     - 98.9%
     - 96.0%
     - 27 of 30
     - 16 of 20
   * - graupel_pair, proposed
     - 99.064%
     - 96.881%
     - 28 of 30
     - 17 of 20

The pair's ``window_write`` mutants are caught now. The survivors left are ones that the survivor records of
releases 2.0 and 3.0 argue and run in lockstep::

    graupel_pte   survivor 3:   rtl/pte_measure.sv:580: u_measure.read_used0 is never reset
                  survivor 12:  rtl/pte_sync.sv:15: u_regif.u_ack_sync.meta is never reset
                  survivor 25:  rtl/pte_detector.sv:250: u_detector.history_pairs is never reset
    graupel_pair  survivor 12:  rtl/pte_sram_512x64.sv:78: u_ch1.u_tmpl.read_pending[1] stuck at 1
                  survivor 18:  rtl/pte_detector.sv:363: u_ch0.u_detector.guard_fill[2] stuck at 1
                  survivor 98:  rtl/pte_measure.sv:363: the value after 'scan_back <= 1'b1;' stuck at 0
                  survivor 102: rtl/pte_measure.sv:494: u_ch1.u_measure.scan_back inverted in 'scan_back && falling_done'
                  survivor 108: rtl/pte_record.sv:227: 'read_stage == 3'd0' stuck at 1

Not checked and open
--------------------

- Sign-off's gate-level check was not run with the proposed benches, since the copy holds no synthesized or
  final netlist. The lock check was left out in the copy.
- The new rule allows a drop from the engine's stated bound, counted from the later of the close and the
  previous capture's latest release. An engine that holds a capture longer than that only where the bench spaces
  pulses widely would still pass. In the parts that stop the chain the old rule, records not yet at the
  receiver, stands beside it.
- The lane and late-take runs cover graupel_pte only. graupel_pair's bench spaces its pulses by the engine's
  bound itself and was not run at one lane.
- ``drop_free_buffer`` passes ``throughput``, ``registers`` at two lanes and graupel_pair's ``workload``,
  whose pulses find the other buffer already free.

Taken into the lock
-------------------

The two proposed files are now the locked benches in ``tb/``, byte for byte, and ``tests/bench`` keeps no copy of
them. The design files of release 4.0 read them, while those of releases 2.0 and 3.0 still read their own trees'
benches. ``make bench-parts`` and ``bench-parts-bad`` (formerly ``bench-proposed`` and ``bench-proposed-bad``),
``bench-lanes`` and ``bench-take-late`` now run the files in ``tb/``. With them, on four simulator processes,
``make bench-parts`` passed 46 runs on release 2.0's RTL and on ``rtl/`` in 26 s and ``make bench-parts-bad``
caught all 22 cases in 18 s.
