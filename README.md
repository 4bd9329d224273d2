# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log and its control register. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Placement of ebu by unit, with the spare islands marked: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement of release 1.4, coloured by unit, with its 79 spare islands marked (`make doc-pictures`). Cells that synthesis and the flow named flatly take the unit of the cells they drive.

## Status

**Release 1.4 is signed off at the block level (SIGNOFF PASS); its release commit is b94543f, and the commits after it change documents only.** Release 1.4 is the power and area recovery of release 1.3, with the same RTL, ports, macros, clocks, outline and limits. The fill port's hold is padded near its floor of one delay cell per bit, the clock gates stay LVT, the setup repairs no longer keep buffers for a slew limit that their nets are far from, and the recovery keeps the clock crossings' bound in hand. Against release 1.3 it has 5,974 fewer logic cells, 419 um2 less cell area, 14.2 uW less typical leakage, 3,580 fewer hold buffers and 1.45 mW less in the workload ([runs/power_area.rst](runs/power_area.rst)).

The figures below come from the fifteenth whole sign-off run (`signoff run signoff/ebu.toml -j 14 --record`, both modes, three corners), on the recovered layout of commit 74f5a26's flow, which gave:

    SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks, the hand-off views and the Vt report came from the same layout. `make signoff` in a clean clone of commit 788b8ff, with an empty build folder and HOME, rebuilt that layout byte for byte and exited 0 in 37 minutes with the release bars, the lock compared and every recorded figure within tolerance:

    SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3's figure follows in parentheses where it differs; the release bounded setup and hold at 5 ps below release 1.3's, and cells, area, leakage and power at release 1.2.1's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, `func` | 709 ps (1.41 GHz) | setup +19.5 ps at the slow corner, +76.4 ps typical, +105.2 ps fast (+21.9, +76.4, +108.3); hold +5.5 ps at the fast corner, +27.4 ps slow (+7.3, +23.0) | sign-off, 74f5a26 |
| Clock `pclk`, `func` | 5 ns | setup +69.3 ps at the slow corner, on the 709 ps bound of the log snapshot from `clk` (+47.6); hold +9.0 ps at the fast corner (+9.2) | sign-off, 74f5a26 |
| Scan shift (`shift` mode) | 10 ns | setup +69.3 ps, hold +5.5 ps (+47.6, +7.3) | sign-off, 74f5a26 |
| SRAM input slew | within the macros' tables, 227 ps, at every corner | worst 152.8 ps at the slow corner (129.4), none over 193 ps at any corner | `make sram-slew` and sign-off's electrical check, 74f5a26 |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run |
| Size | about 85,000 placed cells and 20 SRAM macros; release bound 79,571 cells, 13,417.8 um2 | 78,827 placed logic cells (1,027 spares), 13,319.7 um2 (84,801, 13,739.1 um2); 20 macros | sign-off, 74f5a26 |
| Outline | 63% starting utilization, aspect 1.5 to 2, fixed at RTL freeze | die 300.726 x 195.480 um (58,786 um2), as in release 1.1 | sign-off, 74f5a26 |
| Spare cells | an island within 25 um of every logic cell, about 1% of the cells | 79 islands, 1,027 cells; every logic cell within 24.08 um of a whole island; at most 1,421 cells would lose theirs if any one island were used up | `make spare-check`, 74f5a26 |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 2.8%, LVT 17.0%, RVT 80.2% by count (3.3%, 17.0%, 79.7%) | `make vt-report`, 74f5a26 |
| Leakage, logic cells, typical corner | release bound 81.4 uW | 77.1 uW (91.2); SRAMs about 2,578 uW (estimate) | `make vt-report`, 74f5a26 |
| Hold buffers | release bound 2,667, half of release 1.3's | 1,755 in the three repairing stages, 140 um2 (5,335, 415 um2); 828 of them on the fill port (2,860) | `make hold-classes`, 74f5a26 |
| Clock slew | at most 60 ps | 30.9 ps | sign-off, 74f5a26 |
| Port register skew | within 5% of the period (35.5 ps) of the mean arrival | 27.1 ps at most (19.8) | sign-off, 74f5a26 |
| Static IR drop | at most 3% per rail | 1.95% (VDD), 2.50% (VSS), estimates (1.74%, 1.76%) | sign-off, 74f5a26 |
| Power | release bound 172.6 mW | 172.5 mW in the workload, 2.6 mW of it leakage (174.0); SRAM figures are estimates | sign-off, 74f5a26 |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | sign-off, 74f5a26 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, 74f5a26 |
| Mutants | 85% of all, 70% of control | 100% and 90% | sign-off, 74f5a26 |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 to 1,092 flops on `clk`, one of 64 on `pclk`; each shifts exactly | `make scan-shift`, `make check`, 74f5a26 |

