Run records
===========

Each record below is a run that decided something, failed ones included. Slack is in ps, at the slow corner for setup and the fast corner for hold, in ``func``. Stage figures up to the ECO round are the layout tool's own; the sign-off rows come from ``signoff``. ``signoff.csv`` holds the figures that sign-off recorded with ``--record`` and compares on later runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - synthesis
     - 2b3899a
     - (-352, ideal)
     -
     -
     -
     -
     - 33,775
   * - placement, first
     - 01828a8
     - -25.6
     - -81.8
     -
     -
     -
     -
   * - placement
     - 51b470c
     - +6.0
     - 0
     -
     -
     -
     - 36,471
   * - clock tree, repaired
     - 51b470c
     - -39.8
     - -1,364.8
     - +5.1
     -
     -
     - 36,994
   * - global route, repaired
     - 51b470c
     - -2.3
     - -2.3
     - +5.2
     - 0 short, 10 over reserve
     -
     -
   * - detailed route, first
     - 814ba18
     - -50.4
     -
     - -1.0
     -
     - 0
     -
   * - ECO, first
     - 814ba18
     - +0.9
     - 0
     - +7.4
     -
     - 0
     - 37,583
   * - whole sign-off, first
     - 814ba18
     - -1.4
     - -10.4
     - +7.1
     -
     - 165 (M6.W.2)
     -
   * - detailed route
     - 51b470c
     - +1.1
     - 0
     - +5.0
     -
     - 0
     - 37,189
   * - ECO
     - 51b470c
     - +5.3
     - 0
     - +7.2
     -
     - 0
     - 37,236
   * - whole sign-off
     - 51b470c
     - +6.0
     - 0
     - +7.0
     -
     - 0
     - 13,096 cells + 23,876 macros
   * - placement, denser grid
     - 9b6d6c6
     - -47.6
     - -674.5
     -
     -
     -
     - 36,425
   * - ECO, denser grid
     - 9b6d6c6
     - +4.6
     - 0
     - +5.1
     - 0 short, 19 over reserve
     - 0
     - 37,155
   * - whole sign-off, PASS
     - 9b6d6c6
     - +1.5
     - 0
     - +5.2
     -
     - 0
     - 13,015 cells + 23,876 macros

Records:

* synthesis.rst: the first cell count and the choice of ``POOL_ELEMENTS``
* placement.rst: the first placed database, its worst paths, and the placement of the frozen RTL
* routing.rst: clock tree, routing and the ECO round
* signoff.rst: the whole sign-off runs
