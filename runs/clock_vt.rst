Clock tree in RVT
=================

The clock tree is built from LVT buffers (``cts(buffers)``), and the clock tree stage puts the clock gates into the buffers' class before the tree is built, so that gated and free branches scale alike between the corners. The recovery leaves every cell that drives a clock net alone. We tried the whole tree one class higher, RVT buffers and RVT gates, to take the tree's leakage out of the recovered point. It is not kept, because the longer tree costs the port paths into the clock gates 54 ps of setup at the slow corner, and the logic then keeps more low-Vt leakage than the tree saves.

Runs
----

Every run went from synthesis to the recovery at 4 threads, on commit 70a76ca or on a copy of its flow with the one change named. The baseline reproduced the recovery of release 1.3 to the last figure (+20.41 ps setup, +7.39 ps hold, 37,879 um2). The variants were:

* RVT tree: ``cts(buffers)`` in RVT, and the gates held in the buffers' class while the tree is built (see below).
* RVT buffers only: ``cts(buffers)`` in RVT, with the stage's gate swap as it is.
* each of the baseline and the RVT tree again with ``place(seed)`` 2, for the spread between placements.

The clock figures were read in a session of the layout tool for each corner, on the recovered database with the flow's extraction and the functional constraints, in the way ``scripts/clock_arrivals.tcl`` reads them. The session was not kept in the repository. The clock network is every cell that drives a clock net of ``clk`` or ``pclk``. Its leakage is the sum of the typical Liberty leakage of those cells, read as ``scripts/vt_mix.py`` reads it. Its power is the clock group of the layout tool's power report at the typical corner, with the activity that the timer propagates from the clocks. That activity takes every gated clock as running at 1.41 GHz, so the figure is an upper bound and does not see the gates. Arrivals are midway between early and late, as sign-off counts the mean, over the register clock pins of ``clk`` without the gates and SRAMs. A port register is one that captures a data input or launches a data output of the lookup, fill, output or APB port. Slack, hold buffers, cells and leakage come from the recovery's own reports, ``scripts/buffer_census.py`` and ``scripts/vt_mix.py``.

Results
-------

.. list-table:: Recovered database, placement seed 1 and 2 (ps, uW, mW, um2)
   :header-rows: 1

   * - Figure
     - Baseline
     - RVT tree
     - Baseline, seed 2
     - RVT tree, seed 2
     - RVT buffers only
   * - clock network cells (buffers + gates)
     - 1,425 + 85
     - 1,455 + 85
     - 1,495 + 85
     - 1,021 + 85
     - 1,471 + 85
   * - gates by class, SLVT / LVT / RVT
     - 62 / 21 / 2
     - 0 / 0 / 85
     - 58 / 21 / 6
     - 0 / 0 / 85
     - 54 / 26 / 5
   * - clock network leakage, typical
     - 12.41
     - 1.06
     - 12.21
     - 0.82
     - 3.61
   * - clock network power, typical (internal + switching)
     - 16.80 (7.13 + 9.66)
     - 16.82 (6.94 + 9.88)
     - 17.10 (7.32 + 9.76)
     - 14.67 (5.35 + 9.32)
     - 16.83 (6.98 + 9.85)
   * - mean insertion delay, slow / typical / fast
     - 292 / 216 / 174
     - 411 / 292 / 225
     - 295 / 222 / 181
     - 375 / 270 / 211
     - 396 / 281 / 218
   * - spread of register arrivals, slow / typical / fast
     - 46.6 / 37.5 / 33.0
     - 52.2 / 34.8 / 30.3
     - 40.4 / 35.2 / 33.9
     - 86.2 / 59.8 / 44.0
     - 56.8 / 49.8 / 47.4
   * - worst port register against the mean, slow / typical / fast
     - 13.0 / 13.0 / 13.1
     - 32.1 / 19.2 / 13.1
     - 15.8 / 13.1 / 11.7
     - 62.6 / 39.2 / 25.3
     - 23.9 / 21.2 / 19.4
   * - worst register clock pin slew, slow / typical
     - 45.8 / 32.1
     - 49.5 / 37.3
     - 47.4 / 36.3
     - 51.0 / 36.5
     - 49.4 / 35.8
   * - worst slew at a tree cell's input, slow / typical
     - 104.1 / 88.5
     - 103.0 / 88.2
     - 107.8 / 101.3
     - 148.1 / 100.8
     - 115.4 / 102.0
   * - setup WNS, slow
     - +20.41
     - -53.78
     - +24.99
     - -28.64
     - +4.27
   * - hold WNS, fast
     - +7.39
     - +3.67
     - +2.32
     - +3.39
     - -20.79
   * - hold buffers
     - 5,333
     - 9,503
     - 5,335
     - 7,767
     - 7,907
   * - logic cells
     - 84,801
     - 89,211
     - 85,132
     - 87,131
     - 87,104
   * - logic cell area
     - 13,739
     - 14,101
     - 13,790
     - 13,891
     - 13,923
   * - logic leakage, typical (clock network included)
     - 91.2
     - 110.5
     - 93.8
     - 109.6
     - 102.8
   * - SLVT share of logic cells
     - 3.3%
     - 4.9%
     - 3.4%
     - 4.8%
     - 4.5%

