Derivative ebu64: first synthesis, first full pass, closure and Vt recovery
===========================================================================

``ebu64`` is the one-lane block (plan, Derivative ebu64). This record holds its first synthesis against ``ebu``, its placement judged by path class, channel fill and congestion, its first full pass through routing, the ECO round, the Vt recovery, GDS and a whole sign-off run, the outline derived at its RTL freeze, and then its closure and Vt recovery for release 2.1. Up to the section Closure, every figure comes from the flow of commit 4473cea, whose ``ebu64`` layout has DEF ``fd5adedd44c2da8b`` and GDS ``c9d534270ca816d1``, unless a row says otherwise.

First synthesis
---------------

Both blocks were synthesized from the RTL of commit 827dce6 at 709 ps (``make TOP=ebu64 synth``, and ``make synth CLK_PERIOD=709`` into a folder of its own for ``ebu``):

.. list-table::
   :header-rows: 1

   * - Block
     - Cells
     - Registers
     - Cell area (um2)
     - With macros (um2)
     - Worst slack, ideal (ps)
   * - ``ebu``
     - 64,832
     - 16,967
     - 10,414
     - 34,290
     - not kept
   * - ``ebu64``
     - 52,104
     - 15,805
     - 8,326
     - 32,202
     - -106.5
   * - ratio
     - 0.80
     - 0.93
     - 0.80
     - 0.94
     -

One lane removes half the multipliers with their operand, digit and partial-sum registers. The accumulators, the result slots, the beat chain, the checksum path and the window keep their width, so the registers fall by only 7%. ``ebu``'s own synthesis at 667 ps, which release 2.0 is built from, gives 66,199 cells; its netlist came out byte for byte as before the derivative's changes.

Placement
---------

The floorplan takes the macro field of ``ebu`` with 19 um group channels (plan, Derivative ebu64). ``make TOP=ebu64 placed-classes`` times the placed database at each corner in a session of its own, with ideal clocks, wires estimated from the placement, scan flops and clock gates in, and the SDC's 5% derate and uncertainty. Every class met setup at every corner, the worst at the slow corner being the lookup inputs at +21.9 ps (``lk_valid`` into the skid control), then accumulate at +30.1 ps and ``lk_ready`` at +31.0 ps. The full table stands under Slack by class below. Hold was not judged here, since the tree and its repair come later.

``make TOP=ebu64 channel-fill`` gives the standard cells in each slab between the macro columns over the rows there:

.. list-table::
   :header-rows: 1

   * - Slab
     - Width (um)
     - ``ebu64`` fill
     - ``ebu`` fill
   * - west strip
     - 18.00
     - 9.4%
     - 4.6%
   * - group 3 channel
     - 15.00 (16.48)
     - 37.2%
     - 56.3%
   * - group 2 channel
     - 15.00 (16.48)
     - 65.1%
     - 64.6%
   * - group 1 channel
     - 15.00 (16.48)
     - 58.2%
     - 62.9%
   * - group 0 channel
     - 15.00 (16.48)
     - 60.4%
     - 61.8%
   * - checksum channel
     - 6.00
     - 62.7%
     - 64.4%
   * - east strip
     - 16.00
     - 46.2%
     - 44.2%

The channels hold the lane as densely as ``ebu``'s hold two, below the placement density of 70%. Group 3's channel is the emptiest because the lookup strip and the window sit west of it. The estimated congestion of the placement (``make TOP=ebu64 doc-pictures``) shows the channels between about 30% and 60% and no hot spot outside the macros, which show their own blockage of the lower layers:

.. image:: ../doc/images/ebu64_congestion.png
   :width: 600

After the clock tree, global routing used 19.6% of the tracks on M2 to M7 and left 14 gcell edges one track over their adjusted capacity, all with free tracks. The tightest area, at (226.9, 90.1) um beside group 0's channel, was at 107% of what detailed routing can fill, and 0.5% of the die was above 100%. Detailed routing and the ECO round ended with 0 violations.

First full pass
---------------

