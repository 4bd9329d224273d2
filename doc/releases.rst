Release history
===============

Every release is the whole of each block at full size, from RTL to GDS and the hand-off views, and is named by its release commit. That commit records the release run, in which ``make signoff`` rebuilt the block from a clean checkout with an empty build folder and signed it off with the release bars (``--release``). The checkout of the release run differs from the release commit in documents only.

.. list-table::
   :header-rows: 1

   * - Release
     - Release commit
     - Whole sign-off run
     - Release run
   * - 1.0
     - b8a3a46
     - fifth run, recovered layout of commit 933cd93
     - checkout of commit 979dac8, 70 minutes
   * - 1.0.1
     - c1645e8
     - sixth run, recovered layout of commit 18997f5
     - checkout of commit b16533e, 37 minutes
   * - 1.1
     - 70c7a07
     - seventh run, layout of commit 4aad7fd
     - checkout of commit c95269d, 75 minutes
   * - 1.2
     - 800d6dc
     - eighth run, recovered layout of commit 919827c
     - checkout of commit 381a6c9, 42 minutes
   * - 1.2.1
     - 8a22a5b
     - ninth run, ECO layout of commit e32776c
     - checkout of commit f3a9c02, 91 minutes
   * - 1.3
     - 763cddc
     - tenth run, recovered layout of commit 74e8aac
     - checkout of commit 669f55f, 39 minutes
   * - 1.4
     - b94543f
     - fifteenth run, recovered layout of commit 74f5a26
     - checkout of commit 788b8ff, 37 minutes
   * - 2.0
     - 11c78d9
     - sixteenth (1.5 GHz) and seventeenth (1.41 GHz) runs, recovered layout of commit 1b4bfd3
     - checkout of commit b287771, 65 minutes
   * - 2.1
     - e0b492d
     - ``ebu``: as release 2.0; ``ebu64``: whole run on the recovered layout of commit 71875c0
     - checkout of commit e0b492d, 106 minutes

The verdict lines below are copied from the run records (Whole sign-off, with a section for each run).

Release 1.0
-----------

The first release, with release commit b8a3a46, holds the RTL frozen at commit 2b3899a with the timing change of commit a7f42f0, which leaves the ports' behaviour as it was, the reference model and the testbench, the constraints of both modes, and the flow from synthesis through floorplan, scan, power grid, placement, clock tree, routing, the ECO round, Vt recovery and GDS. The final netlist is proven equal to the RTL, and the scan, reset and Vt checks of our own, the hand-off views with their read-back and manifest, and the integration notes came with it.

The fifth whole sign-off run passed every check that applies on the recovered layout of commit 933cd93 (``--record``, 65 minutes):

.. code-block:: text

   SIGNOFF PASS ebu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run rebuilt the same recovered DEF byte for byte, found every recorded figure within its tolerance and the committed LEF and Liberty models equal to the rebuilt ones, and passed the own checks and the hand-off read-back with its bad case. The lock comparison had nothing to compare in that clone.

.. code-block:: text

   SIGNOFF PASS ebu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Release 1.0.1
-------------

Release 1.0.1, with release commit c1645e8, kept the RTL, model and bench of release 1.0 and changed the flow, the hand-off and the documents. Each change has its record in the run records:

* The plan derives the 25 ps guard band once, from the 14.5 ps by which sign-off's extraction read a long-wire path below the router.
* The router's own power recovery was tried and kept no change, so the Vt recovery keeps its own swap engine, which now swaps and times the registers too (Vt recovery record).
* The clock of the lookup registers was measured. Midway between early and late it lies within 1 ps of the mean at both corners, and the 47 ps that setup lost at the slow corner is the derate on the clock path that they do not share with the reference register. The routing stage now counts its port budgets from its estimated wires and leaves input hold to the ECO round. This took the lookup inputs from 136 hold buffers to 99 and the slow-corner setup from +8.4 to +19.3 ps (clock tree record).
* The core straps reach the ``VDD`` rail above the upper SRAMs, which had lost two thirds of its vias, and the ``VDD`` drop fell from 2.56% to 1.91% (power grid record).
* The GDS is written without time stamps, and ``make gds-repeat`` checks that a second build gives the same bytes.
* The hand-off carries Liberty models of the scan shift mode at the three corners, and the manifest carries sign-off's whole verdict line.
* The README opens with the placement coloured by unit.

