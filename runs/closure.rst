Closure of the top
==================

These records follow the top from its layout of record ``avu-eco-11`` (SIGNOFF OPEN, three rows pending) to the clean runs of one commit. Each section gives the tool's lines, the cause, the fix and the figures before and after. Trial runs were made at the top's pinned 8 threads in folders of their own, on the cluster views of ``avu_cluster-route-6``. Slack is at the slow corner in mode ``func`` unless stated, and every figure that rests on the SRAM's timing rests on the kit's Liberty of that macro at all three corners.

.. list-table:: Runs of these records
   :header-rows: 1

   * - Run
     - Flow
     - What it tried
   * - ``avu_cluster-route-11``, ``avu-route-20``
     - clean checkout of 70b5e63
     - the flow of ``avu-eco-11`` rebuilt by ``make signoff``, stopped during detailed routing
   * - ``avu-place-6``, ``avu-cts-30``, ``avu-grt-26``
     - RTL of 41aa277, bank read registers fixed at their pins
     - the sample input buffer's retiming and the data outputs' placement
   * - ``avu-place-7``, ``avu-cts-31``, ``avu-grt-27``, ``avu-route-19``, ``avu-eco-14``
     - d5f77bb and 0019ae8
     - as above, with setup repair in the functional mode, a tree margin of 0.25 ns and tie cells regrouped by location
   * - ``avu-cts-32``, ``avu-grt-28``
     - as ``avu-cts-31``, tree of ``avu-cts-28``
     - port skew, on ``avu-place-7``
   * - ``avu-grt-29``, ``avu-grt-30``
     - as ``avu-grt-27``, first route only
     - 100 congestion iterations, and the router's CUGR mode
   * - ``avu-place-8``, ``avu-cts-33``, ``avu-grt-31``
     - da808e3
     - ties of macro pins left in their name-order groups
   * - ``avu-cts-34`` to ``avu-cts-36``, ``avu-place-9``, ``avu-grt-35`` to ``avu-grt-37``
     - 811c983 in steps, on the inputs of the clean run of b0ad063
     - hold of scan hops at the scan inputs, the port registers' tree, the south bank row's gaps
   * - ``avu-eco-17``
     - a53f89a, on ``avu-route-21``
     - setup by sizing and pin swaps in the repair stage
   * - ``avu_cluster-route-14``, ``avu-eco-18``; ``avu_cluster-route-15``
     - clean checkouts of 811c983
     - two ``make signoff`` runs side by side
   * - ``avu_cluster-route-16``, ``avu-eco-19``
     - clean checkout of a53f89a
     - ``make signoff``, the run of record
   * - ``avu-antenna-1``
     - 1562c92, on copies of the ``avu-eco-22`` build
     - diodes beside the gates that the per-layer antenna check lists

Reproducible flow
-----------------

``make signoff`` from a clean checkout of commit 70b5e63, whose flow is the one ``avu-eco-11`` was built with by hand, rebuilt the cluster byte for byte: its routed and final databases and its final netlist equal those of ``avu_cluster-route-6`` (the GDS differs only in its time stamps). The top's scan netlist database equals that of the clean run of dcf679c, and its clock tree and global route databases equal those of ``avu-eco-11`` byte for byte, overflow 934 and the five repair rounds at -1.228, -0.539, -0.505, -0.848 and -0.686 ns alike. Detailed routing went 36,583 and 17,076 violations in its first two passes, as in ``avu-eco-11``, and the run was stopped there to free the cores for the trials below. The two clean runs of the candidate flow, ``make signoff`` of commit b0ad063 (``avu_cluster-route-12``, ``avu-eco-15``) and of commit 83a46d2 (``avu_cluster-route-13``, ``avu-eco-16``), whose flows are the same and differ only in the shift constraints that the sign-off reads, did not repeat each other. Their clusters agreed byte for byte through scan insertion, and the legalization after the clock tree then mirrored 9,087 cells in the first and 9,086 in the second (``DPL-0020``), as in ``avu_cluster-route-6`` and ``avu_cluster-route-11``. The second cluster equals ``avu_cluster-route-6`` in every database and view, the first differs from the clock tree on, and its timing views with it, so the top's timing-driven placement started from other arrivals. The same scripts then gave these global routes:

.. list-table::
   :header-rows: 1

   * - Top run
     - Cluster views
     - First route overflow
     - Repair rounds (ns)
   * - ``avu-grt-27`` (trial, tie regrouping of commit 4d58cc3)
     - ``avu_cluster-route-6``
     - 110
     - -1.255, -0.591, -0.047, +0.002
   * - ``avu-grt-31`` (trial, flow of da808e3)
     - ``avu_cluster-route-6``
     - 95
     - -1.588, -0.774, -0.764, -0.741, stopped
   * - clean run of b0ad063
     - ``avu_cluster-route-12``
     - 12
     - -3.895, -2.242, -1.941, -2.819, -2.287
   * - clean run of 83a46d2
     - ``avu_cluster-route-13`` (equal to ``avu_cluster-route-6``)
     - 95
     - -1.588, -0.774, -0.764, -0.741, -0.849

On the extracted routes, before the repair stage, the three read +0.084 ns (``avu-route-19``), -1.608 ns (``avu-route-21``) and -0.658 ns (``avu-route-22``), and detailed routing ended at 1, 8 and 0 violations.

