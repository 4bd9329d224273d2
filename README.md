# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. One layout runs at either of two speed grades on ASAP7, 1.41 GHz (709 ps) and 1.5 GHz (667 ps), with an APB port at 200 MHz for its error log and its control register. This repository holds the block `ebu` from RTL to GDS, as it is handed to chip integration, and its one-lane derivative `ebu64`, which pools 64 elements per cycle from the same RTL at 1.41 GHz. Both are signed off, and release 2.1 holds them side by side.

![Placement of ebu by unit, with the spare islands marked: the lookup and window strip on the west, the channels of groups 3 to 0 between their bank macros, the checksum macros with the checker and output on the east](doc/images/ebu_units.png)

The final placement of release 2.0, coloured by unit, with its 80 spare islands marked (`make doc-pictures`). Cells that synthesis and the flow named flatly take the unit of the cells they drive.

## Status

**Release 2.1, release commit e0b492d, is signed off: `ebu` at both grades, unchanged from release 2.0, and the one-lane block `ebu64` at 1.41 GHz, each with its hand-off views. The commits after e0b492d change documents, and the route gate of CI in the way it reads the pending list; no RTL, constraint or layout script changed, so both layouts and their views are those of e0b492d.** Its release run, `make signoff` in a clean clone of e0b492d with an empty build folder and HOME, exited 0 in 106 minutes with these lines ([doc/releases.rst](doc/releases.rst), Release 2.1):

    SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ebu_1500: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ebu64: 30 passed; not applicable: frozen, antenna, levels, faults
    VIEW NAMES PASS: ebu, ebu64 define no name in common beyond the kit's cells and macros

`make signoff` in a clean clone of commit 6ab56fb, after the route gate's change, rebuilt both layouts byte for byte and printed the same four lines ([runs/signoff.rst](runs/signoff.rst), last section).

### ebu

**Release 2.0 is signed off at both grades (SIGNOFF PASS), on one layout closed at 667 ps and recovered to the Vt mix; its release commit is 11c78d9, and no later commit changes its layout.** Release 2.0 keeps release 1.4's function, ports, register map, macros, outline, pin edges and port budgets, so that the same layout drops into the chip at either grade. For the 1.5 GHz grade `out_ready` now ends in a two-beat output stage at the east edge, the lookup port registers are SLVT and their hold is padded with small SLVT buffers, the layout closes at 667 ps, the log snapshot's crossing has a bound derived from its handshake, and clock buffers keep off the ends of the power rails beside the macros ([runs/grade_1500.rst](runs/grade_1500.rst)). No stage was added, so the latency in cycles is release 1.4's. Release 2.1 rebuilt this layout byte for byte (DEF `6b1a9476bf62d0a4`, GDS `a33ca3bea0eee51f`) and signed it off again at both grades with the bench of release 2.1.

The figures below come from two whole sign-off runs on the recovered layout of commit 1b4bfd3's flow, both with `--record`, both modes and three corners: the sixteenth, `signoff run signoff/ebu_1500.toml -j 6 --record`, and the seventeenth, `signoff run signoff/ebu.toml -j 6 --record`, which gave:

    SIGNOFF PASS ebu_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ebu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks, the hand-off views and the Vt report came from the same layout. `make signoff` in a clean clone of commit b287771, with an empty build folder and HOME, rebuilt that layout byte for byte (DEF `6b1a9476bf62d0a4`, GDS `a33ca3bea0eee51f`) and exited 0 in 65 minutes, with the release bars at both grades, the lock compared and every recorded figure within tolerance:

    SIGNOFF PASS ebu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ebu_1500: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.4's figure at 1.41 GHz follows in parentheses where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at 1.5 GHz, `func` | 667 ps | setup +4.1 ps at the slow corner, +53.2 ps typical, +81.5 ps fast; hold +2.7 ps at the fast corner, +19.9 ps slow | sign-off 16, 1b4bfd3 |
