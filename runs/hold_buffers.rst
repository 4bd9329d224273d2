Hold buffers: classes, and the scan order by clock arrival
==========================================================

Three stages add hold buffers. The clock tree stage repairs hold once the tree is built, the routing stage again on global routes, and the ECO round on extracted wires, each to 5 ps at the fast corner and with the scan enable lifted from its constant so that the shift paths into SI count too. On commit 3ce070f the ECO round found 1,214 endpoints under the margin, started from -55.9 ps and inserted 3,628 hold buffers, which made us look at what the buffers are for.

Sorting the buffers
-------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) takes the hold buffers that a stage added, traces each one forward through buffers and inverters to the register, SRAM or output pins that it feeds, and gives it to the worst of them. A buffer is one of the repair's cells (named ``holdN``) that the database of the stage before lacks. Both databases are timed at the fast corner alone, on extracted wires where they are routed and on placement estimates otherwise, with the constraints read after extraction, the scan enable lifted and the SRAM clock pins' wider margin, as the hold repair sees them. By default the target runs on the ECO round (``route`` before, ``eco`` after). ``HOLD_BEFORE`` and ``HOLD_AFTER`` select the clock tree stage (``place``, ``cts``) or routing (``cts``, ``route``).

Each buffer gets an endpoint class and a cause:

.. list-table::
   :header-rows: 1

   * - Class or cause
     - Rule
   * - ``port lk_``, ``port fill_``, ``port apb_``, ``port scan_in``
     - the worst hold path into the endpoint starts at an input port of that group
   * - ``scan input``
     - the endpoint is the SI pin of a scan flop
   * - ``register UNIT``
     - any other endpoint, by the first part of its instance name (``top`` for flat names)
   * - port budget
     - the path starts at an input port or ends at an output port
   * - met before
     - the endpoint already had 5 ps of hold slack on the stage before
   * - clock skew
     - it missed 5 ps, and would meet it with equal launch and capture arrivals
   * - short path
     - it would miss 5 ps even with equal arrivals

The skew is the launch clock's early arrival less the capture clock's late one, plus the pessimism that the timer removes, so slack less skew is what equal arrivals would give. A stage before without a clock tree (the placed database) gets no cause. The check fails on a missing database (``FAIL no DB_IN file``), on a stage after with no hold buffer of its own (``FAIL no hold buffers in ...``) and on any buffer that reaches no timed endpoint. ``make hold-classes-bad`` sees the first two fail.

The ECO round of commit 3ce070f
-------------------------------

.. code-block:: text

   class                  cause                     buffers   area um2 endpoints  worst before  worst after
   port apb_              port budget                     1       0.07         1           9.2         20.5
   port fill_             port budget                  3174     258.88       583         -47.6         14.0
   port lk_               port budget                   168      13.91        57         -34.7          4.4
   port scan_in           port budget                    39       3.16        14         -21.9         26.9
   register u_checksum    met before                      1       0.07         1          23.5         50.9
   register u_group0      met before                     32       2.33        32          14.0         32.1
   register u_group1      met before                     28       2.07        28          10.0         32.4
   register u_group2      met before                    104       7.58       104          17.1         30.8
   register u_group3      met before                     32       2.33        32          16.1         29.0
   register u_out         met before                      6       0.44         6          21.3         32.3
   scan input             met before                     43       3.13        43           7.0         20.0
   total                                               3628     293.99

Of the round's 3,628 buffers, 3,174 sit on the fill port. Its inputs have a minimum delay of 0 from the mean clock arrival, and the skid entries that capture them lie behind clock gates, so their clock comes late. At the fast corner the worst fill input misses by 47.6 ps, and nine in ten of the 1,123 fill endpoints miss by 24.6 ps or more. Each bit feeds two skid entries, and most buffers serve both. The lookup inputs miss by up to 34.7 ps for the same reason. Apart from the ports, every buffer of the round went to an endpoint that already had 7.0 ps of hold slack or more, because the repair also pads ends that meet hold narrowly. No buffer of the round was for a register path that missed.

The clock tree stage is where the scan links show up. On a copy of that stage which stops before its hold repair, 135 of its 605 buffers went to scan inputs, 73 of them for clock skew. The typical case is a link between two flops behind different clock gates. They share the tree only down to its first levels, and the derate's pessimism on the rest of their clock paths costs about 20 ps of hold, although their slow-corner arrivals differ by a few ps. The chains are stitched by location at global placement, before the tree exists, so such links fall wherever two gates' flops meet in a stripe.

The scan order
--------------

``flow/scan_order.tcl`` is sourced by the clock tree stage right after the tree is timed and before any repair. It traces every chain as it stands, and orders its flops again.

