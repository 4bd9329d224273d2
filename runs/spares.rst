Spare cells: the islands and what they cost
===========================================

Release 1.2 is a new spin of the whole block with ``CTRL`` in the RTL and islands of spare cells for later metal-only changes (Implementation plan, section Spare cells). The spare stage runs between global placement and placement repair, so the global placement was split off into a stage of its own (``make global_place``), which also stitches the scan chains. Every run below was made at 8 threads from the same synthesized netlist and global placement.

First cover: the placed cells only
----------------------------------

The first version of the stage covered the 1 um bins that held a cell of the global placement, with 2 um taken off the reach for cells that move later. It made 72 islands of 13 cells. The spare check then failed on both layouts, on one cell each, and on nothing else:

.. code-block:: text

   placed:  reach: worst cell rebuffer14981 at (17.604, 61.695), 36.207 um from island 43
   final:   reach: worst cell remap17231 at (19.818, 42.255), 39.528 um from island 62

Both are cells that timing repair added on the lookup inputs at the west edge, in a part of the west strip where global placement had put nothing, so no island had been planned there. Two more cells of margin would not have helped, because the repair can put a buffer anywhere along a port's wire. The stage now covers every bin of the placeable area (all rows outside the macros' halos) with 1 um of margin. That took 80 islands instead of 72, and the same check then passed on the placed and the final layout:

.. code-block:: text

   PASS reach: 78531 of 78531 logic cells with a whole island within 25.0 um, of 80 islands
   NOTE reach: worst cell _113821_ at (91.260, 2.295), 23.976 um from island 72

The first layout also showed a setup margin of only +2.2 ps at sign-off's slow corner (``signoff run --only slack,electrical,clocks``, all passed), on ``lk_valid`` into ``u_lookup_in.write_index``. That register took its clock 35 ps before the reference register at the slow corner and 42 ps after it at the fast corner, through a leaf buffer at the end of a long wire, so the path needed a hold buffer (31 ps at the slow corner) and lost the setup margin to it. The same netlist placed without any spares (below) ended the ECO round at +2.4 ps on the same path, so the spares did not cause it. A hold repair that was not allowed to take setup below 20 ps (tried on a copy of the ECO round, not kept) left that path at -3.1 ps of hold, so the margin can't be had by the repair's settings. The layout with 80 islands has a different tree and does not show the problem.

Effect on the layout
--------------------

For the comparison the flow ran once more with the spare stage left out: the global placement's database went straight into the placement stage and on through the ECO round, with the scripts and settings of the spin.

.. list-table:: Same netlist, 8 threads; slack in ps from the layout tool at the slow corner for setup and the fast corner for hold
   :header-rows: 1

   * - Stage
     - Without spares
     - With 80 islands
   * - placement, WNS
     - +24.7
     - +25.0
   * - clock tree, WNS and hold
     - +6.0, +5.2
     - +7.7, +5.6
   * - global route after repair, WNS
     - +7.7
     - +10.2
   * - global route, first routes: overflow
     - 81,873 tracks on 12,696 edges
     - 87,460 tracks on 12,982 edges
   * - global route, final: edges over the reduced capacity
     - 61, none short of tracks
     - 79, none short of tracks
   * - detailed route, WNS
     - +7.2
     - +14.0
   * - detailed route, router violations
     - 0
     - 0
   * - detailed route, wire length
     - 875,686 um
     - 876,104 um
   * - ECO round, WNS and hold
     - +2.4, +6.6
     - +22.5, +7.1
   * - ECO round, hold buffers added
     - 3,579
     - 3,497
   * - cell area after the ECO round
     - 37,453 um2
     - 37,558 um2

The islands take 135 um2 of cell area (0.24% of the core) and 0.05% more wire. The first global routes overflow a little more, because the tie nets add 80 short nets of 27 pins each, and the final global route leaves 18 more gcell edges over the capacity that we lowered for pin access, none short of tracks. Placement and the routed stages came out a few ps better with the spares, which is within the spread that any change of the netlist gives the tree (the first layout above lost 20 ps in the ECO round from one path). The worst path of the ECO round without spares is the lookup path described above.

Sign-off treated the spares without any entry in its configuration: structure, equivalence, LVS, power and IR passed with them in (run records, Sign-off, section Release 1.2).

Not done
--------

- The spare table's unit column names a unit only where the cell's name carries one, so most nearby cells count under ``top`` (flat names of synthesis and repair).
- The islands beside ``u_check`` and ``u_issue`` stand at the centre of those units' cells, which the placement spreads over the group channels (``u_check`` at x = 216 um, ``u_issue`` at x = 48 um), not in the east and west strips.
- No metal-only change has been made on this layout yet, so the usability of the mix rests on the count in the plan, not on a trial.

Release 1.3: islands where the changes join
-------------------------------------------

