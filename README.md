# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in its first routed database, run `avu-route-1` ([runs/runs.rst](runs/runs.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

The cluster `avu_cluster` is **signed off**: SIGNOFF PASS in a whole run (run `avu_cluster-route-3`), repeated from a clean checkout of commit 9945f22 with a byte-identical netlist and abstract (run `avu_cluster-route-4`). The top `avu` is **not signed off**. It now runs from synthesis to GDS (run `avu-route-1`, flow of commit af75cd3), and its whole sign-off run ends in SIGNOFF OPEN with 23 checks passed. Routing, antennas, DRC, LVS, slack, clocks and electrical rules stay open: the detailed route leaves 4,559 violations, nearly all over the banks, and timing on the extracted route misses by several nanoseconds on nets that the router detoured around them. Every open item stands in `signoff/pending`. The top's figures come from the runs named in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only design,bench` |
| Coverage, in CI | 90% lines and branches | top 99.2% and 97.6%, cluster 100% and 100% | `signoff --only coverage` on the frozen RTL |
| Mutants (all, control) | 26 of 30 and 14 of 20 | cluster 30 of 30 and 18 of 20, top 30 of 30 and 19 of 20 | `signoff --only mutants` after the bench's new cases |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels through the final database | `avu_cluster-route-3`, `avu-route-1` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.664 ns, +0.061 ns | `avu_cluster-route-3` |
| Cluster static IR drop | at most 1.5% | 0.09% | `avu_cluster-route-3` |
| Cluster strap and via currents | within the technology LEF's DC limits | 12.7% of the limit at most | `avu_cluster-route-3`, `make em-avu_cluster` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-3` |
| Cluster cells (synthesis) | planned 18,000, limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-3` |
| Top cells of its own (synthesis) | planned 13,000, limit 1.5 x 26,000 | 25,115 | `avu-cts-11` |
| Top placed setup slack, slow corner | at least -0.43 ns at placement | -0.065 ns | `avu-cts-11` |
| Top setup and hold after clock tree | no negative slack | -0.059 ns, +0.040 ns | `avu-cts-11` (open) |
| Top global route | no overflow in corridor and channels | none in the corridor and channels; 457 overflow after 30 rounds, over the bank rows and channel and 7 at the keep-out's west edge | `avu-grt-4` |
| Top detailed route | no violation | 4,559 violations after 11 passes, 4,513 of them over the banks; 206 antenna nets | `avu-route-1` (open) |
| Top static IR drop | at most 1.5% | 0.17% on each rail | `avu-route-1` |
| Top DRC and LVS | clean, clean | 833 rule hits and 7 shorts, at the route's violations | `avu-route-1` (open) |
| Top strap and via currents | within the technology LEF's DC limits | 18.7% of the limit at most | `avu-route-1`, `tests/em/strap_currents.py` |
| Top power, typical corner, workload | reported | 106.85 mW | `avu-route-1` |

Power and IR figures rest on the kit's SRAM Liberty, and the power figure is taken at the typical corner on the bench's workload.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the RTL of both levels at full size, frozen as of commit 5b416be with both outlines derived from its synthesis in the specification's floorplan chapter (the locked limits have no key for an outline), the reference model and the bench, the approved cell list with a cell check at every stage, the cluster from synthesis to GDS and views with a passing sign-off and its scan shift simulation, and the four-state reset check of the top. The top runs from synthesis to GDS, and its scan shift simulation through all eight chains, the TopMetal2 wide-spacing check and the strap and via currents pass on that layout (run `avu-route-1`).

Open:
- The top's detailed route. 4,513 of the 4,559 violations of `avu-route-1` lie over the banks, where the global router counted Metal4 tracks between the SRAM's obstruction stripes that the detailed router cannot use. The flow of commit a9e5106 takes that Metal4 out of the global route, widens the gaps between the bank columns from 30 to 60 um and gives the channel pockets room for the long-wire buffers that had stopped two earlier variants in legalization. Its global route (run `avu-grt-6`) overflows 59 against 457, with an estimated total setup miss of 9 ns against 2,066 ns, and its detailed route, GDS and sign-off are the next runs.
- The top's timing. On the extracted route setup misses by 7.5 ns and hold by 1.9 ns (sign-off) on nets and clock branches that were detoured over and around the banks, and flat timing across both levels fails likewise. The repair stage on the routed database (`make eco-avu`) is written but not yet run.
- The top's antennas (206 nets), left to sign-off because repair rounds under the remaining overflow did not end, and the clock fanout of two tree roots (16 against 8).
- Three control mutants survive: the lane's operand and coefficient valid resets (cluster) and the sample write buffer's full flag (top). None can be reached from the top's ports with legal inputs, and the cluster has no bench of its own.
- `make signoff` was run from a clean checkout for the cluster's half only.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed` and took about 10 minutes on 15 cores.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make flat-timing`, `make tm2-avu`, `make em-LEVEL`, and `make signoff`, which rebuilds every level from a clean checkout and runs the whole sign-off and the project's own checks. `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8), because placement and routing repeat exactly only at one count. The top's SDC sets no slew limit on clock paths, so no clock-slew script of the project's own applies, and the sign-off run's clock slew check stands alone.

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
