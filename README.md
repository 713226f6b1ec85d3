# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level layout](runs/avu_routed.png)

The picture shows the top's cells in the final database of run `avu-eco-22` (the run of record, [runs/closure.rst](runs/closure.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge, standard cells coloured by unit. The gaps between the south row's banks hold only buffers.

## Status

Every run is recorded in `runs/runs.rst` and `runs/closure.rst` with the commit of its flow, and each figure below names its run.

The signed-off release is still release 1.1, the layout of `avu_cluster-route-20` and `avu-eco-22` from one `make signoff` of a clean checkout of commit a8178f5. Both levels ended that run in SIGNOFF PASS (29 and 30 checks passed), and `signoff run --release` on its build passed for both (30 and 31 checks, commit 2baf65d). Of the project's own checks in that run, all passed except the per-layer antenna check (6 gates at 200.1 to 200.5 against 200). The table below gives that run's figures, and `runs/signoff.csv` holds them.

The RTL and flow of this commit are not those of release 1.1. They are the flow of release 1.2 (spare cells, a metal-programmable `REVISION` register, decap cells) with RTL repairs and top-level flow changes on top. A channel without a sample repeats the previous period's value at every tap that reads it, also where taps wrap round a short buffer and where a four-word buffer's next sample would take the copy's source. The copies of missing samples start at the advance, take only bank cycles that the gathers leave free at one every three cycles, and sample writes wait for them, so a 64 x 64 frame meets 600 cycles after a loaded period with channels missing (588 cycles with 16 and with 64 missing, 617 and 953 on d0ef766). Commit e6c93c2 closes sample input in every cycle in which a copy may start, from registers alone, since `sample_in_ready` had waited on a path through the bank arbiter and back that was the worst path after the clock tree in the top's trials. Commit c4498cc registers the address generators' compare of the tap offset with the pair's start offset, which was the last worst path of the top's global-route repair. `reg_ack` is masked by the synchronized reset in test mode. The RTL's 17 assertions are back, enabled from each domain's first reset, and the register port's handshake checks stop when `rst_reg_n` falls. Commit 8899229 took the address generators' back offsets from their tap offsets (256 registers and 1,599 cells fewer), and commit 85b45ce added 1,200 cells for the repaired copies: the top's synthesis had 27,656 cells on 85b45ce, 27,702 on e6c93c2 and 27,853 on c4498cc (1,082,164 um2 with macros, the 32 registered compares included). The cluster, whose RTL is unchanged, was built again by this flow (`avu_cluster-route-23`) and signed off: SIGNOFF PASS with 28 checks passed, setup +0.709 ns, hold +0.089 ns. Its figures in `runs/signoff.csv` were renewed from that build with `--record` on commit 85b45ce (e2839d8), since the workload run now ends with two loaded periods (power 21.775 mW). The top has no routed layout and no sign-off on this RTL: none of its trials on the repaired RTL reached a global route that closes. The nearest, `avu-grt-67` on f5f1db1 with a die 5.2% over the area goal (2,710 x 2,080 um), met setup and hold after the tree and overflowed 475 times in its first route, and its repair stopped at -1.153 ns on the address generators' redirect of pending copies; at the goal's outline the first routes of this session overflowed 34,184 times and more (`avu-grt-62`, `avu-grt-65`). The nearest, `avu-grt-49` on a die over the area goal, ended its repair at -0.941 ns; at the goal the best, `avu-grt-53` on commit 8899229, had 704 overflows in its first route and its repair rounds lost ground (-9.051, then -17.120 ns). On shorter clusters that gave the strip 117 um more height, the top on 85b45ce overflowed 1,580 times (`avu-grt-57`), and the others at the goal overflowed 7,663 to 45,621 times or stopped before routing (runs/closure.rst, The top at the area goal).

