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
