Clock tree: the lookup registers against the mean arrival
==========================================================

The lookup port had the least setup slack of the block at sign-off (+8.4 ps at the slow corner, ``lk_data`` into the lookup skid registers), and its inputs carried three hold buffers each. Sign-off's reports showed the lookup registers taking their clock 43 ps before the reference register at the slow corner and 23 ps after it at the fast corner. The reference register is the one nearest the mean arrival of all registers, and the port budgets count from it.

Measurement
-----------

``make clock-arrivals`` (``scripts/clock_arrivals.tcl``) times the recovered database at one corner a session, with the flow's extraction and the functional constraints. For every register clock pin of ``clk`` it takes the early and the late arrival of the rising edge and the midway point between them, as sign-off counts the mean, and for the 116 registers that capture ``lk_data`` and ``lk_valid`` it gives the same against the mean. It then walks the clock path of one lookup register and of the reference register back to the port, and gives each cell's own delay and the wire delay after it.

On the layout of commit 933cd93 (built again from that commit's flow, the database that passed sign-off):

.. code-block:: text

   corner slow: 16380 registers, mean arrival 300.3 ps
   lookup registers: 116, midway 299.3 ps (-1.0 against the mean, 298.1 to 305.4), earliest early 275.5, latest late 327.3
   reference register u_check.difference_sum[23]$_DFF_P_/CLK: early 278.5, late 322.1, midway 300.3
   setup view: lookup early against reference late -46.6 ps; hold view: lookup late against reference early +48.8 ps

   corner fast: 16380 registers, mean arrival 180.4 ps
   lookup registers: 116, midway 177.3 ps (-3.1 against the mean, 176.2 to 180.1), earliest early 163.5, latest late 192.5
   reference register u_group0.g_element[14].m1_carry[10]$_DFF_P_/CLK: early 166.6, late 194.2, midway 180.4
   setup view: lookup early against reference late -30.7 ps; hold view: lookup late against reference early +26.0 ps

.. list-table:: Clock path stages on the layout of commit 933cd93 (midway delays, ps)
   :header-rows: 1

   * - Path
     - Cells from the port
     - Cell delay, slow
     - Wire delay, slow
     - Cell delay, fast
     - Wire delay, fast
   * - lookup register ``u_lookup_in.data[0][0]``
     - 8 (six buffers, the entry's clock gate, one buffer)
     - 238.1
     - 29.6
     - 130.1
     - 29.9
   * - reference register
     - 8 at slow (eight buffers), 7 at fast (four buffers, a group's clock gate, two buffers)
     - 241.6
     - 28.0
     - 119.3
     - 44.6

Midway between early and late, the lookup registers lie 1.0 ps before the mean at the slow corner and 3.1 ps before it at the fast corner. Their branch has as many stages and as much wire as the register at the mean, so no branch of more wire and fewer cells leads at one corner and lags at the other here. The port driver and the wire to the root (30.7 ps at slow, 16.5 at fast) are shared by every register.

What differs is which arrival each check takes. Setup at a port compares the capturing register's early arrival with the reference register's late one, and hold compares the late arrival with the early one. The two clock paths share only the port and the root buffer, and the budget's reference pin gets no reconvergence credit, so the whole spread between early and late on 270 ps (slow) or 160 ps (fast) of clock path behind the root counts. The early arrival of the lookup register falls 24 ps below its midway point at the slow corner, the late arrival of the reference register lies 22 ps above its own, and the 43 to 47 ps of the reports is their sum. At the fast corner the same gives 23 to 31 ps the other way.

Two things make that spread. The specification's 5% derate, early and late, on cells and wires is the larger part. The rest comes from the timer itself, which carries an early and a late slew down the path from the port's driving cell, so that every stage's early delay is a little shorter even without a derate. With the derates set to 1.0 in a session of its own, the final layout gave a setup view of -20.6 ps at the slow corner and a hold view of +11.1 ps at the fast corner, against -49.6 and +29.2 ps with them. The derate is the specification's and the driving cell stands for the parent's clock driver, so the gap stays as long as the tree's insertion delay does.

Tree changes tried
------------------

A shorter tree would shrink the gap in proportion. Three changes were judged at the clock tree stage, each on a copy of the flow at 4 threads:

.. list-table::
   :header-rows: 1

   * - Change
     - Latency of ``clk`` at slow (ps)
     - Levels
     - Kept
   * - none
     - 307.0 to 330.7
     - 7 to 8
     -
   * - slew aim of the leaves 60 ps in place of 50
     - 305.6 to 326.9
     - 7 to 10
     - no
   * - ``BUFx24`` added to the tree's cells
     - 329.8 to 349.5
     - 9 to 11
     - no
   * - both
     - 330.4 to 352.1
     - 7 to 10
     - no
   * - copies of the clock gates (277 made by the tree builder)
     - 286.4 to 313.1
     - 6 to 8
     - no

Neither a looser slew aim nor a larger buffer shortened the tree, since its depth is set by the gated branches, whose gates drive up to several hundred registers through two buffer levels behind them. Copying the gates took 20 ps off the insertion, but the lookup registers then lay 4.0 ps before the mean at the slow corner and 2.2 ps after it at the fast corner, the setup view widened to -48.5 ps and the hold view to +29.7 ps, and the gates' enables lost 20 ps of setup at the clock tree stage. The routed design came out at the same setup slack as without the copies, so they were not kept.

Faults found on the way
-----------------------

Two faults in the flow cost the lookup port margin on top of the derate. The routing stage read the constraints before it had estimated any wire, so its port budgets counted from a reference register chosen on cell delays alone. It now reads them again after the global routes are estimated and again after extraction, as the ECO round and the recovery already did. The clock tree stage now also reads them after its estimate. The routing stage also repaired hold at the input ports on estimated wires, and left the lookup inputs 10 to 15 ps of hold slack at the fast corner where the repair asks for 5 ps. Each hold buffer costs the slow corner's setup about 1.7 times its fast delay. Input hold is now repaired by the ECO round alone, on extracted wires and the final tree, as the clock tree stage already left it.

.. list-table:: Lookup port, router's figures on the recovered database (ps)
   :header-rows: 1

   * - Flow
     - Hold buffers on the lookup inputs
     - Worst lookup setup, slow
     - Worst lookup hold, fast
     - ECO setup WNS
   * - commit 933cd93
     - 136
     - +11.0
     - +14.0
     - +10.8
   * - constraints read after the estimate
     - 118
     - +12.2
     - +10.0
     - +12.8
   * - and input hold repaired in the ECO round only
     - 107
     - +20.5
     - +6.9
     - +21.1
   * - and the power grid change (power grid record)
     - 99
     - +25.0
     - +5.4
     - +24.9

Result
------

On the final layout of this flow (``build/ebu/clock/arrivals_*.txt``) the lookup registers lie 0.2 ps before the mean at the slow corner and 1.0 ps after it at the fast corner, and 99 hold buffers remain on their inputs. The setup view reads -49.6 ps at slow and the hold view +29.2 ps at fast, which the derate sets as above.

At sign-off (sixth whole run, recovered layout of commit 18997f5) the lookup inputs are no longer among the 15 worst setup paths at the slow corner, the worst of which has +19.3 ps (``out_ready`` into group 3), against +8.4 ps on ``lk_data[59]`` before. Their hold at the fast corner is +5.0 ps (``lk_data[0]``), against +7.1 ps before, so the hold buffers now give about the repair's margin and no more.

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - Figure
     - Commit 933cd93
     - Commit 18997f5
   * - lookup registers' midway arrival against the mean, slow / fast
     - -1.0 / -3.1
     - -0.2 / +1.0
   * - setup view at slow, hold view at fast (derated, flow's extraction)
     - -46.6 / +26.0
     - -49.6 / +29.2
   * - hold buffers on the lookup inputs
     - 136
     - 99
   * - sign-off setup at slow, worst path
     - +8.4 (``lk_data[59]``)
     - +19.3 (``out_ready``); lookup inputs above +21.8
   * - sign-off hold at fast, worst path
     - +7.1
     - +5.0 (``lk_data[0]``)

Not checked: the arrivals come from the flow's extraction, not sign-off's own, and the tree variants were judged by the router alone: the first three at the clock tree stage, the copies of the gates through the recovery. Sign-off ran on none of them.
