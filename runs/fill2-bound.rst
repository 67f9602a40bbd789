Grounded-fill bound of releases 1.0 and 1.1
===========================================

Sign-off's extraction does not read the metal fill, so its timing is the same with and without it. The bound
on the fill's effect is the timing of a copy in which every fill shape is grounded metal (run record "Metal
fill and density"). It had been measured on release 1.0 only. Release 1.1's worst setup path at slow, ECO 1's
counter path at +0.153 ns, had none.

The bound is now an own check, ``scripts/fill_bound.tcl`` in the layout tool. It reads a final database of
graupel_pte and times it with the ECO stage's procedures, which extract the DEF as sign-off does and scale it
to maximum RC at slow and minimum RC at fast, with each mode at each corner in a scene of its own. It times the
layout first as built and then with every fill shape turned into a VSS wire. It fails if a layout has no fill,
if grounded-fill setup at slow is negative in either mode, or if grounded-fill hold at fast is under 0.05 ns
in either mode. The 0.05 ns is the ECO stage's hold margin of 0.08 ns less the 0.03 ns held back for the fill
(physical notes, section ECO).

Runs
----

All at dfb41ed with ``THREADS=4``, each in its own folder under ``build/fill-bound``:

- ``make fill-bound-pte`` on release 1.0 (``build/graupel_pte/6_final.odb``, 143,697 fill shapes)
- ``make fill-bound-eco1`` on release 1.1 (``build/eco1/graupel_pte/6_final.odb``, 141,477 fill shapes)
- ``make fill-bound-bad`` on release 1.1 with ``tests/cases/fill_hold_buffer.tcl``

Each run took 29 to 31 s of wall time, two extractions included. Both releases pass. Release 1.1's report::

    PASS setup func_slow +0.0223 ns (at least 0.00), u_regif.cfg_capture_enable$_DFF_PP0_/Q to u_detector.sts_drop_count[13]$_DFF_PP0_/D
    PASS hold func_fast +0.0808 ns (at least 0.05), reg_addr[3] to u_regif.held_addr[3]$_DFF_P_/D
    PASS setup shift_slow +24.9955 ns (at least 0.00), rst_core_n to u_regif.g_word_gate[5].u_gate.u_cell/GATE
    PASS hold shift_fast +0.0808 ns (at least 0.05), reg_addr[3] to u_regif.held_addr[3]$_DFF_P_/D

Sign-off's grounded figures are its slack check (``--only slack``) of graupel_pte_eco1 on
``build/fill-eco1/6_final.def``, the grounded copy that ``scripts/fill_grounded.tcl`` wrote of release 1.1,
in ``build/signoff/fill-eco1-grounded``. Release 1.0's are those of the earlier record, on the layout built
at 1a0fc47 with the same fill (``build/signoff/fill-pte-final-grounded``). The as-built figures are those of
the release runs.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - worst slack (ns)
     - check, as built
     - check, fill grounded
     - sign-off, as built
     - sign-off, fill grounded
   * - release 1.1, setup, func, slow
     - +0.153
     - +0.0223
     - +0.153
     - +0.0222
   * - release 1.1, setup, shift, slow
     - +25.078
     - +24.9955
     - +25.076
     - +24.9949
   * - release 1.1, hold, func, fast
     - +0.082
     - +0.0808
     - +0.081
     - +0.0804
   * - release 1.1, hold, shift, fast
     - +0.082
     - +0.0808
     - +0.081
     - +0.0804
   * - release 1.0, setup, func, slow
     - +0.468
     - +0.2392
     - +0.468
     - +0.240
   * - release 1.0, setup, shift, slow
     - +25.060
     - +24.9560
     - +25.059
     - +24.954
   * - release 1.0, hold, func, fast
     - +0.082
     - +0.0823
     - +0.082
     - +0.081
   * - release 1.0, hold, shift, fast
     - +0.082
     - +0.0823
     - +0.082
     - +0.081

