Metal fill and density
======================

graupel_pte's LEF abstract blocks every layer up to TopMetal1 over the whole outline, so the chip cannot fill
inside the block, and its GDS had no fill. We turned on the kit's density rules in sign-off (``[decks]
density = true``) and ran the DRC on a copy of the block's build from before the ECO stage (bc251f9), with ``signoff run
signoff/graupel_pte.toml --only drc -D build=build/fill-pte -j 4``. Every layer but GatPoly was under its
global minimum::

    fail rule/AFil.g: 5.6. AFil.g: Min. global Activ density [%]: 35.00.
    fail rule/M1.j: 5.16. M1.j: Min. global Metal1 density [%]: 35.00.
    ...
    fail rule/TM1.c: 5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.
    fail rule/TM2.c: 5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.

No 800 um window failed on any layer. The deck asks 35 to 55% of Activ (25 to 65% in a window), 15% of
GatPoly, 35 to 60% of Metal1 to Metal5 (25 to 75% in a window) and 25 to 70% of TopMetal1 and TopMetal2.

Fill
----

The final stage now fills Metal1 to TopMetal1 in the database with the layout tool's density fill, from a
rules file written from the settings, and the GDS script adds Activ filler in the macro halos and core
margins. The sizes and their derivation from the kit's filler rules are in the physical notes (section
Metal fill). We tried the spacings on the same routed database before settling them:

.. list-table::
   :header-rows: 1

   * - Metal1 to Metal5 fill, space between shapes / to metal
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 5 x 2 and 2 x 1 um, 1.2 / 1.0 um
     - 37.0%
     - 26.8%
     - 30.3%
     - 37.3%
     - 37.5%
   * - down to 1 x 1 um, 1.2 / 0.5 um
     - 40.0%
     - 32.3%
     - 34.4%
     - 42.3%
     - 42.8%
   * - down to 1 x 1 um, 0.6 / 0.5 um
     - 41.9%
     - 35.0%
     - 37.0%
     - 47.5%
     - 52.6%
   * - down to 1 x 1 um, 0.45 / 0.45 um on Metal2 and Metal3
     -
     - 36.2%
     - 37.9%
     -
     -

Metal2 and Metal3 carry most of the signal wires and only reach 35% at the narrowest spacings, so they get
0.45 um. Metal1, Metal4 and Metal5 first had a clearance of 0.5 um (40.0%, 42.2% and 42.6%). Timed with the
fill as grounded metal, that cost 0.30 ns of setup at the slow corner, and 1.0 um cost 0.23 ns while still
reaching 37.5%, so those layers keep 1.0 um.

Results
-------

The block was rebuilt from synthesis with the fill at 1a0fc47 (``make gds BUILD=build/fill-pte
THREADS=4``) and the pair on its views (``make pair BUILD=build/fill-pte PTE_BUILD=build/fill-pte
PAIR_BUILD=build/fill-pair THREADS=4``). The densities are those of the kit's deck inside sign-off's DRC, but for graupel_pair
unfilled, which is the filled pair's GDS measured without its filler layers:

.. list-table::
   :header-rows: 1

   * - layer
     - graupel_pte unfilled
     - graupel_pte filled
     - graupel_pair unfilled
     - graupel_pair filled
   * - Activ
     - 32.68%
     - 38.27%
     - 31.14%
     - 38.09%
   * - GatPoly
     - 18.01%
     - 18.04%
     - 18.05%
     - 18.05%
   * - Metal1
     - 31.53%
     - 37.48%
     - 29.33%
     - 37.39%
   * - Metal2
     - 20.98%
     - 36.27%
     - 19.10%
     - 38.62%
   * - Metal3
     - 24.35%
     - 37.93%
     - 22.15%
     - 40.11%
   * - Metal4
     - 23.36%
     - 37.87%
     - 21.27%
     - 38.01%
   * - Metal5
     - 12.78%
     - 37.74%
     - 11.80%
     - 37.99%
   * - TopMetal1
     - 8.65%
     - 39.06%
     - 10.38%
     - 37.90%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 26.50%
     - 26.50%

