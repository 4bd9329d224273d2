Interface specification
=======================

Chestnut-EBU pools embedding bags. A client sends lookups on the lookup port, each naming a row of the hot-row cache and a signed INT8 weight. A run of lookups closed by one with the last flag set forms a bag, and the unit returns the bag's weighted sum of rows as 64 INT32 elements in four 512-bit beats on the output port. The memory-side fetch block writes rows into the cache through the fill port, each row with a checksum, and every pooled result is checked against the weighted sum of the checksums. An APB port gives software the error log and a control register that can turn the check off.

This page gives everything that can be seen at the ports and registers. The bench and the reference model are written from it.

Ports
-----

All data ports use valid/ready handshakes on ``clk``. A transfer takes place at a rising edge of ``clk`` where valid and ready are both high. Once valid is high it stays high, with its data unchanged, until the transfer. Ready may rise and fall at any time.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 709 ps (1.41 GHz) or 667 ps (1.5 GHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``lk_valid``
     - in
     - 1
     - ``clk``
     - a lookup beat is offered
   * - ``lk_ready``
     - out
     - 1
     - ``clk``
     - the unit takes the beat
   * - ``lk_data``
     - in
     - 64
     - ``clk``
     - two lookup fields
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - a fill is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - the unit takes the fill
   * - ``fill_slot``
     - in
     - 10
     - ``clk``
     - cache slot to write
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - the row, 64 signed INT8 elements
   * - ``fill_checksum``
     - in
     - 32
     - ``clk``
     - the row's checksum
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - an output beat is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the dense engine takes the beat
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - 16 INT32 elements
   * - ``out_tag``
     - out
     - 8
     - ``clk``
     - the bag's tag, on all four beats
   * - ``out_beat``
     - out
     - 2
     - ``clk``
     - beat index, 0 to 3
   * - ``out_error``
     - out
     - 1
     - ``clk``
     - the bag failed its check (beat 3 only)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer done, error response
   * - ``scan_en``
     - in
     - 1
     - any
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - shift clock
     - scan chains

In functional operation ``scan_en`` and ``scan_mode`` are low. ``scan_out`` then carries the last flip-flop of each chain and has no functional meaning. The RTL ties it low, because the chains are stitched in the layout.

Lookup beat
-----------

A beat carries up to two lookups. Lookup ``i`` (0 is the older) sits in ``lk_data[32*i +: 32]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[9:0]``
     - slot
     - cache slot. Bits ``[1:0]`` select the bank and bits ``[9:2]`` the row in the bank
   * - ``[17:10]``
     - weight
     - signed INT8
   * - ``[25:18]``
     - tag
     - the bag's tag, taken from its last lookup
   * - ``[26]``
     - last
     - this lookup closes its bag
   * - ``[27]``
     - present
     - the field holds a lookup
   * - ``[31:28]``
     - reserved
     - written as zero, ignored

Lookup 0 comes before lookup 1 in port order. A field whose present bit is low is ignored, and a beat with neither field present is taken and has no effect. Lookup 0 may close a bag and lookup 1 open the next. Any slot may appear any number of times in a bag, in one beat too.

A bag may hold any number of rows. Sums wrap modulo 2^32, so results are exact for every bag of up to 131,072 rows (each product lies within -16,256 and 16,384), and the requirement's 256 rows are far inside that. The check holds modulo 2^32 for every length.

Fill
----

A fill writes ``fill_data`` and ``fill_checksum`` into slot ``fill_slot``. Element ``j`` (0 to 63) of the row is ``fill_data[8*j +: 8]``, a signed INT8. The checksum is meant to be the two's-complement sum of the 64 elements modulo 2^32, but the unit does not check it when it is written, so a wrong checksum is stored as given and shows up as a failed check on every bag that reads the row. A fill writes the row and its checksum in the same cycle, so a lookup never reads new elements with an old checksum.

Output
------

A pooled bag leaves in four beats, ``out_beat`` 0 to 3 in order, with nothing of another bag between them. Beat ``k`` carries elements ``16*k`` to ``16*k+15``, element ``16*k+j`` in ``out_data[32*j +: 32]``. Element ``d`` is

``out[d] = sum over the bag's lookups of weight * element[d] of the lookup's row``

in two's complement, modulo 2^32. ``out_tag`` holds the bag's tag on all four beats. Bags leave in the order of their last lookups.

``out_error`` is low on beats 0 to 2. On beat 3 it is high exactly when

``(sum over d of out[d]) != (sum over the bag's lookups of weight * checksum of the lookup's row)``

modulo 2^32, and ``CHECK_ENABLE`` was 1 for the bag (see Check enable below). The row contents and checksums are those that each lookup reads under the ordering rules below.

The output stage at the east edge holds two beats: the output register that drives the port and one skid entry behind it. ``out_valid`` and the beat's signals come from flip-flops there, and ``out_ready`` reaches only that stage's flip-flops and clock-gate enables. A beat enters the stage only when there will be room for it even if ``out_ready`` stays low, so up to two beats wait while the port is stalled and none is lost. With ``out_ready`` high the port takes one beat per cycle, and a bag's four beats leave in four consecutive cycles. When ``out_ready`` rises after a stall, the beat in the skid entry is offered at the next edge, and the beats ready behind it follow without a gap.

Order of requests
-----------------

Lookups and fills take effect in port order, which is the order of their transfers. For requests that meet on one slot, one bank or one register the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A fill and a lookup of the same slot, the lookup taken at an earlier edge
     - the lookup reads the old row. The fill waits until the lookup has read
   * - A fill and a lookup of the same slot, the lookup taken at a later edge
     - the lookup reads the new row. The lookup waits until the fill has written
   * - A fill and a lookup of the same slot taken at the same edge
     - the lookup reads the old row, as if it had come first
   * - Two fills of the same slot
     - they are written in port order, and the later one stays
   * - A fill and reads of other slots of the same bank
     - the order is free and cannot be seen. A fill takes its bank ahead of reads, but after two fill cycles in a row on a bank that the oldest bag waits for, that bag's read gets the next cycle and ``fill_ready`` is low for that cycle
   * - Two lookups of one beat, or of one bag, on the same bank
     - they are read in different cycles, in an order that is free and cannot be seen, because the sum does not depend on it
   * - Lookups of different bags
     - a bag's rows are never pooled into another bag. Bags close and leave in order
   * - A failed check and an APB read of ``ERR_LOG``
     - see Error log below
   * - A failed check and a write of ``ERR_CLEAR`` in the same ``pclk`` cycle
     - the clear acts first, so the failure stays in the log
   * - A bag that fails its check while ``FORCE_MISMATCH`` applies to it
     - it is one failure: ``out_error`` on beat 3 and one count, as for either cause alone

Latency and throughput
----------------------

The first beat of a bag is valid at most 16 ``clk`` cycles after the edge at which the bag's last lookup is taken. Counting that edge as edge 0, ``out_valid`` is high with the bag's first beat from edge 16 at the latest, so with ``out_ready`` high the beat is taken at edge 17 at the latest. Latencies in cycles are counted in this way throughout the documents: a one-row bag that finds the window empty is valid from edge 10. The limit holds while no two lookups of this bag or of any bag ahead of it name the same bank in one cycle of issue, no fill is pending after the edge at which that last lookup is taken (Issue window), ``out_ready`` is high and bags arrive no faster than one per four cycles, which is the output port's own rate.

The rate follows the size. ``ebu`` pools 128 elements per cycle, up to two rows per cycle, and on uniformly random slots, with bags of 20 to 80 rows and ``out_ready`` high, it sustains at least 1.7 rows per cycle. The one-lane block ``ebu64`` pools 64 elements per cycle, one row per cycle, and sustains at least 0.95 rows per cycle on the same traffic. Its lookup port still takes two lookups per beat, so in that traffic ``lk_ready`` is high in about every other cycle. At 64 the limit of 16 cycles is reached exactly: a bag's last lookup can wait behind 7 older lookups of its bag, one issued per cycle, and the first beat is valid 8 cycles after the edge that ends the cycle in which the last one issues.

.. list-table::
   :header-rows: 1

   * - Block
     - Elements per cycle
     - Window entries
     - Result sets
     - ``PARAMS``
   * - ``ebu``
     - 128
     - 8
     - 3
     - 0x0003_0880
   * - ``ebu64``
     - 64
     - 6
     - 3
     - 0x0003_0640

Issue window
------------

Lookups wait in the issue window until their rows are read, 8 of them at ``ebu`` and 6 at ``ebu64``. Beats join it in port order. A beat joins at the edge after it is taken if, in the cycle that ends there, at least as many entries are free as it holds lookups (an entry that issues at that edge still counts as used), and otherwise at the first later edge where this holds.

The window looks ahead past lookups that cannot read. In each cycle it considers only the lookups of the oldest bag, and of those only the ones whose bank no fill holds in that cycle and that do not wait for a fill of their own slot. It issues the oldest of them, and at ``ebu`` also the oldest of the rest whose bank differs from the first one's. The read that takes a bag's last remaining lookup closes the bag, and it waits while no result set is free.

A fill is taken at the edge of its transfer on the fill port. The fill port takes at most two fills in any three consecutive cycles. It holds its bank for one cycle, the one that starts at the edge after it is taken, unless it has to wait. Fills hold their banks one at a time in port order, so a fill waits while an earlier fill has not yet held its bank. It also waits while an older lookup of its slot has not been read, and it leaves a cycle to the oldest bag's read after two fill cycles in a row on a bank that the bag waits for (Order of requests). A fill is pending from the edge at which it is taken to the end of the cycle in which it holds its bank. For example, with no other fill pending and no older lookup of either slot waiting, a fill taken at edge 10 holds its bank from edge 11 to edge 12, and a second fill taken at edge 11 holds its own from edge 12 to edge 13, whatever their banks. After edge 13 neither is pending.

So at ``ebu64`` a fill costs the oldest bag a cycle of issue only when every lookup of that bag in the window names the fill's bank. At ``ebu`` it can also cost a cycle in which two lookups would have issued. For example, take ``ebu64`` with a bag of three lookups on bank 0 and a last lookup on bank 1, all four in the window, and a fill to another slot of bank 0. In the cycle in which the fill holds bank 0 the window issues the lookup on bank 1, and the bag closes in the same cycle as it would without the fill.

APB registers
-------------

APB transfers have no wait states: ``apb_pready`` is high in every access phase, except during an APB reset, when it is low. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flip-flops, so no path runs from an APB input to an APB output. Read data is taken at the edge that ends the setup phase, and a read with a side effect acts at that edge. A write acts at the edge that ends the access phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x4542_0100
   * - 0x004
     - ``PARAMS``
     - read
     - ``[7:0]`` elements pooled per cycle (``POOL_ELEMENTS``), ``[15:8]`` window entries, ``[19:16]`` result sets
   * - 0x008
     - ``CTRL``
     - read, write
     - ``[0]`` ``CHECK_ENABLE``, 1 after an APB reset. ``[1]`` ``FORCE_MISMATCH``, 0 after an APB reset (from release 1.2.1). Bits 31 to 2 read as zero and ignore writes
   * - 0x010
     - ``ERR_LOG``
     - read, clears
     - ``[7:0]`` tag of the first failing bag, ``[23:8]`` failure count, ``[31]`` overflow. A read returns the log and empties it at the same edge
   * - 0x014
     - ``ERR_STATUS``
     - read
     - the same fields as ``ERR_LOG``, without clearing
   * - 0x018
     - ``ERR_CLEAR``
     - write
     - bit 0 set empties the log. Reads return 0

An access to any other address, a write to a read-only register, a read of ``ERR_CLEAR`` or an address that is not a multiple of four gets ``apb_pslverr`` high and has no effect. Unused bits read as zero.

Error log
---------

The log holds the tag of the first failing bag since it was last emptied, a count of failures that saturates at 65,535, and an overflow flag that is set when a failure arrives with the count already at 65,535. The log is empty when the count is zero, and the tag field then reads zero.

Failures are counted first in the core domain. Each one enters the core's own log, whose count saturates the same way. A four-phase request and acknowledge handshake moves the core's log into the APB domain: the core copies its log into a snapshot register and empties its log, raises the request, and the APB side adds the snapshot to its log and acknowledges. The snapshot register has no reset and is written only while the request and the synchronized acknowledge are both low, so the APB side always reads a value that a real failure wrote, provided that the resets meet the power-up order in Resets below. Adding keeps the APB log's first tag if it is not empty, adds the counts with saturation, sets the overflow flag when the sum passes 65,535, and ORs the overflow flags.

A read of ``ERR_LOG`` and a move of new failures at the same ``pclk`` edge act in that order: the read returns the log as it was, and the moved failures stay in the emptied log. So software that collects the log only by reading ``ERR_LOG`` sees every failure exactly once. A failure becomes visible in ``ERR_STATUS`` within 16 ``clk`` cycles plus 10 ``pclk`` cycles of the edge at which its bag's beat 3 is first valid, when no reset intervenes. For a failure held through a reset, the bound counts from the first edge of each clock after the resets have ended. ``ERR_CLEAR`` discards what the log holds and is meant for start-up.

Check enable
------------

Software clears ``CHECK_ENABLE`` for tables whose checksums are not kept, while the pooled results still flow. While the bit is 0 no bag is flagged: ``out_error`` is low on all four beats of every bag, no failure enters the core's log and the pooled data are the same as with the bit at 1.

The bit is a quasi-static control. The core takes a copy through a two-stage ``clk`` synchronizer, and each bag uses the copy at the ``clk`` edge at which its check is decided. That edge comes at least 12 cycles after the edge at which the bag's last lookup is taken, and at least one cycle before the edge at which its beat 3 is first valid. For a write of ``CTRL`` that acts at ``pclk`` edge ``W``:

.. list-table::
   :header-rows: 1

   * - Check decided at
     - Flag of the bag
   * - an edge up to ``W``
     - the old value
   * - an edge within 3 ``clk`` periods after ``W``
     - either value
   * - an edge more than 3 ``clk`` periods after ``W``
     - the new value

At the ports this means that a bag whose beat 3 is first valid up to ``W`` takes the old value and a bag whose last lookup is taken after ``W`` takes the new one. Bags in between may take either. Only beat 3 carries the flag, so the four beats of one bag never disagree.

Software that changes the bit while bags are in flight must accept either value for the bags in that window. To be sure of the new value for a given bag, software writes ``CTRL`` before it sends the bag's last lookup.

Forced mismatch
---------------

From release 1.2.1, ``FORCE_MISMATCH`` lets software test its error path in the field. While the core's copy of ``FORCE_MISMATCH`` is 1 and its copy of ``CHECK_ENABLE`` is 1, every bag is treated as a checksum mismatch. ``out_error`` is high on beat 3, the bag's tag enters the error log and its failure is counted exactly as for a real mismatch, and the pooled data are unchanged. The count saturates and the overflow flag is set by the same rules. A forced failure meets a write of ``ERR_CLEAR`` when its move reaches the APB log at the edge at which the clear acts, and as for any failure the clear acts first, so the failure stays in the log. With ``CHECK_ENABLE`` at 0 the bit has no effect. A typical test writes ``CTRL`` with 3, sends a few bags, reads ``ERR_LOG`` and writes ``CTRL`` with 1 again.

The core takes its copy through a two-stage ``clk`` synchronizer of its own, of the same scheme as ``CHECK_ENABLE``. Each bag uses both copies at the edge at which its check is decided, so the window table of Check enable holds for ``FORCE_MISMATCH`` too, with its limit of 3 ``clk`` periods after ``W``. The two copies are synchronized separately, so a bag decided inside the window of a write that changes both bits can take the new value of one and the old value of the other. Its flag is then that of the values it took. Only beat 3 carries the flag, so the four beats of one bag never disagree.

An APB reset clears ``FORCE_MISMATCH`` at the first ``pclk`` edge after the one at which it takes effect, at the edge at which ``CTRL`` sets ``CHECK_ENABLE``, and with ``scan_mode`` high at the edge at which the reset takes effect. The core's copy follows within 3 ``clk`` periods, so bags decided after that are not forced, during the APB reset too. The core's copy has no reset, so a core reset alone leaves it alone and the first bags after that reset are forced if the bit is 1. After power-up the copy is unknown until 3 ``clk`` periods after the APB reset clears ``CTRL``.

Resets
------

Each reset is synchronized into its own clock domain, assertion and release alike, so every flip-flop and every port changes only at an edge of its clock. The unit's functional flip-flops have synchronous resets or none. ``scan_mode`` bypasses the synchronizers, and the resets then act as soon as the pins change.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While it lasts
     - At its end
   * - ``rst_n``
     - 64 ``clk`` periods and 8 ``pclk`` periods, both clocks running
     - ``lk_ready``, ``fill_ready`` and ``out_valid`` are low from the edge at which the reset takes effect. The APB side runs on and its log keeps its content
     - the window, the fill skid, the pipeline, the result sets and the core's log are empty. The cache keeps its rows, and the core's copies of ``CHECK_ENABLE`` and ``FORCE_MISMATCH`` still follow ``CTRL``
   * - ``presetn``
     - 8 ``pclk`` periods, ``pclk`` running
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low from the edge at which the reset takes effect. The core pools on and keeps its failures in its own log
     - the APB log is empty, ``CHECK_ENABLE`` is 1 and ``FORCE_MISMATCH`` is 0. Failures that the core holds are moved after the reset

The reset takes effect in the core at the third ``clk`` edge after ``rst_n`` falls, or at the fourth when the fall comes too close to an edge to be seen at the first. It ends in the same way three or four edges after ``rst_n`` rises. The same holds for ``presetn`` and ``pclk``. With ``scan_mode`` high, a reset takes effect at the first edge of its clock after its pin falls and ends at the last edge before the pin rises. The outputs that it holds low then fall as soon as the pin falls, between edges. A port takes no transfer at any edge after the one where its reset takes effect, up to and including the edge where the reset ends, and ready rises again one cycle after that at the earliest. A core reset discards every lookup and every bag that has not left completely, and it may cut a bag between beats. It discards each fill that has been taken but not yet written. A fill is written to all five macros of its bank at one edge, so each row is either entirely old or entirely new after the reset. Up to two fills in the fill skid and the one in the bank address stage may be lost this way. A fill taken at an edge before ``fill_ready`` falls is written unless it is among them.

A core reset never writes the snapshot register, so once the resets have met the power-up order below, the APB side never adds a value that no failure wrote. The reset empties the core's log and drops the request, so failures that the core still holds are lost: those in its log, which can include bags that left completely up to one handshake round trip (about 70 ``clk`` cycles) before the reset, and a snapshot whose request the APB side has not yet seen. A snapshot whose request the APB side has seen is added once. A bag's failure enters the core's log in the cycle in which its beat 3 is first valid, so a bag that the reset cuts before that cycle is never counted.

An APB reset empties the APB log. A snapshot that was not yet added when the reset takes effect is added after the reset, into the emptied log, once. One added at or before that edge goes with the emptied log. During an APB reset the core keeps its failures, and they are moved after it. When both resets overlap, the rules of each apply. The minimum low times are long enough for the handshake to return to idle in every case. An access under way when an APB reset takes effect completes after the reset. Whether a write in it acts is free, and so are its read data, except for the ``ERR_LOG`` read below. A read of ``ERR_LOG`` whose setup phase falls inside an APB reset empties the log at the first edge after the reset instead.

The core's copy of ``CHECK_ENABLE`` has no reset. A core reset alone leaves it alone, so with the bit at 0 the first bags after the reset are not flagged either. An APB reset sets ``CTRL`` to 1 at the first ``pclk`` edge after the one at which it takes effect, because the register resets synchronously. With ``scan_mode`` high it does so at the edge at which the reset takes effect. The core's copy follows within 3 ``clk`` periods of the edge that sets ``CTRL``, so bags decided after that are checked again, during the APB reset too. ``CTRL`` can be read and written in the first access after either reset ends. After power-up the copy is unknown until 3 ``clk`` periods after the APB reset sets ``CTRL``, so that must happen before the core reset ends. At power-up, in either mode, ``rst_n`` must also fall at least 3 ``pclk`` periods before ``presetn`` rises. Otherwise the log can start with a value that no failure wrote, because the core's request and snapshot hold their power-up values until the core reset acts, while the APB side merges from its first edge after its own reset. ``ERR_CLEAR`` removes such a value.

The cache contents are not reset and are unknown after power-up. A lookup of a slot that has never been filled returns unknown data and an unknown check result.
