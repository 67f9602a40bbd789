Power changes of release 2.0
============================

Each RTL change that release 2.0 makes for power is listed here with its reason from the power baseline of
release 1.3 (runs "Power baseline of release 1.3"), the macro accesses that it changes, and its effect. The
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
     - not yet run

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
