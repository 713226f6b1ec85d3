# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in the final database of release 1.1 (`avu-eco-22`): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

Release 1.1 is the signed-off layout. It was built by one `make signoff` of a clean checkout of commit a8178f5 (`avu_cluster-route-20`, `avu-eco-22`), which ended in SIGNOFF PASS at both levels, and `signoff run --release` on that build passed at both levels (30 and 31 checks, from commit 2baf65d). Its RTL has two faults that the RTL of this commit repairs:

- A 64 x 64 frame after a period with channels missing takes more than 600 cycles (release 1.1 column of the table below).
- In test mode, `reg_ack` falls with `rst_reg_n` through two gates and no clock edge, so an output port has a combinational path from a reset pin.

The RTL of this commit repairs both and adds spare cells, a metal-programmable `REVISION` register and decap cells. Its cluster is signed off: `make signoff` of a clean checkout of commit cda03b7, whose RTL and cluster flow are those of this commit, ended in SIGNOFF PASS for `avu_cluster` with 30 checks passed and every figure of the record unchanged (`avu_cluster-route-25`), and the `make signoff` of 192cd45 repeated that result (`avu_cluster-route-26`). The top is not routed on this RTL. With this commit's flow the top's stages from the floorplan on (`avu-grt-79`, commit f21fb97) repeated the placement and clock tree of `avu-eco-25` exactly (-0.294 and -0.082 ns setup), and the first global route at the area goal's outline (2,640 x 2,030 um) overflowed 2,100 times with -6.175 ns of setup, most of it at the gap between banks 5 and 7, where global placement draws the crossbar and with it the bank read nets. In `avu-eco-25` the repair rounds on such a route read -4.290, -3.271 and -6.489 ns and did not converge. No layout of the current RTL is signed off at the top, and `signoff/pending` lists the miss as `route_avu`. Until a top on the current RTL signs off, the signed-off figures of the top are those of release 1.1, faults included.

| Target | Specification | Release 1.1 (`avu-eco-22`, `avu_cluster-route-20`, a8178f5) | This commit |
|---|---|---|---|
| Frame of 64 channels x 64 taps, after a full period | at most 600 cycles | 588 cycles | 588 cycles (CI of c1f3c77) |
| Same frame with k channels of the period missing | at most 600 cycles | 606, 684 and 972 cycles for k = 3, 16 and 64 (bench of 5f5911f on the RTL of a8178f5) | 588 cycles for k = 3, 16 and 64 (bench of 5f5911f; bench_frame_cycles 588 in the CI of c1f3c77) |
| Same frame after a period of four 64 x 64 passes, k channels missing | at most 600 cycles, accepted on time | for k = 16, 40 and 64 the FRAME is accepted 22, 166 and 310 cycles late, so the bench fails (bench of 5f5911f on the RTL of a8178f5) | 588 cycles for k = 3, 16, 40 and 64, accepted on time (bench of 5f5911f) |
| No output with a combinational path from a reset pin in test mode | none | `reg_ack` falls 7 ns after `rst_reg_n` with no `clk_reg` edge (`tests/reset_mask` on the RTL of a8178f5, 2 of 30 checks failed) | none (`tests/reset_mask`, 30 checks) |
| Bench runs on RTL | all pass | 16 of 16 | 16 of 16 (CI of c1f3c77) |
| Coverage, lines and branches | 90% each | top 99.3% and 97.6%, cluster 100% and 100% | top 99.6% and 98.7% (CI of c1f3c77), cluster 100% and 100% (`avu_cluster-route-25`) |
| Mutants caught (all, control) | 26 of 30 and 14 of 20 | top 30 of 30 and 19 of 20, cluster 30 of 30 and 18 of 20 | top 30 of 30 and 20 of 20 (CI of c1f3c77), cluster 30 of 30 and 18 of 20 (`avu_cluster-route-25`); the cluster's two control survivors are proved unreachable (`tests/formal/mutants`) |
| Non-approved cell instances | 0 at every level and stage | 0 | 0 in the cluster (`avu_cluster-route-25`); the top has no routed layout |
| Cluster setup and hold, all corners, both modes | no negative slack | +0.848 ns, +0.084 ns | +0.709 ns, +0.089 ns (`avu_cluster-route-25`) |
| Cluster static IR drop | at most 1.5% | 0.08% | 0.12% (`avu_cluster-route-25`) |
| Cluster DRC and LVS | clean | clean | clean (`avu_cluster-route-25`) |
| Cluster die area | at most 727,000 um2 | 726,947 um2 | 726,947 um2 |
| Cluster cells (synthesis) | at most 1.5 x 36,000 | 16,502 | 16,502 |
| Top cells of its own (synthesis) | at most 1.5 x 26,000 | 25,030 | 27,853 (c4498cc) |
| Placed cells, top and four clusters | about 85,000 | 128,959 as the sign-off counts them, diodes included and fill aside; 90,752 logic cells | no routed top |
| Top die area | at most 5,360,000 um2 | 5,359,200 um2 | 5,359,200 um2 (floorplan) |
| Top global route | no overflow in the corridor and channels | no overflow anywhere | 2,100 overflows in the first route of this commit's flow (`avu-grt-79`, f21fb97) |
| Top setup and hold, extracted, all corners, both modes | no negative slack | +0.348 ns, +0.014 ns | no routed top |
| Top port skew on `clk_core` | at most 0.5 ns | 0.309 ns | no routed top |
| Top clock slew | at most 150 ps (typical) | 107.6 ps | no routed top |
| Top SRAM data outputs | within the SRAM's 64 fF | 7.95 fF at most | no routed top |
| Flat timing across both levels | no negative slack | +0.348 ns, +0.014 ns | no routed top |
| Cluster timing views against flat timing | within 0.05 ns | within 0.020 ns | no routed top |
| Top antennas, sign-off | none over the rule | none | no routed top |
| Top antenna ratios on each layer's own connectivity | within the rule (200) | 6 gates at 200.1 to 200.5 (pending `antenna_strict`) | no routed top |
| Top static IR drop | at most 1.5% | 0.17% | no routed top |
| Top DRC and LVS | clean | clean | no routed top |
| Top strap and via currents | within the technology LEF's DC limits | 12.4% of the limit at most | no routed top |
| Top scan shift and TopMetal2 spacing | every chain, no miss | 8 chains, passes | no routed top |
| Top power, typical corner, workload, four clusters included | reported | 107.0 mW, of which 86.8 mW in the macros | no routed top |

