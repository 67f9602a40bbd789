Engine take held back 31 clocks
===============================

The side-by-side record runs a control in which every take of the engine is held back 16 clocks
(``engine_late.patch``), to show that a slower engine moves records in time and changes nothing else. Held back
31 clocks, the locked ``registers`` run failed at record 18 on the RTL of e6b85d0, while 2 to 16 clocks passed.
We kept that variant as ``tests/cases/engine_late31.patch`` (``job_ready`` waits until a count of 31 clocks of
``job_valid`` in ``IDLE``) and traced it on the frozen RTL at LANES = 2. It is a legal difference under the
specification, a counted drop, which the bench does not allow at that point. Neither the RTL nor the patch is at
fault.

Cause
-----

The cause is the one of the one-lane failure (record *Locked bench at one lane: the registers run*). The ring
part of ``test=registers`` opens a short pulse every 83 to 91 clocks and allows no drop. Held back 31 clocks, the
engine holds a capture of L samples for up to L/2 + 89 clocks from its offer, L + 78 for long ones. That stays
inside 2L/LANES + 88, exactly at it for L = 2, but a short capture now takes up to 97 clocks (L = 16), more than
the spacing, and after a few pulses one finds both buffers busy. Trace on ``rtl/`` with the patch (``make
bench-take-late-bad LANES_TRACE=1``, clocks are time over 6.666 ns):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - clock
     - event
   * - 25392
     - buffer 1's capture closes (16 words) and waits, the engine busy with buffer 0
   * - 25462
     - ``rec_done`` of buffer 0, so buffer 1's capture is offered from the next clock
   * - 25479
     - buffer 0's capture closes (12 words) and waits
   * - 25494
     - the engine takes buffer 1, 31 clocks after the offer
   * - 25557
     - the next pulse's first high pair is judged with ``sts_buffer_busy`` = 11: ``drop_pulse``
   * - 25565
     - ``eng_release`` of buffer 1, which would have come near clock 25534 without the patch

The bench takes the dropped pulse as record 15 and reports the next pulse's record against it::

    ERROR at 172041.0 ns, cycle 25832, test registers: record 15 differs from the capture opened at pair 8235 (L 20)
      got  0fe04000 00000401 00000000 ... 00000000 3ad40034 06060580 0f0a4104
      want 0fe02800 00000401 00000000 ... 00000000 39a50035 03030000 0f0dc104

Word 0 gives L = 32 received against the model's 20. On the RTL of e6b85d0, with the patch applied by hand
(its lines differ), the same run drops one pulse with both buffers busy and fails at record 18 (L 22 in the
model), as that record saw. The frozen RTL fails earlier because its engine is 4 clocks slower.

Sweep
-----

Each delay was run on ``rtl/`` at two lanes with ``engine_late.patch`` edited for it (``sed "s/5.d16/5'dN/g"``),
by ``make bench-take-late-bad`` and ``make bench-take-late`` with ``LANES_LATE_PATCH`` set to the edited copy.
The first runs the locked ``registers`` run, the second all 11 runs on the bench with the proposed patches.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - take held back
     - locked bench, ``registers``
     - ring spacing patch alone, 11 runs
     - both spacing patches, 11 runs
   * - 2, 4, 8, 12, 16 clocks
     - passes
     - pass
     - pass
   * - 18, 20, 22, 24 clocks
     - fails, records 38, 30, 23, 20
     - pass
     - pass
   * - 26 clocks
     - fails, record 18
     - pass
     - pass
   * - 28 clocks
     - fails, record 17
     - ``chain`` fails, record 9, after a drop with both buffers busy
     - pass
   * - 30, 31 clocks
     - fails, records 16, 15
     - pass
     - pass

The ring spacing patch of the one-lane record cures ``registers``. At 28 clocks the merged part of ``test=chain``,
whose gaps after a short pulse go down to 20 pairs, drops a pulse in the same way, and only the random gaps
decide which delays show it. ``bench_engine_bound_spacing.patch`` raises those gaps, and those of the resets
run's traffic, to the engine's stated hold time, and with both patches every delay passes. ``make
bench-take-late`` (31 clocks, both patches) passes all 11 runs, and ``make bench-take-late-bad`` fails the
locked ``registers`` run at record 15, as it must. The trace of ``bench-take-late`` gives a longest hold of
L + 78 (L = 32 to 112) and 90 clocks at L = 2, which is the bound itself, so 31 is the longest delay that the
specification allows.

Not checked
-----------

- The sweep was run once, by hand, through the two targets. Only 31 clocks has a patch of its own.
- The side-by-side run against release 2.0 was not run with 31 clocks. Its 16-clock control stays as it is.
