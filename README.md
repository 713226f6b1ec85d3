# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in its final database of run `avu-eco-11` ([runs/runs.rst](runs/runs.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

The figures below come from the runs that each row names, and every run is recorded in `runs/runs.rst` with the commit of its flow. The cluster `avu_cluster` is **signed off**: SIGNOFF PASS in a whole run (run `avu_cluster-route-3`), and again in `make signoff` from a clean checkout of commit e6e8030 (run `avu_cluster-route-5`), whose clock tree differed from `avu_cluster-route-3` in the orientation of three delay buffers, so that its netlist differs in antenna diodes. Its sign-off of record is now run `avu_cluster-route-10`, with input budgets taken from the routed top, timing views that read at most 0.05 ns optimistic against flat timing, and a diode at every gate of an input pin and every SRAM input. The top `avu` is **not signed off**. Its layout of record is run `avu-eco-11`: the scan netlist of `avu-route-13` (flow of commit dcf679c, from a clean checkout), then the clock tree, global and detailed routing, repair stage and final stage of commit d578059, on the cluster views of `avu_cluster-route-6`. The router and the sign-off's routing, antenna, DRC and LVS checks find nothing. Its whole sign-off run ends in SIGNOFF OPEN with 27 checks passed, and three misses stand in `signoff/pending`: setup by 0.135 ns (func) and 0.102 ns (shift) at the slow corner, one SRAM data output 1.4 fF over its own capacitance limit, and a port skew of 0.535 ns on `clk_core` against 0.5 ns.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only design,bench` |
| Coverage, in CI | 90% lines and branches | top 99.2% and 97.6%, cluster 100% and 100% | `signoff --only coverage` on the frozen RTL |
| Mutants (all, control) | 26 of 30 and 14 of 20 | cluster 30 of 30 and 18 of 20, top 30 of 30 and 19 of 20 | `signoff --only mutants` after the bench's new cases |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels through the final database | `avu_cluster-route-3`, `avu-eco-11` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.848 ns, +0.084 ns | `avu_cluster-route-10` |
| Cluster static IR drop | at most 1.5% | 0.08% | `avu_cluster-route-10` |
| Cluster strap and via currents | within the technology LEF's DC limits | 11.5% of the limit at most | `avu_cluster-route-10`, `tests/em/strap_currents.py` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-10` |
| Cluster cells (synthesis) | planned 18,000, limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-3` |
| Top cells of its own (synthesis) | planned 13,000, limit 1.5 x 26,000 | 25,103 | `avu-eco-11` |
| Top placed setup slack, slow corner | at least -0.43 ns at placement | +0.047 ns | `avu-cts-14` |
| Top setup and hold after clock tree | no negative slack | +0.070 ns, +0.040 ns | `avu-cts-24` |
| Top global route | no overflow in corridor and channels | none in the corridor and the channels (934 elsewhere in the first route), nets across them at most 69% of their tracks | `avu-grt-20`, `make check-congestion-avu` |
| Top setup and hold on global routes | no negative slack | -0.686 ns, +0.051 ns after five repair rounds | `avu-grt-20` (open) |
| Top detailed route | no violation | none after the repair stage, no antenna net | `avu-eco-11` |
| Top setup and hold, extracted, all corners, both modes | no negative slack | -0.135 ns (func), -0.102 ns (shift), hold met (flat across both levels: -0.350 ns, -0.172 ns) | `avu-eco-11` (open) |
| Top clocks: tree, port skew, clock slew | as the sign-off's clocks check | port skew 0.535 ns against 0.5 ns, the rest pass | `avu-eco-11` (open) |
| Top static IR drop | at most 1.5% | 0.29% on VDD, 0.20% on VSS | `avu-eco-11` |
| Top DRC and LVS | clean, clean | clean, clean | `avu-eco-11` |
| Top strap and via currents | within the technology LEF's DC limits | 29.4% of the limit at most | `avu-eco-11`, `tests/em/strap_currents.py` |
| Top antenna ratios on each layer's own connectivity | within the rule (200) | 8 gates over, worst 240.8 | `avu-eco-11`, `make antenna-strict-avu` (open) |
| Top power, typical corner, workload | reported | 106.8 mW | `avu-eco-11` |

Power and IR figures rest on the kit's SRAM Liberty, and the power figure is taken at the typical corner on the bench's workload.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the RTL of both levels at full size, frozen as of commit 5b416be with both outlines derived from its synthesis in the specification's floorplan chapter (the locked limits have no key for an outline), the reference model and the bench, the approved cell list with a cell check at every stage, the cluster from synthesis to GDS and views with a passing sign-off and its scan shift simulation, and the four-state reset check of the top. The top runs from synthesis to GDS, and on its layout of record (run `avu-eco-11`) the sign-off's routing, antenna, DRC and LVS checks pass, as do the scan shift simulation through all eight chains, the TopMetal2 wide-spacing check and the strap and via currents. The review's check of the corridor and channels (R6, `make check-congestion-avu`) passes on `avu-grt-20`. `make signoff` ran whole from a clean checkout of commit f493a0a (runs `avu_cluster-route-6` and `avu-route-10`, 109 minutes): the cluster signed off again, and the top ended in SIGNOFF FAIL on a flow that has changed since.

Open:
- The top's setup at the slow corner: -0.135 ns (func) at 63 endpoints and -0.102 ns (shift) at 45, on the sample input buffer's paths from its port registers to its entry addresses and `written` flags (`all_written` is the AND of 64 flags). Global routing left -0.686 ns after five repair rounds, and the repair stage sizes no cells, because a resized cell's nets lose their wires and the reroute of one such net through the crowded strip cost 1.5 ns (`avu-eco-5`).
- The top's port skew on `clk_core`: 0.535 ns against 0.5 ns. The port registers on the ungated register tree are clocked at about 1.87 ns, the table port's registers behind the table loader's gate at about 2.9 ns, and the mean of all 494 lies near the 304 gated registers of the operation queue (2.405 ns). Five trees were aimed at the spread (`avu-cts-25` to `avu-cts-29`). Delay buffers for the register tree's port registers made global routing diverge (`avu-grt-21`), because the worst setup paths start at such registers, and moving the late gates further up, a stronger row branch driver, a delay at the top of the register tree or the operation queue's gates one level up each left global routing 0.6 to 1.3 ns worse in setup than `avu-grt-20`. The routed layout of the register tree delay (`avu-route-18`) read -0.652 ns setup before its repair stage, against -0.152 ns for `avu-route-17`. The item stays open at 0.535 ns, limited by the port registers' three kinds of clock branch and by the sample input paths that cross between them.
- One SRAM data output, bank 7's `A_DOUT[5]`, drives 65.41 fF against its own limit of 64 fF at the slow corner. A second repair stage with electrical repair and sizing on the final database left it at 65.95 fF and made setup 0.08 ns worse (`avu-eco-13`).
- Flat timing across both levels (`make flat-timing`) fails on the same setup miss as the sign-off, -0.135 ns (func) and -0.102 ns (shift) at the same endpoints, and meets hold (worst +0.029 ns at the fast corner, on a path into cluster 1 that reads +0.055 ns through the cluster's view). Per-layer antenna ratios (`make antenna-strict-avu`) leave 8 gates over the rule, worst 240.8, three of them inside cluster 0. The cluster has since signed off with budgets that cover the routed top, views at most 0.05 ns optimistic against flat timing, and diodes at its input gates (`avu_cluster-route-10`), but the top has not been built again on it, so neither check has been run on the new cluster inside the top.
- The layout of record does not come whole from one clean checkout. Its scan netlist comes from the clean run of commit dcf679c, and the stages from the clock tree on were run by hand with the scripts of commit d578059 at 8 threads (the clock tree and global route repeated byte for byte at 7 threads). The later flow commits 61ac513 and 7db8fef share a procedure, with a byte-identical clock tree database, and rename a diode only where its name is taken, which a single repair stage never meets. The flow's placement stage is unchanged since dcf679c. Clean runs do not always repeat each other: a clean run of commit bc238a1 mirrored one cell more in the cluster's legalization after its clock tree, and its cluster views and the top's global route differ from there (`avu_cluster-route-8`).
- Three control mutants survive: the lane's operand and coefficient valid resets (cluster) and the sample write buffer's full flag (top). None can be reached with legal inputs, and each is proved output-equivalent to the RTL by a SymbiYosys run of its own (`tests/formal/mutants/run.sh`, about 2 minutes), which CI does not run yet.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed` and took about 10 minutes on 15 cores.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make handoff` for both levels, `make check-models`, `make flat-timing`, `make check-congestion-avu`, `make tm2-avu`, `make antenna-strict-avu`, `make em-LEVEL`, and `make signoff`, which rebuilds every level from a clean checkout and runs the whole sign-off and the project's own checks, running every check once both levels are built and failing at the end if any failed. `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8), because placement and routing can repeat exactly only at one count (they did not always, see the open list). The top's SDC sets no slew limit on clock paths, so no clock-slew script of the project's own applies, and the sign-off run's clock slew check stands alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, reference model and case generator, unit tests, generated cases, mutant proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/`, `designs/` | sign-off configuration and locked limits, design descriptions |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
