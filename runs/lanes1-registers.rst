Locked bench at one lane: the registers run
===========================================

The requirements accept one or two alignment lanes, so the locked bench of graupel_pte should pass at LANES = 1
as well. The bench instantiates the block without an override and reads the lane count from ``ID``, so we run
it on a copy of the RTL whose ``graupel_pte`` declares ``LANES = 1`` (``make bench-lanes-bad``, ``make
bench-lanes``, with ``LANES_RTL=build/r20/rtl`` for release 2.0's RTL, all at 6.666 ns). At one lane the
``registers`` run failed on both RTLs with a record that differs from the model's next capture. The fault is
the bench's. The RTL is unchanged.

Cause
-----

The ring part of ``test=registers`` sends 44 short pulses (15 noise pairs, 4 to 12 body pairs at 15,000, 4 low
pairs, then 60 noise pairs, a valid pair in every clock), so a pulse opens 83 to 91 clocks after the one before.
It sets no ``drops_possible``, so the scoreboard accepts no drop there. With two lanes the engine holds such a
capture for at most 79 clocks (L + 47 at L = 32) and keeps up. With one lane each pass takes a clock a sample,
and it holds such a capture for up to 110 clocks (2L + 46 at L = 32). That is inside the stated
2L/LANES + 88 clocks, but longer than the spacing, so the engine falls behind by about 20 clocks a pulse until
a pulse finds both buffers busy and is dropped. The drop is the interface's rule for that case.

The trace of the failing run on ``rtl/`` (``LANES_TRACE=1``, clocks are time over 6.666 ns):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - clock
     - event
   * - 25825
     - ``eng_release`` of buffer 0
   * - 25828
     - the next pulse opens in buffer 0 (history 2 pairs)
   * - 25833
     - the engine takes buffer 1 (16 words, L = 32)
   * - 25836
     - buffer 0's capture closes (11 words) and waits for the engine
   * - 25914
     - the next pulse's first high pair is judged with ``sts_buffer_busy`` = 11: ``drop_pulse``, ``DROP_COUNT`` 1
   * - 25935, 25942
     - ``eng_release`` of buffer 1 and ``rec_done``, 102 and 109 clocks after its take

The scoreboard then matches the next record against the dropped pulse, which it takes for record 19, and
reports it, since the run allows no drop::

    ERROR at 174319.0 ns, cycle 26174, test registers: record 19 differs from the capture opened at pair 8592 (L 24)
      got  13e03000 00000401 00000000 ... 00000000 3baa0033 04030b80 1307c104
      want 13e03000 00000401 00000000 ... 00000000 3a070039 04050140 130dc104

The record is the following pulse's. Both happen to be 24 samples long, so word 0 agrees, and words 17 to 19
(top 15,274 against 14,855, rise, width, droop and overshoot) differ. On release 2.0's RTL the drop comes at
clock 27379, and record 36 differs (L 22 received against the model's 20).

Fix
---

The bench spaces the pulses of that part by more than the engine's hold time for its longest capture, 32
samples, so that no drop can happen under the specification's bound at either lane count
(``tests/cases/bench_lanes1_ring_spacing.patch``)::

    -      push_noise(60);
    +      push_noise(2 * 32 / lanes + 88);

That is 120 noise pairs at two lanes and 152 at one, so the pulses come at least 143 and 175 clocks apart. The old
spacing relied on the two-lane engine's actual hold of at most 79 clocks, and was also below that bound of
120 clocks at two lanes. The two-lane stimulus of the run therefore changes, and the run takes about 2,600
clocks longer. Allowing drops in that part would also pass, but it would let a block that drops a pulse
it should have taken pass as well.

Two more parts of the bench allow no drop and space their pulses below the engine's stated hold time: the
merged part of ``test=chain`` (gaps of 20 to 300 pairs after short pulses of up to 32 samples) and the
background traffic of ``test=resets`` (40 to 300 pairs, up to 38 samples). At one lane they pass on both RTLs,
but an engine that holds its takes back 28 clocks fails the chain run (record *Engine take held back 31
clocks*). ``tests/cases/bench_engine_bound_spacing.patch`` raises the low end of both ranges to
2L/LANES + 88 for their longest capture and keeps the number of random draws. Both patches are for the locked
bench and are carried into it there. They are not applied here.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - run
     - LANES
     - locked bench
     - with both spacing patches
   * - ``registers``, ``rtl/``
     - 1
     - fails, record 19
     - passes
   * - ``registers``, release 2.0's RTL
     - 1
     - fails, record 36
     - passes
   * - the other 9 runs but ``workload``, both RTLs
     - 1
     - pass
     - pass
   * - ``workload``, both RTLs
     - 1
     - fails, first beat 827 clocks after pulse end at L = 514 (release 2.0's RTL 823), against L + 72
     - the same
   * - all 11 runs, both RTLs
     - 2
     - pass
     - pass

``make bench-lanes`` (the bench with both patches, 10 runs at one lane and 11 at two) passed on both RTLs in
about 50 s each, as it did earlier with the first patch alone, and ``make bench-lanes-bad`` (the locked bench at
one lane, which must fail ``registers``) failed the run on both, as it must. With ``LANES_BENCH_PATCHES=`` (no
patch) ``make bench-lanes`` itself fails at one lane on ``registers``. The trace gives the engine's longest
hold, from the offer of a capture to its ``rec_done``, in every run. Against 2L/LANES + 88 it is closest at one
lane for captures of 22 to 68 samples (2L + 46 on ``rtl/``, 2L + 42 on release 2.0's RTL), at two lanes for
captures of 32 to 112 samples (L + 47 and L + 43), and the shortest captures stay at least 31 clocks inside.
Records that wait for room in the ring in ``test=chain`` are left out. ``test=throughput``, which spaces
captures at exactly that bound and allows no drop, passes at one lane on both RTLs.

Not checked or open
-------------------

- ``workload`` fails at one lane on both RTLs for another reason, which is not a fault of the bench. Its first
  beat bound of L + 72 clocks is the requirements' and holds only with two lanes, since one lane takes 2L
  clocks for the passes. The design keeps LANES = 2.
- The patched bench has not run under sign-off, so its coverage and mutant figures are not known yet. Both
  patches change the two-lane stimulus of the runs that they touch.
- graupel_pair's bench sets two lanes itself, and graupel_pair instantiates the block without an override,
  so it was not run at one lane.
- At one lane only the RTL was simulated. No netlist was synthesized at LANES = 1 for this record.