The sixth whole sign-off run passed every check that applies on the recovered layout of commit 18997f5 (``--record``, 27 minutes):

.. code-block:: text

   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

In the release run the lock item compared the limits, the RTL, the bench and the model with the locked ones. The recovered DEF and the GDS came out byte for byte equal to those of the sixth run, the GDS repeat passed, and every own check passed on its input and failed on its bad input.

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1
-----------

Release 1.1, with release commit 70c7a07, added the APB register ``CTRL`` at 0x008, whose bit ``CHECK_ENABLE`` turns the checksum check off (Interface specification, section Check enable). In release 1.0.1 an access to 0x008 gets ``apb_pslverr``. The bit is 1 after an APB reset, so software written for release 1.0.1 sees the same results.

The register was made by a functional ECO on the recovered layout of release 1.0.1, and the sources of release 1.0.1 stayed as they were. The RTL, model and bench changes were patches in ``eco/``, which make applied to a copy. ``make eco-ctrl`` placed the 20 new cells in runs of fillers of their width, so no cell moved and none was removed, and routed only the 49 changed nets. No pin, outline, pin position, layer or supply changed, and the LEF abstract differed only in the obstruction shapes of the new cells and their wires. The new flops went onto chains of their own clock. ``CTRL`` followed ``u_apb.pready_q`` in chain 15, the two synchronizer flops followed ``u_check.mismatch`` in chain 6, and ``u_group1.skid_entry0[46]`` moved from chain 6 to chain 4 to keep the chains balanced. The run record of the ECO gives the new gates, the paths through them and the chain lengths (run records, Functional ECO of release 1.1).

The bench gained tests of both settings with failing bags, of changes in mid-traffic, of each reset alone with the bit at 0 and of a ``CTRL`` access in the first cycle after each reset. Their first version found that the specification set ``CTRL`` one ``pclk`` edge too early after an APB reset, and the specification was corrected. The committed views in ``views/`` became those of release 1.1, and the Vt report gained a third point for it.

Its own sign-off configuration (``signoff/ebu_eco.toml``) held the ECO to the same limits, compared its layout with that of release 1.0.1 in a ``[frozen]`` table, and held it to at most 100 added cells and none moved. The seventh whole sign-off run passed every check that applies on the ECO's layout of commit 4aad7fd (``--record``, 24 minutes):

.. code-block:: text

   figures: cells_added=20 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
   SIGNOFF PASS ebu_eco: 30 passed; not applicable: antenna, levels, faults, record

The release run rebuilt release 1.0.1 and then the ECO, and signed off both. Both layouts and both GDS files came out byte for byte equal to those of the main build, every recorded figure was within its tolerance, and every own check passed on both releases and failed on its bad input.

.. code-block:: text

   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebu_eco: 31 passed; not applicable: antenna, levels, faults

These points stayed open in release 1.1. The functional patch was written by hand as a change of the old next states, because no tool derives one, and it rests on the equivalence proofs and the bench. The 104 fillers that gave way to the new cells are named in the ECO's own record and not in the ``[frozen]`` table, because sign-off's placement comparison passes over fillers and fails an entry that matches no change. The model's self-test had no case for ``CTRL``, and the checks seen failing on bad inputs ran on release 1.0.1, not again on the ECO.

Release 1.2
-----------

Release 1.2 is a new spin of the whole block, as before the next tapeout of its chip. ``CTRL`` is now part of the RTL, the model and the bench, which are byte for byte the patched copy of release 1.1, and no other line of them changed. ``eco/``, the ECO stage of release 1.1 and its sign-off configuration left the build, so ``make signoff`` and CI sign off and check one design again. The model's self-test gained a ``CTRL`` case.

