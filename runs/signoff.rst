Whole sign-off
==============

Each run is ``signoff run signoff/ebu.toml`` over both modes (``func``, ``shift``) and the three corners, on the final layout of the ECO stage and its GDS. The excerpts below are copied from the runs' reports.

First run: FAIL
---------------

The first whole run (flow of commit 814ba18, sign-off 1.6d, 55 minutes) failed on eight checks. Every other check passed, among them routing (0 opens, 0 shorts, 0 rule violations), LVS, equivalence with the synthesized netlist and with the RTL, clocks (port skew 11.5 ps at most 35.5 ps, clock slew 38.4 ps at most 60 ps) and coverage (100% of lines, 99.4% of branches).

.. code-block:: text

   gatesim final/test=workload,seed=1  fail  BENCH FAIL ... scan_out bfff, low expected
   power, ir  error  the workload test=workload,seed=1 fails on the final netlist
   structure unread_input  fail  39 unread inputs not listed ...: apb_pwdata[10], ...
   crossings reset/rst_n  fail  rst_n reaches u_checksum.u_clock_gate_skid0.u_icg.ENA,
                                which is no flip-flop ... and 124 more
   crossings other/rst_n  fail  rst_n, presetn: matches no crossing that an earlier entry has not taken
   drc rule/M6.W.2  fail  165 of 'Max. vertical width of M6 : 640nm'
   slack setup/func/SS  fail  -0.00142 ns, lk_data[41] to u_lookup_in.data[1][37]$_DFFE_PP_/D;
                              13 of 35330 endpoints miss, by 0.01036 ns in all
   electrical slew/func/SS  fail  62 pins over; worst u_group0.u_clock_gate_slot0.u_icg/SE 0.4664 ns (at most 0.32)
   record  error  runs/signoff.csv has no row for ebu

Causes and fixes:

* The bench expected ``scan_out`` low, which holds only for the RTL. After stitching it carries each chain's last flip-flop, so every gate-level run failed on its first check, and the power and IR checks, which need the workload on the final netlist, could not run. The bench no longer checks ``scan_out`` in functional mode, and the specification says so.
* ``apb_pwdata[31:1]`` and the reserved lookup bits are unread by specification, and are now listed with that reason.
* Synthesis built the scan_mode bypass of the reset synchronizer as an OA222 with a consensus term, which kept ``rst_n`` on the path in functional mode. The bypass is now one AO22 cell (RTL change, commit 2b3899a). The shift-mode crossing entry matched nothing, since sign-off searches no crossings in a mode that only shifts, and was removed.
* The M5 to M8 via arrays of the power grid left M6 pads and fill 1.54 um tall. The arrays keep to four rows now.
* The setup miss and the slew on ``scan_en`` are in the routing record.

Second run: FAIL on IR drop
---------------------------

