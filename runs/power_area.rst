Power and area recovery of release 1.4
======================================

Release 1.3 met every limit, but it carried 5,333 hold buffers, 10,857 setup repair buffers and 2,819 SLVT cells, against 79,571 logic cells and 81.4 uW of typical logic leakage in release 1.2.1. Release 1.4 keeps the RTL, the ports, the macros, the clocks and the outline, and removes those cells at their causes in the flow. This record gives each cause, the paths or reports that showed it, the fix, and what failed on the way.

Every figure of the layout tool below is from ``make recover`` at eight threads. Release 1.3 is commit 70a76ca's flow (its databases were rebuilt at four threads in a scratch folder, cell for cell the same), release 1.4 is commit 74f5a26's. Cell counts, areas and typical leakage come from the recovered DEFs and the kit's LEFs and typical Liberty files, read the way ``scripts/vt_mix.py`` reads them, the repair classes from ``scripts/buffer_census.py`` and the hold classes from ``make hold-classes``. Sign-off figures are from the tenth whole run (release 1.3) and the fifteenth (release 1.4), see ``signoff.rst``.

Before and after
----------------

.. list-table:: Logic cells of the recovered layouts by kind (area in um2, leakage in uW at the typical corner)
   :header-rows: 1

   * - Kind
     - 1.3 cells
     - 1.3 area
     - 1.3 leakage
     - 1.4 cells
     - 1.4 area
     - 1.4 leakage
   * - synthesized logic and registers
     - 64,378
     - 11,941.5
     - 59.35
     - 64,504
     - 11,986.8
     - 54.16
   * - setup repair (``rebuffer``)
     - 10,857
     - 751.7
     - 17.87
     - 8,144
     - 592.2
     - 12.70
   * - hold repair (``hold``)
     - 5,333
     - 417.7
     - 0.83
     - 1,755
     - 140.2
     - 0.08
   * - slew repair (``load_slew``)
     - 578
     - 61.9
     - 0.32
     - 758
     - 64.2
     - 0.66
   * - port buffers
     - 1,144
     - 86.6
     - 0.33
     - 1,177
     - 86.7
     - 0.43
   * - clock tree buffers
     - 1,425
     - 324.3
     - 9.63
     - 1,377
     - 290.8
     - 8.49
   * - clock gates
     - 85
     - 25.2
     - 2.78
     - 85
     - 25.1
     - 0.43
   * - spares
     - 1,001
     - 130.2
     - 0.13
     - 1,027
     - 133.6
     - 0.13
   * - all logic cells
     - 84,801
     - 13,739.1
     - 91.23
     - 78,827
     - 13,319.7
     - 77.08

