The 1.5 GHz grade: release 1.4 timed at 667 ps
=============================================

Before any change we timed release 1.4's recovered layout (DEF f5de69bf3934fa04, commit b94543f's flow) with the grade's constraints: ``signoff run signoff/ebu_1500.toml --only timing`` on commit f600e35, whose constraints differ from release 1.4's only in taking the core period from ``CLK_PERIOD``. ``scripts/path_classes.py`` sorted sign-off's endpoint tables into path classes, and ``scripts/path_budget.tcl`` reported the worst path of each class at each corner on sign-off's own SPEF, which ``path_classes.py --budget`` split into its parts. Hold at the fast corner and setup at the typical and fast corners passed in every class. At the slow corner 1,187 of 35,355 endpoints missed setup, by 5.15 ns in all.

.. list-table:: Release 1.4's layout at 667 ps, ``func``, by path class (slack in ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing (slow)
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold fast
     - Worst path at the slow corner
   * - lookup inputs
     - 116
     - 115
     - -22.5
     - +34.4
     - +63.2
     - +5.5
     - ``lk_data[0] -> u_lookup_in.data[1][0]/D``
   * - out_ready
     - 44
     - 18
     - -21.1
     - +85.2
     - +139.8
     - +24.6
     - ``out_ready -> u_group1.u_clock_gate_chain.u_icg/ENA``
   * - accumulate and result
     - 6176
     - 561
     - -16.5
     - +161.8
     - +253.7
     - +9.8
     - ``u_group3.g_element[5].accumulator[13]/QN -> u_group3.g_element[5].slot0[31]/D``
   * - fill inputs
     - 1104
     - 7
     - -15.7
     - +73.2
     - +123.0
     - +7.3
     - ``fill_valid -> u_checksum.u_clock_gate_skid0.u_icg/ENA``
   * - result chain
     - 2595
     - 19
     - -11.9
     - +171.0
     - +265.1
     - +6.6
     - ``u_out.chain_load/QN -> u_group1.chain[12]/D``
   * - fill write data
     - 2176
     - 111
     - -11.9
     - +157.9
     - +250.6
     - +28.2
     - ``u_fill_in.write_entry/QN -> u_group1.u_sram_bank3.u_macro/wd_in[35]``
   * - multiply
     - 3295
     - 257
     - -10.0
     - +187.6
     - +290.7
     - +8.3
     - ``u_group2.g_lane[1].operand[26]/QN -> u_group2.g_element[3].m1_sum[5]/D``
   * - checksum path
     - 1019
     - 29
     - -8.0
     - +179.7
     - +262.2
     - +8.6
     - ``u_group0.psum_sum_q[7]/QN -> u_check.difference_sum[7]/D``
   * - crossbar
     - 1024
     - 19
     - -6.6
     - +161.6
     - +255.4
     - +54.1
     - ``lane_bank[1]/QN -> u_group2.g_lane[0].operand[96]/D``
   * - select loop
     - 140
     - 29
     - -4.6
     - +182.0
     - +276.7
     - +36.6
     - ``u_issue.entry[3][26]/QN -> u_issue.entry[1][5]/D``
   * - window and fill order
     - 170
     - 14
     - -3.2
     - +182.5
     - +277.6
     - +41.5
     - ``u_fill_in.queue_slot0[2]/QN -> u_issue.entry[1][29]/D``
   * - weights and Booth digits
     - 549
     - 3
     - -2.4
     - +173.0
     - +273.2
     - +24.0
     - ``lane_valid[0]/QN -> u_group2.g_copy[3].digit_copy[7]/D``
   * - bank controls
     - 236
     - 5
     - -1.5
     - +184.7
     - +277.5
     - +33.1
     - ``u_issue.used[0]/QN -> u_bank0.bank_addr[4]/D``
   * - other
     - 94
     - 0
     - +3.3
     - +200.4
     - +299.4
     - +9.4
     - ``u_errlog.log_count[0]/QN -> u_errlog.log_count[15]/D``
   * - clock gate enables
     - 48
     - 0
     - +5.9
     - +198.9
     - +300.9
     - +110.2
     - ``lane_valid[0]/QN -> u_group1.u_clock_gate_digits.u_icg/ENA``
   * - lookup ready
     - 1
     - 0
     - +18.5
     - +62.0
     - +87.2
     - +59.6
     - ``u_reset_sync_lookup.reset_q/QN -> lk_ready``
   * - output data
     - 524
     - 0
     - +21.8
     - +128.2
     - +184.5
     - +55.5
     - ``u_out.out_tag[7]/QN -> out_tag[7]``
   * - clk to pclk crossing
     - 26
     - 0
     - +27.3
     - +236.8
     - +350.0
     - -
     - ``u_errlog.snap_count_q[0]/QN -> u_apb.log_count[14]/D``
   * - scan shift
     - 16458
     - 0
     - +33.8
     - +108.9
     - +151.0
     - +7.0
     - ``u_group3.skid_entry0[107]/QN -> scan_out[0]``
   * - fill ready
     - 1
     - 0
     - +34.6
     - +115.7
     - +162.2
     - +87.0
     - ``u_reset_sync_fill.reset_q/QN -> fill_ready``
   * - resets
     - 66
     - 0
     - +52.7
     - +228.9
     - +327.5
     - +16.6
     - ``u_reset_sync_core.reset_q/QN -> u_group3.write_slot/D``
   * - pclk to clk crossing
     - 3
     - 0
     - +445.4
     - +524.1
     - +565.7
     - -
     - ``u_apb.check_enable_q/QN -> u_check.u_sync_enable.stage1/D``
   * - APB ports
     - 91
     - 0
     - +1542.7
     - +1849.5
     - +2020.2
     - +9.0
     - ``apb_paddr[11] -> u_apb.log_overflow/D``