One mirrored cell in the cluster, or the tie groups of one bank's pins, moved the top's repair result by up to 2.3 ns. That spread is far larger than any setup margin the flow sets, so it is the margin that the next changes must win. In the clean run of b0ad063 the worst path after the fifth round, ``u_sample_in.engine_state[5]`` to ``u_sample_in.buffer_count[1]`` at -2.287 ns, ran through eleven hold buffers that the tree stage had put on ``engine_state[5]`` for the scan path to ``g_entry[1].address[5]/SCD`` (its gated clock arrives 0.56 ns later), which the functional loads then sat behind (about 1 ns), and through a chain of eleven ``sg13g2_buf_16`` that the setup repair had strung on one net (about 1.4 ns). A trial on the inputs of that clean run with hold repair at the tree and on global routes run without ``-allow_setup_violations`` (``avu-grt-34``) gave a byte-identical tree database and the same first two repair rounds (-3.895 and -2.242 ns), so the hold buffers were not placed at the cost of setup that the tree stage could see. In the tree database ``engine_state[5]`` drives only the first of eight hold buffers, and behind them sits the placement stage's buffer tree of the net, from which both the functional loads and, after scan stitching, ``g_entry[1].address[5]/SCD`` hang, so the hold repair buffered the driver pin rather than the scan input, and the loss appears only once the routes are long. Commit 811c983 keeps the hold repair of shift paths off the functional loads (section Scan hold at the scan inputs below).

Setup at the slow corner
------------------------

The sign-off run of ``avu-eco-11`` failed setup at 63 endpoints in ``func`` and 45 in ``shift``::

    u_sample_in.port_channel[1]$_DFFE_PP_ -> u_sample_in.g_entry[1].address[10]$_DFF_P_   -0.1350 (VIOLATED)
    u_sample_in.g_entry[0].address[10]$_DFF_P_ -> u_sample_in.written[45]$_SDFF_PP1_      -0.1157 (VIOLATED)
    rst_core_n (shift) -> u_sample_in.written[38]$_SDFF_PP1_                              -0.1018 (VIOLATED)

The first path spent 1.4 ns in decoding the pair from ``port_channel`` and buffering the decode to the 32-way descriptor select, whose ``nand3_1`` gates then switched in 1.0 ns each, before the address adder. The second ran from an entry's bank bits through the bank grant into a ripple chain of ``clear_address == 511`` (2.2 ns) ahead of the written flags. The shift paths were the same grant paths, started at ``rst_core_n`` through the test-mode reset bypass and timed against ``set_max_delay 8.68 -from rst_core_n``, a functional bound that the shift constraints had copied.

The RTL now decodes the select one edge early into a one-hot register, loaded at ``accept`` from ``sample_in_channel`` and at ``copy_start`` from the first missing channel (commit 3a21b01), builds each select bit as one OR reduction over the pairs (41aa277, since the first form was kept as a chain of 32 gates: -0.924 ns at placement), and registers ``clear_last`` one edge ahead of the compare. ``tests/formal/sample_in_equivalence/run.sh`` proves the outputs equal to the previous RTL by k-induction, with ``scan_en`` low. The shift constraints time the reset pins against the 20 MHz shift clocks (fb22ff8). The flow's setup repair now holds ``scan_en`` and ``test_mode`` at their functional values (d5f77bb): left free, the scan enable's buffer tree was repaired against 8.68 ns on the global routes of ``avu-grt-26`` and rerouted to the top of the die, and setup went -4.382, -1.575, -1.255, -4.698 and -7.349 ns over the five rounds. After the tree, repair works to 0.25 ns, the loss from ``avu-cts-24`` (+0.070 ns) to the extraction of ``avu-eco-11`` (-0.135 ns) with a margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - After tree
     - Global route rounds
     - Extracted, after repair stage
     - Sign-off setup, hold
   * - ``avu-eco-11`` line (``avu-cts-24``, ``avu-grt-20``)
     - +0.047
     - +0.070
     - -1.228, -0.539, -0.505, -0.848, -0.686
     - -0.135 (before the stage -0.152)
     - -0.135, +0.051
   * - ``avu-grt-26``
     - +0.145
     - +0.060
     - -4.382, -1.575, -1.255, -4.698, -7.349
     - not routed
     - not run
   * - ``avu-eco-14`` line (``avu-cts-31``, ``avu-grt-27``)
     - +0.142
     - +0.040
     - -1.255, -0.591, -0.047, +0.002
     - +0.093 (before the stage +0.084)
     - +0.093, +0.040

The sign-off's routing, antenna, slack and clocks checks pass on ``avu-eco-14``, and its shift setup is +6.883 ns in flat timing. Its electrical check failed at 45 to 47 pins on tie nets, covered under congestion below.

Congestion of the strip and the south bank row
----------------------------------------------

The first global route of ``avu-grt-20`` overflowed 934 times (Metal4 500, Metal5 318, TopMetal1 59, Metal2 39, Metal3 18) on 4.54 m of wire, and its repair rounds swung by up to 1.5 ns when the tree changed a little. Three causes were found and fixed.