The targets of the release were at most 79,571 logic cells, 13,417.8 um2, 81.4 uW of typical logic leakage and 172.6 mW in the workload (release 1.2.1's, spares included), and at most half of release 1.3's hold buffers. All five are met. SLVT fell from 2,819 to 2,185 cells (2.8%), LVT is 17.0% and RVT 80.2%. The spare cover took 79 islands on this placement, two more than in release 1.3.

.. list-table:: Hold buffers by stage and class (``make hold-classes``)
   :header-rows: 1

   * - Stage, class
     - 1.3
     - 1.4
   * - clock tree stage, registers in the groups and the checksum column
     - 988
     - 612
   * - clock tree stage, scan inputs and ``lk_`` ports
     - 66
     - 71
   * - routing, registers
     - 999
     - 113
   * - routing, scan inputs and ports
     - 131
     - 17
   * - ECO round, ``fill_`` port
     - 2,860
     - 828
   * - ECO round, ``lk_`` port
     - 141
     - 92
   * - ECO round, ``scan_in``, ``apb_`` and ``out_ready`` ports
     - 23
     - 6
   * - ECO round, registers and scan inputs
     - 127
     - 16
   * - all three stages
     - 5,335
     - 1,755

.. list-table:: Workload power at sign-off by part (mW, ``make power-parts`` on the tenth and fifteenth runs)
   :header-rows: 1

   * - Part
     - 1.3
     - 1.4
   * - SRAM macros, views (estimate)
     - 37.993
     - 38.017
   * - SRAM macros, the specification's estimate at full read rate
     - 70.000
     - 70.000
   * - clock tree buffers
     - 10.623
     - 9.826
   * - clock gates
     - 0.241
     - 0.214
   * - registers
     - 23.302
     - 23.874
   * - combinational logic
     - 21.265
     - 21.539
   * - setup repair buffers
     - 9.165
     - 7.991
   * - hold repair buffers
     - 0.670
     - 0.165
   * - slew repair buffers
     - 0.436
     - 0.612
   * - port buffers
     - 0.261
     - 0.266
   * - all, of which leakage
     - 173.955, 2.639
     - 172.505, 2.627

Release 1.2.1 drew 172.6 mW, the release's bound. The fourteenth run, on commit 77fd882's layout, read 172.846 mW, and the global placement's change (The setup repair under the slew limit, below) took the rest. A clock tree with sink clusters of 32 instead of the default was tried for the clock network's power and not kept: it built 1,452 tree buffers against 1,473 and left hold at +3.4 ps at the router.

.. list-table:: Slack at sign-off (ps)
   :header-rows: 1

   * - Check
     - 1.3
     - 1.4
     - bound of the release
   * - ``func`` setup, slow / typical / fast
     - +21.9 / +76.4 / +108.3
     - +19.5 / +76.4 / +105.2
     - +16.9 at the slow corner
   * - ``func`` hold, fast / slow
     - +7.3 / +23.0
     - +5.5 / +27.4
     - +2.3 at the fast corner
   * - ``shift`` setup, slow; hold, fast
     - +47.6; +7.3
     - +69.3; +5.5
     - +42.6; +2.3
   * - ``pclk`` setup, slow; hold, fast / slow
     - +47.6; +9.2 / +32.5
     - +69.3; +9.0 / +38.1
     - the same figures

The fill port's hold
--------------------

In release 1.3 the ECO round padded the fill port with 2,860 buffers, five for each fill bit. A typical path, from the routed database of release 1.3 at the fast corner:

.. code-block:: text

   Startpoint: fill_data[168] (input port clocked by clk)
   Endpoint: u_group1.skid_entry0[40]$_DFF_P_
     162.0   reference register u_group1.g_element[4].slot0[24] (early clock), input external delay 0
     177.0   data arrival time (port and input buffer, 15.0 ps)
     198.2   u_group1.skid_entry0[40]/CLK (late clock, behind u_group1.u_clock_gate_skid0)
      10.0   clock uncertainty
       2.7   library hold time
     -33.9   slack (VIOLATED)

The input delay counts from the reference register's early clock, and the skid entry captures on its late clock, so the derate's 5% on both clock paths alone costs about 10% of the mean arrival, 17 to 18 ps at the fast corner, even for an entry that sits exactly at the mean. With the uncertainty and the hold time an entry at the mean needs about 31 ps of data delay, and the port and its input buffer give about 15. So every fill bit needs about 16 ps of padding at the mean arrival, one delay cell that both entries share, and the floor of the class is about one cell for each of the 555 fill inputs. The rest came from three causes.

1. **The entries' clock.** On release 1.3 the skid entries of groups 0 and 1 and of the checksum's entry 1 were clocked 7 to 13 ps after the mean at the fast corner, because their gates hang from leaf buffers of the tree. ``flow/cts.tcl`` now moves each skid gate's clock pin one level up the tree, like the SRAM gates, and then times the tree at the slow corner. A gate whose registers would come more than ``cts(lead_bound)`` (24 ps) ahead of the mean goes back to its own net, since the port register skew limit is 35.45 ps and routing and sign-off's extraction moved the entries by a few ps more on the trial layouts. A buffer left without a load by such a move is taken out, and a small one that takes on a gate is sized up (release 1.3 had one unloaded tree buffer, ``clkbuf_leaf_68_clk``). On release 1.4's tree five gates moved and five went back (``cts_lead.txt``). At the fast corner the entries of groups 0 and 1 now lie between 12 ps ahead of the mean and 11 ps after it, those of groups 2 and 3 within 3 ps of it, and the checksum column's 13 to 14 ps ahead, and at the slow corner none is more than 28 ps ahead. On the first trial tree, where every gate moved, group 3's entries came 33 ps ahead at the slow corner, which is why the bound was added.
2. **The padding cell.** The hold repair could use only the small buffers, which give 13 to 15 ps at the fast corner. ``flow/hold_repair.tcl`` now frees the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT) for the hold repair alone. They give 13 to 35 ps for 0.058 to 0.102 um2, up to 345 ps per um2 against 200 for a ``BUFx2``, and DRC and LVS at sign-off passed with them.
3. **Padding past the margin.** After each stage the padded ends stood 10 to 30 ps above the 5 ps margin: the fill skid ends at 15 to 50 ps after the ECO round, the SRAM write data at 41 to 132 ps. The layout tool's hold repair by default also pads ends that meet the margin narrowly and aims past it. Its options that stop both are kept in ``tools/``, and the repair now ends at the margin. Where the repair leaves an end short because the net it shares has no setup slack to give (a lookup bit feeds both lookup skid entries), ``flow/hold_repair.tcl`` puts cells in front of that end alone, from the list in ``hold(mend_cells)``, and takes one out again if the end's setup falls under the stage's setup margin.