| Clock `clk` at 1.41 GHz, `func` | 709 ps | setup +46.1 ps at the slow corner, +95.2 ps typical, +123.5 ps fast (+19.5, +76.4, +105.2); hold +2.7 ps at the fast corner, +19.9 ps slow (+5.5, +27.4) | sign-off 17, 1b4bfd3 |
| Fastest clock that the layout signs off at | | 662.9 ps (1.508 GHz): 667 ps less the slow corner's +4.1 ps, set by the lookup inputs; the inside paths alone would allow 646 ps (accumulate, +20.7 ps) | sign-off 16, 1b4bfd3 |
| Clock `pclk`, `func` | 5 ns | setup at least +485.9 ps at the slow corner, on the crossings' bounds (+69.3 on the log snapshot's old bound of one core period); hold +8.9 ps at the fast corner (+9.0) | sign-off 16 and 17, 1b4bfd3 |
| Scan shift (`shift` mode) | 10 ns | setup +485.9 ps at 667 ps, hold +2.7 ps (+69.3, +5.5) | sign-off 16, 1b4bfd3 |
| SRAM input slew | within the macros' tables, 227 ps, at every corner | worst 148.8 ps at the slow corner (152.8), 103.2 typical, 87.7 fast | `make sram-slew`, 1b4bfd3 |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 | bench, workload run |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most; no stage added | bench, latency run |
| Size | about 85,000 placed cells and 20 SRAM macros | 80,822 placed logic cells (1,040 spares), 13,621.5 um2, 16,967 registers (78,827, 13,319.7 um2, 16,451); 20 macros | sign-off 16, 1b4bfd3 |
| Outline | 63% starting utilization, aspect 1.5 to 2, fixed at RTL freeze | die 300.726 x 195.480 um (58,786 um2), as in release 1.1 | sign-off 16, 1b4bfd3 |
| Spare cells | an island within 25 um of every logic cell, about 1% of the cells | 80 islands, 1,040 cells (79, 1,027); every logic cell within 23.71 um of a whole island; at most 887 cells would lose theirs if any one island were used up (1,421) | `make spare-check`, 1b4bfd3 |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 3.8%, LVT 21.1%, RVT 75.1% by count (2.8%, 17.0%, 80.2%) | `make vt-report`, 1b4bfd3 |
| Leakage, logic cells, typical corner | | 102.1 uW (77.1); SRAMs about 2,578 uW (estimate) | `make vt-report`, 1b4bfd3 |
| Clock slew | at most 60 ps | 39.1 ps (30.9) | sign-off 16, 1b4bfd3 |
| Port register skew | within 5% of the period of the mean arrival, 33.35 ps at 1.5 GHz | 30.0 ps at most (27.1) | sign-off 16, 1b4bfd3 |
| Static IR drop at 1.5 GHz | at most 3% per rail, SRAMs at 4.26 and 1.60 mW | 1.67% (VDD), 1.69% (VSS), estimates; worst at a clock buffer between stacked macros, after the buffers moved off the rails' ends (2.08% before) | sign-off 16, 1b4bfd3 |
| Static IR drop at 1.41 GHz | at most 3% per rail | 1.58% (VDD), 1.59% (VSS), estimates (1.95%, 2.50%) | sign-off 17, 1b4bfd3 |
| Power in the workload | | 184.0 mW at 1.5 GHz, 173.2 mW at 1.41 GHz (172.5), 2.6 mW of it leakage; SRAM figures are estimates | sign-off 16 and 17, 1b4bfd3 |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC and LVS clean | sign-off 16, 1b4bfd3 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off 16, 1b4bfd3 |
| Mutants | 85% of all, 70% of control | 100% and 95% (90%) | sign-off 16, 1b4bfd3 |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,126 to 1,127 flops on `clk` (1,091 to 1,092), one of 64 on `pclk`; each shifts exactly | `make scan-shift`, `make check`, 1b4bfd3 |

### ebu64

