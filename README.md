# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in the final database of run `avu-eco-14` ([runs/closure.rst](runs/closure.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit.

## Status

Every run is recorded in `runs/runs.rst` and `runs/closure.rst` with the commit of its flow, and each figure below names its run.

The cluster `avu_cluster` is **signed off**: SIGNOFF PASS in run `avu_cluster-route-10` (commit fc627c8, built by `make` from its stages), with input budgets taken from the routed top, timing views corrected against flat timing, and a diode at every gate that an input pin drives and at every SRAM input.

The top `avu` is **not signed off**. `make signoff` ran whole from a clean checkout of commit b0ad063 (runs `avu_cluster-route-12` and `avu-eco-15`). Its cluster signed off as before (SIGNOFF PASS). Its top was routed clean, but its sign-off failed on setup (-1.623 ns at 92 endpoints) and hold (-0.002 ns at one), on one net's slew, on port skew (0.566 ns against 0.5 ns) and clock slew at the typical corner at four clock pins, on four antenna nets, and on the shift constraints of that commit, which 83a46d2 corrects. Its whole sign-off run ended in SIGNOFF FAIL with 23 checks passed, DRC, LVS, IR drop and power among them, and its record check failed as well, because `runs/signoff.csv` still holds the figures of `avu-eco-11`. Of the project's own checks, scan shift through all eight chains, the corridor and channel check, the floorplan check, TopMetal2 spacing, strap and via currents and the four-state check passed, and flat timing and the per-layer antenna check failed. The run took 229 minutes. Its misses stand in `signoff/pending` (runs/closure.rst). A second clean run, of commit 83a46d2, built a cluster identical to `avu_cluster-route-6`, repeated the placement of the trial `avu-place-8` byte for byte and the repair rounds of `avu-grt-31` to the last digit, and read -0.658 ns on its extracted route before the repair stage (`avu-route-22`, stopped there to free the cores).

