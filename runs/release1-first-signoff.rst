First release runs
==================

We ran ``make signoff`` twice from a clean checkout, at 47ef30e and at 59733e5, with eight threads. Both builds
went from synthesis to GDS, wrote the views, built graupel_pair, signed off both levels and ran every check of
our own. The run took 17 to 18 minutes and 8.1 GB at its peak.

First run (47ef30e)
-------------------

graupel_pte ended SIGNOFF FAIL with bench, gatesim, coverage, mutants and record failing. The bench's second
random run reported::

    fail run/test=random,seed=2: BENCH FAIL, after: ERROR at 495160.0 ns, cycle 61895, test random:
      no record for the pulse opened at pair 59640

A trace of the records showed a 52-sample capture opened at pair 59638 and closed a pair later, and the next
pair reached the open threshold again while the previous capture was still in the engine. Both buffers were
busy, so the block dropped that pulse, as the interface note says it must. The random run had declared that no
drop could happen, which its own stimulus does not guarantee. The run now judges drops by the buffer rule, as
the run with both buffers busy already did. Coverage and mutants had stopped on the same failure.

graupel_pair failed its design check (graupel_pte missing from the macros of its design description) and its
mutants, 25 of 30 against 26. Better tests of pulse shapes, test mode, the merge and template reads took the
pair to 29 of 30.

Second run (59733e5)
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - graupel_pte verdict
     - FAIL, 25 passed
     - FAIL, 27 passed (mutants, gatesim)
   * - graupel_pte coverage, lines and branches
     - not run
     - 100%, 98.8%
   * - graupel_pair mutants, all and control
     - 25 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - graupel_pair verdict
     - FAIL (design, mutants, size, levels, record)
     - FAIL (levels), size open
   * - setup at slow, hold at fast (graupel_pte)
     - +0.392, +0.051 ns
     - +0.392, +0.051 ns

The remaining misses of graupel_pte are gate-level. From random and all-ones start states every gate-level run
stops at cycle 0 on the bench's check ``cho_valid without a credit``, which looks at the chain before reset has
acted. The reset run also fails on both netlists, and on the RTL as the mutation tool reads it, at 350,084 ns::

    ERROR at 350084.0 ns, cycle 43761, test resets: reg_ack rose without reg_req

The same run passes on the RTL. The bench's host drives ``reg_req`` right at the ``clk_reg`` edge, and the
simulator orders the gated registers of the register port differently in the RTL and in the netlists. We have
not yet settled which behaviour the silicon has, so the miss is listed in the pending file with both causes,
and mutants of graupel_pte wait for it. Equivalence of the final netlist with the RTL passed in both runs.

Third run (057e1ee)
-------------------

The bench now drives every input 1 ns after the clock edge and judges no output before reset has acted. With
that, the reset run passes on both netlists and on the RTL as the mutation tool reads it, so the netlist and RTL
disagreement above came from the bench's drive at the edge, not from the design. The run gave SIGNOFF PASS for
graupel_pte (29 checks, mutants 28 of 30 and 18 of 20, gate-level 18 items, coverage 100% and 99.8%) and SIGNOFF
OPEN for graupel_pair, whose only open item is its size check. Every own check passed, and the run took 16
minutes. The outline had been fixed in the Makefile at RTL freeze, and the rebuild from it moved setup to +0.503
ns and hold to +0.049 ns.
