ECO 3: the clipped-envelope status in metal
==========================================

ECO 3 adds STATUS bit 5 (CLIPPED) and ID revision 3 to release 1.2's final layout in the metal layers alone,
from the spare pool of ECO 2. ``make eco3`` runs ``eco/eco3/eco.tcl`` on ``build/eco2/graupel_pte/6_final``;
the method is in the physical notes, section Release 1.3: metal-only ECO. The figures below are from ``make eco3`` at
commit 0695885 (the ECO's DEF has the same SHA-256, f61adc43..., as at 7eea7a0 and in the release run), its
report ``build/eco3/graupel_pte/reports/eco3.txt``, and ``signoff run signoff/graupel_pte_eco3.toml`` on that
layout, but for the masks, which are from the release run (``runs/release-1.3.rst``).

Sources and their proof
-----------------------

The ECO reads ten released nets. ``eco/eco3/find_sources.py`` matched each by simulation, and
``make eco3-sources`` proved all ten in one run of the equivalence checker, each on a port of its own
against its release 1.2 RTL expression::

    saturated_0_n     _03917_               inverted  |u_envelope.g_lane[0].shifted[23:16]
    saturated_1_n     _04050_               inverted  |u_envelope.g_lane[1].shifted[23:16]
    power_valid       u_envelope.power_valid true     u_envelope.power_valid
    config_write      eco1_net_161          true      u_regif.config_write
    status_low        _06000_               true      u_regif.core_addr[5:0] == 6'h20
    id_low            eco1_net_221          true      u_regif.core_addr[5:0] == 6'h00
    outside_registers eco1_net_355          inverted  u_regif.in_registers
    write_data_5_n    eco1_net_340          inverted  u_regif.core_wdata[5]
    read_data_5       net5056               true      the read mux's bit 5 ahead of core_rdata
    read_data_16      net6653               true      the read mux's bit 16 ahead of core_rdata

    Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ... scan_en=0, test_mode=0

No net carries the full 0x20 or 0x00 decode of the register address. The finder found the low six bits'
decodes and the range decode apart, so the change ANDs them itself. With the decodes' nets swapped,
``make eco3-sources-bad`` ends NOT-EQUIVALENT and writes no list of proved sources, as it must.

First runs
----------

The first script took the copies of the strobe, the 0x00 decode, the range decode and write data bit 5 that
lie inside the rows of ECO 1's DROP_COUNT cone (``_00692_``, ``_06034_``, ``_00690_``, ``_06493_``), and
joined every source before the global route. The ECO's margin check stopped it::

    ECO CHECK FAILED: margin: setup u_detector.sts_drop_count[13]$_DFF_PP0_/D 0.147 ns, at least 0.149
    ECO CHECK FAILED: margin: setup u_detector.sts_drop_count[10]$_DFF_PP0_/D 0.148 ns, at least 0.150

The path from ``u_regif.cfg_capture_enable`` to ``sts_drop_count[13]`` has none of the sources on it. It lost
4 ps of launch clock, from a spare flop whose clock pin had moved from a gated leaf to an ungated one, and about
3 ps along its cone, whose neighbours the router had moved around the new branches. The incremental global
route had also taken off parts of the sources' released wires (4 of 21 segments kept on ``_00690_``). Three
changes followed, each of which the next runs bore out:

- the register is taken among the spare flops already on an ungated leaf, so no clock pin moves;
- the sources are taken from ECO 1's copies beside the east edge, away from the DROP_COUNT cone's rows;
- a source that only gains a load joins after the global route, so that the router keeps its wire and adds
  the branch (every released shape kept on all eight such sources).

Sign-off's first run on that layout then failed electrical on the 0x20 decode, which now reached the east
edge from the ``nor2`` that drives it::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst spare_17_nand0/A 1.553 ns (at most 1.5)

The ECO now taps a source whose new loads lie over 300 um from its driver with the spare ``buf_4`` nearest
that driver, and fails on any slew, capacitance or fanout miss of its own timing. That check read the eight
misses above on the routed database of the run before, so it fails where it must.

On one development layout the scan shift check (``make eco3-scan-sim``) failed chain 4: the flop's SCE had
joined ``scan_en_tree_0_166``, a node of the scan enable tree whose loads are inverters, so the flop took D
while shifting. The ECO now takes only a tree net that already feeds a register's SCE. The final layout's join
(``scan_en_tree_0_156``) was of that kind already, and its DEF is unchanged by the fix.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - cluster
     - cells
     - use
   * - 17
     - flop, ``o21ai``, ``nand2``, ``nor2``, ``mux2``, ``buf_4``
     - the register, its next state, the STATUS read's AND and range, the 0x00 read decode, the strobe's tap
   * - 16
     - ``nand2``, ``nor2``
     - the clear
   * - 21
     - ``nand2``, ``buf_4``
     - the set term's complement, and the buffer of its 757 um run to the register
   * - 15
     - ``nand2``
     - both lanes' saturation, beside the envelope
   * - 11
     - ``inv``
     - the register's complement
   * - 26, 29
     - ``mux2`` each
     - the OR into ``core_rdata[5]`` and into ``core_rdata[16]``
   * - 08, 10
     - ``buf_4`` each
     - taps of ``power_valid`` and of the 0x20 decode

That is 16 cells: one flop, four ``nand2``, two ``nor2``, one ``inv``, one ``o21ai``, three ``mux2`` and four
``buf_4``. The register is ``spare_17_flop0``.

Joins of the flop and the chain
-------------------------------

::

    clock   clknet_leaf_130_clk_core_tap, 0.0 um
    reset   reset_tree_654_0_60, 6.1 um
    scan_en scan_en_tree_0_156, 16.7 um
    chain   net5388 -> spare_17_flop0/SCD, spare_17_flop0/Q -> u_record.head_base\[0\]$_DFF_PP0_/SCD
    hop     hold at fast in shift mode 0.547 ns into spare_17_flop0/SCD
    hop     hold at fast in shift mode 0.270 ns into u_record.head_base\[0\]$_DFF_PP0_/SCD

The flop was already a sink of an ungated leaf with room, so its clock did not move and the clock tree is
unchanged (sign-off frozen: ``clock_tree 0 changes``, with no exception listed). Neither hop needed padding.

The own checks on release 1.3 (``make eco3-checks``) read the tree and the chains with the used flop::

    insertion  2.178 to 2.635 ns  (limit 1.9 to 2.7 ns)     release 1.2: 2.175 to 2.632 ns
    skew       0.457 ns  (limit 0.6 ns)                     release 1.2: 0.457 ns
    slew       0.188 ns at slow, worst clock-tree pin        release 1.2: 0.188 ns
    spare_17_flop0/CLK at 2.491 ns, 6.7 um from its leaf buffer, slew 0.046 / 0.029 / 0.020 ns
    chains     481, 482, 482, 482, 482, 483, 482, 86 flops; the used flop is flop 433 of chain 5

Chain 5 grew by the one flop, and every flop of the design, the used one included, shifts. The insertion of
the tree moved by 3 ps, traced under Later review.

Nets and goals
--------------

The ECO connected 39 nets anew: 15 new nets, 10 released nets that gained a branch (eight sources, the reset
leaf and the ``scan_en`` net), 3 that lost a load and were routed again whole (both read-mux nets and the chain
hop) and 11 tie nets of the used clusters. Sign-off counted 55 nets whose wires differ from release 1.2, so the
router moved 16 neighbours. The goal is the first run's 55 with a quarter more, 70. Sign-off's frozen and goals
checks::

    PASS  frozen  base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0,
                  layer/TopMetal1 0 changes, layer/TopVia1 0 changes
    PASS  goals   cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
                  cells_moved 0 (at most 0), nets_rerouted 55

Equivalence with the patched RTL's netlist passed (6 of 6), so sign-off read the used spares as the design's
register and gates, as its notes lead one to expect. Its structure check passed with them, and DRC and LVS
passed (0 violations).

Layers and masks
----------------

``make eco3-masks`` in the release run (XOR of the flattened GDS of releases 1.2 and 1.3, ``runs/release-1.3.rst``)::

    layer    name                status    area (um2)  polygons   added (um2)  removed (um2)
    8/0      Metal1.drawing      changed      141.748        83       126.880         14.868
    10/0     Metal2.drawing      changed      213.103       202       150.998         62.105
    30/0     Metal3.drawing      changed      456.436       142       366.380         90.056
    50/0     Metal4.drawing      changed      536.555        84       403.110        133.445
    67/0     Metal5.drawing      changed      447.040        38       388.417         58.623
    19/0, 29/0, 49/0, 66/0  Via1 to Via4 changed (83, 222, 96 and 77 polygons)
    8/22 to 67/22           the fill of Metal1 to Metal5 changed (3,837 um2 removed, 171 um2 drawn again)
    summary: 14 of 41 layers changed, 5819.838 um2 in 1788 polygons

The masks to order are Metal1 to Metal5 and Via1 to Via4. Every base layer, TopVia1, TopMetal1 and its fill are
unchanged. Metal5 and Via4 changed although the global route had no room there: the detailed router, which
keeps every layer up to TopMetal1 legal so as not to route the nets with wire there again, laid 388 um² of new
wire on Metal5, some of it where branches land on released Metal5 wires. Both stay out of [frozen] layers. The
fill drawn again over the cleared windows is small, because the new wires take most of each window.

Timing
------

Sign-off's slack check, setup at slow and hold at fast (ns):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - worst slack
     - release 1.2
     - ECO 3
   * - func setup, slow
     - +0.153
     - +0.152
   * - func hold, fast
     - +0.081
     - +0.081
   * - shift setup, slow
     - +25.074
     - +25.074
   * - shift hold, fast
     - +0.081
     - +0.081

The ECO's own timing of the same endpoints, before and after, lists every endpoint that a touched net feeds.
The DROP_COUNT registers lost 3 ps each (``sts_drop_count[13]`` +0.154 to +0.152 ns, ``[10]`` +0.193 to
+0.190), from ``eco1_net_355``'s new branch. The envelope's output registers lost up to 0.18 ns from the
saturation nets' branches, with 2.36 ns and more left. With every fill shape grounded, the check that runs
before the final layout read::

    PASS setup func_slow +0.0216 ns (at least 0.00), u_regif.cfg_capture_enable$_DFF_PP0_/Q to u_detector.sts_drop_count[13]$_DFF_PP0_/D
    PASS hold func_fast +0.0808 ns (at least 0.05), reg_addr[3] to u_regif.held_addr[3]$_DFF_P_/D
    PASS setup shift_slow +24.9949 ns (at least 0.00), rst_core_n to u_regif.g_word_gate[5].u_gate.u_cell/GATE
    PASS hold shift_fast +0.0808 ns (at least 0.05), reg_addr[3] to u_regif.held_addr[3]$_DFF_P_/D

Release 1.2 read +0.023 and +0.081 ns.

Later review
------------

Two points were read again after release 1.3, on its layouts as rebuilt in release 1.3's tree.

The ECO's report (``eco3.txt``) prints cells added, removed, resized and moved as the constant line
``cells added: 0`` and so on, written by ``eco/eco3/eco.tcl``; it counts nothing. The figures that hold the
goals are sign-off's (frozen and goals, above), and the ECO's own failure check did measure them on the saved
database before it wrote the report. The ECO stages of release 2.0 (``flow/eco.tcl``, ``flow/pair/eco.tcl``)
print the counts that they measure against a snapshot of the routed database.

The 3 ps rise of the insertion with no clock change comes from the ECO's new wires beside and across the tree.
Sign-off's extraction of release 1.3 gives ``clk_core_sram`` (the SRAMs' branch) 0.97 fF of new coupling to the
ECO's tap ``eco3_tap_power_valid``, which runs beside it, and the trunk nets ``clk_core_trunk_0`` and
``clk_core_trunk_2`` 0.07 and 0.16 fF more capacitance to ground, which the extraction lumps there for new wires
that cross them. The same happens with the fill taken out of both DEFs, so the fill that the ECO redrew is not
the cause. Timed at the slow corner over those parasitics, the arrival at ``clk_core_tap_buffer/X`` rises by
1.7 ps across the trunk's ``buf_1`` stages, and at ``u_cap0.u_macro/A_CLK`` by 2.9 ps, against 2.175 to
2.178 ns in the insertion check. The ECO's own timing reads no coupling (below), so it did not show this.

Not done
--------

- Metal5 and Via4 are not held, above.
- The two read-mux nets lost their register and were routed again whole, with none of their released wire
  kept.
- The ECO's timing, like the stage's, ignores coupling, so the 3 ps that the cone lost to its neighbours'
  moves is read as ground capacitance only.
