Chestnut-EBU implementation plan
================================

Chestnut-EBU is the embedding-bag pooling unit of the recommendation inference accelerator, one instance per HBM channel group. It keeps a hot-row cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and accumulates the bag in INT32. Every row carries a checksum, and every pooled bag is checked against the weighted sum of its rows' checksums. The ports and registers are specified in the Interface specification. This page is the specification of the implementation: its clocks, pipeline, units, floorplan and sizes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 709 ps (1.41 GHz) or 667 ps (1.5 GHz) at SS, 0.63 V, 100 C
     - everything but the APB registers
   * - ``pclk``
     - 5 ns
     - APB registers and the APB half of the error log
   * - both, mode ``shift``
     - 10 ns
     - scan shift

The two functional clocks are asynchronous. Only the error-log handshake, the two resets and the two bits of the APB register ``CTRL`` cross between them, each through a two-stage synchronizer (``ebu_sync``). ``CHECK_ENABLE`` and ``FORCE_MISMATCH`` are quasi-static controls, and the checker takes each through an ``ebu_sync`` of its own. Each reset is synchronized into its own domain by ``ebu_reset_sync``: two synchronizer stages and a third flip-flop whose output is the domain's reset. The gates of ``lk_ready``, ``fill_ready`` and ``out_valid`` take copies of the core's third flip-flop (``ebu_reset_stage``), one per port, so that they do not wait at the far end of the reset tree. Every functional flip-flop has a synchronous reset or none, so ASAP7's scan flip-flops serve everywhere, and ``scan_mode`` selects the reset pin directly.

Clock gates (``ebu_clock_gate``, an ICG cell with its test enable on ``scan_en``) stop each macro's clock when its bank has no access, each group's accumulators in cycles with no row at the accumulate stage, the result slots and the beat chain in cycles with no load and no shift, and the output register and its skid entry in cycles in which they take no beat.

The clock gates are LVT, like the clock tree's buffers. The clock tree stage swaps every gate to LVT before it builds the tree, bars the gates of the other classes while the tree builder sizes them, and marks the gates dont_touch once the tree stands, so that no later repair or Vt swap changes a delay that the balance rests on. A gate whose registers the tree leaves more than 20 ps after the mean at the slow corner (``cts(late_bound)``) goes back to SLVT, with the buffers below it if needed, because one level up the tree is 50 ps or more, too much for such a branch. SLVT and LVT cells scale differently between the corners. With SLVT gates the gated branches ran about 17 ps late at the slow corner and 8 ps early at the fast one against the free branch that clocks the lookup control registers, and the paths of ``lk_valid`` had no room left between setup and hold.

The port budgets count from the mean clock arrival of the registers, taken at one reference register near the mean. A port register shares little of its clock path with that register, often only the root, and the budget's reference gets no reconvergence credit, so the 5% derate and the timer's own split between early and late slews act on nearly all of the 300 ps of insertion delay at the slow corner and 180 ps at the fast one. Setup at a port then compares the port register's early arrival with the reference's late one, and hold the reverse. For the lookup registers, whose midway arrival lies within 3 ps of the mean, this costs about 47 ps of setup at the slow corner and 29 ps of hold at the fast corner (run records, Clock tree). The lookup inputs therefore carry hold buffers, which every repairing stage adds as small SLVT buffers while setup keeps its slack (The lookup window, under Speed grades).

The fill port meets the same pessimism at the skid entries, which take ``fill_data`` straight from the port buffers. At the fast corner an entry exactly at the mean arrival needs about 31 ps of data delay (17 to 18 ps of derate on the two clock paths, 10 ps of hold uncertainty and about 3 ps of hold time), and the port and its buffer give about 15, so each fill bit needs one delay cell that both entries share. An entry clocked after the mean needs more. The skid gates hang from leaf buffers of the tree, so the clock tree stage moves each one's clock pin a level up, as it does for the SRAM gates, and then times the tree at the slow corner. A gate whose registers would come more than 22 ps ahead of the mean (``cts(lead_bound)``) goes back to its own net, which keeps the fill registers within the 33.35 ps of port register skew of the 1.5 GHz grade after routing and sign-off's extraction. Hold is padded with the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which the placement's bar on fractional drives otherwise excludes, and the repairs stop at their margin rather than aiming past it (run records, Power and area recovery of release 1.4).

Speed grades
------------

One layout serves two grades of the accelerator. It is closed at the faster one and signed off at both, so that it drops into the same place on the chip at either clock.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Sign-off configuration
   * - 1.41 GHz
     - 709 ps
     - ``signoff/ebu.toml``
   * - 1.5 GHz
     - 667 ps
     - ``signoff/ebu_1500.toml``

Everything else is the same at both grades: function, ports, registers, macros, outline, pin edges, modes and clock names. The port budgets stay in picoseconds (lookup 461 ps, fill 320 ps, output 250 ps), because the routes and the neighbours' paths outside the block do not get faster with our clock. The constraints read the core period from one variable, ``CLK_PERIOD``, which each sign-off configuration sets for its grade and the Makefile sets to 667 ps for the layout. The port register skew limit is 5% of the period, 33.35 ps at 667 ps, and the tree's bounds on gate lead and lateness follow it (``cts(lead_bound)`` 22 ps, ``cts(late_bound)`` 20 ps).

