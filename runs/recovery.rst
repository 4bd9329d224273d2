Vt recovery
===========

Timing is closed first with every Vt class, and the recovery stage (``make recover``, ``flow/recover.tcl``) then moves cells up in class on the routed database of the ECO round, SLVT to LVT and then LVT to RVT. The masters of one function have the same footprint and pins in every class, so no cell moves and no wire changes, and the GDS is the only later stage that changes. The figures below come from ``make recover`` on the layout of commit 933cd93, at 8 threads. The stage took 18 s of recovery in a run of about a minute. A first run at commit 2ad2548, with a guard band of 10 ps, is described under Guard bands.

Swap rule
---------

A cell moves up a class if every path through it keeps the setup guard band at the slow corner after the swap. We leave alone every cell with a pin on a clock net, so clock buffers, clock gates and the registers stay as the tree was built, because the clock pins' capacitance differs by about 3% between classes. Taps, fillers, the SRAM macros and the reset synchronizers stay too.

The swaps go in rounds. Cells on one worst path share its slack, so each round gives the cells of a path 35% of the path's slack above the guard band, cheapest first, and estimates a swap's cost from the cell's own delay (19% more from SLVT to LVT and 27% more from LVT to RVT in the slow libraries, taken as 25% and 35% to allow for the slower slew that the loads see). After each round the timing is updated, and a check takes back the swaps that broke setup or hold at any endpoint, or a slew, capacitance or fanout limit. A cell taken back is tried again at most three times. At the end the wires are extracted again and the whole design is timed anew, and the stage fails without writing a database if an endpoint lost slack under a guard band, a limit is broken that held before, or the mix is outside the specification's limits.

Guard bands
-----------

The setup guard band is 25 ps at the slow corner and the hold guard band 5 ps at the fast corner (``recover(setup_guard)`` and ``recover(hold_guard)`` in the settings). The ECO round repairs setup to the same 25 ps. The swaps' slew check keeps 10% under the cells' 320 ps limit (``recover(max_slew)``).

The first run used 10 ps, from the 3.1 ps by which sign-off had read the ``lk_data`` inputs below the router's own slack on the layout of commit 9b6d6c6. The whole sign-off of that recovered layout (commit aaa71a9) failed on two items. The router's slack is read from its own extraction, while sign-off extracts the DEF afresh, and on long wires the two differ by more than on the lookup inputs:

.. code-block:: text

   fail setup/func/SS: -0.004078 ns (at least 0), out_ready to u_out.u_output_gate.u_icg/ENA; 3 of 35343 endpoints miss
   fail slew/func/SS: 1 pins over; worst rebuffer9639/Y 0.3232 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Endpoint (slow corner, ``func``)
     - Router (ps)
     - Sign-off (ps)
   * - ``u_out.u_output_gate.u_icg/ENA`` from ``out_ready``
     - +10.4
     - -4.1
   * - ``u_group3.g_element[0].slot1[23]`` from ``lane_sum[8]``
     - +10.8
     - -1.3
   * - ``lk_data`` into the lookup skid register
     - +10.0
     - +7 or more

With sign-off's own SPEF read into the router's session the same two paths gave -3.2 and -1.9 ps, so the difference lies in the parasitics and not in the timer. The guard band therefore covers the largest difference seen, 14.5 ps, and 10 ps more. The slew miss was a buffer that the stage had moved to RVT, driving four SRAM inputs, at 1% over the limit. A timing-only sign-off run (``--only slack,electrical``) on a copy of the tree with the new settings gave +8.4 ps of setup and +7.1 ps of hold, with no slew miss.

What stopped it
---------------

The cells that stay low sit mostly on the multiply-accumulate paths of the groups, from the first carry-save row into ``lane_sum`` and from ``m2_first`` through the 32-bit adders into ``accumulator``, at 25 to 27 ps of slack with 15 to 25 low-Vt cells each. The 30 paths that hold the most cells are listed in ``build/ebu/recover/recover_stops.txt``, for example:

.. code-block:: text

   slack   SLVT    LVT  endpoint                                           startpoint
   26.11      3     20  u_group3.g_element[3].lane_sum[15]$_DFF_P_/D       u_group3.g_element[3].m1_carry[1]$_DFF_P_/QN
   25.53     16      3  u_group2.g_element[3].accumulator[15]$_DFF_P_/D    u_group2.m2_first[0]$_DFF_P_/QN

.. list-table::
   :header-rows: 1

   * - Why a cell stayed
     - SLVT
     - LVT
   * - no room: the path can't take the cell's added delay
     - 1,315
     - 6,148
   * - taken back three times for setup
     - 75
     - 957
   * - on a path already under the guard band
     - 52
     - 45
   * - taken back for slew
     - 0
     - 6
   * - no setup path in ``func`` (scan-only paths)
     - 19
     - 4

Another 4,711 SLVT and LVT cells sit on clock nets and were left alone.

Before and after
----------------

Logic cells only, without the 9,058 taps and the fillers. Leakage is at the typical corner from ``make vt-report`` (runs/vt_report.rst, generated), which also lists areas and the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (ECO stage)
     - Recovered
   * - SLVT cells
     - 16,818 (21.4%)
     - 3,636 (4.6%)
   * - LVT cells
     - 15,686 (20.0%)
     - 9,700 (12.3%)
   * - RVT cells
     - 46,109 (58.7%)
     - 65,277 (83.0%)
   * - leakage of the logic cells, TT (uW)
     - 357.9
     - 135.7
   * - setup WNS, slow corner, router's own (ps)
     - +10.8
     - +10.85
   * - hold WNS, fast corner, router's own (ps)
     - +7.4
     - +7.3
   * - slew, capacitance and fanout violations
     - 0
     - 0

Sign-off's timing of both points (``signoff run signoff/ebu.toml -D point=eco --only slack,electrical`` for the closed point, and the whole sign-off for the recovered one) agrees. Both pass every slack and electrical item.

.. list-table::
   :header-rows: 1

   * - Sign-off, commit 933cd93
     - Closed
     - Recovered
   * - setup, ``func``, slow / typical / fast (ps)
     - +8.4 / +76.3 / +109.6
     - +8.4 / +76.3 / +109.2
   * - hold, ``func``, fast corner (ps)
     - +7.1
     - +7.1
   * - setup, ``shift``, slow corner (ps)
     - +131.2
     - +78.6

The swaps were 4,847 from SLVT to LVT, 8,335 from SLVT to RVT and 10,833 from LVT to RVT. The logic cells' leakage fell by 62%. The 20 SRAM macros add about 2,578 uW, an estimate from their typical-only models, so the total leakage fell by about 8%. The worst router slack stays on the ``lk_data`` inputs, which neither the ECO round nor the recovery can raise to 25 ps.

Not covered
-----------

The stage times ``func`` only. The shift mode has a 10 ns period, and its one binding path is the 709 ps bound between ``clk`` and ``pclk``, which ``func`` times as well. Sign-off times both modes on the recovered database. The registers' Vt was not changed, and the 4,703 low-Vt cells on clock nets are the largest leakage left.
