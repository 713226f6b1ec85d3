# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in the final database of run `avu-eco-22` (the run of record, [runs/closure.rst](runs/closure.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit. The gaps between the south row's banks hold only buffers.

## Status

Every run is recorded in `runs/runs.rst` and `runs/closure.rst` with the commit of its flow, and each figure below names its run. The figures of record come from one `make signoff` of a clean checkout of commit a8178f5 (runs `avu_cluster-route-20` and `avu-eco-22`), whose flow is the flow of this commit.

Both levels are **signed off** by that one run: `avu_cluster` ended in SIGNOFF PASS (29 checks passed) and `avu` in SIGNOFF PASS (30 checks passed), with the lock, the record and the pending list of that commit. That commit's figures of record were written from the build of `avu-eco-21`, whose flow differs only in the repair stage's further antenna rounds. `signoff run --record` on the build of `avu-eco-22` then passed (30 checks) and wrote the figures in `runs/signoff.csv`, which differ from those in the fifth digit. `signoff run --release` on the same build ended in SIGNOFF PASS for both levels (30 and 31 checks passed, commit 2baf65d, whose sign-off files are those of a8178f5).

Of the project's own checks in that run, all pass except the per-layer antenna check, which finds 6 gates at a cumulative ratio of 200.1 to 200.5 against 200, so the `make signoff` target itself exits with an error. That miss stands in `signoff/pending` after three attempts (see below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | `avu-eco-22`, a8178f5 |
| Bench runs on RTL | all pass | 16 of 16 bench items | `avu-eco-22` |
| Coverage, in CI | 90% lines and branches | top 99.3% and 97.6%, cluster 100% and 100% | `avu-eco-22`, `avu_cluster-route-20` |
| Mutants (all, control) | 26 of 30 and 14 of 20 | top 30 of 30 and 19 of 20, cluster 30 of 30 and 18 of 20; the three control survivors proved unreachable | `avu-eco-22`, `avu_cluster-route-20`, `tests/formal/mutants/run.sh` |
| Non-approved cell instances | 0 at every level and stage | 0 at both levels and all five stages | `avu_cluster-route-20`, `avu-eco-22` |
| Cluster setup and hold, 8.68 ns, all corners, both modes | no negative slack | +0.848 ns, +0.084 ns | `avu_cluster-route-20` |
| Cluster static IR drop | at most 1.5% | 0.08% | `avu_cluster-route-20` |
| Cluster DRC and LVS | clean | clean | `avu_cluster-route-20` |
| Cluster die area | at most 727,000 um2 (goal) | 726,947 um2 | `avu_cluster-route-20` |
| Cluster cells (synthesis) | limit 1.5 x 36,000 | 16,502 | `avu_cluster-route-20` |
| Top cells of its own (synthesis) | limit 1.5 x 26,000 | 25,030 | `avu-eco-22` |
| Placed cells, top and four clusters | about 85,000 | 37,051 at the top and 4 x 22,977 in the clusters as the sign-off counts them, diodes included and fill aside (128,959); 126,087 without the diodes (`make count-cells-LEVEL`); 90,752 logic cells as the sign-off counts them | `avu-eco-22`, `avu_cluster-route-20` |
| Top die area | at most 5,360,000 um2 (goal) | 5,359,200 um2 | `avu-eco-22` |
| Top global route | no overflow in corridor and channels (R6) | no overflow anywhere in the first route | `avu-eco-22` |
| Top setup and hold, extracted, all corners, both modes | no negative slack | +0.348 ns (func, slow), +0.014 ns (slow) | `avu-eco-22` |
| Top port skew on `clk_core` | at most 0.5 ns | 0.309 ns, none of 526 port registers over | `avu-eco-22` |
| Top clock slew | at most 150 ps (typical) | 107.6 ps | `avu-eco-22` |
| Top SRAM data outputs | within the SRAM's 64 fF | 7.95 fF at most over all 256 | `avu-eco-22`, `make bank-outputs-avu` |
| Flat timing across both levels | no negative slack | passes at every mode and corner: setup +0.348 ns, hold +0.014 ns at worst | `avu-eco-22`, `make flat-timing` |
| Cluster timing views against flat timing | within 0.05 ns in every path group, mode and corner | within 0.020 ns | `avu-eco-22`, `make check-models` |
| Top antennas, sign-off | none over the rule | none | `avu-eco-22` |
| Top antenna ratios on each layer's own connectivity | within the rule (200) | 6 gates over, 200.1 to 200.5 (open) | `avu-eco-22`, `make antenna-strict-avu` |
| Top static IR drop | at most 1.5% | 0.17% on VDD and VSS | `avu-eco-22` |
| Top DRC and LVS | clean, clean | clean, clean | `avu-eco-22` |
| Top strap and via currents | within the technology LEF's DC limits | 12.4% of the limit at most | `avu-eco-22`, `make em-avu` |
| Top scan shift, TopMetal2 spacing | all chains, no miss | 8 chains pass, TM2 passes | `avu-eco-22` |
| Top power, typical corner, workload, with the four clusters | reported | 107.0 mW, of which 86.8 mW in the macros (the four clusters at 17.2 mW each and the eight banks); the SRAMs' share of the whole unit was 36.1 mW in the split taken on `avu-eco-11` | `avu-eco-22` |