The first timing of release 1.4's layout at 667 ps (run records, The 1.5 GHz grade) decided what changed. No stage was added after select, so the latency in cycles, the window depth and the lookups held ahead of a last lookup are those of 1.41 GHz: counted from the edge at which a bag's last lookup is taken (Interface specification, section Latency and throughput), the first beat is valid 10 cycles later with an empty window, and 14 at most in trials with a full one (run records, Latency count). Two structures changed, both at the ports.

- ``out_ready`` ends in a two-beat output stage at the east edge (Output stage below), because it reached the chain gates of all four groups across the die.
- The lookup inputs have the narrowest window of the design, derived below.

The inside paths missed by 2 to 17 ps at the slow corner on a layout that had been recovered to 80% RVT against 709 ps. The closing stages now work to 667 ps and buy that back with LVT and SLVT before the recovery, so the RTL of those paths is unchanged.

The lookup window
~~~~~~~~~~~~~~~~~

The lookup inputs go straight from their port buffers into the skid entries at the west edge. At the slow corner, 667 ps less the 461 ps budget and 21 ps of setup uncertainty leave 185 ps. The budget counts from the mean clock arrival, taken at a reference register that shares only the tree's root with the lookup registers and gets no reconvergence credit, so the 5% derate acts on both clock paths in full. With about 300 ps of insertion delay this costs about 50 ps at the slow corner, and the lookup registers' own offset from the mean a few ps more. The SLVT scan flop's setup time takes 19 ps. That leaves about 110 ps for the outside driver, the port buffer and any padding.

At the fast corner the same budget's minimum of 0 ps must clear the capture edge. The derate on about 180 ps of insertion costs about 30 ps there, the hold uncertainty 10 ps, and the repairs' margin 8 ps, while the SLVT flop's hold time gives back about 4 ps. The data path must therefore take about 45 ps at the fast corner. Cells are about 1.7 to 2.6 times slower at the slow corner than at the fast one, so those 45 ps cost 75 to 115 ps at the slow corner against the 110 ps that setup leaves. The window closes only with the cheapest padding:

- The lookup registers are SLVT and stay so through every repair and the recovery. The RVT scan flop needs 36 ps of setup time at the slow corner, the SLVT one 19 ps, with about the same hold time. In ``ebu64`` the skid's control registers join them (Derivative ebu64).
- Their hold is padded first with small SLVT buffers, shared by both skid entries of a bit, one at a time while setup keeps its slack. A small SLVT buffer costs about 1.7 times its fast-corner delay at the slow corner and hands on a sharp edge. The kit's delay cells, which serve every other hold repair, cost about 2.6 times there with the skid entries' load.

On the closed layout the lookup inputs end within a few ps of zero on both checks (run records, The 1.5 GHz grade). Less insertion delay would widen the window by about a tenth of what it saves, because the derate spread is 10% of the insertion.

Margins at the grade
~~~~~~~~~~~~~~~~~~~~

The closing margins cover how much lower sign-off reads a path than the router, and they were measured again at 667 ps (``make slack-compare``, on the recovered layout of commit 8b11e4c, every endpoint of both tables). Sign-off read near-critical setup paths (under 64 ps at the router) at most 14.3 ps lower, on a group 3 accumulator, and near-critical hold paths (under 16 ps) at most 5.6 ps lower, on a result slot. Nearly all of each difference comes from the parasitics. The margins therefore stay as they were at 709 ps: the recovery's setup guard of 32 ps leaves 17.7 ps of aim above the difference, the ECO round's setup margin of 25 ps leaves 10.7 ps, and the hold margin and the recovery's hold guard of 8 ps leave 2.4 ps. The output ports are left out of this, because there the two timers take the reference register's latency on different sides and the router reads them 10 to 47 ps lower than sign-off.

The error log's crossing
~~~~~~~~~~~~~~~~~~~~~~~~

The log snapshot crosses to ``pclk`` without a synchronizer of its own. It is written at the same core edge that raises the request, and it stays unchanged until the request falls again. On the APB side the request passes two synchronizer stages, and the log registers take the snapshot at the first ``pclk`` edge at which the second stage shows the request. If the first stage catches the request at edge p, that is edge p + 2, and the request can reach the first stage no earlier than its own clock-to-output after the snapshot's launch. So the snapshot has at least two ``pclk`` periods, 10 ns, less the log registers' setup time. Its bound is one ``pclk`` period (5 ns), which keeps half of that in hand at either grade. The other crossings end on synchronizers and keep one core period as their bound, which holds each synchronizer's input wire short. The recovery keeps its crossing margin of 10 ps on both bounds.

Sizes at the grade
~~~~~~~~~~~~~~~~~~

The output stage's skid entry adds 524 registers (512 data bits, tag, beat index, error flag and its valid bit) and its gate, and the failure tag's own 8 go, since it now comes from the output register: 516 registers more, 16,967 in all. Synthesis grew by about 1,550 cells, and the layout by about 2,000 logic cells and 300 um2 against release 1.4 (README).

Pipeline
--------

