# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in the final database of run `avu-eco-19` (the run of record, [runs/closure.rst](runs/closure.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit. The gaps between the south row's banks hold only buffers.

## Status

Every run is recorded in `runs/runs.rst` and `runs/closure.rst` with the commit of its flow, and each figure below names its run. The figures of record come from `make signoff` of a clean checkout of commit a53f89a (runs `avu_cluster-route-16` and `avu-eco-19`), whose flow is the flow of this commit.

Both levels are **signed off**. The cluster `avu_cluster` ended in SIGNOFF PASS inside that `make signoff` (29 checks passed). The top `avu` ended in SIGNOFF FAIL there only because `signoff/pending` still listed four misses of the earlier run `avu-eco-15` that no longer failed, and because `runs/signoff.csv` still held older figures; with those rows removed, `signoff run signoff/avu.toml --record` on the same build ended in SIGNOFF PASS (30 checks passed) and wrote the figures in `runs/signoff.csv` (commit c984977). A second clean checkout, of 811c983, whose flow differs only in the repair stage's setup step, built the same cluster, placement, clock tree, global route and routed database byte for byte and passed the same checks (`avu-eco-18`, setup +0.344 ns, hold +0.037 ns).

Of the project's own checks on `avu-eco-19`, all pass except the per-layer antenna check, which finds 2 gates at a cumulative ratio of 204.5 against 200 at bank 0's inputs (listed in `signoff/pending`).

Since that run the flow has changed in three places, and no clean `make signoff` of the current flow has ended yet (runs/closure.rst, sections Antennas at the bank inputs and The paths into the clusters). A diode now stands beside every bank input with a logic driver (b23a7da). The cluster's timing views give setup and hold as tables over the pin's transition, and the cluster has views of the shift mode (c116b29). The repair stage runs up to three antenna rounds (42f6f3e). The clean runs of b23a7da (`avu-eco-20`) and c116b29 (`avu-eco-21`) passed every check of both levels except the top's antenna check, where one net was left by the repair stage's single antenna round, and the record, which the bank diodes' excepted endpoints moved. `runs/signoff.csv` now holds the figures of `avu-eco-21` (a8178f5), for the clean run of a8178f5 that is under way. The table below still gives `avu-eco-19`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | `avu-eco-19`, a53f89a |
| Bench runs on RTL | all pass | 16 of 16 bench items | `avu-eco-19` |
| Coverage, in CI | 90% lines and branches | top 99.3% and 97.6%, cluster 100% and 100% | `avu-eco-19`, `avu_cluster-route-16` |
| Mutants (all, control) | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20 in the run of record, 30 of 30 and 19 of 20 once the `corners` case sets every pointer bit (a73dc46, `signoff run --only design,bench,coverage,mutants`); cluster 30 of 30 and 18 of 20; the three control survivors proved unreachable | `avu-eco-19`, a73dc46, `tests/formal/mutants/run.sh` |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels and all five stages | `avu_cluster-route-16`, `avu-eco-19` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.848 ns, +0.084 ns | `avu_cluster-route-16` |
| Cluster static IR drop | at most 1.5% | 0.08% | `avu_cluster-route-16` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-16` |
| Cluster die area | at most 727,000 um2 (goal) | 726,947 um2 | `avu_cluster-route-16` |
| Cluster cells (synthesis) | limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-16` |
| Top cells of its own (synthesis) | limit 1.5 x 26,000 | 25,030 | `avu-eco-19` |
| Placed cells, top and four clusters | about 85,000 | 36,764 at the top and 4 x 22,977 in the clusters (128,672 with fill, taps and diodes); 90,752 logic cells at both levels as the sign-off counts them | `avu-eco-19`, `avu_cluster-route-16` |
| Top die area | at most 5,360,000 um2 (goal) | 5,359,200 um2 | `avu-eco-19` |
| Top global route | no overflow in corridor and channels (R6) | no overflow anywhere in the first route | `avu-grt-38` (within `avu-eco-19`) |
| Top setup and hold, extracted, all corners, both modes | no negative slack | +0.344 ns (func, slow), +0.034 ns (fast) | `avu-eco-19` |
| Top port skew on `clk_core` | at most 0.5 ns | 0.292 ns, none of 526 port registers over | `avu-eco-19` |
| Top clock slew | at most 150 ps (typical) | 95.7 ps | `avu-eco-19` |
| Top SRAM data outputs | within the SRAM's 64 fF | 7.49 fF at most over all 256 | `avu-eco-19`, `make bank-outputs-avu` |
| Flat timing across both levels | no negative slack | passes at every mode and corner: setup +0.344 ns, hold +0.034 ns at worst | `avu-eco-19`, `make flat-timing` |
| Top antennas, sign-off | none over the rule | none | `avu-eco-19` |
| Top antenna ratios on each layer's own connectivity | within the rule (200) | 2 gates over, worst 204.5, at bank 0's inputs (open) | `avu-eco-19`, `make antenna-strict-avu` |
| Top static IR drop | at most 1.5% | 0.17% on VDD and VSS | `avu-eco-19` |
| Top DRC and LVS | clean, clean | clean, clean | `avu-eco-19` |
| Top strap and via currents | within the technology LEF's DC limits | 13.7% of the limit at most | `avu-eco-19`, `make em-avu` |
| Top scan shift, TopMetal2 spacing | all chains, no miss | 8 chains pass, TM2 passes | `avu-eco-19` |
| Top power, typical corner, workload, with the four clusters | reported | 107.1 mW; the SRAMs' share was 36.1 mW in the split taken on `avu-eco-11` | `avu-eco-19` |

