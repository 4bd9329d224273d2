Latency count, fill rate and beat order
=======================================

Trials on the RTL of commit d5d333c, made to check figures of the Interface specification (sections Output, Latency and throughput, Issue window), the integration notes and the implementation plan against the design. They used a directed bench kept outside the repository: the block alone, ``clk`` and ``pclk`` free-running, both resets held for 100 ``clk`` cycles and released together, ``scan_mode`` low, ``out_ready`` always high, the simulator of the netlist checks (Tools) with the SRAM simulation models. It marks the edge at which each bag's last lookup is taken as edge 0 and reports the edge at which beat 0 is taken, where ``out_valid`` and ``out_ready`` are both high. A beat taken at edge ``n`` was valid from edge ``n - 1``, which is the count of the specification and of the bench's ``latency`` run (it samples ``out_valid`` before each edge and counts from the edge that took the last lookup). The bench is not part of the project's tests.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Block
     - Result
   * - four one-row bags, 40 cycles apart, no fill
     - ``ebu`` and ``ebu64``
     - each bag's beat 0 taken at edge 11, so valid from edge 10; beats 1 to 3 taken at edges 12 to 14
   * - bags offered back to back with ``lk_valid`` always high, 3,000 beats, slots on banks 0, 1, 2, 3 in turn, so no two lookups issued in one cycle share a bank; a bag's closing beat offered only 4 or more cycles after the previous bag's last lookup was taken, and at most one last lookup per beat; bag lengths drawn from 1 to 24, 1 to 12, 8 to 24, or fixed at 7, 9 or 11 rows
     - ``ebu``
     - beat 0 taken at edge 11 to 15, so valid from edge 10 to 14. Edge 15 (valid from 14) in 2 of 918 bags of 1 to 12 rows; at most edge 14 (valid from 13) in 466 bags of 1 to 24 rows, 373 of 8 to 24, 666 of 9 and 545 of 11; edge 11 in all 857 bags of 7 rows. In every bag the four beats were taken at four consecutive edges
   * - 150 fills offered in every cycle, slot ``37k mod 1024`` for fill ``k``, no lookup
     - ``ebu`` and ``ebu64``
     - first fill taken at edge 150, then at 151, 153, 154, 156, 157 and so on; the 150th at edge 373, 224 edges from the first, with ``fill_ready`` low at 74 of the offered edges: two fills in every three cycles
   * - a bag of 40 lookups, all on bank 0, two per beat, then a one-row bag whose lookup is taken 4 edges after the first bag's last
     - ``ebu``
     - the one-row bag's beat 0 taken at edge 19 after its lookup, valid from edge 18: beyond 16, because the bag ahead of it contends for a bank

The first row gives the figure of 10 cycles with an empty window in the integration notes and the implementation plan, which had given 9 by counting from the edge after the last lookup. The second gives the plan's full-window figure of 14 at most in these trials, which the plan had given as 13 in the same count as its 9. The third row is the fill port's rate. The fourth is why the limit's condition on bank contention covers the bags ahead of the bag that is timed.

Not run here: the power-up order of the resets (Interface specification, section Resets). That rule follows from the RTL as read: the core's log request and snapshot have no power-up value until the core reset acts, the snapshot has no reset, and the APB side's synchronizer of the request has none either, while the APB side merges from its first ``pclk`` edge after its own reset. The text of the accesses under way at an APB reset, of the visibility bound after a reset and of the overflow flag in a merge were checked against the RTL by reading only (``merged_sum[16]`` sets the flag in ``ebu_apb``).