Release 1.2.1 found the checker's island far from where its change joined (run records, Metal-only ECO of release 1.2.1). The spare stage now places the islands of ``u_check`` and ``u_issue`` at an anchor found from the global placement (Implementation plan, section Spare cells). The checker's island goes to the centroid of the ``u_out.error`` registers that its registers reach through logic, and the window's island to the centroid of the bank address registers that its registers reach. The islands of ``u_apb`` and ``u_errlog`` keep the centroid of their cells. The stage logs each anchor:

.. code-block:: text

   spares: u_check anchored at (42.2, 9.3), the centroid of 3 registers u_out.error* that u_check's registers reach
   spares: u_issue anchored at (55.2, 131.1), the centroid of 68 registers u_bank* and address_* that u_issue's registers reach
   spares: 79 islands

An ad-hoc query on the same global placement, without the name patterns, reached 11 registers of ``u_out`` from the checker (the error, check place and checked registers and the two move registers), which are the loads that the output unit's RTL gives ``check_valid`` and ``check_error``. From the window it reached 113 registers, of which 68 are at the bank address stage and the rest in ``u_fill_in`` and ``u_lookup_in``.

Both flows below ran at four threads from the same synthesized netlist and global placement. The first is commit 3ce070f with the centroid of the units' cells, and the second commit 9785459 with the anchors. Distances are Manhattan, from the middle of the island's cells to the centre of each cell, measured by ``scripts/spare_joins.tcl`` (``make spare-joins`` on the second flow). The reach and depth come from the spare check of the second commit on both layouts. The first flow's recovery failed (below), so its figures come from the ECO round's layout, which the recovery does not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Centroid of the cells (3ce070f)
     - Anchors (9785459)
   * - Islands and spare cells
     - 81, 1,053
     - 79, 1,027
   * - Island 02 (``u_check``), planned centre
     - (170.2, 80.2) um
     - (42.2, 8.2) um
   * - Island 02 to the three ``u_out.error`` registers
     - 198.4 to 199.6 um
     - 1.4 to 2.4 um
   * - Island 02 to the four gates between the synchronized ``CHECK_ENABLE`` and ``FORCE_MISMATCH`` and the error registers
     - 198.3 to 209.4 um
     - 1.6 to 9.5 um
   * - Island 02 to the ``FORCE_MISMATCH`` synchronizer
     - 212.7 to 213.8 um
     - 12.7 to 13.9 um
   * - Island 02 to ``check_enable_q`` and ``force_mismatch_q``
     - 215.1 and 215.3 um
     - 15.3 and 15.4 um
   * - Island 02 to the centroid of the ``CTRL`` write decode (39 or 40 cells, port buffers included)
     - 206.2 um
     - 6.1 um
   * - Island nearest the four gates
     - 01 (``u_errlog``), 8.0 um from their centroid
     - 02, 1.9 um
   * - Island 03 (``u_issue``), planned centre
     - (46.2, 126.2) um
     - (54.2, 130.2) um
   * - Island 03 to the centroid of the 68 bank address registers
     - 13.9 um
     - 1.7 um
   * - Worst reach, final layout
     - 25.137 um (fails, one cell)
     - 23.949 um
   * - Logic cells with exactly one whole island within 25 um
     - 19,798 of 80,386
     - 21,440 of 79,286
   * - Worst island by such cells, median island
     - 17 with 1,254, median 127
     - 03 with 1,797, median 181
   * - Setup and hold WNS read in by the recovery
     - +13.2 and +5.1 ps
     - +9.2 and +5.0 ps
   * - Recovery
     - failed
     - passed, +9.2 and +5.0 ps

In this layout the placer put the checker's result registers, the synchronizers and ``u_out``'s error registers at the south-west, beside the APB. Island 02 therefore stands 6 um from island 01, and the registers and gates of both ``CTRL`` changes lie within 20 um of islands 00, 01 and 02. The write decode reaches 91 um from island 02 only through the APB reset, whose bypass gate, inverters and port buffer stand at x = 127 um on the south edge.

The spare check now reports the cover's depth. On the final layout:

.. code-block:: text

   NOTE depth: 21440 of 79286 logic cells have exactly one whole island within 25.0 um, so using up one island leaves them without; worst island 03, 1797 cells
   NOTE depth: islands by cells that have only them, 0: 13, 1 to 99: 17, 100 to 399: 27, 400 to 799: 17, 800 or more: 5
   NOTE depth: logic cells by whole islands within reach, 0: 0, 1: 21440, 2: 45640, 3: 8742, 4 or more: 3464

Island 03 became the worst because the cover, which runs after the units' islands, put its nearest neighbours 40 um away (24 and 32 um from the old island 03), so it alone serves a wide area around the bank address stage. The depth has no limit, and nothing in the flow adds islands for it.