- Global placement put the 256 bank read registers wherever their loads pulled them, so every SRAM data output ran from the bank's pin edge into the strip or across the channel. They are now fixed through global placement in the two rows beside their bank's pin edge, in pin order (237c0f4). ``avu-grt-26`` overflowed 151 times on 4.29 m.
- The tie-high cells were shared by eight tied pins in name order before placement. After global placement 148 tie nets spanned more than 200 um, the longest 1.8 mm, 33 of them across the south bank row, 105 mm in all. The tied pins of standard cells are now regrouped by location after global placement (4d58cc3), 35 mm in all and 363 um at most. Regrouping the ties of macro pins as well took bank 3's and bank 5's ``A_BM`` and ``A_DLY`` pins onto ties up to 600 um away, and the sign-off of ``avu-eco-14`` found them at a slew of up to 1.734 ns against the SRAM's 0.595 ns, so those ties keep their name-order groups (da808e3).
- The scan enable's buffer tree and the test-mode reset paths were repaired for setup against 8.68 ns, and their rerouted nets came back up to 1.45 mm longer than their pins' box (``net19889``, from (163, 1461) to (1023, 1745) through (1980, 2030)). Setup repair now works in the functional mode.

``avu-grt-27`` overflowed 110 times (7 horizontal, 103 vertical) and met setup in its fourth round. The overflow sits on the south bank row's lower edge between x = 400 and 700 um, in gcells where TopMetal1 has one track between the grid's straps (59 of the 110) and in the first gap between banks (capacity 24). Nets cross the row there between the descriptors' registers, which global placement splits between the channel and the strip, and the sample input buffer's select and the lanes' address generators on the other side. A first route with 100 congestion iterations left 85 (``avu-grt-29``), and the router's CUGR mode reported 835 overflows in its own stages for the clock and first-routed nets and left hold at -0.966 ns (``avu-grt-30``), so neither was adopted. Detailed routing of ``avu-route-19`` went from this route to one violation in ten passes (28,403, 13,040, 12,569, 1,003, 193, 78, 25, 25, 2, 2, 1), against six for ``avu-route-17``, and the repair stage ended at none. A first route with no overflow was not reached. Placing the descriptors in the channel would take the crossing away, but the channel is 70% full (121,700 of 173,600 um2) and the descriptors' registers alone take 59,000 um2, so it needs a taller channel and a lower south bank row, which was not tried.

Port skew on clk_core
---------------------

``avu-eco-11`` missed the port skew limit by 0.035 ns (0.535 ns, 64 of 494 port registers over). On ``avu-eco-14`` the sign-off reads 0.463 ns at the slow corner, with ``u_sample_in.port_data[15]`` at 2.025 ns against a mean of 2.488 ns over 526 port registers, none over. The tree's settings are those of ``avu-eco-11``. Against ``avu-eco-11`` the earliest port register moved from 1.869 to 2.025 ns and the mean from 2.405 to 2.488 ns, and 32 more registers (the one-hot select) count as port registers. Which change of placement moved the early registers was not traced, and the margin of 0.037 ns is thin. The tree of ``avu-cts-28`` (table beat gate two levels up, sample output gate one level up, a buffer at the top of the register tree) was tried again on the new RTL as ``avu-cts-32``: its spread after the tree fell to -0.449 and +0.161 ns in the flow's estimate, against -0.576 and +0.153 ns for ``avu-cts-31``, but its global route stayed at -1.113 ns after five rounds (worst from ``u_sample_in.g_entry[2].address[10]`` through the bank grant into ``clear_address[8]``), so it was not adopted.

SRAM output capacitance
-----------------------

With the read registers fixed beside their pins, the sign-off's electrical check of ``avu-eco-14`` finds no data output over its capacitance limit. ``make bank-outputs-avu`` lists all 256 ``A_DOUT`` nets at the slow corner against the SRAM's 64 fF. On ``avu-eco-11`` it gives bank 7's ``A_DOUT[5]`` at 65.41 fF, the sign-off's own figure. No repair margin of their own is needed for the macro outputs, since no such net runs farther than the halo and a row.

Flat timing
-----------

The flat script's two faults are recorded in runs.rst (Flat timing of avu-eco-11). On ``avu-eco-14`` ``make flat-timing`` passes at every mode and corner: setup +0.093 ns (func, slow), +6.883 ns (shift, slow), hold +0.028 ns (func, fast) at worst.

Antennas across the cluster edge
--------------------------------

``make antenna-strict-avu`` on ``avu-eco-14`` finds 14 gates at a cumulative ratio of 200 or more, worst 224.9 (``avu-eco-11``: 8 gates, worst 240.8). They belong to seven nets: three cluster inputs of cluster 0 and one of cluster 3, whose gates are hold buffers just inside the cluster, an input of a coefficient SRAM inside cluster 0, an input of bank 1, and one gate at the top's west edge near (18, 2008). The top already places a diode beside every cluster input before global routing, and the router joins it only from a higher metal on these nets. The cluster's own diodes beside the gates that its inputs drive were not yet in these runs.

The clean run of record
-----------------------

``make signoff`` of commit b0ad063 ran whole in 229 minutes. The cluster signed off (``avu_cluster-route-12``: SIGNOFF PASS, 29 checks passed). The top (``avu-eco-15``) ended in SIGNOFF FAIL with 23 checks passed, DRC, LVS, IR drop (0.17%) and power (106.8 mW) among them::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.6232 ns, u_sample_in.engine_state[5] to u_sample_in.buffer_count[1]; 92 of 10331 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.001799 ns, table_data[23] to table_beat_data[23]
    FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.56645 ns (at most 0.5), 19 of 526 port registers over
                       slew/func/typ_1p20V_25C: 385.08 ps (at most 150), u_descriptors.g_pair[0].pointer[2]/CLK; 4 of 4723 pins over
    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst wire21675/A 2.697 ns (at most 2.507)
    FAIL  antenna      4 nets break an antenna rule, worst net14170 on Metal5 (ratio 213.88)
    FAIL  sdc, constrained  rst_core_n, rst_reg_n in shift (constraints of fb22ff8, corrected in 83a46d2)
    FAIL  record       setup_slack_ns -1.6232, recorded as -0.13499

