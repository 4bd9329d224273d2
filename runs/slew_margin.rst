Slew margin and the setup repair's buffers
==========================================

Release 1.3 holds every pin to 227 ps, and every repairing stage keeps 15% of that in hand (193 ps), so that a pin the router reads within 193 ps stays within 227 ps at sign-off. The 15% came from one comparison at SRAM pins. Here we measure the difference between the two extractions at every pin, by class of net, and look at what the limit costs in the setup repair, which added 4,069 buffers over the same flow without the limit.

Router against sign-off, pin by pin
-----------------------------------

``make slew-compare`` times the final layout twice at each corner, each time in a session of its own: once on the router's extraction, as the ECO round sets it up, and once on sign-off's SPEF of that corner. It then compares the slew (the larger of rise and fall) at every driver output and load pin of every net. ``SIGNOFF_OUT`` must point at the sign-off run of the same layout. The timer reads a SPEF of another layout with warnings only and annotates the nets that it can match in part, so the script fails when any driver is partly annotated, as well as on a missing file, a pin that one side lacks or leaves without parasitics, or nothing compared. ``make slew-compare-bad`` shows it failing on a missing SPEF and on a copy of the slow SPEF without one net. The SPEF of the ninth run read against release 1.3's layout made it fail on 80,825 partly annotated drivers.

Pins are sorted into these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
   * - sram
     - SRAM macro inputs (clock pins go with the clock)
   * - long
     - loads on nets of 100 um of routed wire or more
   * - medium
     - loads on nets of 20 to 100 um
   * - short
     - loads on nets under 20 um
   * - driver
     - every driver output of a signal net
   * - clock
     - every pin of the clock network

We chose the bounds from the data. Below 20 um sign-off never read more than the router at a pin above 150 ps. Above 100 um the wire sets most of the slew. A pin is near the limit when the router reads 150 ps or more there. The margin a class needs is the share of the limit that covers its largest relative difference near the limit (a difference of r needs r/(1+r)). Differences are sign-off minus router.

Two layouts were measured. Release 1.3 is the recovered layout of the tenth sign-off run, whose DEF matches the run's record. Release 1.2.1 is the layout of the ninth run, converted from that run's DEF to a database in a one-off session, and timed with the ninth run's SPEFs (``make slew-compare FINAL=... SIGNOFF_OUT=...``). Release 1.2.1 still had its long SRAM nets, so it has many pins near the limit in the classes that matter most.

.. list-table:: Slow corner, release 1.2.1 (ninth run)
   :header-rows: 1

   * - Class
     - Pins
     - Near
     - All, median and max
     - Near, median and max
     - Margin needed
   * - sram
     - 2,376
     - 1,645
     - -0.1 ps / +27.3 ps, -0.2% / +13.3%
     - +0.6 ps / +27.3 ps, +0.3% / +13.3%
     - 11.7%
   * - long
     - 2,218
     - 395
     - -0.4 ps / +28.1 ps, -1.1% / +20.7%
     - -0.4 ps / +28.1 ps, -0.2% / +14.8%
     - 12.9%
   * - medium
     - 59,295
     - 1,761
     - -1.6 ps / +18.0 ps, -1.9% / +30.7%
     - -4.7 ps / +14.1 ps, -2.9% / +8.3%
     - 7.7%
   * - short
     - 140,494
     - 768
     - -0.7 ps / +4.6 ps, -1.7% / +20.7%
     - -5.0 ps / -1.4 ps, -3.1% / -0.8%
     - 0
   * - driver
     - 86,307
     - 1,229
     - -0.6 ps / +17.9 ps, -1.5% / +20.1%
     - -4.0 ps / +13.6 ps, -2.3% / +8.1%
     - 7.5%
   * - clock
     - 19,338
     - 0
     - -0.7 ps / +8.7 ps, -2.7% / +18.2%
     - none
     - none

.. list-table:: Slow corner, release 1.3 (tenth run)
   :header-rows: 1

   * - Class
     - Pins
     - Near
     - All, median and max
     - Near, median and max
     - Margin needed
   * - sram
     - 2,376
     - 0
     - -0.7 ps / +6.4 ps, -1.0% / +7.6%
     - none
     - none
   * - long
     - 1,443
     - 6
     - -0.2 ps / +25.0 ps, -0.8% / +26.4%
     - -4.3 ps / +2.9 ps, -2.7% / +1.9%
     - 1.9%
   * - medium
     - 54,873
     - 114
     - -1.5 ps / +17.6 ps, -2.1% / +35.1%
     - -6.0 ps / +9.4 ps, -3.7% / +5.5%
     - 5.3%
   * - short
     - 151,028
     - 318
     - -0.7 ps / +5.9 ps, -1.7% / +45.9%
     - -3.9 ps / -0.1 ps, -2.5% / -0.1%
     - 0
   * - driver
     - 90,877
     - 124
     - -0.6 ps / +16.5 ps, -1.6% / +21.3%
     - -4.8 ps / +9.3 ps, -3.0% / +5.5%
     - 5.2%
   * - clock
     - 19,492
     - 0
     - -0.6 ps / +10.4 ps, -2.6% / +23.0%
     - none
     - none