.. list-table:: Where the slow corner's worst path of each failing class spends its time (ps)
   :header-rows: 1

   * - Class
     - Slack
     - Launch clock
     - Data cells
     - Data wires
     - Hold padding in the data
     - Capture clock
     - Derate on the clocks
     - Setup time
   * - lookup inputs
     - -22.5
     - 325.4
     - 112.4
     - 0.9
     - 81.7
     - 277.9
     - 30.1
     - 46.8
   * - out_ready
     - -21.1
     - 325.4
     - 131.4
     - 25.2
     - 0.0
     - 114.1
     - 21.5
     - 49.4
   * - accumulate and result
     - -16.5
     - 326.7
     - 453.7
     - 145.6
     - 0.0
     - 284.5
     - 19.7
     - 31.9
   * - fill inputs
     - -15.7
     - 325.4
     - 139.2
     - 22.2
     - 0.0
     - 200.1
     - 26.0
     - 55.1
   * - result chain
     - -11.9
     - 326.9
     - 451.9
     - 122.0
     - 0.0
     - 280.2
     - 19.5
     - 48.2
   * - fill write data
     - -11.9
     - 308.7
     - 446.7
     - 112.9
     - 116.2
     - 249.6
     - 17.0
     - 50.0
   * - multiply
     - -10.0
     - 337.7
     - 429.7
     - 145.6
     - 0.0
     - 280.8
     - 13.8
     - 40.8
   * - checksum path
     - -8.0
     - 347.7
     - 476.2
     - 107.2
     - 0.0
     - 280.2
     - -4.4
     - 38.8
   * - crossbar
     - -6.6
     - 325.8
     - 417.7
     - 166.5
     - 0.0
     - 281.9
     - 19.6
     - 35.3
   * - select loop
     - -4.6
     - 318.1
     - 484.2
     - 106.1
     - 0.0
     - 271.4
     - 12.4
     - 30.7
   * - window and fill order
     - -3.2
     - 307.4
     - 560.2
     - 72.1
     - 0.0
     - 271.2
     - -5.8
     - 15.5
   * - weights and Booth digits
     - -2.4
     - 313.7
     - 437.9
     - 165.4
     - 0.0
     - 285.6
     - 12.9
     - 34.1
   * - bank controls
     - -1.5
     - 318.0
     - 409.9
     - 147.0
     - 0.0
     - 266.6
     - 18.4
     - 50.0
   * - other
     - -1.5
     - 316.0
     - 496.6
     - 105.8
     - 0.0
     - 270.7
     - 12.3
     - 16.8

Launch and capture clock are the arrivals at the two registers (for a port, at the reference register of the mean arrival, late, and at the port register, early). The derate column is what the 5% derate adds to the difference between them, less the reconvergence credit, which the budgets' reference register never gets. The data columns split the data path into cells, wires and the delay of hold buffers on it.

What the record says
--------------------

