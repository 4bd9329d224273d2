Metal-only ECO of release 1.2.1: FORCE_MISMATCH
===============================================

Release 1.2.1 adds ``CTRL`` bit 1, ``FORCE_MISMATCH``, to release 1.2 in the metal and via layers alone, from the spare islands (Implementation plan, section Metal-only ECO of release 1.2.1). ``make eco-force`` runs ``flow/eco_force.tcl`` on ``build/ebu/recover/ebu.odb`` and writes ``build/ebu_eco/force/``, and ``signoff/ebu_eco.toml`` holds the result to the locked limits, to a ``[frozen]`` comparison with release 1.2's recovered DEF and to its own goals. Every figure below is from the stage at 8 threads on commit e32776c or later, whose ECO stage gives the same DEF byte for byte, unless it names another run.

Spares used
-----------

The stage wrote this record (``build/ebu_eco/force/spares_used.tsv``, shortened). Distances are Manhattan, centre to centre, to the cells and ports of release 1.2 that each spare's functional pins join.

.. code-block:: text

   instance            island  role              nearest_um  farthest_um  clock_leaf
   spare_01_nand2x1_0  01      write_enable      16.98       20.01
   spare_01_bufx2_0    01      write_data_delay  27.14       27.14        (port apb_pwdata[1])
   spare_01_oai21x1_0  01      load_or_reset      2.21       18.04
   spare_01_aoi21x1_0  01      next_state         -          -
   spare_01_invx1_0    01      register_out       -          -
   spare_01_nor2x1_0   01      read_select       18.14       21.01
   spare_01_and2x2_0   01      read_value         -          -
   spare_01_or2x2_0    01      read_data          8.83        9.40
   spare_72_invx1_0    72      sync_stage1_out    -          -
   spare_72_and2x2_0   72      error_mask        12.69       71.47
   spare_01_sdfhx1_0   01      register           -          -            clknet_leaf_1_pclk, 2.4 um
   spare_72_sdfhx1_0   72      sync_stage1        -          -            clknet_leaf_49_clk, 9.1 um
   spare_72_sdfhx1_1   72      sync_stage2        -          -            clknet_leaf_49_clk, 8.9 um

A dash means that the spare joins only other spares. The AND gate on the compare result is 12.7 um from the OR gate that it feeds and 71.5 um from the inverter that drives the result's long wire from the checker, so the 71.5 um is the length of that wire, which release 1.2 already had. Every new gate of the APB part lies within 21 um of the logic it joins, and the island's buffer is 27 um from the pin of ``apb_pwdata[1]`` at the south edge.

The islands meant for the units were not the ones taken. Island 00, beside the centroid of ``u_apb``, is 10 um east of island 01 and would have served as well. The query took 01 because it lies 10 um nearer the centroid of the APB cells that the change joins. Island 02, beside the centroid of ``u_check``'s cells at (216, 92) um, is about 240 um from the gate that the compare result reaches, which stands beside ``u_out`` at the south edge, so a cover island there served instead. The plan says where such islands go in the next spin.

The first run missed hold by 1.5 ps at the fast corner on the new register's D input, from the unbuffered ``apb_pwdata[1]`` through the OAI21 and AOI21. The island's buffer now takes the port first, and the path has +10.3 ps in the router's extraction.

Scan chains
-----------

Each new flip-flop joined a chain of its own clock and took the clock leaf and scan enable of the flip-flop after it:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.2
     - Release 1.2.1
     - Where
   * - ``clk`` chain 2
     - 1,091
     - 1,093
     - both synchronizer stages after ``u_errlog.snap_count_q[9]``
   * - ``pclk`` chain 15
     - 63
     - 64
     - the register after ``u_apb.prdata_q[7]``
   * - other ``clk`` chains
     - 1,091 to 1,093
     - unchanged
     -

The longest chain stays at 1,093 flops, so the shift takes no more cycles. ``make eco-ci`` shifts every chain exactly (16,442 scan flops on the chains, 157 spare flip-flops off them with their scan inputs on tie nets).

Routing and the frozen figures
------------------------------

The edits run inside an incremental global route. The 29 nets whose pins changed lose their wires, and the detailed router rewired them with 4, 1 and 0 violations in its three passes, in under 2 s. Sign-off's comparison with release 1.2's recovered DEF counts exactly those 29 nets:

.. code-block:: text

   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

The GDS comparison (``make eco-layers``) lists the layers that changed. M1 and every base layer are equal:

.. code-block:: text

   layer      numbers  changed um2  polygons
   M2         20/0     0.9861       420
   V1         21/0     0.0395       122
   V2         25/0     0.0807       249
   M3         30/0     1.3612       499
   V3         35/0     0.0328       76
   M4         40/0     4.5740       201
   V4         45/0     0.0323       56
   M5         50/0     0.6338       165
   V5         55/0     0.0246       32
   M6         60/0     4.4526       76
   V6         65/0     0.0184       18
   M7         70/0     0.1651       27
   GDS LAYERS PASS: 12 of 42 layers differ (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7), all of them may

