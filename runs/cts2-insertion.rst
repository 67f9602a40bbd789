Insertion against extraction
============================

Three changes after the first routed layout, each run through to the GDS and checked with ``make
clock-insertion`` on the nominal extraction at the slow corner.

1. A skew bound of 0.1 ns on the tree builder. The routed register spread fell from 0.25 to 0.20 ns, but
   the builder then balanced the SRAM pins with the registers, at 2.36 to 2.39 ns, and the SRAM aim cannot
   be reached by adding delay.
2. The SRAM clock pins are kept off the tree while it is built, and get a branch of their own from the
   split: a root, one buffer for the macros west of the centre and one for those east of it, and a driver
   at each pin. Placed wires are estimated from the kit's extraction rules, which read the trunk 0.08 ns
   closer to the extraction than the plain estimate. The west SRAM pins still came out at 1.96 ns, 0.1 ns
   below the estimate, on the long branch wires.
3. The SRAM pins are padded to 2.15 ns by the estimate instead of 2.10 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - routed, nominal extraction
     - first layout
     - change 1
     - change 2
     - change 3
   * - registers, mean
     - 2.357 ns
     - 2.323 ns
     - 2.428 ns
     - 2.421 ns
   * - registers, spread
     - 0.251 ns
     - 0.196 ns
     - 0.217 ns
     - 0.212 ns
   * - SRAM clock pins
     - 2.034 to 2.162 ns
     - 2.361 to 2.385 ns
     - 1.957 to 2.057 ns
     - 2.044 to 2.077 ns
   * - skew
     - 0.462 ns
     - 0.196 ns
     - 0.585 ns
     - 0.492 ns
   * - WNS, slow corner
     - +0.46 ns
     - +0.25 ns
     - +0.87 ns
     - +0.81 ns
   * - hold, fast corner
     - +0.063 ns
     - +0.059 ns
     - +0.056 ns
     - +0.066 ns

Change 3 meets every aim. Sign-off on that layout passed placement, macros, grid, routing, antenna,
parasitics, corners, slack, electrical, constrained, clocks and sdc, with a setup slack of +0.76 ns and a
hold slack of +0.052 ns, and the kit's DRC and LVS passed on its GDS::

    PASS  lvs          12 of 12 items passed, 220 s
    PASS  drc          3 of 3 items passed, 552 s
            note: density was not checked

The check was later moved to the slow corner with maximum RC, as sign-off times it, which puts every
latency about 4% higher (see the physical design notes). Power, static drop and the checks that need the
bench were not run.
