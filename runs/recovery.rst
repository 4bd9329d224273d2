Vt recovery
===========

Timing is closed first with every Vt class, and the recovery stage (``make recover``, ``flow/recover.tcl``) then moves cells up in class on the routed database of the ECO round, SLVT to LVT and then LVT to RVT. The masters of one function have the same footprint and pins in every class, so no cell moves and no wire changes, and the GDS is the only later stage that changes. The figures under What stopped it and Before and after come from ``make recover`` on the layout of commit 933cd93, at 8 threads, with the stage as it was before registers were swapped. The stage took 18 s of recovery in a run of about a minute. The section Registers and the router's own recovery gives the stage as it is now. A first run at commit 2ad2548, with a guard band of 10 ps, is described under Guard bands.

Swap rule
---------

A cell moves up a class if every path through it keeps the setup guard band at the slow corner after the swap. Registers are swapped and timed like any other cell: the swap changes their clock-to-output delay, setup and hold time and clock pin load, and the check below sees all of these. The clock tree cells (every cell that drives a clock net, so the clock buffers, inverters and gates) stay as the tree was built, because its skew and insertion delay were balanced with them. The registers on the clock net of the pin that the port budgets count from stay too, because their clock pins load that pin's arrival, which moves every port's budget. Taps, fillers, the SRAM macros and the reset synchronizers are left alone as well.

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

Registers and the router's own recovery
---------------------------------------

We tried the router's own power recovery on the closed database first, loaded as the stage loads it (both corners, the wires extracted, the constraints read after extraction):

.. code-block:: text

   repair_timing -recover_power 100 -setup_margin 25 -hold_margin 5 -match_cell_footprint

It changed no cell. The command runs the router's setup repair with a price on power, and at the default price no swap paid for the slack it cost. Neither the percentage (10 to 100), nor leaving out the margins, nor limiting the moves to Vt swaps made a difference. With power priced higher in the optimizer's settings, one buffering step resized 32,019 cells, added 254 buffers and reduced the cell area, but left the worst slack at -745 ps, and the router took the whole repair back. With every cell on a clock net set dont_touch it still resized 27,911 cells and fell to -580 ps before it was taken back. Lower prices gave either nothing or the same collapse.

The kit's Liberty files give no ``cell_footprint``. The resized cells and the change of cell area were the same with and without ``-match_cell_footprint``, so the option does not narrow the power recovery here, and the cells it tried took other sizes and widths as well as other classes. Nothing of it stayed in the database: all 509,665 instances kept their master and their location. A setup repair to 40 ps limited to Vt swaps moved one register from RVT to LVT among 19 cells, so the router treats registers as cells it may swap. Every try of the recovery that included a buffering step removed the detailed wires of 122 to 472 nets, also when no cell changed in the end, so a step that is taken back still leaves its nets without wires. The DEF of the first try lost the wires of 409 nets. Sign-off then read hold at the fast corner at -6.0 ps (17 endpoints, ``u_group2.skid_entry1[121]`` into the SRAM data input), where the closed point passes.

The stage therefore keeps its own swap engine, and the router's recovery is not run. Two things changed in it:

- Registers are swapped. Their CLK pin load falls by about 3% per class (0.476, 0.462 and 0.448 fF for ``SDFHx1`` at the slow corner), so the capture edge of the other registers on a leaf net comes earlier. The check charges a path that broke to the swapped registers on the clock nets of its launch and capture registers as well as to the cells on and beside the path. Every master has the same size, pins and obstructions in the three classes apart from the implant layers, so a register keeps its footprint. The DEFs before and after show no instance moved and no change other than the Vt suffix.
- The check matched the timer's instance names against the database's, and the timer drops the escapes in names such as ``g_element\[9\]``. Swapped cells with brackets in their names (all registers and the named cells of the hierarchy) were therefore never charged with a broken path, only with their own worst path. With the registers in, eight endpoints fell under the guard band and the stage failed, until the names were matched through the database, which the two rules of the first item also need.

The stage also lists every endpoint under the guard band when it fails. The settings are unchanged.

