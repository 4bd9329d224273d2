# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Placement of ebu by unit: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement, coloured by unit and drawn without wires (`make doc-pictures`). The lookups enter on the west, the fills on the north and the beats leave on the east. Cells that synthesis and the flow named flatly take the unit of the cells they drive. The routed layout is pictured in the run records (routing).

## Status

**Release 1.0. Signed off at the block level: SIGNOFF PASS on the recovered database.** The whole sign-off run (`signoff run signoff/ebu.toml`, both modes, three corners, `--record`) passed every check that applies on the layout of commit 933cd93, after Vt recovery. `make signoff`, which now runs sign-off with the release bars (`--release`) and builds the hand-off views, ran once more from a clean checkout of commit 979dac8 for the release, in 70 minutes: the same layout, `SIGNOFF PASS ebu: 29 passed` with every recorded figure within tolerance and the committed views equal to the rebuilt ones, and all own checks and the hand-off read-back passed (runs/signoff.rst, section Release run). The commits after it change documents only. The figures below come from the run of commit 933cd93 unless a row names another. The layout picture above is of that recovered database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, `func` | 709 ps (1.41 GHz) | setup +8.4 ps at the slow corner, +76.3 ps typical, +109.2 ps fast; hold +7.1 ps at the fast corner | whole sign-off, 933cd93 |
| Clock `pclk` | 5 ns | met | whole sign-off, 933cd93 |
| Scan shift (`shift` mode) | 10 ns | setup +78.6 ps, hold +7.1 ps | whole sign-off, 933cd93 |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run, 933cd93 |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run, 933cd93 |
| Size | about 85,000 placed cells and 20 SRAM macros | 62,973 synthesized cells; 78,613 placed logic cells and 9,058 tap cells (87,671); 20 macros | whole sign-off, 933cd93 |
| Outline | from 63% starting utilization, aspect 1.5 to 2, frozen at RTL freeze | die 300.726 x 195.480 um (58,786 um2), core 296.406 x 191.160 um, 66.2% placed | whole sign-off, 933cd93 |
| Placed timing (trial bar) | WNS no worse than about -35 ps | +20.5 ps | `make place`, 933cd93 |
| Closed point (ECO stage) at sign-off's timing | setup and hold met in both modes | setup +8.4 ps slow, +109.6 ps fast; hold +7.1 ps; `shift` setup +131.2 ps | `signoff run -D point=eco --only slack,electrical`, 933cd93 |
| Vt mix, closed point | | SLVT 21.4%, LVT 20.0%, RVT 58.7% by count; 19.1%, 19.3%, 61.5% by area | `make vt-report`, ECO stage, 933cd93 |
| Vt mix, recovered | SLVT at most 35%, RVT at least 30% | SLVT 4.6%, LVT 12.3%, RVT 83.0% by count; 7.6%, 13.3%, 79.1% by area | `make vt-report`, recovery stage, 933cd93 |
| Leakage at the typical corner, logic cells | | 357.9 uW closed, 135.7 uW recovered; the SRAMs add about 2,578 uW (estimate) | `make vt-report`, 933cd93 |
| Clock slew | at most 60 ps | 36.4 ps | whole sign-off, 933cd93 |
| Port register skew | within 30 ps of the mean arrival | 11.5 ps at most | whole sign-off, 933cd93 |
| Static IR drop | at most 3% per rail | 2.56% (VDD), 1.74% (VSS) | whole sign-off, 933cd93 |
| Power | | 173.5 mW in the workload, 2.7 mW of it leakage (SRAM figures are estimates) | whole sign-off, 933cd93 |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | whole sign-off, 933cd93 |
| Coverage | 90% of lines and branches | 100% and 100% | whole sign-off, 933cd93 |
| Mutants | 85% of all, 70% of control | 100% and 90% | whole sign-off, 933cd93 |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 or 1,092 flops on `clk`, one on `pclk`; each shifts exactly | `make scan-shift`, 933cd93 |

The Vt report is [runs/vt_report.rst](runs/vt_report.rst). Run records with the worst paths, before-and-after tables and what went unchecked are in [runs/](runs/README.rst). Nothing is listed in [tb/pending](tb/pending), the list of open items.

What is closed: the RTL (frozen at commit 2b3899a, with the timing change of commit a7f42f0 that leaves the ports' behaviour as it was); the reference model and the testbench; the constraints of both modes; the flow from synthesis through floorplan, scan, power grid, placement, clock tree, routing, the ECO round, Vt recovery and GDS, which builds every result from this repository; the equivalence of the final netlist with the RTL; the scan, reset and Vt checks of our own; the whole sign-off; the hand-off views with their read-back and manifest; the integration notes.

What stays open, each with its reason:

- The slow-corner setup slack is +8.4 ps, limited by the `lk_data` inputs. The lookup registers get their clock 43 ps before the mean arrival at the slow corner and 23 ps after it at the fast corner, so hold buffers and setup pull against each other there, and we found no tree setting that changes it (placement record).
- Sign-off's DRC runs on a sample of the die's windows (124 of 620), and the kit has no antenna rules, so neither check covers the whole layout.
- The SRAM macros are black boxes in the GDS, DRC and LVS, and their timing, power and leakage come from typical-only abstracts, so paths through them, the power, the IR drop and the macros' leakage are estimates.
- The scan check shifts only. No capture cycle and no change of `scan_en` or `scan_mode` is timed, and no ATPG was run.
- Two control mutants survive the bench. One cannot change any port, and one changes only timing that the specification leaves free (doc/verification.rst).
- The global router leaves 8 gcell edges over the capacity that we lowered for pin access, none short of tracks (routing record).
- The recovery leaves the registers and the clock tree at their Vt. Their 4,711 low-Vt cells are the largest leakage left (Vt recovery record).
- The hand-off Liberty models cover the functional mode only, and the hand-off SDC names inner register pins, so it holds on the block's own netlist (doc/integration.rst).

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

From a clean checkout of commit 7382c92, which differs from the release in this sentence only, with an empty environment and HOME, `.ci/run` passed in 17 minutes on this machine. It runs sign-off's function checks (`signoff run signoff/ebu.toml --only lock,design,bench,coverage,mutants`), builds the layout at full size through routing, the ECO round and the Vt recovery, holds it to the route and floorplan gates in both modes, runs the model self-test and the scan, reset, Vt mix and Vt report checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF. It leaves out the GDS, the whole sign-off and the hand-off views, which `make signoff` runs.

Other targets: `make synth`, `place`, `cts`, `route`, `eco`, `recover`, `gds` build up to a stage, each from the database of the one before, and a stage is redone only when the content of its inputs changes. `make vt-report` writes the Vt report of the closed and the recovered point into runs/. `make signoff` builds everything to GDS, builds the LEF abstract and the Liberty models that sign-off compares with the committed ones in views/, runs the whole sign-off with the release bars, the project's own checks, and then the remaining hand-off views into `build/ebu/handoff/`: the GDS, the netlist, SPEF at each corner, the self-contained SDC of each mode and corner, the Vt report, a read-back of every view in fresh sessions (and its bad case) and `manifest.tsv` with each file's sha256, the commit and the verdict line. `signoff run signoff/ebu.toml --record` renews runs/signoff.csv after a change that moves the figures.