* Each gate's flops stay together. A flop without a gate counts its clock leaf as its gate.
* Gates go from late to early by their flops' mean arrival at the slow corner, in the order of a walk down the tree above them, so that gates next to each other share as much of the tree as they can.
* Within a gate, leaves go from early to late, and a leaf's flops nearest first. The link from one gate to the next then runs from the latest flop of one to the earliest of the next, where the pessimism is largest.
* Gates within 10 ps of arrival of the latest one left, and leaves within 5 ps of the earliest one left, are taken nearest first (``scan(gate_band)``, ``scan(leaf_band)`` in the flow settings). Narrower bands gave fewer scan misses and longer chains. On the copy of the clock tree stage, a leaf band of 2 ps gave 13 scan inputs under 5 ps and 90.2 mm of chain, against 21 and 77.3 mm with 5 ps.

Every chain keeps its flops, its length, its clock, its ports and its synchronizer pairs. Each flop keeps the net that its scan output drives, so buffers and inverters on a link go with the flop that drives them, and the chain listing is written again to the stage's reports. In ``flow/cts.tcl`` the only change is the line ``source flow/scan_order.tcl`` after ``read_sdc``. The Makefile lists the new file among the clock tree stage's inputs.

.. code-block:: text

   Scan chains ordered by clock arrival: 16442 flops, 75623 um before, 77270 um after (Manhattan, head to tail)

Before and after
----------------

Both runs are ``make recover THREADS=4`` from the same synthesis and placement (``make eco`` for 3ce070f), commit 3ce070f before and commit ef151c0 after, with ``make hold-classes`` for each stage. The hold slack at the fast corner just before the clock tree stage's repair is from the copy of that stage. Chain length is the Manhattan sum from the scan input buffer through every flop to the scan output buffer, on the placement of the clock tree stage.

.. list-table:: Hold buffers and slack (ps) from the layout tool
   :header-rows: 1

   * - Figure
     - 3ce070f
     - ef151c0
   * - hold buffers, clock tree stage
     - 616 (49.0 um2)
     - 549 (43.5 um2)
   * - hold buffers, routing
     - 2,041 (153.3 um2)
     - 2,205 (169.4 um2)
   * - hold buffers, ECO round
     - 3,628 (294.0 um2)
     - 3,669 (296.0 um2)
   * - hold buffers, all three
     - 6,285 (496.3 um2)
     - 6,423 (508.9 um2)
   * - of these on scan inputs and ``scan_in``
     - 424
     - 236
   * - scan inputs under 5 ps before the clock tree stage's repair
     - 67, worst -11.7
     - 21, worst -3.8
   * - ECO round, setup WNS at the slow corner
     - +13.2
     - +11.1
   * - ECO round, hold WNS at the fast corner
     - +5.1
     - +5.0
   * - scan chain length
     - 75.6 mm
     - 77.3 mm

The scan classes fell at every stage, by 44% in all, but the total did not, because the routing stage gave about 220 more buffers to register endpoints that already met the margin. To tell that from run-to-run spread we ran each flow twice more with one pair of neighbouring flops swapped in one chain (positions 500 and 501 of chain 0, and so on), through a copy of the clock tree stage. No check can see such a change.

.. list-table:: Spread: hold buffers per run (scan, registers at routing, all)
   :header-rows: 1

   * - Run
     - Scan classes
     - Registers, routing
     - All three stages
     - ECO setup WNS
   * - 3ce070f
     - 424
     - 1,840
     - 6,285
     - +13.2
   * - 3ce070f, chain 0 swapped at 500
     - 420
     - 1,919
     - 6,244
     - +16.3
   * - 3ce070f, chain 7 swapped at 300
     - 412
     - 1,832
     - 6,361
     - +10.8
   * - ef151c0
     - 236
     - 2,062
     - 6,423
     - +11.1
   * - ef151c0, chain 0 swapped at 500
     - 249
     - 2,217
     - 6,560
     - +5.0
   * - ef151c0, chain 9 swapped at 700
     - 241
     - 2,003
     - 6,100
     - +11.3

So the scan order saves about 180 scan buffers in every run, and the routing stage spends about 230 more on register endpoints in every run. The totals of one flow spread by up to 460 buffers, and the means of the two flows differ by 64. We did not find why the routing stage pads more. Before its repair, a few more register endpoints lie under 20 ps at the fast corner in the new flow (957 and 971 against 924 to 936, on placement estimates), and the padded endpoints change from run to run. The ECO round's setup WNS spreads from +5.0 to +16.3 ps between runs that differ in one scan link. In five of the six runs its worst path is a lookup input with hold buffers, and in the sixth it is ``lk_ready``.

