Clock tree stage: hold buffers under the SRAM slew limit
========================================================

With the SRAM slew limit of release 1.3 (SRAM input slew record), the clock tree stage inserts 1,054 hold buffers, against 349 for the same flow without the limit, and nearly all of the difference sits on register paths inside the groups. We traced it on commit 70a76ca with two builds at four threads: the commit as it stands, and a scratch copy with the SDC's ``set_max_transition 227`` line removed and ``repair(slew_margin)`` at 0 (not kept). Both builds repeat the release figures exactly, 1,054 and 349 buffers at the clock tree stage, 1,130 and 2,174 at routing, and 3,151 and 2,881 in the ECO round.

Cause
-----

Each write data bit of a group leaves its skid mux on one net to the same bit of all four banks. Without the limit, 2,148 of the 2,176 SRAM write data pins sit on such four-macro nets. The far pair (banks 2 and 3) loads the net so heavily that the near pair (banks 0 and 1) also sees a slow edge, and that edge is what met hold into the near banks. With the limit, the slew repair moves the far pair behind a buffer of its own (``load_slew*``), so that in the normal flow no write data net carries more than two macros. In the bits we read it also swapped the driver for a smaller SLVT buffer. The near pins then see edges about twice as fast and data about 17 ps sooner. Their hold check carries the macro's 50 ps hold time and 30 ps of uncertainty (10 ps and the SRAM margin of 20 ps), and most of them fall under the repair's 5 ps.

One bit, at the fast corner on placement estimates, before the stage's hold repair:

.. list-table:: ``u_group1`` write data bit 90
   :header-rows: 1

   * - Figure
     - No limit
     - Limit at the clock tree stage (run D)
   * - driver after the skid mux
     - ``rebuffer4778``, BUFx5 RVT, four macros
     - ``rebuffer4778``, BUFx3 SLVT, two macros and ``load_slew16332``
   * - slew at bank 1 ``wd_in[90]``
     - 103.6 ps
     - 66.0 ps
   * - slew at bank 3 ``wd_in[90]``
     - 195.3 ps
     - 63.8 ps
   * - hold slack at bank 1 ``wd_in[90]``
     - +20.3 ps
     - 0.0 ps

The limit is applied first at placement in the normal flow, so there the write data nets are already split when the tree is built. To see the slew repair alone, we ran the clock tree stage with the limit on the no-limit build's placement (run D below). Its netlist, placement and tree are those of the no-limit build, and after the tree both have 97 endpoints under 5 ps and -296.8 ps of hold TNS. The stage's slew repair then takes the count to 679. Over the 1,088 write data pins of banks 0 and 1 it gives:

.. list-table:: Write data pins of banks 0 and 1, same tree, fast corner
   :header-rows: 1

   * - Figure
     - Before the slew repair
     - After it
   * - pins under 5 ps of hold slack
     - 48
     - 628
   * - mean hold slack
     - 22.8 ps
     - 5.6 ps
   * - mean data path, launch clock to pin
     - 108.4 ps
     - 91.1 ps
   * - mean slew, and the worst
     - 101.3 ps, 196.7 ps
     - 57.0 ps, 94.1 ps

At banks 2 and 3 the same nets gave up to 288.9 ps at the fast corner before the repair, beyond the macros' tables even there. The hold slack that the no-limit flow found at banks 0 and 1 therefore came from edges that the limit now forbids.

Runs
----

We stopped copies of the clock tree stage after each step (tree and scan order, slew repair, setup repair) and timed their databases at the fast corner as the hold repair sees them, with the scan enable lifted and the SRAM margin. Each of runs C and D changes one thing, whether the placement or the clock tree stage has the limit.

.. list-table:: Endpoints under 5 ps of hold slack at each step, and the stage's hold buffers
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree stage
     - After the tree
     - After slew repair
     - Before hold repair
     - Hold buffers
   * - as is
     - limit
     - limit
     - 313
     - 315
     - 286
     - 1,054
   * - no limit
     - none
     - none
     - 97
     - 97
     - 147
     - 349
   * - C
     - limit
     - none
     - 313
     - 315
     - 174
     - 686
   * - D
     - none
     - limit
     - 97
     - 679
     - 577
     - 1,297

The hold buffers include those that the setup repair inserts on its own (18, 11, 16 and 11). The other candidates did not explain the growth:

