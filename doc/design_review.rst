Design review
=============

The plan was read against the requirements before any RTL was written, in three passes (ordinary operation, limits and errors, budgets), and again in a second pass over resets, result storage and ordering. Every row below is a fault that a concrete case showed in the plan. The Chestnut-EBU implementation plan and the Interface specification carry each fix. The last column names the bench run or flow report that covers the row. All bench runs named here pass in sign-off's bench check since commit 531917b, and the layout rows are judged in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A bag has rows r0 and r1 on bank 0 and the last-flagged row r2 on bank 1. Oldest-first select grants r0 and r2 together, and if r2 closed the bag, r1 would be pooled into the next bag or lost, with the checksum path losing the same row, so no error shows.
     - A bag closes with the grant that issues its last remaining entry, whichever row that is.
     - bench runs ``one_bank`` (last row on a free bank behind rows on one bank) and ``workload`` against the model
   * - R2
     - high
     - Back-to-back 21-row bags on rotating banks fill a 16-entry window, and a last lookup behind 15 rows leaves its first beat at cycle 17 or 18. The stage table also read the SRAM a cycle early.
     - Eight window entries at two lanes, ``lk_ready`` bounds the lookups ahead of a last lookup, and the stage table counts the SRAM cycle.
     - bench run ``latency`` asserts 16 cycles with a full window. The longest latency in the bench is 12 cycles (sign-off bench check, run records)
   * - R3
     - high
     - One 20-row bag and then idle. A result-register clock gate that opens only when a row arrives stops the beat shifts, and beats 1 to 3 repeat elements 0 to 15.
     - The slots' and the beat chain's gates open on a load or a shift, the accumulators' on a row at the accumulate stage.
     - bench run ``gates`` (bursts ending in one bag), on the RTL and, in sign-off's gate simulation, on the synthesized and the final netlist, each from four start states (sign-off record)
   * - R4
     - medium
     - The oldest bag waits on bank 1 while fills go to bank 1 every cycle. Fill priority starves the read, and because only the oldest bag issues, all reads stop for the whole burst.
     - After two fill cycles in a row on a bank that the oldest bag waits for, the read gets one cycle and ``fill_ready`` is low for it.
     - bench run ``fill_stream`` asserts forward progress
   * - R5
     - high
     - Software reads the error log and then writes a clear. A failure that arrives between the two is erased unseen. A toggle clear also let an APB reset alone erase or keep the core's log depending on earlier clears.
     - The core's log moves to the APB side by a four-phase handshake, each side reset in its own domain. ``ERR_LOG`` is read-to-clear, atomic with a merge at the same edge, so collecting by reads loses nothing.
     - bench run ``errors`` counts every failure exactly once, run ``resets`` resets each side alone during a move
   * - R6
     - high
     - ``rst_n`` falls between edges while ``lk_ready`` and ``fill_ready`` stay high. The upstream retires its transfer at the next edge, where the skid is cleared, and a lost fill leaves an old row with a valid checksum.
     - Ports are gated by the core reset. With the fix of S2 the gate is a flip-flop on ``clk``, so the cut is at a known edge and is timed.
     - every bench run checks that no handshake completes while the logic behind it is in reset, and ``resets`` holds valid through each reset
   * - R7
     - high
     - A fill of slot 0x005 and lookups of the same slot a few cycles around it read old or new data depending on bank traffic, so no model can be bit-exact.
     - Lookups and fills of one slot take effect in port order, by a slot compare over the skid, the window and the address stage.
     - bench run ``race`` at every relative cycle offset against the model
   * - R8
     - high
     - Single-row bags every 5 cycles. With the result register busy six cycles a bag (two check cycles and four beats), bag k leaves at 10 + 6k and its latency passes 16 at bag 7.
     - ``out_error`` is valid on beat 3, and the check runs while beats 0 to 2 leave, so a bag holds the beat chain for four cycles.
     - bench run ``latency`` (short bags), every run checks the flag on beat 3 only
   * - R9
     - medium
     - One stage adding 64 INT32 elements, 48 of them up to 200 um away, needs about 890 ps at the slow corner.
     - Each group reduces its 16 elements to a carry-save pair, 64 bits run east, and the checker reduces eight operands, adds and compares over further stages.
     - timing at the slow corner: no checker path is among the 50 worst setup paths after the ECO round, the 50th of which has +9.0 ps (routing record)
   * - R10
     - medium
     - One Booth recoder per lane and group drives each select line into 16 multipliers, 144 to 160 loads spread over 170 um.
     - The digits are registered in four copies per lane and group, each serving four multipliers.
     - timing at the slow corner: the worst digit-copy path has +6.4 ps after the ECO round (routing record), and sign-off's slew and capacitance checks pass at every corner (sign-off record)
   * - S1
     - high
     - Bags A and B of 8 rows. B's closing grant is issued in cycle 5 expecting A's beats to leave in four cycles. ``out_ready`` falls in cycle 9, and since nothing after select stalls, B's sum overwrites A's beats 1 to 3. Waiting instead until A has drained puts closing grants 11 cycles apart, and the third of three 8-row bags then misses the 16-cycle limit.
     - Each group holds two result slots and one beat-chain register. A closing grant takes a credit of a free slot, and the credit returns when the slot is copied into the chain, so a result is never overwritten and two slots carry one bag per four cycles.
     - bench run ``backpressure`` (``out_ready`` falling after closing grants), run ``latency``
   * - S2
     - high
     - ``rst_n`` falls 300 ps before an edge. ``lk_ready`` drops through its gate with the raw reset, but the neighbour's path needs 461 ps, so its flip-flops disagree about the transfer. Inside, a reset synchronizer with asynchronous assertion releases its output into synchronous-reset logic at any time, and a bank's five write enables can resolve differently during a fill.
     - Both resets are synchronized into their domains at assertion and at release with plain flip-flops. Ports and write enables change only at clock edges, and the minimum reset lengths include the synchronizer delay.
     - bench run ``resets`` at the minimum lengths, and the timing of the reset paths in sign-off
   * - S3
     - high
     - The core's log holds tag 0xA5 and its request is high. A core reset just before the APB side merges clears log and request, and the APB side merges a cleared or half-changed value, such as tag 0x00, which software then reads as the first failure.
     - The core moves its log into a snapshot register that has no reset and is written only while the request and the synchronized acknowledge are both low. The minimum core reset outlasts the handshake's return to idle.
     - bench run ``resets`` with a core reset in each cycle of a move
   * - S4
     - medium
     - A fill of slot 5 and a lookup of slot 5 are taken at the same edge. The plan ordered only earlier and later lookups, so the row read depends on bank traffic, and both rows match their checksums, so the error flag cannot tell.
     - A lookup taken at the same edge as a fill of its slot counts as older and reads the old row. The fill waits for it.
     - bench run ``race`` (offset 0)

