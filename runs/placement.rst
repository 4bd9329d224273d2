Placement
=========

First placed database
---------------------

The first placement at full size (flow of commit 01828a8, RTL of commit 1203492 with the later APB and reset fixes) had 80,565 instances at 64% utilization, on a core of 297.16 x 191.70 um. At the slow corner in ``func``, with scan flops, clock gates, 5% derate and the uncertainties, WNS was -25.6 ps and TNS -81.8 ps, within the 35 ps (5% of 709 ps) that the trial netlist allowed.

The worst paths and their causes were these:

* Booth digit copies into the first carry-save row of the multipliers. Each copy drives four multipliers, and the path runs through a chain of FAx1 cells.
* The core reset flip-flop to ``lk_ready``, through the scan_mode bypass, which synthesis had built as an OA222 with the raw reset pin on it.
* ``lk_valid`` and ``fill_valid`` into the skid control, inside the 461 ps and 320 ps port budgets.
* Group 0's partial sum into the checker, the longest run east.

Frozen RTL
----------

After the reset bypass became one AO22 cell (commit 2b3899a), the reset path left the worst list and the design placed with positive slack (``make place``, commit 51b470c):

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
     - Utilization
   * - first
     - -25.6
     - -81.8
     - not kept
     - 64%
   * - frozen RTL
     - +6.0
     - 0
     - 36,471
     - 64%

The worst paths now are all inside the multipliers: the carry-save pair of the first Booth row into the lane sum (+6.0 ps), and the Booth digit copies into the first row (+11.2 ps), then an accumulator into group 0's partial sum (+14.8 ps). These are the paths that findings R9 and R10 of the design review were about, and they met at placement.

Denser power grid
-----------------

Halving the M5 and M8 strap pitches for IR drop (commit 9b6d6c6) moved the whole placement. The routed design closes after the ECO round at +4.6 ps (routing record), but the placed database now misses the trial bar: WNS -47.6 ps and TNS -674.5 ps. The worst path runs from the core reset flip-flop through the bypass cell and four levels of the reset tree, whose leaves are the thousands of synchronously reset flops, to the gate of ``lk_ready``, and leaves 227 ps for all of that under the 461 ps output budget:

.. code-block:: text

   u_reset_sync_core.reset_q$_DFF_P_/QN   42.7
   u_reset_sync_core.u_bypass/Y (AO22)    81.2
   rebuffer13095 ... rebuffer15328       180.8
   _071439_/Y (NOR2, lk_ready gate)      214.9
   lk_ready                              274.6   required 227.0   slack -47.6

The multipliers' first carry-save row into the lane sum follows at -31.7 ps.

We tried a copy of the third reset flip-flop, with its own bypass cell, that drives only the port gates (patch not committed). It took the reset path off the list and placed at -15.7 ps, but the clock tree stage then ended at -64.9 ps, and after routing and the ECO round the paths from ``out_ready`` into the clock-gate enables of the beat chain missed by up to 12.6 ps (TNS -182.3 ps), so the change was not kept and the RTL stays frozen. The reset-to-port path is listed as open in the README.

Margin at the causes
--------------------

After the trial bar was lost, the run records named three structural paths, and each was fixed in the RTL rather than by repair settings. The behaviour at the ports and registers is unchanged, so the interface specification and the model stay as they were, and the bench, coverage, mutants and equivalence were run again on the new RTL (all passed).

* The core reset flip-flop to the ``lk_ready`` gate (-47.6 ps placed). The three port gates now take copies of the synchronizer's third stage of their own (``ebu_reset_stage``, instances ``u_reset_sync_lookup``, ``_fill`` and ``_out``), each with its own bypass cell. Each copy drives one gate and is placed next to its port.
* ``lk_data`` into the lookup skid register (+1.5 ps at sign-off). The path was the input buffer, two hold buffers and the AND-OR load mux of the entry. Each entry's data flops now sit behind a clock gate opened by the entry's own registered free flag, so the port data meets no logic before the flops.
* ``out_ready`` into the clock-gate enables of the beat chain (-12.6 ps after the ECO round when the reset path alone was fixed). ``out_ready`` passed the beat control's AND-OR logic and then ran across the die to the four groups' gates, whose clock arrives about 160 ps before the mean arrival of the registers. Whether the next move of the chain waits for ``out_ready`` is now decided a cycle ahead and registered (``move_free``, ``move_held``, ``copy_stay`` in ``ebu_out``), so ``out_ready`` reaches the gates through one AND-OR cell.

We first tried cloning the chain's clock gate into eight slices per group, hoping that the tree would put small gates lower in the tree. It did not. The gates stayed at the same level, the enable net had 36 loads instead of five, and the path missed by 59 ps after the clock tree and 3.9 ps after routing. That change was dropped.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, ``func``)
     - Before (9b6d6c6)
     - RTL fixed (a7f42f0)
     - Final flow (933cd93)
   * - placement WNS / TNS (ps)
     - -47.6 / -674.5
     - +20.5 / 0
     - +20.5 / 0
   * - clock tree, after repair
     - -37.5
     - +1.1
     - +6.2
   * - detailed routing
     - -2.6
     - +9.5
     - +8.6
   * - ECO round, setup / hold
     - +4.6 / +5.1
     - +7.7 / +7.3
     - +10.8 / +7.4

Two flow changes followed the RTL fix. Hold repair at the clock tree no longer pads the input ports, since the port registers' arrivals are final only after routing, and the ECO round then ended at +10.0 ps instead of +7.7 ps (commit 2ad2548). The lookup inputs still get three hold buffers in the routed stages, and the ECO round repairs to 25 ps instead of 10 (commit 933cd93, see the Vt recovery record).

The worst placed paths are now inside the multipliers (Booth digit copies and operands into the first carry-save row, +20.5 ps). From the clock tree on, the ``lk_data`` inputs are the worst endpoints again. At the slow corner the lookup registers get their clock about 43 ps before the mean arrival that the budget counts from, while at the fast corner they get it about 23 ps after it, so the same paths need hold buffers at the fast corner and lose setup at the slow one. The mean is set mostly by registers behind clock gates, whose latency grows more from the fast to the slow corner than that of the lookup registers. A tree built from BUFx8 and larger buffers only (tried on a copy, not kept) left the same 43 and 23 ps, so the small leaf buffer on the lookup branch is not the cause, and we have not found one that the tree settings reach. The lookup inputs therefore limit the setup slack.

