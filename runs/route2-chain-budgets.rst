Chain pin budgets after the tree
================================

The report chain's pin paths must stay under 1.0 ns inside the block, so that two abutted instances close
with room. Placement holds them there by tightening the chain ports' delays, but the clock tree and global
route stages repaired against the constraints as written. With about 3 ns of slack on those paths, repair
shrank the port buffers to ``sg13g2_buf_1`` and left a string of weak inverters before ``chi_credit``::

    0.336    2.889 ^ u_chain.chi_credit$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.064    2.953 v rebuffer5587/Y (sg13g2_inv_1)
    0.449    3.401 ^ rebuffer5588/Y (sg13g2_inv_1)
    0.309    3.711 ^ output135/X (sg13g2_buf_1)

Both stages now apply the same budgets before repair, counted from the registers' mean clock arrival
through the same reference pin as the constraints, and read the constraints as written again before their
reports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - routed, slow corner
     - before
     - after
     - budget
   * - ``chi_valid`` pin to clock gate
     - 0.66 ns
     - 0.32 ns
     - 1.0 ns
   * - ``chi_data`` pin to register
     -
     - 0.57 ns
     - 1.0 ns
   * - ``chi_credit`` register to pin
     - 1.16 ns
     - 0.69 ns
     - 1.0 ns
   * - ``cho_data`` register to pin
     -
     - 0.67 ns
     - 1.0 ns
   * - WNS
     - +0.81 ns
     - +0.35 ns
     -
   * - hold, fast corner
     - +0.066 ns
     - +0.073 ns
     -

The worst path moved into the measurement unit (``u_measure.read_valid2`` to
``u_measure.u_fraction.divisor[15]``), whose launching register sees 0.25 ns more clock latency than the
capturing one. We did not find out whether the budgets or the different repair caused the drop.

Sign-off on this layout passed placement, macros, grid, routing, antenna, parasitics, corners, slack,
electrical, constrained, clocks, sdc, drc and lvs::

    figures: ... cell_area_um2=3.8366e+05 wire_length_um=1.1971e+06 period_ns=8 setup_slack_ns=0.26872
             hold_slack_ns=0.063047 timed_endpoints=15613
    SIGNOFF PARTIAL graupel_pte_route (not signed off): 14 passed; not run: lock, design, bench, ...

The checks that need the bench (function, logic, power and static drop) were not run from this layout.
