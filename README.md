# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Placement of ebu by unit: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement, coloured by unit and drawn without wires (`make doc-pictures`). The lookups enter on the west, the fills on the north and the beats leave on the east. Cells that synthesis and the flow named flatly take the unit of the cells they drive. The routed layout is pictured in the run records (routing).

## Status

**Release 1.0.1. Signed off at the block level: SIGNOFF PASS on the recovered database.** The whole sign-off run (`signoff run signoff/ebu.toml`, both modes, three corners, `--record`) passed every check that applies on the recovered layout of commit 18997f5. `make signoff`, which runs sign-off with the release bars (`--release`) and builds the hand-off views, ran from a clean checkout of commit b16533e with an empty build folder, in 37 minutes: the same layout byte for byte, `SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults` with the lock compared and every recorded figure within tolerance, and all own checks, the GDS repeat and the hand-off read-back passed (runs/signoff.rst, section Release run of 1.0.1). The commits after it change documents only. The figures below come from the run of commit 18997f5 unless a row names another, and the picture above is of that layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, `func` | 709 ps (1.41 GHz) | setup +19.3 ps at the slow corner, +81.4 ps typical, +112.4 ps fast; hold +5.0 ps at the fast corner | whole sign-off, 18997f5 |
| Clock `pclk` | 5 ns | met | whole sign-off, 18997f5 |
| Scan shift (`shift` mode) | 10 ns | setup +73.8 ps, hold +5.0 ps | whole sign-off, 18997f5 |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run, 18997f5 |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run, 18997f5 |
| Size | about 85,000 placed cells and 20 SRAM macros | 62,973 synthesized cells; 79,418 placed logic cells and 9,058 tap cells (88,476); 20 macros | whole sign-off, 18997f5 |
| Outline | from 63% starting utilization, aspect 1.5 to 2, frozen at RTL freeze | die 300.726 x 195.480 um (58,786 um2), core 296.406 x 191.160 um, 66.4% placed | whole sign-off, 18997f5 |
| Placed timing (trial bar) | WNS no worse than about -35 ps | -13.2 ps | `make place`, 18997f5 |
| Closed point (ECO stage) at sign-off's timing | setup and hold met in both modes | setup +25.3 ps slow, +111.8 ps fast; hold +4.5 ps; `shift` setup +255.0 ps | `signoff run -D point=eco --only slack,electrical`, 18997f5 |
| Vt mix, closed point | | SLVT 16.6%, LVT 20.3%, RVT 63.1% by count; 14.6%, 20.3%, 65.1% by area | `make vt-report` at 6bb19f9, ECO stage of the layout of 18997f5 |
| Vt mix, recovered | SLVT at most 35%, RVT at least 30% | SLVT 2.3%, LVT 16.1%, RVT 81.5% by count; 1.9%, 16.0%, 82.1% by area | `make vt-report` at 6bb19f9, recovery stage of the layout of 18997f5 |
| Leakage at the typical corner, logic cells | | 291.1 uW closed, 77.6 uW recovered; the SRAMs add about 2,578 uW (estimate) | `make vt-report` at 6bb19f9, layout of 18997f5 |
| Clock slew | at most 60 ps | 38.8 ps | whole sign-off, 18997f5 |
| Port register skew | within 5% of the period (35.5 ps) of the mean arrival | 23.2 ps at most | whole sign-off, 18997f5 |
| Static IR drop | at most 3% per rail | 1.91% (VDD), 2.01% (VSS), estimates | whole sign-off, 18997f5 |
| Power | | 174.2 mW in the workload, 2.6 mW of it leakage (SRAM figures are estimates) | whole sign-off, 18997f5 |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | whole sign-off, 18997f5 |
| Coverage | 90% of lines and branches | 100% and 100% | whole sign-off, 18997f5 |
| Mutants | 85% of all, 70% of control | 100% and 90% | whole sign-off, 18997f5 |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 or 1,092 flops on `clk`, one on `pclk`; each shifts exactly | `make scan-shift`, 18997f5 |
| GDS | rebuilt byte for byte | two builds of one DEF equal | `make gds-repeat`, 18997f5 |

