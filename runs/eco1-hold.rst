ECO on the routed layouts
=========================

Sign-off read hold at the fast corner of graupel_pte as +0.049 ns, under the flow's own repair margin of
0.06 ns. The flow repairs hold on its nominal extraction, and sign-off's minimum RC takes about 0.01 ns of
that margin back. The worst paths are the chain and sample inputs, whose hold counts from the registers'
mean clock arrival::

    hold/func/fast_1p32V_m40C  0.049077 ns, chi_data[18] to u_chain.in_data[18]$_DFF_P_/D

The new ECO stage sits between the detailed route and the final stage at both levels. It extracts the routed
DEF as sign-off does, times each mode and corner in a mode of its own, and repairs the endpoints under a hold
margin of 0.08 ns at the fast corner or a setup margin of 0.05 ns at the slow corner. The margins are derived
in the physical notes (section ECO).

Runs
----

The layout was rebuilt from synthesis with 4 threads (``make gds BUILD=build/eco-pte THREADS=4`` at
bc251f9), so its routed database differs from the release build's. The pair was built on that block's views
(``make views`` and ``make pair-final`` with ``PTE_BUILD=build/eco-pte PAIR_BUILD=build/eco-pair``). Sign-off
then ran the slack, electrical, routing, antenna and placement checks on both. Both runs read the
constraints of the working tree, which held a clock transition limit that was not yet committed.

graupel_pte had 32 endpoints under the hold margin, most of them inputs at their first register. Hold repair sized
15 of the flow's delay cells one step up and added 17 buffers, and the router rerouted the 64 nets that they
touch without a marker::

    endpoints under the margins: 0 setup, 32 hold
    cells added: 17
    cells resized: 15
    nets rerouted: 64
    router markers: 0

graupel_pair had no endpoint under either margin, and its ECO wrote ``4_route`` through as ``4_1_eco``.

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - before
     - after
     - sign-off after
   * - graupel_pte setup, func, slow
     - +0.468
     - +0.468
     - +0.468
   * - graupel_pte setup, shift, slow
     - +25.168
     - +25.060
     - +25.059
   * - graupel_pte hold, func, fast
     - +0.053
     - +0.082
     - +0.082
   * - graupel_pte hold, shift, fast
     - +0.053
     - +0.082
     - +0.082
   * - graupel_pair setup, func and shift, slow
     - +0.961, +24.961
     - unchanged
     - +0.961, +24.961
   * - graupel_pair hold, func and shift, fast
     - +0.154
     - unchanged
     - +0.154
   * - cells added, nets rerouted (graupel_pte)
     -
     - 17, 64
     -
   * - cell area without fill (graupel_pte)
     - 381,599 um²
     - 381,748 um²
     -
   * - router markers, sign-off routing (both levels)
     -
     - 0
     - 0 violations, 0 shorts, 0 opens

The ECO's worst slacks came within 1 ps of sign-off's at every mode and corner of both levels. The layout
tool's own extraction had read 0.12 ns less setup at slow on the same layout, and OpenROAD's extraction from
the DEF gave a SPEF equal to sign-off's but for its date and capacitance unit. Sign-off's slack, electrical,
routing, antenna and placement checks passed at both levels. The final stage's own summary, on the flow's
nominal extraction, reads +0.614 ns of setup and +0.079 ns of hold at the fast corner.

Nothing to fix
--------------

The stage was run again on its own output (5_3_eco copied in as 5_2_route of ``build/eco-pte-again``, then
``flow/eco.tcl`` with that folder as results). It found no endpoint under either margin, wrote::

    nothing to fix: every endpoint meets the setup margin at slow and the hold margin at fast,
    so 5_3_eco is 5_2_route unchanged

and its database and DEF were byte for byte those it read.

Trials
------

Two trials with raised margins, in copies of the flow that were not kept, exercised the repair where it does
more. At a hold margin of 0.15 ns graupel_pte had 736 endpoints under it, and the repair added 589 buffers and
rerouted 1,405 nets without a marker. Extracted again, hold came to +0.148 ns, so the stage stopped on its own
check: the repair counts new nets without wires and is a few ps optimistic. At 0.20 ns graupel_pair needed
its route's fill cells taken out first, after which it added 2 buffers, sized 7 delay cells and took hold
from +0.154 to +0.202 ns, with setup at slow falling from +0.961 to +0.651 ns.

Not run
-------

Neither the whole sign-off nor the DRC and LVS decks ran on these layouts, and the delay cells that follow a
repair (``insert_buffer``) were not needed in any run.
The global route of the rebuilt block ended with one gcell edge a track over its adjusted capacity, as the
log of the release build also shows, and the detailed route left no marker.