## Open items

- Sign-off's DRC runs on a sample of the die's windows (124 of 620), and the kit has no antenna rules.
- The SRAMs are black boxes in the GDS, DRC and LVS, with typical-only timing and estimated power, so paths through them, the power and the IR drop are estimates.
- The power bound of the release is met by 0.1 mW, less than a new layout moves it (172.5 to 173.9 mW over the four layouts of release 1.4 that were signed off).
- The static drop on `VSS` rose to 2.50% at a clock tree buffer near the middle of the die, which leaves the parent 0.50% of the 3% on that rail; the cause was not traced.
- The slew limit is set on the whole design, since the timer takes none on a macro's pins. The setup repairs work to the cells' own limit and the slew repair after them to 193 ps, which the route gate now holds too.
- The skid gates' lead is one level of the tree or none; five of the ten gates stayed on their own nets in release 1.4, so the fill port keeps 828 hold cells against a floor of about 555.
- The accumulators' upper half is clocked in 86% of the cycles and changes in about 10% (1.7 mW); no gate of its own was made for it.
- The scan check shifts only: no capture cycle, no change of `scan_en` or `scan_mode` is timed, and no ATPG was run.
- Two control mutants survive the bench (one cannot change any port, one changes only timing that the specification leaves free). A synchronizer one `clk` period slower than specified would pass the bench, since the design decides its checks inside the specified bounds.
- The hand-off SDC names inner register pins, so it holds on the block's own netlist only, and the recovery leaves the clock tree's cells at their Vt.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, pipeline, units, floorplan, sizes, outline, Vt plan, spare cells and the SRAM input slew
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers, ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist and spare checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review and the tests that cover them
- [doc/integration.rst](doc/integration.rst): what release 1.4 changes, outline, pins, supply, clocks, budgets, resets, scan, spare cells and metal-only changes, IR drop and the hand-off views
- [doc/releases.rst](doc/releases.rst): the releases, their changes and sign-off runs, and how to rebuild an earlier one
- [runs/](runs/README.rst): the run table and the run records; [runs/vt_report.rst](runs/vt_report.rst) is the Vt report

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst) with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks (`--only lock,design,bench,coverage,mutants`), builds the layout at full size through routing, the ECO round and the Vt recovery, holds it to the route and floorplan gates in both modes, runs the model self-tests and the scan, reset, Vt, spare and SRAM slew checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF. `make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off with the release bars and the own checks, and writes the hand-off views into `build/ebu/handoff/` with their read-back and manifest. Stages run one at a time with `make synth`, `spares`, `place`, `cts`, `route`, `eco`, `recover` and `gds`, each from the database of the one before and redone only when the content of its inputs changes.

Each earlier release is rebuilt from its release commit, release 1.3 from 763cddc and releases 1.2 and 1.2.1 together from 8a22a5b: a clean checkout of the commit with an empty `build/`, then `make signoff` ([doc/releases.rst](doc/releases.rst), section Rebuilding a release).
