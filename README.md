# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log and its control register. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Placement of ebu by unit, with the spare islands marked: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement of release 1.3, coloured by unit, with its 77 spare islands marked (`make doc-pictures`). Cells that synthesis and the flow named flatly take the unit of the cells they drive.

## Status

**Release 1.3 is signed off at the block level (SIGNOFF PASS); its release commit is 763cddc, and the commits after it change documents only.** Release 1.3 is a full spin of release 1.2.1. `FORCE_MISMATCH`, bit 1 of `CTRL`, which 1.2.1 added as a metal-only ECO on spare cells, is now in the RTL, and the netlist, the scan chains and the spare islands are whole again. Every SRAM input now stays within the 227 ps of input transition that the macros' timing tables reach, at every corner, where 218 pins of 1.2.1 were above it at the slow corner ([runs/sram_slew.rst](runs/sram_slew.rst)). The spare islands of the checker and the issue window stand where a change of those units joins the logic, and the scan chains are ordered by clock arrival, which cut the hold buffers on scan links by 41% ([runs/hold_buffers.rst](runs/hold_buffers.rst)).

The figures below come from the tenth whole sign-off run (`signoff run signoff/ebu.toml -j 8 --record`, both modes, three corners), on the recovered layout of commit 74e8aac's flow, which gave:

    SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks, the hand-off views, their read-back and manifest came from the same layout. `make signoff` in a clean clone of commit 669f55f, with an empty build folder and HOME, rebuilt that layout byte for byte and exited 0 in 39 minutes with the release bars, the lock compared and every recorded figure within tolerance:

    SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2.1's figure follows in parentheses where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, `func` | 709 ps (1.41 GHz); slack at most 5 ps below release 1.2.1's | setup +21.9 ps at the slow corner, +76.4 ps typical, +108.3 ps fast (+22.3, +79.4, +106.6); hold +7.3 ps at the fast corner, +23.0 ps slow (+7.5, +24.3) | sign-off, 74e8aac |
| Clock `pclk`, `func` | 5 ns | setup +47.6 ps at the slow corner, on the 709 ps bound of the log snapshot from `clk` (+50.2); hold +9.2 ps at the fast corner, `apb_psel` into `pready_q` (+10.2) | sign-off, 74e8aac |
| Scan shift (`shift` mode) | 10 ns | setup +47.6 ps, hold +7.3 ps (+50.2, +7.5) | sign-off, 74e8aac |
| SRAM input slew | within the macros' tables, 227 ps, at every corner | worst 129.4 ps at the slow corner (bank 3 write data), none over 227 ps at any corner (454.8 ps, 218 pins over) | `make sram-slew` and sign-off's electrical check, 74e8aac |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run |
| Size | about 85,000 placed cells and 20 SRAM macros | 84,801 placed logic cells (1,001 spares) and 9,058 taps; 20 macros (79,571) | sign-off, 74e8aac |
| Outline | 63% starting utilization, aspect 1.5 to 2, fixed at RTL freeze | die 300.726 x 195.480 um (58,786 um2), as in release 1.1; 66.9% placed | sign-off, 74e8aac |
| Spare cells | an island within 25 um of every logic cell, about 1% of the cells | 77 islands, 1,001 cells; every logic cell within 24.11 um of a whole island; at most 1,296 cells would lose theirs if any one island were used up | `make spare-check`, 74e8aac |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 3.3%, LVT 17.0%, RVT 79.7% by count (2.8%, 16.4%, 80.8%); closed point 10.8%, 21.9%, 67.3% | `make vt-report`, 74e8aac |
| Leakage, logic cells, typical corner |  | 91.2 uW (81.4); SRAMs about 2,578 uW (estimate) | `make vt-report`, 74e8aac |
| Hold buffers |  | 5,335 in the three repairing stages, 415 um2 (5,601, 446 um2), 243 of them on scan links (413) | `make hold-classes`, 74e8aac |
| Clock slew | at most 60 ps | 31.5 ps | sign-off, 74e8aac |
| Port register skew | within 5% of the period (35.5 ps) of the mean arrival | 19.8 ps at most (24.0) | sign-off, 74e8aac |
| Static IR drop | at most 3% per rail | 1.74% (VDD), 1.76% (VSS), estimates | sign-off, 74e8aac |
| Power |  | 174.0 mW in the workload, 2.6 mW of it leakage (SRAM figures are estimates) | sign-off, 74e8aac |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | sign-off, 74e8aac |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, 74e8aac |
| Mutants | 85% of all, 70% of control | 100% and 90% | sign-off, 74e8aac |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 to 1,092 flops on `clk`, one of 64 on `pclk`; each shifts exactly | `make scan-shift`, `make check`, 74e8aac |

## Open items

- Sign-off's DRC runs on a sample of the die's windows (124 of 620), and the kit has no antenna rules.
- The SRAMs are black boxes in the GDS, DRC and LVS, with typical-only timing and estimated power, so paths through them, the power and the IR drop are estimates.
- The slew limit is set on the whole design, since the timer takes none on a macro's pins, and it cost 3,973 logic cells, 150 um2 and 14.9 uW of typical leakage against the same flow without it. The route gate holds 227 ps on the router's extraction, not the repairs' 193 ps.
- Nine in ten of the ECO round's hold buffers sit on the fill port, whose minimum input delay of 0 meets skid registers that are clocked late behind their clock gates. The flow leaves that class as it is (hold buffer record).
- The scan check shifts only: no capture cycle, no change of `scan_en` or `scan_mode` is timed, and no ATPG was run.
- Two control mutants survive the bench (one cannot change any port, one changes only timing that the specification leaves free). A synchronizer one `clk` period slower than specified would pass the bench, since the design decides its checks inside the specified bounds.
- The hand-off SDC names inner register pins, so it holds on the block's own netlist only, and the recovery leaves the clock tree's cells at their Vt.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, pipeline, units, floorplan, sizes, outline, Vt plan, spare cells and the SRAM input slew
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers, ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist and spare checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review and the tests that cover them
- [doc/integration.rst](doc/integration.rst): what release 1.3 changes, outline, pins, supply, clocks, budgets, resets, scan, spare cells and metal-only changes, IR drop and the hand-off views
- [doc/releases.rst](doc/releases.rst): the releases, their changes and sign-off runs, and how to rebuild an earlier one
- [runs/](runs/README.rst): the run table and the run records; [runs/vt_report.rst](runs/vt_report.rst) is the Vt report

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst) with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks (`--only lock,design,bench,coverage,mutants`), builds the layout at full size through routing, the ECO round and the Vt recovery, holds it to the route and floorplan gates in both modes, runs the model self-tests and the scan, reset, Vt, spare and SRAM slew checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF. `make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off with the release bars and the own checks, and writes the hand-off views into `build/ebu/handoff/` with their read-back and manifest. Stages run one at a time with `make synth`, `spares`, `place`, `cts`, `route`, `eco`, `recover` and `gds`, each from the database of the one before and redone only when the content of its inputs changes.

Each earlier release is rebuilt from its release commit, releases 1.2 and 1.2.1 together from 8a22a5b: a clean checkout of the commit with an empty `build/`, then `make signoff` ([doc/releases.rst](doc/releases.rst), section Rebuilding a release).