The layout gained 80 islands of spare cells for later metal-only changes, 1,040 cells in all (Implementation plan, section Spare cells). A new stage inserts them after global placement, which became a stage of its own, and they keep their places to the GDS. The spare check holds the placed and the final layout to the stage's record and to the 25 um reach, and the spare table goes into the hand-off. The run record of the spares compares the layout with and without them (run records, Spare cells).

The spin went from synthesis of the merged RTL to GDS with the outline, pin map, floorplan and flow of release 1.1. Two settings changed on the way. The Vt recovery keeps the output port buffers, because the buffer of ``out_valid`` stood 110 um from its pin and broke the recovery's own slew check at LVT. Its setup guard rose from 25 to 35 ps, because sign-off read group 3's accumulate path 15.1 ps below the router, at +9.9 ps (Implementation plan, section Vt plan).

The eighth whole sign-off run passed every check that applies on the recovered layout of commit 919827c (``--record``, 35 minutes). The spares needed no entry in the configuration:

.. code-block:: text

   setup_slack_ns=0.022293 hold_slack_ns=0.007506 power_mw=172.59
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against release 1.1, setup at the slow corner rose from +20.5 to +22.3 ps and hold at the fast corner from +4.7 to +7.5 ps. The run records compare the other figures (Whole sign-off, section Eighth run). The release run, ``make signoff`` in a clean clone of commit 381a6c9, rebuilt the same DEF and GDS byte for byte and signed them off with the release bars and the lock compared. The own checks and the hand-off read-back passed, and each failed on its bad input:

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults

Releases 1.0.1 and 1.1 remain buildable from their release commits, c1645e8 and 70c7a07, as described below.

Release 1.2.1
-------------

Release 1.2.1, with release commit 8a22a5b, adds bit 1 of ``CTRL``, ``FORCE_MISMATCH``, which makes every checked bag fail so that software can test its error path in the field (Interface specification, section Forced mismatch). It was made in the metal and via layers alone, from 13 spare cells of islands 01 and 72, on the recovered layout of release 1.2, so it also tried the spare plan on a real change (run records, Metal-only ECO of release 1.2.1).

The sources of release 1.2 stay as they are, and ``make`` still rebuilds its database. The RTL, model and bench changes are patches in ``eco/``, which make applies to a copy in ``build/ebu_eco/src``, and ``make eco-force`` runs the ECO on release 1.2's recovered database. Its configuration, ``signoff/ebu_eco.toml``, includes the same locked limits, compares the layout with release 1.2's in a ``[frozen]`` table that keeps ports, pins, pin order, outline, placement and base layers, and holds it to no cell added, removed, moved or resized and at most 35 rerouted nets. ``make eco-layers`` compares the GDS with release 1.2's layer by layer and allows only M1 to M7 and V1 to V6 to differ. The committed views in ``views/`` are now those of release 1.2.1, which that configuration compares, and the Vt report gains the ECO's point.

The ninth whole sign-off run passed every check that applies on the ECO's layout of commit e32776c, with the configuration of commit 412b671 (``--record``, 34 minutes). An earlier attempt on the same layout failed on the bench, which was not yet patched, and on one crossing entry (run records, Whole sign-off, section Ninth run):

.. code-block:: text

   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29
   setup_slack_ns=0.022293 hold_slack_ns=0.007506 power_mw=172.6
   SIGNOFF PASS ebu_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup and hold at both corners and in both modes are those of release 1.2 within 0.3 ps. Only the hold of ``pclk`` moved, from +13.3 to +10.2 ps at the fast corner, now on ``apb_pwdata[1]`` into the new register.

The release run, ``make signoff`` in a clean clone of commit f3a9c02 with an empty build folder and HOME, rebuilt release 1.2 and then the ECO, and exited 0 in 91 minutes. Both DEFs and both GDS files came out byte for byte equal to those of the main build (GDS ``cf94ae50c1fe6f71`` for release 1.2, ``f71490a78aa4d685`` for release 1.2.1). Both configurations ran with the release bars, the lock compared and every recorded figure within its tolerance:

