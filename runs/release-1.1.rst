Release 1.1 run
===============

We cloned commit e59e94e into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_ARGS=--record`` on the default eight threads. It built release 1.0 from synthesis to GDS with its
views, pair and hand-off files, signed off graupel_pte and graupel_pair and ran every check of our own with its
bad case. It then applied ECO 1 to release 1.0's final layout (``make eco``), built the pair on the ECO's block
and release 1.1's hand-off files, signed off graupel_pte_eco1 and graupel_pair_eco1, and ran every check of our
own again on release 1.1. It took 61.8 minutes, and its largest process held 3.9 GB. All four configurations
gave SIGNOFF PASS, and all 32 steps passed. ``make release`` then ran the four configurations against the
release bars, each into a folder of its own.

The ECO's final DEF in this run was byte for byte the one of the development runs at the same sources
(``runs/functional-eco1.rst``).

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - step
     - minutes
     - memory (GB)
     - result
   * - release 1.0: graupel_pte, views, graupel_pair, handoff
     - 2.6
     - 1.34
     - built
   * - signoff-graupel_pte
     - 16.7
     - 2.95
     - SIGNOFF PASS, 30 checks passed
   * - signoff-graupel_pair
     - 12.9
     - 2.86
     - SIGNOFF PASS, 30 checks passed
   * - own checks of release 1.0 (20 steps)
     - 0.9
     - 0.34
     - all passed, each bad case failing as it must
   * - release 1.1: eco1, eco1-pair, eco1-handoff
     - 1.7
     - 1.41
     - built
   * - signoff-graupel_pte_eco1
     - 15.7
     - 3.87
     - SIGNOFF PASS, 31 checks passed
   * - signoff-graupel_pair_eco1
     - 10.6
     - 2.80
     - SIGNOFF PASS, 30 checks passed
   * - own checks of release 1.1 (``make eco1-checks``, 20 steps)
     - 0.7
     - 0.35
     - all passed, each bad case failing as it must
   * - release bars, four configurations
     - 41.0
     - 
     - SIGNOFF PASS for each, 31, 31, 32 and 31 checks passed

``signoff/pending`` is empty. graupel_pte_eco1 leaves the density rules to the pair, as graupel_pte does, and
graupel_pair_eco1 checks them over both filled instances of the ECO's block.

Lines from the sign-off logs of ``make signoff``::

    graupel_pte:       SIGNOFF PASS graupel_pte: 30 passed; not applicable: frozen, levels, faults, record
    graupel_pair:      SIGNOFF PASS graupel_pair: 30 passed; not applicable: frozen, goals, faults, record
    graupel_pte_eco1:  PASS  rebuilt      6 of 6 items passed, 1 s
    graupel_pte_eco1:  PASS  slack        42 of 42 items passed, 58 s
    graupel_pte_eco1:  PASS  frozen       7 of 7 items passed, 116 s
    graupel_pte_eco1:          note: placement: frozen.except allows 76 changes
    graupel_pte_eco1:  PASS  lvs          12 of 12 items passed, 404 s
    graupel_pte_eco1:  PASS  drc          3 of 3 items passed, 938 s
    graupel_pte_eco1:  PASS  goals        9 of 9 items passed, 0 s
    graupel_pte_eco1:  SIGNOFF PASS graupel_pte_eco1: 31 passed; not applicable: levels, faults, record
    graupel_pair_eco1: PASS  drc          3 of 3 items passed, 631 s
    graupel_pair_eco1:         note: black boxes, not checked inside: graupel_pte (passed in build/signoff/graupel_pte_eco1/report.json)
    graupel_pair_eco1: PASS  levels       1 of 1 items passed, 0 s
    graupel_pair_eco1: SIGNOFF PASS graupel_pair_eco1: 30 passed; not applicable: frozen, goals, faults, record
    release:           SIGNOFF PASS graupel_pte: 31 passed; not applicable: frozen, levels, faults
    release:           SIGNOFF PASS graupel_pair: 31 passed; not applicable: frozen, goals, faults
    release:           SIGNOFF PASS graupel_pte_eco1: 32 passed; not applicable: levels, faults
    release:           SIGNOFF PASS graupel_pair_eco1: 31 passed; not applicable: frozen, goals, faults

ECO figures
-----------