- Lookup inputs. The port budget and the clocks leave about 100 ps for data. The path has 112 ps: the outside driver's 31 ps and one delay cell of 82 ps. That delay cell is hold padding, sized at the fast corner, where it gives 31 ps. Its 46.8 ps of setup time comes from the RVT scan flop and the slow edge that the weak delay cell hands on. Derate on the clocks takes 30 ps. The register comes 17 ps before the mean arrival at the slow corner and 7 ps after it at the fast one, which costs both checks. This is the one class that needs the clock tree, padding and register class together.
- ``out_ready``. It still ran through the beat control into the chain gates of all four groups, whose clocks arrive 114 ps after the edge against 325 ps at the reference, so the enables lose 211 ps of the cycle to the gates' lead on their registers. The output stage of two beats (plan, Output stage) ends ``out_ready`` at the east edge.
- Fill inputs. ``fill_valid`` reaches the skid gates' enables, which lead their registers by about a tree level. 7 endpoints, -15.7 ps.
- The group datapath (accumulate and result slots, multiply, checksum sums, crossbar, Booth digits) and the window had been recovered to 80% RVT against a guard band sized for 709 ps. Their worst paths carry no padding and little wire, and the closing stages can buy the missing 2 to 17 ps with LVT and SLVT before the recovery.
- Fill write data. The write data into the SRAMs carries 116 ps of hold padding, which the macros' 50 ps hold time and the SRAM hold margin ask for, on a path that also has to meet setup: -11.9 ps.
- The select loop's own worst path, ``u_issue.entry[3]`` to ``u_issue.entry[1]``, has -4.6 ps at the slow corner (484 ps of cells, 106 ps of wire) and +36.6 ps of hold at the fast corner.
- The log snapshot's crossing keeps +27.3 ps on a bound of one core period.

Not checked here: the shift mode's classes (setup there passes by 4.6 ns on the functional paths), and the output paths, which passed with +21.8 ps.

Static drop at 667 ps
---------------------

``signoff run`` of the grade with ``--only power,ir`` on the same layout, with the workload at 0.667 ns and the SRAM estimates of 4.26 and 1.60 mW: 183.27 mW, and a worst static drop of 18.6 mV (2.65%) on VSS and 14.5 mV (2.07%) on VDD. Both worst points lie at clock buffers. On VSS, ``clkbuf_leaf_31_clk`` and ``clkbuf_0__018659_`` stand together at (157.36, 97.74) um, at the end of a row segment that a macro's halo cuts (the edge cells beside them are the row's left ends). The M1 rail there is fed from one side only, and two large clock buffers draw their current through it. The drop falls to 5.3 mV within 3 um, and 99% of the pins see less than 7.5 mV, so the worst figure is a local one of the rail at that segment end.

Closing at 667 ps
-----------------

Every run below is the whole flow from synthesis to the recovered layout at eight threads, with ``CLK_PERIOD`` at 667 ps, judged at the router's own figures after the recovery (setup at the slow corner, hold at the fast one), and where noted by ``signoff run signoff/ebu_1500.toml --only timing``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - What it showed
   * - A
     - release 1.4's flow and the output stage of two beats, at 667 ps
     - +8.2
     - -17.5
     - Every inside path closed with LVT and SLVT before the recovery. The hold repair of the ECO round may not take setup below 20 ps, and left 116 lookup inputs short by up to 17.5 ps.
   * - B
     - lookup inputs padded first with LVT buffers, ``lk_valid`` included
     - -34.1
     - +1.2
     - Padding ``lk_valid``'s whole net delayed its logic branches, which have no hold need of their own. Only the data bits, whose loads are the two skid entries, are padded so.
   * - C
     - the data bits alone, SLVT buffers, in the clock tree stage only
     - +5.6
     - -13.8
     - On the placement estimates the bits looked safe, so no buffer went in. Later stages padded them with delay cells until setup stopped the ECO round.
   * - D
     - SLVT buffers in every stage that repairs hold, each kept only while setup stays at 0 ps or more
     - +0.3
     - +2.0
     - Sign-off read +0.1 ps of setup and +1.2 ps of hold, both on lookup inputs, and every other class with at least 16.9 ps of setup.
   * - E
     - lookup registers swapped to SLVT once, before placement's repair
     - -0.1
     - +3.2
     - The registers ended RVT again: the setup repairs swap a cell back wherever it shows slack, and the lookup registers do before the clock tree.
   * - F
     - the swap repeated in every stage that repairs hold, and the recovery leaves them alone
     - +0.6
     - +1.9
     - 116 SLVT lookup registers with 18.9 ps of setup time for 31.6. The window stays closed on both sides, because the padding takes up what the flop gave back. Sign-off's timing, power and IR passed on this layout (static drop 2.08% on ``VSS``, 2.05% on ``VDD``).
   * - G
     - clock buffers moved off the rails' dead ends beside the macros' halos (309 buffers)
     - +4.0
     - +3.3
     - Static drop 1.69% on ``VSS`` and 1.67% on ``VDD``, from 2.08% and 2.05%. Worst point ``clkbuf_0__019168_`` at (103.4, 100.4) um, between stacked macros.

