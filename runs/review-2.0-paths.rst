Worst paths of release 2.0
==========================

The worst-path table of the physical notes was release 1.1's. We read release 2.0's worst paths from
sign-off's timing of the release run at 84a9133, and split the worst setup paths into cells, wire and clock
with our own timing of the same layout. The table is in the physical notes, section Release 2.0: new
base layers, Worst paths.

Runs
----

- Sign-off's reports of the release run (``runs/release-2.0.rst``), read in place and not run again: the
  folders ``graupel_pte_r2`` and ``graupel_pair_r2`` under ``build/signoff``, ``timing/func`` and
  ``timing/shift`` at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``. The path reports (``setup.rpt``,
  ``hold.rpt``) give the worst paths of each group, and the endpoint list beside them gives every endpoint's
  slack, which we sorted by check and by register group.
- OpenROAD 26Q2, on the release run's ``build/r2/graupel_pte/6_final.def`` with its ``parasitics/slow.spef``
  and ``fast.spef``, the kit's slow and fast libraries and the functional constraints of 84a9133
  (``constraints/graupel_pte.func.sdc`` of ``make r20-tree``), read only. We reported the four worst setup
  paths at slow and two hold paths at fast with their input pins and nets, and took each net's routed length
  from the DEF. The slacks equal sign-off's to 0.1 ps (+0.4713, +0.4762, +0.5159 and +0.5913 ns at slow,
  +0.0921 and +0.0970 ns at fast). The same run with ``clk_core`` at 6.666 ns gives the derivative's figures
  below. The scripts stayed in the work folder and are not committed.

Our run reads the constraints before the routed clock is propagated, so the port budgets there count from
the clock edge rather than from the registers' mean arrival, and its input paths are wrong. For the input
hold paths we used sign-off's reports alone. We did not time the typical corner, and graupel_pair only
through sign-off's reports.

Setup at slow, functional mode
------------------------------

Endpoints under +0.75 ns, by register group: ``u_measure.u_fraction.divisor`` 2 (worst +0.471 ns),
``u_align.g_lane`` 3 (+0.476), ``u_cap1.rdata`` 17 (+0.516), ``u_detector.sts_drop_count`` 14 (+0.591),
``u_measure.u_fraction.remainder`` 1 (+0.623), ``u_detector.sts_pulse_count`` 2 (+0.631) and
``u_measure.divide_rem`` 1 (+0.644). The chain's output paths keep +4.25 ns, the sample port +2.94 ns and
recovery +2.91 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 10 14 14

   * - path
     - launch clock (ns)
     - capture clock (ns)
     - cells (ns, stages)
     - wire RC (ns)
     - routed wire
     - slack at 8.0 ns, at 6.666 ns
   * - ``u_measure.state[0]`` to ``u_measure.u_fraction.divisor[15]``
     - 2.625
     - 2.319
     - 6.742, 33
     - 0.029
     - 1,068 um, longest 109 um
     - +0.471, −0.863
   * - ``u_measure.fraction50[2]`` to ``u_align.g_lane[0].step[15]``
     - 2.631
     - 2.381
     - 6.835, 32
     - 0.038
     - 1,178 um, longest 422 um
     - +0.476, −0.858
   * - ``u_cap1.u_macro`` to ``u_cap1.rdata[26]``
     - 2.248
     - 2.361
     - 7.072, 2
     - 0.008
     - 420 um, longest 395 um
     - +0.516, −0.818
   * - ``u_regif.core_wdata[1]`` to ``u_detector.sts_drop_count[1]``
     - 2.683
     - 2.270
     - 6.458, 35
     - 0.065
     - 1,761 um, longest 856 um
     - +0.591, −0.743

Clock times are the late arrivals at slow with the 5% derate, and the capture clock is given less the period.
Clock reconvergence gives back 0.13 to 0.18 ns on each path. Wire RC is the delay along the nets alone; the
wires' capacitance is in the cells' delays.