.. code-block:: text

   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebu_eco: 31 passed; not applicable: antenna, levels, faults

Release 1.2's configuration no longer compares the committed views, which are now release 1.2.1's, so its rebuilt check has nothing to judge. The own checks of both releases passed, each check on its bad input failed as it should, the GDS layer comparison passed with M2 to M7 and V1 to V6 changed and failed on the moved cell, and the hand-off views of both releases were built, read back and listed in their manifests with their verdict lines.

Release 1.2 itself is rebuilt by the same ``make signoff``, as before. Releases 1.0.1 and 1.1 remain buildable from their release commits, c1645e8 and 70c7a07.

Release 1.3
-----------

Release 1.3, with release commit 763cddc, is a full spin of release 1.2.1, from synthesis to GDS.

* Sources. The RTL, model and bench that release 1.2.1's patches made are now the sources, so ``CTRL`` with ``CHECK_ENABLE`` and ``FORCE_MISMATCH`` is plain RTL (``u_apb.force_mismatch_q``, with its own synchronizer into ``u_check``). The ECO stage of release 1.2.1, its patches, its make file and its sign-off configuration left the build. The equivalence tool now proves the layout's netlist as it is, and sign-off's configuration names the new register's crossing by its own name.
* SRAM input slew. The boundary constraints limit every pin to 227 ps, the end of the macros' timing tables, and every repairing stage keeps 15% of it in hand. The worst SRAM input at the slow corner went from 454.8 to 129.4 ps, and none is over 227 ps at any corner (run records, SRAM input slew).
* Clock gates. They are LVT, like the clock buffers, and kept so after the tree, so that gated and free branches scale alike between the corners. The ECO round's hold repair keeps 20 ps of setup.
* Spare islands. The islands of ``u_check`` and ``u_issue`` stand at anchors found from the global placement, beside ``u_out``'s error registers and the bank address stage. The spare check reports the cover's depth (run records, Spare cells, section Release 1.3).
* Scan and hold. The chains are cut with each synchronizer's second stage counted, and ordered again by clock arrival once the tree is built. The hold buffers of the three repairing stages are sorted by class and cause (``make hold-classes``). They went from 5,601 to 5,335, those on scan links from 413 to 243 (run records, Hold buffers).
* Views and reports. The committed views are release 1.3's, the Vt report holds its closed and recovered points with the earlier releases' points beside them, and the hand-off SDC carries the slew limit.

The tenth whole sign-off run passed every check that applies on the recovered layout of commit 74e8aac's flow (``--record``, 32 minutes, run records, Whole sign-off, section Tenth run):

.. code-block:: text

   setup_slack_ns=0.021916 hold_slack_ns=0.007323 power_mw=173.955
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup at the slow corner is 0.4 ps below release 1.2.1's, hold at the fast corner 0.2 ps below, and shift setup 2.6 ps below, all within the 5 ps that the release allowed.

The release run, ``make signoff`` in a clean clone of commit 669f55f with an empty build folder and HOME, rebuilt the layout and exited 0 in 39 minutes. The DEF and the GDS came out byte for byte equal to those of the main build (GDS ``e4db9dbc5dd66956``). It ran with the release bars, the lock compared, the committed views equal to the rebuilt ones and every recorded figure within its tolerance:

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed, each check on its bad input failed as it should, and the hand-off views were built, read back and listed in their manifest with the verdict line.

``.ci/run`` passed on a clean clone of commit fc5851f with an empty HOME in 10.5 minutes, back to one build of the layout.

Release 1.4
-----------

Release 1.4, with release commit b94543f, is the power and area recovery of release 1.3, a full spin from synthesis to GDS with the same RTL, model, bench, constraints, ports, macros, clocks and outline. Every change is in the flow, and each has its cause and figures in the run records (Power and area recovery of release 1.4):

