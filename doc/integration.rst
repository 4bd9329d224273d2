Integration notes
=================

``ebu`` is the embedding-bag pooling unit, hardened as one flat block in ASAP7 with about 80,800 placed logic cells and 20 SRAM macros on a die of 300.726 x 195.480 um. One layout serves two speed grades, with ``clk`` at 709 ps (1.41 GHz) or 667 ps (1.5 GHz). It runs on two asynchronous clocks, ``clk`` and ``pclk`` at 5 ns, has one supply pair (``VDD``, ``VSS``) whose pins are the M9 straps of its own mesh, and keeps its signal pins on the die edge, with the lookups on the west, the fills on the north, the output beats on the east and APB, clocks, resets and scan on the south. Timing, the power grid and the checks are closed inside the outline. The parent places the block, feeds its mesh, brings in its clocks and resets, and meets the port budgets given here. What happens at the ports and registers is given in the Interface specification, and the floorplan inside the block in the Chestnut-EBU implementation plan (section Floorplan).

Release 2.1
-----------

Release 2.1 adds the one-lane block ``ebu64`` (The one-lane block, below) and leaves ``ebu`` as released in 2.0: the same layout, DEF and GDS byte for byte, the same pins, models and abstract. A chip may hold both blocks. The GDS structures that the GDS writer makes for ``ebu64`` carry its name as a prefix, so no module, cell or structure name is defined in both blocks' views other than the kit's cells and the two SRAM macros (Hand-off views of ebu64).

Release 2.0
-----------

Release 2.0 is one layout, closed at 667 ps and signed off at both grades, with release 1.4's pins, outline, register map, port budgets and constraints apart from the period. For chip integration it changes the following (Release history gives release 1.4's changes):

* Speed grades. The block signs off at 1.41 GHz (``signoff/ebu.toml``) and at 1.5 GHz (``signoff/ebu_1500.toml``) on the same layout, so either grade takes the same place on the chip. The port budgets stay in picoseconds at both grades (Port budgets). The hand-off carries the constraints of each grade, and one set of Liberty models serves both, since the models written at 709 ps and at 667 ps are the same byte for byte (Hand-off views).
* Latency. No stage was added, so every port keeps release 1.4's latency in cycles. A bag's first beat is valid at most 16 ``clk`` cycles after the edge at which its last lookup is taken, 10 with an empty window and 12 at most in the bench's runs, counted as in the Interface specification (section Latency and throughput). ``lk_ready`` and ``fill_ready`` answer in the same cycles as before.
* Output port. ``out_ready`` now ends in a two-beat output stage at the east edge: the output register and a skid entry beside it. With ``out_ready`` high the beats leave one per cycle as before. When the parent stalls, one more beat moves into the skid entry, and once ``out_ready`` rises the beats follow each other with no gap. The valid/ready rules at the port are unchanged (Interface specification, Output).
* Clock tree. The mean arrival of ``clk`` at the registers, the insertion delay that the parent sees, is 301 ps at the slow corner, 224 ps typical and 182 ps fast, against 302, 230 and 190 ps. The registers at the ports stay within 30.0 ps of it at the slow corner, within the 33.35 ps that the 1.5 GHz grade allows (35.45 ps at 1.41 GHz).
* Power and supply current. The workload draws 173.2 mW at 1.41 GHz, 0.7 mW more than release 1.4, and 184.0 mW at 1.5 GHz, a mean supply current of about 247 and 263 mA at 0.7 V. Logic leakage at the typical corner is 102.1 uW against 77.1 uW, because the layout is closed at 667 ps. All of these rest on the estimated SRAM power.
* IR drop. The block's own static drop is 1.67% on ``VDD`` and 1.69% on ``VSS`` at 1.5 GHz, and 1.58% and 1.59% at 1.41 GHz, against 1.95% and 2.50% in release 1.4. The parent has more of the 3% left on both rails (Results).
* Timing models. The lookup registers are SLVT and their inputs are padded with small SLVT buffers, so the ``lk_data`` setup and hold arcs moved. The parent must meet the lookup budget of 461 ps in full at both grades (Port budgets).
* Cells. 80,822 logic cells (78,827) in 13,621.5 um2 (13,319.7 um2), 16,967 registers. The spare cover has 80 islands, and they stand in other places (``spares.tsv``).

Outline
-------

The outline was fixed at RTL freeze (Chestnut-EBU implementation plan, section Outline) and is set in ``flow/settings.tcl``. Coordinates in these notes are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 300.726 x 195.480 um (58,785.9 um2)
   * - Core
     - 296.406 x 191.160 um, from (2.160, 2.160) to (298.566, 193.320)
   * - Core margin
     - 2.160 um on each side
   * - Rows
     - 708 rows of 0.27 um, 5,489 sites of 0.054 um (site ``asap7sc7p5t``)
   * - Macros
     - 16 ``fakeram_256x128`` and 4 ``fakeram7_256x32``, all inside the core
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, with the supply pins on M9

The block is meant to be placed unrotated (R0). The pin sides follow the data flow to the neighbouring blocks, and a quarter turn would also put the M4 and M5 pins and the M9 straps across their preferred directions (M4 horizontal, M5 and M9 vertical).

