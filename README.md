# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level placement](runs/avu_placed.png)

The picture shows the top after clock tree synthesis in run `avu-cts-9` ([runs/runs.rst](runs/runs.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

The cluster `avu_cluster` is **signed off**: SIGNOFF PASS in a whole run on the cluster rebuilt with the current flow (run `avu_cluster-route-3`, flow of commit ea9c41f, which is unchanged for the cluster since). The top `avu` is **not signed off**. Its placement and clock tree now meet their targets within 0.1 ns (run `avu-cts-9`), but global route still leaves overflow in the south bank row and in the keep-out, and the top has no clean detailed route. Every open item stands in `signoff/pending`. The top's figures come from the runs named in [runs/runs.rst](runs/runs.rst), the last of them with the flow of commit 3d447cb.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only design,bench` |
| Coverage, in CI | 90% lines and branches | top 99.2% and 97.6%, cluster 100% and 100% | `signoff --only coverage` on the frozen RTL |
| Mutants (all, control) | 26 of 30 and 14 of 20 | cluster 30 of 30 and 18 of 20, top 30 of 30 and 19 of 20 | `signoff --only mutants` after the bench's new cases |
| Non-approved cell instances | 0 at every level and stage | 0 (cluster through the final database, top through clock tree) | `avu_cluster-route-3`, `avu-cts-9` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.664 ns, +0.061 ns | `avu_cluster-route-3` |
| Cluster static IR drop | at most 1.5% | 0.09% | `avu_cluster-route-3` |
| Cluster strap and via currents | within the technology LEF's DC limits | 12.7% of the limit at most | `avu_cluster-route-3`, `make em-avu_cluster` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-3` |
| Cluster cells (synthesis) | planned 18,000, limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-3` |
| Top cells of its own (synthesis) | planned 13,000, limit 1.5 x 26,000 | 25,115 | `avu-cts-9` |
| Top placed setup slack, slow corner | at least -0.43 ns at placement | +0.205 ns | `avu-cts-9` |
| Top setup and hold after clock tree | no negative slack | -0.093 ns, +0.036 ns | `avu-cts-9` (open) |
| Top global route | no overflow in corridor and channels | none over the corridor's tracks; 9,070 overflow left after 30 rounds, 2,851 of it through the keep-out; legalization after repair fails on 687 cells | `avu-grt-2` (open) |
| Top static IR drop, DRC, LVS | 1.5%, clean, clean | not reached | open |

Power and IR figures rest on the kit's SRAM Liberty, and the power figure is taken at the typical corner on the bench's workload.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the RTL of both levels at full size, frozen as of commit 5b416be with both outlines derived from its synthesis in the specification's floorplan chapter (the locked limits have no key for an outline), the reference model and the bench, the approved cell list with a cell check at every stage, and the cluster from synthesis to GDS and views with a passing sign-off, its scan shift simulation through all four chains, and the four-state reset check of the top. The project's own checks for flat timing across both levels (`make flat-timing`) and the TopMetal2 wide-spacing rule (`make tm2-avu`) are written and were seen failing on bad inputs.

Open:
- The top's routing. Global route leaves overflow over the south bank row, where the crossbar's lane buses come down to the strip, and through the keep-out, where nets from cluster 3 run north to registers that placement put at the bank channel's east end (design review R6). The corridor itself is within its tracks. The repair at global route adds more buffers and upsized cells than the crowded regions can take (687 cells could not be legalized), and diagnostic routes of placements that differ in one change spread from 17,000 to 127,000 overflow, so the next step is a repeatable placement with more room in those two regions.
- The top's detailed route, GDS and whole sign-off run, and with them the flat timing, TopMetal2 spacing and strap-current checks on the top.
- Three control mutants survive: the lane's operand and coefficient valid resets (cluster) and the sample write buffer's full flag (top). None can be reached from the top's ports with legal inputs, and the cluster has no bench of its own.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed` and took about 10 minutes on 15 cores.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL` and `handoff-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make scan-sim-avu_cluster`, and `make signoff`, which rebuilds every level from a clean checkout and runs the whole sign-off and the project's own checks. `build/` is the work folder, and every stage saves its database there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, reference model and case generator, unit tests, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/`, `designs/` | sign-off configuration and locked limits, design descriptions |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