* Fill port hold. The skid gates move a level up the clock tree where the port register skew allows, the hold repairs pad with the kit's delay cells and stop at their margin (the layout tool's options for that are kept in ``tools/``), and an end that a repair leaves short gets cells of its own. Hold buffers fell from 5,335 to 1,755, those on the fill port from 2,860 to 828.
* Hold margin. Every hold repair and the recovery keep 8 ps at the fast corner, since sign-off read a register path 3.4 ps below the router once the repairs stopped at their margin.
* Setup repair and slew. Global placement and every setup repair work to the cells' own 320 ps, with the slew repair after each to 193 ps. Setup repair cells fell from 10,857 to 8,144. The route gate also fails on any pin over 193 ps.
* Clock gates. The tree builder may no longer size a gate into another class, so the gates are LVT as the plan says, and a gate whose branch ends late goes to SLVT with the buffers below it where needed, to keep the port register skew.
* Recovery. The setup guard is 32 ps, the crossings between ``clk`` and ``pclk`` keep 10 ps more of their bound, and a new limit violation that the rounds' checks missed takes the swaps on its net back.
* Records. The workload power by part, unit and clock gate (``make power-parts``), the router's slew against sign-off's by class of net (``make slew-compare``), the clock tree stage's hold growth under the slew limit, and the clock tree in RVT, tried and not kept.

The fifteenth whole sign-off run passed every check that applies on the recovered layout of commit 74f5a26's flow (``--record``, 24 minutes, run records, Whole sign-off, section Fifteenth run):

.. code-block:: text

   setup_slack_ns=0.0195 hold_slack_ns=0.0055 power_mw=172.505
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against release 1.3, setup at the slow corner is 2.4 ps lower and hold at the fast corner 1.8 ps lower, within the 5 ps that the release allowed, and the ``pclk`` and ``shift`` setup on the crossings' bound is 21.7 ps higher. Logic cells fell from 84,801 to 78,827, cell area from 13,739.1 to 13,319.7 um2, typical logic leakage from 91.2 to 77.1 uW and workload power from 174.0 to 172.5 mW, all within release 1.2.1's figures, which bounded the release. The eleventh to fourteenth runs were trial layouts of the release, and their records give what each one decided.

The release run, ``make signoff`` in a clean clone of commit 788b8ff with an empty build folder and HOME, rebuilt the layout and exited 0 in 37 minutes. The DEF and the GDS came out byte for byte equal to those of the main build (DEF ``f5de69bf3934fa04``, GDS ``685ad53928d42455``), and the GDS repeat gave the same bytes twice. It ran with the release bars, the lock compared, the committed views equal to the rebuilt ones and every recorded figure within its tolerance:

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed, each check on its bad input failed as it should, and the hand-off views were built, read back and listed in their manifest with the verdict line.

``.ci/run`` passed on a clean clone of commit f4fb6f1 with an empty HOME in 10.4 minutes.

Release 2.0
-----------

Release 2.0, with release commit 11c78d9, adds the 1.5 GHz speed grade. It is one layout, closed at 667 ps, recovered to the Vt mix and signed off at 1.41 GHz (``signoff/ebu.toml``) and at 1.5 GHz (``signoff/ebu_1500.toml``), with release 1.4's function, ports, macros, outline, pin edges and port budgets. Each change has its cause and figures in the run records (The 1.5 GHz grade):

* Constraints. The core period comes from ``CLK_PERIOD``, which each sign-off configuration sets for its grade, and the flow closes at 667 ps. The error log's snapshot is bounded by one ``pclk`` period, derived from its handshake, and the other crossings by one core period of the grade.
* RTL. ``out_ready`` ends in a two-beat output stage at the east edge, since at 667 ps it missed setup into the chain gates across the die. No stage was added, and the latency in cycles is release 1.4's. The grade's RTL freeze is commit 04687c8.
* Lookup inputs. Their capture registers stay SLVT through every repair and the recovery, and their hold is padded first with small SLVT buffers while setup keeps its slack.
* Static drop. Clock buffers move off the rails' dead ends beside the macros' halos, where the drop had been traced at 667 ps.
* Margins. The closing margins were measured again at 667 ps against sign-off (``make slack-compare``) and kept, and the port register skew bounds of the tree follow the 33.35 ps of the grade.
* Hand-off. Each grade has its own constraints in the hand-off, and one set of Liberty models serves both. ``make signoff`` signs off both grades with the release bars, and the manifest carries both verdicts.
* Records. Release 1.4 timed at 667 ps by path class (``make path-classes``), the router's slack against sign-off's by class (``make slack-compare``), and the closing runs.

