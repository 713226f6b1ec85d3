# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in its routed database of run `avu-route-5` ([runs/runs.rst](runs/runs.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

The figures below come from the runs that each row names, and every run is recorded in `runs/runs.rst` with the commit of its flow. The cluster `avu_cluster` is **signed off**: SIGNOFF PASS in a whole run (run `avu_cluster-route-3`), and again in `make signoff` from a clean checkout of commit e6e8030 (run `avu_cluster-route-5`), whose clock tree differed from `avu_cluster-route-3` in the orientation of three delay buffers, so that its netlist differs in antenna diodes. The top `avu` is **not signed off**. Its layout of record is run `avu-route-5` (flow of commit 89b63f1): DRC clean in the kit's decks, one Metal5 short between two signal nets, 9 antenna nets, and timing on the extracted route that misses setup by 3.20 ns (shift mode; 2.23 ns in func) and hold by 0.69 ns. Its whole sign-off run ends in SIGNOFF OPEN with 24 checks passed, and the open routing, antenna, LVS, slack, clocks and electrical checks stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only design,bench` |
| Coverage, in CI | 90% lines and branches | top 99.2% and 97.6%, cluster 100% and 100% | `signoff --only coverage` on the frozen RTL |
| Mutants (all, control) | 26 of 30 and 14 of 20 | cluster 30 of 30 and 18 of 20, top 30 of 30 and 19 of 20 | `signoff --only mutants` after the bench's new cases |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels through the final database | `avu_cluster-route-3`, `avu-route-5` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.664 ns, +0.061 ns | `avu_cluster-route-3` |
| Cluster static IR drop | at most 1.5% | 0.09% | `avu_cluster-route-3` |
| Cluster strap and via currents | within the technology LEF's DC limits | 12.7% of the limit at most | `avu_cluster-route-3`, `make em-avu_cluster` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-3` |
| Cluster cells (synthesis) | planned 18,000, limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-3` |
| Top cells of its own (synthesis) | planned 13,000, limit 1.5 x 26,000 | 25,115 | `avu-cts-14` |
| Top placed setup slack, slow corner | at least -0.43 ns at placement | +0.047 ns | `avu-cts-14` |
| Top setup and hold after clock tree | no negative slack | -0.111 ns, +0.040 ns | `avu-cts-15` (open) |
| Top global route | no overflow in corridor and channels | none in the corridor and channels; 753 over the south bank row | `avu-route-5` |
| Top detailed route | no violation | 3 Metal5 shorts after one antenna round; 9 antenna nets | `avu-route-5` (open) |
| Top setup and hold, extracted, all corners, both modes | no negative slack | -3.202 ns (shift), -2.234 ns (func), -0.691 ns (flat across both levels: -2.718 ns, -0.687 ns) | `avu-route-5` (open) |
| Top static IR drop | at most 1.5% | 0.21% on VDD, 0.23% on VSS | `avu-route-5` |
| Top DRC and LVS | clean, clean | DRC clean, 1 short between two signal nets | `avu-route-5` (LVS open) |
| Top strap and via currents | within the technology LEF's DC limits | 18.6% of the limit at most | `avu-route-5`, `tests/em/strap_currents.py` |
| Top antenna ratios on each layer's own connectivity | within the rule (200) | 28 gates over, worst 1,209.5 | `avu-route-5`, `make antenna-strict-avu` (open) |
| Top power, typical corner, workload | reported | 106.6 mW | `avu-route-5` |

Power and IR figures rest on the kit's SRAM Liberty, and the power figure is taken at the typical corner on the bench's workload.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the RTL of both levels at full size, frozen as of commit 5b416be with both outlines derived from its synthesis in the specification's floorplan chapter (the locked limits have no key for an outline), the reference model and the bench, the approved cell list with a cell check at every stage, the cluster from synthesis to GDS and views with a passing sign-off and its scan shift simulation, and the four-state reset check of the top. The top runs from synthesis to GDS, and its scan shift simulation through all eight chains, the TopMetal2 wide-spacing check, the strap and via currents and the kit's DRC decks pass on that layout (run `avu-route-5`). `make signoff` ran whole from a clean checkout of commit e6e8030 (runs `avu_cluster-route-5` and `avu-route-3`, 133 minutes).

Open:
- The top's routing: one Metal5 short between two signal nets over the south bank row (also the one LVS short) and 9 antenna nets after one repair round, with 28 gates over the antenna rule when each layer is judged on its own connectivity (`make antenna-strict-avu`).
- The top's timing on the extracted route: setup -2.234 ns (func) and -3.202 ns (shift) at the slow corner, with 101 slew and 18 capacitance misses, all on nets that the global router sends around the bank block. The placement has 593 nets with pins on both sides of the south bank row, and the router finds no track for them over the banks but on TopMetal1, which it hardly uses, so it fills the gaps between the banks and detours the rest by up to 2 mm. No router setting tried moved them, and a taller bank channel filled up as before (see `runs/runs.rst`, bank-row crossings). This limit comes from the floorplan of the specification.
- Hold -0.691 ns, since the top's flow repairs hold only at the clock tree. The repair stage on the routed database (`make eco-avu`) repaired hold and part of setup on `avu-route-2` (run `avu-eco-1`), but it routes the whole block again, and on `avu-route-5` that route stood at 10,829 violations after six passes and was stopped, so the top's final stage still reads the routed database.
- Clocks: port skew 0.82 ns on 20 port registers of the row branch that have no clock gate, clock slew 167 ps at the typical corner on two clock pins, and three clock tree roots at a fanout of 16 against 8 (split only by the repair stage).
- Flat timing across both levels fails (setup -2.718 ns, hold -0.687 ns).
- `make signoff` from a clean checkout does not repeat a recorded layout exactly: the clean run's cluster clock tree differed in three buffer orientations from `avu_cluster-route-3`, and its top then ended with different figures (`avu-route-3`, record check failed). The stage repeated exactly when run again alone, and the cause was not found.
- Three control mutants survive: the lane's operand and coefficient valid resets (cluster) and the sample write buffer's full flag (top). None can be reached from the top's ports with legal inputs, and the cluster has no bench of its own.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed` and took about 10 minutes on 15 cores.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make flat-timing`, `make tm2-avu`, `make antenna-strict-avu`, `make em-LEVEL`, and `make signoff`, which rebuilds every level from a clean checkout and runs the whole sign-off and the project's own checks, running every check once both levels are built and failing at the end if any failed. `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8), because placement and routing can repeat exactly only at one count (they did not always, see the open list). The top's SDC sets no slew limit on clock paths, so no clock-slew script of the project's own applies, and the sign-off run's clock slew check stands alone.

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