- The divider path takes 2.1 ns from the measurement's control state to the operand select of
  ``u_fraction`` (its decode and three fanout buffers), then runs down a ripple of ``a22oi`` and ``o21ai``
  stages into the divisor. Its capture clock, behind ``u_fraction.u_operand_gate``, arrives 0.31 ns ahead of
  the launch clock behind ``u_measure.u_control_gate``.
- The alignment path starts at the measured 50% edge, which one ``sg13g2_buf_2`` drives over 422 um to both
  lanes (0.31 ns), and ends after a 16-bit carry chain in the lane's step. Its capture clock, behind
  ``u_align.u_stage2_gate``, arrives 0.25 ns ahead.
- The capture read takes 6.73 ns from ``A_CLK`` to ``A_DOUT[26]`` at slow. A ``sg13g2_buf_1`` added for the
  pin's capacitance limit then drives 395 um to the wrapper register, which is placed 355 um west of the pin
  (0.34 ns). Here the SRAM's early clock helps by 0.11 ns.
- The counter path leaves the register crossing at the east edge through an inverter that drives 856 um
  across the block (0.29 ns), three more inverting and buffering stages (1.16 ns), and the 16-bit borrow
  chain of the write's subtraction. Its capture clock, behind ``u_detector.u_drop_gate``, arrives 0.41 ns
  ahead of the launch clock behind ``u_regif.u_copy_gate``.

Shift mode and hold
-------------------

In shift mode at slow the worst setup is ``rst_core_n`` into the enable of ``u_record.u_queue_gate``,
+24.749 ns. After the port's 10 ns input delay, two hold buffers, the input buffer, the reset bypass mux, 16
buffers of the core reset tree and two gates take 4.07 ns to the enable, and the gate's clock arrives
1.88 ns after the edge. Recovery from the same port keeps +25.34 ns, and the worst path from a register is
chain 7's last flop to ``scan_out[7]``, +27.87 ns.

Hold at fast reads the same in both modes. Under +0.10 ns there are 16 scan hops, 4 input ports
(``chi_data`` twice, ``chi_last``, ``smp_valid``) and 3 SRAM inputs:

- ``chi_data[0]`` to ``u_chain.in_data[0]``, +0.091 ns: a minimum input delay of 0 ns from the reference
  register's arrival (0.957 ns), one ``sg13g2_dlygate4sd1_1`` (0.14 ns), and a capture clock 0.115 ns later
  than the reference, behind the tap's copy and ``u_chain.u_in_gate``.
- ``u_record.g_bank[3].data[1]`` to ``SCD`` of ``u_chain.g_entry[2].stored[11]``, +0.092 ns: a scan hop with
  no cell between the flops, and a capture clock 0.145 ns later than the launch.
- ``u_record.g_bank[0].address[6]`` to ``A_ADDR[6]`` of ``u_ring0``, +0.097 ns: the SRAM's 0.30 ns hold at
  fast, against one delay cell and a buffer.
- Removal at ``u_core_reset.stage[0]`` from ``rst_core_n``, +0.106 ns.

graupel_pair
------------

- Setup at slow, functional: ``rst_core_n`` into ``u_ch1`` and ``u_ch0``, +0.680 and +0.682 ns. The view's
  setup arc is 2.51 ns, and it comes after the port's 2.0 ns input delay and 2.60 ns of delay cells (four
  ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1``) that the pair adds for the view's hold arc. The
  chain's output ``chi_credit`` from ``u_ch0`` keeps +1.260 ns.
- Setup at slow, shift: the same reset arc, +24.680 ns.
- Hold at fast: ``rst_reg_n`` into ``u_ch0`` and ``u_ch1``, +0.125 ns, and ``rst_core_n``, +0.146 ns. The
  view's hold arc (0.75 ns on ``rst_reg_n``) is the block's removal at its reset synchronizer behind the clock
  insertion, which the pair pads with four delay cells and a buffer.