The Vt report is [runs/vt_report.rst](runs/vt_report.rst). Run records with the worst paths, before-and-after tables and what went unchecked are in [runs/](runs/README.rst). Nothing is listed in [tb/pending](tb/pending), the list of open items.

What is closed: the RTL (frozen at commit 2b3899a, with the timing change of commit a7f42f0 that leaves the ports' behaviour as it was), the reference model and the testbench, all three equal to release 1.0 and locked; the constraints of both modes; the flow from synthesis through floorplan, scan, power grid, placement, clock tree, routing, the ECO round, Vt recovery and GDS, which builds every result from this repository; the equivalence of the final netlist with the RTL; the scan, reset, Vt and GDS checks of our own; the whole sign-off; the hand-off views, with Liberty models of both modes, their read-back and the manifest; the integration notes.

Release 1.0.1 changed these, each with its record in runs/:

- The plan derives the 25 ps guard band once, from the 14.5 ps by which sign-off's extraction read a long-wire path below the router.
- The router's own power recovery was tried and kept no change, so the Vt recovery keeps its own swap engine, which now swaps and times the registers too (Vt recovery record).
- The lookup registers' clock was measured: midway between early and late it lies within 1 ps of the mean at both corners, and the 47 ps that setup lost at the slow corner is the derate on the clock path they do not share with the reference register. The routing stage now counts its port budgets from its estimated wires and leaves input hold to the ECO round, which took the lookup inputs from 136 hold buffers to 99 and the slow-corner setup from +8.4 to +19.3 ps (clock tree record).
- The GDS is written without time stamps, and `make gds-repeat` checks that a second build gives the same bytes.
- The hand-off carries Liberty models of the scan shift mode at the three corners.
- The core straps now reach the VDD rail above the upper SRAMs, which had lost two thirds of its vias, so VDD's drop fell from 2.56% to 1.91% (power grid record).
- The README opens with the placement coloured by unit, and the manifest carries sign-off's whole verdict line.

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

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, pipeline, units, floorplan, sizes, outline and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers, ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review and the tests that cover them
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place and hook up the block: outline, pin map, supply, clocks, budgets, resets, scan, IR drop and the hand-off views

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, Verilator through `signoff`, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

From a clean checkout of commit c1645e8, the release commit, which differs from this one in this sentence only, with an empty HOME and a bare environment, `.ci/run` passed in 11 minutes on this machine. It runs sign-off's function checks (`signoff run signoff/ebu.toml --only lock,design,bench,coverage,mutants`), builds the layout at full size through routing, the ECO round and the Vt recovery, holds it to the route and floorplan gates in both modes, runs the model self-test and the scan, reset, Vt mix and Vt report checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF. It leaves out the GDS, the whole sign-off and the hand-off views, which `make signoff` runs.

Other targets: `make synth`, `place`, `cts`, `route`, `eco`, `recover`, `gds` build up to a stage, each from the database of the one before, and a stage is redone only when the content of its inputs changes. `make vt-report` writes the Vt report of the closed and the recovered point into runs/. `make clock-arrivals` measures the clock arrival of the lookup registers against the mean at the slow and the fast corner, and `make gds-repeat` writes the GDS a second time and compares the bytes. `make signoff` builds everything to GDS, builds the LEF abstract and the Liberty models that sign-off compares with the committed ones in views/, runs the whole sign-off with the release bars, the project's own checks, and then the remaining hand-off views into `build/ebu/handoff/`: the GDS, the netlist, SPEF at each corner, the self-contained SDC of each mode and corner, the Vt report, a read-back of every view in fresh sessions (and its bad case) and `manifest.tsv` with each file's sha256, the commit and the verdict line. `signoff run signoff/ebu.toml --record` renews runs/signoff.csv after a change that moves the figures.