Pins
----

Each signal pin is a rectangle of 0.024 x 0.084 um on the die edge, the long side pointing into the block, placed on a routing track of its layer. No pin is placed within 10 um of a corner (``pins(edge_keepout)`` in ``flow/settings.tcl``). The table below is generated by ``scripts/pin_table.py`` from the final DEF (``build/ebu/recover/ebu.def``). Pitch is the spacing between neighbouring pins, which varies by one track step because each pin is snapped to a track, and the extent is the span of the pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Pitch (um)
     - Extent along the edge (um)
   * - Lookup
     - ``lk_valid``, ``lk_ready``, ``lk_data[63:0]``
     - west
     - M4
     - 66
     - 2.640 to 2.688
     - 11.340 to 184.140
   * - Fill control
     - ``fill_valid``, ``fill_ready``, ``fill_slot[9:0]``
     - north
     - M5
     - 12
     - 1.008 to 1.056
     - 10.524 to 21.660
   * - Fill row, group 3
     - ``fill_data[511:384]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 22.380 to 75.852
   * - Fill row, group 2
     - ``fill_data[383:256]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 80.316 to 133.788
   * - Fill row, group 1
     - ``fill_data[255:128]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 138.204 to 191.724
   * - Fill row, group 0
     - ``fill_data[127:0]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 196.140 to 249.612
   * - Fill checksum
     - ``fill_checksum[31:0]``
     - north
     - M5
     - 32
     - 0.816 to 0.864
     - 254.268 to 280.140
   * - Output
     - ``out_valid``, ``out_ready``, ``out_beat[1:0]``, ``out_tag[7:0]``, ``out_error``, ``out_data[511:0]``
     - east
     - M4
     - 525
     - 0.288 to 0.336
     - 10.188 to 185.292
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``presetn``, ``pclk``
     - south
     - M5
     - 83
     - 1.440 to 1.488
     - 10.716 to 129.660
   * - Core clock and reset
     - ``rst_n``, ``clk``
     - south
     - M5
     - 2
     - 3.984
     - 148.380 to 152.364
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - 34
     - 1.152 to 1.200
     - 170.940 to 209.772

Within each interface the pins follow the order in which the ports are listed, with buses from bit 0 upwards, going north along the west and east edges and east along the north and south edges. For example ``lk_valid`` is the southernmost lookup pin at y = 11.340 and ``lk_data[63]`` the northernmost at y = 184.140. The fill row is the exception. Each group's 128 data bits sit above that group's macro column, and the bus falls from ``fill_data[511]`` at x = 22.380 to ``fill_data[0]`` at x = 249.612, because the groups run from 3 in the west to 0 in the east. ``clk`` and ``rst_n`` sit near the middle of the south edge, ``clk`` at x = 152.364.

