# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log and its control register. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Placement of ebu by unit, with the spare islands marked: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement of release 1.2, coloured by unit, with its 80 spare islands marked (`make doc-pictures`). Cells that synthesis and the flow named flatly take the unit of the cells they drive.

## Status

**Release 1.2 is signed off at the block level (SIGNOFF PASS); its release commit is 800d6dc, and the commits after it change documents only.** Release 1.2 is an all-layer spin with the `CTRL` register of release 1.1 in the RTL and 80 islands of spare cells for later metal-only changes. The whole sign-off (`signoff run signoff/ebu.toml`, both modes, three corners, `--record`) passed on the recovered layout of commit 919827c with `SIGNOFF PASS ebu: 29 passed`. `make signoff` then ran from a clean checkout of commit 381a6c9 with an empty build folder, in 42 minutes: the same layout byte for byte, `SIGNOFF PASS ebu: 30 passed` with the release bars, the lock compared and every recorded figure within tolerance, and all own checks, the GDS repeat and the hand-off read-back passed (runs/signoff.rst, sections Eighth run and Release run of 1.2). The figures below come from those runs and from the own checks on the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, `func` | 709 ps (1.41 GHz); slack at most 5 ps below release 1.1's | setup +22.3 ps at the slow corner, +79.1 ps typical, +106.6 ps fast; hold +7.5 ps at the fast corner (release 1.1: +20.5, +4.7) | sign-off, 919827c |
| Clock `pclk` | 5 ns | met | sign-off, 919827c |
| Scan shift (`shift` mode) | 10 ns | setup +50.2 ps, hold +7.5 ps | sign-off, 919827c |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run |
| Size | about 85,000 placed cells and 20 SRAM macros | 62,991 synthesized cells; 79,571 placed logic cells (1,040 spares) and 9,058 taps; 20 macros | sign-off, 919827c |
| Outline | 63% starting utilization, aspect 1.5 to 2, fixed at RTL freeze | die 300.726 x 195.480 um (58,786 um2), as in release 1.1; 66.3% placed | sign-off, 919827c |
| Spare cells | an island within 25 um of every logic cell, about 1% of the cells | 80 islands, 1,040 cells (1.3%), worst distance 23.98 um | `make spare-check`, 919827c |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 2.8%, LVT 16.4%, RVT 80.8% by count (closed point: 14.0%, 20.6%, 65.4%) | `make vt-report`, 919827c |
| Leakage, logic cells, typical corner |  | 81.4 uW recovered, 239.0 uW closed; spares 0.136 uW; SRAMs about 2,578 uW (estimate) | `make vt-report`, 919827c |
| Clock slew | at most 60 ps | 33.8 ps | sign-off, 919827c |
| Port register skew | within 5% of the period (35.5 ps) of the mean arrival | 24.0 ps at most | sign-off, 919827c |
| Static IR drop | at most 3% per rail | 1.95% (VDD), 1.71% (VSS), estimates | sign-off, 919827c |
| Power |  | 172.6 mW in the workload, 2.6 mW of it leakage (SRAM figures are estimates) | sign-off, 919827c |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | sign-off, 919827c |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, 919827c |
| Mutants | 85% of all, 70% of control | 100% and 90% | sign-off, 919827c |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 to 1,093 flops on `clk`, one of 63 on `pclk`; each shifts exactly | `make scan-shift`, 919827c |

## Open items

- Sign-off's DRC runs on a sample of the die's windows (124 of 620), and the kit has no antenna rules.
- The SRAMs are black boxes in the GDS, DRC and LVS, with typical-only timing and estimated power, so paths through them, the power and the IR drop are estimates. The flow's own check sees slews of up to 455 ps at a bank-3 address pin, above the macro view's default limit of 227 ps, which neither the flow's timer nor sign-off applies.
- The scan check shifts only: no capture cycle, no change of `scan_en` or `scan_mode` is timed, and no ATPG was run.
- Two control mutants survive the bench (one cannot change any port, one changes only timing that the specification leaves free).
- No metal-only change has been tried on the spares yet, and the spare table names most nearby cells as `top`, because synthesis and repair give them flat names.
- The hand-off SDC names inner register pins, so it holds on the block's own netlist only, and the recovery leaves the clock tree's cells at their Vt.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, pipeline, units, floorplan, sizes, outline, Vt plan and spare cells
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers, ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist and spare checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review and the tests that cover them
- [doc/integration.rst](doc/integration.rst): outline, pins, supply, clocks, budgets, resets, scan, spare cells and metal-only changes, IR drop and the hand-off views
- [doc/releases.rst](doc/releases.rst): the releases, their changes and sign-off runs, and how to rebuild an earlier one
- [runs/](runs/README.rst): the run table and the run records; [runs/vt_report.rst](runs/vt_report.rst) is the Vt report

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst) with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks (`--only lock,design,bench,coverage,mutants`), builds the layout at full size through routing, the ECO round and the Vt recovery, holds it to the route and floorplan gates in both modes, runs the model self-test and the scan, reset, Vt and spare checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF. `make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off with the release bars, the own checks, and the hand-off views into `build/ebu/handoff/` with their read-back and manifest. Stages run one at a time with `make synth`, `spares`, `place`, `cts`, `route`, `eco`, `recover` and `gds`, each from the database of the one before and redone only when the content of its inputs changes.

Releases 1.0.1 and 1.1 are rebuilt from their release commits, c1645e8 and 70c7a07: a clean checkout of the commit with an empty `build/`, then `make signoff` ([doc/releases.rst](doc/releases.rst), section Rebuilding a release).
