Clock tree, routing and ECO
===========================

Both records below come from ``make eco`` at 8 threads. Slack and hold are the router's own figures, at the slow corner for setup and the fast corner for hold, in ``func``.

First pass
----------

The first pass (flow of commit 814ba18) routed with 0 router violations, but the detailed route ended at WNS -50.4 ps and hold -1.0 ps. The ECO round on the routed database (repair on extracted wires, incremental global and detailed route of the touched nets) brought WNS to +0.9 ps and hold to +7.4 ps, at 37,583 um2 and 66% utilization.

Sign-off then found what the router's view had missed (sign-off record, first run): the scan enable had no buffer tree after routing, so 62 pins were over the slew limit, because the repairs after placement skipped ``scan_en`` while it was under case analysis; and 13 endpoints on the ``lk_data`` inputs missed setup by up to 1.4 ps with sign-off's extraction.

Frozen RTL
----------

With the reset bypass fixed, the repairs after routing run with the case analysis on ``scan_en`` lifted, and the ECO repairs to 5 ps of margin (commit 51b470c):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - clock tree, before repair
     - -183.7
     -
     - -37.2
     -
     -
     -
   * - clock tree, repaired
     - -39.8
     - -1,364.8
     - +5.1
     -
     -
     - 36,994
   * - global route, repaired
     - -2.3
     - -2.3
     - +5.2
     - 0 edges short of tracks
     -
     -
   * - detailed route
     - +1.1
     - 0
     - +5.0
     -
     - 0
     - 37,189
   * - ECO
     - +5.3
     - 0
     - +7.2
     -
     - 0
     - 37,236

The global router reports no edge short of tracks. It does leave 29 gcell edges (10 after the incremental route of the repair) over the capacity that we lowered by 15% on M3 to M7 and 40% on M2 to keep room for pin access, 28 of them on M6, and all with free tracks. The tightest area, at (99.2, 101.5) um in group 2's channel, is at 106% of what the detailed router can fill, and detailed routing closed it with no violation.

The clock tree's setup skew on ``clk`` is 245 ps, between the flip-flops and the clock gates of the result slots, whose enables are timed with that skew. Port registers are within 30 ps of the mean arrival (sign-off record).

Denser power grid
-----------------

With M5 straps every 5.4 um and M8 straps every 10.8 um for IR drop (commit 9b6d6c6, ``make eco`` twice with byte-identical results):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - placement
     - -47.6
     - -674.5
     -
     -
     -
     - 36,425
   * - clock tree, before repair
     - -154.5
     -
     - -45.9
     -
     -
     -
   * - clock tree, repaired
     - -37.5
     - -1,097.7
     - +3.4
     -
     -
     - 36,962
   * - global route, repaired
     - +2.1
     - 0
     - +5.1
     - 0 edges short of tracks
     -
     -
   * - detailed route
     - -2.6
     - -4.6
     - +4.3
     -
     - 0
     - 37,135
   * - ECO
     - +4.6
     - 0
     - +5.1
     -
     - 0
     - 37,155

The global router again reports no edge short of tracks, with 23 gcell edges (19 after the repair's incremental route) over the lowered capacity, 18 of them on M6. The tightest area is at (98.0, 88.9) um, at 109%. After the ECO round the worst paths are the ``lk_data`` inputs into the lookup skid register (+4.6 ps), then a Booth digit copy into the first carry-save row (+6.4 ps). No checker path is among the 50 worst, the 50th of which has +9.0 ps.
