# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in its routed database of run `avu-route-2` ([runs/runs.rst](runs/runs.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

The cluster `avu_cluster` is **signed off**: SIGNOFF PASS in a whole run (run `avu_cluster-route-3`), repeated from a clean checkout of commit 9945f22 with a byte-identical netlist and abstract (run `avu_cluster-route-4`). The top `avu` is **not signed off**. It runs from synthesis to GDS with the flow of commit a9e5106 (run `avu-route-2`): its detailed route leaves 143 violations, all between signal nets and supply straps over the eastern banks of the south row, and timing on the extracted route misses setup by 4.3 ns and hold by 0.25 ns. Its whole sign-off run ends in SIGNOFF OPEN with 23 checks passed, and the open routing, antenna, DRC, LVS, slack, clocks and electrical checks stand in `signoff/pending`. The first routed layout (run `avu-route-1`, flow of commit af75cd3) ended in SIGNOFF OPEN with 23 checks passed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only design,bench` |
| Coverage, in CI | 90% lines and branches | top 99.2% and 97.6%, cluster 100% and 100% | `signoff --only coverage` on the frozen RTL |
| Mutants (all, control) | 26 of 30 and 14 of 20 | cluster 30 of 30 and 18 of 20, top 30 of 30 and 19 of 20 | `signoff --only mutants` after the bench's new cases |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels through the final database | `avu_cluster-route-3`, `avu-route-2` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.664 ns, +0.061 ns | `avu_cluster-route-3` |
| Cluster static IR drop | at most 1.5% | 0.09% | `avu_cluster-route-3` |
| Cluster strap and via currents | within the technology LEF's DC limits | 12.7% of the limit at most | `avu_cluster-route-3`, `make em-avu_cluster` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-3` |
| Cluster cells (synthesis) | planned 18,000, limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-3` |
| Top cells of its own (synthesis) | planned 13,000, limit 1.5 x 26,000 | 25,115 | `avu-cts-14` |
| Top placed setup slack, slow corner | at least -0.43 ns at placement | +0.047 ns | `avu-cts-14` |
| Top setup and hold after clock tree | no negative slack | -0.074 ns, +0.038 ns | `avu-cts-14` (open) |
| Top global route | no overflow in corridor and channels | none in the corridor and channels; 59 overflow after 30 rounds, over the bank rows | `avu-grt-6` |
| Top detailed route | no violation | 143 violations after 11 passes, all at supply straps over the south bank row; 161 antenna nets | `avu-route-2` (open) |
| Top setup and hold, extracted, all corners, both modes | no negative slack | -4.256 ns, -0.254 ns (flat across both levels: -3.309 ns, -0.296 ns) | `avu-route-2` (open) |
| Top static IR drop | at most 1.5% | 0.19% on each rail | `avu-route-2` |
| Top DRC and LVS | clean, clean | 29 rule hits and 1 short, at the route's violations over the south bank row | `avu-route-2` (open) |
| Top strap and via currents | within the technology LEF's DC limits | 18.4% of the limit at most | `avu-route-2`, `tests/em/strap_currents.py` |
| Top power, typical corner, workload | reported | 106.2 mW | `avu-route-2` |

Power and IR figures rest on the kit's SRAM Liberty, and the power figure is taken at the typical corner on the bench's workload.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the RTL of both levels at full size, frozen as of commit 5b416be with both outlines derived from its synthesis in the specification's floorplan chapter (the locked limits have no key for an outline), the reference model and the bench, the approved cell list with a cell check at every stage, the cluster from synthesis to GDS and views with a passing sign-off and its scan shift simulation, and the four-state reset check of the top. The top runs from synthesis to GDS, and its scan shift simulation through all eight chains, the TopMetal2 wide-spacing check and the strap and via currents pass on that layout (runs `avu-route-1` and `avu-route-2`).

Open:
- The top's detailed route: 143 violations between signal nets and the macro grid's supply straps over the eastern banks of the south row (Metal4, Via4 and Metal5), which also merge VDD and VSS in one LVS short, and 161 antenna nets, left to sign-off because antenna repair rounds under congestion did not end in 40 minutes on the earlier placement.
- The top's timing on the extracted route: setup -4.256 ns from the bank arbiter's group valid to the address generators, sample output data 2.07 ns over its budget behind 757 fF of wire to the pins at the bottom of channel 2, hold -0.254 ns on scan paths, port skew 0.89 ns, and three clock tree roots at a fanout of 16 against 8. Flat timing across both levels fails likewise. The repair stage on the routed database (`make eco-avu`) is written, and one trial on `avu-route-1` was stopped to free the cores for `avu-route-2`, so it has not been run through.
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