The sixteenth and seventeenth whole sign-off runs passed every check that applies on the recovered layout of commit 1b4bfd3's flow (``--record``, run records, Whole sign-off, section Sixteenth and seventeenth runs):

.. code-block:: text

   setup_slack_ns=0.004144 hold_slack_ns=0.002699 power_mw=183.96
   SIGNOFF PASS ebu_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup_slack_ns=0.046144 hold_slack_ns=0.002699 power_mw=173.16
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against release 1.4 at 1.41 GHz, setup at the slow corner is 26.6 ps higher and hold at the fast corner 2.8 ps lower. Logic cells rose from 78,827 to 80,822, registers from 16,451 to 16,967, cell area from 13,319.7 to 13,621.5 um2, typical logic leakage from 77.1 to 102.1 uW and workload power from 172.5 to 173.2 mW. At 1.5 GHz the workload draws 184.0 mW.

The release run, ``make signoff`` in a clean clone of commit b287771 with an empty build folder and HOME, rebuilt the layout and exited 0 in 65 minutes. The DEF and the GDS came out byte for byte equal to those of the main build (DEF ``6b1a9476bf62d0a4``, GDS ``a33ca3bea0eee51f``), and the GDS repeat gave the same bytes twice. It signed off both grades with the release bars, the lock compared, the committed views equal to the rebuilt ones and every recorded figure within its tolerance:

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ebu_1500: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed, each check on its bad input failed as it should, and the hand-off views of both grades were built, read back and listed in their manifest with both verdict lines.

``.ci/run`` passed on a clean clone of commit 8a75481 with an empty HOME in 12.0 minutes.

Release 2.1
-----------

Release 2.1, with release commit e0b492d, adds the one-lane block ``ebu64`` and keeps ``ebu`` as released in 2.0. ``ebu64`` is the same RTL at ``POOL_ELEMENTS`` = 64 under a top of its own, frozen at commit 80c3d42, on a die of 294.786 x 190.620 um, closed and signed off at 1.41 GHz (``signoff/ebu64.toml``). Each change has its cause and figures in the run records (Derivative ebu64):

* Closure of ``ebu64``. The lookup skid's control registers are SLVT like the lookup registers, the hold repair leaves the cone of ``lk_valid`` as it is and pads its first registers at their own pins, and the scan chains' heads take a wider hold margin. These settings apply to ``ebu64`` only, so ``ebu``'s layout rebuilds byte for byte.
* Bench. One bench serves both blocks, with each size's bars. It gained a worst-case latency part, an idle-data race part and a look-ahead part at one lane, and a look-ahead part at two lanes. The interface specification states the issue window's look-ahead rule and when a fill holds its bank. The release 2.0 runs at 128 print what they printed before, apart from the latency run's new part.
* Hand-off. ``ebu64`` has the same views as ``ebu``, under its own name. The GDS structures that the GDS writer makes for ``ebu64`` carry the prefix ``ebu64_``, and ``make view-names`` checks that the two blocks' views define no name in common beyond the kit's cells and the SRAM macros. The hand-off SDC writer reads the crossing file's patterns of both blocks.
* ``make signoff`` signs off both blocks and runs the name check.

The whole run on ``ebu64``'s recovered layout of commit 71875c0 (``--record``) gave:

