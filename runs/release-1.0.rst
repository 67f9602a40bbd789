Release 1.0 run
===============

We cloned commit d4785ff into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_ARGS=--record`` on the default eight threads. It built both levels from synthesis to GDS with the ECO
stage and the metal fill, wrote the views and the hand-off files, signed off graupel_pte and then
graupel_pair, and ran every check of our own with its bad case. It took 32.9 minutes, and its largest process
held 3.2 GB. Both levels gave SIGNOFF PASS, and all 26 steps passed.

We then ran the release bars on the same build, each level into a folder of its own, the two side by side::

    signoff run signoff/graupel_pte.toml --release --out build/signoff/graupel_pte-release -j 6
    signoff run signoff/graupel_pair.toml -D build=build/graupel_pair -D block=build/graupel_pte \
        -D views=build/graupel_pte/views --release --out build/signoff/graupel_pair-release -j 6

``make release`` runs the same two commands on ``THREADS`` jobs.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - step
     - minutes
     - memory (GB)
     - result
   * - graupel_pte, views, graupel_pair, handoff
     - 2.5
     - 1.34
     - built
   * - signoff-graupel_pte
     - 17.5
     - 3.09
     - SIGNOFF PASS, 30 checks passed
   * - signoff-graupel_pair
     - 12.1
     - 2.78
     - SIGNOFF PASS, 30 checks passed
   * - own checks (20 steps)
     - 0.9
     - 0.34
     - all passed, each bad case failing as it must
   * - release bars, graupel_pte
     - 12.6
     - 3.09
     - SIGNOFF PASS, 31 checks passed
   * - release bars, graupel_pair
     - 13.9
     - 2.97
     - SIGNOFF PASS, 31 checks passed

The release bars leave out the kit's extra DRC rules for a design of over 10,000 cells, as sign-off notes.
graupel_pair leaves them out in every run. ``signoff/pending`` is empty.

Lines from the sign-off logs of ``make signoff`` and of the release bars::

    graupel_pte:  PASS  rebuilt      6 of 6 items passed, 2 s
    graupel_pte:  PASS  slack        42 of 42 items passed, 211 s
    graupel_pte:  PASS  lvs          12 of 12 items passed, 531 s
    graupel_pte:  PASS  drc          3 of 3 items passed, 1043 s
    graupel_pte:  SIGNOFF PASS graupel_pte: 30 passed; not applicable: frozen, levels, faults, record
    graupel_pair: PASS  slack        36 of 36 items passed, 32 s
    graupel_pair: PASS  drc          3 of 3 items passed, 725 s
    graupel_pair: PASS  levels       1 of 1 items passed, 0 s
    graupel_pair: SIGNOFF PASS graupel_pair: 30 passed; not applicable: frozen, goals, faults, record
    release:      SIGNOFF PASS graupel_pte: 31 passed; not applicable: frozen, levels, faults
    release:      SIGNOFF PASS graupel_pair: 31 passed; not applicable: frozen, goals, faults

Worst slack
-----------

Sign-off's timing, on its own extraction (maximum RC at slow, minimum RC at fast) with 5% OCV, in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - level and mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - graupel_pte, func
     - +0.468
     - +3.294
     - +3.649
     - +0.232
     - +0.143
     - +0.082
   * - graupel_pte, shift
     - +25.059
     - +26.844
     - +27.879
     - +0.274
     - +0.152
     - +0.082
   * - graupel_pair, func
     - +0.646
     - +2.565
     - +3.380
     - +0.443
     - +0.235
     - +0.140
   * - graupel_pair, shift
     - +24.646
     - +26.601
     - +27.697
     - +0.443
     - +0.235
     - +0.140

