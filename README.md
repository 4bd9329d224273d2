# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Placement of ebu by unit: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement, coloured by unit and drawn without wires (`make doc-pictures`). The lookups enter on the west, the fills on the north and the beats leave on the east. Cells that synthesis and the flow named flatly take the unit of the cells they drive. The routed layout is pictured in the run records (routing).

## Status

**Release 1.1 (commit 70c7a07, the release commit; the commits after it change this line only). Signed off at the block level: SIGNOFF PASS on the ECO of release 1.1 and on the recovered database of release 1.0.1.** Release 1.1 adds the APB register `CTRL` (0x008), whose bit `CHECK_ENABLE` turns the checksum check off, by a functional ECO on the recovered layout of release 1.0.1: 20 cells added, none moved or removed, 49 nets routed again, no pin changed (runs/eco_ctrl.rst). The whole sign-off of its own configuration (`signoff run signoff/ebu_eco.toml`, both modes, three corners, `--record`) passed on the ECO's layout of commit 4aad7fd with `SIGNOFF PASS ebu_eco: 30 passed; not applicable: antenna, levels, faults, record`. `make signoff`, which rebuilds both releases from a clean checkout and signs off each with the release bars (`--release`), ran from a clean checkout of commit c95269d with an empty build folder, in 75 minutes: the same layouts byte for byte, `SIGNOFF PASS ebu: 29 passed` and `SIGNOFF PASS ebu_eco: 31 passed` with the lock compared and every recorded figure within tolerance, and all own checks, both GDS repeats and both hand-off read-backs passed (runs/signoff.rst, section Release run of 1.1). The commits after it change documents only. The figures below come from those runs, release 1.1 unless a row says otherwise, and the picture above is of release 1.0.1's placement, which the ECO left as it was.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, `func` | 709 ps (1.41 GHz) | setup +20.5 ps at the slow corner, +80.7 ps typical, +112.1 ps fast; hold +4.7 ps at the fast corner (release 1.0.1: +19.3, +81.4, +112.4; +5.0) | whole sign-off of release 1.1, 4aad7fd |
| Clock `pclk` | 5 ns | met | whole sign-off of release 1.1, 4aad7fd |
| Scan shift (`shift` mode) | 10 ns | setup +73.8 ps, hold +4.7 ps | whole sign-off of release 1.1, 4aad7fd |
| Functional ECO | at most 100 cells added, none moved | 20 added, 0 moved, 0 removed, 49 nets routed again; ports, pins, pin order and outline unchanged | whole sign-off of release 1.1 (`[frozen]`, goals), 4aad7fd |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run, patched copy of release 1.1 |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run, patched copy of release 1.1 |
| Size | about 85,000 placed cells and 20 SRAM macros | 62,991 synthesized cells; 79,438 placed logic cells and 9,058 tap cells (88,496); 20 macros | whole sign-off of release 1.1, 4aad7fd |
| Outline | from 63% starting utilization, aspect 1.5 to 2, frozen at RTL freeze | die 300.726 x 195.480 um (58,786 um2), core 296.406 x 191.160 um, 66.4% placed | whole sign-off of release 1.1, 4aad7fd |
| Placed timing (trial bar) | WNS no worse than about -35 ps | -13.2 ps | `make place`, release 1.0.1, 18997f5 |
| Closed point (ECO stage) at sign-off's timing | setup and hold met in both modes | setup +25.3 ps slow, +111.8 ps fast; hold +4.5 ps; `shift` setup +255.0 ps | `signoff run -D point=eco --only slack,electrical`, release 1.0.1, 18997f5 |
| Vt mix, closed point | | SLVT 16.6%, LVT 20.3%, RVT 63.1% by count; 14.6%, 20.3%, 65.1% by area | `make vt-report` at c95269d, release 1.0.1 |
| Vt mix, release 1.1 | SLVT at most 35%, RVT at least 30% | SLVT 2.3%, LVT 16.1%, RVT 81.5% by count; 1.9%, 16.0%, 82.1% by area (the recovered point of release 1.0.1 rounds to the same) | `make vt-report` at c95269d |
| Leakage at the typical corner, logic cells | | 291.1 uW closed, 77.6 uW recovered and in release 1.1; the SRAMs add about 2,578 uW (estimate) | `make vt-report` at c95269d |
| Clock slew | at most 60 ps | 38.8 ps | whole sign-off of release 1.1, 4aad7fd |
| Port register skew | within 5% of the period (35.5 ps) of the mean arrival | 23.2 ps at most | whole sign-off of release 1.1, 4aad7fd |
| Static IR drop | at most 3% per rail | 1.91% (VDD), 2.01% (VSS), estimates | whole sign-off of release 1.1, 4aad7fd |
| Power | | 174.2 mW in the workload, 2.6 mW of it leakage (SRAM figures are estimates) | whole sign-off of release 1.1, 4aad7fd |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | whole sign-off of release 1.1, 4aad7fd |
| Coverage | 90% of lines and branches | 100% and 100% | whole sign-off of release 1.1, 4aad7fd |
| Mutants | 85% of all, 70% of control | 100% and 90% | whole sign-off of release 1.1, 4aad7fd |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 or 1,092 flops on `clk`, one of 63 on `pclk`; each shifts exactly | `make eco-ci`, 4aad7fd |
| GDS | rebuilt byte for byte | two builds of one DEF equal | `make gds-repeat`, release 1.0.1 and 1.1 |

