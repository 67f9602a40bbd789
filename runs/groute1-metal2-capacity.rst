Global route capacity on Metal2
===============================

With the capacity cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the global route ended with two gcell
edges over the adjusted capacity, at the corner of u_ring2 by the chain channel and above its pins::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    Total           614056        163478           26.62%             1 /  1 /  2

Both had real tracks left and the detailed route was clean, but the stage is meant to end with no overflow.
On the same clock tree database we tried three settings at global route alone.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - capacity cut (Metal2, Metal3, Metal4, Metal5, TopMetal1)
     - overflow at the end of global route
   * - 0.65, 0.5, 0.15, 0.15, 0.15
     - 2 edges
   * - 0.6, 0.5, 0.15, 0.15, 0.15
     - none
   * - 0.65, 0.5, 0.1, 0.15, 0.1
     - none
   * - 0.65, 0.45, 0.15, 0.15, 0.15
     - none

We took 0.6 on Metal2, which gives the crowded pin layer more room and leaves the upper layers as they were.
The full run then routed with no violation after the second pass of the detailed router.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed
     - Metal2 at 0.65
     - Metal2 at 0.6
   * - global route overflow
     - 2 edges
     - none
   * - antenna nets bridged by the router
     - 77
     - 94
   * - WNS, slow corner
     - +0.35 ns
     - +0.30 ns
   * - hold, fast corner
     - +0.073 ns
     - +0.057 ns
   * - registers, mean and spread (maximum RC)
     - 2.485 ns, 0.229 ns
     - 2.478 ns, 0.241 ns
   * - skew
     - 0.515 ns
     - 0.519 ns

The congestion report of the new route still names one edge at the same corner of u_ring2 (19 of 18
tracks), although the route's final table gives 0 on every layer. We have not found which round wrote it.