Before the ECO stage, the fill and the clock transition limits, the last release run (commit 057e1ee) read
+0.503 and +0.049 ns at graupel_pte and +0.824 and +0.044 ns at graupel_pair. The clock transition limit
made the flow repair data slews harder, which cost 0.035 ns of setup at the block (physical notes, Clock
design rules), and the ECO stage lifted hold at the fast corner to its 0.08 ns margin (``runs/eco1-hold.rst``).
The pair's own ECO found nothing under its margins.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells, graupel_pte
     - 20,837 placed, 13,162 logic, 381,748 um² without fill
   * - cells, graupel_pair
     - 1,739 of its own
   * - coverage, lines and branches
     - graupel_pte 100% and 99.8%, graupel_pair 99.1% and 97.4%
   * - mutants caught, all and control
     - graupel_pte 28 of 30 and 19 of 20, graupel_pair 29 of 30 and 18 of 20
   * - power on the workload
     - graupel_pte 20.92 mW, graupel_pair 42.94 mW
   * - static drop
     - graupel_pte 0.258% (share 2.5%), graupel_pair 0.059% (share 0.5%)
   * - DRC, LVS, router markers, antennas
     - none at either level; the density rules pass at graupel_pair
   * - clk_core insertion at slow (``make clock-insertion``)
     - 2.172 to 2.620 ns, skew 0.448 ns, registers 2.556 ns mean with 0.153 ns spread, SRAM pins 2.172 to
       2.235 ns
   * - worst clock-tree slew (``make clock-slew``, limit 0.30 ns)
     - graupel_pte 0.185 ns slow, 0.138 ns typical, 0.112 ns fast; graupel_pair 0.072 ns slow
   * - gated flops (``make gated-flops``)
     - 90.7% of 3,459
   * - scan shift (``make scan-sim``)
     - 8 chains, 481 to 482 flops on chains 0 to 6 and 86 on chain 7, 256 bits through each
   * - utilization at first placement (``make floorplan-check``)
     - 53.2%
   * - TopMetal2 wide-line spacing at the pair (``make pair-tm2``)
     - 22.24 um closest
   * - chain timing, views against flat (``make pair-flat``)
     - within 3 ps over 35 paths at each corner

The survivors of mutation are listed as misses of the benches, with the RTL's lines:

- graupel_pte: ``u_chain.cho_last`` never reset (pte_chain.sv:218), ``u_regif.u_ack_sync.meta`` never reset
  (pte_sync.sv:15), and ``u_record.read_bank[1]`` stuck at 1 in the read issue (pte_record.sv:227).
- graupel_pair: ``u_detector.guard_fill[2]`` stuck at 1 (pte_detector.sv:325), ``u_record.read_armed`` never
  reset (pte_record.sv:239), and ``read_stage == 0`` stuck at 1 in the read load (pte_record.sv:225).

Hand-off files
--------------

``make handoff`` wrote these, with ``build/handoff/SHA256SUMS``:

.. code-block:: text

    8fc70e34897011be1325860808bd4dabf396efcfedb8096e794e66c4023ad2f9  graupel_pte.gds
    f7e71e7f46c2a422146f422e1bc4928f4a86183963bed2637929468d2d8bc774  graupel_pte.lef
    f7d7f0b2a29416366e9942e63d29d5e26d294f674bc6a28e1553c422d0c6ae99  graupel_pte.v
    b8cc414981fd5b6415d58e6171a2e710b61077f9a1f94ca4a40a047801d730c4  graupel_pte_slow.lib
    f1afaec085e4ca15fd807ff8ad56028906a8afbdbe36192f8d5ff40e42f393e5  graupel_pte_slow.spef
    d773c24cf27abea66016f04f44b119371dc2ad94eae4f5456f4a8ac7aab3f3fc  graupel_pte_typ.lib
    51785d9d748422eb5361c2659e9c586167ba4ae9a2250f30ffc8a559821643a5  graupel_pte_typ.spef
    0f74e978e6682355dafa18f832d7937731923b924a399ca9bdbc2fdbea3c36d7  graupel_pte_fast.lib
    9befe3c2412b5b6ff1c655eb1bc91ff0b7d7247e850a25b3581c35a97820c91f  graupel_pte_fast.spef
    0ed8762f0bc887edc4937dccd9a50759baae1c15608e96a164351758228fc7d6  graupel_pte.func.sdc
    cc01e660cc9f6ea9b5280aa157c69817a3b1bac2ac2bcfbd9a2e5802180c2726  graupel_pte.shift.sdc
    cf4a92a5a9ea1e9d2748d908b08dab10efc681c16aaaf1322e8d188aa792d4ce  graupel_pair.gds
    07b1ea571c575194633a33b087611d16ddbe0bb211f5daf8a1018ed6f2b80d6a  graupel_pair.v
    d03b358663ed8b102ce75b163087caad95c4a18be0257470609f9d538c3460ec  graupel_pair.func.sdc
    9e2e0886f705f90dc3f6d18d16aa720a9af3ffd6bda235b7ad4288814490cb23  graupel_pair.shift.sdc

The GDS files carry the date of their writing and the SPEF files that of their extraction, so their sums
change with each build. Every other file was equal between this run and a build of the same sources in
another folder, and the views in ``build/handoff/views`` were equal to the committed ``views/``, which
sign-off's rebuilt check confirmed at both levels.
