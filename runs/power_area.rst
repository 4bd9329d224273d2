Power and area recovery of release 1.4
======================================

Release 1.3 met every limit, but it carried 5,333 hold buffers, 10,857 setup repair buffers and 2,819 SLVT cells, against 79,571 logic cells and 81.4 uW of typical logic leakage in release 1.2.1. Release 1.4 keeps the RTL, the ports, the macros, the clocks and the outline, and removes those cells at their causes in the flow. This record gives each cause, the paths or reports that showed it, the fix, and what failed on the way.

Every figure of the layout tool below is from ``make recover`` at eight threads. Release 1.3 is commit 70a76ca's flow (its databases were rebuilt at four threads in a scratch folder, cell for cell the same), release 1.4 is commit 77fd882's. Cell counts, areas and typical leakage come from the recovered DEFs and the kit's LEFs and typical Liberty files, read the way ``scripts/vt_mix.py`` reads them, the repair classes from ``scripts/buffer_census.py`` and the hold classes from ``make hold-classes``. Sign-off figures are from the tenth whole run (release 1.3) and the fourteenth (release 1.4), see ``signoff.rst``.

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
     - 64,346
     - 11,949.7
     - 56.12
   * - setup repair (``rebuffer``)
     - 10,857
     - 751.7
     - 17.87
     - 9,114
     - 645.9
     - 14.50
   * - hold repair (``hold``)
     - 5,333
     - 417.7
     - 0.83
     - 1,395
     - 116.0
     - 0.07
   * - slew repair (``load_slew``)
     - 578
     - 61.9
     - 0.32
     - 674
     - 58.4
     - 0.47
   * - port buffers
     - 1,144
     - 86.6
     - 0.33
     - 1,143
     - 83.7
     - 0.39
   * - clock tree buffers
     - 1,425
     - 324.3
     - 9.63
     - 1,473
     - 296.7
     - 8.76
   * - clock gates
     - 85
     - 25.2
     - 2.78
     - 85
     - 24.9
     - 0.51
   * - spares
     - 1,001
     - 130.2
     - 0.13
     - 1,001
     - 130.2
     - 0.13
   * - all logic cells
     - 84,801
     - 13,739.1
     - 91.23
     - 79,231
     - 13,305.6
     - 80.95

The targets of the release were at most 79,571 logic cells, 13,417.8 um2 and 81.4 uW (release 1.2.1, spares included) and at most half of release 1.3's hold buffers. All four are met, leakage by 0.45 uW. SLVT fell from 2,819 to 2,213 cells (2.8%), LVT is 18.6% and RVT 78.6%.

.. list-table:: Hold buffers by stage and class (``make hold-classes``)
   :header-rows: 1

   * - Stage, class
     - 1.3
     - 1.4
   * - clock tree stage, registers in the groups and the checksum column
     - 988
     - 437
   * - clock tree stage, scan inputs and ``lk_`` ports
     - 66
     - 67
   * - routing, registers
     - 999
     - 134
   * - routing, scan inputs and ports
     - 131
     - 25
   * - ECO round, ``fill_`` port
     - 2,860
     - 635
   * - ECO round, ``lk_`` port
     - 141
     - 74
   * - ECO round, ``scan_in`` and ``out_ready`` ports
     - 23
     - 12
   * - ECO round, registers and scan inputs
     - 127
     - 11
   * - all three stages
     - 5,335
     - 1,395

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

1. **The entries' clock.** On release 1.3 the skid entries of groups 0 and 1 and of the checksum's entry 1 were clocked 7 to 13 ps after the mean at the fast corner, because their gates hang from leaf buffers of the tree. ``flow/cts.tcl`` now moves each skid gate's clock pin one level up the tree, like the SRAM gates, and then times the tree at the slow corner. A gate whose registers would come more than ``cts(lead_bound)`` (24 ps) ahead of the mean goes back to its own net, since the port register skew limit is 35.45 ps and routing and sign-off's extraction moved the entries by a few ps more on the trial layouts. A buffer left without a load by such a move is taken out, and a small one that takes on a gate is sized up (release 1.3 had one unloaded tree buffer, ``clkbuf_leaf_68_clk``). On release 1.4's tree seven gates moved and three went back (``cts_lead.txt``). At the fast corner the entries of groups 0 and 1 now lie within 4 ps of the mean, those of groups 2 and 3 between 2 ps ahead and 5 ps after it, and the checksum column's 4 to 6 ps ahead, and at the slow corner none is more than 17 ps ahead. On the first trial tree, where every gate moved, group 3's entries came 33 ps ahead at the slow corner, which is why the bound was added.
2. **The padding cell.** The hold repair could use only the small buffers, which give 13 to 15 ps at the fast corner. ``flow/hold_repair.tcl`` now frees the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT) for the hold repair alone. They give 13 to 35 ps for 0.058 to 0.102 um2, up to 345 ps per um2 against 200 for a ``BUFx2``, and DRC and LVS at sign-off passed with them.
3. **Padding past the margin.** After each stage the padded ends stood 10 to 30 ps above the 5 ps margin: the fill skid ends at 15 to 50 ps after the ECO round, the SRAM write data at 41 to 132 ps. The layout tool's hold repair by default also pads ends that meet the margin narrowly and aims past it. Its options that stop both are kept in ``tools/``, and the repair now ends at the margin. Where the repair leaves an end short because the net it shares has no setup slack to give (a lookup bit feeds both lookup skid entries), ``flow/hold_repair.tcl`` puts cells in front of that end alone, from the list in ``hold(mend_cells)``, and takes one out again if the end's setup falls under the stage's setup margin.