The best routed top so far is the trial run `avu-eco-14`, built stage by stage with the scripts of commits d5f77bb and 0019ae8 on the cluster views of `avu_cluster-route-6`. Its sign-off checks of routing, antenna, slack and clocks pass (setup +0.093 ns, hold +0.040 ns, port skew 0.463 ns against 0.5 ns), flat timing passes at every mode and corner, and its electrical check failed only on tie nets of two banks' mask pins, which commit da808e3 removes at the cause. It is a hand-built database and counts as no sign-off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload`, 83a46d2 |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only design,bench`, 83a46d2 |
| Coverage, in CI | 90% lines and branches | top 99.2% and 97.6%, cluster 100% and 100% | `signoff --only coverage` |
| Mutants (all, control) | 26 of 30 and 14 of 20 | cluster 30 of 30 and 18 of 20, top 30 of 30 and 19 of 20, the three survivors proved unreachable | `signoff --only mutants`, `tests/formal/mutants/run.sh`, bc38c16 |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels and all five stages | `avu_cluster-route-12`, `avu-eco-15`, b0ad063 |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.848 ns, +0.084 ns | `avu_cluster-route-10`, fc627c8 |
| Cluster static IR drop | at most 1.5% | 0.08% | `avu_cluster-route-10` |
| Cluster strap and via currents | within the technology LEF's DC limits | 11.5% of the limit at most | `avu_cluster-route-10` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-10` |
| Cluster die area | at most 727,000 um2 (goal) | 726,947 um2 | `avu_cluster-route-10` |
| Cluster cells (synthesis) | limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-10` |
| Top cells of its own (synthesis) | limit 1.5 x 26,000 | 25,030 | `avu-eco-15`, b0ad063 |
| Top die area | at most 5,360,000 um2 (goal) | 5,359,200 um2 | `avu-eco-15`, b0ad063 |
| Top global route | no overflow in corridor and channels (R6) | the corridor and channels pass `make check-congestion-avu`, 12 overflows elsewhere in the first route | `avu-grt-32`, b0ad063 |
| Top setup and hold, extracted, all corners, both modes | no negative slack | -1.623 ns (func, slow) at 92 endpoints, hold -0.002 ns (fast) at one (trial `avu-eco-14`: +0.093 ns, +0.040 ns) | `avu-eco-15`, b0ad063 (open) |
| Top port skew on `clk_core` | at most 0.5 ns | 0.566 ns (trial `avu-eco-14`: 0.463 ns) | `avu-eco-15`, b0ad063 (open) |
| Top clock slew | at most 150 ps (typical) | 385 ps at four clock pins (trial `avu-eco-14`: met) | `avu-eco-15`, b0ad063 (open) |
| Top SRAM data outputs | within the SRAM's 64 fF | 37.20 fF at most over all 256 | `avu-eco-15`, `make bank-outputs-avu` |
| Flat timing across both levels | no negative slack | the sign-off's setup and hold misses, no others (trial `avu-eco-14`: passes) | `avu-eco-15`, `make flat-timing` (open) |
| Top antennas, sign-off | none over the rule | 4 nets, worst 213.88 (trial `avu-eco-14`: none) | `avu-eco-15` (open) |
| Top antenna ratios on each layer's own connectivity | within the rule (200) | 18 gates over, worst 249.5 (trial `avu-eco-14`: 14, 224.9) | `avu-eco-15`, `make antenna-strict-avu` (open) |
| Top static IR drop | at most 1.5% | 0.17% on VDD and VSS | `avu-eco-15` |
| Top DRC and LVS | clean, clean | clean, clean | `avu-eco-15` |
| Top strap and via currents | within the technology LEF's DC limits | 15.2% of the limit at most | `avu-eco-15`, `make em-avu` |
| Top scan shift, TopMetal2 spacing | all chains, no miss | 8 chains pass, TM2 passes | `avu-eco-15` |
| Top power, typical corner, workload, with the four clusters | reported | 106.8 mW, of which the 16 SRAMs 36.1 mW (split taken on `avu-eco-11`) | `avu-eco-15` |

Power and IR figures rest on the kit's SRAM Liberty at each corner. Power is taken at the typical corner on the bench's workload, with every cluster at cluster 0's activity.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table, the RTL of both levels, the reference model and the bench, the approved cell list with a cell check at every stage, the cluster from synthesis to GDS and views with a passing sign-off, its scan shift simulation and its per-layer antenna check, the four-state reset check, the hand-off views of both levels (`make handoff`), and proofs for the three surviving mutants. On the top, the sample input buffer's setup paths were fixed in the RTL (3a21b01, 41aa277, proved equivalent by `tests/formal/sample_in_equivalence/run.sh`), the bank read registers stand beside their SRAM outputs so that no data output exceeds its capacitance limit (`make bank-outputs-avu`), and the flat timing script counts the port budgets as the sign-off does.

Open:
- The top's setup, and with it its sign-off. In the clean run of record the global-route repair ended at -2.287 ns and the extraction read -1.608 ns before the repair stage, on `u_sample_in.engine_state[5]` to `u_sample_in.buffer_count[1]`. That path runs through eleven hold buffers that the tree stage put on `engine_state[5]` for its scan path to a register on a later gated clock, in front of the functional loads, and through a chain of eleven `sg13g2_buf_16` from the setup repair. Scripts that differ only in the tie groups of the banks' tied pins met setup in `avu-eco-14`, and the second clean run, on a cluster equal to `avu_cluster-route-6`, read -0.658 ns before its repair stage, so the repair result spreads by more than 1.7 ns between runs that differ in one mirrored cell or a few tie groups (runs/closure.rst, Reproducible flow). Running that hold repair without `-allow_setup_violations` changed nothing (`avu-grt-34`).
- Clean runs of one commit do not always repeat each other. The cluster's legalization after its clock tree mirrored 9,087 cells in one clean run and 9,086 in three others, and the cluster's views and the top differ from there. Every other stage repeated byte for byte at the pinned thread counts.
- The top's first global route still overflows: 12 times in the clean run of record, 95 and 110 in the trials, against 934 before (runs/closure.rst, Congestion). Three attempts were made (fixed bank read registers with regrouped ties and functional setup repair, 100 congestion iterations, the router's CUGR mode). What is left sits where the descriptors' registers, split between the bank channel and the strip, cross the south bank row beside its first gap, and a taller bank channel that holds the descriptors was not tried. Detailed routing was started from these routes all the same.
- The top's port skew passed the sign-off's limit in `avu-eco-14` by 0.037 ns only and failed it in the clean run of record (0.566 ns), and a tree aimed at more margin (`avu-cts-32`) cost 1.1 ns of setup on global routes. The clean run also failed the clock slew limit at four clock pins of the descriptors at the typical corner (385 ps against 150 ps), one net's slew and four antenna nets, all of which passed in `avu-eco-14`.
- Per-layer antenna ratios (`make antenna-strict-avu`) leave 18 gates at 200 or more in the clean run of record, worst 249.5, and 14 on `avu-eco-14`, worst 224.9, there on three inputs of cluster 0 and one of cluster 3, an input of bank 1, a coefficient SRAM inside cluster 0 and one gate at the top's west edge. The cluster of `avu_cluster-route-10` now has a diode at every gate of an input pin and passes the check on its own GDS, but the top has not been rebuilt on it.
- The top has not been built on the cluster of `avu_cluster-route-10`, whose budgets and views changed, so `make check-models` and flat timing on that pair have not run. On the top of `avu-eco-11` with the old views the model check failed its bound of 0.05 ns.
- `runs/signoff.csv` holds the top's figures of `avu-eco-11`, since no later top was recorded with `--record`.
- Release 1.0 has not been made, because the top is not signed off.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the sample input buffer's equivalence proof and the surviving mutants' proofs, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed` and took about 16 minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout and runs the whole sign-off of both and the project's own checks: scan shift through every chain, strap and via currents, the floorplan and congestion checks, TopMetal2 wide-metal spacing, the per-layer antenna check, flat timing and the bank data output report. The cluster's checks run beside the top's flow, every check runs once both levels are built, and the target fails at the end if any failed. `make handoff` then builds the hand-off views of both levels in `build/handoff/` and checks the cluster's timing models against flat timing.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make check-models`, `make flat-timing`, `make check-congestion-avu`, `make tm2-avu`, `make antenna-strict-avu`, `make bank-outputs-avu`, `make em-LEVEL`, `make unit-cells-LEVEL` and `make count-cells-LEVEL`. `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, reference model and case generator, unit tests, generated cases, formal proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/`, `designs/` | sign-off configuration and locked limits, design descriptions |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