**`ebu64`, the one-lane derivative at 1.41 GHz, is signed off (SIGNOFF PASS) in release 2.1, closed and recovered to the Vt mix, with its hand-off views.** Its RTL is frozen at commit 80c3d42 and its outline at a die of 294.786 x 190.620 um (56,192 um2, 63.0% starting utilization, aspect 1.546, 19 um group channels). The first full pass missed setup by 2.8 ps on `lk_valid` into the lookup skid's control. The skid's control registers are now SLVT like the lookup registers, and the hold repair no longer slows `lk_valid`'s shared input buffer; the scan chains' heads got a wider hold margin ([runs/ebu64.rst](runs/ebu64.rst), section Closure). The figures below come from the whole sign-off run on the recovered layout of commit 71875c0's flow (DEF `b6537f7a9b37a968`), `signoff run signoff/ebu64.toml -j 8 --record`, which gave:

    SIGNOFF PASS ebu64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run of release 2.1 (release commit e0b492d), `make signoff` in a clean clone with an empty build folder and HOME, rebuilt this layout byte for byte (DEF `b6537f7a9b37a968`, GDS `8ca95d577263e78f`, its GDS structures named after the block), signed it off with the release bars, the committed views compared and every figure within the record above, ran its own checks and wrote its hand-off views with their read-back and manifest, and exited 0 in 106 minutes for both blocks:

    SIGNOFF PASS ebu64: 30 passed; not applicable: frozen, antenna, levels, faults
    VIEW NAMES PASS: ebu, ebu64 define no name in common beyond the kit's cells and macros

The hand-off views of `ebu64` sit beside `ebu`'s on one chip: the name check found no module, cell or GDS structure that both blocks define, beyond the kit's cells and the SRAM macros, and it fails on a copy of `ebu64`'s views with one via structure and one module named as in `ebu` ([doc/integration.rst](doc/integration.rst), The one-lane block).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at 1.41 GHz, `func` | 709 ps | setup +17.4 ps at the slow corner, +74.9 ps typical, +107.5 ps fast; hold +6.9 ps at the fast corner, +23.6 ps slow | ebu64 sign-off, 71875c0 |
| Closed point (ECO round, before the recovery) | every class positive, setup at least +5 ps, hold at least +5 ps | setup +19.7 ps at the slow corner, hold +6.9 ps at the fast corner; 18 layout, timing and logic checks of sign-off passed | `signoff run ... -D point=eco --only ...`, 71875c0 |
| Lookup inputs | 461 ps outside | +21.0 ps at the slow corner (-2.8 ps on the first full pass) | ebu64 sign-off, 71875c0 |
| Clock `pclk` and scan shift | 5 ns, 10 ns | setup at least +480.9 ps, on the crossings' bounds | ebu64 sign-off, 71875c0 |
| Sustained throughput | at least 0.95 rows per cycle | 1.000 | bench, workload run |
| Latency, last lookup to first beat | at most 16 cycles | 16 cycles, reached by the worst-case part of the latency run | bench, latency run |
| Size | about 65,000 placed cells (plan) and 20 SRAM macros | 65,512 placed logic cells (962 spares in 74 islands), 11,255.0 um2, 15,805 registers; 20 macros | ebu64 sign-off, 71875c0 |
| Outline | 63% starting utilization, aspect 1.5 to 2, fixed at RTL freeze | die 294.786 x 190.620 um (56,192.1 um2, goal at most 56,193) | ebu64 sign-off, 71875c0 |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 3.6%, LVT 15.6%, RVT 80.8% by count (closed point 13.0%, 18.3%, 68.7%); by area 2.7%, 14.4%, 82.8% | `make TOP=ebu64 vt-report`, 71875c0 |
| Leakage, logic cells, typical corner | | 71.5 uW (164.4 at the closed point); SRAMs about 2,578 uW (estimate) | `make TOP=ebu64 vt-report`, 71875c0 |
| Clock slew | at most 60 ps | 32.3 ps | ebu64 sign-off, 71875c0 |
| Port register skew | within 5% of the period of the mean arrival, 35.45 ps | 25.9 ps at most | ebu64 sign-off, 71875c0 |
| Static IR drop | at most 3% per rail | 1.61% (VDD), 1.55% (VSS), estimates | ebu64 sign-off, 71875c0 |
| Power in the workload | | 140.1 mW at 1.41 GHz (ebu: 173.2 mW), estimate | ebu64 sign-off, 71875c0 |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router violations, DRC (120 of 600 windows) and LVS clean | ebu64 sign-off, 71875c0 |
| Coverage | 90% of lines and branches | 100% and 100% | ebu64 sign-off, 71875c0 |
| Mutants | 85% of all, 70% of control | 93% and 95%; the three survivors each have a proof (`make mutant-proofs`) | ebu64 sign-off, 71875c0 |

