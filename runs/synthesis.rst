Synthesis and the choice of POOL_ELEMENTS
=========================================

The first synthesis of the complete RTL, at commit 1203492 with ``POOL_ELEMENTS`` = 128, gave 63,348 cells and 16,411 registers. This was the first count of the whole design, taken before the APB and reset changes that followed.

To choose the size we synthesized the frozen RTL (commit 2b3899a) at both allowed values, with the same script and libraries (``make synth``, the one-lane run with a copy of the RTL whose default is 64, in its own build folder):

.. list-table::
   :header-rows: 1

   * - ``POOL_ELEMENTS``
     - Cells
     - Registers
     - Area incl. macros (um2)
     - Worst slack before layout (ps)
   * - 64
     - 49,418
     - 15,277
     - 31,835
     - -334
   * - 128
     - 61,153
     - 16,439
     - 33,775
     - -352

The layout adds about 26% to the count at 128 (port buffers, repair buffers and 9,058 tap and end cells), which puts the two-lane design near the planned 85,000 placed cells and the one-lane design near 67,000. One lane can also never reach the 1.7 rows per cycle of the workload. We kept 128.

The slack figures come from synthesis's own estimate with ideal clocks and fan-out wires, before any repair. They only say that the multiplier and adder stages are deep, which placement then repairs (placement record).