The output port is the densest edge, with 525 pins on M4 at 0.288 to 0.336 um, so the dense engine beside it must bring its wires in on M4 close to that pitch or fan them out before the edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The standard-cell rails on M1 and M2 are joined by M5 straps to a mesh of M8 and M9, and the M9 straps are the block's supply pins. The macros get their own M5 straps across their M4 supply pins, joined to the same M8 straps. The straps are set in ``flow/settings.tcl`` and built by ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch per net (um)
     - Offset (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     -
     -
     -
     - on each row boundary
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 2.7
     - core
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.4
     - 1.2
     - over each macro and its 2 um halo
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 10.8
     - 5.4
     - core
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 21.6
     - 5.4
     - core, the supply pins

Each offset is that of the first strap centre (``VSS``) from the core edge. The vias from M5 to M8 and from M8 to M9 use a cut pitch of 0.114 um, and the stacks from M5 to M8 keep to four rows of cuts because M6 pads may be no wider than 0.64 um. In the final DEF the M8 straps of ``VSS`` lie at y = 7.56 + 10.8 k (18 straps), those of ``VDD`` at y = 10.16 + 10.8 k (17 straps, and a shorter one at y = 186.676 over the macro columns), each running from about x = 4.8 to x = 296.7.

The supply pins, generated by ``scripts/pin_table.py`` from the final DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Strap centres, x (um)
     - Extent, y (um)
   * - ``VDD``
     - M9
     - 14
     - 1.600
     - 21.600
     - 10.160 to 290.960
     - 2.151 to 193.329
   * - ``VSS``
     - M9
     - 14
     - 1.600
     - 21.600
     - 7.560 to 288.360
     - 2.151 to 193.329

Each ``VSS`` strap has its ``VDD`` strap 2.6 um east of it, with a gap of 1.0 um between them. The block's static IR drop was measured with all 14 straps of each net held at the supply, so the parent must feed every strap of both nets. The simplest join is a parent mesh whose M9 straps have the same width and the same 21.6 um pitch per net, with the block placed so that its straps fall on the parent's (the block's origin at a parent ``VSS`` strap centre minus 7.56 um). The parent's M9 straps then run over the block on top of the pins, and the parent's M8 straps stop at the outline, because the block uses M8 for its own mesh from x = 4.8 um. Where the parent's pitch differs, it has to bring a strap onto each of the 28 pins in some other way, and its drop is then counted up to those pins.

How much of the IR drop limit the parent has left is derived in Results below.

Keep-out
--------

The flow defines no keep-out outside the die. Inside it, the 2.16 um core margin holds no cells, only the pins and the ends of the M8 and M9 straps, and each macro has a 2 um halo that is internal to the block.

The block assumes that the parent puts nothing inside the outline. The LEF abstract obstructs the block's shapes one by one rather than covering each layer, so a parent router would find free tracks over the block on M1 to M9. To avoid that, the parent should place a routing blockage over the whole outline on M1 to M8, and use M9 over the block for the supply straps only. Outside the outline the parent should keep its cells clear of each pinned edge by enough to route to the pins in the table above, which matters most on the east edge. The width of that channel is the parent's choice.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode (``func``)
     - Shift mode (``shift``)
     - Drives
   * - ``clk``
     - 709 ps (1.41 GHz) or 667 ps (1.5 GHz), SS, 0.63 V, 100 C
     - 10 ns
     - everything but the APB registers, scan chains 0 to 14
   * - ``pclk``
     - 5 ns
     - 10 ns
     - APB registers and the APB half of the error log, scan chain 15

``clk`` and ``pclk`` are asynchronous. All crossings between them end on synchronizers inside the block and are bounded there by a maximum delay of one ``clk`` period of the grade, and the error log's snapshot by one ``pclk`` period, so the parent should declare the two clocks asynchronous and time no path between them through the block. Both modes use a setup uncertainty of 21 ps and a hold uncertainty of 10 ps on every clock, and an on-chip variation derate of 5% on cells and wires (10% on the SRAM macros, see SRAM models).

Each clock pin drives a tree inside the block, which includes the clock gates of the macros, accumulators, result slots and beat chain. The mean arrival of each clock at the block's registers, which is the insertion delay that the parent sees from the pin, is listed in Results.

Port budgets
------------

A port budget is an external delay that counts from the mean arrival of the port's clock at the block's registers, and not from the clock pin. After the clock tree is built, the constraints find that mean and refer the ports of that clock to the register clock pin whose arrival lies nearest it, and the registers at the ports were kept close to the mean (Results). So a 461 ps input budget means that the lookup data must arrive at the pin no later than 461 ps after the clock edge reaches the block's registers, at the slow corner. The parent meets its side when its interface registers are clocked at that same arrival and its paths fit in the budget. Any difference between the parent's clock at its registers and the block's mean arrival comes out of the parent's share.

The minimum delay is zero at all ports. An input must therefore not change before the edge reaches the block's registers, and an output may change from that edge on.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Budget outside (ps)
     - Left inside at 1.41 GHz (ps)
     - Left inside at 1.5 GHz (ps)
   * - Lookup
     - ``lk_valid``, ``lk_data``
     - ``lk_ready``
     - ``clk``
     - 461
     - 227
     - 185
   * - Fill
     - ``fill_valid``, ``fill_slot``, ``fill_data``, ``fill_checksum``
     - ``fill_ready``
     - ``clk``
     - 320
     - 368
     - 326
   * - Output
     - ``out_ready``
     - ``out_valid``, ``out_data``, ``out_tag``, ``out_beat``, ``out_error``
     - ``clk``
     - 250
     - 438
     - 396
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 2,500
     - 2,479
     - 2,479
   * - Scan, core chains
     - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - ``clk``
     - 354.5 at 1.41 GHz, 333.5 at 1.5 GHz
     - 333.5
     - 312.5
   * - Scan, APB chain
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``pclk``
     - 2,500
     - 2,479
     - 2,479

These are the specification's budgets for the functional mode, the same at both grades except the core scan chains' half period. What is left inside is the period less the budget and the 21 ps setup uncertainty. In the shift mode all ports have half the shift period, 5,000 ps, against the mean arrival of their clock (``pclk`` for the APB ports, ``presetn`` and chain 15, ``clk`` for the rest). The resets have no budget against a clock (Resets below).

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 10 fF on each output, and each data port has a buffer inside the block. The parent must drive each input at least that strongly and load each output with no more than 10 fF, or time the difference against the Liberty models.

The lookup port has the least margin. Its inputs are the block's worst setup paths at the slow corner and its worst hold paths at the fast corner at both grades (Results), so the 461 ps budget and the minimum of 0 ps must be met in full.

Resets
------

Both resets are active low and asynchronous. Each is synchronized into its clock domain inside the block, assertion and release alike, by two synchronizer stages and a third flip-flop, so the parent may assert and release them at any time, apart from the order at power-up below. Inside the block the path from each reset pin to its synchronizer is bounded by a maximum delay of one ``clk`` period of the grade, and nothing else about the pins is timed. What each reset does and when the ports stop and start taking transfers is given in the Interface specification, section Resets. The parent must meet the minimum low times:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At the nominal periods
   * - ``rst_n``
     - 64 ``clk`` periods and 8 ``pclk`` periods, with both clocks running
     - 45.4 ns at 1.41 GHz and 42.7 ns at 1.5 GHz (64 ``clk`` periods), either also covering 8 x 5 ns
   * - ``presetn``
     - 8 ``pclk`` periods, with ``pclk`` running
     - 40 ns

The clocks must run during a reset because the synchronizers and the error-log handshake are cleared by clock edges. The resets may overlap. While ``scan_mode`` is high the synchronizers are bypassed and a reset acts as soon as its pin changes. During shift both resets must be held high, as the shift mode's constraints assume.

At power-up, in either mode, ``rst_n`` must fall at least 3 ``pclk`` periods (15 ns) before ``presetn`` rises. Otherwise the error log can start with a value that no failure wrote, which ``ERR_CLEAR`` removes: until the core reset acts, the core's log request and snapshot hold their power-up values, and the APB side merges from its first edge after its own reset (Interface specification, section Resets). At power-up the APB reset must also set ``CTRL`` before the core reset ends, because the core's copies of ``CHECK_ENABLE`` and ``FORCE_MISMATCH`` have no reset of their own. The minimum low times of the two resets, applied together, already meet this. ``CTRL`` is set at the fifth ``pclk`` edge after ``presetn`` falls at the latest (25 ns), and ``rst_n`` stays low for at least 42.7 ns at either grade. After an APB reset ``CHECK_ENABLE`` is 1 and ``FORCE_MISMATCH`` is 0, so software that never writes ``CTRL`` has every bag checked and none forced.

Scan
----

The block has 16 scan chains, stitched in the layout from the functional flip-flops. Chains 0 to 14 are on ``clk``, in stripes of nearly equal count from west (chain 0) to east, and chain 15 holds the ``pclk`` flip-flops. The second stage of each synchronizer follows its first stage in the same chain, and the cut into stripes counts each first stage twice to make room for it. The three-flop reset synchronizers stay off the chains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The length of each chain is given in Results below, and the global placement writes the position of every flip-flop to ``build/ebu/global_place/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_en``
     - low
     - high. It selects the scan input of the flip-flops and is also the test enable of the clock gates, which then pass the clock
   * - ``scan_mode``
     - low
     - high. It bypasses the reset synchronizers
   * - ``rst_n``, ``presetn``
     - functional
     - held high
   * - ``clk``, ``pclk``
     - 709 or 667 ps, 5 ns
     - 10 ns each
   * - ``scan_in``, ``scan_out``
     - ``scan_out`` carries the last flip-flop of each chain and has no functional meaning
     - shift data

The scan flip-flops (``SDFH``) have only an inverted output. Each one's ``QN`` drives the scan input of the next, so the shift data inverts at each stage. A chain of odd length therefore inverts from ``scan_in`` to ``scan_out``, and the test patterns must allow for it. Within a chain the flip-flops behind one clock gate are kept together, so that shift data does not race between branches of the tree.

Only the functional and shift modes are constrained. ``scan_en`` and ``scan_mode`` are held constant in both, so no mode times a change of either, nor a capture cycle with ``scan_mode`` high. These are not signed off, and the parent's test timing must cover them.

Supply current and IR drop
--------------------------

The specification allows a static IR drop of 3% per rail, shared between the levels of the hierarchy because their drops add. Sign-off measures the block's drop at the typical corner, at the power of the sustained workload run on the final netlist, with its M9 pins taken as ideal supplies. The parent may use what is left of the 3% on each rail for its own grid up to the block's pins. The block's drop, the parent's share and the power are listed in Results. They rest on estimated SRAM power, so they are estimates.

SRAM models
-----------

The 20 macros are the kit's ``fakeram_256x128`` and ``fakeram7_256x32``, and their views are models rather than real memories:

* Timing. Each macro has one Liberty view, for the typical corner, and it is used at the slow and fast corners too. Its cell delays get twice the derate of the logic (10%). Every path through a macro, in sign-off and in the block's Liberty models, is therefore an estimate.
* Layout. The macros have LEF abstracts only. The GDS holds them as black boxes, and sign-off's DRC and LVS treat them as such. The parent has to put a real layout in their place or keep them as black boxes in its own checks.
* Power. Their leakage and read power are what their Liberty view states plus the specification's estimate of 4 mW per ``fakeram_256x128`` and 1.5 mW per ``fakeram7_256x32`` at full read rate. The power, the leakage and the IR drop in Results are estimates for that reason.
* The Vt report gives the macros a line of their own, with their leakage marked as an estimate, apart from the logic cells that the Vt limits count.

Hand-off views
--------------

``make signoff`` builds the views from the recovered database of its own run into ``build/ebu/handoff/``, reads them back in fresh sessions and writes ``manifest.tsv``, which lists each file with its sha256, the commit and the verdict line of each grade's sign-off run. It does the same for ``ebu64`` into ``build/ebu64/handoff/`` (Hand-off views of ebu64 below), and then checks that the two blocks' views define no name in common. The LEF abstract and the six Liberty models are also committed in ``views/``, and sign-off's rebuilt check compares them with the ones the run has just built.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout with the kit's cell layouts, the SRAMs as black boxes
   * - LEF abstract
     - outline, every signal pin with its layer and rectangle, the supply pins on M9, and the block's shapes as obstructions by layer
   * - Liberty
     - a timing model of the block for each mode at each of the slow, typical and fast corners, each written in a session of its own with that corner's libraries alone
   * - Netlist
     - the final netlist without taps and fillers, as sign-off's equivalence and LVS read it
   * - SPEF
     - parasitics of the final layout, one file per corner. ASAP7 has one set of extraction rules, so the three carry the same parasitics
   * - SDC
     - the constraints of each grade and mode, self-contained, one file per grade, mode and corner (``ebu_func_slow.sdc`` at 1.41 GHz, ``ebu_1500_func_slow.sdc`` at 1.5 GHz, and so on). A budget counts from a register near the mean clock arrival, and sign-off picks another one at each corner, so each file names the register that sign-off used at its corner
   * - Vt report
     - the Vt mix by cell count and by area, and the typical leakage, at the closed and the recovered point

The parent times each of its modes with the block's models of the same mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Liberty models
     - Written from
   * - Functional
     - ``ebu_func_slow.lib``, ``ebu_func_typical.lib``, ``ebu_func_fast.lib``
     - ``constraints/ebu_func.sdc``, with ``scan_en`` and ``scan_mode`` held at 0
   * - Scan shift
     - ``ebu_shift_slow.lib``, ``ebu_shift_typical.lib``, ``ebu_shift_fast.lib``
     - ``constraints/ebu_shift.sdc``, with ``scan_en``, ``scan_mode``, ``rst_n`` and ``presetn`` held at 1

Each file holds the cell ``ebu`` in a library named after the file (``ebu_shift_fast`` and so on). In both modes ``scan_in[14:0]`` have setup and hold arcs against ``clk`` and ``scan_out[14:0]`` a clock-to-output arc from it, and chain 15 has its arcs against ``pclk``. The pins that a mode holds by case analysis have no arcs in its models, so neither mode's models time a change of ``scan_en`` or ``scan_mode``, and the shift models have no arcs on the resets.

One set of Liberty models serves both grades. Written from the constraints at 709 ps and at 667 ps, they are the same byte for byte, because the period enters no arc. The parent times them at its own grade's period with that grade's SDC. The Liberty models are written without the boundary's driving cell, because the model would otherwise count it into every input arc. The parent times its own drivers against them. They also leave out the bounds on the crossings between ``clk`` and ``pclk``, hold on the reset pins and the inputs that the block never reads. The hand-off SDC names inner register pins, so it holds on the block's own netlist only.

Spare cells and metal-only changes
----------------------------------

The layout holds 80 islands of spare cells (release 2.0), so that a fix can be made in the metal and via layers alone. Each island has two ``SDFHx1``, one each of ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``BUFx2``, ``INVx1`` and ``TIEHIx1``, all RVT, and a ``TIELOx1`` (Implementation plan, section Spare cells). Every logic cell has a whole island within 25 um. ``spares.tsv`` in the hand-off gives each island's place, box, cells, the units around it, and the nearest cells of the ``clk`` and ``pclk`` trees. It is generated from the final layout by ``scripts/spare_table.tcl``.

The spares are named ``spare_NN_KIND_K`` and the tie cell ``spare_NN_tie``. The tie cell drives the net ``spare_NN_lo``, which holds every input of the island's spares at 0, the flip-flops' clock, data, scan enable and scan input included. All spare outputs are open, the tie-high cell's too.

A metal-only change keeps every cell where it is and changes only wires and vias:

* Layers. Signals route on M2 to M7, with M1 for pin access inside the cells. A change may rewrite M2 to M7 and the vias V1 to V6, and the pin-access shapes on M1 that the router adds. The cells' own layers (diffusion, gate, the local interconnect and the cells' M1), the taps, the fillers and the power grid on M1 rails, M5, M8 and M9 stay as they are.
* Tie scheme. To use a spare, cut each of its inputs that the change needs from ``spare_NN_lo`` and wire it to its new driver. Inputs that the change does not use stay on the tie net. A constant 1 comes from the island's ``TIEHIx1``, and a constant 0 from ``spare_NN_lo``.
* Clocks. A spare flip-flop's clock pin is cut from the tie net and joined to the clock tree. ``spares.tsv`` names the nearest leaf cell of each tree, a buffer or a clock gate, and its distance from the island. Half the islands have a ``clk`` tree cell within 3.8 um and nine in ten within 14.3 um, and the farthest is 39.9 um from one (release 2.0). The ``pclk`` tree has only a few cells, near the APB registers on the south edge, so a spare flip-flop on ``pclk`` should come from an island there (44, 00, 01 or 02 in release 2.0, within 1.5, 2.6, 5.2 and 10.6 um of a ``pclk`` cell, and ``spares.tsv`` names the nearest ``pclk`` cell of each island).
* Scan. A spare flip-flop that becomes a register should also join a chain of its clock: its scan input from the chain and its ``QN`` to the next flop's scan input, with its scan enable on the chain's ``scan_en`` net, as release 1.2.1 did. One left off the chains must be named in the scan checks.

After the change, the netlist must again be proved equal to the new RTL, and the layout must pass the spare check with the used spares named in a record of their own (the check's ``USED`` input, ``scripts/check_spares.tcl``). Each used spare must then be wired in, the other spares must stay tied, and the reach is measured over the islands that are still whole. Release 1.2.1 was made this way on the layout of release 1.2, and its run record gives the spares taken, their distances and the nets rerouted (run records, Metal-only ECO of release 1.2.1).

Results
-------

The figures that a new layout can change are collected here, each with the run that made it. "Sign-off 16" is the sixteenth whole sign-off run, ``signoff run signoff/ebu_1500.toml`` at 1.5 GHz, and "sign-off 17" the seventeenth, ``signoff run signoff/ebu.toml`` at 1.41 GHz, both over both modes and the three corners on the recovered layout of commit 1b4bfd3's flow, and both gave SIGNOFF PASS (run records, Whole sign-off, section Sixteenth and seventeenth runs). The clock arrivals and the split of the power come from the reports of those runs. ``make vt-report``, ``make scan-shift``, ``make spare-check`` and ``make sram-slew`` ran on the same layout and its final netlist. Figures marked as estimates rest on the typical-only SRAM models or on their estimated power. Release history gives the figures of earlier releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack, ``func``, 1.5 GHz
     - +4.1 ps at the slow corner, +53.2 ps typical, +81.5 ps fast. The worst path at the slow corner runs from ``lk_data[3]`` into the lookup skid register, and the next class, the accumulate stage, has +20.7 ps
     - sign-off 16
   * - Setup slack, ``func``, 1.41 GHz
     - +46.1 ps at the slow corner, +95.2 ps typical, +123.5 ps fast, on the same path
     - sign-off 17
   * - Hold slack, ``func``, both grades
     - +2.7 ps at the fast corner, +19.9 ps at the slow one, from ``lk_valid`` into ``u_lookup_in.write_index``
     - sign-off 16 and 17
   * - Fastest clock that the layout signs off at
     - 662.9 ps (1.508 GHz), set by the lookup inputs, with the port budgets held
     - sign-off 16
   * - Setup and hold slack, ``shift``
     - setup +485.9 ps at the slow corner at 1.5 GHz and +527.9 ps at 1.41 GHz, on the synchronizer crossings' bounds; hold +2.7 ps at the fast corner
     - sign-off 16 and 17
   * - Slack of ``pclk``
     - setup at least +485.9 ps at the slow corner, on the bounds of the crossings from ``clk``; hold +8.9 ps at the fast corner, from ``apb_psel``
     - sign-off 16 and 17
   * - Mean arrival of ``clk`` at the registers
     - 301 ps at the slow corner, 224 ps typical, 182 ps fast
     - sign-off 16
   * - Mean arrival of ``pclk`` at the registers
     - 101 ps at the slow corner, 72 ps typical, 56 ps fast
     - sign-off 16
   * - Port registers from the mean arrival
     - 30.0 ps at most on ``clk`` (1,783 registers), 0.7 ps on ``pclk`` (62 registers)
     - sign-off 16
   * - Clock slew
     - 39.1 ps at most (typical corner)
     - sign-off 16
   * - SRAM input slew
     - 148.8 ps at most at the slow corner, 103.2 ps typical, 87.7 ps fast, within the macros' 227 ps tables at every pin
     - ``make sram-slew``
   * - Static IR drop, ``VDD``
     - 1.67% (11.7 mV) at 1.5 GHz, 1.58% (11.0 mV) at 1.41 GHz, estimate
     - sign-off 16 and 17
   * - Static IR drop, ``VSS``
     - 1.69% (11.8 mV) at 1.5 GHz, 1.59% (11.1 mV) at 1.41 GHz, estimate
     - sign-off 16 and 17
   * - IR drop left to the parent of the 3% per rail
     - at 1.5 GHz ``VDD`` 1.33% (9.3 mV), ``VSS`` 1.31% (9.2 mV), of the typical 0.7 V, estimate
     - derived from the two rows above
   * - Power in the sustained workload
     - 184.0 mW at 1.5 GHz and 173.2 mW at 1.41 GHz, at the typical corner, ``func``, ``pclk`` at 5 ns, estimate
     - sign-off 16 and 17, bench run ``workload`` at each period
   * - Parts of that power
     - SRAM macros 114.7 and 108.0 mW, clock network 10.0 and 9.4 mW, leakage 2.6 mW including the macros' Liberty leakage, estimate
     - sign-off 16 and 17
   * - Mean supply current in the workload
     - about 263 mA at 1.5 GHz and 247 mA at 1.41 GHz, at 0.7 V, estimate
     - derived from the power
   * - Sustained throughput of that workload
     - 1.955 rows per cycle
     - bench, ``workload`` run
   * - Leakage of the logic cells, typical corner
     - 102.1 uW after Vt recovery; the macros add about 2,578 uW, estimate
     - ``make vt-report``
   * - Vt mix of the logic cells, spares included
     - SLVT 3.8%, LVT 21.1% and RVT 75.1% by count
     - ``make vt-report``
   * - Scan chains
     - On ``clk``, 15 chains of 1,126 to 1,127 flip-flops. Chain 15 has 64 on ``pclk``. The spare flip-flops and the reset synchronizers are on no chain
     - ``make scan-shift``, ``make check``
   * - Spare cells
     - 80 islands of 13 cells, 1,040 cells; every logic cell within 23.71 um of a whole island
     - ``make spare-check``
   * - Cells
     - 80,822 placed logic cells (1,040 of them spares), 16,967 registers, 20 macros, 66.6% utilization
     - sign-off 16

The one-lane block
------------------

``ebu64`` pools 64 elements per cycle from the same RTL, for channel groups that need half the pooling rate. Its top holds ``ebu`` with one pooling lane as the instance ``u_ebu``, so its register paths start with ``u_ebu.`` (``u_ebu.u_lookup_in.write_index`` where ``ebu`` has ``u_lookup_in.write_index``). Its ports, register map, clocks, modes, resets, scan ports and supply pins are those of ``ebu``, and the parent connects it in the same way. It is signed off at one grade, ``clk`` at 709 ps (``signoff/ebu64.toml``). It is signed off in release 2.1 (README, section Status), and the figures below come from its recovered layout, built by the flow of commit 71875c0 (DEF ``b6537f7a9b37a968``), and from the whole sign-off run on it.

The following differ from ``ebu``:

* Rate. One row per cycle, with at least 0.95 rows per cycle sustained (1.000 in the bench's workload). ``PARAMS`` reads 0x0003_0640: 64 elements per cycle, 6 window entries and 3 result sets. The worst latency, from the edge at which a bag's last lookup is taken to the edge from which its first beat is valid, is the same 16 cycles, and the bench reaches it (Interface specification, section Latency and throughput).
* Grade. Only 1.41 GHz. The block has no 1.5 GHz constraints, and its layout is not closed at 667 ps.
* Size. 65,512 placed logic cells, 962 of them spares in 74 islands, 15,805 registers in synthesis and the same 20 macros. The scan chains have 1,048 to 1,049 flip-flops on ``clk``, and chain 15 stays on ``pclk``.
* Outline and pins. The die is smaller and the pins move along their edges (below). The edges, layers, pin shapes and the order of the pins are those of ``ebu``.
* Names. Every GDS structure that the block generates carries the prefix ``ebu64_`` (``ebu64_VIA_VIA12``), and its netlist, LEF macro and Liberty cell are named ``ebu64``, so both blocks can stand on one chip (Hand-off views of ebu64 below).

Outline of ebu64
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 294.786 x 190.620 um (56,192.1 um2)
   * - Core
     - 290.466 x 186.300 um, from (2.160, 2.160) to (292.626, 188.460)
   * - Core margin
     - 2.160 um on each side
   * - Rows
     - 690 rows of 0.27 um, 5,379 sites of 0.054 um (site ``asap7sc7p5t``)
   * - Macros
     - 16 ``fakeram_256x128`` and 4 ``fakeram7_256x32``, all inside the core
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, with the supply pins on M9

The outline was fixed at the derivative's RTL freeze (Chestnut-EBU implementation plan, section Derivative ebu64), and the block is placed unrotated like ``ebu``.

Pins of ebu64
~~~~~~~~~~~~~

The pins follow the rules of ``ebu`` above: the same edges, layers and order, 0.024 x 0.084 um, and none within 10 um of a corner. The table is generated by ``scripts/pin_table.py`` from the DEF of the first full pass (``build/ebu64/recover/ebu64.def``, ``fd5adedd44c2da8b``). The floorplan places the pins from the outline, and the pins of release 2.1's layout (DEF ``b6537f7a9b37a968``) are the same, line for line.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Pitch (um)
     - Extent along the edge (um)
   * - Lookup
     - ``lk_valid``, ``lk_ready``, ``lk_data[63:0]``
     - west
     - M4
     - 66
     - 2.544 to 2.592
     - 11.292 to 179.340
   * - Fill control
     - ``fill_valid``, ``fill_ready``, ``fill_slot[9:0]``
     - north
     - M5
     - 12
     - 1.008 to 1.056
     - 10.524 to 21.660
   * - Fill row, group 3
     - ``fill_data[511:384]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 22.380 to 74.412
   * - Fill row, group 2
     - ``fill_data[383:256]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 78.780 to 130.812
   * - Fill row, group 1
     - ``fill_data[255:128]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 135.228 to 187.260
   * - Fill row, group 0
     - ``fill_data[127:0]``
     - north
     - M5
     - 128
     - 0.384 to 0.432
     - 191.676 to 243.708
   * - Fill checksum
     - ``fill_checksum[31:0]``
     - north
     - M5
     - 32
     - 0.816 to 0.864
     - 248.316 to 274.188
   * - Output
     - ``out_valid``, ``out_ready``, ``out_beat[1:0]``, ``out_tag[7:0]``, ``out_error``, ``out_data[511:0]``
     - east
     - M4
     - 525
     - 0.288 to 0.336
     - 10.140 to 180.444
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``presetn``, ``pclk``
     - south
     - M5
     - 83
     - 1.392 to 1.440
     - 10.716 to 126.684
   * - Core clock and reset
     - ``rst_n``, ``clk``
     - south
     - M5
     - 2
     - 3.984
     - 145.404 to 149.388
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - 34
     - 1.152 to 1.200
     - 167.964 to 206.796

The supply pins keep the strap offsets and the 21.6 um pitch of ``ebu``, so a parent mesh that feeds ``ebu`` also feeds ``ebu64`` where its origin is placed in the same way, at a parent ``VSS`` strap centre minus 7.56 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Strap centres, x (um)
     - Extent, y (um)
   * - ``VDD``
     - M9
     - 14
     - 1.600
     - 21.600
     - 10.160 to 290.960
     - 2.151 to 188.469
   * - ``VSS``
     - M9
     - 14
     - 1.600
     - 21.600
     - 7.560 to 288.360
     - 2.151 to 188.469

Port budgets of ebu64
~~~~~~~~~~~~~~~~~~~~~

The budgets are those of ``ebu`` at 1.41 GHz, counted in the same way from the mean arrival of the port's clock at the block's registers (Port budgets above):

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside (ps)
     - Left inside at 1.41 GHz (ps)
   * - Lookup
     - ``clk``
     - 461
     - 227
   * - Fill
     - ``clk``
     - 320
     - 368
   * - Output
     - ``clk``
     - 250
     - 438
   * - APB
     - ``pclk``
     - 2,500
     - 2,479
   * - Scan, core chains
     - ``clk``
     - 354.5
     - 333.5
   * - Scan, APB chain
     - ``pclk``
     - 2,500
     - 2,479

The lookup inputs keep +21.0 ps of their inside share at the slow corner, the narrowest of the ports. The mean arrival of ``clk`` at the registers is 298 ps at the slow corner, 220 ps typical and 178 ps fast, and that of ``pclk`` 86, 62 and 48 ps. The registers at the ports lie within 25.9 ps of the mean on ``clk``, against the 35.45 ps allowed.

Power of ebu64
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power in the sustained workload
     - 140.1 mW at 1.41 GHz, typical corner, ``func``, ``pclk`` at 5 ns, estimate
     - ``signoff run signoff/ebu64.toml --record`` on the layout of commit 71875c0
   * - Parts of that power
     - SRAM macros 91.5 mW, clock network 8.7 mW, leakage 2.6 mW including the macros' Liberty leakage, estimate
     - the same run
   * - Mean supply current in the workload
     - about 200 mA at 0.7 V, estimate
     - derived from the power
   * - Leakage of the logic cells, typical corner
     - 71.5 uW after Vt recovery (164.4 uW at the closed point), the macros about 2,578 uW, estimate
     - ``make TOP=ebu64 vt-report``, Vt report of ``ebu64``
   * - Static IR drop
     - 1.61% on ``VDD``, 1.55% on ``VSS``, estimate, against 3% for the block
     - the same sign-off run

Hand-off views of ebu64
~~~~~~~~~~~~~~~~~~~~~~~

``make TOP=ebu64 handoff`` writes the views of ``ebu64`` into ``build/ebu64/handoff/`` in the same form as those of ``ebu`` (Hand-off views above), with the one grade's SDC files:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``ebu64.gds``, top cell ``ebu64``
   * - LEF abstract
     - ``ebu64.lef``, macro ``ebu64`` of 294.786 x 190.62 um
   * - Liberty
     - ``ebu64_func_slow.lib``, ``ebu64_func_typical.lib``, ``ebu64_func_fast.lib``, ``ebu64_shift_slow.lib``, ``ebu64_shift_typical.lib``, ``ebu64_shift_fast.lib``, each with the cell ``ebu64`` in a library named after the file
   * - Netlist
     - ``ebu64.v``, module ``ebu64``, flat
   * - SPEF
     - ``ebu64_slow.spef``, ``ebu64_typical.spef``, ``ebu64_fast.spef``
   * - SDC
     - ``ebu64_func_slow.sdc``, ``ebu64_func_typical.sdc``, ``ebu64_func_fast.sdc``, ``ebu64_shift_slow.sdc``, ``ebu64_shift_typical.sdc``, ``ebu64_shift_fast.sdc``, at 709 ps
   * - Vt report
     - ``vt_report.rst``, a copy of ``runs/vt_report_ebu64.rst``
   * - Spare cells
     - ``spares.tsv``
   * - Manifest
     - ``manifest.tsv``, with the verdict of the sign-off run in ``build/ebu64-signoff``

The abstract and the six models are also committed in ``views/``. On a chip that holds both blocks the parent loads the views of each under its own name. ``make view-names`` checks that no module, macro, library, cell or GDS structure is defined by both blocks, the kit's cells and the two SRAM macros aside. On the views of the first full pass it found 19 via structures in both GDS before the ``ebu64`` structures took their prefix, and none after. On the views of release 2.1's release run it passed: ``VIEW NAMES PASS: ebu, ebu64 define no name in common beyond the kit's cells and macros``.
