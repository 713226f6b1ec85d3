# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in its routed database of run `avu-route-8` ([runs/runs.rst](runs/runs.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

The figures below come from the runs that each row names, and every run is recorded in `runs/runs.rst` with the commit of its flow. The cluster `avu_cluster` is **signed off**: SIGNOFF PASS in a whole run (run `avu_cluster-route-3`), and again in `make signoff` from a clean checkout of commit e6e8030 (run `avu_cluster-route-5`), whose clock tree differed from `avu_cluster-route-3` in the orientation of three delay buffers, so that its netlist differs in antenna diodes. The top `avu` is **not signed off**. Its layout of record is run `avu-route-8` (flow of commit 2cd9b39 from the clock tree on, on the placement of `avu-cts-14`): 28 router violations, among them one Via4 short of a signal net to VSS (the one LVS short) and wires of three nets inside the keep-out, two rule hits of the kit's DRC decks, 9 antenna nets, and timing on the extracted route that misses setup by 1.55 ns and hold by 0.09 ns. Its whole sign-off run ends in SIGNOFF OPEN with 24 checks passed, and the open routing, drc, antenna, LVS, slack and electrical checks stand in `signoff/pending`. Its clock checks pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only design,bench` |
| Coverage, in CI | 90% lines and branches | top 99.2% and 97.6%, cluster 100% and 100% | `signoff --only coverage` on the frozen RTL |
| Mutants (all, control) | 26 of 30 and 14 of 20 | cluster 30 of 30 and 18 of 20, top 30 of 30 and 19 of 20 | `signoff --only mutants` after the bench's new cases |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels through the final database | `avu_cluster-route-3`, `avu-route-8` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.664 ns, +0.061 ns | `avu_cluster-route-3` |
| Cluster static IR drop | at most 1.5% | 0.09% | `avu_cluster-route-3` |
| Cluster strap and via currents | within the technology LEF's DC limits | 12.7% of the limit at most | `avu_cluster-route-3`, `make em-avu_cluster` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-3` |
| Cluster cells (synthesis) | planned 18,000, limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-3` |
| Top cells of its own (synthesis) | planned 13,000, limit 1.5 x 26,000 | 25,115 | `avu-cts-14` |
| Top placed setup slack, slow corner | at least -0.43 ns at placement | +0.047 ns | `avu-cts-14` |
| Top setup and hold after clock tree | no negative slack | -0.111 ns, +0.040 ns | `avu-cts-17` (open) |
| Top global route | no overflow in corridor and channels | none in the corridor and the channels (1,183 elsewhere after repair), nets across them at most 63% of their tracks | `avu-route-8`, `make check-congestion-avu` |
| Top setup and hold on global routes | no negative slack | +0.028 ns, +0.050 ns after three repair rounds | `avu-route-8` |
| Top detailed route | no violation | 28 after one antenna round; 9 antenna nets | `avu-route-8` (open) |
| Top setup and hold, extracted, all corners, both modes | no negative slack | -1.551 ns (func), -1.489 ns (shift), -0.091 ns (flat across both levels: -1.170 ns, -0.102 ns) | `avu-route-8` (open) |
| Top clocks: tree, port skew, clock slew | as the sign-off's clocks check | pass | `avu-route-8` |
| Top static IR drop | at most 1.5% | 0.20% on VDD, 0.22% on VSS | `avu-route-8` |
| Top DRC and LVS | clean, clean | 2 rule hits (M5.b, TM1.b), 1 short of a signal net to VSS | `avu-route-8` (open) |
| Top strap and via currents | within the technology LEF's DC limits | 19.8% of the limit at most | `avu-route-8`, `tests/em/strap_currents.py` |
| Top antenna ratios on each layer's own connectivity | within the rule (200) | 38 gates over, worst 1,583.0 | `avu-route-8`, `make antenna-strict-avu` (open) |
| Top power, typical corner, workload | reported | 106.4 mW | `avu-route-8` |

Power and IR figures rest on the kit's SRAM Liberty, and the power figure is taken at the typical corner on the bench's workload.

## What is closed and what is open

The flow has changed since the layout of record (commits dcf679c to 19df39e, records from "Wire capacitance of the routed top" on in `runs/runs.rst`): the top's global-route estimates use layer capacitances fitted to its extraction, far registers of a clock leaf get a buffer of their own, the gap between the south bank row and the keep-out holds no logic, the top's antennas are repaired on the stored global routes ahead of detailed routing, and the final stage reads a repair stage that works on the extracted routes, places its own antenna diodes and reroutes only the nets it changed. On a layout of that flow with the repair stage as committed (run `avu-eco-3`, from `avu-route-12`, before the antenna changes), the sign-off's routing check found no violation, and setup was -0.751 ns (func) and -0.435 ns (shift), hold -0.009 ns at the fast corner, port skew 0.509 ns, with one antenna net and six slew misses, in a run of those checks alone. On the newest layout of the flow as committed (run `avu-eco-5`, from `avu-route-14`), the sign-off's routing check found 2 violations and its antenna check none, but setup was -2.112 ns (func) and -0.400 ns (shift), hold -0.073 ns at the fast corner, port skew 0.568 ns, with 23 slew and 3 capacitance misses, in a run of those checks alone. Its worst path runs through a net that the repair stage rerouted 991 um long after sizing one of its cells. On a route without any antenna repair ahead of the stage (`avu-eco-6`), a diode that the stage put on a gated clock leaf broke hold by 1.39 ns, and the stage now leaves clock nets out (commit 19df39e, not yet run whole). A trial of the stage without its setup repair (`avu-eco-7`) met hold but read -4.045 ns setup, because a net that lost its wire for a new diode came back 4,884 um long instead of 607 um, so the stage's diodes must still learn to join the existing wires. `make signoff` from a clean checkout of commit bc238a1 built a cluster that differs from the one of record in the mirroring of one cell, and was stopped in the top's detailed routing (`avu-route-16`), so these figures are not the record.

Closed: the specification and interface (`doc/`), the review table, the RTL of both levels at full size, frozen as of commit 5b416be with both outlines derived from its synthesis in the specification's floorplan chapter (the locked limits have no key for an outline), the reference model and the bench, the approved cell list with a cell check at every stage, the cluster from synthesis to GDS and views with a passing sign-off and its scan shift simulation, and the four-state reset check of the top. The top runs from synthesis to GDS, and on its layout of record (run `avu-route-8`) the scan shift simulation through all eight chains, the TopMetal2 wide-spacing check, the strap and via currents and the sign-off's clock checks pass. The review's check of the corridor and channels (R6, `make check-congestion-avu`), which now reads the global router's grid from the database, passes on `avu-route-8` and `avu-route-10`. `make signoff` ran whole from a clean checkout of commit f493a0a, the flow of the layout of record (runs `avu_cluster-route-6` and `avu-route-10`, 109 minutes): the cluster signed off again, and the top ended in SIGNOFF FAIL with figures other than those of record.

Open:
- The top's routing: 28 router violations after one antenna round. A signal net is shorted to VSS on Via4 and Metal4 over the south bank row (the one LVS short), two spacing misses to the supply straps on Metal5 and TopMetal1 are the two hits of the kit's DRC decks, and three nets enter the keep-out by up to 40 um from the gap between the bank block and the keep-out, where the requirements allow no signal wiring. 9 nets break the antenna rule, and 38 gates are over it when each layer is judged on its own connectivity (`make antenna-strict-avu`, worst cumulative ratio 1,583.0).
- The top's timing on the extracted route: setup -1.551 ns (func) and -1.489 ns (shift) at the slow corner at 263 endpoints, output setup -0.884 ns on `scan_out[3]`, hold -0.091 ns at the slow corner on scan data inputs, and 40 slew and 20 capacitance misses. Global routing met setup and hold after three repair rounds, but nets of 50 fF and more were extracted about 1.35 times their global-route estimate, and a global route with the layer capacitances raised by that factor did not converge (`avu-grt-10`). The placement has 592 nets with pins on both sides of the south bank row, and the flow now routes them first, after the clock nets, so that they cross the row on TopMetal1 over the banks, where the detailed router then leaves spacing misses and shorts. The repair stage on the routed database (`make eco-avu`) then routed the whole block again and made setup worse on `avu-route-7` (-1.230 to -3.059 ns in the flow's report), so the final stage of `avu-route-8` read the routed database. The stage now reroutes only the nets whose pins it changed, and the top's final stage reads it (`avu-eco-2`, `avu-eco-3`).
- Flat timing across both levels fails: setup -0.716 ns (func) and -1.170 ns (shift) at the slow corner, hold -0.102 ns at the fast corner.
- The layout of record does not come from a clean checkout. `avu-route-8` was routed from the placement of `avu-cts-14`, made on the cluster views of `avu_cluster-route-3`, and a clean checkout builds the cluster of `avu_cluster-route-5` and `avu_cluster-route-6` instead, whose clock tree differs in three buffer orientations. The two clean runs of `make signoff` (commits e6e8030 and f493a0a) built byte-identical cluster views and the same top placement, and a third (commit dcf679c) repeated the global route of `avu-grt-14` exactly, but a fourth (commit bc238a1) mirrored one cell more in the cluster's legalization after its clock tree, and its cluster views and the top's global route differ from there (`avu_cluster-route-8`). Clean runs therefore do not always repeat each other. From a clean checkout of the flow of record (`avu-route-10`) the top ended with setup -2.601 ns, hold +0.008 ns, 55 router violations, 2 LVS shorts and a clock slew of 234 ps at the typical corner on 5 pins, so its sign-off failed on clocks and record.
- Three control mutants survive: the lane's operand and coefficient valid resets (cluster) and the sample write buffer's full flag (top). None can be reached from the top's ports with legal inputs, and the cluster has no bench of its own.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed` and took about 10 minutes on 15 cores.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make flat-timing`, `make check-congestion-avu`, `make tm2-avu`, `make antenna-strict-avu`, `make em-LEVEL`, and `make signoff`, which rebuilds every level from a clean checkout and runs the whole sign-off and the project's own checks, running every check once both levels are built and failing at the end if any failed. `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8), because placement and routing can repeat exactly only at one count (they did not always, see the open list). The top's SDC sets no slew limit on clock paths, so no clock-slew script of the project's own applies, and the sign-off run's clock slew check stands alone.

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
