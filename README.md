# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log and its control register. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Placement of ebu by unit, with the spare islands marked: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement of release 1.2, which release 1.2.1 keeps cell for cell, coloured by unit, with its 80 spare islands marked (`make doc-pictures`). Cells that synthesis and the flow named flatly take the unit of the cells they drive.

## Status

**Release 1.2.1 and release 1.2 are signed off at the block level (SIGNOFF PASS for each); the release commit of 1.2.1 is 8a22a5b, and the commits after it change documents only.** Release 1.2.1 adds bit 1 of `CTRL`, `FORCE_MISMATCH`, which makes every checked bag fail so that software can test its error path, as a metal-only ECO on release 1.2's layout: 13 spare cells of islands 01 and 72 were wired in, no cell was added, removed, moved or resized, 29 nets were rerouted, and only M2 to M7 and the vias V1 to V6 changed in the GDS ([runs/eco_force.rst](runs/eco_force.rst)). Release 1.2, the all-layer spin with 80 spare islands, is still rebuilt by `make` and signed off beside it.

`make signoff` ran in a clean clone of commit f3a9c02 with an empty build folder and HOME, rebuilt release 1.2 and its ECO to GDS byte for byte as in the main build, and exited 0 in 91 minutes with the release bars, the lock compared and every recorded figure within tolerance:

    SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ebu_eco: 31 passed; not applicable: antenna, levels, faults

All own checks of both releases passed, each of those with a bad input failed on it, and the hand-off views of both were read back ([doc/releases.rst](doc/releases.rst), section Release 1.2.1).

The figures below are release 1.2.1's, from the ninth whole sign-off run (`signoff run signoff/ebu_eco.toml`, both modes, three corners, `--record`, ECO layout of commit e32776c) and the own checks on that layout. Release 1.2's figure, from the eighth run on the recovered layout of commit 919827c, follows in parentheses where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, `func` | 709 ps (1.41 GHz); slack at most 5 ps below release 1.2's | setup +22.3 ps at the slow corner, +79.4 ps typical, +106.6 ps fast; hold +7.5 ps at the fast corner, +24.3 ps slow | sign-off, e32776c |
| Clock `pclk`, `func` | 5 ns | setup +50.2 ps at the slow corner, on the 709 ps bound of the log snapshot from `clk`; hold +10.2 ps at the fast corner, from `apb_pwdata[1]` into the new register (release 1.2: +13.3 ps) | sign-off, e32776c |
| Scan shift (`shift` mode) | 10 ns | setup +50.2 ps, hold +7.5 ps | sign-off, e32776c |
| Metal-only change | no cell added, removed, moved or resized; at most 35 nets rerouted; only M1 to M7 and V1 to V6 differ | 0, 0, 0, 0; 29 nets; M2 to M7 and V1 to V6 differ | sign-off's frozen check, `make eco-layers`, e32776c |
| SRAM input slew | no pin slower than in release 1.2 | no pin changed; worst 454.8 ps at bank 3 `addr_in[3]` (slow corner), 218 pins above the macros' 227 ps table, as in release 1.2 | `make eco-sram-slew`, e32776c |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run |
| Size | about 85,000 placed cells and 20 SRAM macros | 79,571 placed logic cells (1,040 spares, 13 of them in use) and 9,058 taps; 20 macros | sign-off, e32776c |
| Outline | 63% starting utilization, aspect 1.5 to 2, fixed at RTL freeze | die 300.726 x 195.480 um (58,786 um2), as in release 1.1; 66.3% placed | sign-off, e32776c |
| Spare cells | an island within 25 um of every logic cell, about 1% of the cells | 78 whole islands left; every logic cell has one within 25.41 um, 3 cells only beyond 25 um, listed (release 1.2: 80 islands, 23.98 um) | `make eco-ci` spare check, e32776c |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 2.8%, LVT 16.4%, RVT 80.8% by count, as release 1.2's recovered point (closed point: 14.0%, 20.6%, 65.4%) | `make vt-report`, e32776c |
| Leakage, logic cells, typical corner |  | 81.4 uW; spares 0.136 uW; SRAMs about 2,578 uW (estimate) | `make vt-report`, e32776c |
| Clock slew | at most 60 ps | 33.8 ps | sign-off, e32776c |
| Port register skew | within 5% of the period (35.5 ps) of the mean arrival | 24.0 ps at most | sign-off, e32776c |
| Static IR drop | at most 3% per rail | 1.95% (VDD), 1.71% (VSS), estimates | sign-off, e32776c |
| Power |  | 172.6 mW in the workload, 2.6 mW of it leakage (SRAM figures are estimates) | sign-off, e32776c |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | sign-off, e32776c |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, e32776c |
| Mutants | 85% of all, 70% of control | 100% and 90% | sign-off, e32776c |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 to 1,093 flops on `clk`, one of 64 on `pclk` (release 1.2: 63); each shifts exactly | `make eco-ci` scan shift, e32776c |