The fill class fell from 2,860 to 635 cells on 631 endpoints, about the floor of one cell per fill bit. The lookup class fell from 141 to 74.

Tried and not kept: leaving the SRAM inputs' hold to the routing stage, as the ports are, gave 1,760 buffers on the write data at routing against 663 and 243 at the two stages before, 5,525 in all, because the global routes are no closer to the final wires there than the placement's estimates.

The hold margin
---------------

With the repairs stopping at their margin, the first layouts of release 1.4 kept 5 ps of hold at the fast corner at the router, and sign-off read less. On the layout of commit 24b1075 (twelfth whole run, stopped after its timing, see ``signoff.rst``) sign-off's worst hold path ran from ``u_group1.g_element[7].lane_sum[10]`` into its accumulator at +1.7 ps, where the router read about 5 ps, and setup at the slow corner read +17.9 ps. Release 1.3 had +7.3 ps there because the repairs padded past their margin. Every hold repair and the recovery's hold guard now keep 8 ps, that difference and 5 ps more (``cts(hold_margin)``, ``recover(hold_guard)``). On the same placement it cost 230 hold cells against 5 ps. On release 1.4's layout the router's hold WNS is +8.2 ps.

The clock tree stage's hold repair
----------------------------------

``cts_hold.rst`` traces the growth from 349 to 1,054 buffers under the slew limit: the slew repair splits the write data nets to the four banks of a group, banks 0 and 1 then see faster edges, and their padding against the macros' 50 ps hold time moves from routing to the clock tree stage, with no growth over the three stages. Nothing there was wrong, so it was not changed. With the delay cells and the repair ending at its margin, the clock tree stage now adds 504 cells and routing 159.

The setup repair under the slew limit
-------------------------------------

``slew_margin.rst`` measured sign-off's slew against the router's at every pin of releases 1.2.1 and 1.3. Near the limit, long nets need 12.9% of margin and SRAM inputs 11.7%, and short nets none, so the repairs keep the one margin of 15% (193 ps). The margin was not what cost the cells. The repairs' extra buffers sat on short nets in the groups whose slew was under 100 ps: held to 227 ps, the setup repair may not take out or shrink a buffer whose removal would bring a slew near the limit, so it kept the ones it had put in.

Every stage's setup repair now runs with the cells' own 320 ps, and the slew repair runs after it with the design's 227 ps and the margin. The setup repair cells fell from 10,857 to 9,114 and their area from 751.7 to 645.9 um2, the slew repair cells rose from 578 to 674. The route gate (``scripts/check_route.tcl``) now also fails on any pin over 193 ps, the repairs' aim, which release 1.4 meets in both modes. Sign-off's electrical check holds 227 ps on every pin as before.

Tried and not kept: the same in global placement alone (``set_max_transition 320`` before ``global_placement -timing_driven``), on the flow as it stood before the bound on the skid gates' lead, left 80,318 logic cells at setup WNS +7.2 ps, with the ``out_ready`` paths into the group gates' enables at the bottom.

The clock gates and the leakage
-------------------------------

The clock tree trial (``clock_vt.rst``) found that the tree builder sizes the clock gates again after ``flow/cts.tcl`` has swapped them to LVT, and picks any class it may use: release 1.3 had 62 SLVT, 21 LVT and 2 RVT gates. ``flow/cts.tcl`` now bars the RVT and SLVT gates while the tree is built, so all 85 leave the tree builder in LVT, and four of them go to SLVT again where their branch ends late (Late gated branches below). Their leakage fell from 2.78 to 0.51 uW.

Release 1.3's recovery took no swap back for slew (``recover_swaps.txt``: 11,951 LVT to RVT and 2,279 SLVT to LVT swaps undone for setup, none for slew), so its leakage rise came from the setup repair's faster cells and the gates, not from the slew check. In release 1.4 the slew check took back 440 LVT to RVT and 32 SLVT to LVT swaps, and 136 LVT and 13 SLVT cells stay for it, about 0.5 uW of leakage.