Speed grade
-----------

The plan for the 1.5 GHz grade was read once more against the budgets, on release 1.4's figures. A first draft held the grade at 1.6 GHz with the port budgets as shares of the period. The rows below moved it to 1.5 GHz (667 ps) with the port budgets in picoseconds, and set what the grade's plan must carry. Rows G1 to G5 are covered by the grade's first timing record of release 1.4 at 667 ps and by the sign-off runs of both grades (run records, The 1.5 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The lookup budget of 461 ps is an unpipelined route across the die that does not speed up with the block's clock. Held to 65% of a 625 ps period, a layout passes at 406 ps and fails in the chip by 55 ps. Held to 461 ps at 625 ps, the lookup inputs have about 58 ps for data at the slow corner against about 80 ps that hold needs at the fast corner.
     - Every port keeps its budget in picoseconds, and the grade is 667 ps. The lookup registers are SLVT, and their hold is padded with small SLVT buffers before the general repair (plan, The lookup window).
     - the timing record of release 1.4 at 667 ps (lookup inputs -22.5 ps); sign-off of both grades
   * - G2
     - high
     - ``out_ready`` into group 3's chain shift and the clock-gate enables has about +20 ps at 709 ps, with the gate's 50 ps of setup time and a gate clock ahead of the mean. At 667 ps it misses by about 22 ps, across the die.
     - ``out_ready`` ends in a two-beat output stage at the east edge, and the chain's moves come from flip-flops (plan, Output stage). No beat is lost and no cycle is added.
     - bench runs ``backpressure`` and ``latency``; sign-off of both grades
   * - G3
     - high
     - Each stage added after select adds a cycle of latency and lowers the lookups held ahead of a last lookup by two, since the 16-cycle bound is 1 + ceil(D / 2) + P. From the third added stage ``lk_ready`` holds back a window that is not full, and the workload rate falls.
     - At most two stages after select without a throughput measurement. The grade added none.
     - bench runs ``latency`` (largest latency 12 cycles) and ``workload`` (1.955 rows per cycle)
   * - G4
     - medium
     - The log snapshot's bound between ``clk`` and ``pclk`` was one core period, +69.3 ps at 709 ps. Scaled to 667 ps it keeps about +27 ps, which the recovery's crossing margin, sized at 709 ps, may spend.
     - The bound is derived from the handshake: one ``pclk`` period, half of the least time that the APB side leaves the snapshot (plan, The error log's crossing). The recovery keeps its margin on it.
     - sign-off's crossings check and the ``pclk`` and ``shift`` slack rows of both grades
   * - G5
     - medium
     - The static drop on VSS is 2.50% at 709 ps, at a clock buffer near the die's middle. Dynamic power rises at 667 ps, and more with added registers and SLVT, which leaves little of the 3%.
     - The drop is traced at 667 ps before the closing runs (run records, The 1.5 GHz grade, Static drop), and fixed at its cause.
     - sign-off's IR check of the grade

One-lane derivative
-------------------

The plan for the one-lane derivative ``ebu64`` was read once against the budgets and limits, on release 2.0's figures and RTL. The three rows below changed its outline, its bench and the names in its views. The same reading checked, and found to hold, the worst latency at one lane (1 + 7 + 8 = 16 cycles, exactly the limit, so no stage can be added after select), that with one lane no two window entries contend for a bank, that the workload keeps the window between 4 and 5 entries with ``lk_ready`` high every other cycle, that ``PARAMS``, the Booth digit copies, the product width and the beat chain handle one lane, and that the port register skew and the static drop keep their limits.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - A first draft narrowed only the group channels and expected a die of 53,000 to 56,000 um2. 214.5 um of the core width is strips, macro pairs and the checksum column, and a channel cannot go below about 18 um with its halos. Kept at ``ebu``'s core height of 191.16 um, 63% needs a core 278.6 um wide, a channel of 16 um, which the floorplan cannot take, and 18 um there gives about 61%.
     - The outline is derived from the macro field: the channel first (18 to 20 um), the width from it, the height from 63%, then the aspect (1.5 to 2) and the height of two stacked macros with their halos are checked (plan, Derivative ebu64).
     - the derivation at the derivative's RTL freeze, its placement by path class with the channels' fill and the congestion map (run records, Derivative ebu64); the floorplan check (``make TOP=ebu64 check``, ``make check-outline-bad``)
   * - D2
     - high
     - The bench instantiates ``ebu`` at its default size, fails any rate below 1.7 and expects ``PARAMS`` to read 128. Run for ``ebu64`` it either times the two-lane design and records about 1.955 as the derivative's rate, or fails to bind the ``ebu64`` top, or, forced to 64, fails at about 1.0 rows per cycle and on ``PARAMS`` (0x0003_0640).
     - One bench serves both sizes. It takes the top's name and the size from each design file's defines, and its bars from the size: 64 elements, 6 window entries, 3 result sets and 0.95 rows per cycle at 64, release 2.0's bars at 128.
     - the bench at both sizes on RTL and netlists (sign-off's bench and gate simulation checks of ``ebu`` and ``ebu64``), and its ``workload`` and ``latency`` runs
   * - D3
     - medium
     - Both blocks are placed on one chip. The units of ``ebu64`` sit under an instance of module ``ebu``, so a hierarchical netlist of ``ebu64`` would define a module ``ebu`` beside the netlist of ``ebu`` itself. The GDS writer names its via structures after the LEF's vias, so the GDS of both blocks define ``VIA_VIA12`` and 18 more structures, and a merge of the chip's GDS keeps one of each pair for both blocks.
     - The views of each block define no module, cell or GDS structure of another block's name beyond the kit's standard cells and the two SRAM macros. Names are changed where the views are written: the netlists are flat, and the generated GDS structures of ``ebu64`` carry the prefix ``ebu64_``. The views of ``ebu`` keep their names, so its release 2.0 GDS is unchanged.
     - the name check (``make view-names``), seen failing on its bad input (``make view-names-bad``), in the release of ``ebu64``