Release 1.3's own figures
~~~~~~~~~~~~~~~~~~~~~~~~~

The release build (eight threads, the flow of commit 74e8aac, which also has the SRAM slew limit, the LVT clock gates and the scan order by clock arrival) placed 77 islands, 1,001 spare cells. Its anchors and distances, from the stage's log and ``make spare-joins`` on the recovered layout:

.. code-block:: text

   spares: u_check anchored at (31.0, 5.4), the centroid of 3 registers u_out.error* that u_check's registers reach
   spares: u_issue anchored at (55.0, 138.2), the centroid of 68 registers u_bank* and address_* that u_issue's registers reach

.. list-table::
   :header-rows: 1

   * - Logic that a change joined
     - Release
     - Nearest island, distance (nearest to farthest cell, um)
     - Island 02 (``u_check``), distance (um)
   * - ``CTRL`` write decode, 40 cells
     - 1.1
     - 01, 6.6 to 89.7 (centroid 2.2)
     - 4.7 to 101.6 (centroid 14.1)
   * - ``check_enable_q``
     - 1.1
     - 02
     - 8.2
   * - the gates of the checker's result
     - 1.1 and 1.2.1
     - 02
     - 0.9 to 3.2
   * - ``force_mismatch_q``
     - 1.2.1
     - 02
     - 7.5
   * - ``FORCE_MISMATCH`` synchronizer
     - 1.2.1
     - 02
     - 4.8 to 6.2
   * - ``u_out`` error registers
     - 1.2.1
     - 02
     - 1.8 to 2.5

Island 03 (``u_issue``) stands at (54.2, 138.2) um, 0.7 um from the centroid of the 68 bank address registers and 1.8 um from the nearest. In release 1.2 the checker's island stood about 240 um from the gate that release 1.2.1 joined, and release 1.2.1 took a cover island 12.7 um from it. The ``CTRL`` write decode reaches 90 to 100 um from these islands only through the APB reset's bypass gate and port buffer on the south edge.

Every logic cell of the final layout has a whole island within 24.111 um (``rebuffer19172``, from island 32), and the placed layout within 23.949 um. The cover's depth on the final layout:

.. code-block:: text

   NOTE depth: 22699 of 83800 logic cells have exactly one whole island within 25.0 um, so using up one island leaves them without; worst island 03, 1296 cells
   NOTE depth: islands by cells that have only them, 0: 11, 1 to 99: 18, 100 to 399: 26, 400 to 799: 17, 800 or more: 5
   NOTE depth: logic cells by whole islands within reach, 0: 0, 1: 22699, 2: 49444, 3: 8971, 4 or more: 2686

So if any one island were used up, at most 1,296 logic cells (1.5%) would lose their whole island within 25 um, those around island 03, and for the median island 245. Release 1.2.1 lost three such cells to the two islands that it used (25.06 to 25.41 um).

What failed or went unchecked:

- ``make check`` failed on both four-thread layouts on the balance of the ``clk`` scan chains, 1,091 to 1,094 flops against a spread of 2. The cut of the chains was corrected afterwards, and release 1.3's chains are 1,091 to 1,092 long.
- The first flow's recovery failed on one endpoint that touched no swapped cell (``u_check.difference_sum[6]`` at 34.92 ps against the 35 ps guard band), and its spare check failed the reach on one cell (``_114363_``, 25.137 um from island 60). The second flow passed both. One layout each way shows only the spread, not an effect of the rule.
- At four threads the global placement differs from release 1.2's at eight, so the four-thread figures do not compare with release 1.2's, and neither of those layouts was signed off. Release 1.3's layout was (run records, Whole sign-off, section Tenth run).
- No metal-only change was tried on the new places. The distances are to the cells that the earlier changes joined, found from their registers on this layout.
- ``make spare-joins`` has no bad case of its own. It was seen failing once, on the island record of the other layout.

Release 1.4
-----------

Release 1.4 changes no spare setting. Its global placement buffers to the cells' own slew limit, so the placement differs, and the cover placed 79 islands, 1,027 spare cells, two islands more than release 1.3. ``make spare-check`` on the recovered layout of commit 74f5a26's flow:

.. code-block:: text

   PASS layout: 79 of 79 islands whole
   PASS reach: 77800 of 77800 logic cells with a whole island within 25.0 um, of 79 islands
   NOTE reach: worst cell rebuffer20841 at (41.202, 126.225), 24.084 um from island 66
   NOTE depth: 19578 of 77800 logic cells have exactly one whole island within 25.0 um, so using up one island leaves them without; worst island 03, 1421 cells
   NOTE depth: logic cells by whole islands within reach, 0: 0, 1: 19578, 2: 45560, 3: 10346, 4 or more: 2316

Island 03, beside the bank address stage, is again the one that the most cells have alone, 1,421 against 1,296 in release 1.3.