The fill class fell from 2,860 to 828 cells on 696 endpoints, a little over the floor of one cell per fill bit, since on release 1.4's tree five of the ten skid gates went back to their own nets (item 1 above). The lookup class fell from 141 to 92.

Tried and not kept: leaving the SRAM inputs' hold to the routing stage, as the ports are, gave 1,760 buffers on the write data at routing against 663 and 243 at the two stages before, 5,525 in all, because the global routes are no closer to the final wires there than the placement's estimates.

The hold margin
---------------

With the repairs stopping at their margin, the first layouts of release 1.4 kept 5 ps of hold at the fast corner at the router, and sign-off read less. On the layout of commit 24b1075 (twelfth whole run, stopped after its timing, see ``signoff.rst``) sign-off's worst hold path ran from ``u_group1.g_element[7].lane_sum[10]`` into its accumulator at +1.7 ps, where the router read about 5 ps, and setup at the slow corner read +17.9 ps. Release 1.3 had +7.3 ps there because the repairs padded past their margin. Every hold repair and the recovery's hold guard now keep 8 ps, that difference and 5 ps more (``cts(hold_margin)``, ``recover(hold_guard)``). On the same placement it cost 230 hold cells against 5 ps. On release 1.4's layout the router's hold WNS is +5.7 ps, on a lookup input whose setup has no more to give.

The clock tree stage's hold repair
----------------------------------

``cts_hold.rst`` traces the growth from 349 to 1,054 buffers under the slew limit: the slew repair splits the write data nets to the four banks of a group, banks 0 and 1 then see faster edges, and their padding against the macros' 50 ps hold time moves from routing to the clock tree stage, with no growth over the three stages. Nothing there was wrong, so it was not changed. With the delay cells and the repair ending at its margin, the clock tree stage now adds 683 cells and routing 130.

The setup repair under the slew limit
-------------------------------------

``slew_margin.rst`` measured sign-off's slew against the router's at every pin of releases 1.2.1 and 1.3. Near the limit, long nets need 12.9% of margin and SRAM inputs 11.7%, and short nets none, so the repairs keep the one margin of 15% (193 ps). The margin was not what cost the cells. The repairs' extra buffers sat on short nets in the groups whose slew was under 100 ps: held to 227 ps, the setup repair may not take out or shrink a buffer whose removal would bring a slew near the limit, so it kept the ones it had put in.

