Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) in mode ``func`` at 8.68 ns with 5% derates and 0.26 ns setup uncertainty, hold at the fast corner. Before clock tree synthesis clocks are ideal. Area is the standard-cell area without macros. The records below the table give cause and effect. Figures that rest on the SRAM's Liberty rest on the kit's views of that macro at all three corners, not on an abstract model.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``avu_cluster-place-1``
     - cluster
     - placement
     - +0.778
     - 0
     - -0.609 (ideal clocks)
     - not routed
     - not routed
     - 272,800
   * - ``avu-place-0``
     - top
     - placement
     - -0.364
     - -9.171
     - -0.044 (ideal clocks)
     - not routed
     - not routed
     - about 539,000
   * - ``avu-place-1``
     - top
     - placement
     - -0.004
     - -0.004
     - -0.039 (ideal clocks)
     - not routed
     - not routed
     - about 539,000
   * - ``avu_cluster-route-1``
     - cluster
     - routed, GDS, full sign-off
     - +0.523
     - 0
     - -0.044
     - 0
     - 0 (router), 0 (KLayout deck)
     - 323,654
   * - ``avu_cluster-route-2``
     - cluster
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +0.629
     - 0
     - +0.060
     - 0
     - 0 (router), 0 (KLayout deck)
     - 324,175
   * - ``avu-cts-1``
     - top
     - clock tree
     - -3.557
     - -69.339
     - -0.223
     - not routed
     - not routed
     - 675,185
   * - ``avu-cts-2``
     - top
     - clock tree (west column on its own branch)
     - -1.441
     - -18.827
     - +0.032
     - not routed
     - not routed
     - 40,723 cells
   * - ``avu-grt-1``
     - top
     - global route, stopped
     - -13.93 (one detoured net)
     - not read
     - -4.34
     - 5,811
     - not routed
     - 43,108 cells
   * - ``avu_cluster-route-3``
     - cluster
     - rebuilt from the clock tree on the current flow, GDS, full sign-off: SIGNOFF PASS
     - +0.664
     - 0
     - +0.061
     - 0
     - 0 (router), 0 (KLayout deck)
     - 324,190
   * - ``avu-cts-6``
     - top
     - clock tree (tie cells before placement)
     - -0.183
     - -0.531
     - -0.012
     - 253,145 (diagnostic)
     - not routed
     - 3,325 hold buffers
   * - ``avu-cts-7``
     - top
     - clock tree (bank channel at 54%, west column open)
     - -0.561
     - -7.444
     - -0.085
     - 37,477 (diagnostic)
     - not routed
     - 4,800 hold buffers
   * - ``avu-cts-9``
     - top
     - clock tree (west column below 700 um blocked through placement)
     - -0.093
     - -0.229
     - +0.036
     - 39,185 (diagnostic)
     - not routed
     - 3,589 hold buffers
   * - ``avu-cts-11``
     - top
     - clock tree (tie cells shared, sg13g2_buf_8 roots on gated trees, die from the core area)
     - -0.059
     - -0.116
     - +0.040
     - 1,674 (diagnostic), 457 (flow, 30 rounds)
     - not routed
     - 601,958 (3,314 hold buffers)
   * - ``avu-grt-4``
     - top
     - global route with setup repair, no hold or antenna repair
     - -5.001 (estimated)
     - not read
     - -2.849 (estimated)
     - 457 before repair
     - not routed
     - 618,868 (with 672 diodes)
   * - ``avu-route-1``
     - top
     - routed, GDS, full sign-off
     - -7.548
     - -878.3
     - -1.560
     - 457 before repair
     - 4,559 (router)
     - 618,868
   * - ``avu-cts-14``
     - top
     - clock tree (60 um bank gaps, 16 pocket rows)
     - -0.074
     - -0.330
     - +0.038
     - not routed
     - not routed
     - 3,251 hold buffers
   * - ``avu-grt-6``
     - top
     - global route with setup repair (Metal4 over the banks taken out)
     - -2.109 (estimated)
     - -9.012 (estimated)
     - -0.329 (estimated)
     - 59 before repair
     - not routed
     - not read
   * - ``avu-route-2``
     - top
     - routed, GDS, full sign-off
     - -4.256
     - -240.2
     - -0.254
     - 59 before repair
     - 143 (router)
     - 613,692
   * - ``avu-eco-1``
     - top
     - repair stage on ``avu-route-2``, rerouted
     - -2.958 (flow's report)
     - -34.7
     - -0.026
     - not read
     - 171 (router)
     - not read
   * - ``avu-route-3``
     - top
     - ``make signoff`` from a clean checkout, full sign-off
     - -3.103
     - -310.8
     - -0.629
     - 60 gcells before repair
     - 106 (router)
     - 613,540
   * - ``avu-route-5``
     - top
     - routed, GDS, full sign-off
     - -2.234
     - -246.5
     - -0.583
     - 753 before repair, none in corridor and channels
     - 3 (router), 0 (KLayout deck)
     - 622,664

avu_cluster-place-1
-------------------

The first placement of the cluster at full size, on the real RTL. Synthesis gave 16,504 instances with 2,011 flops and 32 clock gates and no non-approved cell. Scan replacement took the standard-cell area from 230,485 to 259,675 um2. The outline was derived at 52% of the area that the two SRAMs and their 10 um halos leave free, with the narrowest width that the SRAMs and a 76.8 um corridor for lane 1's signals allow: a die of 536.64 x 1,357.02 um. Utilization of the free area was 0.523 at the start and 0.549 after placement.

The worst path is the FMA's stage-5 rounding increment, a ripple chain of about 31 cells::

    g_lane[0].u_lane.u_fma.stage4_normalized[52] -> g_lane[0].u_lane.fma_result[9]
    arrival 7.285 ns, required 8.063 ns, slack +0.778 ns

Hold with ideal clocks was -0.609 ns from ``lane_operand`` to the coefficient SRAM's ``A_DIN``, because the SRAM needs 0.687 ns of hold and the port's minimum delay is 0 ns. This was left to hold repair after the clock tree.

avu-place-0 and avu-place-1
---------------------------

The top's die was derived from the measured areas: top cells after scan replacement 479,669 um2 at 54% (888,276 um2), the four clusters with 20 um halos and the eight banks with 5 um halos, over the 11/12 of the die that the keep-out leaves, at 1.3 to 1. That gives 2,620 x 2,010 um and a keep-out of 655.36 x 671.88 um from x 1,964.64 and y 1,338.12.

With the cluster's outline of ``avu_cluster-place-1`` the cluster row ends at y 1,372.14, so the row and the 60 um corridor miss the keep-out line by 94.0 um. The row does fit in width (313 um spare). The top was therefore placed with a stand-in cluster of the same area, 592.32 x 1,229.76 um, which leaves 33 um of height and a 93 um corridor, together with the real cluster's timing views.

In ``avu-place-0`` the worst path ran from ``sample_out_ready`` to ``u_sample_out.port_valid`` through a chain of 17 ``rebuffer`` buffers (2.1 ns) that repair had left behind, because the placer legalized channel logic up to 1.25 mm away from the channels. ``avu-place-1`` added eight rows at the bottom of each channel, under the cluster halos' line, for the port logic. The longest legalization move fell to 557 um and WNS to -0.004 ns::

    sample_out_ready -> sample_out_data[22]
    4.8 ns input budget, 0.73 ns of wire from the pin, 2.1 ns of logic in 9 cells

``sample_out_ready`` drives the load enable of the 38 output registers directly, so most of that logic is enable buffering.

avu_cluster-route-1
-------------------

The cluster of ``avu_cluster-place-1`` was taken through scan stitching (four chains), clock tree, global and detailed routing, fill and GDS, and the whole ``signoff`` run. Routing ended with no router violation, and the kit's KLayout DRC and the LVS check passed. The run gave SIGNOFF FAIL on these items:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - gatesim, power, ir
     - could not run
     - the netlists had their bus ports split into single bits by synthesis
   * - equiv, rtl
     - 2,002 registers differ
     - scan replacement was not declared to the check as an inserted change
   * - slack
     - hold -0.044 ns at the fast corner
     - hold margin of the repair too small
   * - electrical
     - one pin, 0.607 ns slew against 0.595 ns
     - an SRAM data pin at the slow corner
   * - record
     - could not run
     - no recorded figures yet

This outline is replaced in the next cluster run by a wider one of the same area, so that the row fits below the top's keep-out.

avu_cluster-route-2
-------------------

The cluster was rebuilt from synthesis with four changes, each from a failure of ``avu_cluster-route-1``. Synthesis no longer splits bus ports, so the gate-level, power and IR checks can read the netlists. Output port buffers are inserted after the clock tree, because placement had removed them. The hold margin of the repair went from 0.05 to 0.12 ns and the slew and capacitance margins from 10% to 20%. The outline is capped in height, so that the row and its corridor fit below the top's keep-out: 589.92 x 1,232.28 um at the same area. The scan flops are declared to the equivalence checks as inserted after synthesis.

The clock tree added 857 hold buffers, mostly in front of the coefficient SRAMs' address and data pins, which need about 0.7 ns of hold and come from the cluster's input pins. Global route with layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 left 259 overflow in the corridor east of the SRAMs. With 0.5, 0.4, 0.15 and 0.15 it left none.

The whole sign-off run then gave SIGNOFF PASS, with these figures (``runs/signoff.csv``)::

    setup slack 0.629 ns, hold slack 0.060 ns (func, all corners; shift 41.95 and 0.095 ns)
    power 17.0 mW, IR drop 0.09%, clock skew 0.293 ns, port skew 0.138 ns
    coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20
    die 726,947 um2, cell area 324,175 um2, 0 router and 0 DRC markers, LVS clean

The stricter antenna deck of ``signoff help closing`` and the density rules were not run. ``tests/em/strap_currents.py`` held every supply strap and via of the run's IR analysis to the technology LEF's DC limits, taking the narrowest wire of each layer and one cut per via: the worst is 12.7% of its limit (VSS, Via1 to Via4). The 1,328 segments inside the SRAMs' own Metal4 pins are reported and not held to a limit.

avu-cts-1 and avu-grt-1
-----------------------

The top was placed again with the reshaped cluster's routed views, scan-stitched (chains 4 to 6 with 1,526 to 1,527 flops, chain 7 with 71) and given a clock tree. Placement met timing (WNS -0.042 ns). After the tree, setup missed by 3.557 ns at the slow corner::

    clk_core skew 1.86 ns, latency 1.09 to 3.51 ns
    latest sinks: port registers in the channel pockets at the south edge
    worst path: the frame_cycles counter, with about 10 hold buffers in its carry chain

The register tree is one balanced tree across the die, so every sink follows the slowest branch, the south-edge pocket registers. Hold repair at the fast corner then put 4,578 buffers in, 300 of them behind input ports (R10), mostly behind the south-edge sample ports, whose pocket registers are clocked about 0.5 ns after the mean arrival that the port budgets count from.

Global route was stopped after 31 minutes without converging. It left 5,811 overflow, of which 62 gcells lie in the west end of the corridor to cluster 3 (Metal3 at 77% and Metal5 at 90% of their tracks) and 7 in channel 0, so R6 is not met. Detailed routing was not started. The next attempt must give the pocket and cluster clock pins their own early branch or move the port registers into the strip, and widen the corridor or move lane buses off Metal3.

Checks seen failing
-------------------

Every check that the project writes was run once on a bad input made for the purpose, in a build folder, and failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/check_cells.tcl``
     - an ``sg13g2_mux4_1`` inserted into the netlist
     - exit 1, the cell named with its count
   * - ``flow/approved_cells.tcl``
     - a missing Liberty, and the SRAM's Liberty in place of the cells'
     - exit 1, and exit 1 with "rules matched no cell"
   * - global placement checks
     - a port name that matches nothing, output delays removed, one SRAM moved onto the other, ``VDDARRAY!`` disconnected
     - exit 1 in each case, naming the port, the 64 unconstrained endpoints, the overlap and the pin
   * - ``flow/check_floorplan.tcl`` (cluster)
     - ``lane_result[63]`` moved to the east edge
     - exit 1, "not on the north edge"
   * - ``flow/avu/check_floorplan.tcl``
     - a cell in the keep-out, channels of 29.84 and 49.84 um, a bank turned to R0, south pins outside their channel, a TopMetal2 spacing violation
     - exit 1, each named
   * - ``flow/avu/check_congestion.tcl``
     - the real overflow of ``avu-grt-1``
     - exit 1
   * - ``tests/fma/run.sh``
     - FMA with ties rounded up, and with the old subnormal-grid flush
     - 16,714 and 3,960 failures
   * - ``tests/xcheck/run.sh``
     - ``op_ready`` without its reset gating, and the queue level without reset
     - 8 and 46,034 failures; the real RTL also failed it once (a register request taken before the register side's reset), which was fixed
   * - ``tests/scan/scan_shift.sh``
     - one scan connection cut in chain 2
     - 244 mismatches, exit 1
   * - ``model/gen_cases.py --check``
     - an edited case file, and a missing one
     - exit 1
   * - ``flow/flat_timing.tcl``
     - a missing top SPEF, the cluster's SPEF as the top's, a top SPEF with 200 nets removed, the SRAM Liberty missing, hold checks removed from the SDC
     - exit 1 in each case, naming the SPEF, the 199 unannotated drivers, the unlinked design and the missing report section
   * - ``tests/tm2/tm2_spacing.py``
     - a strap moved to 4 um from its neighbour over 60 um, a 10 um line at 4.9 um, a 4 um line at 4 um from a strap, a GDS without TopMetal2, a truncated GDS
     - exit 1 with the three violations (and none for lines at exactly 5.0 um, a run of exactly 50 um, or two 4 um lines at 3 um), exit 2 for the bad files
   * - ``model/gen_cases.py`` (new corner and fma cases)
     - a CLEAR case where a second slot reads zero, an fma addend that is not exact
     - exit 1 in each case
   * - ``tests/em/strap_currents.py``
     - the cluster's supply currents scaled by 20
     - "225252 passed, 505 failed", exit 1
   * - ``tests/ci.sh``
     - the top's synthesis step without the cluster's views
     - "11 passed, 1 failed", exit 1
   * - ``tests/antenna/strict_antenna.py``
     - the report of the strict deck on the GDS of ``avu-route-2``, a report with an unknown category, a missing GDS, a one-second time limit
     - "378 gates at a cumulative ratio of 200 or more, worst 2385.8", exit 1, and exit 2 for the others

avu-cts-2
---------

The arrivals of ``avu-cts-1`` were read by region. The channel pockets hold one register only, so they were not the cause. About 580 registers of the queue, descriptors, sample input and address generators stand in the column west of cluster 0, from y 0 to 1,250 um. On the one register tree they stretched its box over the whole die, so the root and the upper branch points fell into the channel between clusters 1 and 2, and half of the tree ran down a channel and back up. Registers side by side at the west end of the strip hung on different halves: ``frame_cycles[15]`` arrived at 2.76 ns and ``frame_cycles[16]`` at 3.51 ns. Hold repair then put 10 to 15 buffers (about 1.8 ns) into the carry chains of the frame and stall counters, which set the setup miss::

    frame_active -> frame_cycles[28], launch 3.21 ns, capture 2.47 ns, slack -3.557 ns

``flow/avu/pre_cts.tcl`` now puts every clk_core load below the top of the cluster row (161 registers and 8 clock gates) on a driver of its own before the tree is built, halfway up the loads' span, so that the register tree covers only the strip and the bank block. Only the clock-tree stage was run, in a copy of the build folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``avu-cts-1``
     - ``avu-cts-2``
   * - Slow setup WNS / TNS
     - -3.557 / -69.339 ns
     - -1.441 / -18.827 ns
   * - Fast hold WNS
     - -0.223 ns
     - +0.032 ns
   * - Hold buffers
     - 4,584
     - 3,007
   * - Latency spread of the frame counter
     - 2.74 to 3.51 ns
     - 2.35 to 2.61 ns

The remaining misses all start at ``sample_out_ready``, a south pin in channel 2, and end in the result registers in the strip, about 1,250 um further north, within the 4.8 ns input budget. The worst is -1.36 ns. The two first-level buffers of the west column's tree drive 16 loads each, over the fanout limit of 8. With the driver at the loads' centroid instead, the result was worse (-1.624 ns, 3,808 hold buffers). The next step is a port register for ``sample_out_ready`` near its pin, or the sample ports moved closer to the strip, and a tree for the west column that keeps to the fanout limit.

avu-grt-d1 to avu-cts-8: congestion and the placement of the port logic
------------------------------------------------------------------------

A diagnostic global route of ``avu-cts-2`` (20 congestion iterations, congestion allowed, the flow's derating) was mapped in 100 um bins. Of 18,421 overflow, 11,000 lay in gcells of zero capacity, in the keep-out and over cluster 3, and 8,600 in the middle of the bank block. 373 nets crossed the keep-out line below it, for about 310 horizontal tracks, because the sample output FIFO (304 flops) and cluster 3's interface registers had been placed in the corridor, where their inputs and not their outputs crossed into it. The middle of the bank block had only 10 um gaps through the south row for the crossbar's lane buses.

The fixes came in steps, each judged after the clock tree or at a diagnostic global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``avu-place-2``
     - corridor blocked through placement, sample output skid register (RTL), 30 um bank gaps
     - port-stage registers legalized up to 1.2 mm away, placement WNS -0.531 ns
   * - ``avu-cts-3``
     - corridor opened after global placement, west column blocked below 700 um
     - placement +0.050 ns; after the tree -3.634 ns, because legalizing 3,117 hold buffers and 4,954 tie cells raised wirelength by 37%
   * - ``avu-cts-4``
     - cluster clock pins three levels up the macro tree
     - 2,599 hold buffers, almost none at cluster inputs; -1.535 ns on ``frame_cycles``, a 32-bit ripple chain
   * - ``avu-cts-5``
     - synthesis without the generic ABC pass
     - the counter is 4.5 ns unplaced instead of 23.6 ns; setup repair after legalization started from -4.857 ns
   * - ``avu-cts-6``
     - tie cells before global placement
     - -0.183 ns, fast hold -0.012 ns, 3,325 hold buffers; diagnostic route 253,145 overflow, because the strip had lost 19 um to the bank channel and the west logic was packed into it
   * - ``avu-cts-7``
     - bank channel back at 54%, west column open
     - -0.561 ns, fast hold -0.085 ns; diagnostic route 37,477, and 16,769 with lighter derating (Metal2 0.3, Metal3 0.2, above 0.1); 170 nets into the corridor
   * - ``avu-cts-8``
     - bank block 40 um clear of the keep-out, cells out of the keep-out before legalization, lighter derating in the flow
     - placement +0.002 ns; after the tree -2.007 ns (address generator), fast hold -0.301 ns, 6,032 hold buffers

The remaining overflow of ``avu-cts-7`` lay in the middle of the bank channel (the crossbar) and in the keep-out, where nets from cluster 3 ran north to result registers that global placement had put at the channel's east end, which then ended against the keep-out. The number of hold buffers moves between 2,600 and 6,000 from run to run with the clock tree, mostly on scan paths and behind ``scan_en``. Global route of ``avu-cts-8`` is recorded below.

avu-grt-2
---------

Global route of ``avu-cts-9`` in the flow, with the lighter derating and 30 congestion rounds, left 9,070 overflow: 6,219 over the south bank row and the bank channel, where the crossbar's lane buses come down to the strip between and over the banks, and 2,851 in gcells of zero capacity in the keep-out, on nets from cluster 3 and the corridor to registers at the channel's east end. The corridor itself stayed within its tracks, and nothing was routed over the cluster row. Estimated on these routes, the worst setup path before repair was -32 ns, on a few nets of 0.7 to 0.9 pF that the router had detoured around the keep-out (sample output FIFO entries to their read multiplexer). Repair with global-route parasitics inserted 514 buffers for slew and capacitance and left setup at -2.132 ns before hold repair, which took 50 minutes and ended with a few hold misses left (RSZ-0064). The legalization that follows the repair then failed on 687 cells (DPL-0036), among them hold buffers from the tree and the bank read registers, so the stage wrote no database. The repair had added 581 buffers (3 of them for hold) and upsized 209 cells, more than the crowded regions could take. The congestion check of the flow was not run on this route.

A probe of detailed routing was started from the 20-round diagnostic route of ``avu-cts-9`` (39,185 overflow, no repair, no diodes at the cluster pins), with 6 threads and the flow's ``flow/detail_route.tcl``. Its first round ended with 223,637 violations after 22 minutes, and it was stopped there. Detailed routing of the top therefore waits for a global route with almost no overflow. 624 nets cross the south bank row between the bank channel and the strip, against roughly 1,500 vertical tracks in the gaps, west of the block and on TopMetal1 over the banks. The overflow there comes from how these nets reach the gaps and the TopMetal1 tracks through a crowded channel and strip, not from the count alone. The next attempt must keep the sample output FIFO and cluster 3's result registers out of the bank channel's east end, and give the crossbar's lane buses more vertical room through the south row.

One more placement was tried (``avu-cts-10``, 6 threads): the channel spines opened right after global placement instead of after the tree, and the gap east of the bank block kept free of cells until the tree, because in ``avu-cts-9`` the buffers on the sample output nets had been legalized into that gap, 400 um north of their flops, and their nets crossed the keep-out. Timing after the tree was about the same (-0.189 ns, fast hold +0.034 ns, 3,110 hold buffers), but the 20-round diagnostic route overflowed 127,431 against 39,185, with 40,000 in the keep-out and over cluster 2. The change was taken back, and the flow stays as in ``avu-cts-9``.

.. list-table:: Diagnostic global routes, 20 rounds, congestion allowed
   :header-rows: 1

   * - Placement
     - Derating (Metal2, Metal3, above)
     - Overflow
     - Of it in gcells of zero capacity
   * - ``avu-cts-2``
     - 0.5, 0.4, 0.15
     - 18,421
     - 11,000
   * - ``avu-cts-6``
     - 0.5, 0.4, 0.15
     - 253,145
     - 53,864
   * - ``avu-cts-7``
     - 0.5, 0.4, 0.15
     - 37,477
     - 18,767
   * - ``avu-cts-7``
     - 0.3, 0.2, 0.1
     - 16,769
     - 7,207
   * - ``avu-cts-8``
     - 0.3, 0.2, 0.1
     - 84,012
     - 32,934
   * - ``avu-cts-9``
     - 0.3, 0.2, 0.1
     - 39,185
     - 16,580
   * - ``avu-cts-10``
     - 0.3, 0.2, 0.1
     - 127,431
     - 39,984
   * - ``avu-cts-11``
     - 0.3, 0.2, 0.1
     - 1,674
     - 67

The spread between placements that differ in one well-founded change was larger than the changes' own effect up to ``avu-cts-10``, whose runs did not all keep one thread count. From ``avu-cts-11`` on, the top's flow runs at 8 threads, and a second run of ``avu-cts-11`` repeated its placement, tree and slack exactly.

avu-cts-11
----------

After the tree of ``avu-cts-9``, standard cells took 653,378 um2, and above the cluster row they filled 82.6% of the rows. Global placement had raised its target density to 0.94 to fit them, so routability-driven spreading had no room left, and the diagnostic route overflowed in the bank channel, the south bank row and the keep-out. Three items made up most of the growth from synthesis:

- one sg13g2_tiehi for each of 4,954 tied reset pins (36,000 um2), because every flop of the kit has a reset pin;
- 937 sg13g2_buf_16, nearly all of them root buffers of the 127 gated clock trees, which the tree builder gives the root buffer at every upper level (42,500 um2 for at most 40 flops a tree);
- a die derived over the whole die area, so the 15 um core margins (139,000 um2) counted as free area.

Tie-high cells now serve up to eight pins each, grouped in name order so that a group stays within one register (620 cells), gated trees take sg13g2_buf_8 roots, and the die is the smallest whose core leaves the cells at 54% of the free core area (2,640 x 2,030 um, 53.6% at the start). The top's flow runs at a fixed 8 threads, and a second run of the same flow repeated the placement and the tree to the picosecond.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``avu-cts-9``
     - ``avu-cts-11``
   * - Instances after the tree
     - 40,296
     - 35,780
   * - Standard-cell area after the tree
     - 653,378 um2
     - 601,958 um2
   * - Setup, slow corner
     - -0.093 ns
     - -0.059 ns
   * - Hold, fast corner
     - +0.036 ns
     - +0.040 ns
   * - Hold buffers
     - 3,589
     - 3,314
   * - Diagnostic route, 20 rounds
     - 39,185 overflow
     - 1,674 overflow, 67 of it in the keep-out

A variant that also cut the rows in the gaps beside the banks, so that the lane buses and the clock branches there would have the gaps to themselves, was tried on the same flow (``avu-cts-12``). Its legalization after placement failed (DPL-0036) on five long-wire buffers that repair had put into the full pocket at the bottom of channel 0, and the variant was dropped without a route.

avu-grt-3
---------

The first global route of ``avu-cts-11`` in the flow (30 rounds) left 457 overflow, 450 of it in the bank channel and over the bank rows and 7 at the keep-out's west edge. Estimated on these routes, setup was -7.227 ns and hold -2.271 ns before repair. The worst hold path ran into ``u_delay_memory.read_pending[7]``, a flop that placement had put with its clock leaf at the north end of the gap between bank columns 2 and 3. Its clock branch came 2.1 ns late on the estimate, because the router had taken the net that feeds the leaf buffer from the strip through the south row, the channel and the north row, at 0.61 pF::

    clkbuf_5_31__f_clk_core_regs/X (sg13g2_buf_8)   0.614 pF   0.205 ns
    clkbuf_leaf_78_clk_core_regs/X (sg13g2_buf_8)    0.023 pF   1.419 ns

Setup repair took the worst slack to -1.926 ns with 86 buffers and 342 upsized cells. Hold repair then met 2,208 endpoints, most of them behind such branches, and was stopped: hold is repaired at the tree and again on the routed database, and the flow no longer repairs hold at global route for the top. The incremental route after repair was stopped as well, after 30 minutes of maze routing, because it ran without the first route's round limit and without ``-allow_congestion``.

avu_cluster-route-4
-------------------

The cluster's half of ``make signoff`` was run from a clean clone of commit 9945f22 with an empty build folder: ``make final-avu_cluster gds-avu_cluster views-avu_cluster timing-avu_cluster scan-sim-avu_cluster`` and ``signoff run signoff/avu_cluster.toml``, at the cluster's fixed 4 threads. It took 23 minutes and ended in SIGNOFF PASS with the figures of ``avu_cluster-route-3`` (setup +0.664 ns, hold +0.061 ns, 16.998 mW). The final netlist and the abstract are byte for byte those of ``avu_cluster-route-3``; the GDS differs only in its header dates. The scan shift simulation passed through all four chains. The top's half was not run from a clean checkout in this session.

avu-grt-4
---------

The flow as of commit 64ee7e2 on the placement and tree of ``avu-cts-11``: global route in 30 rounds, repair of electrical rules and setup on the global routes, an incremental route with the same round limit and congestion allowed, and no antenna repair. The stage took 23 minutes at 8 threads. Repair inserted 272 buffers for slew and capacitance and 86 for setup and upsized 342 cells, and legalization placed every cell. After repair, estimated on the global routes, setup was -5.001 ns and fast hold -2.849 ns, both on the detoured nets and clock branches of ``avu-grt-3``. check_antennas reported 217 pin violations, with no diode at a cluster pin's net beyond those that the flow places before global route.

Two runs of the stage with antenna repair were stopped: one with five rounds (the flow of commit 9295ab8), whose rounds had not ended after 60 minutes, and one with a single round in a scratch copy of the flow, once this run had routed.

avu-route-1
-----------

Detailed routing of ``avu-grt-4`` with the flow's bound of 10 optimization rounds (11 passes) at 8 threads.
The first pass left 38,202 violations, and the rounds brought them to 19,145, 7,920, 6,339 and, after the eleventh pass, 4,559. The run took 84 minutes. No antenna repair ran, and 206 nets with 220 pins break the antenna rule in the router's check. The final stage added fill, wrote the netlist, DEF and the three SPEFs, and the GDS was streamed. The cell check of the final database found 36,795 standard cells (618,868 um2, among them 672 diodes) and no cell off the approved list.

Of the 4,559 violations, 4,513 lie over the banks, in the south row and in the two eastern columns of the north row::

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..l1
    Cut Spacing          0      0      0    282      0      0
    Metal Spacing        6      0    476      0    533    234
    Short                0     10   1736      0   1118    164

Over a bank the SRAM obstructs Metal4 in stripes 2.3 um wide every 5.6 um, and the top's macro grid crosses it with Metal5 straps every 20 um, with vias down to the SRAM's Metal4 supply pins and up to TopMetal1. The global router counted the tracks between these as capacity, so the crossbar's lane buses crossed the south row over the banks on Metal4, where the detailed router then shorted them to the SRAM's obstructions (400 of the shorts name the macro itself) and to each other. Outside the banks the route is nearly clean (46 violations). The fix is to take Metal4 over the banks out of the global router's capacity and derate Metal5 and TopMetal1 there, so that the crossings go through the gaps or on TopMetal1.

A global route of the same placement with that change (``avu-grt-5``: Metal4 over every bank taken out of the global router's capacity, Metal5 derated by 0.6 and TopMetal1 by 0.3 there) overflowed 3,895, over both bank rows and the bank channel, and 1,367 more through the keep-out. The gaps and TopMetal1 alone do not carry the crossings of the south row, so the change was not taken into the flow, and the run was stopped before repair. The gaps must first be wider.

A placement with 60 um gaps between the bank columns (``avu-cts-13``), which would give the crossings twice the Metal2 and Metal4 tracks, failed its legalization after placement (DPL-0036) on four long-wire buffers of the south-edge port nets, as ``avu-cts-12`` had. The pocket at the bottom of channel 0 is too small for the buffers that repair puts on those nets, and only the placement of ``avu-cts-11`` happened to fit them. Neither variant reached global route.

Checks on avu-route-1
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of the top was made on this layout (``signoff run signoff/avu.toml``, 8 jobs), and the project's own checks were run on it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-avu``
     - pass, all eight chains (2,008 to 2,012 flops through the clusters, 1,539, 1,540, 1,540 and 71 in the top) with no mismatch
   * - ``make tm2-avu``
     - pass, no TopMetal2 pair wider than 5 um closer than 5 um
   * - strap and via currents (``tests/em/strap_currents.py`` on the run's IR currents)
     - pass, 18.7% of the DC limit at most (VDD Metal1 rails)
   * - ``make flat-timing`` (both netlists, each level's SPEF, two modes, three corners)
     - fail: setup -6.078 ns and hold -1.676 ns at the slow corner in ``func``, hold -1.766 ns at the fast corner
   * - cell check of the global-route and final databases
     - pass, no cell off the approved list

The first whole run took 22.5 minutes and ended in SIGNOFF FAIL, because 14 rows of the pending list still named checks that now passed on the top: gatesim, equiv, rtl, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions and levels. Open were structure (38 unread inputs, the ignored operation bits and unmapped write-data bits), crossings (66 register-port crossings without an entry), routing, antenna, drc, lvs, slack, clocks, electrical and record. Its figures::

    synth_cells=25103 die_area_um2=5.3592e+06 cell_area_um2=6.1887e+05 wire_length_um=3.8005e+06
    power_mw=106.85 setup_slack_ns=-7.5476 hold_slack_ns=-1.9141 timed_endpoints=20358

The KLayout decks found 833 rule hits (M5.b 280, M4.b 191, V4.b 153, TM1.b 139, M4.e 65, M2.b 3, TM1.a 2), and LVS 7 shorts, one of them between VDD and VSS through a cell at the keep-out line. The unread inputs were then listed under [[allow]] and the crossings under [[crossing]] with their reasons, and a run of those two checks alone passed both. The pending list was cut to the checks that fail, and the whole run was made again with ``--record``.

The second whole run (24 minutes) ended in SIGNOFF OPEN: 23 checks passed, among them structure and crossings, gatesim, equiv, rtl, placement, macros, grid, power, ir (0.17% on each rail) and levels, and routing, antenna, drc, lvs, slack, clocks and electrical stay open with the rows of ``signoff/pending``. It wrote the top's 15 figures into ``runs/signoff.csv``.

avu-cts-14 and avu-grt-6
------------------------

The flow with three changes drawn from ``avu-route-1``: gaps of 60 um between the bank columns (the block now starts at x = 93.12 um), Metal4 over every bank taken out of the global router's capacity, and 16 rows instead of 8 in the pocket at the bottom of each channel, which holds the long-wire buffers of the south-edge port nets. Placement legalized every cell and met timing (+0.047 ns). After the tree setup was -0.074 ns and fast hold +0.038 ns with 3,251 hold buffers.

The flow's global route left 59 overflow, none in the keep-out, against 457 in ``avu-grt-4``, and the whole stage took 9 minutes against 23. Estimated on these routes before repair, setup was -4.148 ns (total -253 ns against -2,066 ns) and fast hold -0.329 ns against -2.271 ns, because the crossings no longer detour. After repair the estimate was -2.109 ns setup (total -9.0 ns) and -0.329 ns fast hold. 186 nets break the antenna rule before detailed routing. Detailed routing was started from this database.

avu-route-2
-----------

Detailed routing of ``avu-grt-6`` with the flow of commit a9e5106, at 8 threads. The first pass left 28,262 violations, and the rounds brought them to 12,798, 622, 490, 412, 348, 310, 222 and, after the eleventh pass, 143, in 40 minutes against 84 for ``avu-route-1``. All 143 lie over the eastern banks of the south row (x 1,100 to 1,900 um), between signal nets and the supply straps of the macro grid (Metal4 shorts 66, Metal5 spacing 24 and shorts 27, Via4 cut spacing 18), the largest count on one net 12::

    Viol/Layer      Metal4   Via4 Metal5 To..l1
    Cut Spacing          0     18      0      0
    Metal Spacing        3      0     24      5
    Short               66      0     27      0

No antenna repair ran, and 161 nets break the rule in the router's check. The final database holds 36,690 standard cells (613,692 um2, among them 672 diodes) and no cell off the approved list.

.. list-table:: The top's layout before and after the bank fixes
   :header-rows: 1

   * - Figure
     - ``avu-route-1``
     - ``avu-route-2``
   * - Global-route overflow before repair
     - 457
     - 59
   * - Router violations after 11 passes
     - 4,559
     - 143
   * - Antenna nets
     - 206
     - 161
   * - Setup, slow corner, func (sign-off)
     - -7.548 ns, 847 endpoints
     - -4.256 ns, 474 endpoints
   * - Hold, fast corner, func (sign-off)
     - -1.560 ns, 896 endpoints
     - -0.254 ns, 121 endpoints
   * - Flat timing, func slow setup and fast hold
     - -6.078 ns, -1.766 ns
     - -3.309 ns, -0.296 ns
   * - Port skew, slow corner
     - 2.35 ns
     - 0.89 ns
   * - LVS shorts
     - 7
     - 1
   * - Static IR drop
     - 0.17%
     - 0.19%

The worst setup path now runs from ``u_bank_arbiter.group_valid`` to the address generators, a net that the stall fans out over the bank channel, and three outputs (``sample_out_data``) miss their budget by up to 2.07 ns behind 757 fF of wire to the pins at the bottom of channel 2. The scan shift simulation passed through all eight chains, and the TopMetal2 spacing check passed.

The whole sign-off run of this layout (23 minutes) passed 23 checks. Routing, antenna, drc (29 rule hits: M5.b 12, V4.b 9, TM1.b 4, M4.b 3, M4.e 1), lvs (one short), slack, clocks and electrical stayed open, and record failed, because ``runs/signoff.csv`` still held the figures of ``avu-route-1`` (setup -7.548 against -4.256 ns, hold -1.914 against -0.254 ns, wire length 3.80 against 3.59 m). The static IR drop was 0.19% on each rail, power 106.2 mW at the typical corner, and the strap and via currents reached 18.4% of their limit at most. The pending list was brought to this layout, and the run was made again with ``--record``. That run ended in SIGNOFF OPEN, with the same 23 checks passed and the seven open ones on the pending list, and wrote the top's figures into ``runs/signoff.csv``.
Bank-row crossings
------------------

The setup misses, the slew and capacitance misses and most antenna nets of ``avu-route-2`` sit on nets that the global router sent far around the bank block. The worst path loses 4.2 ns on one ``sg13g2_nand3b_1`` that drives 0.419 pF: its only load stands 215 um away across the south bank row, and the net was routed 2,525 um long. In the routed database 332 nets run 300 um or more beyond their pins' bounding box, and in a diagnostic global route 150 of the 159 such nets cross the south row.

Over a bank the SRAM leaves no Metal4 track (its Metal4 stripes and supply pins stand 0.26 um apart), and Metal2 and Metal3 are obstructed, so a net crosses a row only through the three 60 um gaps, past the block's west and east ends, or on TopMetal1. The placement has 593 nets with pins on both sides of the south row. The global routes of ``avu-grt-6`` put 30 to 35 of them on every gcell column of the gaps and the ends, which is their whole Metal2 and Metal4 capacity, and 1.3 on each column over the banks, where TopMetal1 has about 2.7 tracks by the global router's count. The bank channel is as full across its length (23 to 30 routes a gcell row against about 29 tracks on Metal3 and Metal5), so nets that leave it through a gap come back through another, which fills the gaps further.

Four diagnostic global routes of ``avu-cts-14`` were read against this (``avu-grt-7``):

.. list-table::
   :header-rows: 1

   * - Change
     - Nets routed 300 um or more beyond their pins
     - TopMetal1 columns used over the south row
   * - none
     - 159
     - 109, 1.3 routes each
   * - TopMetal1 adjustment 0 in place of 0.1
     - 162
     - 142
   * - resistance-aware layer assignment
     - 159 (the same two-dimensional routes)
     - 109, with 53% more TopMetal1 in all
   * - the CUGR router
     - 181, and 10,749 overflow
     - 154
   * - 10% of the nets routed first as critical
     - 159 (no change)
     - 109

A bank channel of 133.74 um in place of 107.28 um, taken from the strip (224.48 um), was run from the floorplan to global routing. Global routing then ended without overflow, but placement filled the wider channel as densely, 180 nets ran 300 um or more beyond their pins, and setup at global routing fell from -2.109 to -4.352 ns. The channel height was kept.

None of the settings tried moved the crossings onto TopMetal1. The crossing count follows from the floorplan of the specification, with the bank channel's units on one side of the south row and the strip's on the other, and it stays the limit of the top's routing.

avu-eco-1
---------

The repair stage on the routed database (``make eco-avu``) was run on ``avu-route-2`` at 6 threads. It reads the routed database, extracts it, repairs on the extracted parasitics, legalizes with the unchanged cells locked and routes again.

Rerouting only the nets whose pins had changed failed twice. First the router stopped on 49 nets whose wires it read back as diagonal segments (DRT-1010), all of them drawn with extended ends to off-grid SRAM, cluster or port pins. Once those nets were routed again as well, its first pass reached 634,000 violations against the old wires and was stopped. The stage now destroys every signal wire and routes the whole block again from the guides, which took as long as the first detailed route.

The stage also gives each clock tree driver over the fanout limit a twin on the same input, which takes the loads east of their median. The three roots of ``avu-route-2`` (``clk_core_row``, ``clk_reg`` and the table-load beat clock) were split 8 and 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``avu-route-2``
     - ``avu-eco-1``
   * - Setup, slow corner, flow's report on extracted parasitics
     - -3.309 ns
     - -2.958 ns, 34.7 ns in all
   * - Hold, fast corner
     - -0.296 ns
     - -0.026 ns (1,011 hold buffers)
   * - Router violations after 11 passes
     - 143
     - 171
   * - Antenna nets
     - 161
     - 153

The worst path after the repair is again a net across the south row (0.579 pF, 2.5 ns on one ``sg13g2_nor2b_2``): the repair buffers the straight line between the pins, and the new route detours as far as the old one. The sign-off run was not made on this database.

avu_cluster-route-5 and avu-route-3
-----------------------------------

``make signoff THREADS=8`` was run in a fresh clone of commit e6e8030, the flow of ``avu-route-2`` with ``make signoff`` changed to run every check before failing. It rebuilt both levels from the RTL and ran both sign-offs and the project's checks in 133 minutes, during which the run was held for ten minutes and shared the cores with other runs.

The cluster signed off again (SIGNOFF PASS, 28 checks), and its scan shift simulation and strap currents passed. It did not repeat ``avu_cluster-route-3`` exactly. After the clock tree three delay buffers of the clock tree stood in other orientations (R180 against MX), the routed netlist then differs in its antenna diodes, and the timing views differ in the last digits. The abstract is byte-identical. The clock-tree stage alone, run again three times on the same input (with ``-threads`` 4 and 8, and from the clean clone's folder), repeated ``avu_cluster-route-3`` exactly each time, so the difference lies neither in the thread count nor in the paths. The clean run's tree was built while other runs loaded the machine, and the cause was not found further. Runs of this flow should therefore be taken to repeat closely rather than exactly.

On the changed cluster views the top placed and routed differently, and its sign-off ended in SIGNOFF FAIL: record failed, because setup (-3.103 ns) and hold (-0.832 ns) differ from the figures of ``avu-route-2`` in ``runs/signoff.csv``. Routing, antenna, drc, lvs, slack, clocks and electrical were open as before, with 106 router violations, 184 antenna nets, 8 LVS shorts and a port skew of 1.04 ns. The scan shift simulation through eight chains, the strap currents (20.9% of the limit at most), the TopMetal2 spacing check and the four-state reset check passed, and flat timing failed (setup -2.309 ns, hold -0.706 ns).

avu-route-4
-----------

Global and detailed routing of ``avu-cts-14`` with Metal4 obstructed over every bank, in place of the global router's region adjustment, and one antenna round after the route. The SRAM's Metal4 stripes and supply pins stand 0.26 um apart, so no Metal4 track is free over a bank. Global routing was the same as ``avu-grt-6``. The router ended its ten passes at 79 violations against 143, with the Metal4 shorts and Via4 spacing gone and TopMetal1 spacing in their place::

    Viol/Layer      Metal4 Metal5 To..l1
    Metal Spacing        0      5     35
    Short                4     28      7

The platform's TopMetal1 tracks stand 2.28 um apart, but the layer's wires are 1.64 um wide at 1.64 um spacing, so two neighbouring tracks can never both be used. The antenna round placed 272 diodes at 166 nets, and the router's next pass started again at 9,793 violations. The run was stopped there to free the cores.

avu-cts-15
----------

The row branch's driver (``clk_core_row_driver``) hung on a leaf of the register tree, five buffers below the root, so the operation queue's port registers behind it and their clock gates were clocked 0.8 ns after the mean of the top's registers (``avu-route-2``). ``flow/avu/post_cts.tcl`` now moves its input up the tree by ``row_branch_levels_up`` buffers. Three levels took 0.31 ns off the queue's arrival in the tree stage's report, and five left registers of the sample input 1.4 ns apart there (``u_sample_in.written`` at 1.38 ns, its entries at 2.76 ns), so four was kept. After the tree, setup was -0.111 ns and hold +0.103 ns (slow) and +0.040 ns (fast), with 3,945 hold buffers against 3,251.

avu-route-5
-----------

Global and detailed routing of ``avu-cts-15`` with Metal4 obstructed over the banks and TopMetal1 tracks at 3.28 um, with one antenna round. Global routing ended with 753 overflow, nearly all over the south bank row and the strip beside it, where TopMetal1 lost 30% of its tracks, and none in the corridor or the channels between clusters (R6, ``flow/avu/check_congestion.tcl``). The router's passes went::

    31,069  14,144  12,764  854  105  33  26  20  20  4  2

The antenna round put 309 diodes at 185 nets, and ten more passes went from 13,317 to 3 violations (Metal5 shorts), with 9 antenna nets left. Global and detailed routing took 61 minutes beside other runs. A final database without the repair stage was run through part of the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - ``avu-route-2``
     - ``avu-route-5``
   * - Router violations
     - 143
     - 3
   * - Antenna nets (sign-off)
     - 161
     - 9
   * - Shorts (sign-off)
     - 33
     - 1
   * - Setup, slow corner, func
     - -4.256 ns
     - -2.234 ns
   * - Hold, fast corner, func
     - -0.254 ns
     - -0.583 ns
   * - Port skew, slow corner
     - 0.89 ns, 304 registers
     - 0.82 ns, 20 registers
   * - Slew and capacitance misses, slow corner
     - 81 and 15
     - 101 and 18

The top's flow repairs no hold at global routing, so the hold misses of this database are left to the repair stage. The port registers that now miss the skew limit are 20 on the row branch without a clock gate (``queue_level``), clocked 0.82 ns before the mean.

The final stage was run on this routed database at 6 threads, and the whole sign-off run ended in SIGNOFF FAIL with 23 checks passed, because the row ``avu:drc`` of ``signoff/pending`` no longer had a failure under it: the kit's decks found no rule hit in this GDS. The row was removed and the run was made again with ``--record``. That run ended in SIGNOFF OPEN with 24 checks passed (drc now among them) and routing, antenna, lvs, slack, clocks and electrical open, and it wrote the top's figures into ``runs/signoff.csv``::

    setup/func/slow   -2.234 ns, 467 of 10,265 endpoints
    setup/shift/slow  -3.202 ns, rst_core_n to u_descriptors.g_pair[22].u_pointer_gate (clock gate enable)
    hold/func/fast    -0.583 ns, 530 endpoints; hold/func/slow -0.691 ns
    lvs               1 short: net11992 with _17310_ (the router's Metal5 short)
    ir                0.21% (VDD), 0.23% (VSS); power 106.6 mW at the typical corner

The project's checks on the same layout: the scan shift simulation passed through all eight chains, the TopMetal2 spacing check passed, the strap and via currents reached 18.6% of their limit at most (468,686 segments and vias), the strict antenna check found 28 gates at a cumulative ratio of 200 or more (worst 1,209.5) against 378 on ``avu-route-2``, and flat timing failed with setup -1.468 ns (func) and -2.718 ns (shift) at the slow corner and hold -0.687 ns at the fast corner. The pending rows of the other open checks were brought to this layout after the first of the two runs.

The repair stage was started on ``avu-route-5`` as well. It repaired hold with 3,528 buffers and setup to -0.701 ns on the extracted parasitics, but its full reroute converged slowly (61,648, 29,563, 27,477, 13,626, 11,662 and 10,829 violations after six passes, against 854 after the fourth pass of the first route) and was stopped 100 minutes in. The 3,528 hold buffers are the likely cause, since the first route of the same placement converged, but this was not tested. A repair stage with fewer of them, or hold repair at global routing, is the next step.
