Power grid: the VDD rail above the upper SRAMs
==============================================

Sign-off's last whole run gave 2.56% on ``VDD`` and 1.74% on ``VSS``, although the two nets have the same straps at every level and 14 supply pins each. We ran the ``power`` and ``ir`` checks alone on the recovered layout of that run (``signoff run signoff/ebu.toml --only power,ir``, report in ``build/work-ir/signoff-base``) and read both drop maps. Away from the north strip the two maps differ by 2.5 mV at most, and both peak at 12.2 mV in the group channels. The ``VDD`` map alone has a line of up to 18 mV along y = 184.41 um, the bottom rail of the first row above the upper macros:

.. code-block:: text

   VDD  worst 17.93 mV  u_group2.g_element[3].lane_sum[16]  (143.9, 184.41), above u_group1.u_sram_bank0
        the rows above it, y = 184.95 to 189.81, stay at 5.5 mV or below
   VSS  worst 12.16 mV  clkbuf_leaf_0_clk                    (56.3, 94.50), east edge of the group 3 channel

The rows are cut back from each macro by its 2 um halo to a whole row, so the first row above the upper macros starts at y = 184.41, 0.06 um past the halo, and its bottom rail is ``VDD``. The grid of the macros used the same halo, and the core's M5 straps stop at that grid's halo. Over every macro column they ended just short of the ``VDD`` rail at 184.41 and were trimmed back to the next rail, so that rail was joined to M5 only in the channels and the two strips. It had 19 joins where every other full-length rail has 55, and it had to carry the current of its row along M1 and M2 for up to 24 um to the nearest join. The row below the lower macros ends 0.18 um short of their halo, and its ``VDD`` rail kept all 55 joins. The outer rails of the core are ``VSS``, and the straps run out to them. The layout tool warns about this rail in the power grid stage, once for each of the ten macros below it, and did so in the build that sign-off passed. The flow does not stop on that warning.

The other levels differ less and were not the cause. ``VDD`` has 17 full-length M8 straps and five short pieces at y = 186.676, where ``VSS`` has 18 full-length ones, because its top strap at y = 182.96 lies over the halo of the upper macros. Where a ``VDD`` M8 strap crosses the ends of the SRAM straps (y = 182.96 over the upper macros, y = 139.76 at the upper checksum macros), 68 stacks have two cuts instead of four. The drop in the rows above y = 184.95 was no higher on ``VDD`` than on ``VSS``, so these were left as they are.

.. list-table:: Grid of each net before the change
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - M1 and M2 rails
     - 354, and the rails at the halo of the upper and lower macros
     - 355, and the bottom and top rails of the core
   * - Joins from M2 to M5 (3, 2 and 2 cuts)
     - 8,664, of them 19 on the rail at y = 184.41
     - 8,719, and 55 on every full-length rail
   * - Stacks from M5 to M8
     - 1,323 of four cuts and 68 of two
     - 1,398 of four cuts
   * - M8 straps
     - 17 full-length and 5 pieces
     - 18 full-length
   * - Vias from M8 to M9
     - 247 full, 3 partial
     - 252 full
   * - M9 straps (pins)
     - 14, x = 10.16 + 21.6 k um
     - 14, x = 7.56 + 21.6 k um

The grid of the macros now takes a halo one row shorter in y than the rows' halo (1.73 um), read from the rows in ``flow/pdn.tcl``. The core straps then reach the rail at y = 184.41, which has 55 joins like the others, and the layout tool no longer warns about it. Nothing else changed in the grid. We rebuilt the layout from synthesis to the recovery stage and ran the ``power`` and ``ir`` checks on it (``build/work-ir/signoff-fix``), and the ``slack`` and ``electrical`` checks. The stage figures before the change come from a rebuild of the unchanged flow (``build/work-ir/ebu-base``), whose placement equals that of the signed-off layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Static IR drop, ``VDD``
     - 2.56% (17.9 mV)
     - 1.92% (13.5 mV)
   * - Static IR drop, ``VSS``
     - 1.74% (12.2 mV)
     - 2.05% (14.3 mV)
   * - Left to the parent of the 3% per rail
     - 0.44% (``VDD``)
     - 0.95% (``VSS``)
   * - Power in the workload
     - 173.5 mW
     - 175.1 mW
   * - Setup and hold after the ECO round (router)
     - +10.8 ps, +7.4 ps
     - +10.0 ps, +7.3 ps
   * - Setup and hold after the recovery (router)
     - +10.85 ps, +7.27 ps
     - +9.97 ps, +7.04 ps
   * - Router DRC after the ECO round
     - 0
     - 0
   * - Sign-off setup and hold, every mode and corner
     - +8.4 ps, +7.1 ps (last whole run)
     - +12.2 ps, +6.9 ps (``build/work-ir/signoff-slack``)

The placement and the clock tree follow the grid, so the layout moved. The worst point of each net now lies at the west edge of the group 1 channel (x = 156.9 um), under BUFx12f clock buffers that the new tree put there, about 4.8 um from the channel's first M5 strap (``VDD`` at y = 101.79 under ``clkbuf_0__018652_``, ``VSS`` at y = 150.12 under ``clkbuf_leaf_17_clk``). That is why ``VSS`` rose. Both nets have the same straps there, and the drop falls to about 8 mV within 5 um of the buffers.

The sixth whole sign-off run, on the recovered layout of commit 18997f5 with this grid and the flow changes of the same release, read 1.91% on ``VDD`` (13.3 mV under ``clkbuf_0__018652_`` at x = 157.4 um) and 2.01% on ``VSS`` (14.0 mV under ``clkbuf_leaf_17_clk``), so the parent keeps 1.09% of VDD's 3% and 0.99% of VSS's. Every other check of that run passed too (whole sign-off record, sixth run).

Not checked: the IR figures are estimates, since they rest on the specification's SRAM power. The channel edges, where the first strap can lie up to 5 um in from the rows, were not strengthened. The layout tool's warning about a rail without joins does not stop the flow, so a rail cut off in the same way again would show only in sign-off's drop map.
