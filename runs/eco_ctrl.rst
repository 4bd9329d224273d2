Functional ECO of release 1.1: the CTRL register
================================================

Release 1.1 adds ``CTRL`` at 0x008, whose bit ``CHECK_ENABLE`` turns the checksum check off, as a functional ECO on the recovered layout of release 1.0.1. The RTL, model and bench changes are the patches in ``eco/``, which ``make eco-source`` applies to a copy in ``build/ebu_eco/src``. ``make eco-ctrl`` runs ``flow/eco_ctrl.tcl`` on ``build/ebu/recover/ebu.odb``, and the sign-off configuration ``signoff/ebu_eco.toml`` holds the result to the same locked limits and to its own goals of at most 100 added cells and none moved.

The change
----------

The RTL patch adds the register in ``ebu_apb``, a two-flop ``ebu_sync`` in ``ebu_check``, and a gate on the registered compare result, so that a bag's check is decided at the edge where the result sets load it. The first version gated the compare register's D input instead. That path had 29.7 ps of setup slack at the slow corner, and the AND gate after the existing inverter left 7.3 ps in the router's extraction, below the 14.5 ps by which sign-off reads such paths lower. The path from the compare register to the result sets has 221.7 ps, so the gate went there. The check is then decided one cycle later, at least 12 cycles after the last lookup, which the specification states.

How the new logic was obtained
------------------------------

No tool computes a functional patch. Synthesising the patched RTL and copying the changed registers' fan-in cones into the database would have brought in again the whole address decode of ``pslverr_q`` and ``prdata_q[0]``, and the old cones would then have had to be swept, which removes logic cells. The change is small, so we wrote it as a function of the old next states instead, in kit cells, and each changed register keeps its old logic with one gate after it:

.. list-table::
   :header-rows: 1

   * - Register
     - New next state
     - Cells
   * - ``u_apb.pslverr_q``
     - old next state AND NOT (address is 0x008), since the addresses are exclusive
     - one AND2
   * - ``u_apb.prdata_q[0]``
     - old next state OR (read start AND address 0x008 AND NOT reset AND ``CHECK_ENABLE``); the old next state is zero at 0x008
     - AO31, NOR2, OR3, NAND2
   * - ``u_apb.check_enable_q`` (new)
     - reset OR (write to 0x008 ? ``pwdata[0]`` : itself)
     - AND5, NOR2, AO211, scan flop, and an INVx3 that drives the wire to the synchronizer
   * - ``u_check.u_sync_enable.stage1``, ``stage2`` (new)
     - the synchronizer
     - two scan flops, one inverter between them
   * - ``u_out.error[0..2]``
     - the compare result AND the synchronized copy, as an OR of the inverted result and the inverted copy on the branch that feeds the result sets
     - one OR2

The address decode of 0x008 takes five cells (two OR5, a NOR3, an AND2 and a NAND2), and one inverter makes ``pready`` again from ``pready_q``'s QN. New cells take the buffered copies of the APB inputs nearest to them, never a port's own net. The synthesized netlist of the patched copy (``build/ebu_eco/synth/ebu.v``) is the reference for the equivalence checks, and no gate is taken from it. ``make eco-ci`` proves the ECO's netlist equal to the patched RTL with the equivalence tool (``EQUIVALENT``, tools/README.rst), and sign-off's equiv and rtl checks compare it with that netlist and that RTL.

Placement, scan and routing
---------------------------

Each new cell replaces a run of adjacent fillers of exactly its width, the nearest to its loads, so no other cell moves and no filler is added: the 20 cells took the place of 104 fillers. The APB cells sit beside ``pslverr_q`` and ``prdata_q[0]`` in the south-west corner, and the synchronizer and the OR2 beside the compare register at (164.6, 35.6) um.

The new flops are scan flops on a chain of their own clock. ``CTRL`` follows ``pready_q`` in the ``pclk`` chain, and the synchronizer pair follows the compare register in ``clk`` chain 6, which was among the shortest. The pair made that chain two longer, so one flop of it (``u_group1.skid_entry0[46]``) moved to chain 4, at the place that added the least wire between flops behind the same clock gate. Only scan inputs were relinked for this, and no cell moved.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Release 1.0.1
     - Release 1.1
   * - ``clk`` chains 0, 1, 3, 5, 7, 9, 11, 13, 14
     - 1,092
     - 1,092
   * - ``clk`` chains 4 and 6
     - 1,091
     - 1,092
   * - ``clk`` chains 2, 8, 10, 12
     - 1,091
     - 1,091
   * - ``pclk`` chain 15
     - 62
     - 63

