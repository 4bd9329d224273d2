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
   * - placement, RTL fixed
     - a7f42f0
     - +20.5
     - 0
     -
     -
     -
     -
   * - ECO, RTL fixed
     - a7f42f0
     - +7.7
     - 0
     - +7.3
     -
     - 0
     - 37,441
   * - recovery, 10 ps guard band
     - 2ad2548
     - +10.0
     - 0
     - +7.3
     -
     - 0
     - 37,441
   * - whole sign-off, FAIL (setup, slew)
     - aaa71a9
     - -4.1
     - -6.0
     - +7.0
     -
     - 0
     - 13,344 cells + 23,876 macros
   * - ECO, 25 ps margin (closed point)
     - 933cd93
     - +10.8
     - 0
     - +7.4
     - 0 short, 8 over reserve
     - 0
     - 37,485
   * - recovery, 25 ps guard band
     - 933cd93
     - +10.85
     - 0
     - +7.3
     -
     - 0
     - 37,485
   * - whole sign-off, PASS
     - 933cd93
     - +8.4
     - 0
     - +7.1
     -
     - 0
     - 13,344 cells + 23,876 macros

   * - placement, grid fixed
     - 18997f5
     - -13.2
     - -26.9
     -
     -
     -
     - 36,665
   * - ECO, port hold on extracted wires (closed point)
     - 18997f5
     - +24.9
     - 0
     - +5.8
     - 0 short, 43 over reserve
     - 0
     - 37,595
   * - recovery, registers swapped
     - 18997f5
     - +24.9
     - 0
     - +5.8
     -
     - 0
     - 37,595
   * - whole sign-off, PASS
     - 18997f5
     - +19.3
     - 0
     - +5.0
     -
     - 0
     - 13,455 cells + 23,876 macros
   * - functional ECO of release 1.1
     - 4aad7fd
     - +23.8
     - 0
     - +5.8
     -
     - 0
     - 20 cells added
   * - whole sign-off, release 1.1, PASS
     - 4aad7fd
     - +20.5
     - 0
     - +4.7
     -
     - 0
     - 13,458 cells + 23,876 macros
   * - synthesis, release 1.2
     - 558d354
     -
     -
     -
     -
     -
     - 33,968
   * - placement, no spares (comparison)
     - 9fd9004
     - +24.7
     - 0
     -
     -
     -
     - 36,588
   * - ECO, no spares (comparison)
     - 9fd9004
     - +2.4
     - 0
     - +6.6
     - 0 short, 61 over reserve
     - 0
     - 37,453
   * - ECO, first cover of 72 islands (not kept)
     - before 9fd9004
     - +3.0
     - 0
     - +6.1
     -
     - 0
     -
   * - placement, 80 spare islands
     - 9fd9004
     - +25.0
     - 0
     -
     -
     -
     - 36,727
   * - clock tree, 80 spare islands
     - 9fd9004
     - +7.7
     - 0
     - +5.6
     -
     -
     -
   * - global route, 80 spare islands
     - 9fd9004
     - +10.2
     - 0
     -
     - 0 short, 79 over reserve
     -
     -
   * - detailed route, 80 spare islands
     - 9fd9004
     - +14.0
     - 0
     -
     -
     - 0
     -
   * - ECO, 80 spare islands (closed point)
     - 9fd9004
     - +22.5
     - 0
     - +7.1
     -
     - 0
     - 37,558
   * - recovery, release 1.2
     - 9fd9004
     - +22.5
     - 0
     - +8.6
     -
     - 0
     - 37,558
   * - whole sign-off, release 1.2, PASS
     - 919827c
     - +22.3
     - 0
     - +7.5
     -
     - 0
     - 13,418 cells + 23,876 macros
   * - metal-only ECO of release 1.2.1, first (not kept)
     - e32776c, without the port buffer
     - +22.5
     - 0
     - -1.5 (``pclk``)
     -
     - 0
     - 37,558
   * - metal-only ECO of release 1.2.1
     - e32776c
     - +22.5
     - 0
     - +8.5
     -
     - 0
     - 37,558
   * - whole sign-off, release 1.2.1, FAIL
     - e32776c
     - +22.3
     - 0
     - +7.5
     -
     - 0
     - 13,418 cells + 23,876 macros
   * - whole sign-off, release 1.2.1, PASS
     - e32776c (layout), 412b671
     - +22.3
     - 0
     - +7.5
     -
     - 0
     - 13,418 cells + 23,876 macros

   * - ECO round, release 1.3, first (not kept)
     - c6f27f2, before its last change
     - +1.8
     - 0
     - +5.1
     -
     - 0
     -
   * - ECO round, release 1.3, hold repair keeping 10 or 25 ps (not kept)
     - c6f27f2, before its last change
     - +22.4
     - 0
     - -3.0
     -
     - 0
     -
   * - ECO round, release 1.3, without the SRAM slew limit (not kept)
     - 74e8aac, limit and margin taken out
     - +17.1
     - 0
     - +6.1
     -
     - 0
     - 37,729
   * - ECO round, release 1.3
     - 74e8aac
     - +20.6
     - 0
     - +6.8
     -
     - 0
     - 37,879
   * - recovery, release 1.3
     - 74e8aac
     - +20.4
     - 0
     - +7.4
     -
     - 0
     - 37,879
   * - whole sign-off, release 1.3, PASS
     - 74e8aac
     - +21.9
     - 0
     - +7.3
     -
     - 0
     - 13,739 cells + 23,876 macros
   * - recovery, clock tree in RVT (not kept)
     - 70a76ca, RVT buffers and gates
     - -53.8
     - -242.9
     - +3.7
     -
     - 0
     - 38,241
   * - recovery, RVT clock buffers only (not kept)
     - 70a76ca, RVT buffers
     - +4.3
     - 0
     - -20.8
     -
     - 0
     - 38,063
   * - recovery, release 1.4, skid gates up the tree, LVT gates, delay cells, repair stopping at its margin
     - a32b584
     - +19.7
     - 0
     - +5.5
     -
     - 0
     - -
   * - ECO round, release 1.4, slew limit lifted in global placement (not kept)
     - a32b584 before the bound on the lead
     - +7.2
     - 0
     - +5.1
     -
     - 0
     - -
   * - recovery, release 1.4, setup repair to 320 ps in every stage, guard 35 ps (failed: one new slew violation)
     - 24b1075 before its recovery change
     - +19.6
     - 0
     - +5.1
     -
     - 0
     - -
   * - recovery, release 1.4, guard 32 ps, late take-back
     - 24b1075
     - +19.6
     - 0
     - +5.1
     -
     - 0
     - -
   * - whole sign-off, release 1.4, eleventh run, PASS
     - a32b584
     - +18.3
     - 0
     - +4.0
     -
     - 0
     - 13,509 cells + 23,876 macros
   * - whole sign-off, release 1.4, twelfth run, stopped after its timing
     - 24b1075
     - +17.9
     - 0
     - +1.7
     -
     - 0
     - 13,252 cells + 23,876 macros
   * - recovery, release 1.4, hold margin 8 ps
     - 04c36e1
     - +20.0
     - 0
     - +6.1
     -
     - 0
     - 37,481
   * - whole sign-off, release 1.4, thirteenth run, FAIL (port register skew 35.9 ps)
     - 04c36e1
     - +17.9
     - 0
     - +5.6
     -
     - 0
     - 13,340 cells + 23,876 macros
   * - recovery, release 1.4, late gates to SLVT, crossings' bound kept
     - 77fd882
     - +19.8
     - 0
     - +8.2
     -
     - 0
     - -
   * - whole sign-off, release 1.4, fourteenth run, PASS
     - 77fd882
     - +19.7
     - 0
     - +5.4
     -
     - 0
     - 13,306 cells + 23,876 macros
   * - recovery, release 1.4, clock tree with sink clusters of 32 (not kept)
     - 77fd882, cluster size 32
     - +20.0
     - 0
     - +3.4
     -
     - 0
     - -
   * - recovery, release 1.4, global placement to the cells' slew limit
     - 74f5a26
     - +21.3
     - 0
     - +5.7
     -
     - 0
     - -
   * - release 1.4's layout timed at 667 ps
     - f600e35
     - -22.5
     - -5,153
     - +5.5
     -
     -
     - -
   * - recovery, release 2.0, closed at 667 ps
     - 1b4bfd3
     - +4.1
     - 0
     - +2.7
     -
     - 0
     - -
   * - ebu64 synthesis, first, 709 ps
     - 827dce6
     - (-106.5, ideal)
     -
     -
     -
     -
     - 32,202
   * - ebu64 placement, 19 um channels
     - 4473cea
     - +21.9
     - 0
     -
     -
     -
     -
   * - ebu64 ECO round
     - 4473cea
     - -6.7
     - -9.9
     - +8.1
     - 14 edges
     - 0
     - -
   * - ebu64 whole sign-off, first full pass, FAIL on slack
     - 4473cea
     - -2.8
     - -3.2
     - +6.4
     -
     - 0
     - 11,185 cells + 23,876 macros
   * - ebu64 whole sign-off, miss listed, OPEN on slack
     - 27e4dc4
     - -2.8
     - -3.2
     - +6.4
     -
     - 0
     - 11,185 cells + 23,876 macros
   * - ebu64 ECO round, skid control SLVT and lk_valid's cone kept from the hold repair
     - 9a72005
     - +12.3
     - 0
     - +8.0
     - 17 edges
     - 0
     - -
   * - ebu64 whole sign-off, FAIL on the stale pending row only, hold +2.0 at a scan head
     - 9a72005
     - +17.5
     - 0
     - +2.0
     -
     - 0
     - 11,254 cells + 23,876 macros
   * - ebu64 closed point (ECO round), sign-off's layout, timing and logic checks, all passed
     - 71875c0
     - +19.7
     - 0
     - +6.9
     -
     - 0
     - 11,255 cells + 23,876 macros
   * - ebu64 whole sign-off, recovered, PASS
     - 71875c0
     - +17.4
     - 0
     - +6.9
     -
     - 0
     - 11,255 cells + 23,876 macros
   * - ebu64 release run of release 2.1, PASS with the release bars
     - e0b492d
     - +17.4
     - 0
     - +6.9
     -
     - 0
     - 11,255 cells + 23,876 macros