* The tree is built to its own 50 ps slew and does not see the SDC limit. Run D's tree times exactly as the no-limit build's, and in the build as is the stage's slew repair moved the count from 313 to 315 only.
* The setup repair makes no short path faster here. Without the limit it takes some hold slack back by sizing the write data drivers down (run C, 315 to 174), which the limit does not allow (315 to 286 in the build as is).
* The scan order gives the scan inputs 59 buffers with the limit and 43 without.

The tree does add a part of its own in the build as is. The clock of group 2's bank 1 SRAM arrives on average 24 ps after that of its skid entries, where the other near banks are clocked 1 to 20 ps before theirs, and 323 of the stage's buffers go to that bank's write data for clock skew. The limit changes this only as it changes any placement. With the same placement and no limit at the clock tree stage (run C) that bank still took 208, and an earlier run without the limit saw the same on group 2's bank 0 (hold buffer record).

Where the buffers go
--------------------

``make hold-classes`` on each stage of both builds, with the buffers grouped by the endpoint they were given:

.. list-table:: Hold buffers by stage and endpoint, four threads
   :header-rows: 1

   * - Stage, endpoint
     - Limit
     - No limit
   * - clock tree stage, SRAM write data
     - 726
     - 231
   * - clock tree stage, other SRAM inputs
     - 96
     - 52
   * - clock tree stage, other registers, scan inputs, ports
     - 232
     - 66
   * - routing, SRAM write data
     - 249
     - 726
   * - routing, other SRAM inputs
     - 22
     - 33
   * - routing, other registers, scan inputs, ports
     - 859
     - 1,415
   * - ECO round, SRAM write data
     - 17
     - 32
   * - ECO round, all others (ports 3,002 and 2,730)
     - 3,134
     - 2,849
   * - all three stages
     - 5,335
     - 5,404
   * - of these on SRAM write data
     - 992
     - 989

The limit moves the write data padding from routing to the clock tree stage and does not add to it. Without the limit the routing stage pads those endpoints after its setup repair has resized 15,023 cells (4,513 up, 9,919 to another Vt), where with the limit it resizes 8. We did not trace which of those changes, or the global routes' wires, brought the write data under the margin there.

Fix
---

None was made. The buffers give the near banks the delay that their slow edges used to give, and the limit forbids those edges. Any other way back moves the SRAM clock. On a copy of the clock tree stage we moved the gates of banks 0 and 1 up two levels of the tree instead of one, which gave 990 hold buffers against 1,054. The gain was too small to pay for a change of the clock structure, so it was not kept. Moving every SRAM gate up two levels was tried before, and it failed a lookup input's hold (hold buffer record).

.. list-table:: Figures of the two builds, from the stages' reports
   :header-rows: 1

   * - Figure
     - Limit
     - No limit
   * - clock tree stage, setup WNS slow and hold WNS fast
     - -1.9, +5.2 ps
     - -9.2, +6.7 ps
   * - ECO round, setup WNS slow and hold WNS fast
     - +20.6, +6.8 ps
     - +17.1, +6.1 ps
   * - setup repair cells (``rebuffer*``), ECO round
     - 10,857, 751.7 um2
     - 6,788, 545.8 um2
   * - slew repair cells (``load_slew*``), ECO round
     - 578, 61.9 um2
     - 350, 32.4 um2
   * - logic cells, ECO round
     - 84,801
     - 80,828

Not checked
-----------

Synthesis also reads the limit, so the two builds differ from their netlists on (about 177 cells more with the limit). The SRAM input slew record takes them for one netlist, and they are not. Runs C and D share a netlist with one of the builds each, and run D shows the effect without any change of netlist or placement. The no-limit build's Vt recovery failed (``FAIL 2 new limit violations, the first: slew u_group3.g_element[7].slot1[3]$_DFF_P_/D``), which we did not trace, so its figures are the ECO round's. We read one placement of each flow, and the totals of one flow spread by up to 460 buffers between runs (hold buffer record). The steps were timed on placement estimates in copies of the stage that write their database after each step, not in the flow. Nothing here was signed off.

The clock gates are not all LVT once the tree is built. The stage swaps all 85 of them to LVT before the tree, but the tree sizes them again, and after the tree 62 are SLVT, 21 LVT and 2 RVT in the build with the limit (57, 24 and 4 without it). Both builds have it, so it does not explain the growth, but it may add skew between gated branches at the fast corner, which we did not measure.