Cycle 0 is the edge at which a bag's last lookup is taken into the lookup skid register. The select stage reads the window, and each later stage is one register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Unit
   * - L
     - lookup skid register at the west edge
     - ``ebu_lookup_in``
   * - W, S
     - window insert, one-cycle select of up to two rows of the oldest bag
     - ``ebu_issue``
   * - A
     - bank address, read and write enables registered, fill data selected
     - ``ebu_bank``
   * - R
     - SRAM read, lane controls registered beside it
     - macros
   * - X
     - lane operands and Booth digits registered in each group
     - ``ebu_group``
   * - M1, M2
     - partial products and compression, lane sum
     - ``ebu_group``
   * - ACC
     - accumulate, and on the closing row write the bag into a result slot
     - ``ebu_group``
   * - C1 to C3
     - group partial sums, their total in the east strip, compare
     - ``ebu_group``, ``ebu_check``
   * - O
     - beats through the beat chain to the output stage at the east edge
     - ``ebu_out``

The select loop is one cycle. Summation commutes, so a bag's rows may issue in any order, and the bag closes with the grant that issues its last remaining entry. Both lanes always pool the same bag.

Result sets
-----------

Nothing after the select stage stalls, so a bag's closing grant must know that its result will have a place when it reaches the accumulate stage, whatever ``out_ready`` does later. Each group holds two result slots of 16 INT32 elements and one 512-bit register of the beat chain. The select stage keeps a credit count of free result slots, starting at two. A closing grant takes a credit, and a credit returns when a slot is copied into the beat chain. The beat chain shifts one group towards the east at each beat, into the output stage at the east edge, so one bag's four beats leave from the chain while up to two more bags wait in the slots. With ``out_ready`` high a slot is freed about eight cycles after its closing grant, so two slots carry one bag per four cycles, the port's own rate. With ``out_ready`` low the credits run out and select stops closing bags, and no result is ever overwritten. The unit thus holds three result sets.

Output stage
------------

``out_ready`` arrives 250 ps after the clock, which leaves 459 ps inside the block at 709 ps and 417 ps at the 1.5 GHz grade (667 ps). When it decided the chain's move in the same cycle, it ran through the beat control and ``chain_shift`` into the chain gates of all four groups, across the whole die, and at 667 ps that path misses setup by about 20 ps at the slow corner. So ``out_ready`` now ends in the output stage at the east edge, which holds two beats: the output register that drives the port and a skid entry beside it with its own data, tag, beat index and error flag. ``out_ready`` reaches only the two entries' clock-gate enables, the output register's load and the stage's control flip-flops. ``chain_shift``, ``chain_load`` and ``credit_return`` come from flip-flops.

``ebu_out`` decides each move of the chain one cycle ahead. The move is taken when the skid entry will be empty after the current edge. That counts the port's transfer at the current edge but not one at the edge of the move, so the beat always has a place. A moving beat goes into the output register when it is empty or being taken, and into the skid entry otherwise, and when the port takes a beat the skid entry's beat goes first. With ``out_ready`` high the skid entry stays empty and the chain moves whenever a beat is ready, so the latency and the rate of one beat per cycle are those of a single output register. When the port stalls, one more beat moves into the skid entry and the chain stops. Once ``out_ready`` rises, the skid entry's beat is offered from the next edge and the chain's next beat from the edge after, so no gap follows the stall. A failure is logged when beat 3 enters the output register, in the cycle in which the beat is first valid.

Units and their connections
---------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``ebu``
     - the top: units, the lane-control pipeline from select to the groups, port gating with the core reset
   * - ``ebu_lookup_in``
     - two-entry skid register behind the lookup port
   * - ``ebu_issue``
     - the window, the one-cycle select, bag closing, result credits, the lookups-ahead bound behind ``lk_ready``
   * - ``ebu_fill_in``
     - fill skid control (two entries), bank grant for fills, ordering of fills against lookups of the same slot
   * - ``ebu_bank`` (x4)
     - address, read and write enables of one bank, for its five macros
   * - ``ebu_group`` (x4)
     - group ``g``: macro ``g`` of every bank (elements ``16*g`` to ``16*g+15``), its slice of the fill skid data, its crossbar slice, both lanes' multipliers, 16 accumulators, two result slots, one register of the beat chain and its partial sum for the checker
   * - ``ebu_checksum``
     - the four 256x32 macros, the checksum slice of the fill skid, the crossbar for checksums and the weighted-checksum accumulator
   * - ``ebu_check``
     - adds the four groups' partial sums, compares with the weighted checksum modulo 2^32, fails every bag while the synchronized ``FORCE_MISMATCH`` is set, and gates the result with the synchronized ``CHECK_ENABLE``
   * - ``ebu_out``
     - result slot accounting, beat chain control, the output register and its skid entry, tag and error of each bag, failure reports to the log
   * - ``ebu_errlog``
     - the core's error log, its snapshot and the request side of the handshake
   * - ``ebu_apb``
     - APB registers with ``CTRL``, the APB log and the acknowledge side of the handshake
   * - ``ebu_sram_256x128``, ``ebu_sram_256x32``
     - macro wrappers
   * - ``ebu_clock_gate``, ``ebu_sync``, ``ebu_reset_sync``, ``ebu_reset_stage``
     - ICG, two-stage synchronizer, reset synchronizer, copy of its third stage for a port gate