Every chain shifts exactly in ``make eco-ci`` (16,439 scan flops, all on the chains). The edits run inside an incremental global route, so only the nets whose pins changed lose their wires, and the detailed router rewired them with 4, 0 and 0 violations in its three passes. Sign-off's comparison with the start counts 49 rerouted nets. No timing repair was needed: the stage times ``func`` with the scan enable free, so that hold into the relinked scan inputs is timed, and ``shift`` in a session of its own, and every path through the change met both at both corners.

.. code-block:: text

   ECO stage, paths through the new gates (router's extraction)
   slow setup  u_out.error[0]/D                     +153.7 ps   (221.7 before the gate)
   slow setup  u_apb.prdata_q[0]/D                +2,000.9 ps
   fast hold   u_apb.check_enable_q/D               +14.2 ps
   fast hold   u_apb.prdata_q[0]/D                  +17.9 ps
   fast hold   u_group1.skid_entry0[40]/SI (moved)  +26.1 ps
   fast hold   u_check.u_sync_enable.stage2/D       +34.6 ps

Sign-off
--------

The whole sign-off of ``signoff/ebu_eco.toml`` (both modes, three corners, ``--record``, 24 minutes) ran on the ECO's layout of commit 4aad7fd with the patches of commit e50ca90 and the views of commit 3632efb, and passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   figures: cells_added=20 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
   SIGNOFF PASS ebu_eco: 30 passed; not applicable: antenna, levels, faults, record

Against the sixth whole run of ``signoff/ebu.toml`` on release 1.0.1 (runs/signoff.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup, ``func``, slow corner
     - +19.3 ps
     - +20.5 ps
   * - Setup, ``func``, fast corner
     - +112.4 ps
     - +112.1 ps
   * - Hold, ``func``, fast corner
     - +5.0 ps
     - +4.7 ps
   * - Hold, ``func``, slow corner
     - +29.1 ps
     - +29.1 ps
   * - Setup, ``shift``, slow corner
     - +73.8 ps
     - +73.8 ps
   * - Port register skew, ``clk``, slow corner
     - 23.2 ps
     - 23.2 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.91% and 2.01%
     - 1.91% and 2.01%
   * - Power in the workload
     - 174.2 mW
     - 174.2 mW
   * - Placed cells
     - 79,418
     - 79,438
   * - Vt mix of the logic cells by count
     - SLVT 2.3%, RVT 81.5%
     - SLVT 2.3%, RVT 81.5% (the 20 new cells are RVT)

Hold at the fast corner is still set by ``lk_data[0]``, whose path did not change. The 0.3 ps comes from the port budgets' reference register: with three more ``clk`` flops the mean arrival moved, and sign-off took a register 0.3 ps earlier. The slow-corner setup is limited by the same paths as before, and no path through the change is among the worst.

The own checks of ``make eco-ci`` passed on the same layout: the route check in both modes (0 router violations, 0 unrouted nets, setup +23.8 ps and hold +5.8 ps in the router's extraction), the floorplan check, the scan shift through all 16 chains, the four-state reset check on the netlist and on the patched RTL, the Vt mix, and the equivalence of the netlist with the patched RTL.

What went unchecked
-------------------

* Sign-off's placement comparison passes over fillers, so the 104 fillers that gave way are not listed under ``except`` in the ``[frozen]`` table: an entry that matches no change fails the check. They are named in ``build/ebu_eco/ctrl/ctrl_record.txt``.
* The functional patch was written by hand as a delta on the old next states. It rests on the equivalence proofs and on the bench, not on a tool that derives patches.
* The model's self-test has no case for ``CTRL``; the model change is covered by the bench against the RTL only.
* The checks seen failing on bad inputs (scan shift, reset, Vt mix, route gates, hand-off read-back) ran on release 1.0.1, not again on the ECO.
* DRC again ran on 124 of the 620 windows, the kit has no antenna rules, and the SRAMs are black boxes with typical-only views, as for release 1.0.1.