The lookup inputs stay the narrowest paths of the layout at both checks. Their window is wide enough to close, but not wide enough to hold a margin of several ps on both sides at once, and each layout puts the last few ps on one side or the other. Less insertion delay would widen the window by about a tenth of what it saves, because the derate acts on the whole insertion of both clock paths. It was not tried.

Release 1.4 against release 2.0
-------------------------------

Release 1.4's layout timed at 667 ps (f600e35, the first record above) against release 2.0's layout (commit 1b4bfd3's flow, sixteenth whole sign-off run), both by ``scripts/path_classes.py`` on sign-off's endpoint tables. Every class closes at 667 ps. The lookup inputs remain the worst at the slow corner and the fast corner alike.

.. list-table:: Slack by class at 667 ps (ps): release 1.4's layout, then release 2.0's
   :header-rows: 1

   * - Class
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold fast
   * - lookup inputs
     - -22.5, +4.1
     - +34.4, +53.2
     - +63.2, +81.5
     - +5.5, +2.7
   * - out_ready
     - -21.1, +31.5
     - +85.2, +127.4
     - +139.8, +175.7
     - +24.6, +31.5
   * - accumulate and result
     - -16.5, +20.7
     - +161.8, +188.5
     - +253.7, +273.9
     - +9.8, +7.4
   * - fill inputs
     - -15.7, +23.5
     - +73.2, +107.5
     - +123.0, +149.0
     - +7.3, +7.9
   * - result chain
     - -11.9, +30.1
     - +171.0, +209.1
     - +265.1, +302.3
     - +6.6, +10.0
   * - fill write data
     - -11.9, +25.7
     - +157.9, +183.1
     - +250.6, +262.6
     - +28.2, +26.0
   * - multiply
     - -10.0, +32.6
     - +187.6, +210.9
     - +290.7, +303.7
     - +8.3, +9.6
   * - checksum path
     - -8.0, +34.1
     - +179.7, +208.6
     - +262.2, +291.8
     - +8.6, +8.5
   * - crossbar
     - -6.6, +39.0
     - +161.6, +131.4
     - +255.4, +181.1
     - +54.1, +45.6
   * - select loop
     - -4.6, +37.5
     - +182.0, +209.7
     - +276.7, +306.3
     - +36.6, +41.6
   * - window and fill order
     - -3.2, +34.9
     - +182.5, +206.7
     - +277.6, +294.9
     - +41.5, +29.2
   * - weights and Booth digits
     - -2.4, +37.6
     - +173.0, +219.8
     - +273.2, +311.0
     - +24.0, +20.7
   * - bank controls
     - -1.5, +39.0
     - +184.7, +209.3
     - +277.5, +300.4
     - +33.1, +28.4
   * - other
     - +3.3, +39.2
     - +200.4, +223.3
     - +299.4, +317.2
     - +9.4, +14.3
   * - clock gate enables
     - +5.9, +46.0
     - +198.9, +220.4
     - +300.9, +315.6
     - +110.2, +102.7
   * - lookup ready
     - +18.5, +46.0
     - +62.0, +81.6
     - +87.2, +102.1
     - +59.6, +56.5
   * - output data
     - +21.8, +62.3
     - +128.2, +153.9
     - +184.5, +198.7
     - +55.5, +51.9
   * - clk to pclk crossing
     - +27.3, +523.1
     - +236.8, +573.8
     - +350.0, +601.5
     - -, -
   * - scan shift
     - +33.8, +51.5
     - +108.9, +117.1
     - +151.0, +149.5
     - +7.0, +3.4
   * - fill ready
     - +34.6, +69.0
     - +115.7, +138.8
     - +162.2, +178.8
     - +87.0, +91.3
   * - resets
     - +52.7, +52.1
     - +228.9, +258.1
     - +327.5, +357.4
     - +16.6, +16.6
   * - pclk to clk crossing
     - +445.4, +485.9
     - +524.1, +550.1
     - +565.7, +584.1
     - -, -
   * - APB ports
     - +1542.7, +1045.0
     - +1849.5, +1526.4
     - +2020.2, +1790.9
     - +9.0, +8.9

.. list-table:: Layout, leakage and workload power (sign-off runs fifteen, sixteen and seventeen; ``make vt-report``; ``make power-parts``)
   :header-rows: 1

   * - Figure
     - Release 1.4, 709 ps
     - Release 2.0, 667 ps
     - Release 2.0, 709 ps
   * - Placed logic cells, of them spares
     - 78,827, 1,027
     - 80,822, 1,040
     - the same layout
   * - Registers
     - 16,451
     - 16,967 (516 more, the output stage's skid entry less the failure tag)
     - the same layout
   * - Cell area (um2)
     - 13,319.7
     - 13,621.5
     - the same layout
   * - Vt mix by count, SLVT / LVT / RVT
     - 2.8% / 17.0% / 80.2%
     - 3.8% / 21.1% / 75.1%
     - the same layout
   * - Typical logic leakage (uW)
     - 77.1
     - 102.1
     - the same layout
   * - Workload power (mW), SRAM at the specification's estimate
     - 172.5
     - 184.0
     - 173.2
   * - SRAM views (mW), estimate, and the specification's estimate
     - 38.02 and 70.0
     - 40.18 and 74.56
     - 37.99 and 70.0
   * - Clock tree buffers and inverters (mW)
     - 9.83
     - 9.76
     - 9.19
   * - Clock gates (mW)
     - 0.21
     - 0.23
     - 0.21
   * - Registers (mW)
     - 23.87
     - 25.57
     - 24.07
   * - Combinational logic (mW)
     - 21.54
     - 23.88
     - 22.48
   * - Setup repair buffers (mW)
     - 7.99
     - 8.49
     - 8.00
   * - Hold repair buffers (mW)
     - 0.17
     - 0.33
     - 0.31
   * - Slew and load repair buffers (mW)
     - 0.61
     - 0.70
     - 0.66
   * - Port buffers (mW)
     - 0.27
     - 0.27
     - 0.25
   * - Leakage, all cells and SRAM views (mW)
     - 2.63
     - 2.64
     - 2.64
   * - Static drop, ``VDD`` / ``VSS``
     - 1.95% / 2.50%
     - 1.67% / 1.69%
     - 1.58% / 1.59%

At the same 709 ps, release 2.0 draws 0.65 mW more than release 1.4. The registers add 0.20 mW, with 516 more of them in the skid entry and the lookup registers in SLVT, which we did not split further. The combinational logic adds 0.94 mW, where the closing at 667 ps left faster and larger cells after the recovery (RVT 75.1% against 80.2%). The clock tree draws 0.64 mW less, with 978 buffers and inverters against 1,377 by the same count, and why the tree builder made fewer this time was not traced. The hold buffers draw 0.14 mW more, 2,056 cells against 1,755, 208 of them the SLVT buffers on the lookup inputs. At 667 ps every part scales with the clock, and the SRAM estimate rises from 70.0 to 74.56 mW as the specification scales it.

By unit, each group draws about 1.1 mW more at 1.5 GHz than at 1.41 GHz, and the output stage with its skid entry (``u_out``) 0.44 mW at 1.41 GHz, against 0.38 mW with one output register in release 1.3 (run records, Workload power by part and unit).

.. list-table:: Workload power by unit (mW, SRAM views included, the specification's SRAM estimate not; ``make power-parts`` on the sixteenth and seventeenth runs)
   :header-rows: 1

   * - Unit
     - 1.41 GHz
     - 1.5 GHz
   * - ``u_group0``
     - 18.363
     - 19.469
   * - ``u_group1``
     - 18.498
     - 19.611
   * - ``u_group2``
     - 18.078
     - 19.171
   * - ``u_group3``
     - 18.238
     - 19.342
   * - ``u_checksum``
     - 8.834
     - 9.344
   * - ``u_issue``
     - 0.957
     - 1.017
   * - ``u_out``
     - 0.443
     - 0.472
   * - ``u_lookup_in``
     - 0.290
     - 0.308
   * - ``u_check``
     - 0.126
     - 0.133
   * - ``u_fill_in``
     - 0.121
     - 0.129
   * - ``u_errlog``
     - 0.090
     - 0.096
   * - clock tree buffers
     - 9.188
     - 9.760
   * - repair buffers, setup repair
     - 7.998
     - 8.493

Not checked: the power of each run rests on the bench's workload at that run's period and on the SRAMs' estimated power. The units' split at 667 ps is in ``make power-parts POWER_GRADE=ebu_1500``.