On a copy of release 1.2's GDS with one logic cell moved by one site the same comparison fails on 14 layers, Active, Gate, LISD and the cell boundary among them (``make eco-layers-bad``).

Timing in the stage
-------------------

The router's extraction, before the change and after it, in ``func`` (``shift`` is timed in a session of its own):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, ``clk``, slow corner
     - +22.5 ps
     - +22.5 ps
   * - Hold, ``clk``, fast corner
     - +8.5 ps
     - +8.5 ps
   * - Hold, ``pclk``, fast corner
     - +14.9 ps (``log_count[1]``)
     - +10.3 ps (the new register)
   * - Setup into ``u_out.error[0..2]``, slow corner
     -
     - +148.9 ps, through the new AND gate
   * - Hold into the synchronizer, fast corner
     -
     - +21.8 ps (second stage's scan input), +30.8 ps (its D)

Sign-off
--------

The whole sign-off of ``signoff/ebu_eco.toml`` passed on the second run (run records, Whole sign-off, section Ninth run), with the frozen figures above and slack that differs from release 1.2's by 0.3 ps at most:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Setup, ``func``, slow / fast corner
     - +22.3 / +106.6 ps
     - +22.3 / +106.6 ps
   * - Hold, ``func``, fast / slow corner
     - +7.5 / +24.3 ps
     - +7.5 / +24.3 ps
   * - Setup, ``shift``, slow corner
     - +50.2 ps
     - +50.2 ps
   * - Hold, ``shift``, fast / slow corner
     - +7.5 / +24.3 ps
     - +7.5 / +24.3 ps
   * - Hold, ``pclk``, fast / slow corner
     - +13.3 / +49.2 ps, into a scan input of ``log_count``
     - +10.2 / +34.9 ps, ``apb_pwdata[1]`` into the new register

The worst paths of both clocks and both modes are release 1.2's, and none passes through the change.

SRAM input slew
---------------

``make eco-sram-slew`` measured every SRAM input pin at the three corners on both layouts and compared them pin by pin. No pin changed (largest change +0.0 ps), since no net that reaches a macro was touched. The worst pin of each bank at the slow corner, on both layouts alike:

.. list-table::
   :header-rows: 1

   * - Bank
     - Worst pin, slow corner
     - Driver, wire, fanout
   * - 0
     - 216.4 ps, ``u_group3`` ``wd_in[49]``
     - ``BUFx3``, 161.6 um, 4
   * - 1
     - 212.2 ps, ``u_group3`` ``wd_in[49]``
     - ``BUFx3``, 161.6 um, 4
   * - 2
     - 278.7 ps, ``u_group0`` ``wd_in[12]``
     - ``BUFx4``, 190.3 um, 4
   * - 3
     - 454.8 ps, ``u_checksum`` ``addr_in[3]``
     - ``BUFx5`` (LVT), 320.2 um, 5

At the typical and fast corners the worst pin is the same ``addr_in[3]``, at 423.8 and 406.9 ps. Of the 2,396 pins, 218 are above the 227 ps to which the macro's tables reach at the slow corner, 18 at the typical and 6 at the fast. The cause is the wire: one buffer drives the bit to all five bank-3 macros over 320 um, 62 of its 87 fF are wire, and the buffer's own output slew is 228 ps. The flow never repaired it, because the macro views carry only a default limit that the timer does not apply to their pins, and the Vt recovery's swap of that buffer to LVT added 14 ps. The fakeram tables are flat across their transition axis, so the figures do not move with it here, but a real macro's would. The plan gives the fix for the next spin. ``make sram-slew`` fails when a ``COMPARE`` table is given and a pin got slower by more than 1 ps, and it failed on 1,311 pins (up to +64.1 ps) when the recovered layout of release 1.2 was held to the tables of its own ECO round, because the Vt recovery slowed their drivers.

What went unchecked
-------------------

* The spare flip-flops keep their spare names, and the equivalence tool found no pairing for them by itself. ``make eco-equiv`` proves a copy of the netlist in which the three take the registers' names from the ECO's record (tools/README.rst). Sign-off's equiv and rtl checks matched them without help.
* The nets of the APB decode are taken by their names in release 1.2's recovered database, each checked by its driver, so the stage serves that database only. The equivalence proofs check the function.
* Three cells lost their whole island within 25 um when islands 01 and 72 gave up cells: ``_093014_`` at 25.06 um, and ``u_group2.g_element[1].m1_carry[12]`` and ``m1_sum[11]`` at 25.41 and 25.08 um, listed by the spare check.
* DRC ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical-only views, as for release 1.2.