.. code-block:: text

   SIGNOFF PASS ebu64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run, ``make signoff`` in a clean clone of commit e0b492d with an empty build folder and HOME, exited 0 in 106 minutes (6,332 s). It rebuilt both layouts byte for byte as in the main build (``ebu``: DEF ``6b1a9476bf62d0a4``, GDS ``a33ca3bea0eee51f``, release 2.0's; ``ebu64``: DEF ``b6537f7a9b37a968``, GDS ``8ca95d577263e78f``), and the GDS repeat gave the same bytes twice for each. It signed off every grade with the release bars, the lock compared, the committed views equal to the rebuilt ones and every recorded figure within its tolerance:

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ebu_1500: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ebu64: 30 passed; not applicable: frozen, antenna, levels, faults
   VIEW NAMES PASS: ebu, ebu64 define no name in common beyond the kit's cells and macros

The own checks of both blocks passed, and each check on its bad input failed as it should, the name check's among them (``view-names-bad``: ``VIEW NAMES FAIL: 2 findings, 2 names defined by two blocks``). The hand-off views of both blocks were built, read back (``HANDOFF CHECK PASS``) and listed in their manifests with their verdict lines. ``ebu64``'s manifest gives these digests (sha256, first 16 digits): GDS ``8ca95d577263e78f``, LEF ``263449c29dffc6e3``, netlist ``6c0b41af2ec280c8``, SPEF ``8cee25b52181bc7f`` (slow), ``75a712c374ffff61`` (typical), ``e4f32ca52d335cee`` (fast), Vt report ``07cdf09c6fe073d1``.

``.ci/run`` passed on a clean clone of commit 29be522 with an empty HOME in 18.8 minutes (1,127 s).

Rebuilding a release
--------------------

An earlier release is rebuilt from a clean checkout of its release commit with an empty build folder, by ``make signoff``. This runs synthesis, every layout stage, the GDS, the whole sign-off with the release bars, the own checks and the hand-off views, whose manifest carries the verdict line. Each release run above was such a rebuild, made from the checkout named in the table. The views are written to ``build/ebu/handoff/``.

Sign-off's lock check compares the sources with the locked copies where it finds them, and those now hold the model and the limits of the three configurations, but no RTL, bench or pending list. The lock now also holds the 1.5 GHz grade's limits, which the release commits of 1.4 and earlier do not have, so their rebuilds fail the lock item by design, and the rest of the run is judged as before. Release 1.4 was rebuilt so after release 2.0, from a clean clone of b94543f with an empty build folder and HOME. Its DEF and GDS came out byte for byte as released (``f5de69bf3934fa04``, ``685ad53928d42455``), and its sign-off passed every check but the lock, whose one finding was the missing ``signoff/ebu_1500.limits.toml``, with every recorded figure within its tolerance:

.. code-block:: text

   SIGNOFF FAIL ebu (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults

Its own checks passed, each on its bad input failing as it should, and its hand-off views were built again.

Release 1.3 was not rebuilt during release 2.0. Release commits before it keep older files in ``tb/`` and ``model/`` (at 8a22a5b, release 1.2's, with release 1.2.1's changes as patches), so a rebuild of those fails that one item by design, and the rest of the run is judged as before.

Releases 1.2 and 1.2.1 are rebuilt together from release 1.2.1's release commit, 8a22a5b. There ``make signoff`` first rebuilds release 1.2 and then its ECO, applying the patches in ``eco/`` to a copy in ``build/ebu_eco/src``, and signs off both. The views of release 1.2.1 are written to ``build/ebu_eco/handoff/``, beside those of release 1.2 in ``build/ebu/handoff/``. The ``patch`` program must be installed for it. From release 1.3 on, ``make signoff`` rebuilds and signs off the one layout. Release 1.3 is rebuilt from 763cddc, release 1.4 from b94543f and release 2.0 from 11c78d9. From release 2.0 on, ``make signoff`` signs off both grades on the one layout.

At release 1.1, ``make signoff`` first rebuilt release 1.0.1 and then its ECO in the same way, with the ECO on the recovered database of release 1.0.1. The ``patch`` program must be installed for either.