The project's checks: scan shift 500,655 bits passed through all eight chains, the corridor and channels carry no overflow, the floorplan targets are met, TopMetal2 spacing passes, strap and via currents reach 15.2% of the limit, the four-state check passes, the largest bank data output load is 37.20 fF, flat timing fails on the sign-off's own setup and hold misses, and the per-layer antenna check finds 18 gates, worst 249.5. The approved-cell reports of synthesis, placement, clock tree and global route were not part of that ``make signoff`` (commit 51e87c9 adds them) and were written afterwards on its databases by the same commit's scripts: no non-approved instance at any of the ten stages of both levels.


Scan hold at the scan inputs, the port registers' tree and the bank row's gaps
-------------------------------------------------------------------------------

The hold repair of OpenROAD put its buffers behind the first driver of a failing path that had setup slack to give at the tree stage. On a scan hop whose launching register also drives logic, that driver is the register's own output, and the buffers then stood in front of every functional load (clean run of b0ad063, see Reproducible flow). ``flow_repair_scan_hold`` (``flow/load.tcl``) now repairs each scan input under the hold margin first, one ``sg13g2_buf_2`` per round placed at the capturing register and driving its ``SCD`` pin alone, at the tree, global-route and repair stages; the generic repair then sees only the functional misses. On the scan database of the clean run of b0ad063 it added 1,960 buffers in twelve rounds (worst hop -0.536 ns at the start), the generic repair 2,815 more (4,511 alone before), and ``u_sample_in.engine_state[5]`` now drives its placement buffer tree and the scan chain's buffers side by side. Setup before the global-route repair went from -6.014 to -2.038 ns, and the first route had no overflow (12 before).

The port registers' arrival after the tree still spread from -0.610 to +0.191 ns around their mean there, 107 of 520 over 0.5 ns, the early ones on the ungated register tree (``u_strip0.top_valid[1]``, as in the sign-off's port skew miss of ``avu-eco-15``). The tree of ``avu-cts-28`` and ``avu-cts-32`` was taken up again: the table beat gate two levels up, the sample output's port gate one level up, and one buffer at the register tree's root. It had cost setup on global routes in ``avu-grt-28``, before the scan hold repair existed; whether hold buffers of scan hops between the branches caused that loss was not traced. With the scan hold repair the spread fell to -0.478 and +0.193 ns with no register over.

The clock slew miss of ``avu-eco-15`` (385 ps at the typical corner on ``u_descriptors.g_pair[0].pointer[2]/CLK``) has its cause in placement: three of that pointer's eight registers stood in the 60 um gap between banks 1 and 3 and five south of the row, and the global route of the leaf nets ran east through the next gaps, to x = 1,519 um, with 0.304 pF on the leaf (its twin carried 0.081 pF). The gaps inside the south row now carry soft placement blockages, as the east gap already did, so that only buffers are legalized there and the lane buses and descriptor nets cross on free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Port registers after tree (ns around mean)
     - First route overflow
     - Before repair (ns)
     - Repair rounds (ns)
   * - clean run of b0ad063 (``avu-grt-32``)
     - none
     - not read
     - 12
     - -6.014
     - -3.895, -2.242, -1.941, -2.819, -2.287
   * - ``avu-grt-35``
     - scan hold at the scan inputs
     - -0.610, +0.191 (107 over 0.5)
     - 0
     - -2.038
     - -2.269, -2.555, -0.995, stopped
   * - ``avu-grt-36``
     - and the port registers' tree
     - -0.478, +0.193 (none over)
     - 7
     - -3.078
     - -2.405, -3.129, -0.793, -0.115, stopped
   * - ``avu-grt-37``
     - and the south row's gaps blocked (from the floorplan on)
     - -0.401, +0.187 (none over)
     - 0
     - -1.781
     - -0.378, -0.146, +0.055 (hold +0.082 slow, +0.051 fast)

The three ran on the cluster views of the clean run of b0ad063 (``avu_cluster-route-12``), ``avu-grt-35`` and ``avu-grt-36`` at 7 threads and ``avu-grt-37`` at 4, so they show the direction of each change and not the figures of a clean run. The port registers' spread is the flow's estimate after the tree, not the sign-off's. Global routing of ``avu-grt-37`` took 6 minutes, against about 45 for the earlier routes. Commit 811c983 holds all three changes.

Setup in the repair stage
-------------------------

The global-route repair of 811c983 ends at -0.284 ns (input ``sample_in_channel[2]`` through 0.78 ns of port wire to the one-hot select), and the repair stage had no setup step, because a resized cell's nets lose their wires and a reroute through the crowded strip had cost 1.5 ns in ``avu-eco-5``. Commit a53f89a lets the level name the moves that the repair stage may use for setup on the extracted routes, and the top allows sizing and pin swaps only, so that no buffer is added or removed. On the extracted route of the clean run of b0ad063 (``avu-route-21``, -1.608 ns) that step resized 45 cells and swapped 26 pins, and the repair's own estimate read -0.829 ns after it (``avu-eco-17``). That trial was stopped in its detailed routing to free the cores for the clean runs, so its figure after routing was not read.

The clean runs of 811c983 and a53f89a
-------------------------------------