Power and IR drop rest on the kit's SRAM Liberty at each corner. Power is taken at the typical corner on the bench's workload, with every cluster at cluster 0's activity. `runs/signoff.csv` holds the figures of record: those of release 1.1 for the top, and for the cluster those that `signoff run --record` wrote on the build of `avu_cluster-route-24` from commit 5f5911f (SIGNOFF PASS, 29 checks, power 23.086 mW on the bench's eight-frame workload); the clean run of cda03b7 matched all 16 of them (`avu_cluster-route-25`).

## Open

- `route_avu` (pending): `make signoff` has given no routed layout of `avu` on the current RTL at the area goal. With this commit's flow the first global route overflows 2,100 times (`avu-grt-79`); in the clean run of cda03b7 (`avu-eco-25`) 382 nets crossed the south bank row east of x = 1,500 um against about 450 tracks there, 318 of them bank read nets drawn to the crossbar at the strip's east end, and its repair rounds did not converge. Five changes were judged and none is kept: units held on one side of the row (placement carried them back); the router alone (more iterations, another engine, more tracks in the gaps); the crossbar's registers fixed beneath the middle of the bank block, which cut the east crossings to about 130 to 150 but filled the corridor beside cluster 3 so that legalization after the tree found no site for its last cells, even 1,000 um away (`avu-cts-43`, `avu-cts-45`); the same registers in the bank channel, which passed the tree once legalization reached 1,000 um across but overflowed 7,414 times in the first route on 23% more wire (`avu-grt-78`); the same registers beneath the middle with a reach of 2,640 um, which passed the tree at -2.160 ns and overflowed 89,526 times in its first global route on 8.59 m of wire (`avu-grt-80`). Global placement counts its movable area, padding and buffers included, at 87.7% of the free rows in its first pass and at 98.2% in its pass after the spare groups (`avu-grt-79`), and after the tree the strip and the corridor stand at 0.85 and 0.93 of their rows with the crossbar placed freely (`avu-grt-79`) and at 0.86 and 0.97 to 0.98 when it moves (`avu-eco-27`, `avu-grt-80`), so each placement that relieves the crossings fills the corridor instead. `runs/closure.rst` gives every trial and what limited it. The area goal is not eased.
- `antenna_strict` (pending): release 1.1 leaves 6 gates at a per-layer antenna ratio of 200.1 to 200.5. The repair stage of this commit, driven by that check's own list, cleared them on a copy of the release's build (`avu-antenna-1`), and no signed-off layout carries it yet.
- `duplicates` lists pairs in the flow: the report parsing of the antenna stage and of the per-layer check, the output writing of the metal-only ECO stage and of the final stage, and two distance loops in the spare placement.
- Release 1.2 (spares, `REVISION`, decap) is not released, since its top is not signed off.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the sample input buffer's equivalence proof and the surviving mutants' proofs, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the bench's register run at metal revisions 1 and 0xA5, the model's self-test, the case-file check, the four-state reset check, the reset mask check of `reg_ack` and the spare placement test. It ends with a line `N passed, N failed`. On a fresh clone of commit c1f3c77 with an empty HOME, `tests/ci.sh` with THREADS=4 gave 17 passed, 0 failed in 22 minutes, and `make ci` with THREADS=4 on a fresh clone of 5fd2d56, whose code is the same, gave 17 passed, 0 failed in 13 minutes. The commits after c1f3c77 change only documents and run records.

`make signoff` rebuilds both levels from a clean checkout, runs the whole sign-off of both and the project's own checks (scan shift through every chain, strap and via currents, floorplan and congestion checks, spare-cell checks, TopMetal2 wide-metal spacing, the per-layer antenna check, flat timing and the bank data output report), and fails at the end if any failed. `make handoff` then builds the hand-off views of both levels in `build/handoff/` and checks the cluster's timing models against flat timing.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make check-models`, `make flat-timing`, `make check-congestion-avu`, `make tm2-avu`, `make antenna-avu`, `make antenna-strict-avu`, `make bank-outputs-avu`, `make em-LEVEL`, `make unit-cells-LEVEL`, `make count-cells-LEVEL`, `make check-spares-LEVEL`, and `make metal-LEVEL` for a metal-only ECO on a level's final database (Integration notes, Metal-only ECOs). The metal-only ECO is not part of `make signoff` or CI. `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, reference model and case generator, unit tests, generated cases, formal proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending rows, design descriptions |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