``make TOP=ebu64 recover gds`` ran every stage of ``ebu``'s flow: scan (16 chains, 15 of 1,048 to 1,049 flops on ``clk`` and one on ``pclk``), the spare islands (74 islands, 962 cells; an earlier version of this record said 75 and 975), placement, the clock tree, routing, the ECO round and the Vt recovery. The stages' own figures at the slow corner (setup) and the fast corner (hold), in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - placement
     - +21.9
     - 0
     - 
   * - clock tree, repaired
     - +5.4
     - 0
     - +8.0
   * - routing
     - +11.1
     - 0
     - -53.2 (repaired in the ECO round)
   * - ECO round
     - -6.7
     - -9.9
     - +8.1
   * - Vt recovery
     - -6.7
     - -10.0
     - +7.8

The ECO round's hold repair on the lookup inputs took the setup of ``lk_valid`` into the skid control below zero at the router, and the recovery kept it there. The recovered layout has 65,148 logic cells (SLVT 3.6%, LVT 15.5%, RVT 80.9% by count) and 8,921 tap and end cells.

``signoff run signoff/ebu64.toml -j 8 --record`` on that layout, both modes at three corners, gave:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 285 s
           fail setup/func/SS: -0.002766 ns (at least 0), lk_valid to u_ebu.u_lookup_in.write_index$_SDFFE_PP0P_/D; 2 of 33929 endpoints miss, by 0.003166 ns in all
   PASS  power        4 of 4 items passed, 777 s
   PASS  ir           2 of 2 items passed, 906 s
   PASS  drc          3 of 3 items passed, 1249 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  gatesim      24 of 24 items passed, 1539 s
   SIGNOFF FAIL ebu64 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item, by class, is the lookup inputs: setup at the slow corner, 2 endpoints, -2.8 ps and -3.2 ps in all. It stands in the list of open items. The worst path splits as follows: the budget's reference register clocks at 352.5 ps, ``write_index`` at 296.3 ps, 56 ps earlier; the data takes 130.9 ps in cells and 8.8 ps in wires behind the RVT port buffer; the derate on the two clock paths takes 32.4 ps, the uncertainty 21 ps and the RVT scan flop's setup time 33.8 ps. The plan's lookup window (under Speed grades) names the levers: the lookup registers are SLVT in ``ebu`` for this reason, and ``write_index`` is a control register of the same skid that the list of SLVT registers does not cover yet. The section Closure below takes this up.