From sign-off's frozen and goals checks of graupel_pte_eco1, against the ECO's own targets (derived in
``runs/functional-eco1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - measured
     - target
   * - cells added
     - 440
     - at most 480
   * - cells removed
     - 76
     - at most 76
   * - cells resized
     - 0
     - 
   * - cells moved
     - 0
     - at most 0
   * - nets rerouted
     - 923
     - at most 1,100

Worst slack
-----------

Sign-off's timing, on its own extraction (maximum RC at slow, minimum RC at fast) with 5% OCV, in ns. Release
1.0's figures in this run equal those of the release 1.0 run.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12

   * - configuration and mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - graupel_pte_eco1, func
     - +0.153
     - +3.648
     - +0.241
     - +0.081
   * - graupel_pte_eco1, shift
     - +25.076
     - +27.892
     - +0.268
     - +0.081
   * - graupel_pair_eco1, func
     - +0.973
     - +3.375
     - +0.507
     - +0.162
   * - graupel_pair_eco1, shift
     - +24.973
     - +27.828
     - +0.507
     - +0.162
   * - graupel_pte, func
     - +0.468
     - +3.649
     - +0.232
     - +0.082
   * - graupel_pte, shift
     - +25.059
     - +27.879
     - +0.274
     - +0.082
   * - graupel_pair, func
     - +0.646
     - +3.380
     - +0.443
     - +0.140
   * - graupel_pair, shift
     - +24.646
     - +27.697
     - +0.443
     - +0.140

At graupel_pte the worst setup path now runs through the ECO's copied cone, from ``u_regif.cfg_capture_enable``
to ``u_detector.sts_drop_count[13]``. At both pairs the worst setup path at slow runs from the ``rst_core_n``
port into ``u_ch0``'s ``rst_core_n`` pin, and the ECO's timing view leaves that pin 0.33 ns more. We did not
trace which path inside the block sets that check.

Other figures of release 1.1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells, graupel_pte_eco1
     - 21,201 placed, 13,416 logic, 385,101 um² without fill
   * - coverage, lines and branches
     - graupel_pte_eco1 99.8% and 99.5%, graupel_pair_eco1 98.6% and 97.1%
   * - mutants caught, all and control
     - graupel_pte_eco1 29 of 30 and 20 of 20, graupel_pair_eco1 29 of 30 and 18 of 20
   * - power on the workload
     - graupel_pte_eco1 20.94 mW, graupel_pair_eco1 42.97 mW
   * - static drop (``make eco1-ir-split``)
     - graupel_pte_eco1 0.269% (share 2.5%), graupel_pair_eco1 0.059% (share 0.5%)
   * - DRC, LVS, router markers, antennas
     - none; the density rules pass at graupel_pair_eco1
   * - clk_core insertion at slow (``make eco1-clock-insertion``)
     - 2.175 to 2.631 ns, skew 0.456 ns, registers 2.560 ns mean with 0.160 ns spread, SRAM pins 2.175 to
       2.239 ns
   * - worst clock-tree slew (``make eco1-clock-slew``, limit 0.30 ns)
     - graupel_pte_eco1 0.188 ns slow, 0.139 ns typical, 0.113 ns fast; graupel_pair_eco1 0.071 ns slow
   * - gated flops (``make eco1-gated-flops``)
     - 90.7% of 3,459
   * - scan shift (``make eco1-scan-sim``)
     - 8 chains, 481 to 482 flops on chains 0 to 6 and 86 on chain 7, 256 bits through each
   * - TopMetal2 wide-line spacing at the pair (``make eco1-pair-tm2``)
     - 22.24 um closest
   * - chain timing, views against flat (``make eco1-pair-flat``)
     - within 3 ps over 35 paths at each corner

Mutants before and after
------------------------

Release 1.0's run listed three survivors at each level. The release 1.0 bench got two cases since, and the
ECO's bench patch one more at the pair. Figures are all and control caught:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - configuration
     - release 1.0 run
     - this run
     - survivors now
   * - graupel_pte
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 1
   * - graupel_pair
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 3
   * - graupel_pte_eco1
     - 
     - 29 of 30, 20 of 20
     - 1
   * - graupel_pair_eco1
     - 
     - 29 of 30, 18 of 20
     - 3

Each survivor and its outcome:

- ``u_chain.cho_last`` never reset (graupel_pte): caught by ``test=resets``, which now asserts the core reset
  just after the edge that raises ``cho_last``. The interface note now says that ``cho_last`` is low whenever
  ``cho_valid`` is low, and that the chain outputs fall with the assertion of ``rst_core_n``.
- ``u_record.read_bank[1]`` stuck at 1 in the read issue (graupel_pte): caught by ``test=chain``, which now
  reads each bank of the ring at eight start clocks while the reporter takes bank cycles from the writer.
- ``core_wdata[7]`` inverted in the ``DROP_COUNT`` subtraction (graupel_pair_eco1, new in the ECO's RTL):
  caught by ``test=stall``, which now drops 300 pulses in each instance and writes back a value with bit 7 set.
- ``u_regif.u_ack_sync.meta`` never reset (graupel_pte and graupel_pte_eco1): stays listed. The stage differs
  only while ``rst_reg_n`` is low, and in the clock after the release ``u_core_alive_sync``, which the same
  reset clears and which needs two edges, still holds the host half cleared, so no output sees it.
- ``u_detector.guard_fill[2]`` stuck at 1 (both pairs): stays listed. The counter is loaded at every capture
  opening and read only against 4, and the mutant reaches 4 on the same pair (5, 6, 7, then 4).
- ``u_record.read_armed`` never reset (both pairs): stays listed. At the first core edge of a reset the armed
  read clears itself and only loads a bank address whose port is held off in reset.
- ``read_stage == 0`` stuck at 1 in the read load (both pairs): stays listed. The extra reads end within
  about 10 core clocks, and the four-phase handshake at 25 MHz takes about 30 before the next ring read, so
  only a register clock far faster than specified could show it.

These reasons were worked out from the RTL and are not proofs: sign-off's own proof left each of them
undecided or did not apply.

Hand-off files
--------------

``make eco1-handoff`` wrote these, with ``build/eco1/handoff/SHA256SUMS``:

.. code-block:: text

    46ed7cdda0d59ecb0c0650c7e52b246bdb7cffd8631bc07d9de2a53e6f900c6b  graupel_pte.gds
    f7e71e7f46c2a422146f422e1bc4928f4a86183963bed2637929468d2d8bc774  graupel_pte.lef
    c00fec8d26a679762ab2f9d0dda935f1f40868030401129055997dd038240533  graupel_pte.v
    e7c7fba8925a12efdd2b3348ad447aeff2a14f93927b28fa511cec3de9a26be9  graupel_pte_slow.lib
    d77fa8bc3a3e9b7bb97239342513bf3fb8f886d0a90f9bf13d438c47bd63b4f0  graupel_pte_slow.spef
    a618cd9d2ff1e065a837ca818fea2e71d8bec28c09ec918bc42fd0ae025a5136  graupel_pte_typ.lib
    bce853836f63b54383f3238a21664be2f547ad30390d773b292724c9129f879f  graupel_pte_typ.spef
    5ef681da2c52dd1e078952be7aff2d20417e1f70cef0c3a32241b20084259065  graupel_pte_fast.lib
    1bb68d14780920ed17089b8e5baa4dd9d79c8bada66c9515dd9362c3462c5517  graupel_pte_fast.spef
    51eedfecfa6106de12f012ca5c053d5e15331e8476c25fd86f7dab8aaed4197f  graupel_pte.func.sdc
    6834a12527c490a6dc73badbb8496a0eed2e8e730128355c4e593c254afb957a  graupel_pte.shift.sdc
    ec0b208c83ac29a33a1d6f7ebce1eb272ef0c25805a897b9b75736d13bbe30c0  graupel_pair.gds
    c4db6085f98e58bf9a138bf76cff810f97b78050e9c307e1340587012cf58798  graupel_pair.v
    d03b358663ed8b102ce75b163087caad95c4a18be0257470609f9d538c3460ec  graupel_pair.func.sdc
    9e2e0886f705f90dc3f6d18d16aa720a9af3ffd6bda235b7ad4288814490cb23  graupel_pair.shift.sdc

The abstract's sum equals release 1.0's, as do those of graupel_pair's two constraint files. The GDS files
carry the date of their writing and the SPEF files that of their extraction, so their sums change with each
build. The views in ``build/eco1/handoff/views`` were equal to the committed ``views/eco1/``, which sign-off's
rebuilt check confirmed for both ECO configurations, and those in ``build/handoff/views`` to ``views/``.

Not run
-------

The pair's mutants and coverage of release 1.0 ran on the unchanged pair bench. The reasons given for the
remaining survivors rest on reading the RTL.