The second whole run (commit 51b470c, sign-off 1.6d, 54 minutes, ``--record``) passed 27 checks and failed one. Crossings, structure, DRC (0 violations in the sampled windows), gate simulation (24 of 24 on the synthesized and the final netlist), power and slack all passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.887 % (at most 3), 62.2 mV at _082782_ (56.862, 86.13)
           fail drop/VSS: 8.039 % (at most 3), 56.3 mV at hold23860 (157.275, 145.26)
   SIGNOFF FAIL ebu (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, slow corner
     - +6.0 ps (``lk_data[33]`` to ``u_lookup_in.data[1][29]``)
   * - hold slack, fast corner
     - +7.0 ps
   * - setup slack, ``shift``, slow corner
     - +202.9 ps
   * - clock slew at the typical corner
     - 34.6 ps
   * - port register skew
     - 15.5 ps
   * - power in the workload
     - 172.4 mW
   * - synthesized cells
     - 61,133
   * - placed logic cells
     - 76,780
   * - lines and branches covered
     - 100% and 100%
   * - mutants caught
     - 29 of 30, and 17 of 20 in control logic

The worst setup paths at the slow corner are the ``lk_data`` inputs into the lookup skid register, within their 461 ps budget, and then the multipliers' first carry-save row into the lane sum. The surviving mutant outside control logic was the reset bypass, which the bench did not drive. The bench now has a test-mode part in its ``resets`` run that catches it.

The IR drop map (10 x 20 um bins) showed 35 to 62 mV in the three group channels at x = 40 to 60, 150 to 180 and 210 to 230 um, and 2 to 17 mV in the west strip. The rails in the channels reached an M5 strap only every 10.8 um and an M8 strap every 21.6 um, while the multipliers there draw the most current per area. Halving both pitches (M5 straps every 5.4 um, M8 straps every 10.8 um) brought the drop to 2.39% on VDD and 1.70% on VSS, in a run of the ``power`` and ``ir`` checks alone on a layout built with that grid. The placement moved with the grid, and that layout closed at +4.6 ps after the ECO round, with 0 router violations.

Third run: PASS
---------------

The third whole run (layout of commit 9b6d6c6, bench of commit ea3ceb9, sign-off 1.6d, 55 minutes with CI running beside it, ``--record``) passed every check that applies.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           (drop/VDD 2.39 %, at most 3; drop/VSS 1.70 %)
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ebu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup slack, ``func``, slow corner
     - +6.0 ps
     - +1.5 ps
   * - setup slack, ``func``, typical corner
     -
     - +71.8 ps
   * - hold slack, fast corner
     - +7.0 ps
     - +5.2 ps
   * - setup slack, ``shift``, slow corner
     - +202.9 ps
     - +226.3 ps
   * - static IR drop, VDD
     - 8.9%
     - 2.39%
   * - power in the workload
     - 172.4 mW
     - 172.3 mW (2.7 mW leakage)
   * - clock slew at the typical corner
     - 34.6 ps
     - 34.6 ps
   * - port register skew
     - 15.5 ps
     - 13.7 ps
   * - placed logic cells
     - 76,780
     - 75,789
   * - mutants caught
     - 29 of 30, 17 of 20 control
     - 30 of 30, 17 of 20 control

The setup margin at the slow corner is small. Sign-off's extraction gives the ``lk_data`` inputs 3 ps less than the layout tool's estimate after the ECO round (+4.6 ps), so the 5 ps margin of the ECO round is what keeps them positive. Sign-off's DRC runs on a sample of the die's windows, and the antenna check has no rules in the kit, so neither covers the whole layout. The SRAM macros are black boxes in DRC and LVS and have typical timing views only, so the paths through them are estimates.

From a clean checkout
---------------------

``make signoff`` then ran once in a fresh clone of commit ca06353, with its build folder empty: synthesis, every layout stage, GDS, the whole sign-off and the project's own checks, in 73 minutes. The layout came out byte-identical to the third run's (the ECO DEF compared equal), sign-off again gave SIGNOFF PASS (27 passed; the lock comparison had nothing to compare in that clone), it recorded the same 15 figures in ``runs/signoff.csv``, and every own check passed and failed its bad input as expected.

Fourth run: recovered database, FAIL
------------------------------------

The first whole run on a recovered database (layout of commit aaa71a9, RTL of commit a7f42f0, recovery with a 10 ps guard band, ``--record``) failed on two items. Everything else passed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst rebuffer9639/Y 0.3232 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004078 ns (at least 0), out_ready to u_out.u_output_gate.u_icg/ENA; 3 of 35343 endpoints miss, by 0.006033 ns in all
   SIGNOFF FAIL ebu (not signed off): 26 passed; failed: slack, electrical

Sign-off read the output gate's enable and two result slots 12 to 14.5 ps below the router's own slack, because its own extraction of the DEF gives long wires more capacitance than the router's. The guard band of 10 ps had come from the ``lk_data`` inputs alone, where the two differ by 3 ps. The slew miss was a buffer that the recovery had moved to RVT. The ECO margin and the guard band went to 25 ps and the recovery's slew check to 90% of the limit (commit 933cd93). The Vt recovery record has the paths.

Fifth run: recovered database, PASS
-----------------------------------

The fifth whole run (layout of commit 933cd93, ``--record``, 65 minutes) passed every check that applies. Its figures are those in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   SIGNOFF PASS ebu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (9b6d6c6)
     - Fifth run (933cd93)
   * - setup slack, ``func``, slow / typical / fast corner
     - +1.5 / +71.8 / +108.7 ps
     - +8.4 / +76.3 / +109.2 ps
   * - hold slack, fast / typical / slow corner
     - +5.2 ps at the fast corner
     - +7.1 / +10.6 / +17.9 ps
   * - setup slack, ``shift``, slow corner
     - +226.3 ps
     - +78.6 ps
   * - static IR drop, VDD / VSS
     - 2.39% / 1.70%
     - 2.56% / 1.74%
   * - power in the workload
     - 172.3 mW (2.7 mW leakage)
     - 173.5 mW (2.7 mW leakage)
   * - clock slew at the typical corner
     - 34.6 ps
     - 36.4 ps
   * - port register skew
     - 13.7 ps
     - 11.5 ps
   * - placed logic cells
     - 75,789
     - 78,613
   * - mutants caught
     - 30 of 30, 17 of 20 control
     - 30 of 30, 18 of 20 control

The slow-corner setup is limited by the ``lk_data`` inputs into the lookup skid register (+8.4 ps), which the placement record explains. The shift mode's slack fell because its worst path is the 709 ps bound between ``clk`` and ``pclk``, from ``u_errlog.snap_count_q`` to ``u_apb.log_overflow``, which the recovery slowed within its guard band. Sign-off's power figure counts the leakage of the SRAMs' Liberty views and the cells at the typical corner, so the recovery's 222 uW shows only in the third digit. Sign-off's DRC runs on a sample of the die's windows (124 of 620), the antenna check has no rules in the kit, and the SRAMs are black boxes in DRC and LVS with typical timing views only, so those parts are estimates or unchecked.

Release run
-----------

For release 1.0, ``make signoff`` ran once in a fresh clone of commit 979dac8 with its build folder empty and an empty HOME: synthesis, every layout stage, the Vt recovery, GDS, the LEF abstract and Liberty models, the whole sign-off with the release bars (``signoff run signoff/ebu.toml --release``, which fails on any open item and compares the figures with ``runs/signoff.csv``), the project's own checks and the remaining hand-off views with their read-back and manifest. It took 70 minutes and exited 0.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ebu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   HANDOFF CHECK PASS
   handoff-check-bad: PASS, the read-back fails the damaged copy

The recovered DEF came out byte-identical to the fifth run's, every recorded figure was within its tolerance (setup +8.4 ps, hold +7.1 ps, 173.5 mW, IR drop 2.56%), and the rebuilt check found the committed LEF and Liberty models equal to the ones just built. The lock comparison had nothing to compare in the clone, so that item was not applicable there. The manifest lists these files, and every one of them but the GDS has the same sha256 as in the build of the fifth run (the GDS header holds the time it was written):

.. code-block:: text

   ebu.gds  ebu.lef  ebu.v  ebu_slow.spef  ebu_typical.spef  ebu_fast.spef
   ebu_func_slow.sdc  ebu_func_typical.sdc  ebu_func_fast.sdc
   ebu_shift_slow.sdc  ebu_shift_typical.sdc  ebu_shift_fast.sdc
   ebu_slow.lib  ebu_typical.lib  ebu_fast.lib  vt_report.rst
   verdict  PASS  build/ebu-signoff/report.json key verdict, run ebu, signoff 1.6d

Sixth run: layout of release 1.0.1, PASS
----------------------------------------

The layout changed in three ways after release 1.0: the routing stage counts its port budgets from its estimated wires and leaves input hold to the ECO round (clock tree record), the core straps reach the VDD rail above the upper SRAMs (power grid record), and the Vt recovery swaps registers too (Vt recovery record). The sixth whole run, on the recovered layout of commit 18997f5 with ``--record``, took 27 minutes and passed every check that applies. Its figures renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS   0.019335 ns (at least 0), out_ready to u_group3.read_slot$_SDFFE_PP0P_/D
           hold/func/FF    0.004972 ns (at least 0), lk_data[0] to u_lookup_in.data[0][0]$_DFF_P_/D
   PASS  ir           2 of 2 items passed
           drop/VDD  1.9061 % (at most 3), 13.3 mV at clkbuf_0__018652_ (157.356, 101.79)
           drop/VSS  2.0063 % (at most 3), 14 mV at clkbuf_leaf_17_clk (157.356, 150.12)
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (933cd93)
     - Sixth run (18997f5)
   * - setup slack, ``func``, slow / typical / fast corner
     - +8.4 / +76.3 / +109.2 ps
     - +19.3 / +81.4 / +112.4 ps
   * - hold slack, fast / typical / slow corner
     - +7.1 / +10.6 / +17.9 ps
     - +5.0 / +13.8 / +29.1 ps
   * - setup slack, ``shift``, slow corner
     - +78.6 ps
     - +73.8 ps
   * - static IR drop, VDD / VSS
     - 2.56% / 1.74%
     - 1.91% / 2.01%
   * - power in the workload
     - 173.5 mW
     - 174.2 mW (2.6 mW leakage)
   * - clock slew at the typical corner
     - 36.4 ps
     - 38.8 ps
   * - port register skew, slow corner
     - 11.5 ps
     - 23.2 ps (limit 35.5)
   * - logic cells (Vt report)
     - 78,613
     - 79,418
   * - mutants caught
     - 30 of 30, 18 of 20 control
     - 30 of 30, 18 of 20 control

The slow-corner setup is now limited by ``out_ready`` into group 3's result slot select and by the multiply stages of groups 2 and 3 (+19.3 to +21.8 ps). The lookup inputs are no longer among the 15 worst setup paths that sign-off reports. Hold is limited by the lookup inputs at +5.0 ps, since their hold buffers are now sized on extracted wires to the repair's 5 ps margin. The port register skew rose, still within the specification's 5% of the period. DRC again ran on 124 of the 620 windows, the antenna check has no rules in the kit, and the SRAMs are black boxes in DRC and LVS with typical timing views only.

The routed layout of this run (``make doc-pictures``):

.. image:: ../doc/images/ebu_final.png
   :width: 720
   :alt: Routed layout of ebu, with the wires on M1 to M4

Release run of 1.0.1
--------------------

For release 1.0.1, ``make signoff`` ran once in a fresh clone of commit b16533e, with its build folder empty and an empty HOME. It took 37 minutes and exited 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
   gds-repeat: PASS, 6ef75103230097d4 twice
   HANDOFF CHECK PASS
   manifest build/ebu/handoff/manifest.tsv: 19 files, commit b16533e, verdict SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
   handoff-check-bad: PASS, the read-back fails the damaged copy

The clone sat beside the locked files, so the lock item compared the limits, the RTL, the bench and the model with them. The recovered DEF and the GDS came out byte-identical to those of the sixth run, so every recorded figure was within its tolerance, and the rebuilt check found the committed LEF and six Liberty models equal to the ones just built. Every own check passed on its input and failed on its bad input. Of the 19 hand-off files, all but the manifest (which names its commit) and the Vt report (renewed at commit b16533e) had the same sha256 as in the build of the sixth run, the GDS included.

Seventh run: release 1.1, PASS
------------------------------

Release 1.1 has its own configuration, ``signoff/ebu_eco.toml``, which includes the same locked limits, describes the patched copy of the RTL and bench, compares the layout with the recovered DEF of release 1.0.1 in a ``[frozen]`` table, and holds the goals of at most 100 added cells and none moved. Its whole run (ECO layout of commit 4aad7fd, ``--record``, 24 minutes) passed every check that applies, and its figures went into ``runs/signoff.csv`` under the name ``ebu_eco``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   figures: cells_added=20 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
   setup_slack_ns=0.020508 hold_slack_ns=0.00473 power_mw=174.16
   SIGNOFF PASS ebu_eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO record (eco_ctrl.rst) compares it with the sixth run. ``signoff/ebu.toml`` still signs off release 1.0.1 unchanged, except that the committed views are now compared by the release 1.1 configuration.

Release run of 1.1
------------------

For release 1.1, ``make signoff`` ran once in a fresh clone of commit c95269d, with its build folder empty and an empty HOME. It rebuilt release 1.0.1 from synthesis to GDS, applied the patches to a copy, synthesised it, ran the ECO and its GDS, and signed off both releases with the release bars. It took 75 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ebu_eco: 31 passed; not applicable: antenna, levels, faults
   gds-repeat: PASS, 6ef75103230097d4 twice
   gds-repeat: PASS, 73c34282272b2e1a twice
   HANDOFF CHECK PASS
   handoff-check-bad: PASS, the read-back fails the damaged copy
   HANDOFF CHECK PASS

The clone sat beside the locked files, so both lock items compared the limits, the RTL, the bench and the model with them. The recovered DEF of release 1.0.1, the ECO's DEF and both GDS files came out byte-identical to those of the main build, so every recorded figure of both configurations was within its tolerance (record 17 of 17 each), and the rebuilt check of release 1.1 found the committed LEF and six Liberty models equal to the ones just built. Every own check passed on both releases, and each check with a bad input failed it. The hand-off of release 1.1 carries the verdict of its own run, and its LEF, netlist, Liberty models and SPEF have the same sha256 as those of the main build.

Eighth run: release 1.2, PASS
-----------------------------

Release 1.2 is signed off by ``signoff/ebu.toml`` again, one configuration for one design, with ``CTRL`` in the RTL and the 80 spare islands in the layout. The first look at its layout (``signoff run --only slack,electrical,clocks``, flow of commit 919827c with the recovery's setup guard still at 25 ps) passed, but read the slow corner's setup at +9.9 ps, on group 3's accumulate path (``u_group3.g_element[1].lane_sum[14]`` into ``accumulator[29]`` and ``slot0[29]``), which the recovery had left at exactly 25.0 ps in the router. That is 10.6 ps below release 1.1 and 15.1 ps below the router, more than the 14.5 ps that the guard band allowed for. The guard became 35 ps (Implementation plan, section Vt plan), and the whole run (recovered layout of commit 919827c, ``--record``, 35 minutes) then passed every check that applies:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   setup_slack_ns=0.022293 hold_slack_ns=0.007506 power_mw=172.59
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The spares needed no entry in the configuration. Structure passed with 80 tie-low cells driving 2,080 inputs and 1,040 open outputs, equivalence and the RTL comparison passed with 160 extra flip-flops whose clock is a constant, and LVS, power and IR drop passed with the islands in.

.. list-table:: Release 1.1 (seventh run) against release 1.2 (eighth run)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, ``func``, slow / typical / fast (ps)
     - +20.5 / +80.7 / +112.1
     - +22.3 / +79.1 / +106.6
   * - Hold, ``func``, fast / slow (ps)
     - +4.7 / +29.1
     - +7.5 / +24.3
   * - Setup and hold, ``shift`` (ps)
     - +73.8, +4.7
     - +50.2, +7.5
   * - Port register skew (ps)
     - 23.2
     - 24.0
   * - Clock slew, typical (ps)
     - 38.8
     - 33.8
   * - IR drop, ``VDD`` / ``VSS``
     - 1.91% / 2.01%
     - 1.95% / 1.71%
   * - Power in the workload (mW)
     - 174.2
     - 172.6
   * - Placed logic cells
     - 79,438
     - 79,571, of them 1,040 spares
   * - Cell area (um2)
     - 13,458
     - 13,418

The worst setup paths at the slow corner are now the lookup inputs (``lk_data[5]`` into the skid register, +22.3 ps, and ``lk_valid`` into ``write_index``, +24.5 ps), and the worst hold path at the fast corner is inside group 3's lane sums (+7.5 ps). The worst ``shift`` setup path (+50.2 ps) is the error log's snapshot into the APB count, which both clocks at 10 ns time as a path of one clock. DRC again ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical timing views only. The same two control mutants survive as in release 1.0.1 (Verification, section What is not covered).

Release run of 1.2
------------------

``make signoff`` ran in a clean clone of commit 381a6c9, with an empty build folder and HOME and a bare environment, and exited 0 in 42 minutes. It rebuilt the block from synthesis through the spare stage to GDS, and the recovered DEF and the GDS came out byte for byte equal to those of the main build (GDS ``cf94ae50c1fe6f71``). Sign-off ran with the release bars, compared the lock and the committed views, and found every recorded figure within its tolerance:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks then passed, the spare check on the placed and the final layout among them, the GDS repeat gave the same bytes twice, and every check failed on its bad input (spare-check-bad on the deleted island and on the floating input). The hand-off views were built into ``build/ebu/handoff/`` with ``spares.tsv``, read back in fresh sessions (``HANDOFF CHECK PASS``, and its damaged copy failed), and ``manifest.tsv`` lists 20 files with the commit and the verdict line above.

Ninth run: release 1.2.1, FAIL then PASS
----------------------------------------

Release 1.2.1 is signed off by ``signoff/ebu_eco.toml``, which describes the patched copy of the RTL and bench and the ECO's layout, compares that layout with release 1.2's recovered DEF in a ``[frozen]`` table and holds it to its goals (run records, Metal-only ECO of release 1.2.1). The first whole run (ECO layout of commit e32776c, ``--record``, 34 minutes) was made before the bench patch was in, and failed where that was expected and in one place where it was not:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_01_sdfhx1_0 (pclk) to spare_72_sdfhx1_0 (clk)
           fail synchroniser/u_apb.force_mismatch_q: u_apb.force_mismatch_q: matches no crossing that an earlier entry has not taken
   FAIL  bench        15 of 16 items passed
           fail run/test=apb,seed=1: BENCH FAIL: 6 errors, after: ERROR cycle 253 pclk 36 at 179706:  read 008: 00000002, 00000000 expected

The bench of release 1.2 expects ``CTRL`` bit 1 to read as 0, so ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed on the same run. The crossing check reads the layout's netlist, where the new register is the spare flip-flop ``spare_01_sdfhx1_0``, so an entry under the RTL's name matched nothing; the entry now names the spare, with the register's name in its reason. Every other check passed on that run, ``frozen``, ``goals``, ``equiv``, ``rtl``, ``slack``, ``drc`` and ``lvs`` among them.

The second whole run (the same layout, with the patches of commit 5624938 and the configuration of commit 412b671, ``--record``, 34 minutes) passed every check that applies:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29
   setup_slack_ns=0.022293 hold_slack_ns=0.007506 power_mw=172.6
   SIGNOFF PASS ebu_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 1.2 (eighth run) against release 1.2.1 (ninth run)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Setup, ``func``, slow / typical / fast (ps)
     - +22.3 / +79.1 / +106.6
     - +22.3 / +79.4 / +106.6
   * - Hold, ``func``, fast / slow (ps)
     - +7.5 / +24.3
     - +7.5 / +24.3
   * - Setup and hold, ``shift`` (ps)
     - +50.2, +7.5
     - +50.2, +7.5
   * - Port register skew (ps)
     - 24.0
     - 24.0
   * - Clock slew, typical (ps)
     - 33.8
     - 33.8
   * - IR drop, ``VDD`` / ``VSS``
     - 1.95% / 1.71%
     - 1.95% / 1.71%
   * - Power in the workload (mW)
     - 172.6
     - 172.6
   * - Coverage, lines and branches
     - 100% of 467 and 180
     - 100% of 472 and 183
   * - Mutants, all and control
     - 100%, 90%
     - 100%, 90%

No figure of the block moved by more than 0.3 ps: the worst paths of both clocks and both modes are those of release 1.2, and the change's own paths are far from them. On ``pclk`` the worst setup path is still the 709 ps bound of the log snapshot from ``clk`` (+50.2 ps at the slow corner), and the worst hold path is now ``apb_pwdata[1]`` into the new register, +10.2 ps at the fast corner and +34.9 ps at the slow one, read from the run's timing tables. Release 1.2's release run read +13.3 and +49.2 ps there, into a scan input of ``log_count``. In ``shift`` the synchronizer's first stage, whose data comes from the ``pclk`` register, has +522.9 ps of setup at the slow corner. DRC again ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical timing views only.

Tenth run: release 1.3, PASS
----------------------------

Release 1.3 is a new spin: ``FORCE_MISMATCH`` in the RTL, the SRAM slew limit, the LVT clock gates, the spare islands at their anchors and the scan chains ordered by clock arrival. The whole run (recovered layout of commit 74e8aac's flow, ``signoff run signoff/ebu.toml -j 8 --record``, 32 minutes) passed every check that applies at the first attempt:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   setup_slack_ns=0.021916 hold_slack_ns=0.007323 power_mw=173.955
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The crossing check found the new register under its own name, ``u_apb.force_mismatch_q``. The electrical check holds the SDC's 227 ps at every pin, the SRAM inputs included, and found none over it at any corner. Equivalence passed on the layout's netlist as it is.

.. list-table:: Release 1.2.1 (ninth run) against release 1.3 (tenth run)
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - Setup, ``func``, slow / typical / fast (ps)
     - +22.3 / +79.4 / +106.6
     - +21.9 / +76.4 / +108.3
   * - Hold, ``func``, fast / slow (ps)
     - +7.5 / +24.3
     - +7.3 / +23.0
   * - Setup and hold, ``shift``, slow and fast (ps)
     - +50.2, +7.5
     - +47.6, +7.3
   * - ``pclk`` setup (709 ps bound from ``clk``) and hold, fast (ps)
     - +50.2, +10.2
     - +47.6, +9.2
   * - Port register skew (ps)
     - 24.0
     - 19.8
   * - Clock slew, typical (ps)
     - 33.8
     - 31.5
   * - IR drop, ``VDD`` / ``VSS``
     - 1.95% / 1.71%
     - 1.74% / 1.76%
   * - Power in the workload (mW)
     - 172.6
     - 174.0
   * - Placed cells, cell area
     - 79,571, 13,417.8 um2
     - 84,801, 13,739.1 um2
   * - Wire length
     - 880,099 um
     - 911,645 um
   * - Coverage, lines and branches
     - 100% of 472 and 183
     - 100%, 100%
   * - Mutants, all and control
     - 100%, 90%
     - 100%, 90%

The worst setup path at the slow corner is ``lk_valid`` into the lookup skid register's ``used[0]`` (+21.9 ps), where release 1.2.1's was a lookup data input, and the ``shift`` setup (+47.6 ps) is the 709 ps bound of the log snapshot from ``clk`` into ``u_apb.log_count``. The worst hold path at the fast corner is a scan link between two Booth digit copies of group 1 (+7.3 ps). On ``pclk`` the worst hold is now ``apb_psel`` into ``u_apb.pready_q`` (+9.2 ps fast, +32.5 ps slow). Every slack is within 2.6 ps of release 1.2.1's. The 4,000 more cells and 31.5 mm more wire are mostly the repairs' buffers under the slew limit (SRAM input slew record), and they add 1.4 mW in the workload.

DRC ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical timing views only, as before. The same two control mutants survive.

Eleventh run: release 1.4 trial, PASS
-------------------------------------

The first layout of release 1.4 (commit a32b584: the skid gates a level up the tree, LVT clock gates, the kit's delay cells for hold and the hold repair stopping at its margin) was signed off whole to see the delay cells through DRC and LVS and the moved gates through the clock checks (``signoff run signoff/ebu.toml -j 12 --record``, 25 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   setup_slack_ns=0.018318 hold_slack_ns=0.003963 power_mw=173.902
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

DRC and LVS found nothing to say about the delay cells. The port register skew was 23.1 ps, on a skid entry of group 0 at 23 ps ahead of the mean. Hold at the fast corner was +4.0 ps and setup at the slow corner +18.3 ps, and the workload drew 173.9 mW. Its figures were not kept in ``signoff.csv``.

Twelfth run: release 1.4 trial, stopped
---------------------------------------

The layout of commit 24b1075 (the setup repairs working to the cells' own slew limit, the recovery's guard at 32 ps) was stopped after its timing, slack and LVS items had passed, because its timing reports already decided the next change: hold at the fast corner was +1.7 ps, from ``u_group1.g_element[7].lane_sum[10]`` into its accumulator, where the router read about 5 ps. Setup at the slow corner was +17.9 ps. The hold repairs' margin went from 5 to 8 ps (Power and area recovery of release 1.4, section The hold margin).

Thirteenth run: release 1.4 trial, FAIL
---------------------------------------

The layout of commit 04c36e1 (hold margin 8 ps) failed one item (``-j 14 --record``, 22 minutes):

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         port_skew/func/SS/clk 0.035932 ns (at most 0.03545), u_group0.psum_sum_q[14]$_DFF_P_/CLK at 0.3424, mean 0.3065; 1 of 1811 port registers over
   setup_slack_ns=0.017924 hold_slack_ns=0.005617 power_mw=173.425
   SIGNOFF FAIL ebu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The partial sum registers of group 0 came 35.9 ps after the mean at the slow corner, behind an LVT clock gate whose branch the tree builder had left late. The bound of the log snapshot's crossing, which gives the ``pclk`` and ``shift`` setup rows, was +41.3 ps against +47.6 ps in release 1.3, because the recovery's lower guard had spent it. Both were fixed in the flow (Power and area recovery of release 1.4, sections Late gated branches and The clock gates and the leakage).

Fourteenth run: release 1.4, PASS
---------------------------------

Release 1.4 is the power and area recovery of release 1.3, with the same RTL, ports, macros, clocks and outline (run records, Power and area recovery of release 1.4). The whole run on the recovered layout of commit 77fd882's flow (``signoff run signoff/ebu.toml -j 14 --record``, 23 minutes) passed every check that applies at the first attempt:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   setup_slack_ns=0.0197 hold_slack_ns=0.0054 power_mw=172.846
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 1.3 (tenth run) against release 1.4 (fourteenth run)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, ``func``, slow / typical / fast (ps)
     - +21.9 / +76.4 / +108.3
     - +19.7 / +79.3 / +107.3
   * - Hold, ``func``, fast / slow (ps)
     - +7.3 / +23.0
     - +5.4 / +26.0
   * - Setup and hold, ``shift``, slow and fast (ps)
     - +47.6, +7.3
     - +52.7, +5.4
   * - ``pclk`` setup (709 ps bound from ``clk``) and hold, fast / slow (ps)
     - +47.6, +9.2 / +32.5
     - +52.7, +8.8 / +31.8
   * - Port register skew (ps)
     - 19.8
     - 23.0
   * - Mean clock arrival, slow corner (ps)
     - 295
     - 307
   * - Clock slew, typical (ps)
     - 31.5
     - 38.8
   * - IR drop, worst rail
     - 1.76%
     - 1.88%
   * - Power in the workload (mW)
     - 174.0
     - 172.8
   * - Placed logic cells, cell area
     - 84,801, 13,739.1 um2
     - 79,231, 13,305.6 um2
   * - Wire length
     - 911,645 um
     - 911,894 um

The worst setup path at the slow corner runs from ``lk_data[42]`` into the lookup skid register (+19.7 ps), and the ``shift`` setup is the bound of the log snapshot's crossing (+52.7 ps), which the recovery now keeps further in hand. The worst hold path at the fast corner runs from ``u_group1.g_element[7].lane_sum[3]`` into a result slot (+5.4 ps), and on ``pclk`` from ``apb_psel`` into ``u_apb.pready_q`` (+8.8 ps). Setup at the slow corner is 2.2 ps and hold at the fast corner 1.9 ps below release 1.3's, within the 5 ps the release allowed. The port register skew is on ``u_lookup_in.ready``, 23.0 ps ahead of the mean.

DRC ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical timing views only, as before. The same two control mutants survive.

Fifteenth run: release 1.4, PASS
--------------------------------

The fourteenth run left the workload power 0.25 mW over release 1.2.1's 172.6 mW, the release's bound. The global placement's buffering now also works to the cells' own slew limit (Power and area recovery of release 1.4, section The setup repair under the slew limit), and the whole run on the recovered layout of commit 74f5a26's flow (``signoff run signoff/ebu.toml -j 14 --record``, 24 minutes) passed every check that applies. Its figures are in ``signoff.csv`` and the views of release 1.4 come from it.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   setup_slack_ns=0.0195 hold_slack_ns=0.0055 power_mw=172.505
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 1.3 (tenth run) against release 1.4 (fifteenth run)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, ``func``, slow / typical / fast (ps)
     - +21.9 / +76.4 / +108.3
     - +19.5 / +76.4 / +105.2
   * - Hold, ``func``, fast / slow (ps)
     - +7.3 / +23.0
     - +5.5 / +27.4
   * - Setup and hold, ``shift``, slow and fast (ps)
     - +47.6, +7.3
     - +69.3, +5.5
   * - ``pclk`` setup (709 ps bound from ``clk``) and hold, fast / slow (ps)
     - +47.6, +9.2 / +32.5
     - +69.3, +9.0 / +38.1
   * - Port register skew (ps)
     - 19.8
     - 27.1
   * - Mean clock arrival, slow corner (ps)
     - 295
     - 302
   * - Clock slew, typical (ps)
     - 31.5
     - 30.9
   * - IR drop, ``VDD`` / ``VSS``
     - 1.74% / 1.76%
     - 1.95% / 2.50%
   * - Power in the workload (mW)
     - 174.0
     - 172.5
   * - Placed logic cells, cell area
     - 84,801, 13,739.1 um2
     - 78,827, 13,319.7 um2
   * - Wire length
     - 911,645 um
     - 893,575 um
   * - Coverage, lines and branches; mutants, all and control
     - 100%, 100%; 100%, 90%
     - 100%, 100%; 100%, 90%

The worst setup path at the slow corner runs from ``lk_data[0]`` into the lookup skid register (+19.5 ps) and the worst hold path at the fast corner from ``lk_data[33]`` into it (+5.5 ps), so the lookup port's window now bounds both. The ``shift`` setup is the bound of the log snapshot's crossing (+69.3 ps), which the recovery keeps further in hand. On ``pclk`` the worst hold is ``apb_pwdata[1]`` into ``u_apb.force_mismatch_q`` (+9.0 ps). Setup at the slow corner is 2.4 ps and hold at the fast corner 1.8 ps below release 1.3's, within the 5 ps the release allowed. The port register skew is on a checksum skid entry, 27.1 ps ahead of the mean. The static drop on ``VSS`` rose from 1.76% to 2.50%, at a clock buffer of the tree near the middle of the die (``clkbuf_0__018659_`` at 157.4, 97.7 um), which leaves the parent 0.50% of the 3% on that rail.

DRC ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical timing views only, as before. The same two control mutants survive.

Sixteenth and seventeenth runs: release 2.0 at both grades, PASS
-----------------------------------------------------------------

Release 2.0 is one layout closed at 667 ps (The 1.5 GHz grade). The recovered layout of commit 1b4bfd3's flow was signed off first at 1.5 GHz (``signoff run signoff/ebu_1500.toml -j 6 --record``, 36 minutes, the sixteenth run) and then at 1.41 GHz (``signoff run signoff/ebu.toml -j 6 --record``, 36 minutes, the seventeenth run, begun while the sixteenth was in its last checks). Both passed every check that applies, and ``signoff.csv`` holds the figures of both. The views of release 2.0 come from this layout. An earlier whole run of the 1.5 GHz grade on the layout before the clock buffers moved (run F of The 1.5 GHz grade) was stopped by the machine's memory limit after its timing, power and IR checks had passed, while two other sign-off runs shared the machine. It gave no verdict and is not counted.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=183.96 period_ns=0.667 setup_slack_ns=0.004144 hold_slack_ns=0.002699 ...
   SIGNOFF PASS ebu_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=173.16 period_ns=0.709 setup_slack_ns=0.046144 hold_slack_ns=0.002699 ...
   SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 1.4 (fifteenth run, 709 ps) against release 2.0 (sixteenth run at 667 ps, seventeenth at 709 ps)
   :header-rows: 1

   * - Figure
     - Release 1.4 at 709 ps
     - Release 2.0 at 667 ps
     - Release 2.0 at 709 ps
   * - Setup, ``func``, slow / typical / fast (ps)
     - +19.5 / +76.4 / +105.2
     - +4.1 / +53.2 / +81.5
     - +46.1 / +95.2 / +123.5
   * - Hold, ``func``, fast / slow (ps)
     - +5.5 / +27.4
     - +2.7 / +19.9
     - +2.7 / +19.9
   * - Setup and hold, ``shift``, slow and fast (ps)
     - +69.3, +5.5
     - +485.9, +2.7
     - +527.9, +2.7
   * - Port register skew (ps)
     - 27.1
     - 30.0
     - 30.0 (limit 35.45)
   * - Mean clock arrival, slow / typical / fast (ps)
     - 302 / 230 / 190
     - 301 / 224 / 182
     - 301 / 224 / 182
   * - Clock slew, typical (ps)
     - 30.9
     - 39.1
     - 39.1
   * - IR drop, ``VDD`` / ``VSS``
     - 1.95% / 2.50%
     - 1.67% / 1.69%
     - 1.58% / 1.59%
   * - Power in the workload (mW)
     - 172.5
     - 184.0
     - 173.2
   * - Placed logic cells, registers, cell area
     - 78,827, 16,451, 13,319.7 um2
     - 80,822, 16,967, 13,621.5 um2
     - the same layout
   * - Wire length
     - 893,575 um
     - 918,055 um
     - the same layout
   * - Coverage, lines and branches; mutants, all and control
     - 100%, 100%; 100%, 90%
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 95%

At 667 ps the worst setup path at the slow corner runs from ``lk_data[3]`` into the lookup skid register (+4.1 ps) and the worst hold path at the fast corner from ``lk_valid`` into ``u_lookup_in.write_index`` (+2.7 ps). The next setup class is the accumulate stage at +20.7 ps. The ``shift`` mode's setup is now set by the synchronizer crossings, since the log snapshot's bound became one ``pclk`` period. The port register skew is on a skid entry of group 2, 30.0 ps ahead of the mean at the slow corner. The static drop's worst points are at (103.4, 100.4) um between stacked macros, after the clock buffers moved off the rails' dead ends.

DRC ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical timing views only. One control mutant survives, ``~later_bag`` stuck at 1 in ``u_issue.base``, as before; the other survivor of release 1.4 was not among the mutants that this RTL draws.

Release 2.1: release 2.0's layout again, PASS
---------------------------------------------

Release 2.1 leaves ``ebu`` as released in 2.0 and adds ``ebu64``, whose runs stand in the record Derivative ebu64. The release run, ``make signoff`` in a clean clone of commit e0b492d with an empty build folder and HOME, rebuilt release 2.0's layout byte for byte (DEF ``6b1a9476bf62d0a4``, GDS ``a33ca3bea0eee51f``) and signed it off at both grades with the release bars and release 2.1's bench, every figure within ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ebu_1500: 30 passed; not applicable: frozen, antenna, levels, faults

The bench's new two-lane look-ahead part makes the latency run longer at 128, and the gate simulation on both netlists passed with it in these runs.

Release 2.1 again, with the route gate's new pending list: PASS
---------------------------------------------------------------

After the route gate's change (record Route gate and the pending list), ``tb/pending`` holds only a comment line. ``make signoff`` in a clean clone of commit 6ab56fb, with an empty build folder and HOME, took 147 minutes and printed no error. It rebuilt both layouts byte for byte (``ebu`` DEF ``6b1a9476bf62d0a4``, GDS ``a33ca3bea0eee51f``; ``ebu64`` DEF ``b6537f7a9b37a968``, GDS ``8ca95d577263e78f``), and sign-off read the new list without a finding:

.. code-block:: text

   SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ebu_1500: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ebu64: 30 passed; not applicable: frozen, antenna, levels, faults
   VIEW NAMES PASS: ebu, ebu64 define no name in common beyond the kit's cells and macros

The own checks of both blocks passed in the same run, among them the route gate's failing case with its three pending lists.