Two ``make signoff`` runs of 811c983 were started side by side from clean checkouts. Both built clusters equal byte for byte to each other and to ``avu_cluster-route-10`` (final netlist), and top scan, clock tree and global route databases equal to each other; the first global route had no overflow in either, and the repair rounds read -0.403, -0.213, -0.292, -0.284 and -0.284 ns in both. Both were then stopped during the top's detailed routing by one stop command for their common process group, given in error. The first (``avu-eco-18``) was started again with ``make signoff`` in its own build, where every stage up to global route was up to date, so it routed from its stored global route; the second (``avu_cluster-route-15``) was not continued. A third clean checkout, of a53f89a, then ran ``make signoff`` whole (``avu_cluster-route-16``, ``avu-eco-19``). Its cluster, scan, clock tree, global route and routed databases equal those of ``avu-eco-18`` byte for byte. Its repair stage found no setup miss (+0.239 ns on the extracted route, as in ``avu-eco-18``), yet the hold repair that follows chose otherwise, so the two final databases differ by a few buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``avu-eco-18`` (811c983)
     - ``avu-eco-19`` (a53f89a)
   * - First global route overflow
     - 0
     - 0
   * - Repair rounds at global route (ns)
     - -0.403, -0.213, -0.292, -0.284, -0.284
     - the same
   * - Detailed routing violations by pass
     - 26,626, 13,432, 13,211, 982, 175, 142, 72, 19, 19, 1, 0
     - the same
   * - Extracted, before the repair stage: setup, hold slow, hold fast (ns)
     - +0.239, +0.122, +0.027
     - the same
   * - Extracted, after the repair stage
     - +0.228, +0.145, +0.037
     - +0.239, +0.139, +0.034
   * - Sign-off setup, hold (ns)
     - +0.344, +0.037
     - +0.344, +0.034
   * - Sign-off port skew on ``clk_core``, clock slew (typical)
     - 0.294 ns, 95.7 ps
     - 0.292 ns, 95.7 ps
   * - Sign-off verdict of the ``make signoff`` run
     - FAIL: only the four pending rows under which nothing failed any more, and the record
     - the same

Both sign-off runs inside ``make signoff`` failed only because ``signoff/pending`` still listed the top's slack, electrical, clocks and antenna misses of ``avu-eco-15`` (the tool fails a row under which nothing fails) and ``runs/signoff.csv`` still held the figures of ``avu-eco-11``. With those rows removed (c7c451f, 3c9d8eb), ``signoff run signoff/avu.toml --record`` on the build of ``avu-eco-19`` ended in SIGNOFF PASS with 30 checks passed and wrote the figures that c984977 commits. The cluster signed off in each run (SIGNOFF PASS, 29 checks passed).

Release runs
------------