The recovery's setup guard was 35 ps, the 15.1 ps by which sign-off read group 3's accumulate path below the router and 20 ps more. It is now 32 ps, which keeps such a path within 5 ps of release 1.3's signed-off setup slack of 21.9 ps. On the same layout the lower guard took the typical logic leakage from 84.0 to 80.0 uW, with 2,360 SLVT cells left.

The lower guard also let the recovery spend the bound of the crossings between ``clk`` and ``pclk``. The log snapshot's path from ``u_errlog.snap_count_q`` into ``u_apb.log_count`` has 216 ps of slack at the closed point, and the recovery swapped it up until it reached the guard: +33.8 ps at the router and +41.3 ps at sign-off (thirteenth run), against +47.6 ps in release 1.3, so the ``pclk`` and ``shift`` rows lost 6.3 ps. Going back to a guard of 35 ps kept the bound but cost 5.6 uW of leakage on one layout (83.2 uW). Instead the recovery now reads the crossings' bound ``recover(crossing_margin)`` (10 ps) tighter in its own session, so those paths keep 10 ps more than the guard band, and the log snapshot ends at +45.8 ps at the router.

On one layout of the changed flow the recovery's end-state timing showed a new slew violation (``rebuffer13775/Y`` at 193.53 ps against 193) that no round's check had charged to a swap, and the stage failed. The recovery now takes back the swapped cells on such a net and on its driver's inputs, up to three times, before its verdict (three swaps on release 1.4).

Clock tree in a higher class
----------------------------

``clock_vt.rst`` tried the whole tree in RVT. The tree grew by about 120 ps at the slow corner, the ``out_ready`` paths into the clock gates' enables failed by up to 54 ps and the recovery left 1,549 more SLVT cells, so logic leakage rose by 19 uW while the tree saved 11. The tree stays LVT.

Late gated branches
-------------------

With LVT gates the gated branches end later than with the SLVT gates that the tree builder had picked, and the mean arrival rose by 11 ps at the slow corner. On the layout of commit 04c36e1 sign-off's port register skew check failed at the slow corner (thirteenth run): ``u_group0.psum_sum_q[14]`` came 35.9 ps after the mean, against the limit of 35.45 ps. Its gate, ``u_group0.u_clock_gate_psum2``, had its registers up to 29 ps late on the clock tree stage's estimates and 41 ps late on the routed layout at the router.

Moving such a gate up a level, as for the skid gates, was tried first. One level is 50 ps or more at the slow corner, which took both of group 0's partial sum gates more than 24 ps ahead of the mean, so they went back and stayed late. ``flow/cts.tcl`` now speeds up in place a gate whose registers come more than ``cts(late_bound)`` (22 ps) after the mean on its estimates: the gate goes to SLVT, and if that is not enough the buffers below it too. On release 1.4's tree this took four gates, three by the gate alone (``cts_lead.txt``). The partial sum registers now end at most 26.7 ps after the mean at the router, where they were 38.1.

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
     - 179.6
     - 302.0
   * - fill skid entries, groups 0 and 1
     - +7.3 to +13.1
     - +6.5 to +13.1
     - -3.7 to +1.7
     - -6.3 to -1.2
   * - fill skid entries, groups 2 and 3
     - -5.0 to +1.0
     - -4.3 to +0.7
     - -1.7 to +5.2
     - -9.2 to +3.5
   * - fill skid entries, checksum
     - -3.3 to +8.5
     - -10.5 to +7.9
     - -5.6 to -4.4
     - -17.0 to -15.6
   * - lookup registers
     - -7.8 to -0.7
     - -3.5 to +2.5
     - -18.2 to +6.9
     - -23.2 to +11.5

The mean arrival rose by 5 ps at the fast corner and 10 ps at the slow one, since the LVT clock gates are slower than the SLVT ones that the tree builder had picked.

What was not checked
--------------------

* Each flow variant was run once, on one placement seed. Run-to-run spread of the hold buffer totals was up to 460 buffers in earlier records, and setup WNS moved by several ps between variants that did not touch the paths at the bottom.
* The lead of the skid gates is one tree level; where that level is too much the gate stays. No finer lead (a buffer of its own) was tried.
* The mend of short hold ends was seen to work on the lookup inputs of a trial layout (-0.85 ps to +3.1 ps with an LVT buffer). On release 1.4 no stage left an end under its margin, so the mend added nothing, and whether the names it gives match ``buffer_census.py``'s ``hold`` class was not seen.
* The recovery's late take-back was seen on one layout only.