The signals between the control units in the west strip and the datapath units are these. All are registered at their source, and ``rst`` is the synchronous core reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Stage
     - Meaning
   * - ``bank_addr``
     - 4 x 8
     - A
     - row address of each bank
   * - ``bank_read``, ``bank_write``
     - 4 x 1
     - A
     - the bank reads or writes at the edge that ends cycle A. At most one of them is high
   * - ``fill_push``, ``fill_push_entry``
     - 1, 1
     - port
     - a fill is taken at this edge into this skid entry. Each group and the checksum unit keep their own slice of the entry's data
   * - ``fill_write_entry``
     - 1
     - A
     - the skid entry whose data a bank write in cycle A stores
   * - ``lane_valid``, ``lane_bank``, ``lane_weight``
     - 2 x (1, 2, 8)
     - R
     - the row of each lane: valid, which bank's read data, weight
   * - ``row_first``, ``row_close``
     - 1, 1
     - R
     - the rows of this cycle are the first of their bag (replace the accumulators), or close it (write a result slot)
   * - ``chain_load``, ``chain_shift``
     - 1, 1
     - O
     - ``chain_shift`` clocks the chain registers at this edge. It is decided a cycle ahead and drives only clock-gate enables and the slot pointers. ``chain_load`` is a registered select: at the next clocked edge every group copies its oldest full slot into its chain register instead of taking the chain register of the group to its west
   * - ``chain_in``, ``chain_out``
     - 512
     - O
     - beat chain from group ``g+1`` to group ``g``, and from group 0 to the output stage
   * - ``result_written``
     - 1
     - ACC
     - a bag entered a result slot (group 0's copy is used)
   * - ``psum_sum``, ``psum_carry``, ``psum_valid``
     - 32, 32, 1
     - C1
     - a group's 16 results of the last closed bag as a carry-save pair
   * - ``wsum``, ``wsum_valid``
     - 32, 1
     - C1
     - the bag's weighted checksum, at the same cycle as ``psum_valid``
   * - ``check_valid``, ``check_error``
     - 1, 1
     - C3
     - the check of the oldest checked bag
   * - ``fail_valid``, ``fail_tag``
     - 1, 8
     - O
     - a bag failed its check, for the core's log

Window depth and latency
------------------------

A bag's last lookup can wait behind ``D`` older lookups of its own bag in the skid register and the window, so the first beat is valid ``1 + ceil(D / lanes) + P`` cycles after cycle 0, where ``P`` counts the stages from select to the first valid beat. With ``D`` = 0 it is valid one cycle later, at edge 10, because the lookup joins the window only at edge 1 and issues in the cycle after it. ``lk_ready`` holds ``D`` within that bound. The RTL gives the depth and ``P`` as parameters, and the bench asserts the 16-cycle limit.

Bank arbitration
----------------

Each cycle a pending fill takes its bank ahead of the oldest bag's reads, but after two fill cycles in a row on a bank that the oldest bag waits for, the read gets the next cycle and ``fill_ready`` is low for that cycle. Select never issues two rows to one bank, nor one to a bank that a fill holds in that cycle. Fills and lookups of the same slot follow port order: a fill waits while an older lookup of its slot is in the skid, the window or the address stage, and a younger lookup of that slot waits in the window until the fill has written. A lookup taken at the same edge as a fill of its slot counts as older.

Floorplan
---------

The data enters on the west (lookups) and the north (fills) and leaves on the east, so the die is wider than tall. Each group is a column of four 256x128 macros, two stacked on each side of a vertical channel, the left pair mirrored (MY) and the right pair at R0, so that all macro pins face the channel. The group's crossbar slice, multipliers, accumulators, result slots and chain register sit in that channel. Only the bank addresses and the lane controls run west to east across the groups, and the beat chain and the partial sums run east from group to group. The west strip holds the lookup registers, the window and the bank control. The east strip holds the checksum macros, the checker and the output stage. Fill pins sit on the north edge, group ``g``'s 128 data bits above group ``g``.

.. code-block:: text

    north: fill pins, group g's 128 data bits above group g
    +----+-----------+-----------+-----------+-----------+----------+
    |    | B0 |   | B1| B0 |   | B1| B0 |   | B1| B0 |   | B1| C0 C1|
    | L  |    | G3|   |    | G2|   |    | G1|   |    | G0|   |      |
    | W  |----+   +---+----+   +---+----+   +---+----+   +---+ check| east:
    | S  | B2 |   | B3| B2 |   | B3| B2 |   | B3| B2 |   | B3| C2 C3| output
    |    |    |   |   |    |   |   |    |   |   |    |   |   | out  |
    +----+-----------+-----------+-----------+-----------+----------+
    south: APB, scan, clocks and resets

Signals route on M1 to M7, and M8 and M9 carry the power mesh, fed from the block's M9 pins. The outline is fixed from the synthesized area at RTL freeze (Outline below).

Sizes
-----

``POOL_ELEMENTS`` may be 64 (one lane) or 128 (two lanes). Only two lanes can sustain the 1.7 rows per cycle that the workload needs, and they also come nearest the planned 85,000 placed cells, so the design is built with 128. Synthesis of both sizes from the same RTL gave these counts (run records, synthesis):

.. list-table::
   :header-rows: 1

   * - ``POOL_ELEMENTS``
     - Synthesized cells
     - Registers
     - Cell and macro area (um2)
   * - 64
     - 49,418
     - 15,277
     - 31,835
   * - 128
     - 61,153
     - 16,439
     - 33,775

At 128 the final layout holds about 79,000 logic cells and 9,058 tap and end cells besides the 20 macros. Placement adds port buffers, the repair's buffers and the scan flops' larger footprint to the synthesized count.

The size is judged against the requirement's estimate of about 85,000 placed cells by our own count of the final layout: logic cells plus taps, without fillers and macros, as the Vt report and the README give it. Sign-off's cell limit is a ceiling set at twice that estimate on purpose, because synthesis settings alone move the count by half, so passing it says little about the size.

The macros take 23,876 um2 by their LEF sizes (16 x 16.72 x 84 um plus 4 x 8.36 x 42 um).

Outline
-------

The outline was derived once, at RTL freeze, from the frozen netlist, and is now fixed in the flow settings. The standard cells take 10,383.7 um2, the swap to scan flops adds 1,198.4 um2, the taps 264.1 um2 and the macros 23,876.2 um2, 35,722 um2 in all. At a starting utilization of 63% the core needs about 56,700 um2. With an aspect ratio of 1.55, which leaves the west and east strips their width beside four group columns, the core is 296.406 x 191.160 um (5,489 sites of 0.054 um by 708 rows of 0.27 um, 56,661 um2). A margin of 2.16 um on each side gives a die of 300.726 x 195.480 um.

RTL freeze
----------

The RTL is frozen at commit 2b3899a, which builds the reset bypass from one AND-OR cell. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit. One such change followed, for timing margin (run records, Placement, section Margin at the causes): port gates with reset flip-flops of their own, the lookup skid entries behind clock gates, and the beat chain's move decided a cycle ahead. None of them changes what the ports show. A second change serves the 1.5 GHz grade: ``out_ready`` ends in a two-entry output stage at the east edge (Output stage above). It changes the cycles in which beats move inside the unit while the port stalls, but nothing that the ports show beyond the timing that the valid/ready handshake leaves free. The 1.5 GHz grade's RTL is frozen at commit 04687c8, which makes that change, and release 2.0 is built from it.

Derivative ebu64
----------------

``ebu64`` is the one-lane derivative for channel groups that need half the pooling rate. It is the same RTL at ``POOL_ELEMENTS`` = 64: the top module ``ebu64`` (``rtl/ebu64.v``) has the ports of ``ebu`` and holds one instance of ``ebu`` with that parameter, ``u_ebu``, so every unit's instance path in its flat netlist starts with ``u_ebu.``. Every unit keeps its size except the lane: the issue window, the four banks of five macros, the crossbar, the 64 multipliers and accumulators of the one lane, the checksum column and checker, the output stage, APB and the error log, scan and the clock gates. The registers, ports, pin edges, port budgets in ps, clocks and modes are those of ``ebu``. It closes and is signed off at 1.41 GHz (709 ps) by ``signoff/ebu64.toml``, and the flow builds it from the same stage scripts into ``build/ebu64`` (``make TOP=ebu64``, or ``make ebu64``). Its settings stand beside ``ebu``'s in the flow settings, selected by the design's name.

With one lane the window holds 6 entries, and ``lk_ready`` holds at most 7 lookups ahead of a bag's last, so the worst latency is 1 + 7 + 8 = 16 cycles, exactly the limit. No stage can therefore be added after select in ``ebu64``. The lookup port still takes two lookups per beat while the window drains one row per cycle, so in the workload ``lk_ready`` is high in about every other cycle, and no two window entries ever contend for a bank. Only fills take read cycles from the bank.

The first synthesis of both blocks at 709 ps, from the RTL of commit 827dce6, gave these counts (run records, Derivative ebu64):

.. list-table::
   :header-rows: 1

   * - Block
     - Synthesized cells
     - Registers
     - Cell area (um2)
   * - ``ebu``
     - 64,832
     - 16,967
     - 10,414
   * - ``ebu64``
     - 52,104
     - 15,805
     - 8,326

One lane takes 80% of the cells and of the area, but 93% of the registers, because the accumulators, result slots, beat chain and the window keep their width. The first full pass placed 65,148 logic cells, 962 of them spares in 74 islands, besides 8,921 tap and end cells, so we now plan ``ebu64`` at about 65,000 placed cells rather than the 67,000 to 70,000 that were scaled from the first synthesis of the older RTL.

The outline is derived from the macro field, in this order. Of the core width, 214.48 um is fixed by the macros: the west strip (20 um), four groups of two macros back to back with their halos (4 x 37.44 um), the checksum column (26.72 um) and the east strip (18 um). A group channel needs at least 18 um, because its rows must be 14 um long for the taps once the halos are taken. We choose the channel first, take the core width from it and the height from 63% starting utilization, and then check the aspect ratio and that the height holds two stacked macros with their halos (173.08 um).

The die area is fixed by the utilization, so the channel only trades the channels' rows against the bands above and below the macros. At 18 um the channel rows would be at their floor of 14 um, the aspect ratio 1.505, and the fullest channel, which holds 65% of its rows at 19 um, would reach the placement density of 70%. At 20 um the aspect ratio is 1.589 and the bands shrink to 10.7 um in all. We take 19 um.

The frozen netlist has 8,811.3 um2 of standard cells, the swap to scan flops adds 1,152.2 um2, the taps 260.1 um2 and the macros 23,876.2 um2, 34,099.8 um2 in all. At 63% the core is 290.466 x 186.300 um (5,379 sites by 690 rows, 54,113.8 um2), and a margin of 2.16 um on each side gives a die of 294.786 x 190.620 um, 56,192 um2, with an aspect ratio of 1.546. The macro columns take 173.08 um of the 186.30 um, which leaves 13.2 um for the bands. Against ``ebu`` the core is 4.86 um lower and 5.94 um narrower, and the die 4.4% smaller. The flow settings hold this outline, and the floorplan check holds the placed layout to it (``make TOP=ebu64 check``), seen failing on settings one site wider (``make check-outline-bad``).

The derivative's RTL is frozen at commit 80c3d42. Its first full pass needed no RTL change: after placement every path class had positive setup slack at the slow corner (at least +21.9 ps), and after routing every class inside the block kept at least +23.0 ps, with only the lookup inputs 2.8 ps short, a matter of the clock tree and padding (The lookup window, under Speed grades). The derivative changed no shared module, and ``ebu``'s synthesized netlist, DEF and GDS rebuilt byte for byte. From now on an RTL change in ``ebu64`` needs a reason from a report, a review or a failing test.

``ebu64`` closes at 709 ps with the same stages and margins as ``ebu``, with two additions at its lookup port, which the first full pass showed short by 2.8 ps (run records, Derivative ebu64, section Closure). With one lane the skid's control registers, ``write_index``, ``used`` and ``ready``, take ``lk_valid`` through the input buffer and two gates about 100 um from its pin, and they share the lookup registers' window between setup and hold. They are therefore SLVT like the lookup registers, through every repair and the recovery. The hold repair leaves the cone of ``lk_valid`` as it is, because slowing its shared input buffer to pad one of those registers cost another 23 ps of setup, and each of them is padded at its own pin with small SLVT buffers, down to 10 ps of setup at the router. The heads of the scan chains behind ``scan_in`` are padded to 20 ps of hold at the router, because sign-off read one of them 8.6 ps below the router, and their budget of half a period leaves room for it. ``ebu`` keeps release 2.0's settings, under which its layout was signed off.

Vt plan
-------

Synthesis and every closing stage (repair after placement, clock tree, routing and the ECO round) may use the SLVT, LVT and RVT cells of the kit, the multiplier trees included. The routed database of the ECO round is the closed point. A recovery stage (``make recover``) then swaps cells in place to a higher class, SLVT to LVT to RVT, wherever their paths keep the guard band, and the recovered database feeds the GDS, sign-off and the hand-off views. The specification's mix, at most 35% SLVT and at least 30% RVT, is counted over the logic cells, without taps and fillers, and the project's Vt check holds the recovered layout to it by count and by area. The Vt report in runs/ gives both points. Registers are swapped and timed like the other cells. The clock buffers and clock gates stay LVT, the class that the tree was built with, because the tree's balance rests on their delays.

The guard band covers the difference between the router's slack and sign-off's. Sign-off extracts the DEF with its own rules, which give long wires more capacitance than the router's estimate, so it reads the paths with long wires lower. The largest difference was measured in sign-off's fourth run (run records, Sign-off, section Fourth run), on the recovered layout of commit aaa71a9: the output gate's enable from ``out_ready`` had +10.4 ps at the router and -4.1 ps at sign-off, 14.5 ps apart, and a result slot of group 3 lost 12.1 ps. With sign-off's SPEF read into the router's session the two figures agreed within 1.3 ps, so the difference lies in the parasitics, not in the timer.

The guard band is that difference plus our aim for the sign-off margin. Release 1.0 aimed at 10 ps:

.. math::

   g = \Delta_{\text{extraction}} + m_{\text{aim}} = 14.5 + 10 \approx 25 \text{ ps}

In release 1.2 the recovery brought many paths to exactly 25 ps at the router, and sign-off then read group 3's accumulate path (``lane_sum`` into ``accumulator`` and ``slot0``) at +9.9 ps, 15.1 ps lower, against +20.5 ps in release 1.1 (run records, Sign-off, section Release 1.2). Releases 1.2.1 and 1.3 took that difference plus the margin that release 1.1 had at sign-off, 35 ps. Release 1.4 keeps such a path within 5 ps of release 1.3's signed-off setup slack of 21.9 ps:

.. math::

   g_{\text{recovery}} = 15.1 + (21.9 - 5) \approx 32 \text{ ps}

The crossings between ``clk`` and ``pclk`` keep 10 ps more than the guard band (``recover(crossing_margin)``): the recovery reads their bound of one core period that much tighter, because at the closed point the log snapshot's crossing has over 200 ps to spare and the recovery would otherwise spend it down to the guard band, below what release 1.3 signed off.

The ECO round still repairs setup to 25 ps at the slow corner. There only the lookup inputs end below 30 ps, and their paths have short wires, so sign-off reads them close to the router. Hold keeps 8 ps at the fast corner in every repairing stage and in the recovery. Until release 1.3 the hold repairs aimed at 5 ps and padded past it, and hold differed little between the two extractions (at the closed point of commit 933cd93 the router read +7.4 ps and sign-off +7.1 ps). Since release 1.4 the repairs stop at their margin, and on its first layout sign-off read a register path in group 1 3.4 ps below the router, at +1.7 ps, so the margin is that difference and 5 ps more. The settings of the flow hold the margins (``eco(setup_margin)`` and ``recover(setup_guard)``).

Hold repair may spend setup slack only down to the setup margin of its stage, and in the ECO round down to 20 ps (``eco(hold_setup_margin)``). With no setup margin kept there, the hold repair slowed the input buffer that ``lk_valid`` shares between two branches to pad one of them, and left the other with next to no setup slack.

The recovery forgives a loss of up to 0.2 ps on an endpoint that is already under its guard band (``recover(tolerance)``). A flop swapped on a clock leaf changes the leaf's load, and with it the capture clock of the other endpoints on that leaf, which the recovery's charge of a path does not follow.

Spare cells
-----------

The layout carries islands of spare cells, so that a later fix can be made in the metal and via layers alone. Every logic cell has a whole island within 25 um (Manhattan distance, from the cell's centre to the centre of every cell of the island).

The mix of an island follows the functional ECO of release 1.1, the change that added ``CTRL``. It took three scan flip-flops (one on ``pclk``) and 17 gates, most of them the address decode of ``0x008`` and a few AND and OR terms on existing registers. Written again in two-input cells, the same logic is about 23 gates: about 12 for the decode, two for the error response, two for the read data, six for the register's write and reset, and one for the checker's gate. One island therefore holds these cells, all RVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Why
   * - ``SDFHx1``
     - 2
     - the scan flip-flop that 82% of the design's registers use. The kit's scan flip-flops have no reset pin, and every register of the design takes its synchronous reset as a gate in front, so a spare register with reset is an ``SDFHx1`` with the island's ``AND2`` or ``NOR2``
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - decodes and general logic
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - enables, resets and terms added to an existing next state, as in release 1.1
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a 2:1 select or a term with one level fewer
   * - ``XOR2x1``
     - 1
     - parity and compare bits, and a select written as ``q ^ (enable & (d ^ q))``
   * - ``BUFx2``, ``INVx1``
     - 1 each
     - polarity and a longer wire
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a changed input
   * - ``TIELOx1``
     - 1
     - holds every input of the island at 0

So an island has 13 cells. The tie-low cell drives the island's net ``spare_NN_lo``, on which every input of the other 12 lies, the flip-flops' clock, data, scan enable and scan input included, so the flip-flops never switch. Every output is left open, the tie-high cell's too. Spare names are ``spare_NN_KIND_K`` (for example ``spare_07_nand2x1_0``) and the tie cell is ``spare_NN_tie``.

The islands' number and places come from the floorplan and the global placement. An island of 13 cells takes three rows and about 2.1 um of each, so its cells lie within about 1.6 um of its centre. With 1 um more for a cell's place inside its bin, every bin of 1 um outside the macros' halos must have an island centre within 22.4 um.

The spare stage (``make spares``, ``flow/spares.tcl``) first puts one island for each of the units that hold most of the control logic, at the candidate nearest the unit's anchor on the global placement. The anchor is where a change of the unit most likely joins the logic, and the flow settings give it for each unit (``spares(anchor,u_check)``, for example):

.. list-table::
   :header-rows: 1

   * - Unit
     - Anchor
     - Why
   * - ``u_apb``, ``u_errlog``
     - the centroid of the unit's cells
     - a change of the registers or the log is made among the unit's own cells
   * - ``u_check``
     - the centroid of the ``u_out.error`` registers that the checker's registers reach
     - the compare result is gated in front of these registers, and both changes of ``CTRL`` joined the checker there
   * - ``u_issue``
     - the centroid of the registers of the bank address stage (``u_bank0`` to ``u_bank3`` and ``address_*``) that the window's registers reach
     - the grants and the window state leave the unit there

For the loads, the stage follows the nets from every register of the unit through logic up to the next registers, and passes by scan inputs and clock pins. We anchor on the registers rather than on the gates between, because those gates include the drivers of long wires, which the placer spreads along the route. In release 1.2 the inverter that drives the compare result's wire stood 71.5 um from the gate that release 1.2.1 added.

The stage then covers the remaining bins. Among candidate centres on a 2 um grid, at least 1.5 um clear of a macro's halo, it takes the one that reaches the most bins still uncovered, until none is left. In a group channel, whose cells lie within about 8 um of its middle, an island reaches about 14 um up and down the channel, so the islands of one channel stand about 22 to 28 um apart, in two staggered columns. The strips and the bands above and below the macros take the rest. Covering the whole placeable area rather than only the placed cells matters, because repair later puts cells where global placement left none: a first cover of the placed cells alone left two buffers on the lookup inputs 36 and 40 um from an island (run records, Spare cells).

On the layout of release 1.2, whose units' islands all stood at the centroids of the units' cells, this gave 80 islands, 1,040 cells, about 1.3% of the logic cells. Every logic cell had two whole islands (four flip-flops and 18 gates) within 40 um, and the median cell had four. Beside the APB registers, islands 00, 01 and 72 lay within 15 um of each other, so the APB part of a change like release 1.1's (a flip-flop on ``pclk`` and about 22 gates) found 6 flip-flops and 27 gates there. The checker's island 02 stood about 240 um from the gate that the checker's part of release 1.2.1 joined, so that part took a cover island at the south edge.

With the anchors above, the flow at four threads gives 79 islands and 1,027 cells. The checker's island 02 stands within 2.4 um of the three error registers and within 9.5 um of the gates where both ``CTRL`` changes joined the checker, and the window's island 03 stands 1.7 um from the centroid of its 68 bank address registers (run records, Spare cells, section Release 1.3). ``make spare-joins`` measures these distances on the final layout.

The cover has little depth. A logic cell with exactly one whole island within 25 um loses it when a change uses that island up, and on the same layout 21,440 of the 79,286 logic cells are such cells, 1,797 of them around island 03 alone. The spare check reports this figure for every layout it checks, as a note and not as a limit.

The stage places the islands after the scan chains are stitched, in rows around their centres, clear of the taps, and marks every spare fixed and dont_touch and the tie nets dont_touch. Repair, legalization, the clock tree, the ECO round and the Vt recovery then leave them as they are (the recovery lists ``spare_*`` among the cells that it keeps), so the same cells stand in the same places from placement to GDS. The spare flip-flops are on no scan chain and on no clock, so the scan and floorplan checks count them apart.

All spares are RVT. They are counted in the Vt mix like any logic cell, and the Vt report also shows them apart. At 1,040 cells of about 79,600 they add about 1.3 points to the RVT share and 0.14 uW of leakage at the typical corner.

Metal-only ECO of release 1.2.1
-------------------------------

Release 1.2.1 added ``FORCE_MISMATCH`` to ``CTRL`` (Interface specification, section Forced mismatch) on the recovered layout of release 1.2, in the metal and via layers alone. It wired in 13 spare cells of islands 01 and 72 for the register, its next state and read term, a two-stage synchronizer and the gate on the compare result. No cell was added, removed, moved or resized, 29 nets were rerouted, and only M2 to M7 and V1 to V6 of the GDS changed (run records, Metal-only ECO of release 1.2.1).

That change was the first real test of the spare plan, and the plan held. The islands had every cell that the change needed, and the islands near the APB registers served the register side. Only the checker's own island stood far from where the compare result is gated, so that part took a cover island at the south edge instead, and the anchors in Spare cells above come from that.

Release 1.3 is an all-layer spin and takes the bit into the RTL. The register is ``u_apb.force_mismatch_q``, and ``u_check`` takes it through an ``ebu_sync`` of its own, as it takes ``CHECK_ENABLE``. Every island is whole again. Release 1.2.1 is still rebuilt from its release commit, 8a22a5b (Release history, section Rebuilding a release).

SRAM input slew
---------------

The SRAM models are characterized up to 227 ps of input transition, and beyond that the timer extrapolates their tables. Releases 1.2 and 1.2.1 set no slew limit at the macro pins, and at the slow corner 218 SRAM inputs were above 227 ps. The worst was a bank-3 address bit at 454.8 ps, where one ``BUFx5`` drove all five bank-3 macros over 320 um of wire.

The timer takes a max transition only on the design, its ports and its clocks, and none on a macro's pin or instance. The boundary constraints therefore set ``set_max_transition 227`` on the whole design. The limit holds at every pin, the SRAM inputs among them, and it also tightens the standard cells' own 320 ps.

Every repairing stage (placement, the clock tree stage, routing and the ECO round) runs ``repair_design`` with a slew margin of 15% (``repair(slew_margin)``), which repairs to

.. math::

   s_{\text{repair}} = 227 \times (1 - 0.15) \approx 193 \text{ ps}

The margin covers the largest difference seen between the router's extraction and sign-off's near the limit: on release 1.2.1's layout, 13.3% at an SRAM input and 14.8% on a long net, while short nets read the same in both (run records, Slew margin and the setup repair's buffers). One margin of 15% therefore serves every class. The repair now buffers nets like that address bit. The Vt recovery times its swaps against 193 ps as well (``recover(max_slew)``) and takes back a swap that makes a new violation there, because otherwise a slower driver could spend the margin that the repairs left.

Each stage's exit report counts its slew violations (``max slew violations N`` in ``place_wns``, ``cts_wns``, ``grt_wns``, ``route_wns`` and ``eco_wns``, and in ``recover_after`` against the SDC's 227 ps). The route gate of the final layout fails on any slew, capacitance or fanout violation, and on any pin over the repairs' 193 ps, since a pin between 193 and 227 ps would pass the router's extraction and could fail sign-off's (Verification, section Route gate and equivalence). The slew and load repair names its buffers ``load_slew*``, and ``scripts/buffer_census.py`` counts them apart from the hold repair's (``hold*``), the setup repair's (``rebuffer*``) and the port buffers (``input*``, ``output*``).

A limit on the whole design costs more than one on the SRAM inputs alone would, because every net is held to it, whether it reaches a macro or not. On release 1.3, against the same flow without the limit, it cost 3,973 logic cells (4.9%), 150 um2 of cell area (1.1%) and 14.9 uW of leakage at the typical corner (20%) (run records, SRAM input slew). Most of these were setup repair buffers on short nets in the groups, whose slew was far below the limit: held to 227 ps, the setup repair may not take out or shrink a buffer whose removal would bring a slew near it. Since release 1.4 the global placement's timing-driven buffering and every stage's setup repair work to the cells' own 320 ps, and the slew repair after each brings every net back within 193 ps. That took 2,713 setup repair cells and 160 um2 off the recovered layout and added 180 slew repair cells (run records, Power and area recovery of release 1.4).