From a checkout of commit c984977 on the build of ``avu-eco-19``, ``signoff run --release`` ended in SIGNOFF PASS for both levels: ``avu_cluster`` with 30 checks passed and ``avu`` with 31, the lock and the record compared in both. The per-layer antenna check of the top, which the sign-off does not make, still fails there (2 gates at 204.5, both inputs of bank 0). The draw of mutants in these runs left one survivor at the top, ``rtl/avu_sample_in.sv`` line 132 (the select pointer stuck at 0), since no case set the high pointer bits while samples were written. Commit a73dc46 extends the ``corners`` case with two periods at pointers 508 and 510 in every pair, and ``signoff run --only design,bench,coverage,mutants`` then caught 30 of 30 (19 of 20 in control, the survivor being the sample write buffer's full flag that the proofs cover). A whole sign-off run with that case was not made.

Hand-off views and the model check
----------------------------------

``make handoff`` on the build of ``avu-eco-19`` built the views of both levels (both abstracts pass their check) and then failed ``check-models``. Its model session read the final SPEF at nominal values at every corner, while the sign-off and flat timing scale the capacitance by 1.12 (slow) and 0.88 (fast), so the top's own paths read 0.336 ns better than flat timing at the slow corner and 0.137 ns worse at the fast one. Commit 06b6c64 scales them. Run again by hand with that script on the same build, the ports, top and all groups agree with flat timing to 0.020 ns in both modes at every corner, and only the paths between the top's registers and the clusters' pins miss the bound of 0.05 ns, with the views on the pessimistic side in every row::

    func   slow   setup  clusters      2.275     2.794    -0.519  FAIL   sram
    func   typ    setup  clusters      4.849     5.138    -0.289  FAIL   sram
    shift  slow   hold   clusters      0.462     0.596    -0.134  FAIL

The whole ``make handoff`` has not been run with the corrected script.

The paths into the clusters
---------------------------

The paths behind those rows were read in the two sessions of the slow corner on the same build. The views' worst path into a cluster, ``u_core_reset.rst_n_synced`` to ``u_cluster3/lane_command[31]`` at +2.275 ns, ends at the pin's setup arc of 1.349 ns. Flat timing of the same path through the pin ends at a clock gate's enable inside the cluster (``g_lane[1].u_lane.u_accumulators.g_entry[1].u_gate.u_cell/GATE``) at +2.413 ns. Three causes were found:

- The flat session's group ended at ``all_registers``, which leaves out the clock gates, so it reported an SRAM enable at +2.794 ns and missed the clock gate. The group of paths into the clusters is now every path through a cluster's pins, in both sessions (``flow/handoff_paths.tcl``).
- The model writer gives each check one value, and the views were written at the slowest transition that the top may give a data pin (0.8 ns at the slow corner). The top gave ``lane_command[31]`` 0.222 ns, and at that transition the cluster's own timing of the pin needs 1.183 ns, not 1.349 ns. ``flow/views.tcl`` now times every check of the cluster at five transitions of its data pins (0.02 ns to the slowest) and writes the arcs as tables over the pin's transition. It still compares the model's own values with the cluster's timing at the model's transition first.
- In ``shift`` the case analysis of ``scan_en`` and ``test_mode`` removes checks inside the cluster, among them the hold of ``lane_command[1]`` into a coefficient SRAM's address, which the ``func`` views keep. With the table views and the new group, that row alone still failed (``shift``, slow, hold: 0.522 ns against 0.595 ns, -0.073 ns), which also shows the check failing on a wrong input. The cluster now gets views of each mode, and the model check reads the ``shift`` views in that mode. The flow and the sign-off read the ``func`` views, which keep every check.

With commit c116b29 on the same build, run by hand in a scratch copy, every group of both modes at every corner agrees with flat timing within 0.020 ns (worst ``func``, slow, setup, clusters: 1.006 against 1.026 ns; ``shift``, slow, hold, clusters: 0.575 against 0.595 ns), and the model check passes. The views of the run of record and a whole ``make handoff`` are under the clean run below.

Antennas at the bank inputs
---------------------------

The per-layer check's 2 gates of ``avu-eco-19`` (204.5) sat inside bank 0 under ``A_DIN[19]``, a net from one ``sg13g2_buf_8`` to three banks whose Metal3 alone gave a ratio of 134 before a diode joined it. The SRAM's LEF has no antenna values, so neither the router nor ``check_antennas`` sees those gates. Commit b23a7da places a diode beside every bank input whose net has a logic driver (357 pins; tie nets and the clock pins are left out) in the top's step before global routing, as the cluster does beside its SRAMs. This is the third attempt at the class, after the diodes beside every cluster input at the top and the cluster's own diodes.

On the tree database of ``avu-eco-19`` the first global route kept no overflow and the repair rounds ended at -0.273 ns against -0.284 ns (``avu-grt-39``). The clean run of b23a7da (``avu-eco-20``) was byte-identical to ``avu-eco-19`` through the tree and equal to ``avu-grt-39`` at global route. No gate of a bank is over the rule in its per-layer check, but 6 gates of three other nets are: 346.0 at (1962, 1838), 200.9 at (850, 1435) and 200.6 at (549, 1725). The first is ``net14453``, which the sign-off's own antenna check also failed (336.1 on Metal3). The repair stage had placed diodes at 12 gates in its one antenna round and routed 40 nets again, and that route left ``net14453`` over the rule, as the stage's closing ``check_antennas`` reported. The clean run of c116b29 (``avu-eco-21``) ended the same way on another net (``net14065``, 204.9 on Metal4 at ``u_strip3.g_lane[1].result[10]/D``). Commit 42f6f3e lets the repair stage run up to three antenna rounds; the loop already ends once ``check_antennas`` finds nothing.

The clean run of a8178f5
------------------------

``make signoff`` of a clean checkout of commit a8178f5 ran in 164 minutes, beside other runs. Its cluster was byte-identical to those of the three clean runs before it, and its top equal to ``avu-eco-21`` through detailed routing. The repair stage placed diodes at 3 gates in its first antenna round and at 1 in its second, and its closing ``check_antennas`` found none. Both sign-off runs inside it ended in SIGNOFF PASS: ``avu_cluster`` (``avu_cluster-route-20``) with 29 checks passed and ``avu`` (``avu-eco-22``) with 30, the record compared against the figures that a8178f5 commits.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``avu-eco-19`` (a53f89a)
     - ``avu-eco-22`` (a8178f5)
   * - First global route overflow
     - 0
     - 0
   * - Repair rounds at global route (ns)
     - -0.403, -0.213, -0.292, -0.284, -0.284
     - -0.373, +0.004
   * - Detailed routing violations by pass
     - 26,626 to 0 in 11 passes
     - 27,299 to 0 in 10 passes
   * - Sign-off setup, hold (ns)
     - +0.344 (func, slow), +0.034 (fast)
     - +0.348 (func, slow), +0.014 (slow)
   * - Sign-off port skew on ``clk_core``, clock slew (typical)
     - 0.292 ns, 95.7 ps
     - 0.309 ns, 107.6 ps
   * - Placed cells at the top, cell area
     - 36,764, 628,263 um2
     - 37,051, 630,435 um2
   * - Power, typical corner, workload
     - 107.08 mW
     - 106.99 mW
   * - Bank data outputs, worst
     - 7.49 fF
     - 7.95 fF
   * - Strap and via currents, worst share of the limit
     - 13.7%
     - 12.4%
   * - Per-layer antenna check
     - 2 gates, worst 204.5
     - 6 gates, 200.1 to 200.5
   * - Model check (views against flat timing)
     - fails on the paths into the clusters, up to 0.519 ns
     - passes, within 0.020 ns

The global route repair reached positive slack in its second round, since the table views no longer charge the paths into the clusters with the slowest transition. The worst hold at sign-off moved from the fast to the slow corner (``desc_write_data[18]`` to ``u_descriptors.g_pair[8].length_code[2]``, +0.014 ns). The repair stage's hold repair found that endpoint at +0.012 ns, under its margin of 0.05 ns, and added no buffer, while its closing line reported +0.054 ns at another endpoint; why it left the endpoint was not traced. The scan shift simulations of both levels, the four-state check, the floorplan and congestion checks, flat timing at every mode and corner, the strap and via currents, TopMetal2 spacing and the approved-cell check at every stage passed. The per-layer antenna check found 6 gates over the rule at 200.1 to 200.5, inputs of an ``xor2`` and a ``nand2`` just below bank 0 at (441, 1800) on two nets that the router's own check passes, so the ``make signoff`` target exited with an error after both sign-off runs had passed. The same gates stood at the same ratios in ``avu-eco-21``. The class stays open after three attempts (``signoff/pending``).

Release runs and hand-off of a8178f5
------------------------------------

From a checkout of commit 2baf65d, whose sign-off configuration, lock, pending keys and figures of record are those of a8178f5, ``signoff run --release`` on the build of ``avu-eco-22`` ended in SIGNOFF PASS for ``avu_cluster`` (30 checks passed) and ``avu`` (31 checks passed, the lock and the record compared). The draw of mutants caught 30 of 30 at the top (19 of 20 in control, the survivor being the sample write buffer's full flag that the proofs cover).

``make handoff`` on the build of ``avu-eco-22`` ran whole in 18 minutes. It built every view of both levels, with the cluster's ``func`` and ``shift`` timing views. Both abstracts passed their check. The model check passed with every group of both modes at every corner within 0.020 ns of flat timing (worst: ``func``, slow, hold, clusters, 0.466 against 0.486 ns; ``func``, slow, setup, clusters, 0.976 against 0.992 ns). The same target had passed on the build of ``avu-eco-21`` with the same worst figures.

The figures of record in a8178f5 were written from the build of ``avu-eco-21``. ``signoff run signoff/avu.toml --record`` on the build of ``avu-eco-22``, from a checkout of bd7e159, ended in SIGNOFF PASS with 30 checks passed. It wrote that run's own figures, which differ in the fifth digit (setup +0.347981 against +0.347974 ns, cell area 630,435 against 630,430 um2), and the following commit commits them.

avu-antenna-1
-------------

The fourth attempt at the per-layer antenna check works from that check's own list of gates, where the three before it placed diodes at classes of pins ahead of global routing. The strict check judges the repair stage's layout before fill. Each gate that it lists is traced through its poly, contacts and Metal1 in the kit's cell layout to an input pin of a placed cell (``flow/antenna_gates.py``). An ``sg13g2_antennanp`` is placed beside each such pin with every other cell locked, and only the nets that gained a diode lose their wires and are routed again, by the incremental global route and the detailed router (``flow/antenna_repair.tcl``). The top's final stage reads that database, ``5_antenna.odb``, so ``make signoff`` runs the stage through ``final-avu``, and its strict check of the final GDS judges the result. The stage fails when a gate does not lead to exactly one cell pin, when the report holds an item of a rule other than Ant.b, or when legalization leaves a diode more than 10 um from its pin. No jumper is placed.

The stage ran on copies of the ``avu-eco-22`` build at 4 threads, where the flow runs the top at 8. The strict check of the repair stage's layout listed the same 6 gates as the release's final GDS, because fill holds no gate. All six are B inputs, four gates in the ``sg13g2_xor2_1`` ``_32918_`` and two in the ``sg13g2_nand2_1`` ``_32920_``, both on ``net9774`` from ``place9774``. The two sets of ratios in the report belong to the Metal1 of these two cells and not to two nets. In ``avu-eco-22`` the net ran 870 um from its driver at (234, 1516), west to x 52 on Metal5, 288 um up on Metal4 and 392 um back east on Metal3. That gave ratios of 114.5 on Metal3 and 83.8 on Metal4, and no diode was joined to it::

    antenna: gate at (440.875, 1801.960), 200.5 on Metal4, is _32918_/B on net9774
    antenna: gate at (442.305, 1804.220), 200.1 on Metal4, is _32920_/B on net9774
    antenna: strict_antenna_0 at 4.21 um from _32918_/B
    antenna: strict_antenna_1 at 4.51 um from _32920_/B
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    antenna: 2 diodes placed, 0 router violations left

The net was routed again at 509 um, mostly on Metal5 and TopMetal1, with 5.3 um of Metal3. Note that the diodes join the gates through Metal2 and a 4.8 um Metal3 strap, not on Metal1 and Metal2 alone, so the strict check counts them from Metal3 up. The strict check of the new final GDS passed::

    0 gates at a cumulative ratio of 200 or more
    STRICT ANTENNA PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``avu-eco-22``
     - ``avu-antenna-1``
   * - Per-layer antenna check
     - 6 gates, 200.1 to 200.5
     - 0 gates
   * - Diodes on ``net9774``
     - none
     - 2
   * - ``net9774`` wire
     - 870 um (Metal3 392, Metal4 288, Metal5 184)
     - 509 um (TopMetal1 273, Metal5 210)
   * - Router violations after the stage
     - 0
     - 0 (14, 3, 2, 0 over four passes)
   * - ``check_antennas``
     - none
     - none
   * - Sign-off slack check
     - passed, setup +0.348 ns (func, slow), hold +0.014 ns (slow)
     - passed (30 of 30 items), figures not written

.. list-table:: Time of each step at 4 threads
   :header-rows: 1

   * - Step
     - Time
   * - DEF and GDS of the repair stage
     - 10 s
   * - Strict check of that GDS
     - 14.9 min
   * - Tracing the gates to pins
     - 4 s
   * - Repair stage (pin access 4.0 min, detailed routing 3.5 min)
     - 8.0 min
   * - Final stage and cell check
     - 0.6 min
   * - GDS of the final stage
     - 6 s
   * - Strict check of the final GDS
     - 14.8 min

The stage adds about 23 minutes ahead of the top's final stage, and the strict check of the final GDS keeps its place beside the sign-off run. In the trial the repair read the list traced from the release's own strict report of its final GDS. The rules from the repair stage's database to the list ran on a second copy and gave the same list line for line. ``signoff run signoff/avu.toml -j 4`` on the repaired build passed slack, routing, antenna, electrical, clocks, power, IR drop and the other checks that had ended after 62 minutes. LVS could not judge the cluster, because the trial build holds no sign-off of ``avu_cluster``. The run was stopped while the DRC decks were still running, so DRC and the record were not judged and no figures were written. ``make signoff`` was not run, so the stage has not run at the top's 8 threads, where its route can differ from this one.

Hold in the repair stage
------------------------

The sign-off of ``avu-eco-22`` reads hold at +0.014 ns (slow), +0.032 ns (typical) and +0.048 ns (fast), all at ``u_descriptors.g_pair[8].length_code[2]``. The path runs from ``desc_write_data[18]$_DFFE_PP_`` on the register tree (clock at 2.081 ns) through ``_20959_`` to a register behind the descriptor's gated tree (clock at 2.889 ns), so it starts at a register and not at a port. The repair stage saw the endpoint at +0.012 ns (slow) and +0.047 ns (fast) on the extracted route, and its hold repair ended without a buffer::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.012 |   0.000 | u_descriptors.g_pair[8].length_code[2]$_DFF_P_/D
        final |       0 |       0 |            0 |    +0.0% |   0.054 |   0.000 | u_descriptors.g_pair[8].base[3]$_SDFF_PP0_/SCD

The same session, run again on the routed database of ``avu-eco-22`` with the repair's debug output (``avu-hold-1``), showed the cause. The margin applied at both corners, the endpoint was counted, and the repair reached the path's first driver. The repair tried a buffer behind ``desc_write_data[18]$_DFFE_PP_/Q`` and took it back (``inserted 0``). Why it rejected that buffer was not traced. The net it had tried then kept a placement estimate in place of its extracted wire, with 14.9 fF of wire against 8.6 fF. The arrival at the endpoint grew by 0.047 ns at the slow corner, and the endpoint read +0.060 ns (slow) and +0.063 ns (fast). The pass therefore ended above the margin. The routed design still had the extracted wire, so the stage's closing report and the sign-off found the old figures again.

Commit 6abde82 generalizes the scan hold repair as ``flow_repair_capture_hold``. In the top's repair stage (``eco_hold_at_capture``) it runs on every register data pin before the generic repair, and places one ``sg13g2_buf_2`` at the register for each pin under the margin, which drives that pin alone. ``insert_buffer`` changes only the net of the pin that it buffers, so every other net keeps its extracted parasitics. A pin with less than 0.5 ns of functional setup slack is left to the generic repair. On the routed database of ``avu-eco-22`` (``avu-hold-2``) the step added one buffer before ``length_code[2]``, which then read +0.193 ns (slow) and +0.117 ns (fast), and the generic repair found no violation. The buffer took 0.247 ns of the endpoint's setup slack (6.150 to 5.903 ns). The tree and global-route stages call the same procedure on the scan inputs as before.

The whole repair stage, run again on the same inputs at 3 threads with commit 6abde82 (``avu-hold-3``), added that buffer and the same 117 diodes, routed 2 nets again, and reached no router violations. Its antenna rounds placed diodes at 3 and then 1 gates, as in ``avu-eco-22``, and its closing ``check_antennas`` found none. The final stage, the flow's own timing reports and the sign-off's timing group (``--only timing``, 8 checks passed) were run on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``avu-eco-22``
     - ``avu-hold-3``
   * - Repair stage, hold buffers added
     - 0
     - 1
   * - Repair stage after its route, hold slow, fast (ns)
     - +0.014, +0.048
     - +0.114, +0.057
   * - Repair stage after its route, setup slow (ns)
     - +0.344
     - +0.344
   * - ``length_code[2]`` after the route, hold slow, fast (ns)
     - +0.014, +0.048
     - +0.214, +0.126
   * - Sign-off hold, ``func``, slow, typical, fast (ns)
     - +0.014, +0.032, +0.048
     - +0.114, +0.085, +0.057
   * - Sign-off hold, ``shift``, slow, typical, fast (ns)
     - +0.014, +0.032, +0.048
     - +0.114, +0.085, +0.057
   * - Sign-off setup, ``func``, slow (ns)
     - +0.348
     - +0.348
   * - ``make timing-avu`` hold, slow, fast, both modes (ns)
     - +0.059, +0.028
     - +0.137, +0.048

The worst hold after the fix is at ``u_descriptors.g_pair[7].length_code[5]`` (slow, typical) and on the scan hop into ``u_descriptors.g_pair[8].base[3]`` (fast). The stage's report and the sign-off scale the extracted capacitance by 1.12 (slow) and 0.88 (fast), and they read that hop at +0.057 ns. ``flow/report_timing.tcl`` reads it at nominal capacitance at both corners and puts it at +0.048 ns at the fast corner, below the margin. Because the repair works to the scaled figures, that row was not repaired. The rest of the sign-off (DRC, LVS, antennas, power, the record) was not run on ``avu-hold-3``, and the GDS was not written.