At most pins sign-off reads slightly less than the router. The large relative differences overall (up to +46%) are on fast pins, where a few ps is a large share. Every pin of release 1.3 more than 20% apart is below 112 ps on the router's side. Near the limit the difference grows with the wire. The worst pins of release 1.2.1 were these:

.. list-table:: Worst pins near the limit, release 1.2.1, slow corner
   :header-rows: 1

   * - Pin
     - Router, sign-off
     - Driver, wire, fanout
   * - ``out_data[160]`` (long)
     - 189.6, 217.6 ps (+14.8%)
     - BUFx3, 115.1 um, 1
   * - ``wd_in[12]`` of checksum bank 3 (sram)
     - 205.9, 233.2 ps (+13.3%)
     - BUFx3, 140.4 um, 3
   * - ``wd_in[19]`` of checksum bank 3 (sram)
     - 190.4, 215.0 ps (+12.9%)
     - BUFx3, 139.6 um, 3
   * - ``hold22823/A`` (long)
     - 197.5, 218.4 ps (+10.6%)
     - BUFx4, 146.6 um, 4
   * - ``out_data[259]`` (medium)
     - 169.3, 183.4 ps (+8.3%)
     - BUFx3, 72.9 um, 1

Release 1.3 has no SRAM pin near the limit (the worst at 129.4 ps on the router's side) and six long-net pins near it, so it says little about the two classes that need the most. Its worst pin on the router's side is 190.5 ps, a data pin of group 1 on a short net, and the worst at sign-off is 182.5 ps.

The slow corner sets the margin. At the typical and fast corners release 1.3 has no pin near the limit. Release 1.2.1 reached +19.7% at the typical corner, but only at 150.9 ps (``wd_in[12]`` of checksum bank 2), and at most +6.6% above 175 ps. Every pin that the slow-corner router read within 193 ps stayed within 171.3 ps at sign-off's typical corner and 159.5 ps at its fast corner.

The present margin holds on release 1.2.1. No pin that the router read within 193 ps was above 217.6 ps at sign-off, while 29 pins that the router read between 193 and 227 ps were above 227 ps at sign-off.

Margin by class
~~~~~~~~~~~~~~~

The classes need 12.9% (long), 11.7% (SRAM), 7.7% (medium), 7.5% (drivers) and nothing (short). With two points of headroom, long and SRAM nets need 15% and 14%, medium nets and drivers 10%, and short nets none. The slew repair takes one margin for every net. 15% covers every class, and the setup repair's buffers below do not come from the margin. So we keep 15% (193 ps) for the repair, and ``recover(max_slew)`` keeps the same 193 ps, so that no Vt swap takes a pin past what the repair left. The route gate (``scripts/check_route.tcl``) still holds 227 ps on the router's extraction. A pin between 193 and 227 ps there can pass the gate and fail at sign-off, as 29 pins of release 1.2.1 would have. If the gate held 193 ps instead, release 1.3 would pass it in the functional mode with 2.5 ps to spare (the shift mode was not measured).

The setup repair's extra buffers
--------------------------------

``scripts/buffer_census.py`` counts the ``rebuffer*`` cells as the setup repair's, but most of them are made earlier. The timing-driven global placement runs its own repair and names its buffers the same way. At the end of global placement release 1.3 already has 11,932 of them against 8,121 without the limit. The later stages remove some and add others, and release 1.3 ends at 10,857.

We ran the flow from a clean checkout at THREADS=4 in scratch copies, not kept, each changing one setting. The copies with release 1.3's settings and with the limit taken out placed every cell of release 1.3 and of the earlier no-limit copy as they did, through the ECO round (release 1.3's copy through the recovery too). The recovery then failed in every changed copy (below), so all counts are of the ECO round.

.. list-table:: Repair cells at the end of the ECO round, and the router's slack there
   :header-rows: 1

   * - Flow
     - ``rebuffer*``
     - ``load_slew*``
     - Setup, hold WNS
   * - no limit, margin 0
     - 6,788, 545.8 um2
     - 350, 32.4 um2
     - +17.1, +6.1 ps
   * - limit lifted to 320 ps in global placement and in every setup repair, and slew repaired again after each setup repair
     - 8,330, 630.6 um2
     - 794, 68.4 um2
     - +11.4, +1.0 ps
   * - limit lifted to 320 ps in global placement only
     - 9,513, 721.0 um2
     - 764, 76.9 um2
     - +30.7, +7.1 ps
   * - limit, margin 0
     - 10,480, 792.8 um2
     - 968, 93.5 um2
     - +23.6, +1.4 ps
   * - limit, margin 15% (release 1.3)
     - 10,857, 751.7 um2
     - 578, 61.9 um2
     - +20.6, +6.8 ps