Power and IR figures rest on the kit's SRAM Liberty at each corner. Power is taken at the typical corner on the bench's workload, with every cluster at cluster 0's activity.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table, the RTL of both levels, the reference model and the bench, the approved cell list with a cell check at every stage, both levels from synthesis to GDS with a passing sign-off from one clean `make signoff`, scan shift simulation, the four-state reset check, flat timing, the hand-off views of both levels (`make handoff`, whose model check is open), and proofs for the three surviving mutants. The top's closure took four changes of its flow beyond the earlier ones (runs/closure.rst): hold on scan hops is repaired at the capturing register's scan input, so that no hold buffer stands in front of functional loads; the table beat gate and the sample output's port gate sit higher in the tree and the register tree waits one buffer, which balances the port registers; the gaps inside the south bank row are kept free of placed logic; and the repair stage may size cells for setup.

Open:
- The per-layer antenna check (`make antenna-strict-avu`) finds 2 gates at a cumulative ratio of 204.5 against 200 in `avu-eco-19`, both inputs of bank 0. The third attempt, a diode beside each bank input, cleared the banks, but the clean runs of b23a7da and c116b29 left other gates just over the rule: 6 gates, worst 346.0 on the net that the repair stage left (`avu-eco-20`), and 8 gates, worst 205.8, the rest at 200.1 to 200.5 (`avu-eco-21`). Earlier attempts: diodes beside every cluster input at the top (18 gates, worst 249.5 in `avu-eco-15`), and the cluster's own diodes at its input gates and SRAM inputs. The sign-off's own antenna check passes on `avu-eco-19`.
- `make check-models` failed its bound of 0.05 ns on the paths into the clusters with the views of `avu-eco-19` (up to 0.519 ns pessimistic). The causes were found and fixed in c116b29: the flat group left out clock-gate enables, the views gave each check one value at the slowest transition, and the shift mode's case analysis removes checks that the func views keep. Run by hand with c116b29's scripts and views on the build of `avu-eco-19`, every group, mode and corner agrees within 0.020 ns. A whole `make handoff` with them waits for the clean run of a8178f5.
- The clean runs repeat each other byte for byte through detailed routing, but a repair stage that runs one more command (the setup step of a53f89a, which found nothing to repair) placed its hold buffers differently, so the final databases of 811c983 and a53f89a differ by a few cells (hold +0.037 against +0.034 ns).

## Release 1.0

Release 1.0 is the layout of `avu_cluster-route-16` and `avu-eco-19`, built by `make signoff` from a clean checkout of commit a53f89a. Its figures of record are those of commit c984977, since `runs/signoff.csv` now holds those of the later flow. Both levels are signed off: `signoff run --release` ended in SIGNOFF PASS for `avu_cluster` (30 checks passed) and for `avu` (31 checks passed, the lock compared) on that build, from a checkout of commit c984977, which adds only the pending list and the figures of record to a53f89a. The commits after it change the documents, the records and one bench case (`corners`, which now also catches the select-pointer mutant), and no file that the layout is built from. The per-layer antenna check, which is the project's own and not part of the sign-off, stays open with 2 gates at 204.5 against 200 (see above). `make handoff` builds the hand-off views of both levels from that build, and its model check stays open on the paths into the clusters (see above). The git tag `v1.0` marks the release commit.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the sample input buffer's equivalence proof and the surviving mutants' proofs, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed` and took about 18 minutes on 15 cores.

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