The block has 143,697 metal fill shapes and 7,560 Activ squares. With graupel_pte filled and the pair's
margins not, graupel_pair had Metal2 at 32.86% and Metal3 at 34.42%, so the pair fills its margins too
(76,229 metal shapes and 5,388 Activ squares).

graupel_pair passed its routing check with the fill (no shorts or opens against graupel_pte's abstract),
its final checks, the TopMetal2 spacing check and the chain comparison of views against flat timing.

At graupel_pte, DRC with density found only ``rule/TM2.c`` (TopMetal2 0.00% of 1,200,940 um², against
25%), which the block cannot meet without drawing TopMetal2, and the requirements leave TopMetal2 to the
chip. LVS and the routing check passed with the fill (no shorts, no opens, no router marker). The DRC took
621 s unfilled and 738 s filled (the density part 99 s and 126 s), LVS 405 s and routing 195 s.

Timing
------

The layout tool's extraction counts the fill, but the extraction that sign-off and the ECO stage run does not.
On the layout before the ECO stage, sign-off read +0.503 ns of setup at slow and +0.049 ns of hold at fast
both with and without the fill, to the last digit. We therefore bound the fill's effect by timing a copy with
every fill shape turned into a VSS wire (``scripts/fill_grounded.tcl`` in the layout tool, with
``FILL_DB=build/fill-pte/6_final.odb FILL_DEF=build/fill-pte/6_final_grounded.def``, then ``signoff run ...
--only slack -D layout=6_final_grounded``). Grounded fill couples more than floating fill, so the real change
lies between the first two columns.

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - sign-off, with or without fill
     - sign-off, fill grounded
     - layout tool, no fill
     - layout tool, with fill
   * - graupel_pte setup, func, slow
     - +0.468
     - +0.240
     - +0.614
     - +0.479
   * - graupel_pte setup, shift, slow
     - +25.059
     - +24.954
     -
     -
   * - graupel_pte hold, func, fast
     - +0.082
     - +0.081
     - +0.079
     - +0.081
   * - graupel_pte hold, shift, fast
     - +0.082
     - +0.081
     -
     -
   * - graupel_pair setup, func, slow
     - +0.646
     - +0.580
     -
     -
   * - graupel_pair setup, shift, slow
     - +24.646
     - +24.580
     -
     -
   * - graupel_pair hold, func and shift, fast
     - +0.140
     - +0.159
     -
     -

The layout tool's columns are the final stage's own extraction and timing summary (nominal RC, functional
constraints with the test ports free) on the same database, before and after deleting its fill. Grounded, the
fill takes 0.23 ns of setup from the block's worst path (``u_measure.word_valid`` to the divider), which keeps
+0.24 ns, and 1 ps of hold. The 0.03 ns of hold that the ECO margin holds back for the fill is ample.

Open
----

- ``graupel_pte:drc:rule/TM2.c`` fails at 0.00% on the block alone. The density rules are die rules, so the
  block's sign-off configuration leaves them to graupel_pair, whose DRC reads the block's GDS whole under
  the pair's TopMetal2 grid (26.5%). The block's own run with them found nothing else.
- graupel_pair's LVS stopped on ``inside/graupel_pte`` while the block's run was open on TM2.c, since nothing
  then showed the block's GDS clean.
- graupel_pair's DRC with density (``--only drc,lvs,routing`` on build/fill-pair) passed the density deck
  (421 s), the front-end rules, the wells and all six parts of the extra rules with no marker in its first
  63 minutes, and the back-end rules had not ended. The pair now leaves the extra rules out, as a release
  run does, since the block's own run passes them on the same GDS.
- The final stages' make rules did not list ``flow/fill.tcl`` or ``flow/pair/fill.tcl`` among their inputs.
  They do now.