On release 1.1 the check and sign-off agree within 1 ps on every grounded figure and within 2 ps as built.
The grounded DEF that the check writes equals ``build/fill-eco1/6_final.def`` line for line after the tool's
header line, so both timed the same layout. On release 1.0 the check's 1.2 ps more hold and 1.6 ps more shift
setup than the earlier sign-off run include the difference between the two builds. Hold at slow and setup at
fast are reported by the check but not judged.

The grounded fill takes 0.131 ns of setup from release 1.1's worst path, which keeps +0.022 ns, and under 1 ps
of hold at fast. The worst grounded path is the as-built one, ``u_regif.cfg_capture_enable`` to
``u_detector.sts_drop_count[13]``, which crosses the block from the register crossing to the detector.

Bad input
---------

The case runs after the grounded layout is extracted. On the 20 worst hold paths of each group at fast in the
functional mode it swaps every delay cell for the widest plain buffer that fits in its place, and the wires
stay as extracted. On release 1.1 it swapped three cells, and hold at fast fell to +0.015 ns in both modes::

    case: hold6501 (sg13g2_dlygate4sd1_1) on the path from scan_in[1] to u_regif.cross_ack$_DFF_PP0_/SCD at +0.092 ns becomes sg13g2_buf_4
    case: load_slew4385 (sg13g2_dlygate4sd2_1) on the path from u_record.g_bank[2].data[13]$_SDFF_PP0_/Q to u_ring2.u_macro/A_DIN[13] at +0.100 ns becomes sg13g2_buf_4
    case: hold6470 (sg13g2_dlygate4sd2_1) on the path from scan_in[0] to u_regif.core_rdata[21]$_DFF_P_/SCD at +0.101 ns becomes sg13g2_buf_4
    FAIL hold func_fast +0.0151 ns (at least 0.05), scan_in[0] to u_regif.core_rdata[21]$_DFF_P_/SCD
    FAIL hold shift_fast +0.0151 ns (at least 0.05), scan_in[0] to u_regif.core_rdata[21]$_DFF_P_/SCD

The check exited with an error, and ``make fill-bound-bad`` passed, since hold failed at func_fast and no
setup line failed. The worst hold paths at the limit (``reg_addr[3]`` and the reset inputs) are padded with
plain buffers, so the case takes the first paths that carry a delay cell. A missing database stops every
target before the check starts, and a database without fill (``build/graupel_pte/5_3_eco.odb``) stopped the
check with ``no fill shape``.

Setup margin of an ECO
----------------------

The fill's cost differs from path to path. To see how much, we compared the slack of every endpoint within
1 ns at func_slow between the two timings, with a scratch copy of the check's steps that was not committed:

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - endpoints at func_slow, as built
     - release 1.1
     - release 1.0
     - largest loss in release 1.1
   * - under 0.3 ns
     - 10, lose 0.109 to 0.146 ns
     - none
     - ``u_detector.sts_drop_count[0]``, +0.244 to +0.099
   * - under 0.5 ns
     - 20, mean loss 0.135 ns
     - 2, mean loss 0.210 ns
     - ``u_measure.u_fraction.divisor[15]``, +0.470 to +0.233
   * - under 1.0 ns
     - 153, mean loss 0.057 ns
     - 119, mean loss 0.032 ns
     - ``u_detector.g_slot[0].held_flags[1]``, +0.768 to +0.515

The 20 endpoints of ECO 1's two counters within 1 ns lose 0.11 to 0.15 ns, and longer paths lose up to
0.25 ns. A setup margin of 0.15 ns at slow, which covers the worst path's 0.131 ns, therefore does not bound
the fill on every path. A long path that an ECO leaves between 0.15 and 0.25 ns could go negative with the
fill grounded, so an ECO's final layout must pass this check, which times each path with its own fill.

Not run
-------

- Release 1.2 (``make fill-bound-eco2``), since ECO 2's final layout was still being built.
- The typical corner, which sign-off times and the check does not.
- graupel_pair, whose fill bound is in the earlier record for release 1.0 only.