Classes the flow does not reach
-------------------------------

The fill and lookup ports' class comes from the specification's minimum input delay of 0 against registers that are clocked after the mean. Clocking the skid entries earlier would move the miss onto their paths into the SRAM write data, which have only 28 ps of hold slack for one in ten (minimum 10.0 ps) before the ECO round and carry the SRAMs' wider margin, and it would take setup from the fill port. We left that budget as it is.

The padded class is the repair's own choice. With a margin just under 0 at the routing stage (tried once on commit ef151c0's clock tree database, not kept) routing inserted 313 buffers instead of 2,205, but the ECO round then padded the same endpoints and inserted 5,181, for 6,043 in all, and a single run of it lies within the spread. A repair that leaves met endpoints alone needs an option of the layout tool that OpenROAD lacks, so the flow scripts can't ask for it.

On the clock tree stage, about 160 buffers went to the skid entries of ``u_group2`` into its bank 0 SRAM, for clock skew. That SRAM's clock arrives 22 ps later than any other SRAM's at the fast corner. Moving every SRAM gate up two levels of the tree instead of one (tried once, not kept) left a lookup input 42.1 ps short of hold after the ECO round.

Release 1.2.1 and release 1.3
-----------------------------

The runs above are of four threads, against the flow's eight, and differ from the release build. We therefore sorted the release builds too: release 1.2.1's stages rebuilt from its release commit 8a22a5b, and release 1.3's from commit 74e8aac's flow, both with eight threads and ``make hold-classes`` at each stage. Release 1.3 also has the SRAM slew limit, the LVT clock gates and a setup margin of 20 ps in the ECO round's hold repair (SRAM input slew record).

.. list-table:: Hold buffers by stage and class, eight threads
   :header-rows: 1

   * - Stage, class
     - Release 1.2.1
     - Release 1.3
   * - clock tree stage, registers
     - 128
     - 988
   * - clock tree stage, scan inputs and ``scan_in``
     - 88
     - 59
   * - clock tree stage, ports
     - 3
     - 7
   * - routing, registers (met before)
     - 1,652
     - 999
   * - routing, scan inputs and ``scan_in``
     - 232
     - 130
   * - routing, ports
     - 1
     - 1
   * - ECO round, fill port
     - 3,097 (252.4 um2)
     - 2,860 (226.6 um2)
   * - ECO round, lookup port
     - 143
     - 141
   * - ECO round, scan inputs and ``scan_in``
     - 93
     - 54
   * - ECO round, registers and ``out_ready`` (met before)
     - 164
     - 96
   * - all three stages
     - 5,601 (445.9 um2)
     - 5,335 (415.3 um2)
   * - of these for scan
     - 413
     - 243

The scan classes fell by 41%, as in the runs above. The fill port keeps nine in ten of the ECO round's buffers, and its worst miss before the round went from -44.1 to -38.4 ps. The clock tree stage now pads 860 more register endpoints inside the groups, and routing 650 fewer. The same flow without the SRAM slew limit gave 349 buffers at the clock tree stage, 2,174 at routing and 2,881 in the ECO round (5,404 in all), so the growth at the clock tree stage comes with the limit and its margin, not with the scan order or the clock gates. The limit splits the SRAM write data nets, which gives banks 0 and 1 faster edges, and their hold padding moves from routing to the clock tree stage (clock tree hold record). In all, release 1.3 has 266 hold buffers fewer than release 1.2.1 (4.7%) and 30.6 um2 less of their area.

Not done or not checked
-----------------------

The runs above were made before the chains were cut with each synchronizer's second stage counted, and ``make check`` failed on them with ``clk chains balanced: 1091 to 1094 flops``. On release 1.3 the chains are 1,091 to 1,092 long and every chain check passes. ``make scan-shift`` passes on ef151c0's recovered netlist and on release 1.3's, and ``make scan-shift-bad`` still fails its broken copy. The route check of both modes passed on ef151c0 (func setup +11.2 ps and hold +5.0 ps, shift setup +57.2 ps and hold +5.0 ps).

The runs of four threads were not signed off. Release 1.3 was (run records, Whole sign-off, section Tenth run). The chain length is a Manhattan estimate on the placement, not the routed wire. The causes at the routing stage come from the clock tree database on placement estimates, while the stage itself repairs on global routes, so a few of its endpoints counted as met before may have missed there. The causes on the clock tree stage come from a copy of the stage that stops before its hold repair, which is not part of the flow. Buffers that the repairs later removed or resized are counted where they were inserted.