The figures of the two new columns come from a copy of the closed database of the ECO round with the same cell counts as commit 933cd93, at 4 threads, and from ``signoff run signoff/ebu.toml --only slack,electrical`` on each result's DEF. The other two columns are the figures of commit 933cd93 given above. Leakage is the logic cells' at the typical corner as the Vt report counts it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Router's recovery alone
     - Stage at 933cd93
     - Stage with registers
   * - SLVT cells (count / area)
     - 21.4% / 19.1%
     - 21.4% / 19.1%
     - 4.6% / 7.6%
     - 2.3% / 1.8%
   * - LVT cells (count / area)
     - 20.0% / 19.3%
     - 20.0% / 19.3%
     - 12.3% / 13.3%
     - 14.7% / 14.7%
   * - RVT cells (count / area)
     - 58.7% / 61.5%
     - 58.7% / 61.5%
     - 83.0% / 79.1%
     - 83.0% / 83.5%
   * - leakage of the logic cells, TT (uW)
     - 357.9
     - 357.9
     - 135.7
     - 70.6
   * - setup, ``func``, slow / typical / fast (ps)
     - +8.4 / +76.3 / +109.6
     - +9.5 / +76.5 / +109.1
     - +8.4 / +76.3 / +109.2
     - +8.8 / +75.5 / +108.9
   * - setup, ``shift``, slow corner (ps)
     - +131.2
     - +131.2
     - +78.6
     - +78.6
   * - hold, fast corner, both modes (ps)
     - +7.1
     - -6.0 (17 endpoints)
     - +7.1
     - +7.5
   * - worst slew, slow corner (ns, limit 0.32)
     - no pin over
     - 0.265
     - no pin over
     - 0.297
   * - worst capacitance, fast corner (fF, limit 23.04)
     - no pin over
     - 11.0
     - no pin over
     - 10.9
   * - router's setup WNS, slow / hold WNS, fast (ps)
     - +10.85 / +7.43
     - +10.93 / -5.51
     - +10.85 / +7.27
     - +10.85 / +7.78

The stage with registers passes every slack and electrical item at sign-off:

.. code-block:: text

   pass  setup/func/SS        0.008753 ns (at least 0), lk_data[59] to u_lookup_in.data[0][55]$_DFF_P_/D
   pass  capacitance/func/FF  0 pins over; worst _108638_/Y 10.9 fF (at most 23.04)
   pass  slew/func/SS         0 pins over; worst rebuffer16675/Y 0.2969 ns (at most 0.32)

It moved 6,495 cells from SLVT to LVT, 8,501 from SLVT to RVT and 10,604 from LVT to RVT, among them 3,150 registers. The registers went from 2,122 SLVT, 1,544 LVT and 12,779 RVT to 34, 1,166 and 15,245. The count of RVT cells is 65,214 against 65,277 before (82.96% against 83.04%), since more cells stop at LVT, but the SLVT cells fell by half and the leakage of the logic cells by 48% against the stage before. The cells still low sit on the multiply-accumulate paths into ``accumulator`` and ``slot0``/``slot1`` at 25.0 to 25.5 ps, the worst of them 15 SLVT and 6 LVT cells on the path from ``u_group0.m2_first[2]`` into ``u_group0.g_element[10].accumulator[31]``.

The clock gates (50 SLVT and 28 LVT of 85) and the clock buffers and inverters stay at their class, 1,045 low-Vt cells in all. Swapping them would shift the insertion delay of whole branches of the tree in both corners, which the stage does not time as a tree. With the 8 registers beside the two port reference pins they are now the largest leakage left on the clock nets.

The closed database of the ECO round was built again during this work, with 79,418 logic cells. On it the stage with registers gave 2.3% SLVT, 16.1% LVT and 81.5% RVT by count and 77.6 uW, where the stage before gave 3.8%, 14.3%, 81.9% and 121.3 uW on the same database. Sign-off read setup at +19.3 ps at the slow corner and hold at +5.0 ps at the fast corner (``lk_data[0]`` into the lookup skid register), with no slew or capacitance miss.

The stage's verdict was seen to fail twice. The first runs with registers, before the names were matched, stopped on eight endpoints under the guard band (``u_group1.g_element[9].slot0[15]`` at 23.96 ps, read in at 63.13 ps) and wrote no database. A run with the RVT limit raised to 90% stopped on the mix, also without a database.

The run folders are under ``build/work-recover/``: ``tool100`` (the router's recovery alone) with its sign-off in ``signoff-tool``, ``final`` (the stage with registers) with ``signoff-final1``, and ``final-eco2``, the same stage on the closed database of a later build, with ``signoff-final-eco2``.

Not covered
-----------

The stage times ``func`` only. The shift mode has a 10 ns period, and its one binding path is the 709 ps bound between ``clk`` and ``pclk``, which ``func`` times as well. Sign-off times both modes on the recovered database.

The figures of the stage with registers in the table come from runs at 4 threads on copies of the closed database, read by the slack and electrical checks of sign-off alone. ``make recover`` at 8 threads then ran on the closed database of commit 18997f5, which also carries the routing and power grid changes of release 1.0.1: 2.3% SLVT, 16.1% LVT and 81.5% RVT by count, 77.6 uW of typical leakage against 291.1 uW at its closed point (Vt report), and the router's setup WNS +24.9 ps and hold WNS +5.8 ps. The sixth whole sign-off run passed on it, with setup +19.3 ps at the slow corner and hold +5.0 ps at the fast corner (whole sign-off record). The router's recovery was not seen to keep any change, so what it takes as a footprint match rests on the equal counts with and without the option, and the widths and places of the cells in the steps it took back were not read.