Every stage's setup repair, and the global placement's timing-driven buffering before them, now work to the cells' own 320 ps, and the slew repair runs after each with the design's 227 ps and the margin. The setup repair cells fell from 10,857 to 8,144 and their area from 751.7 to 592.2 um2, and the slew repair cells rose from 578 to 758. The route gate (``scripts/check_route.tcl``) now also fails on any pin over 193 ps, the repairs' aim, which release 1.4 meets in both modes. Sign-off's electrical check holds 227 ps on every pin as before.

The global placement came last. Tried alone on the flow as it stood before the bound on the skid gates' lead, it left 80,318 logic cells at setup WNS +7.2 ps, with the ``out_ready`` paths into the group gates' enables at the bottom, and it was put aside. The fourteenth sign-off run then missed the power target by 0.25 mW, and the setup repair's buffers were the largest part that had grown since release 1.2.1 (power record). On the flow of commit 77fd882 the same change gave 404 fewer logic cells, 970 fewer setup repair cells and setup WNS +21.3 ps at the router, and a trial layout with it read 172.05 mW in sign-off's power check (``--only power``), so it was kept.

The clock gates and the leakage
-------------------------------

The clock tree trial (``clock_vt.rst``) found that the tree builder sizes the clock gates again after ``flow/cts.tcl`` has swapped them to LVT, and picks any class it may use: release 1.3 had 62 SLVT, 21 LVT and 2 RVT gates. ``flow/cts.tcl`` now bars the RVT and SLVT gates while the tree is built, so all 85 leave the tree builder in LVT, and two of them go to SLVT again where their branch ends late (Late gated branches below). Their leakage fell from 2.78 to 0.43 uW.

Release 1.3's recovery took no swap back for slew (``recover_swaps.txt``: 11,951 LVT to RVT and 2,279 SLVT to LVT swaps undone for setup, none for slew), so its leakage rise came from the setup repair's faster cells and the gates, not from the slew check. In release 1.4 the slew check took back 352 LVT to RVT and 314 SLVT to LVT swaps, and 100 LVT and 106 SLVT cells stay for it, about 2.1 uW of leakage.

The recovery's setup guard was 35 ps, the 15.1 ps by which sign-off read group 3's accumulate path below the router and 20 ps more. It is now 32 ps, which keeps such a path within 5 ps of release 1.3's signed-off setup slack of 21.9 ps. On the same layout the lower guard took the typical logic leakage from 84.0 to 80.0 uW, with 2,360 SLVT cells left.

The lower guard also let the recovery spend the bound of the crossings between ``clk`` and ``pclk``. The log snapshot's path from ``u_errlog.snap_count_q`` into ``u_apb.log_count`` has 216 ps of slack at the closed point, and the recovery swapped it up until it reached the guard: +33.8 ps at the router and +41.3 ps at sign-off (thirteenth run), against +47.6 ps in release 1.3, so the ``pclk`` and ``shift`` rows lost 6.3 ps. Going back to a guard of 35 ps kept the bound but cost 5.6 uW of leakage on one layout (83.2 uW). Instead the recovery now reads the crossings' bound ``recover(crossing_margin)`` (10 ps) tighter in its own session, so those paths keep 10 ps more than the guard band. The log snapshot then ended at +45.8 ps at the router on the layout of commit 77fd882 and at +52.7 ps at sign-off (fourteenth run), and on release 1.4's layout at +58.6 ps at the router.

On one layout of the changed flow the recovery's end-state timing showed a new slew violation (``rebuffer13775/Y`` at 193.53 ps against 193) that no round's check had charged to a swap, and the stage failed. The recovery now takes back the swapped cells on such a net and on its driver's inputs, up to three times, before its verdict (five swaps on release 1.4).

Clock tree in a higher class
----------------------------

``clock_vt.rst`` tried the whole tree in RVT. The tree grew by about 120 ps at the slow corner, the ``out_ready`` paths into the clock gates' enables failed by up to 54 ps and the recovery left 1,549 more SLVT cells, so logic leakage rose by 19 uW while the tree saved 11. The tree stays LVT.