Records:

* synthesis.rst: the first cell count and the choice of ``POOL_ELEMENTS``
* placement.rst: the first placed database, its worst paths, and the placement of the frozen RTL
* routing.rst: clock tree, routing and the ECO round
* clock_tree.rst: the lookup registers' clock arrival against the mean, the tree changes tried and the routing stage's port timing
* power_grid.rst: the VDD rail above the upper SRAMs and the IR drop of both rails
* recovery.rst: the Vt recovery, its guard bands, the paths that stopped it, and the router's own power recovery
* vt_report.rst: the Vt report of the closed and the recovered point of release 2.0, with the spares apart and the earlier releases' points beside them (generated by ``make vt-report``)
* eco_ctrl.rst: the functional ECO of release 1.1, the CTRL register, and its sign-off
* spares.rst: the spare islands of release 1.2, the first cover's reach miss, the layout with and without spares, and the islands of release 1.3 at their anchors with the cover's depth
* eco_force.rst: the metal-only ECO of release 1.2.1, the spares it took, the nets, layers and slack it changed, and the SRAM input slew before and after
* sram_slew.rst: the SRAM input slew limit of release 1.3, before and after
* slew_margin.rst: the router's slew against sign-off's at every pin by class of net, the margin each class needs, and the setup repair's extra buffers under the limit by cause
* signoff.rst: the whole sign-off runs
* hold_buffers.rst: the hold buffers of the clock tree stage, routing and the ECO round by class and cause, and the scan chains ordered by clock arrival
* power.rst: the workload power of releases 1.3 and 1.4 by part, by unit and by clock gate, with the gates' enable duty and the registers that mostly hold their value
* power_area.rst: the power and area recovery of release 1.4: the fill port's hold, the delay cells, the hold margin, the setup repair under the slew limit, the clock gates' class and the recovery's guard
* cts_hold.rst: why the clock tree stage's hold repair grew under the SRAM slew limit, and where the write data padding went
* clock_vt.rst: the clock tree in RVT, tried and not kept, the class of the clock gates in the built tree, and the SRAM gates' clock pins on small buffers
* ebu64.rst: the one-lane derivative's first synthesis against ebu, its placement by path class with the channels' fill and congestion, its first full pass and whole sign-off run, its outline at RTL freeze, and its closure for release 2.1: the lookup miss's causes and fix, the scan head's hold, the closed and recovered points by class against the first full pass
* vt_report_ebu64.rst: the Vt report of ``ebu64``'s closed and recovered points of release 2.1 (generated by ``make TOP=ebu64 vt-report``)
* route_gate.rst: the route gate's reading of the pending list, its failing case with the committed list before and after, and the gate on both layouts of release 2.1
* latency_count.rst: trials that checked the latency count, the full-window figure, the fill port's rate and the beats' order on the RTL
* grade_1500.rst: release 1.4 timed at 667 ps by path class with where each worst path's time goes, the static drop traced at 667 ps, and the runs that closed release 2.0 at 667 ps
