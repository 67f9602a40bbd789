ECO 1: counters reduced by a register write
============================================

ECO 1 makes ``PULSE_COUNT`` and ``DROP_COUNT`` writable: a write of V takes V out of the count, together with
that clock's event, and ``ID`` reads revision 2 (*graupel-pte interface*, sections Counters and Where requests
meet). It is applied by ``make eco`` to release 1.0's final layout, which ``make gds`` builds from the frozen
sources. The method is in the physical notes, section Release 1.1: functional ECO. Figures below are from ``make eco`` at
commit 960c13a and ``signoff run signoff/graupel_pte_eco1.toml --only logic,timing,layout,decks,goals``
on its result, unless a line says otherwise.

First run
---------

The first RTL patch formed the floored difference, then tested it against 0xFFFF, then added the event.
Synthesis met 8 ns by its own estimate with 0.06 ns to spare, but its cone put 38 cells between
``u_regif.core_addr`` and the counters. The first script placed each new cell at the mean of its placed
neighbours, which spread the cone over half the die (x 728 to 1,477 um), and after routing::

    eco: 29 endpoints under the setup margin at slow, 1 under the hold margin at fast
    ECO CHECK FAILED: setup at func_slow is -5.570 ns

The worst path ran from ``u_regif.core_addr[1]`` to ``u_detector.sts_drop_count[11]`` through 38 new cells,
with a22oi_1 cells driving 0.10 to 0.17 pF at slews of 1.2 to 2.2 ns. We changed three things:

- The patch forms the difference with the event, the comparison and the carry out side by side, and takes
  the count plus one when there is no write (the gate opens only for an event or a write). The cone is now
  383 cells, against 386, with a shorter path.
- The new cells are placed where the squared wire length to their sources, endpoints and each other is least.
  On a released net only the driver pulls. The cone now sits between the detector and the register crossing,
  around the chain channel.
- Slew, capacitance and setup are repaired on estimated wires before the route, confined to the new nets.

Setup at slow then read -3.006 ns on estimated wires before that repair, +0.165 ns after it, and +0.165 ns
once routed.

Two more faults showed in sign-off and were fixed in the script:

- Six released cells moved by one site (0.48 um) although every released cell was do-not-touch: the repair's
  own legalization moves the neighbours of a cell that it resizes. Every released cell is now also locked
  through the repairs, and the final checks fail if any released cell moved.
- ``rst_core_n`` failed sign-off's port buffer item, because the copied enable cone of the clock gates reads
  the port through the reset bypass and was joined to the port's own net. A port source is now taken behind
  the buffers that the flow put after the port.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - ECO 1
   * - cells added, removed, resized, moved (sign-off frozen)
     - 
     - 440, 76, 0, 0
   * - of the cells added: cone cells, repair buffers and sizes
     - 
     - 383, 57
   * - nets rerouted (sign-off frozen)
     - 
     - 923 (540 by the script, 383 disturbed by the router)
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - func setup at slow, at fast (ns)
     - +0.468, +3.649
     - +0.153, +3.648
   * - func hold at slow, at fast (ns)
     - +0.232, +0.082
     - +0.241, +0.081
   * - shift setup at slow, at fast (ns)
     - +25.059, +27.879
     - +25.076, +27.892
   * - shift hold at slow, at fast (ns)
     - +0.274, +0.082
     - +0.268, +0.081
   * - logic cells (sign-off size), placed cells, cell area without fill
     - 13,162, 20,837, 381,748 um²
     - 13,416, 21,201, 385,101 um²
   * - DRC, LVS
     - clean
     - clean

The legalizer moved 91 of the new cells over up to 12 rows (``eco1_cell_35`` by 172 um) from the places that
the wire-length placement chose, where the rows were full. Timing is met with them there, and a placement that
kept out of full rows would shorten those wires.

The worst setup path at slow now runs from ``u_regif.cfg_capture_enable`` to ``u_detector.sts_drop_count[13]``
through the copied cone (+0.153 ns). The worst hold paths are released ones at the ECO stage's margin
(``reg_addr[3]`` to ``u_regif.held_addr[3]``, +0.081 ns).

Lines of the sign-off run::

    PASS  frozen       7 of 7 items passed, 137 s
            note: placement: frozen.except allows 76 changes
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  rtl          7 of 7 items passed, 417 s
    PASS  slack        42 of 42 items passed, 71 s
    PASS  lvs          12 of 12 items passed, 477 s
    PASS  drc          3 of 3 items passed, 987 s

The power and drop checks failed in that run only because the bench still expected revision 1; the bench of
revision 2 landed afterwards.

Removed cells
-------------

The 76 removed cells are the released cones that lost their endpoints: 30 of ``PULSE_COUNT``'s next state,
19 of ``DROP_COUNT``'s, 1 and 14 of the enables of their clock gates, and 12 of the ID read of bits 16 and 17
(among them one slew buffer). Each is named in the frozen table's exceptions of
``signoff/graupel_pte_eco1.toml``, grouped by its cone. No antenna diode was removed.

Targets
-------

The ECO's own targets are goals in ``signoff/graupel_pte_eco1.toml``. Their bounds come from the patched
netlist's cones and this run:

- Cells added: the 383 cone cells, plus repair buffers on the long nets from the register crossing, which
  took 57 (15%) here. Bound 480, a quarter over the cones.
- Cells removed: exactly the 76 dead cells of the released cones. Bound 76.
- Cells moved: none, since every released cell is locked. Bound 0.
- Nets rerouted: the script unroutes 540 nets (the cones' and those whose pins changed), and the router
  rerouted 383 neighbours more, 0.71 for each. Bound 1,100, that is 540 times 1.71 plus a fifth.

Not checked here
----------------

The bench of revision 2, gate-level runs, coverage and mutants ran in their own runs (see the release 1.1
record). Density is judged at graupel_pair, as in release 1.0.