.. list-table:: The 4,069 extra ``rebuffer*`` cells of release 1.3 by cause, from the rows above
   :header-rows: 1

   * - Cause
     - Cells
     - Area
   * - the limit inside timing-driven global placement
     - 1,344
     - 30.7 um2
   * - the limit inside the setup repairs, placement to the ECO round
     - 1,183
     - 90.4 um2
   * - the rest (slew repair passes, the 320 ps limit now on the SRAM and port pins, a different placement)
     - 1,542
     - 84.8 um2
   * - the 15% margin, against margin 0
     - 377 more, but 41.1 um2 less
     - and 390 fewer ``load_slew*`` cells, 31.6 um2 less

The causes come from single runs whose effects interact, and a small change moves a run onto a different placement, so each figure can be off by a few hundred cells. The margin costs nothing. At margin 0 the slew repair buffers nets that meet the limit too narrowly by its own reckoning, and the two repairs together take 72.7 um2 more than at 15%.

The extra buffers are not on nets that the limit binds. In the no-limit layout (ECO round, router's extraction, slow corner) 30 nets have a load above 227 ps and 135 more have one between 193 and 227 ps. Those 316 pins, 263 of them SRAM inputs, are the slew repair's work, and release 1.3 has 228 more ``load_slew*`` cells than the no-limit copy. In contrast, the ``rebuffer*`` cells that release 1.3 adds are mostly inverters on short nets within the four groups:

.. list-table:: ``rebuffer*`` cells at the end of the ECO round, release 1.3 against no limit
   :header-rows: 1

   * - Where
     - No limit
     - Release 1.3
     - Change
   * - groups 0 to 3
     - 6,073
     - 9,781
     - +3,708
   * - checksum unit
     - 198
     - 371
     - +173
   * - inverters
     - 3,813
     - 6,952
     - +3,139
   * - driving 1 to 4 loads
     - 4,332
     - 7,709
     - +3,377
   * - driving under 20 um of wire
     - 2,272
     - 4,216
     - +1,944
   * - driving 20 to 100 um
     - 3,760
     - 6,467
     - +2,707
   * - driving 100 um or more
     - 756
     - 174
     - -582
   * - worst load under 100 ps
     - 5,153
     - 10,051
     - +4,898
   * - worst load 150 ps or more
     - 490
     - 2
     - -488

To tell buffering for slew from buffering for timing inside the setup repair, we ran release 1.3's placement stage twice from its own global placement. The second run lifted the limit to 320 ps only around the setup repair.

.. list-table:: Placement stage, setup repair with and without the limit
   :header-rows: 1

   * - Setup repair
     - Removed, inserted
     - ``rebuffer*`` after
     - Pins over 227, over 193 ps after
     - WNS
   * - with the 227 ps limit (release 1.3)
     - 4,107, 2,897
     - 11,013, 764.6 um2
     - 0, 0
     - +25.0 ps
   * - limit lifted
     - 5,162, 2,183
     - 9,179, 610.4 um2
     - 0, 12
     - +13.5 ps

Without the limit the repair removed more of the global placement's buffers and inserted fewer. This left no pin over 227 ps and 12 over 193 ps on placement estimates, which the next slew repair handles. So about 1,800 of the cells that the setup repair keeps at placement under the limit are not needed to hold it. We read this as the repair keeping slew legal by refusing moves that would pass the limit anywhere (removing a buffer, a smaller driver), not by buffering nets where slew is high.

Lifting the limit in global placement and in every setup repair, with the slew repair run again after each setup repair, saved 2,527 ``rebuffer*`` cells and 115 um2 of repair cells against release 1.3. Slew still held (no violation at 227 ps at the ECO round). But the ECO round ended at +11.4 ps of setup and +1.0 ps of hold at the router, against +20.6 and +6.8 ps, and the recovery failed on 10 new slew violations at 193 ps. It is not a fix as it stands.

What was not checked
--------------------

* The margin for SRAM and long nets rests on release 1.2.1 alone, because release 1.3 has no such pin near the limit. Release 1.2.1's layout came from sign-off's DEF, not from the flow's database.
* The classes are by wire length only. The margins are measured differences with headroom, not a bound.
* No copy of the flow was recovered. The recovery failed in all four changed copies. The copy with margin 0 failed on one endpoint at 34.78 ps against the 35 ps guard band. The no-limit copy failed on 2 new slew violations at 193 ps, where the earlier no-limit copy had recovered. The copy with the limit lifted in global placement failed on one endpoint at 32.22 ps, and the copy with it lifted in the setup repairs failed on 10 new slew violations. None of the copies was signed off.
* We tried to trace each extra buffer to the driver it serves in both layouts, but the repairs rebuild too much logic for the drivers to match, so that attribution was dropped. The tables above are per layout, not per net.
* The hold buffers and the leakage of the changed copies were not compared.
