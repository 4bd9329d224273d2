SRAM input slew
===============

The SRAM models are characterized up to 227 ps of input transition. On release 1.2.1, at the slow corner, 218 of the 2,396 SRAM inputs were above that, so the timer extrapolated their setup and hold tables. The worst was ``addr_in[3]`` of the bank-3 macros at 454.8 ps: one ``BUFx5`` drove that address bit to all five bank-3 macros over 320 um of wire. The constraints set no limit there. The macros' Liberty gives their inputs no max transition, and the cells' own 320 ps applies only at cell pins, so no repair saw those nets.

Fix
---

The boundary constraints now set ``set_max_transition 227 [current_design]``. The timer refuses a limit on a macro's pins or instance (``set_max_transition: a Pin can't be used here``, the same for an instance), so the limit is on the design and holds every pin, the cells' too. Sign-off's electrical check reads it from the SDC.

Every repairing stage runs the slew repair with 15% of the limit in hand, 193 ps, and the Vt recovery times its swaps against 193 ps. We took the margin from release 1.2's recovered layout, read once with the router's extraction and once with sign-off's SPEF of the slow corner (``scripts/sram_slew.tcl`` with and without ``SPEF``). At the pins above 150 ps sign-off read between 6% less and 14% more slew than the router, the most +27.4 ps on ``wd_in[28]`` of checksum bank 3 (228.5 against 201.1 ps). The route gate now fails on any slew, capacitance or fanout violation.

The net that caused the worst pin is now buffered by the repair at its cause. No netlist change was needed, since the repair splits every long bank address and write data net once the limit applies to it.

Before and after
----------------

Release 1.2.1 is the ECO layout of commit e32776c. Release 1.3 is the recovered layout of commit 74e8aac's flow, the one that the tenth sign-off run signed off. Both were measured by ``make sram-slew`` (router's extraction, each corner in a session of its own). "No limit" is the same flow as release 1.3 with the SDC line taken out and the margin at 0 (a scratch copy, not kept), which shows what the limit changes in one flow. Synthesis reads the limit too, so the two netlists differ by about 177 cells.

.. list-table:: Worst SRAM input at the slow corner, with its driver, wire and fanout
   :header-rows: 1

   * - Macros
     - Release 1.2.1
     - No limit
     - Release 1.3
   * - data, bank 0
     - 216.4 ps, ``wd_in[49]``, BUFx3, 161.6 um, 4
     - 219.9 ps
     - 123.5 ps, ``addr_in[5]``, BUFx2, 50.6 um, 2
   * - data, bank 1
     - 212.2 ps, ``wd_in[49]``, BUFx3, 161.6 um, 4
     - 207.0 ps
     - 120.0 ps, ``addr_in[7]``, BUFx2, 45.4 um, 2
   * - data, bank 2
     - 278.7 ps, ``wd_in[12]``, BUFx4, 190.3 um, 4
     - 327.6 ps
     - 127.4 ps, ``wd_in[69]``, BUFx3, 73.7 um, 2
   * - data, bank 3
     - 433.1 ps, ``addr_in[3]``, BUFx5, 320.2 um, 5
     - 275.2 ps
     - 129.4 ps, ``wd_in[69]``, BUFx3, 73.7 um, 2
   * - checksum, bank 0
     - 212.1 ps, ``wd_in[17]``, BUFx3, 161.6 um, 4
     - 203.4 ps
     - 124.5 ps, ``addr_in[5]``, BUFx2, 50.6 um, 2
   * - checksum, bank 1
     - 210.6 ps, ``wd_in[17]``, BUFx3, 161.6 um, 4
     - 207.3 ps
     - 120.7 ps, ``addr_in[7]``, BUFx2, 45.4 um, 2
   * - checksum, bank 2
     - 263.1 ps, ``wd_in[17]``, BUFx3, 161.6 um, 4
     - 348.4 ps
     - 109.7 ps, ``wd_in[31]``, BUFx2, 52.8 um, 2
   * - checksum, bank 3
     - 454.8 ps, ``addr_in[3]``, BUFx5, 320.2 um, 5
     - 265.0 ps
     - 109.4 ps, ``wd_in[31]``, BUFx2, 52.8 um, 2