The other figures of the run: hold +6.4 ps at the fast corner, shift mode setup +475.1 ps; port register skew 23.9 ps at the slow corner against 35.45 ps; clock slew 39.7 ps; power 139.1 mW in the workload at the typical corner (91.5 mW of it the SRAMs' estimate), against 173.2 mW for ``ebu`` at the same clock; static drop 1.58% on VDD and 1.50% on VSS (estimates); bench 1.000 rows per cycle and a worst latency of 16 cycles; coverage 100% of lines and branches; mutants 93% and 90% (control); equivalence, crossings, DRC (120 of 600 windows) and LVS passed.

The miss was then listed in ``tb/pending``, and the bench gained its look-ahead part (Verification, One lane). The whole run ``signoff run signoff/ebu64.toml -j 8`` on the same layout at commit 27e4dc4 compared every figure with the record above and gave ``SIGNOFF OPEN ebu64 (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults``, with mutants now at 28 of 30 and 19 of 20 (control). ``make gds ebu64 signoff-ebu64`` in a clean clone of commit 7dbbf9a rebuilt the layout byte for byte (DEF ``fd5adedd44c2da8b``, GDS ``c9d534270ca816d1``), gave the same verdict and passed the own checks in 37 minutes.

An earlier whole run on the same layout (flow of commit 9c73dfb) still had the two-lane bench. It showed the failing case of the review's D2: the bench check failed with ``fail dut: ebu64 must stand once, as dut; found: none``, gate simulation, power and IR drop could not run, and the throughput goal passed at 1.955, the two-lane block's figure. Its layout checks agreed with the run above.

Slack by class
--------------

Setup slack at three corners after placement (ideal clocks) and after routing (sign-off's run above, ``make TOP=ebu64 path-classes PATH_CLASSES_RUN=build/ebu64-signoff PATH_CLASSES_PERIOD=709``), and hold at the fast corner after routing, in ps, worst first at the slow corner after routing:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed SS / TT / FF
     - Routed SS / TT / FF
     - Routed hold FF
   * - lookup inputs
     - 116
     - +21.9 / +73.9 / +104.2
     - -2.8 / +64.4 / +98.6
     - +12.6
   * - multiply
     - 2,973
     - +52.7 / +240.7 / +341.2
     - +23.0 / +219.8 / +326.9
     - +8.6
   * - accumulate and result
     - 6,176
     - +30.1 / +197.7 / +290.5
     - +25.6 / +206.2 / +302.0
     - +13.7
   * - fill write data
     - 2,176
     - +118.5 / +263.4 / +344.6
     - +27.1 / +198.0 / +291.3
     - +26.9
   * - checksum path
     - 966
     - +59.9 / +239.9 / +312.2
     - +29.9 / +235.3 / +286.6
     - +10.8
   * - fill inputs
     - 1,103
     - +103.4 / +178.1 / +228.6
     - +31.2 / +118.7 / +168.9
     - +7.8
   * - result chain
     - 3,143
     - +87.4 / +250.7 / +332.6
     - +34.8 / +226.6 / +329.9
     - +6.6
   * - out_ready
     - 6
     - +144.7 / +226.1 / +264.4
     - +35.0 / +146.1 / +205.7
     - +40.6
   * - bank controls
     - 235
     - +89.3 / +267.8 / +357.4
     - +39.0 / +231.0 / +335.6
     - +30.7
   * - window and fill order
     - 96
     - +87.7 / +249.1 / +371.3
     - +39.2 / +228.9 / +333.1
     - +31.8
   * - select loop
     - 152
     - +60.6 / +259.4 / +354.4
     - +39.8 / +234.6 / +338.5
     - +35.9
   * - weights and Booth digits
     - 213
     - +105.3 / +257.8 / +348.0
     - +41.1 / +239.4 / +346.5
     - +25.1
   * - crossbar
     - 512
     - +135.4 / +267.3 / +316.7
     - +44.7 / +236.2 / +313.6
     - +67.7
   * - clock gate enables
     - 44
     - +250.6 / +379.6 / +450.1
     - +45.1 / +238.0 / +339.1
     - +88.5
   * - scan shift
     - 15,812
     - +65.9 / +131.0 / +167.0
     - +56.2 / +131.7 / +175.5
     - +6.4
   * - ``lk_ready``
     - 1
     - +31.0 / +81.6 / +108.7
     - +67.8 / +112.1 / +138.7
     - +66.4
   * - output data
     - 524
     - +80.9 / +179.4 / +231.8
     - +69.0 / +172.0 / +222.4
     - +59.4
   * - resets
     - 36
     - +181.0 / +320.8 / +389.8
     - +71.0 / +274.7 / +373.9
     - +16.6
   * - ``fill_ready``
     - 1
     - +45.6 / +125.7 / +172.4
     - +80.3 / +160.9 / +208.1
     - +101.4
   * - APB ports
     - 91
     - +1,063 / +1,525 / +1,783
     - +985 / +1,483 / +1,757
     - +8.5

The crossings between the clocks keep over 470 ps at every corner. The classes of the scan shift paths are those of the functional mode, in which scan is held off.

RTL freeze and outline
----------------------

Inside the block no class came within 23 ps of its setup limit at the slow corner, and the one miss sits at a port, where the clock tree and the padding decide it, so the full pass called for no RTL change. The derivative's RTL is frozen at commit 80c3d42 and its outline is fixed in the flow settings: die 294.786 x 190.620 um (56,192 um2), core 290.466 x 186.300 um (54,113.8 um2), 63.0% starting utilization, aspect ratio 1.546, 19 um group channels (derivation in the plan, Derivative ebu64). Fixing it rebuilt the same layout byte for byte.

.. image:: ../doc/images/ebu64_units.png
   :width: 600

Closure
-------

The first full pass missed by 2.8 ps on ``lk_valid`` into the skid's ``write_index``, and the path showed four causes. The skid's control registers (``write_index``, ``used`` and ``ready``) were RVT scan flops with 33.8 ps of setup time, while the lookup registers beside them are SLVT for that reason. The register was clocked 56 ps before the budget's reference register at the slow corner, but 24 ps after it at the fast corner: the reference sits behind a clock gate and three buffers, which scale differently between the corners from the free branch that clocks the skid's control. The 5% derate on both clock paths took 32.4 ps. Finally, the ECO round's hold repair had slowed the shared input buffer of ``lk_valid`` from BUFx3 SLVT to BUFx2 RVT to pad ``ready`` for hold, which cost ``write_index`` 23 ps of setup (router: +16.7 ps after routing, -6.7 ps after the ECO round).

Moving the control registers' clock later was not taken. Every ps of delay added on their clock buys about 2 ps of setup at the slow corner and costs 1 ps of hold at the fast one, and the hold then has to be padded back at about 1.7 to 2.6 ps of setup per ps, so the window between the two checks hardly widens. Less insertion delay would help by a tenth of what it saves, as in ``ebu`` (plan, The lookup window). The two changes below act on the flop and on the repair. The flow settings select them for ``ebu64`` only, so that ``ebu``'s release 2.0 layout rebuilds unchanged (DEF ``6b1a9476bf62d0a4``, checked after each change):

* Commit 9a72005: the skid's control registers stay SLVT, like the lookup registers, through placement, every hold repair and the recovery (``place(slvt_registers)``, ``recover(keep)``). The hold repair no longer resizes the cone of ``lk_valid`` (13 cells, ``hold(guarded_inputs)``), and its first registers are padded for hold at their own pins with small SLVT buffers while their setup keeps 10 ps (``hold(guarded_setup)``). After the ECO round the router reads the four ends at +12.3 ps of setup (``ready``) and at least +9.7 ps of hold.
* The whole run on that layout, ``signoff run signoff/ebu64.toml -j 8 --record``, passed every check but slack, which failed only on the stale row in ``tb/pending`` (nothing failed under it). Hold at the fast corner was +2.0 ps, from ``scan_in[1]`` into the chain head ``u_out.out_tag[7]``, where the router read +11.1 ps. That head hangs alone on a BUFx4 at the end of a 38 fF clock wire, which sign-off's extraction made 11.5 ps slower than the router. Commit 71875c0 pads the heads behind ``scan_in`` to 20 ps of hold at the router in the ECO round (``hold(scan_inputs)``). Their budget is half a period, so this costs no setup. The router then read +26.2 ps there.

With 71875c0's flow the router reads +12.3 ps of setup and +8.0 ps of hold after the ECO round, with 0 detailed-routing violations. The global route left 17 gcell edges one track over their adjusted capacity, all with free tracks. The closed point, the ECO round's database, was judged by sign-off's layout, timing and logic checks on it (``signoff run signoff/ebu64.toml -j 4 -D point=eco --only design,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,grid,routing,power,ir,equiv,rtl,structure,crossings``), all 18 of which passed: setup +19.7 ps at the slow corner (``ready``), hold +6.9 ps at the fast corner (scan into group 2's result chain), port register skew 26.0 ps against 35.45 ps, clock slew 32.3 ps, static drop 1.65% on VDD and 1.60% on VSS. DRC and LVS were not run on the closed point, since the GDS is written from the recovered database. The two differ only in cell masters of the same footprint.

The recovery then took the closed point from 13.0% SLVT to 3.6% and typical logic leakage from 164.4 to 71.5 uW (Vt report of ``ebu64``, ``runs/vt_report_ebu64.rst``), and its own check passed at +12.3 ps of setup and +8.1 ps of hold. The row was removed from ``tb/pending``, and the whole run on the recovered layout, ``signoff run signoff/ebu64.toml -j 8 --record`` at commit 71875c0, gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 239 s
   PASS  ir           2 of 2 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1441 s
   PASS  gatesim      24 of 24 items passed, 1596 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ebu64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its GDS was written before the hand-off views named the GDS writer's structures after the block (integration notes, Hand-off views of ebu64). The release run of release 2.1, ``make signoff`` in a clean clone of commit e0b492d with an empty build folder and HOME, rebuilt this layout byte for byte (DEF ``b6537f7a9b37a968``) with the renamed GDS (``8ca95d577263e78f``) and signed it off with the release bars, the committed views compared and every figure within the record of the run above, and ran the own checks and the hand-off views of both blocks with the name check, in 106 minutes:

.. code-block:: text

   SIGNOFF PASS ebu64: 30 passed; not applicable: frozen, antenna, levels, faults
   VIEW NAMES PASS: ebu, ebu64 define no name in common beyond the kit's cells and macros

Before and after
----------------

The first full pass is the recovered layout of commit 4473cea. The closed point is the ECO round's database of commit 71875c0, and the recovered point is its Vt recovery. Slack comes from sign-off's runs above (``make TOP=ebu64 path-classes``); cells, area, the mix and leakage come from ``scripts/vt_report.py`` on each DEF (the first full pass's closed point was rebuilt from 4473cea for it, DEF ``fd5adedd44c2da8b`` again). Power and IR drop are sign-off's, and they are estimates because the SRAMs have typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Closed
     - Recovered
   * - setup, slow corner (ps)
     - -2.8 (``write_index``)
     - +19.7 (``ready``)
     - +17.4 (group 2 result slot)
   * - hold, fast corner (ps)
     - +6.4
     - +6.9
     - +6.9
   * - logic cells (spares)
     - 65,148 (962)
     - 65,512 (962)
     - 65,512 (962)
   * - cell area (um2)
     - 11,184.5
     - 11,255.0
     - 11,255.0
   * - SLVT / LVT / RVT by count
     - 3.6 / 15.5 / 80.9%
     - 13.0 / 18.3 / 68.7%
     - 3.6 / 15.6 / 80.8%
   * - SLVT / LVT / RVT by area
     - 2.9 / 14.3 / 82.8%
     - 8.7 / 18.4 / 73.0%
     - 2.7 / 14.4 / 82.8%
   * - logic leakage, typical (uW)
     - 71.5
     - 164.4
     - 71.5
   * - workload power (mW, estimate)
     - 139.1
     - 141.1
     - 140.1
   * - static drop VDD / VSS (estimate)
     - 1.58 / 1.50%
     - 1.65 / 1.60%
     - 1.61 / 1.55%
   * - port register skew (ps)
     - 23.9
     - 26.0
     - 25.9
   * - clock slew (ps)
     - 39.7
     - 32.3
     - 32.3

By class, setup at the slow, typical and fast corners and hold at the fast corner, in ps, worst first at the slow corner on the recovered point:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, first full pass
     - Setup, closed
     - Setup, recovered
     - Hold FF, first / closed / recovered
   * - accumulate and result
     - +25.6 / +206.2 / +302.0
     - +30.3 / +210.2 / +302.0
     - +17.4 / +196.0 / +294.8
     - +13.7 / +9.3 / +9.2
   * - fill write data
     - +27.1 / +198.0 / +291.3
     - +39.7 / +205.6 / +291.8
     - +20.9 / +190.6 / +284.0
     - +26.9 / +26.7 / +27.7
   * - lookup inputs
     - -2.8 / +64.4 / +98.6
     - +19.7 / +75.1 / +108.0
     - +21.0 / +74.9 / +107.5
     - +12.6 / +9.0 / +13.6
   * - checksum path
     - +29.9 / +235.3 / +286.6
     - +29.8 / +246.5 / +289.3
     - +26.0 / +207.1 / +278.3
     - +10.8 / +10.9 / +10.8
   * - fill inputs
     - +31.2 / +118.7 / +168.9
     - +25.2 / +119.7 / +172.0
     - +26.5 / +119.6 / +171.5
     - +7.8 / +9.6 / +7.9
   * - out_ready
     - +35.0 / +146.1 / +205.7
     - +27.5 / +142.2 / +205.0
     - +28.9 / +142.1 / +204.6
     - +40.6 / +33.9 / +33.2
   * - multiply
     - +23.0 / +219.8 / +326.9
     - +31.8 / +228.5 / +333.9
     - +30.9 / +227.4 / +332.4
     - +8.6 / +9.6 / +10.7
   * - window and fill order
     - +39.2 / +228.9 / +333.1
     - +57.9 / +247.5 / +339.8
     - +37.8 / +225.1 / +329.0
     - +31.8 / +32.6 / +32.6
   * - result chain
     - +34.8 / +226.6 / +329.9
     - +84.7 / +250.3 / +324.3
     - +38.0 / +206.3 / +295.6
     - +6.6 / +7.0 / +7.0
   * - weights and Booth digits
     - +41.1 / +239.4 / +346.5
     - +95.2 / +269.4 / +359.6
     - +38.3 / +227.8 / +337.4
     - +25.1 / +18.0 / +15.6
   * - crossbar
     - +44.7 / +236.2 / +313.6
     - +119.0 / +267.1 / +306.6
     - +38.3 / +230.2 / +306.4
     - +67.7 / +62.7 / +79.1
   * - bank controls
     - +39.0 / +231.0 / +335.6
     - +71.5 / +254.2 / +351.4
     - +39.3 / +230.5 / +339.5
     - +30.7 / +26.6 / +36.0
   * - scan shift
     - +56.2 / +131.7 / +175.5
     - +80.0 / +146.3 / +184.2
     - +39.5 / +123.9 / +172.0
     - +6.4 / +6.9 / +6.9
   * - select loop
     - +39.8 / +234.6 / +338.5
     - +50.1 / +233.1 / +334.6
     - +42.4 / +229.1 / +332.3
     - +35.9 / +34.2 / +34.2
   * - lookup ready
     - +67.8 / +112.1 / +138.7
     - +57.4 / +100.0 / +124.6
     - +56.1 / +100.2 / +125.1
     - +66.4 / +66.2 / +67.2
   * - other
     - +51.8 / +260.5 / +376.2
     - +113.8 / +286.4 / +380.2
     - +59.1 / +259.1 / +366.6
     - +26.6 / +21.4 / +21.4
   * - fill ready
     - +80.3 / +160.9 / +208.1
     - +126.0 / +187.3 / +221.1
     - +67.8 / +154.8 / +202.6
     - +101.4 / +86.3 / +103.7
   * - output data
     - +69.0 / +172.0 / +222.4
     - +100.6 / +190.4 / +240.3
     - +75.5 / +174.1 / +231.4
     - +59.4 / +55.6 / +56.1
   * - clock gate enables
     - +45.1 / +238.0 / +339.1
     - +150.6 / +314.1 / +391.7
     - +113.0 / +280.0 / +371.5
     - +88.5 / +89.5 / +89.2
   * - resets
     - +71.0 / +274.7 / +373.9
     - +183.7 / +335.3 / +419.3
     - +139.2 / +312.2 / +406.9
     - +16.6 / +16.6 / +16.6
   * - pclk to clk crossing
     - +475.1 / +559.3 / +603.2
     - +480.9 / +563.5 / +605.9
     - +480.9 / +563.5 / +605.9
     - - / - / -
   * - clk to pclk crossing
     - +566.0 / +617.5 / +644.5
     - +592.6 / +632.4 / +653.3
     - +566.8 / +617.9 / +644.7
     - - / - / -
   * - APB ports
     - +985.1 / +1,483 / +1,757
     - +1,067 / +1,528 / +1,785
     - +983.5 / +1,482 / +1,758
     - +8.5 / +8.4 / +8.4

The lookup inputs gained 22.5 ps at the slow corner. The classes inside the block moved by up to 20 ps either way, as the tree and the repairs were built again. Every class keeps at least +17.4 ps of setup at the slow corner and +6.9 ps of hold at the fast corner on the recovered point.

Not done
--------

The DRC ran on a sample of windows (120 of 600), the kit has no antenna rules, the SRAMs are typical-only black boxes, and power and IR drop are estimates. DRC and LVS were run on the recovered point only. The lookup inputs still have the narrowest window of any path, and the margins of the two changes were set from this one layout.