`make signoff` of a clean checkout of 6bf910c stopped in the top's placement with `FLOW FAIL no room in the row at 1504.44 um for fixed spare cells near 138.589 um`. A spare group seeded just below bank 1's halo took a row that the halo cuts to a 73 um stub west of the bank, and its line ran off the stub's end. Commit 5dd169d places each line of a group on the free span of its row that lies nearest the seed, in the pair of rows within eight rows of the seed whose lines lie nearest it. `tests/spares` (in CI) places groups on a small block with a cut row and fixed registers. It fails two of its cases on the spare script of 6bf910c and passes on 5dd169d, and a scratch placement of the top at the area goal now passes the stage (`avu-place-15`). A clean `make signoff` of 5dd169d (`avu_cluster-route-24`, `avu-eco-24`) rebuilt the cluster, which ended in SIGNOFF PASS (30 checks passed, the record compared within its tolerance, setup +0.709 ns, hold +0.089 ns) with its scan shift, spare check (95.9 um, groups within 8.2 um) and strap currents passing. It took the top through placement (-0.261 ns) and the clock tree (-1.953 ns setup, hold +0.032 ns at the fast corner), and the spare check on the tree's database passes (109.3 um, groups within 7.6 um). The top's first global route at the area goal overflowed 38,350 times (17,339 horizontal, 21,011 vertical), and its routes read -39.184 ns of setup and -4.279 ns of hold before repair. The run was still in its first repair round when this commit was written, so `make signoff` of this commit gives no sign-off of `avu` and cannot give one at the goal's outline (see Open below). The pending list is locked, so this miss stands here and in `runs/closure.rst` rather than in `signoff/pending`.

The bench's samples run now issues a CLEAR with the history flag and no slots, followed by a 64-tap FRAME without clear or advance (7fe153f). No earlier run issued one, so a sequencer fault that read bit 33 of the operation in place of the history flag when choosing to run a CLEAR passed every run in CI; with the new step it fails the bench at result 512. The RTL is unchanged since c4498cc.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles (`avu-eco-22`); on the RTL of c4498cc 588 cycles with 0, 3 and 64 channels of the period missing and after loaded periods with 16 and 64 missing (bench, `bench_frame_cycles` 588; 617 and 953 on d0ef766) | `avu-eco-22`, a8178f5; bench on c4498cc |
| Bench runs on RTL | all pass | 16 of 16 bench items (`avu-eco-22`); 16 of 16 on cf52a2b, whose samples run holds the history-only CLEAR | `avu-eco-22`; CI of cf52a2b |
| Coverage, in CI | 90% lines and branches | top 99.3% and 97.6% (99.6% and 98.7% on cf52a2b), cluster 100% and 100% | `avu-eco-22`, `avu_cluster-route-20`; CI of cf52a2b |
| Mutants (all, control) | 26 of 30 and 14 of 20 | top 30 of 30 and 20 of 20 on commit cf52a2b (19 of 20 in `avu-eco-22`), cluster 30 of 30 and 18 of 20; the cluster's two control survivors proved unreachable | CI of cf52a2b, `avu_cluster-route-20`, `tests/formal/mutants/run.sh` |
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

Closed in release 1.1: the specification, interface and integration notes (`doc/`), the review table, the RTL of both levels, the reference model and the bench, the approved cell list with a cell check at every stage, both levels from synthesis to GDS signed off by one clean `make signoff`, scan shift simulation, the four-state reset check, flat timing, the hand-off views of both levels with their model check (`make handoff`), and proofs for the surviving mutants, of which the two of the cluster remain (the bench now catches the third).

Release 1.2, by item (Specification: Metal revision, Spare cells, Power; Integration notes: Decoupling, Metal-only ECOs, Hand-off views; `runs/closure.rst`):

