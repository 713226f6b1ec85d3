# Fling-AVU

Fling-AVU is a four-cluster FP32 audio vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels at eight fused multiply-adds per cycle, and is implemented on IHP SG13G2 with the fab's yield-approved subset of the sg13g2 cells at 115.2 MHz (8.68 ns) at the slow corner. The top level `avu` holds eight 512x32 delay-line SRAMs, the sequencer, crossbar and lane shuffle. The hardened lane cluster `avu_cluster` holds two FMA lanes with their coefficient SRAMs and is placed four times.

![Top-level placement](runs/avu_placed.png)

The picture shows the top's placement (run `avu-place-1` in [runs/](runs/runs.rst)): bank block in the north-west, keep-out in the north-east, the four clusters along the south edge.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size. The cluster is taken through clock tree and routing. Open items are listed in `signoff/pending` and below. Figures come from commit FIGURES_COMMIT unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame of 64 channels x 64 taps | at most 600 cycles | 588 cycles | bench `workload` |
| Non-approved cell instances | 0 at every level and stage | 0 (cluster synthesis to placement, top synthesis to placement) | `avu_cluster-place-1`, `avu-place-1` |
| Cluster placed setup slack, slow corner, 8.68 ns | at least -0.43 ns at placement | +0.78 ns | `avu_cluster-place-1` |
| Top placed setup slack, slow corner, 8.68 ns | at least -0.43 ns at placement | -0.004 ns (stand-in cluster outline) | `avu-place-1` |
| Cluster cells (synthesis) | planned 18,000, limit 1.5 x 36,000 | 16,504 | `avu_cluster-place-1` |
| Top cells of its own (synthesis) | planned 13,000, limit 1.5 x 26,000 | 25,514 | `avu-place-1` |
| Bench runs on RTL | 12 of 12 pass | 12 of 12 | `signoff --only design,bench` |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `signoff --only mutants` |
| Static IR drop per level | at most 1.5% | not measured yet | |
| Full sign-off | SIGNOFF PASS at both levels | not reached | |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels at full size, the reference model and the self-checking bench with its twelve runs, the approved cell list and the per-stage cell check, synthesis, floorplan, power grid and placement of both levels, and the four-state reset check.

Open:
- The cluster's outline (536.64 x 1,357.02 um, derived at 52% of the free area with the narrowest width that the SRAMs and corridor allow) is too tall for the top: the cluster row and the 60 um corridor miss the keep-out line by 94 um. The top was placed with a stand-in outline of the same area (592.32 x 1,229.76 um).
- Clock tree, routing and GDS of the top, and the full `signoff` runs of both levels.
- The project's own sign-off scripts for flat timing, strap currents, TopMetal2 spacing and clock slew.

## Tools

The project needs the installed `signoff` command (the sign-off of record: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME` at run time for RC values and track pitches.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and mutants of both levels, the cluster flow through global placement with its checks, the early sign-off of both levels, the approved-list and floorplan checks, the FMA unit test, the case-file check and the four-state reset check.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `views-LEVEL` and the later stages for `LEVEL` = `avu_cluster` or `avu`, and `make signoff`, which rebuilds every level from a clean checkout and runs the whole sign-off. `build/` is the work folder.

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