.. list-table:: Worst SRAM input and pins above 227 ps at each corner
   :header-rows: 1

   * - Corner
     - Release 1.2.1
     - No limit
     - Release 1.3
   * - slow
     - 454.8 ps, 218 pins
     - 348.4 ps, 131 pins
     - 129.4 ps, none
   * - typical
     - 423.8 ps, 18 pins
     - 10 pins
     - 96.5 ps, none
   * - fast
     - 406.9 ps, 6 pins
     - not read
     - 81.6 ps, none

After the change the worst pin at each bank is driven by a buffer that the repairs placed near the macros, over 45 to 74 um of wire to two macros.

Cost
----

``scripts/buffer_census.py`` counts the repairs' cells by the names they give them. The figures are for the recovered layouts.

.. list-table:: Repair cells and logic totals
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - No limit
     - Release 1.3
   * - slew and load repair (``load_slew*``)
     - 185, 16.9 um2, 0.23 uW
     - 350, 32.4 um2, 0.28 uW
     - 578, 61.9 um2, 0.32 uW
   * - setup repair (``rebuffer*``)
     - 6,642, 512.8 um2, 10.9 uW
     - 6,788, 545.8 um2, 9.0 uW
     - 10,857, 751.7 um2, 17.9 uW
   * - hold repair (``hold*``)
     - 5,601, 447.5 um2
     - 5,404, 442.2 um2
     - 5,333, 417.7 um2
   * - logic cells
     - 79,571, 13,417.8 um2
     - 80,828, 13,588.8 um2
     - 84,801, 13,739.1 um2
   * - leakage of the logic cells, typical corner
     - 81.4 uW
     - 76.3 uW
     - 91.2 uW
   * - ECO round, setup and hold WNS at the router
     - +22.5, +7.1 ps
     - +17.1, +6.1 ps
     - +20.6, +6.8 ps

In the same flow the limit added 228 slew repair buffers (29.5 um2), and the setup repair added 4,069 cells more (206 um2), since it now buffers within 193 ps too. In all the limit took 3,973 logic cells (4.9%), 150 um2 (1.1%) and 14.9 uW of typical leakage (20%). Most of that leakage is in SLVT cells, 2,819 against 1,892 and 48.3 against 34.5 uW. We did not separate how much of it the recovery's tighter slew check kept from moving up. It cost no slack that we can tell from the spread between runs, which is several ps. At sign-off release 1.3 has +21.9 ps of setup at the slow corner and +7.3 ps of hold at the fast corner, against +22.3 and +7.5 ps for release 1.2.1 (run records, Whole sign-off, section Tenth run).

The clock tree stage's hold repair also grew, from 349 buffers without the limit to 1,054 with it, all on register paths inside the groups. The routing stage then pads fewer, so the three stages together add about as many (hold buffer record). Most of them are on the write data of banks 0 and 1, whose nets the limit splits (clock tree hold record).

Not checked
-----------

The margin rests on one comparison of the two extractions, on release 1.2's layout. The route gate holds 227 ps on the router's extraction, not 193 ps, so a pin between the two passes the gate and sign-off decides it. The no-limit copy was not signed off and not read at the fast corner. The SRAM models are typical only, and the 227 ps is the end of their tables, not a limit of the macros themselves.

Release 1.4
-----------

Release 1.4 keeps the limit and the margin (Slew margin and the setup repair's buffers), and its setup repairs work to the cells' own 320 ps with the slew repair after them. ``make sram-slew`` on its recovered layout (commit 74f5a26's flow, router's extraction, each corner in a session of its own):

.. list-table:: Worst SRAM input per bank at the slow corner, release 1.4
   :header-rows: 1

   * - Macros
     - Worst pin, driver, wire, fanout
   * - data, banks 0 and 1
     - 138.6 ps, ``wd_in[103]``, BUFx2, 81.9 um, 3
   * - data, banks 2 and 3
     - 150.7 ps, ``wd_in[43]``, BUFx2, 65.0 um, 2
   * - checksum, banks 0 and 1
     - 124.8 ps, ``addr_in[2]``, INVx2, 58.6 um, 2
   * - checksum, banks 2 and 3
     - 152.8 ps, ``wd_in[12]``, INVx2, 70.3 um, 2

The worst pin is 152.8 ps at the slow corner (129.4 in release 1.3), 106.8 ps typical and 87.0 ps fast, and no pin is above the repairs' 193 ps at any corner. Sign-off's electrical check held 227 ps on every pin in the fifteenth run and passed.
