Vt recovery
===========

Timing is closed first with every Vt class, and the recovery stage (``make recover``, ``flow/recover.tcl``) then moves cells up in class on the routed database of the ECO round, SLVT to LVT and then LVT to RVT. The masters of one function have the same footprint and pins in every class, so no cell moves and no wire changes, and the GDS is the only later stage that changes. The figures below come from ``make recover`` on the layout of commit 2ad2548, at 8 threads. The stage took 37 s.

Swap rule
---------

A cell moves up a class if every path through it keeps the setup guard band at the slow corner after the swap. We leave alone every cell with a pin on a clock net, so clock buffers, clock gates and the registers stay as the tree was built, because the clock pins' capacitance differs by about 3% between classes. Taps, fillers, the SRAM macros and the reset synchronizers stay too.

The swaps go in rounds. Cells on one worst path share its slack, so each round gives the cells of a path 35% of the path's slack above the guard band, cheapest first, and estimates a swap's cost from the cell's own delay (19% more from SLVT to LVT and 27% more from LVT to RVT in the slow libraries, taken as 25% and 35% to allow for the slower slew that the loads see). After each round the timing is updated, and a check takes back the swaps that broke setup or hold at any endpoint, or a slew, capacitance or fanout limit. A cell taken back is tried again at most three times. At the end the wires are extracted again and the whole design is timed anew, and the stage fails without writing a database if an endpoint lost slack under a guard band, a limit is broken that held before, or the mix is outside the specification's limits.

Guard bands
-----------

The setup guard band is 10 ps at the slow corner and the hold guard band 5 ps at the fast corner (``recover(setup_guard)`` and ``recover(hold_guard)`` in the settings). On the layout of commit 9b6d6c6 sign-off read the worst endpoints 3.1 ps below the router's own slack (+1.5 against +4.6 ps, both on the ``lk_data`` inputs), so a path left at 10 ps keeps about 7 ps at sign-off. The ECO round repairs to the same 10 ps. A higher Vt only slows data paths, so hold can only suffer through the drivers that see a different input capacitance. No swap was taken back for hold.

What stopped it
---------------

The cells that stay low sit mostly on the accumulate and result-slot paths of the groups, from ``m2_first`` and the lane sums through the 32-bit adders into ``accumulator`` and ``slot0``/``slot1``, at 10 to 14 ps of slack with 15 to 25 low-Vt cells each. The 30 paths that hold the most cells are listed in ``build/ebu/recover/recover_stops.txt``, for example:

.. code-block:: text

   slack   SLVT    LVT  endpoint                                          startpoint
   11.79      6     18  u_group3.g_element[15].accumulator[14]$_DFF_P_/D  u_group3.g_element[15].lane_sum[7]$_DFF_P_/QN
   10.50     12     10  u_group3.g_element[9].slot0[15]$_DFF_P_/D         u_group3.m2_first[2]$_DFF_P_/QN
   10.82     10     11  u_group0.g_element[10].accumulator[31]$_DFF_P_/D  u_group0.m2_first[2]$_DFF_P_/QN

.. list-table::
   :header-rows: 1

   * - Why a cell stayed
     - SLVT
     - LVT
   * - no room: the path can't take the cell's added delay
     - 880
     - 5,663
   * - taken back three times for setup
     - 53
     - 839
   * - on a path already under the guard band
     - 0
     - 18
   * - taken back for slew
     - 0
     - 4
   * - no setup path in ``func`` (scan-only paths)
     - 19
     - 4

Another 4,703 SLVT and LVT cells sit on clock nets and were left alone.

Before and after
----------------

Logic cells only, without the 9,058 taps and the fillers. Leakage is at the typical corner from ``make vt-report`` (runs/vt_report.rst, generated), which also lists areas and the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (ECO stage)
     - Recovered
   * - SLVT cells
     - 16,809 (21.4%)
     - 3,126 (4.0%)
   * - LVT cells
     - 15,670 (19.9%)
     - 9,061 (11.5%)
   * - RVT cells
     - 46,134 (58.7%)
     - 66,426 (84.5%)
   * - leakage of the logic cells, TT (uW)
     - 357.7
     - 126.6
   * - setup WNS, slow corner, router's own (ps)
     - +10.0
     - +10.0
   * - hold WNS, fast corner, router's own (ps)
     - +7.4
     - +7.3
   * - slew, capacitance and fanout violations
     - 0
     - 0

The swaps were 4,716 from SLVT to LVT, 8,967 from SLVT to RVT and 11,325 from LVT to RVT. The logic cells' leakage fell by 65%. The 20 SRAM macros add about 2,578 uW, an estimate from their typical-only models, so the total leakage fell by about 8%.

Not covered
-----------

The stage times ``func`` only. The shift mode has a 10 ns period, and its one binding path is the 709 ps bound between ``clk`` and ``pclk``, which ``func`` times as well. Sign-off times both modes on the recovered database. The registers' Vt was not changed, and the 4,703 low-Vt cells on clock nets are the largest leakage left.