| Item | State | Run |
|---|---|---|
| Spare groups, 2% of the cell area, every logic cell within 110 um of a group | in the flow and checked (`make check-spares-LEVEL`); the cluster passes at 95.9 um, 2.01%, groups within 8.2 um; the top's lines take the free span nearest their seed since 5dd169d, and its check on the clock tree's database passes at 109.3 um, groups within 7.6 um | `avu_cluster-route-22`, `avu_cluster-route-24`; top at global route 93.5 um (`avu-grt-47`), at the tree `avu-eco-24` |
| `REVISION` register at 0x06 from tie pairs, RTL parameter, model, bench | done; the bench checks it at revisions 0, 1 and 0xA5 in CI, and the spare check compares the layout's revision with the RTL's | CI of 47d0952 |
| Decap cells | placed in the cluster before detailed routing (1,685 cells, 47.32 pF typical) and at the top in the final stage; the kit's DRC deck finds no M1.b marker with decap cells as fill or before routing, and the sign-off's LVS passes on both | `avu_cluster-decap-1`, `avu_cluster-decap-2`, `avu_cluster-route-22` |
| Fresh review of the specification's changes | rows T1 to T11 in the design review, acted on before the full run | |
| Per-layer antenna check | a fourth attempt, a stage driven by the check's own list of gates, cleared all 6 gates of release 1.1 | `avu-antenna-1` on a copy of `avu-eco-22` |
| Antenna figures in both abstracts | done; the top's antenna check now sees the cluster's pins | view step on the builds of release 1.1 |
| Hold at the slow corner | cause traced (the resizer's withdrawn trial buffer left a net on a placement estimate), hold buffers at the capturing register fixed it: sign-off hold +0.114 (slow), +0.057 ns (fast) | `avu-hold-3` on a copy of `avu-eco-22` |
| Same-shape pair in the top's step before global routing | gone; `duplicates` now lists other pairs, added by release 1.2 (see below) | |
| Metal-only ECO stage with its `[frozen]` configuration | written; on the cluster of release 1.2 a spare-cell edit rerouted only the group's two tie nets and the frozen check passed (9 of 9); revision 1 was not tried on a top of release 1.2, since none closed | `avu_cluster_metal-1` on the build of `avu_cluster-route-22` |
| Release 1.2 signed off at both levels | open: the cluster is signed off (`avu_cluster-route-23`, and in the clean run of 5dd169d `avu_cluster-route-24`); the top's first global route overflows at the area goal, and over it its repair does not converge | `avu-eco-23`, `avu-grt-51` to `avu-grt-68`, `avu-eco-24` |
| Frame budget with missing samples | repaired in the RTL: the advance copies nothing ahead of the first tap, every tap that reads a pending copy's target reads the word one period back, and the copies start at the advance in bank cycles that the gathers leave free, at one every three cycles; the workload measures frames with 0, 3 and 64 channels missing and after loaded periods with 16 and 64 missing, all 588 cycles, and the locked pending row is not copied | bench on 85b45ce |
| Repeated values on short buffers | every tap that wraps to a pending copy's target reads its source, and sample writes wait for the copies, so a four-word buffer's next sample cannot take the copy's source; `samples` checks an 8-word pair with 64 taps and 4-word pairs, and failed on d0ef766 | bench on 85b45ce |
| Register checks across a reset | the register port's handshake checks and the core's check of the held access stop when `rst_reg_n` falls; `reset_reg` gives up accesses at the first edge after the fall, which failed `host_request_until_ack` on d0ef766 | bench on 85b45ce |
| `reg_ack` in test mode | masked by the register domain's synchronized reset; `tests/reset_mask` (CI) failed before the repair and passes | f8f0ab6 |
| RTL assertions | all 17 restored, each enabled once its domain's reset has been seen at a clock edge; the bench passes with them from random starts | f8f0ab6 |
| Top die area | the floorplan now holds the die to the goal of 5.36 mm2 (2,640 x 2,030 um, 55.7% utilization at the start on 8899229, against the specification's 54%); the 1.2 flow had sized it to 5.47 mm2 | floorplans of `avu-grt-51`, `avu-grt-53` |

Open:
- `make signoff` gives no sign-off of `avu` on this commit. Its clean run on 5dd169d passes the top's placement and clock tree, and its first global route at the area goal overflowed 38,350 times with -39.184 ns of setup on the routes (`avu-eco-24`). The best figure of any trial is 475 overflows and -1.153 ns after repair, on a die 5.2% over the goal (`avu-grt-67`, not a clean run). The area goal and a routable top have not been met together, and the limit is not eased. The top on the RTL of this commit has no routed layout and no sign-off, and the per-layer antenna row stays pending. At the die's area goal the top's global placement runs at a uniform density of 0.89 to 0.99 (0.85 and 0.94 on 8899229), the tree stage's buffers find no room in the strip, and gates and buffers land across the south bank row. Trials at the first global route: `avu-grt-49` (dcd872b, on a die over the goal) 31 overflows and -0.941 ns after five rounds; `avu-grt-50` 777 and -4.025 ns; `avu-grt-51` (the die at the goal) congested, not finished; `avu-grt-52` (smaller bank channel) 45,621; `avu-cts-38` and `avu-cts-39` (no cell padding) failed legalization in the tree stage; `avu-grt-53` (8899229, fewer registers) 704 and -17.120 ns after two rounds; `avu-place-11` crashed in OpenROAD's repair_design; `avu-grt-54` (sample output port in the middle channel) 24,186; `avu-grt-55` (5 um halo above the clusters) 7,663. A diagnostic run over the area goal (`avu-grt-56`, 2,660 x 2,040 um) had 902 overflows and repair rounds that converged to -1.226 ns on the sample output port, not to zero. On 85b45ce, clusters at 0.60 utilization (`avu_cluster-grt-25`, 117 um lower, but 180 overflows and -1.677 ns in the cluster itself) gave the top 34% more free area, and its first route overflowed 1,580 times over the south bank row (`avu-grt-57`); at 0.56 the cluster read -0.409 ns after its repair (`avu_cluster-grt-26`). What limits it: about 800 nets cross the south bank row, and where the placer puts the units behind them decides whether the row's east half overflows; more area for the strip let the placer spread them and made it worse. Two probes at that did not move them: a placement region, which the installed placer ignores, and the address generators' issue registers fixed below their banks (`avu-place-12`, 964 nets across the row against 802). The bank channel has room left and the strip has none, so the placer fills the channel with groups of the strip's units. Later trials (runs/closure.rst, The top on the RTL of e6c93c2) found three causes and mended them in the RTL and the flow: the `sample_in_ready` path through the bank arbiter (e6c93c2), series of up to 30 single-load buffers left by setup repair (removed after each repair, 11382bc: the tree's total negative slack in one trial from -1,103 to -105 ns), and the tree stage's legalization moving gates of the full strip over the south row (held to 150 um up or down, ac2c5c4 and f5f1db1: nets across the row after the tree 1,226 to 882 at the goal). At the goal the first routes still overflowed 34,184 times (`avu-grt-65`). Diagnostic dies without the cap gave 961 overflows at 50% (`avu-grt-66`, -2.627 ns after repair) and 475 at 46% (`avu-grt-67`, 5.2% over the goal, repair between -1.142 and -1.417 ns on the address generators' redirect of pending copies). The committed flow still holds the die to the goal. The next step is to shorten the redirect path in the RTL and judge it on the larger die, after which the area goal would stay open in `signoff/pending` with its figure. None of these trials is a clean run: they ran in scratch clones with settings edited there and stages copied from other builds.
- The top of release 1.2 does not close. Its first global route overflowed 245 times over bank 7 and the gap west of it, and the repair rounds ended at -4.107 ns, on paths inside the sample input buffer whose nets the router had sent around the crowded crossing of the south bank row. The same flow on the same netlist with the cluster views of release 1.1 met -0.037 ns with 81 overflows (`avu-grt-47`). The `REVISION` register changed the top's synthesized netlist throughout, and the placements of the new netlist have made the strip's east end and the crossing of the south bank row overflow in seven of nine trials. Three fixes went into the flow (the gap beside the south row blocked outright from the clock tree on, spare groups fixed on two rows, the logic placed again around them), and a fourth (no groups near the corridor) was dropped. What limits it: the crossing of the south bank row has little spare capacity, and the top's global placement decides whether it is overrun.
- `duplicates` lists pairs that release 1.2 added: the report parsing of the antenna stage and of the per-layer check, the output writing of the metal-only ECO stage and of the final stage, and two distance loops in the spare seeding. They were left as run, so that the flow of the clean run stays the flow of this commit.
- The per-layer antenna check of release 1.1 stays open in `signoff/pending` until a release with the new stage is signed off.

## Release

Release 1.2 has not been made: its flow is in this commit, its cluster is signed off by the clean run of c3198db, and its top does not close (see above). No tag `v1.2` exists.

Release 1.1 is the layout of `avu_cluster-route-20` and `avu-eco-22`, built by `make signoff` from a clean checkout of commit a8178f5. Both levels are signed off: that run ended in SIGNOFF PASS for both, and `signoff run --release` on its build, from a checkout of commit 2baf65d, ended in SIGNOFF PASS for `avu_cluster` (30 checks passed) and `avu` (31 checks passed, the lock and the record compared). The commits after a8178f5 change only the documents, the records, the pending list's text, the layout picture and the figures of record, which now come from `avu-eco-22` itself. `make handoff` on that build builds the views of both levels and passes its abstract and model checks. The per-layer antenna check, which is the project's own and not part of the sign-off, stays open (see above). The git tag `v1.1` marks the release commit.

Release 1.0 (tag `v1.0`) was the layout of `avu-eco-19` from commit a53f89a, with the figures of record of commit c984977. Its per-layer antenna check left 2 gates at 204.5, and its cluster views missed the model check's bound on the paths into the clusters.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and coverage of both levels and the mutants of the top's bench, the sample input buffer's equivalence proof and the surviving mutants' proofs, the cluster flow through placement with its cell, supply, macro, constraint and floorplan checks, the early sign-off of both levels, the top's synthesis with its cell check, the FMA unit test, the bench's register run at metal revisions 1 and 0xA5, the model's self-test, the case-file check, the four-state reset check, the reset mask check of `reg_ack` and the spare placement test. It ends with a line `N passed, N failed`. On a fresh clone of commit cf52a2b with an empty HOME, `tests/ci.sh` with THREADS=4 gave 17 passed, 0 failed in 19 minutes, beside a clean `make signoff`. The commits after cf52a2b change only documents and run records.

`make signoff` rebuilds both levels from a clean checkout and runs the whole sign-off of both and the project's own checks: scan shift through every chain, strap and via currents, the floorplan and congestion checks, the spare-cell check of both levels, TopMetal2 wide-metal spacing, the per-layer antenna check, flat timing and the bank data output report. At the top, the per-layer antenna check also judges the repair stage's layout before fill, a diode is placed beside each gate that it lists, and the final stage reads that database (`make antenna-avu`). The cluster's checks run beside the top's flow, every check runs once both levels are built, and the target fails at the end if any failed. `make handoff` then builds the hand-off views of both levels in `build/handoff/` and checks the cluster's timing models against flat timing.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `handoff-LEVEL` and `scan-sim-LEVEL` for `LEVEL` = `avu_cluster` or `avu`, `make check-models`, `make flat-timing`, `make check-congestion-avu`, `make tm2-avu`, `make antenna-avu`, `make antenna-strict-avu`, `make bank-outputs-avu`, `make em-LEVEL`, `make unit-cells-LEVEL`, `make count-cells-LEVEL`, `make check-spares-LEVEL`, and `make metal-LEVEL` for a metal-only ECO on a level's final database (Integration notes, Metal-only ECOs). `build/` is the work folder, and every stage saves its database there. Each level's flow runs at a fixed thread count (cluster 4, top 8).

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
