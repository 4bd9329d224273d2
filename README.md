# Chestnut-EBU

Chestnut-EBU is an embedding-bag pooling unit. It keeps a cache of 1,024 rows of 64 signed INT8 elements in 20 SRAM macros, takes two lookups per cycle, multiplies each row by its INT8 weight and sums the bag in INT32, and checks every pooled bag against the weighted sum of its rows' checksums. Results leave as four 512-bit beats. It runs at 1.41 GHz (709 ps) on ASAP7, with an APB port at 200 MHz for its error log. This repository holds one block, `ebu`, from RTL to GDS, as it is handed to chip integration.

![Final layout of ebu: four cache groups of four 256x128 macros, the checksum macros on the east edge](doc/images/ebu_final.png)

The final layout (`make doc-pictures`). The lookups enter on the west, the fills on the north and the beats leave on the east.

## Status

**Signed off at the block level: SIGNOFF PASS.** The whole sign-off run (`signoff run signoff/ebu.toml`, both modes, three corners) passed every check that applies on the layout of commit 9b6d6c6 with the bench of commit ea3ceb9. `make signoff` reproduced it from a clean checkout of commit ca06353, with a byte-identical layout and the same recorded figures. The figures below come from that run unless a row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 709 ps (1.41 GHz) | setup +1.5 ps at the slow corner, +71.8 ps at the typical corner; hold +5.2 ps at the fast corner, `func` | whole sign-off, 9b6d6c6 |
| Clock `pclk` | 5 ns | met | whole sign-off, 9b6d6c6 |
| Scan shift (`shift` mode) | 10 ns | setup +226.3 ps, hold +5.2 ps | whole sign-off, 9b6d6c6 |
| Sustained throughput | at least 1.7 rows per cycle | 1.955 (17,962 rows in 9,187 cycles) | bench, workload run, ea3ceb9 |
| Latency, last lookup to first beat | at most 16 cycles | 12 cycles at most | bench, latency run, ea3ceb9 |
| Size | about 85,000 placed cells and 20 SRAM macros | 61,133 synthesized cells; 75,789 placed logic cells and 9,058 tap cells; 20 macros | whole sign-off, 9b6d6c6 |
| Outline | from 63% starting utilization, aspect 1.5 to 2 | die 300.726 x 195.480 um, core 296.406 x 191.160 um, 65.6% placed | whole sign-off, 9b6d6c6 |
| Placed timing (trial bar) | WNS no worse than about -35 ps | -47.6 ps; +6.0 ps at commit 51b470c before the denser power grid | `make place`, 9b6d6c6 and 51b470c |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 12.7%, RVT 65.5% by count; 10.9% and 67.7% by area | `make vt-mix`, 9b6d6c6 |
| Clock slew | at most 60 ps | 34.6 ps | whole sign-off, 9b6d6c6 |
| Port register skew | within 30 ps of the mean arrival | 13.7 ps at most | whole sign-off, 9b6d6c6 |
| Static IR drop | at most 3% | 2.39% (VDD), 1.70% (VSS) | whole sign-off, 9b6d6c6 |
| Power | | 172.3 mW in the workload, 2.7 mW of it leakage | whole sign-off, 9b6d6c6 |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 opens, 0 shorts, 0 router violations, DRC and LVS clean | whole sign-off, 9b6d6c6 |
| Coverage | 90% of lines and branches | 100% and 100% | whole sign-off, 9b6d6c6 |
| Mutants | 85% of all, 70% of control | 100% and 85% | whole sign-off, 9b6d6c6 |
| Scan chains | 16, balanced, each in one clock domain | 15 chains of 1,091 or 1,092 flops on `clk`, one of 62 on `pclk`; each shifts exactly | `make scan-shift`, 9b6d6c6 |

Run records with the worst paths, before-and-after tables and what went unchecked are in [runs/](runs/README.rst). Items still open are in [signoff/pending](signoff/pending).

What is closed: the RTL, frozen at commit 2b3899a; the reference model and the testbench; the constraints of both modes; the flow from synthesis through floorplan, scan, power grid, placement, clock tree, routing, ECO and GDS, which builds every result from this repository; the equivalence of the final netlist with the RTL; the scan, reset and Vt checks of our own; the whole sign-off.

What is open:

- The placed database of the current flow misses the trial bar of about -35 ps. The worst path runs from the core reset flop through the reset tree to the gate of `lk_ready`. The routed design closes after the ECO round (placement record).
- The setup margin at the slow corner is 1.5 ps, on the `lk_data` inputs (sign-off record).
- The locked size limit of 170,000 cells misstates the planned 85,000 (signoff/pending).
- Three control mutants survive the bench. Two cannot change any port, and one changes only timing that the specification leaves free (doc/verification.rst).
- The global router leaves a few gcell edges over the capacity that we lowered for pin access, none short of tracks (routing record).
- No recovery pass to RVT was run, because the mix was inside its limits without one.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with clocks, pipeline, units, floorplan, sizes, outline and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, beat formats, registers, ordering rules and resets
- [doc/verification.rst](doc/verification.rst): the model, the bench, the netlist checks and what they do not cover
- [doc/design_review.rst](doc/design_review.rst): the findings of the plan review and the tests that cover them

## Building and testing

The project needs the machine's sign-off command `signoff`, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with their versions. It also uses OpenROAD and KLayout for pictures, checks and the GDS merge, Verilator through `signoff`, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`). `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

On this machine it took 17 minutes from a clean checkout with an empty HOME, at commit 9b6d6c6's layout, while another sign-off run was going. It runs sign-off's function checks (`signoff run signoff/ebu.toml --only lock,design,bench,coverage,mutants`), builds the layout at full size through routing and the ECO round, holds it to the route and floorplan gates in both modes, runs the model self-test and the scan, reset and Vt checks with their bad inputs, proves the final netlist equal to the RTL, and runs `signoff run --early` on the placed DEF.

Other targets: `make synth`, `place`, `cts`, `route`, `eco`, `gds` build up to a stage, each from the database of the one before, and a stage is redone only when the content of its inputs changes. `make signoff` builds everything to GDS and runs the whole sign-off, with `--record`, and the project's own checks. `make handoff` writes the views for chip integration into `build/ebu/handoff/`: the GDS, a LEF abstract, the netlist, SPEF, the SDC of the functional mode as the tools read it (without the boundary's driving cell), and a Liberty model of the block for each of the slow, typical and fast corners, each written in a run of its own.