## Release history

| Release | Release commit | Content |
|---|---|---|
| 2.1 | e0b492d | `ebu64` closed, recovered and signed off beside `ebu` (unchanged), hand-off views of both, the views' name check |
| 2.0 | 11c78d9 | the 1.5 GHz grade on one layout closed at 667 ps |
| 1.4 | b94543f | power and area recovery |
| 1.3 | 763cddc | full spin of 1.2.1: spare islands at their anchors, the SRAM input slew limit |
| 1.2.1 | 8a22a5b | `FORCE_MISMATCH` in `CTRL`, a metal-only ECO from spare cells |
| 1.2 | 800d6dc | new spin with `CTRL` in the RTL, and spare cells |
| 1.1 | 70c7a07 | the `CTRL` register (`CHECK_ENABLE`) by functional ECO |
| 1.0.1 | c1645e8 | flow, hand-off and document changes on release 1.0's RTL |
| 1.0 | b8a3a46 | first release |

Each release, its changes, sign-off runs and release run are in [doc/releases.rst](doc/releases.rst).

## Open items

- `ebu64`'s lookup inputs keep the narrowest window: +21.0 ps of setup at the slow corner and +13.6 ps of hold at the fast corner, after two flow changes set from one layout. Its hold at the fast corner is +6.9 ps at the worst, on a scan path. Three mutants survive its bench at 64 and each has a proof that it changes nothing that leaves its block (`make mutant-proofs`), the bank address bit among them, which only a proof on the SRAM's simulation model covers. `make mutant-proofs` fails on the window's `conflict` job (9 of 10 pass), which asks for an equality that the `~conflict` mutant breaks; the look-ahead part of the latency run catches that mutant ([doc/verification.rst](doc/verification.rst)).
- The two-lane look-ahead part of the latency run checks one bag shape against one fill, in cases where the rule says the fill costs nothing; the clause that a fill may cost a cycle of two issues is not checked, and the latency limit at 128 with a fill pending before a bag's last lookup is tested at one lane only.
- At power-up the error log can start with a value that no failure wrote unless `rst_n` falls at least 3 `pclk` periods before `presetn` rises. This is a rule for the parent (Interface specification, section Resets; integration notes, section Resets), not a change to the design, and the bench drives no power-up that breaks it.
- The latency of `ebu` with a full window is known only from trials on the RTL outside the bench, which reached 14 cycles ([runs/latency_count.rst](runs/latency_count.rst)); the bench's runs reach 12, and the 16-cycle limit is what the bench asserts.
- In `ebu` the lookup inputs are the narrowest paths at both checks: +4.1 ps of setup at the slow corner and +2.7 ps of hold at the fast corner at 1.5 GHz. The derate on about 300 ps of insertion takes about 80 ps of their window, and each layout leaves the last few ps on one side or the other. Less insertion delay was not tried ([runs/grade_1500.rst](runs/grade_1500.rst)).
- Sign-off's DRC runs on a sample of the die's windows (124 of 620), and the kit has no antenna rules.
- The SRAMs are black boxes in the GDS, DRC and LVS, with typical-only timing and estimated power, so paths through them, the power and the IR drop are estimates.
- The closing margins were derived again at 667 ps from sign-off against the router (`make slack-compare`) and kept: sign-off read near-critical setup up to 14.3 ps and hold up to 5.6 ps below the router, inside the recovery's 32 ps guard and the repairs' 8 ps hold margin. The comparison ran on one layout, one commit before the last.
- The port register skew at 1.5 GHz is 30.0 ps against 33.35 ps, on a skid entry of group 2 behind a gate that the tree moved a level up.
- Clock buffers are moved off the rails' dead ends after the tree is built, which left the tree's balance to the later repairs; the cause, core straps that stop at the macros' halos, is not changed in the grid.
- The skid gates' lead is one level of the tree or none, so the fill port keeps hold cells above its floor of about one per bit.
- The accumulators' upper half is clocked in most cycles and changes in few; no gate of its own was made for it.
- The scan check shifts only: no capture cycle, no change of `scan_en` or `scan_mode` is timed, and no ATPG was run.
- One control mutant survives the bench, `~later_bag` stuck at 1 in the window, which `make mutant-proofs` shows to change nothing that leaves the window ([doc/verification.rst](doc/verification.rst)). A synchronizer one `clk` period slower than specified would pass the bench, since the design decides its checks inside the specified bounds.
- The hand-off SDC names inner register pins, so it holds on the block's own netlist only, and the recovery leaves the clock tree's cells at their Vt.
- Release 1.4 was rebuilt from b94543f after release 2.0: the same DEF and GDS byte for byte, and every sign-off check passed but the lock, which now holds the 1.5 GHz grade's limits ([doc/releases.rst](doc/releases.rst), section Rebuilding a release).

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, the speed grades, pipeline, output stage, units, floorplan, sizes, outline, the derivative `ebu64`, Vt plan, spare cells and the SRAM input slew
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers, ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist and spare checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review, of the speed grade's review and of the derivative's review, and the tests and runs that cover them
- [doc/integration.rst](doc/integration.rst): what releases 2.1 and 2.0 change, the one-lane block `ebu64`, outline, pins, supply, clocks, budgets, resets, scan, spare cells and metal-only changes, IR drop and the hand-off views
- [doc/releases.rst](doc/releases.rst): the releases, their changes and sign-off runs, and how to rebuild an earlier one
- [runs/](runs/README.rst): the run table and the run records; [runs/vt_report.rst](runs/vt_report.rst) is the Vt report

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst) with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks (`--only lock,design,bench,coverage,mutants` at 1.41 GHz, and `--only lock,design` of the 1.5 GHz configuration), the same function checks of `ebu64` with its placed layout held to the floorplan check and to `signoff run --early`, builds the layout at full size through routing, the ECO round and the Vt recovery, holds it to the route and floorplan gates in both modes, runs the model self-tests and the scan, reset, Vt, spare and SRAM slew checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF. `make signoff` rebuilds both blocks from a clean checkout to GDS. For `ebu` it runs the whole sign-off of both grades with the release bars (`signoff/ebu.toml` at 709 ps and `signoff/ebu_1500.toml` at 667 ps, on the one layout closed at 667 ps) and the own checks, and writes the hand-off views into `build/ebu/handoff/` with their read-back and manifest. It does the same for `ebu64` (`signoff/ebu64.toml`, with the release bars) into `build/ebu64/handoff/`, then checks that the two blocks' views define no module, cell or GDS structure of the same name (`make view-names`), and prints every grade's verdict at the end. `make signoff-ebu` and `make signoff-ebu64` sign off one block. The committed LEF and Liberty views and how they are made are described in [views/README.rst](views/README.rst). Stages run one at a time with `make synth`, `spares`, `place`, `cts`, `route`, `eco`, `recover` and `gds`, each from the database of the one before and redone only when the content of its inputs changes. `make TOP=ebu64` followed by a target does the same for the one-lane block in `build/ebu64`, and `make ebu64` builds it to GDS.

Each earlier release is rebuilt from its release commit, release 1.4 from b94543f, release 1.3 from 763cddc and releases 1.2 and 1.2.1 together from 8a22a5b: a clean checkout of the commit with an empty `build/`, then `make signoff` ([doc/releases.rst](doc/releases.rst), section Rebuilding a release). Their sign-off now fails the lock item, because the lock holds the 1.5 GHz grade's limits, which those commits do not have. The layout and the other checks rebuild as before.