Why the RVT tree loses
----------------------

RVT cells are about 27% slower than LVT in the slow libraries, so the tree comes out 120 ps longer at the slow corner (the clock tree stage reported 422 to 441 ps against 306 to 327 ps). The register slew stays near the tree's 50 ps aim and within the 60 ps limit on clock pins at the typical corner with the same buffers, so slew did not limit the trial. What limits it is where the extra delay sits. The gates on the failing paths sit two or three buffers below the root, and the port budgets count from the mean arrival of the registers, which lies well below the gates. The slower buffers under the gates widen the gap between a gate's clock and the mean. The paths from ``out_ready`` into the gates' enables lose that gap, and the RVT gate's own setup time as well (64 ps, against 50 to 53 ps for the SLVT gates on the same paths in the other runs):

.. code-block:: text

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_group2.u_clock_gate_chain.u_icg
                   36.8    2.7  441.2 ^ u_group1.g_element[10].accumulator[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         250.0  691.2 ^ input external delay
                   14.9    1.9  821.5 ^ u_group2.u_clock_gate_chain.u_icg/ENA (ICGx5_ASAP7_75t_R)
                   11.7    0.3  852.7 ^ u_group2.u_clock_gate_chain.u_icg/CLK (ICGx5_ASAP7_75t_R)
                         -64.0  767.7   library setup time
                                -53.8   slack (VIOLATED)

The enables of five gates from ``out_ready`` fail by 20.7 to 53.8 ps, and the lookup inputs into the skid registers by up to 18.0 ps. Neither the clock tree stage's repair nor the ECO round could mend them. The setup repair spent more SLVT cells on them (its buffers leak 27.3 uW against 17.9 uW), and the logic ended with 1,549 more SLVT cells. Its leakage rose by 19.3 uW in all, 30.6 uW outside the tree against the 11.3 uW saved in it. The longer tree also put the port registers up to 32.1 ps off the mean at the slow corner, over 30 ps but within 5% of the period (35.5 ps), and 62.6 ps off it with seed 2, over both forms of the limit on port register skew. The hold repair added 2,400 to 4,200 more buffers, which we did not trace by class.

With RVT buffers and the gates left to the tree builder the setup held (+4.27 ps). In that tree the lookup registers lay up to 16.7 ps after the mean at the fast corner, and hold on the lookup inputs ended at -20.8 ps (-1,043 ps TNS), which the ECO round could not repair within the 20 ps of setup that its hold repair keeps.

Found on the way
----------------

The clock gates are not LVT in the built tree. The stage swaps every gate to LVT, but the tree builder then sizes each gate for its load and picks from every class that is not dont_use, so release 1.3 has 62 SLVT, 21 LVT and 2 RVT gates. The RVT tree above held the gates in one class by making the gates of the other classes dont_use before the tree is built. The same change at LVT gave 76.1 uW of logic leakage at seed 1 (+22.05 ps setup, +3.82 ps hold) but 85.4 uW at seed 2, where one port register lay 41.8 ps after the mean at the slow corner. It is not kept either, since one of two placements broke the port register skew.

That miss comes from the step that moves each SRAM gate's clock pin up one level. At seed 2 it put five SRAM gates onto ``clknet_4_3__f_clk``, which the tree had given a ``BUFx4`` for one load. Its slew rose to 121 ps at the slow corner, and the checksum registers behind the same buffer came about 40 ps late. The RVT tree at seed 2 went the same way: a ``BUFx4`` given three SRAM gates reached 116 ps, and the latest registers of the design, behind it, lie up to 62.6 ps after the mean. In every run, the baseline included, pins inside the tree are over 60 ps (the worst 104 ps at the slow corner and 88 ps at the typical one in the baseline). At the slow corner the worst is an SRAM gate's moved clock pin in four of the seven runs, and the input of a buffer behind a gate in the other three. Register clock pins stay within 52 ps at the slow corner everywhere. No limit in the constraints covers the pins inside the tree, and sign-off's reading of them was not looked at.

Not checked
-----------

Sign-off ran on none of these layouts, and every figure is the router's. Each variant ran on one or two placements. The clock power does not see the gates' enables, and the leakage is typical only. No RVT variant with a different buffer list or slew aim was run, since the register slew held and the loss comes from the tree's depth under the gates, which neither setting shortened in the earlier trials (run records, Clock tree).