Late gated branches
-------------------

With LVT gates the gated branches end later than with the SLVT gates that the tree builder had picked, and on the layout of commit 04c36e1 the mean arrival at the slow corner rose by 11 ps. On the layout of commit 04c36e1 sign-off's port register skew check failed at the slow corner (thirteenth run): ``u_group0.psum_sum_q[14]`` came 35.9 ps after the mean, against the limit of 35.45 ps. Its gate, ``u_group0.u_clock_gate_psum2``, had its registers up to 29 ps late on the clock tree stage's estimates and 41 ps late on the routed layout at the router.

Moving such a gate up a level, as for the skid gates, was tried first. One level is 50 ps or more at the slow corner, which took both of group 0's partial sum gates more than 24 ps ahead of the mean, so they went back and stayed late. ``flow/cts.tcl`` now speeds up in place a gate whose registers come more than ``cts(late_bound)`` (22 ps) after the mean on its estimates: the gate goes to SLVT, and if that is not enough the buffers below it too. On release 1.4's tree this took two gates, ``u_group0.u_clock_gate_psum2`` and the operand gate of group 2's lane 1, both by the gate alone (``cts_lead.txt``). On the layout of commit 77fd882 it took four, and its partial sum registers ended at most 26.7 ps after the mean at the router, where they were 38.1 on the thirteenth run's layout; on release 1.4's they end at most 21.0 ps after it.

Port registers and insertion delay
----------------------------------

.. list-table:: Clock arrival of port registers against the mean, router's extraction (ps)
   :header-rows: 1

   * - Registers
     - 1.3 fast
     - 1.3 slow
     - 1.4 fast
     - 1.4 slow
   * - mean arrival of all registers
     - 174.3
     - 291.8
     - 186.1
     - 298.7
   * - fill skid entries, groups 0 and 1
     - +7.3 to +13.1
     - +6.5 to +13.1
     - -11.6 to +10.7
     - -23.3 to +6.6
   * - fill skid entries, groups 2 and 3
     - -5.0 to +1.0
     - -4.3 to +0.7
     - -3.3 to +1.5
     - -3.9 to +1.3
   * - fill skid entries, checksum
     - -3.3 to +8.5
     - -10.5 to +7.9
     - -14.2 to -12.6
     - -27.6 to -26.1
   * - lookup registers
     - -7.8 to -0.7
     - -3.5 to +2.5
     - -12.2 to +0.2
     - -15.8 to +0.1

The mean arrival rose by 12 ps at the fast corner and 7 ps at the slow one, since the LVT clock gates are slower than the SLVT ones that the tree builder had picked.

What was not checked
--------------------

* Each flow variant was run once, on one placement seed. Run-to-run spread of the hold buffer totals was up to 460 buffers in earlier records, and setup WNS moved by several ps between variants that did not touch the paths at the bottom.
* The lead of the skid gates is one tree level; where that level is too much the gate stays. No finer lead (a buffer of its own) was tried.
* The mend of short hold ends was seen to work on the lookup inputs of a trial layout (-0.85 ps to +3.1 ps with an LVT buffer). On release 1.4 the ECO round's mend put one cell (``hold23451``) in front of ``u_lookup_in.data[1][27]``; its name is of the repair's own kind, so ``buffer_census.py`` counts it with the hold repair. Other lookup ends stay between +5.5 and +8 ps, where a further cell would take their setup under the stage's margin.
* The recovery's late take-back stopped a failure on one trial layout and took back five swaps on release 1.4's. Why the rounds' own check missed those violations was not traced.
* The power figures rest on the specification's SRAM estimate and the macros' typical views, and the activity of one bench seed without cell delays, so they are estimates. The power target was met by 0.1 mW, within what a new layout moves it (172.5 to 173.9 mW over the four release 1.4 layouts signed off).
* The static drop on ``VSS`` rose from 1.76% to 2.50% at a clock tree buffer near the middle of the die, which was not traced.
