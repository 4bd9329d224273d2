Workload power by part and unit
===============================

This record splits the workload power of release 1.3 by part of the design, by unit and by clock gate. We read three outputs of the tenth whole sign-off run (recovered layout of commit 74e8aac's flow, ``signoff run signoff/ebu.toml -j 8 --record``), namely its power per instance at the typical corner with the activity of the bench's ``workload`` run (seed 1, 11,832 ``clk`` cycles over 8,389.6 ns), that activity, and the netlist that the run wrote of the layout. ``make power-parts`` on that run's output folder, at commit bb5aa61, made every figure below unless another source is named.

The instances add up to 103.955 mW (69.118 mW internal, 32.199 mW switching, 2.639 mW leakage). The run's report gives 173.955 mW, which is 70.0 mW more. That is the specification's SRAM estimate at full read rate (16 macros at 4 mW and 4 at 1.5 mW), and it is on no instance line. The report's macro figure of 108.0 mW is the 38.0 mW below plus those 70.0 mW. Every SRAM figure here is an estimate, since it comes from the macros' Liberty views or from that estimate. Glitch power is left out, because the activity comes from a simulation without cell delays.

By part
-------

The clock network is traced back from the clock pin of every register and macro through buffers, inverters and clock gates to the ``clk`` and ``pclk`` ports, 16,471 pins in all. The 154 spare flip-flops have their clock tied low and are left out of the trace. The trace finds 1,424 of the 1,425 ``clkbuf_`` cells of the clock tree and no other buffer. The one it misses, ``clkbuf_leaf_68_clk``, drives a net without a load, and it is counted with the tree by its name. Registers are the flip-flops (``SDFH`` and ``DFFHQN``), the scan flops included. The repair buffers are told apart by the names that the repairs give them (``rebuffer``, ``hold``, ``load_slew``, ``input`` and ``output``), and every other cell is combinational logic. The split agrees with the run's own figures, which give 10.864 mW for the clock network, 23.302 mW for the registers and 31.797 mW for the combinational cells, repair buffers included.

.. list-table:: Release 1.3 workload power by part (mW, share of the 103.955 mW in the table)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - SRAM macros (estimate)
     - 20
     - 33.711
     - 1.703
     - 2.578
     - 37.993
     - 36.5
   * - clock tree buffers and inverters
     - 1,425
     - 4.538
     - 6.078
     - 0.007
     - 10.623
     - 10.2
   * - clock gates
     - 85
     - 0.165
     - 0.074
     - 0.002
     - 0.241
     - 0.2
   * - registers
     - 16,451
     - 18.825
     - 4.461
     - 0.016
     - 23.302
     - 22.4
   * - combinational logic
     - 47,927
     - 9.963
     - 11.280
     - 0.022
     - 21.265
     - 20.5
   * - repair buffers, slew and load repair
     - 578
     - 0.104
     - 0.332
     - 0.000
     - 0.436
     - 0.4
   * - repair buffers, hold repair
     - 5,333
     - 0.440
     - 0.229
     - 0.001
     - 0.670
     - 0.6
   * - repair buffers, setup repair
     - 10,857
     - 1.294
     - 7.859
     - 0.012
     - 9.165
     - 8.8
   * - repair buffers, port buffers
     - 1,144
     - 0.078
     - 0.182
     - 0.000
     - 0.261
     - 0.3
   * - spare cells
     - 1,001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fillers and taps
     - 417,832
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - total
     - 502,653
     - 69.118
     - 32.199
     - 2.639
     - 103.955
     - 100.0

The SRAM macros take 36.5% of the instances' power, and with the 70.0 mW estimate 108.0 of the 174.0 mW. Their internal power follows the clocks of the bank gates. Both macro types show the same internal power for the same bank (1.713 mW for bank 0 of a group and of the checksum), so the views do not tell a 256x128 macro from a 256x32 one. The setup repair buffers (8.8%) are mostly on the groups' own nets. ``make power-parts`` lists them by the unit that their fan-out reaches, from 1.53 mW in group 0 to 2.35 mW in group 3, and 1.10 mW on nets that reach several units. On the ninth run (release 1.2.1), read the same way, the 6,642 setup repair buffers drew 7.776 mW and the instances 102.593 mW, so in release 1.3 they grew by 4,215 cells and 1.389 mW, more than the whole rise of 1.362 mW.

By unit
-------

Cells whose name begins with a unit (``u_group0``, ``u_checksum`` and so on) count for that unit, and the registers of the top level (``lane_*``, ``address_*``, ``row_*``) form a row of their own. Most of the logic has no unit in its name, because synthesis flattened it (``_123456_``, ``remap*``). Such a cell counts for a unit when every path from its output ends at registers, macros or gates of that unit, passing through other unnamed cells and repair buffers. Cells that reach several units or only the output ports, and the clock tree, repair buffers, spares, fillers and taps, have rows of their own.

.. list-table:: Release 1.3 workload power by unit (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Cells by fan-out
     - Total
     - Power by fan-out
     - Of which SRAM, estimate
     - Share (%)
   * - ``u_group0``
     - 14,708
     - 10,993
     - 17.899
     - 5.104
     - 7.638
     - 17.2
   * - ``u_group1``
     - 14,621
     - 10,907
     - 17.863
     - 5.051
     - 7.659
     - 17.2
   * - ``u_group2``
     - 14,036
     - 10,322
     - 17.828
     - 4.825
     - 7.658
     - 17.1
   * - ``u_group3``
     - 13,781
     - 10,067
     - 17.817
     - 4.867
     - 7.654
     - 17.1
   * - ``u_checksum``
     - 1,764
     - 1,384
     - 8.801
     - 0.686
     - 7.384
     - 8.5
   * - ``u_issue``
     - 1,299
     - 1,028
     - 0.918
     - 0.249
     - 0.000
     - 0.9
   * - ``u_out``
     - 1,252
     - 669
     - 0.382
     - 0.040
     - 0.000
     - 0.4
   * - ``u_lookup_in``
     - 145
     - 22
     - 0.249
     - 0.010
     - 0.000
     - 0.2
   * - top-level registers
     - 210
     - 146
     - 0.212
     - 0.035
     - 0.000
     - 0.2
   * - ``u_check``
     - 529
     - 459
     - 0.125
     - 0.011
     - 0.000
     - 0.1
   * - ``u_fill_in``
     - 115
     - 73
     - 0.115
     - 0.014
     - 0.000
     - 0.1
   * - ``u_errlog``
     - 195
     - 142
     - 0.091
     - 0.000
     - 0.000
     - 0.1
   * - ``u_bank1``
     - 57
     - 47
     - 0.040
     - 0.014
     - 0.000
     - 0.0
   * - ``u_bank2``
     - 57
     - 47
     - 0.040
     - 0.014
     - 0.000
     - 0.0
   * - ``u_bank0``
     - 56
     - 46
     - 0.039
     - 0.014
     - 0.000
     - 0.0
   * - ``u_bank3``
     - 57
     - 47
     - 0.038
     - 0.013
     - 0.000
     - 0.0
   * - ``u_apb``
     - 269
     - 202
     - 0.016
     - 0.000
     - 0.000
     - 0.0
   * - ``u_reset_sync_*`` (5 units)
     - 23
     - 9
     - 0.012
     - 0.000
     - 0.000
     - 0.0
   * - clock tree buffers
     - 1,425
     - 0
     - 10.623
     - 0.000
     - 0.000
     - 10.2
   * - repair buffers, setup repair
     - 10,857
     - 0
     - 9.165
     - 0.000
     - 0.000
     - 8.8
   * - repair buffers, hold repair
     - 5,333
     - 0
     - 0.670
     - 0.000
     - 0.000
     - 0.6
   * - repair buffers, slew and load repair
     - 578
     - 0
     - 0.436
     - 0.000
     - 0.000
     - 0.4
   * - logic feeding several units
     - 743
     - 0
     - 0.289
     - 0.000
     - 0.000
     - 0.3
   * - repair buffers, port buffers
     - 1,144
     - 0
     - 0.261
     - 0.000
     - 0.000
     - 0.3
   * - logic to output ports only
     - 566
     - 0
     - 0.029
     - 0.000
     - 0.000
     - 0.0
   * - spare cells
     - 1,001
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - fillers and taps
     - 417,832
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - total
     - 502,653
     - 46,610
     - 103.955
     - 20.947
     - 37.993
     - 100.0

The four groups draw 17.8 to 17.9 mW each, of which 7.6 mW is the estimate of their four macros and about 5 mW the unnamed logic that feeds them (the Booth multipliers and adder trees). The clock tree is not split by unit here. The gate table below gives the part of it that is below each gate.

Clock gates
-----------

Every one of the 85 gates is listed by ``make power-parts`` with the duty of its ``ENA`` and ``SE`` pins in the workload, the transitions of ``ENA`` per ``clk`` cycle, the registers or macro that it gates, their mean output transitions per cycle and the internal and switching power of the gate, the tree below it and the gated cells. ``SE`` is low throughout the workload at every gate. Here the gates are grouped by what they gate.

.. list-table:: Clock gates of release 1.3 by what they gate (power is internal and switching, mW)
   :header-rows: 1

   * - Gates
     - Gated registers
     - ENA duty
     - ENA transitions per cycle
     - Output transitions per cycle
     - Gates, tree below, gated cells
   * - 16 ``u_group*.u_clock_gate_bank*``
     - one macro each
     - 0.438 to 0.449
     - 0.418 to 0.429
     -
     - 0.045, 0.184, 28.546 (macros, estimate)
   * - 4 ``u_checksum.u_clock_gate_bank*``
     - one macro each
     - 0.438 to 0.449
     - 0.418 to 0.429
     -
     - 0.012, 0.043, 6.868 (macros, estimate)
   * - 8 ``u_group*.u_clock_gate_m1``, ``m2``
     - 3,200: ``m1_sum``, ``m1_carry``, ``lane_sum``
     - 0.860
     - 0.000
     - 0.404
     - 0.036, 2.847, 8.708
   * - 4 ``u_group*.u_clock_gate_accumulator``
     - 2,048: ``accumulator``
     - 0.860
     - 0.000
     - 0.246
     - 0.017, 2.529, 4.633
   * - 8 ``u_group*.g_lane[*].u_clock_gate_operand``
     - 1,024: ``operand``
     - 0.822 to 0.860
     - 0.000 to 0.051
     - 0.420
     - 0.037, 1.297, 3.398
   * - 4 ``u_group*.u_clock_gate_digits``
     - 512: ``digit_copy``, ``negate_copy``
     - 0.860
     - 0.000
     - 0.385
     - 0.016, 0.721, 1.606
   * - 4 ``u_group*.u_clock_gate_chain``
     - 2,048: ``chain``
     - 0.169
     - 0.068
     - 0.059
     - 0.007, 0.500, 1.023
   * - 8 ``u_group*.u_clock_gate_slot0``, ``slot1``
     - 4,096: ``slot0``, ``slot1``
     - 0.017
     - 0.034
     - 0.008
     - 0.008, 0.103, 0.896
   * - 8 ``u_group*.u_clock_gate_psum1``, ``psum2``
     - 756: ``psum_sum*``, ``psum_carry*``
     - 0.034
     - 0.068
     - 0.017
     - 0.008, 0.046, 0.188
   * - 8 ``u_group*.u_clock_gate_skid0``, ``skid1``
     - 1,024: ``skid_entry0``, ``skid_entry1``
     - 0.043
     - 0.087
     - 0.022
     - 0.008, 0.045, 0.155
   * - 7 ``u_checksum`` gates: ``m1``, ``m2``, ``accumulator``, ``digits``, two ``operand``
     - 223: the checksum lane's pipeline
     - 0.822 to 0.860
     - 0.000 to 0.051
     - 0.271 to 0.422
     - 0.027, 0.310, 0.626
   * - 4 ``u_checksum`` gates: ``skid0``, ``skid1``, ``delay``, ``total``
     - 128: skid entries, ``delayed``, ``total``
     - 0.034 to 0.043
     - 0.068 to 0.087
     - 0.017 to 0.022
     - 0.005, 0.007, 0.042
   * - 2 ``u_lookup_in.u_clock_gate_entry*``
     - 112: ``data``
     - 0.561
     - 0.841
     - 0.266
     - 0.011, 0.072, 0.197
   * - 1 ``u_out.u_output_gate``
     - 512: ``out_data``
     - 0.135
     - 0.068
     - 0.067
     - 0.002, 0.094, 0.220

The tree above the gates and to the 768 registers without a gate takes 1.815 mW (152 cells), and those registers 1.598 mW.

Where the power could come down
-------------------------------

The gates of the pooling pipeline (``m1``, ``m2``, ``accumulator``, ``digits`` and ``operand``) have ``ENA`` high in one stretch of 86% of the run, the same share as ``lk_valid``, with no transition inside it. In that stretch the lanes pool 1.955 rows per cycle, so there are hardly any idle cycles to gate. Apart from the accumulators, their registers change in 0.37 to 0.43 of the cycles per bit, about half of the cycles in which they are clocked, which is what changing data gives. These 30 gates, their trees and 7,007 registers draw 26.8 mW, and we see no large part of it that a tighter enable would save in this workload. The bank gates are open in 44% of the cycles, in runs of about two cycles (0.42 transitions per cycle), and the gates of the slots, skid entries, partial sums, chain and output are open in 1.7 to 17% of the cycles.

Registers that are clocked but mostly hold their value are few. With 0.15 output transitions per clocked cycle as the bound, ``make power-parts`` finds 1,538 of them, drawing 2.562 mW. Of these, 1,024 are bits 16 to 31 of the groups' accumulators. Bits 17 to 31 change together in 0.097 of the cycles and bit 16 in 0.109, against a clock that runs in 0.86 of them, so in this workload those bits mostly carry the sign. They draw 1.736 mW, and the tree below the four accumulator gates 2.529 mW for all 2,048 accumulator flops. A gate of its own for the upper half could save part of that without any change at the ports, but its enable would have to come from the adder's result, and we did not estimate what that logic would cost. The bit numbers come from a look at the run's activity per bit, which was not kept. The other 514 are mostly control registers without a gate (``u_issue.entry``, ``u_check.difference_*``, the error log), 0.83 mW in all.

The SRAM estimate that sign-off adds is the specification's full read rate for all 20 macros, while the bank gates run the macros' clocks in 44% of the cycles. Scaled by that duty it would be about 31 mW instead of 70 mW, but the views do not say that read power scales so, and the specification gives no other figure. We left the estimate as it is.

Release 1.4
-----------

``make power-parts`` on the fifteenth whole run (recovered layout of commit 74f5a26's flow) reads 102.505 mW in the instances and 172.505 mW with the SRAM estimate, against 103.955 and 173.955 mW for release 1.3. Release 1.4 changed no RTL and no clock gate's enable, and the gates' duties are those above to the third digit. The parts that moved are the repair buffers and the clock tree:

.. list-table:: Workload power by part, release 1.3 against release 1.4 (mW)
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 1.4
   * - SRAM macros (views, estimate)
     - 37.993
     - 38.017
   * - clock tree buffers and inverters
     - 10.623 (1,425 cells)
     - 9.826 (1,377 cells)
   * - clock gates
     - 0.241
     - 0.214
   * - registers
     - 23.302
     - 23.874
   * - combinational logic
     - 21.265
     - 21.539
   * - setup repair buffers
     - 9.165 (10,857 cells)
     - 7.991 (8,144 cells)
   * - hold repair buffers
     - 0.670 (5,333 cells)
     - 0.165 (1,755 cells)
   * - slew repair buffers
     - 0.436
     - 0.612
   * - port buffers
     - 0.261
     - 0.266
   * - all instances, of which leakage
     - 103.955, 2.639
     - 102.505, 2.627

The registers drew 0.57 mW more, 0.21 mW of it internal and 0.37 mW switching, with the same clocked cycles and output transitions per cycle. The clock gates are now LVT where they were mostly SLVT, which changes the edges at the registers' clock pins, but the rise was not traced. The upper half of the accumulators still mostly holds the sign (1,024 flops, 1.735 mW). A gate of its own for them was not made: its enable would have to come from the sum that the accumulate stage forms in the same cycle, and a clock gate's enable must settle about 50 ps before the edge, ahead of the registers' own setup, on the group's accumulate path, one of the slowest that the recovery holds at its guard band. It stays listed here as the one part that gating could lower without a change at the ports.

What was not done
-----------------

* Logic that reaches several units (743 cells, 0.289 mW) is not split among them, and the clock tree is split by gate but not by unit.
* Output transitions are counted per bit. A register word that changes in a cycle is not told from one whose bits change in different cycles.
* The figures come from one workload run (seed 1) at the typical corner, without glitch power.
* One cell (``_119556_``) has a slightly negative internal power in the run's table (-0.6 pW). It is counted as it stands.
* ``make power-parts`` reads the netlist from the run's own output, not from ``build/ebu/recover``. The recovered DEF there has the hash that the run's report records, but the two netlists were not compared.