## Open items

- Sign-off's DRC runs on a sample of the die's windows (124 of 620), and the kit has no antenna rules.
- The SRAMs are black boxes in the GDS, DRC and LVS, with typical-only timing and estimated power, so paths through them, the power and the IR drop are estimates. 218 SRAM input pins see more than the 227 ps to which the macro tables reach at the slow corner, the worst 455 ps, because one buffer drives long wires to several macros and the flow sets no limit there. Neither the flow's timer nor sign-off applies one, and the fix waits for the next spin (implementation plan, section SRAM input slew in the next spin).
- The scan check shifts only: no capture cycle, no change of `scan_en` or `scan_mode` is timed, and no ATPG was run.
- Two control mutants survive the bench (one cannot change any port, one changes only timing that the specification leaves free).
- The equivalence tool pairs the ECO's spare flip-flops with the RTL's registers only when a copy of the netlist gives them the registers' names, which the ECO's record supplies. Sign-off's own checks need no help. A synchronizer one `clk` period slower than specified would pass the bench, since the design decides its checks inside the specified bounds.
- The checker's spare island stands at the centroid of `u_check`'s cells, far from where its changes join the logic; release 1.2.1 took a cover island at the south edge instead. Three cells lost a whole island within 25 um to the ECO.
- The hand-off SDC names inner register pins, so it holds on the block's own netlist only, and the recovery leaves the clock tree's cells at their Vt.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, pipeline, units, floorplan, sizes, outline, Vt plan, spare cells and the metal-only ECO of release 1.2.1
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers, ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist and spare checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review and the tests that cover them
- [doc/integration.rst](doc/integration.rst): what release 1.2.1 changes, outline, pins, supply, clocks, budgets, resets, scan, spare cells and metal-only changes, IR drop and the hand-off views
- [doc/releases.rst](doc/releases.rst): the releases, their changes and sign-off runs, and how to rebuild an earlier one
- [runs/](runs/README.rst): the run table and the run records; [runs/vt_report.rst](runs/vt_report.rst) is the Vt report

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst) with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, the `patch` program, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks (`--only lock,design,bench,coverage,mutants`) on release 1.2's sources and on the patched copy of release 1.2.1, builds the layout at full size through routing, the ECO round, the Vt recovery and the metal-only ECO, holds both layouts to the route and floorplan gates in both modes, runs the model self-tests and the scan, reset, Vt, spare and SRAM slew checks with their bad inputs, proves both final netlists equal to their RTL, and runs `signoff run --early` on the placed DEF and on the ECO's DEF. `make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off of both configurations with the release bars, the own checks, the GDS layer comparison, and the hand-off views into `build/ebu/handoff/` and `build/ebu_eco/handoff/` with their read-back and manifest. Stages run one at a time with `make synth`, `spares`, `place`, `cts`, `route`, `eco`, `recover`, `eco-force` and `gds`, each from the database of the one before and redone only when the content of its inputs changes.

Releases 1.0.1 and 1.1 are rebuilt from their release commits, c1645e8 and 70c7a07, and release 1.2 by `make signoff` at any later commit: a clean checkout of the commit with an empty `build/`, then `make signoff` ([doc/releases.rst](doc/releases.rst), section Rebuilding a release).