The Vt report is [runs/vt_report.rst](runs/vt_report.rst). Run records with the worst paths, before-and-after tables and what went unchecked are in [runs/](runs/README.rst). Nothing is listed in [tb/pending](tb/pending), the list of open items.

What is closed: the RTL (frozen at commit 2b3899a, with the timing change of commit a7f42f0 that leaves the ports' behaviour as it was), the reference model and the testbench, all three equal to release 1.0 and locked; the patches of release 1.1 in [eco/](eco/), which make applies to a copy; the constraints of both modes; the flow from synthesis through floorplan, scan, power grid, placement, clock tree, routing, the ECO round, Vt recovery and GDS, which builds every result from this repository, and the functional ECO of release 1.1 on it; the equivalence of each final netlist with its RTL; the scan, reset, Vt and GDS checks of our own; the whole sign-off of both releases; the hand-off views of release 1.1, with Liberty models of both modes, their read-back and the manifest; the integration notes.

The changes of release 1.0.1 (the routing stage's port timing, the VDD rail above the upper SRAMs, the recovery's register swaps, the GDS without time stamps and the shift-mode models) have their records in runs/. Release 1.1 changed these, with the ECO record in runs/:

- `CTRL` at 0x008 holds `CHECK_ENABLE`, set by the APB reset. While it is 0 no bag is flagged and no failure is logged, and the pooled data are unchanged. The core takes the bit through a two-flop synchronizer, and the interface specification gives the window of three `clk` periods and what each reset does to it (doc/interface.rst, section Check enable).
- The RTL, model and bench changes are patches in `eco/`; `rtl/`, `tb/` and `model/ebu_model.sv` stay those of release 1.0.1. The bench gained tests of both settings with failing bags, of changes in mid-traffic with the window asserted, of each reset alone with the bit at 0 and of a `CTRL` access in the first cycle after each reset. Its first version found that the specification set `CTRL` one `pclk` edge too early after an APB reset, and the specification was corrected.
- `make eco-ctrl` (`flow/eco_ctrl.tcl`) adds the 20 cells to the recovered database of release 1.0.1 in runs of fillers of their width, puts the new flops on chains of their clock and routes only the changed nets. `signoff/ebu_eco.toml` signs it off with a `[frozen]` table and the ECO's goals, and `make signoff` rebuilds and signs off both releases.
- The committed views in `views/` are those of release 1.1, and the Vt report has a third point.

What stays open, each with its reason:

- Sign-off's DRC runs on a sample of the die's windows (124 of 620), and the kit has no antenna rules, so neither check covers the whole layout.
- The SRAM macros are black boxes in the GDS, DRC and LVS, and their timing, power and leakage come from typical-only abstracts, so paths through them, the power, the IR drop and the macros' leakage are estimates.
- The scan check shifts only. No capture cycle and no change of `scan_en` or `scan_mode` is timed, and no ATPG was run. The Liberty models hold `scan_en` and `scan_mode` constant in each mode, so they have no arcs on them.
- Two control mutants survive the bench. One cannot change any port, and one changes only timing that the specification leaves free (doc/verification.rst).
- The global router leaves 43 gcell edges over the capacity that we lowered for pin access, none short of tracks (run records, table).
- The recovery leaves the clock buffers and clock gates, and eight registers beside the port budgets' reference pin, at their Vt: 1,045 low-Vt cells in the tree. It times `func` only; sign-off times both modes. It still uses the timer's internal procedures, since the router's own recovery kept nothing (Vt recovery record).
- The lookup inputs now set hold at +5.0 ps, the repair's margin, and the derated setup view of the lookup registers stays at about -50 ps at the slow corner as long as the tree's insertion delay does (clock tree record).
- Placement with the corrected grid reads -13.2 ps, inside the trial bar but below the +20.5 ps of release 1.0; the routed design closes with more margin than before.
- The hand-off SDC names inner register pins, so it holds on the block's own netlist (doc/integration.rst). Its files are one per mode and corner.
- The placement puts part of each group's result slots and beat chain in the east strip, beside the output register, rather than in the group's channel (unit picture); it meets timing, and we did not constrain it.
- The functional patch of release 1.1 was written by hand as a change of the old next states, since no tool derives one; it rests on the equivalence proofs (the equivalence tool, and sign-off's equiv and rtl checks) and on the bench.
- Sign-off's placement comparison passes over fillers and fails an `except` entry that matches no change, so the 104 fillers that gave way to the new cells are named in the ECO's own record, not in the `[frozen]` table.
- The model's self-test has no case for `CTRL`, and the checks seen failing on bad inputs ran on release 1.0.1, not again on the ECO.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, pipeline, units, floorplan, sizes, outline and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers (with `CTRL` and its window), ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review and the tests that cover them
- [eco/](eco/): the patches of release 1.1 to the RTL, the model and the bench, and the design description of the patched copy
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place and hook up the block: outline, pin map, supply, clocks, budgets, resets, scan, IR drop and the hand-off views

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, Verilator through `signoff`, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

From a clean checkout of commit c95269d, with an empty HOME and a bare environment, `.ci/run` passed in 15 minutes on this machine. It runs sign-off's function checks on both releases (`signoff run signoff/ebu.toml --only lock,design,bench,coverage,mutants`, and the same for `signoff/ebu_eco.toml` on the patched copy), builds the layout at full size through routing, the ECO round and the Vt recovery, holds it to the route and floorplan gates in both modes, runs the model self-test and the scan, reset, Vt mix and Vt report checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF. It then runs the functional ECO of release 1.1 and holds it to the same route, floorplan, scan, reset, Vt and equivalence checks and to `signoff run --early`. It leaves out the GDS, the whole sign-off and the hand-off views, which `make signoff` runs.

Other targets: `make synth`, `place`, `cts`, `route`, `eco`, `recover`, `gds` build up to a stage, each from the database of the one before, and a stage is redone only when the content of its inputs changes. `make vt-report` writes the Vt report of the closed and the recovered point and of release 1.1 into runs/. `make clock-arrivals` measures the clock arrival of the lookup registers against the mean at the slow and the fast corner, and `make gds-repeat` writes the GDS a second time and compares the bytes. `make signoff` builds everything to GDS, builds the LEF abstract and the Liberty models that sign-off compares with the committed ones in views/, runs the whole sign-off with the release bars, the project's own checks, and then the remaining hand-off views into `build/ebu/handoff/`: the GDS, the netlist, SPEF at each corner, the self-contained SDC of each mode and corner, the Vt report, a read-back of every view in fresh sessions (and its bad case) and `manifest.tsv` with each file's sha256, the commit and the verdict line. For release 1.1 it then signs off the ECO with `signoff/ebu_eco.toml`, runs the same own checks on it and builds its hand-off views into `build/ebu_eco/handoff/`; those are the views committed in views/ (`make release-views` copies them). `make eco-source`, `eco-synth`, `eco-ctrl`, `eco-gds`, `eco-views`, `eco-ci` and `eco-handoff` build the ECO's steps alone. `signoff run signoff/ebu.toml --record` (or `ebu_eco.toml`) renews runs/signoff.csv after a change that moves the figures.