Power and IR figures rest on the kit's SRAM Liberty at each corner. Power is taken at the typical corner on the bench's workload, with every cluster at cluster 0's activity.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the review table, the RTL of both levels, the reference model and the bench, the approved cell list with a cell check at every stage, both levels from synthesis to GDS signed off by one clean `make signoff`, scan shift simulation, the four-state reset check, flat timing, the hand-off views of both levels with their model check (`make handoff`), and proofs for the three surviving mutants. The latest changes to the flow (runs/closure.rst): a diode beside every bank input with a logic driver (b23a7da); the cluster's timing views give setup and hold as tables over the pin's transition, the cluster has views of the shift mode, and the model check's group of paths into the clusters ends wherever they end (c116b29); the repair stage runs up to three antenna rounds (42f6f3e); and `runs/signoff.csv` holds the figures of this flow (a8178f5).

Open:
- The per-layer antenna check (`make antenna-strict-avu`) finds 6 gates at a cumulative ratio of 200.1 to 200.5 against 200 in `avu-eco-22`, all inputs of an `xor2` and a `nand2` just below bank 0 at (441, 1800), on two nets that the router's own antenna check passes. Three attempts were made: diodes beside every cluster input at the top (18 gates, worst 249.5 in `avu-eco-15`), the cluster's own diodes at its input gates and SRAM inputs (2 gates, worst 204.5, at bank 0's inputs in `avu-eco-19`), and a diode beside each bank input (b23a7da), which cleared the banks. What limits it: the repair stage places diodes only at gates that `check_antennas` flags, and that check counts a diode joined on any metal, while the per-layer check does not. The sign-off's own antenna check passes.
- `make signoff` therefore exits with an error after both sign-off runs have passed.

## Release

Release 1.1 is the layout of `avu_cluster-route-20` and `avu-eco-22`, built by `make signoff` from a clean checkout of commit a8178f5. Both levels are signed off: that run ended in SIGNOFF PASS for both, and `signoff run --release` on its build, from a checkout of commit 2baf65d, ended in SIGNOFF PASS for `avu_cluster` (30 checks passed) and `avu` (31 checks passed, the lock and the record compared). The commits after a8178f5 change only the documents, the records, the pending list's text, the layout picture and the figures of record, which now come from `avu-eco-22` itself. `make handoff` on that build builds the views of both levels and passes its abstract and model checks. The per-layer antenna check, which is the project's own and not part of the sign-off, stays open (see above). The git tag `v1.1` marks the release commit.

Release 1.0 (tag `v1.0`) was the layout of `avu-eco-19` from commit a53f89a, with the figures of record of commit c984977. Its per-layer antenna check left 2 gates at 204.5, and its cluster views missed the model check's bound on the paths into the clusters.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the sample input buffer's equivalence proof and the surviving mutants' proofs, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the bench's register run at metal revisions 1 and 0xA5, the model's self-test, the case-file check and the four-state reset check. It ends with a line `N passed, N failed`. On a fresh clone of commit bd7e159 with an empty HOME it gave 14 passed, 0 failed in 17.7 minutes on 15 cores, beside other runs.

`make signoff` rebuilds both levels from a clean checkout and runs the whole sign-off of both and the project's own checks: scan shift through every chain, strap and via currents, the floorplan and congestion checks, TopMetal2 wide-metal spacing, the per-layer antenna check, flat timing and the bank data output report. At the top, the per-layer antenna check also judges the repair stage's layout before fill, a diode is placed beside each gate that it lists, and the final stage reads that database (`make antenna-avu`). The cluster's checks run beside the top's flow, every check runs once both levels are built, and the target fails at the end if any failed. `make handoff` then builds the hand-off views of both levels in `build/handoff/` and checks the cluster's timing models against flat timing.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make check-models`, `make flat-timing`, `make check-congestion-avu`, `make tm2-avu`, `make antenna-avu`, `make antenna-strict-avu`, `make bank-outputs-avu`, `make em-LEVEL`, `make unit-cells-LEVEL` and `make count-cells-LEVEL`. `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8).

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
