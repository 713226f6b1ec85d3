Integration notes
=================

The AVU is delivered as the top level ``avu`` with four placed copies of the hardened cluster ``avu_cluster``. This chapter gives what chip integration needs beyond the port behaviour of the interface chapter. Its figures come from the top's layout of record, run ``avu-eco-22``, and from the cluster's sign-off of record, run ``avu_cluster-route-20``, both built by ``make signoff`` from one clean checkout of commit a8178f5 and described in the Runs document. Both levels are signed off, and the open items are listed under Known limits.

Hand-off views
--------------

``make handoff`` builds the hand-off views of both levels in ``build/handoff/LEVEL``, and ``make handoff-LEVEL`` those of one level. ``make handoff-avu`` builds the cluster's first, because the top is built on the cluster's abstract and timing models. The synthesized and scan netlists come from the synthesis and scan stages, and every other view from the level's final database. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing models, mode ``func``
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
   * - Timing models, mode ``shift`` (cluster only)
     - ``avu_cluster_shift_slow_1p08V_125C.lib``, ``avu_cluster_shift_typ_1p20V_25C.lib``, ``avu_cluster_shift_fast_1p32V_m40C.lib``
   * - Synthesized netlist
     - ``LEVEL_synth.v``
   * - Netlist with the scan chains stitched
     - ``LEVEL_scan.v``
   * - Final netlist
     - ``LEVEL.v``
   * - Final netlist with supply connections, for LVS
     - ``LEVEL_lvs.v``
   * - Parasitics per corner
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
   * - Constraints by mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Approved cell list
     - ``approved_cells.txt``, ``dont_use.txt``
   * - Cell usage of the final database
     - ``LEVEL_cells.rpt``
   * - Timing models against flat timing (top only)
     - ``avu_model_check.rpt``

The cluster's abstract blocks every layer that it uses over its whole outline. The top's abstract keeps the bloated shapes of its own wiring, so that the keep-out in the north-east corner is free of obstructions on every layer below TopMetal2, and the process monitor can be placed there. The target fails if an abstract misses a pin of the layout, differs in size from the die or has an obstruction in a keep-out.

Both abstracts carry antenna figures on their signal pins, because OpenROAD's antenna check sees only what a macro's LEF states. They are written by the view step from the level's final database, after the abstract itself. An input pin has ``ANTENNAGATEAREA``, the sum of the gate areas of the cell and SRAM inputs on its net inside the level, each taken from that cell's LEF. It also has ``ANTENNADIFFAREA``, the diffusion of the diodes and drivers on the same net. The cluster places an ``sg13g2_antennanp`` beside every gate on an input pin's net, so every cluster input has 2.0154 um2 of diffusion for each gate behind it. An output pin has the ``ANTENNADIFFAREA`` of its drivers. The figures are given under the oxide model ``OXIDE1``, the only one of the technology LEF, and without a layer, so that they hold on every layer. No partial metal area or cumulative ratio (``ANTENNAPARTIALMETALAREA``, ``ANTENNAMAXAREACAR``) is written, because the antenna check reads neither. The metal inside a level and the metal above it are therefore never added over the same gate. At a cluster input the diode lets the rule allow a cumulative ratio of about 40,000, against at most 602 on the top's wires to a cluster pin (``avu-eco-22``) and 259 on an input's net inside the cluster (``avu_cluster-route-20``). A pin whose net reaches no cell carries no figure (26 ``op_data`` and 12 ``reg_wdata`` pins of the top). The target fails if any other signal input lacks its gate area or any output its diffusion.

The timing models are written by OpenROAD from the final database with extracted parasitics, one session for each corner, because a session with several corners gives every model the slow clock-to-output. The top's models contain the clusters through the cluster's own models. The platform has one extraction model, so the three parasitics files hold the same nominal values. The models read them with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner, as the sign-off's extraction does. The constraints are those of the sign-off, with three differences. The driving cells are left off the clock pins, and off the cluster's data pins, because the model writer adds a driving cell's delay to every arc while the timer of the next level times its own driver into the pin. The cluster's data and clock pins take instead the transitions given in the specification (Cluster port budgets). The model writer leaves the derates out, and the next level derates only cell delays, so the setup and hold arcs of every input are timed again with the 5% derates and written over the model's own values, after the same timing without derates has reproduced those values to 1 ps. The model writer gives each check one value at one transition. The cluster's checks are therefore timed at five transitions of its data pins, from 0.02 ns to the slowest given in the specification, and written as tables over the pin's transition, so that the next level reads each check at the transition that it gives the pin. The top's models keep the driving cells of its constraints and single values. The cluster has models of both modes: the shift mode's case analysis holds ``scan_en`` and ``test_mode`` at 1, which removes checks inside the cluster that the ``func`` models keep. The flow and the sign-off of the top read the ``func`` models in both modes, which is pessimistic in ``shift`` only. They take the port budgets from the mean clock arrival at the level's registers with the procedures of the installed sign-off, which a timer must load to read them. The cell-usage report gives the count and area of each master and the number of non-approved instances, which must be zero, or the target fails. The approved list is written from the installed Liberty by ``flow/approved_cells.tcl`` at build time.

``make handoff-avu`` also checks the cluster's timing models against the routed databases (``make check-models``). The top is timed with the cluster's models of each mode, one OpenROAD session for each mode and corner as in the sign-off, and compared with flat timing of both levels (``make flat-timing``). Both read the final stage's parasitics. The worst setup and hold slack are compared in three groups of paths: from an input or to an output port, through a cluster's pins whatever they end at (in flat timing, a register, an SRAM or a clock gate's enable inside the cluster), and between the top's own registers and macros. Paths inside one cluster are left out, since its models do not hold them. The two figures of every group, mode and corner must agree within 0.05 ns, the hold uncertainty of the constraints, or the target fails once the other views are in place. A figure whose worst path starts or ends at an SRAM is marked, since it rests on the SRAM's own Liberty in both sessions. Note that the port budgets of the two sessions count from different means, because the cluster's registers are counted in flat timing and are hidden in its models. On ``avu-eco-22`` flat timing passes at every mode and corner, with setup at +0.348 ns (``func``, slow) and hold at +0.014 ns (slow) at worst, and every group of the model check agrees with it within 0.020 ns (``build/handoff/avu/avu_model_check.rpt``).

Instance
--------

``avu`` is placed once, as a hard macro of 2,640 x 2,030 um. It has one supply (``VDD`` and ``VSS``) at 1.20 V, and it is timed at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners. It contains 16 SRAMs (``RM_IHPSG13_1P_512x32_c2_bm_bist``), the eight delay-line banks of the top and two coefficient memories in each cluster. Their array supply is joined to ``VDD`` inside. Signals are routed on Metal1 to TopMetal1, and TopMetal2 carries only the supply straps.

.. list-table:: Macros inside ``avu``
   :header-rows: 1

   * - Instances
     - Master, size
     - Placement
   * - ``u_cluster0`` to ``u_cluster3``
     - ``avu_cluster``, 589.92 x 1,232.28 um
     - One row along the south edge at y = 15.12 um, from x = 145.44 um on a pitch of 629.76 um, R0
   * - ``u_delay_memory.u_bank0.u_macro`` to ``u_bank7.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - Bank block in the north-west, even banks at y = 1,821.96 um (R0), odd banks at y = 1,527.12 um (MX), columns at x = 93.54, 570.18, 1,046.82 and 1,523.46 um

.. list-table:: Supply pins
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Straps
     - Pin shapes
   * - ``VDD``
     - power
     - TopMetal2
     - 38, 10 um wide, centred at y = 51.12 + 52 k um (k = 0 to 37)
     - 76 of 10 x 10 um, one at each end of every strap (x = 0 to 10 um and 2,630 to 2,640 um)
   * - ``VSS``
     - ground
     - TopMetal2
     - 39, 10 um wide, centred at y = 35.12 + 52 k um (k = 0 to 38)
     - 78 of 10 x 10 um, placed as for ``VDD``

Power grid
----------

The top's grid has Metal1 rails along the rows, TopMetal1 straps in ``VDD`` and ``VSS`` pairs, and TopMetal2 straps 10 um wide that run east to west across the whole die, over the clusters, the banks and the keep-out. Each ``VDD`` strap lies 16 um north of a ``VSS`` strap, which leaves 6 um between them to stay clear of the kit's wide-metal spacing rule (TM2.bR), and the pairs repeat every 52 um. The TopMetal2 straps join the top's TopMetal1 straps by vias. They reach each cluster through vias onto the cluster's supply pins, which are TopMetal1 straps 2.2 um wide on a pitch of 50.4 um. The banks are fed by Metal5 straps over their Metal4 supply pins.

The SoC's grid joins the AVU only at the ends of the TopMetal2 straps, where every strap has a pin on the west and on the east die edge. No supply pin lies on the north or south edge, and no SoC strap can cross the AVU, because its own straps occupy TopMetal2. The sign-off's IR-drop analysis feeds the grid at every pin on both edges, so the SoC should connect all of them. The AVU's own static drop is held to 3% from those pins to any cell, 1.5% at each level. It was 0.17% on both ``VDD`` and ``VSS`` in the top (``avu-eco-22``, with every cluster drawing its 17.18 mW), and 0.08% on both in the cluster (``avu_cluster-route-20``). The drop of the SoC's grid up to the AVU's edge adds to these. Strap and via currents reached 12.4% of the technology LEF's DC limits at most in the top, on the ``VDD`` Metal1 rails (``avu-eco-22``), and 11.5% in the cluster (``avu_cluster-route-20``).

Keep-out
--------

The north-east corner of the AVU, 660.00 x 676.76 um from x = 1,980.00 um and y = 1,353.24 um to the corner of the die, is left to the SoC's process monitor. It holds no cell, macro, signal wire or strap on Metal1 to TopMetal1, which was checked in the final database of ``avu-eco-22``. Only the TopMetal2 supply straps cross it: 13 ``VSS`` and 12 ``VDD`` straps, and a further ``VDD`` strap that overlaps its south edge by 2.88 um.

The monitor and its sense lines can use every layer below TopMetal2 inside the keep-out, and TopMetal2 only between the straps, where the gaps are 6 um within a pair and 26 um between pairs. The keep-out meets the die's north and east edges, and the AVU's own logic lies west and south of it, so the sense lines must leave the keep-out across the north or east edge of the AVU. No signal pin lies on those edges.

Pins
----

The operation and register ports and all clock, reset and test pins are on the west edge, next to the DSP controller. The sample and table ports are on the south edge at the bottoms of the three channels between clusters, one interface to a channel, since the audio fabric and the DMA are across the die. Within a group the pins follow the dictionary order of their names, from south to north on the west edge and from west to east on the south edge, and they alternate between the group's two layers. West pins are 0.84 x 0.28 um at a pitch of about 4.6 um, and south pins are 0.28 x 0.84 um at 0.48 or 0.96 um. The spans below are between pin centres, and every pin is placed exactly in the final DEF and the abstract.

.. list-table:: Pin groups of ``avu`` (run ``avu-eco-22``, pins equal to ``avu-eco-19``)
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layers
     - Span (um)
   * - Operations
     - ``op_data[63:0]``, ``op_ready``, ``op_valid``
     - west
     - Metal3, Metal5
     - y = 1,269.66 to 1,567.86
   * - Clocks, resets, test
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - west
     - Metal3, Metal5
     - y = 1,572.48 to 1,668.66
   * - Register port
     - ``reg_ack``, ``reg_addr[7:0]``, ``reg_rdata[31:0]``, ``reg_req``, ``reg_wdata[31:0]``, ``reg_write``
     - west
     - Metal3, Metal5
     - y = 1,673.28 to 2,012.64
   * - Sample input
     - ``sample_in_channel[5:0]``, ``sample_in_data[31:0]``, ``sample_in_ready``, ``sample_in_valid``
     - south, between clusters 0 and 1
     - Metal2, Metal4
     - x = 736.80 to 773.76
   * - Table load
     - ``table_data[63:0]``, ``table_ready``, ``table_valid``
     - south, between clusters 1 and 2
     - Metal2, Metal4
     - x = 1,366.56 to 1,403.52
   * - Sample output
     - ``sample_out_channel[5:0]``, ``sample_out_data[31:0]``, ``sample_out_ready``, ``sample_out_valid``
     - south, between clusters 2 and 3
     - Metal2, Metal4
     - x = 1,996.32 to 2,033.28
   * - Supply
     - ``VDD``, ``VSS``
     - west and east
     - TopMetal2
     - y = 35.12 to 2,011.12

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, ``func``
     - Period, ``shift``
     - Setup and hold uncertainty
     - Mean arrival at the port registers, slow, typical, fast
   * - ``clk_core``
     - Audio PLL, 2,400 times 48 kHz
     - 8.68 ns
     - 50 ns
     - 0.26 ns, 0.05 ns
     - 2.409, 1.458, 0.918 ns
   * - ``clk_reg``
     - Register port clock, asynchronous to ``clk_core``
     - 20 ns
     - 50 ns
     - 0.6 ns, 0.05 ns
     - 0.511, 0.318, 0.200 ns

Both clocks enter at their pins, and neither mode defines a generated clock. The trees are built inside the AVU. ``clk_core`` drives the four cluster clock pins, the eight banks and the top's registers, and each cluster has its own tree below its pin. The clock gates (``sg13g2_slgcp_1``, 127 in the top and 32 in each cluster) sit inside these trees and need no constraint from the SoC. The arrivals above are from the sign-off of ``avu-eco-22``, and the port budgets below count from them. The derates are 5% early and late on cells and nets.

The two clocks need no phase relation. Only the register port crosses between them. Its request and acknowledge pass two-flop synchronizers, and its address, data and read data are held stable while the level that qualifies them is high, so the crossing paths are bounded by one ``clk_core`` period and have no hold check. In shift mode both clocks come from the tester at 50 ns.

Port budgets
------------

Every input is driven by an ``sg13g2_buf_2``, and every minimum delay is 0.0 ns. Delays count from the clock's mean arrival at the AVU's port registers, so the SoC's registers on these paths should be clocked at that arrival. An input delay is the time that the SoC takes from its clock edge to the AVU's pin, and an output delay is the time that the SoC needs from the AVU's pin to its own register. The functional ports keep the same delays in shift mode.

.. list-table:: Port budgets by interface
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Input delay, max
     - Output delay, max
     - Output load
   * - Operations
     - ``op_valid``, ``op_data``
     - ``op_ready``
     - ``clk_core``
     - 3.5 ns
     - 3.5 ns
     - 20 fF
   * - Sample input and output
     - ``sample_in_valid``, ``sample_in_data``, ``sample_in_channel``, ``sample_out_ready``
     - ``sample_in_ready``, ``sample_out_valid``, ``sample_out_data``, ``sample_out_channel``
     - ``clk_core``
     - 4.8 ns
     - 4.8 ns
     - 50 fF
   * - Table load
     - ``table_valid``, ``table_data``
     - ``table_ready``
     - ``clk_core``
     - 4.3 ns
     - 4.3 ns
     - 50 fF
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 9.0 ns
     - 9.0 ns
     - 20 fF
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``
     - ``scan_out[6:0]``
     - ``clk_core``
     - 4.0 ns (``func``), 10.0 ns (``shift``)
     - 4.0 ns (``func``), 10.0 ns (``shift``)
     - 20 fF
   * - Scan chain 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_reg``
     - 4.0 ns (``func``), 10.0 ns (``shift``)
     - 4.0 ns (``func``), 10.0 ns (``shift``)
     - 20 fF
   * - Scan enable
     - ``scan_en``
     -
     - ``clk_core``
     - 4.0 ns (``func``), 10.0 ns (``shift``)
     -
     -
   * - Test mode
     - ``test_mode``
     -
     - ``clk_reg``
     - 0.0 ns, static while the clocks run
     -
     -
   * - Resets
     - ``rst_core_n``, ``rst_reg_n``
     -
     - own domain
     - 0.0 ns, with at most 8.68 ns (``rst_core_n``) and 20 ns (``rst_reg_n``) to the synchronizers and no hold check
     -
     -

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift`` by case analysis.

Resets
------

Each reset pin may be asserted asynchronously and is synchronized by two flops in its own domain. Every flop's own reset pin is tied inactive and reset acts synchronously inside, so a clock must run while its reset pin is low. A domain is in reset from the second rising edge of its clock after the pin falls until the second rising edge after it rises. A transfer into the AVU that completes at the first or second edge after the pin falls is discarded, a result transferred at those edges is valid, and the first transfer after reset can complete at the third edge after the pin rises.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - 4 cycles (34.72 ns)
   * - ``rst_reg_n``
     - ``clk_reg``
     - 4 cycles (80 ns)

What each reset clears is given in the Resets section of the interface chapter. At power-up both pins are held low together, with both clocks running, for at least 4 cycles of each clock. They may then rise in any order, because the core ignores the register request while ``rst_reg_n`` is low. ``test_mode`` must be 0 in functional operation, because while it is 1 each pin drives its domain's reset directly, without the synchronizer. A reset leaves the delay-line and coefficient memories as they are, and their contents after power-up are undefined. ``rst_core_n`` loses the accumulators. Software therefore begins with a CLEAR of every slot with ``history`` set and loads the coefficients with TABLE before the first FRAME.

Test
----

Every flop is a scan flop. The chains are stitched by location within one clock domain each and have no lock-up latches, so no chain crosses between the clocks. Chains 0 to 3 run through the four clusters in series, from ``scan_in[k]`` through chain k of ``u_cluster0``, ``u_cluster1``, ``u_cluster2`` and ``u_cluster3`` to ``scan_out[k]``. Chains 4 to 7 hold the top's own flops.

.. list-table:: Scan chains (``avu-eco-22`` and ``avu_cluster-route-20``)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_core``
     - 2,008 (4 x 502, in the clusters)
   * - 1 to 3
     - ``scan_in[3:1]``, ``scan_out[3:1]``
     - ``clk_core``
     - 2,012 each (4 x 503, in the clusters)
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk_core``
     - 1,550
   * - 5, 6
     - ``scan_in[6:5]``, ``scan_out[6:5]``
     - ``clk_core``
     - 1,551 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - 71

The chains hold 12,767 flops, 4,723 in the top and 2,011 in each cluster. For shift, ``test_mode`` and ``scan_en`` are 1. ``scan_en`` selects every flop's scan input and opens every clock gate through its test enable. ``test_mode`` disables the SRAMs, so that shift never writes them, and lets each reset pin drive its domain's reset directly, so that the tester controls reset. The scan shift simulation of the final netlists of ``avu-eco-22`` (``make scan-sim-avu``) passed through all eight chains with both reset pins held high and one shift clock on both clock pins. Of the test modes only shift is constrained. No capture mode is timed and no test patterns have been generated.

The SRAM wrapper ties every test pin of the memories, so the SRAMs have no test access from the AVU's pins.

.. list-table:: SRAM pins tied in ``avu_sram_512x32``
   :header-rows: 1

   * - Pin
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR[8:0]``, ``A_BIST_DIN[31:0]``, ``A_BIST_BM[31:0]``
     - 0
   * - ``A_DLY``
     - 1
   * - ``A_BM[31:0]``
     - all 1, every write takes all 32 bits
   * - ``A_MEN``
     - the memory enable, forced to 0 while ``test_mode`` is 1
   * - ``A_REN``
     - the inverse of ``A_WEN``

Power
-----

On the bench's workload at the typical corner, with ``clk_core`` at 8.68 ns over 55.39 us of simulated time, the AVU draws 107.0 mW, about 89 mA from ``VDD``. This is the top's sign-off figure of ``avu-eco-22``, and it contains the four clusters. The top's power check computes its own cells and banks from the extracted layout and adds each cluster instance at the 17.18 mW of the cluster's own sign-off run (``avu_cluster-route-20``), which is the power of ``u_cluster0`` on the same workload.

.. list-table:: Power on the workload, typical corner (mW)
   :header-rows: 1

   * - Part
     - Standard cells
     - SRAMs
     - Total
   * - Top, own cells and eight banks (``avu-eco-22``)
     - 20.17
     - 18.09
     - 38.25
   * - One cluster, two coefficient memories (``avu_cluster-route-20``)
     - 12.69
     - 4.49
     - 17.18
   * - Four clusters
     - 50.78
     - 17.96
     - 68.74
   * - AVU
     - 70.94
     - 36.05
     - 106.99

The SRAMs take 34% of the total. Their figures rest on the kit's Liberty of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` at the typical corner. Every cluster copy is counted at the activity of cluster 0. The activity comes from a simulation without cell delays, so glitch power is left out.

Decoupling
----------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed at both levels beside the drivers of the clock nets and then along the macros' supply pins, in the cluster before detailed routing and at the top in the final stage. The free sites that remain hold plain fill. In run ``avu_cluster-route-22`` a cluster holds 976 ``sg13g2_decap_8`` and 709 ``sg13g2_decap_4``, which give 45.06 pF between ``VDD`` and ``VSS`` at the slow corner, 47.32 pF at the typical and 49.19 pF at the fast corner (Specification, Power), so the four clusters hold 189.3 pF at the typical corner. The top's own decap cells are counted by its run. The decap cells leave the kit's DRC deck without an M1.b marker, whether they are placed before detailed routing (``avu_cluster-decap-2``) or as fill after it (``avu_cluster-decap-1``).

Metal-only ECOs
---------------

Both levels contain groups of spare cells, so that a later revision can change the logic in metal alone. Every group has its own tie cells ``spare_<group>_tie_low`` and ``spare_<group>_tie_high`` on the nets ``spare_<group>_low`` and ``spare_<group>_high``, and a few gates and one scan flop (``sg13g2_sdfrbpq_1``), named ``spare_<group>_<cell>_<n>`` (for example ``spare_7_inv_2_0``). Every input of a spare cell is held by its group's tie cells and every output is open. The flop's ``D``, ``SCD``, ``SCE`` and ``CLK`` are tied low and its ``RESET_B`` high. A change joins spare cells, tie cells and existing nets with wires and vias only. No cell is added, removed, moved or resized, and the fill stays in place, so only the masks of metal and vias are made again.

A change is written as a Tcl file of connection edits:

.. list-table:: Connection edits
   :header-rows: 1

   * - Command
     - Effect
   * - ``eco_disconnect INSTANCE PIN``
     - Takes the pin off its net.
   * - ``eco_connect INSTANCE PIN NET``
     - Joins the pin to the net, after taking it off its old one.
   * - ``eco_create_net NET``
     - Creates an empty net.
   * - ``eco_clock INSTANCE PORT``
     - Joins the flop's ``CLK`` to the nearest leaf net of the clock from ``PORT``.
   * - ``eco_revision N``
     - Sets the register ``REVISION`` to ``N`` (top only).

An instance is given by its exact name or by a glob pattern that matches exactly one instance. Names in the database carry a backslash before each bracket, which a pattern matches with ``?`` (``{u_reg_file.g_revision?\[3?\].u_tie.u_low}``). For example, ``eco_connect spare_7_inv_2_0 A spare_7_high`` moves the input of a spare inverter from its group's low net to the high one.

A spare flop that joins the logic needs a clock. ``eco_clock`` joins its ``CLK`` to the nearest leaf net of the clock tree that has fewer than 8 loads, because the library's fanout limit of 8 holds on the tree too. A leaf is a net that drives only flop clock pins and reaches the clock port through buffers alone, so that no clock gate holds the new flop. With ``SCE`` left tied low the flop stays off the scan chains. To put it on a chain, the ``SCD`` of one hop is moved: the capturing flop's ``SCD`` is taken off the hop's net and joined to a new net from the spare flop's ``Q``, the spare flop's ``SCD`` joins the hop's net, and its ``SCE`` joins the scan enable. The chain is then one flop longer, and the scan chain list of the level must be corrected by hand.

The register ``REVISION`` is set by moving tie nets (``eco_revision``, or ``REVISION=N`` on the make command line). For every bit of the new revision that differs from the layout, the net of that bit is moved from the tie cell that drives it to the other cell of its pair (``u_reg_file.g_revision[i].u_tie.u_high`` or ``u_low``). Revision 1 thus moves the net of bit 0 from ``u_low`` to ``u_high``. The parameter ``REVISION`` of ``avu`` must be given the same value, because the sign-off compares the layout with the RTL.

``make metal-LEVEL ECO_CHANGES="FILES" REVISION=N`` builds the variant ``build/LEVEL_metal`` from the level's final database (``ECO_START_LEVEL`` names another one). Either argument may be left out, but not both. The stage copies the start database to ``6_start.odb``, starts an incremental global route, applies the edits and the revision, removes the wires of every net that an edit touched, and routes those nets again, globally and in detail. Every other net's wire is compared with the start in each point, layer and via. The router may move a few neighbours of the new wires to clear its own violations, which is still a change in metal alone, but a net that it moves farther than ``ECO_REROUTE_REACH`` (20 um) from every changed net shows that wires were lost elsewhere. The stage fails on such a net, if the router ends with a violation, if the antenna check finds one, or if a net of two or more pins has no wire. ``6_eco.rpt`` lists the changed nets, every other rerouted net with its distance, and these counts. The stage then writes ``6_final.odb``, ``6_final.def``, ``6_final.v`` and the parasitics of the three corners as the final stage does, without placing fill again, and ``6_final.gds`` by the same stream as the level. The edits, the revision and the start are recorded in ``6_eco.cfg``, so that a change of any of them runs the stage again.

Each level has a sign-off configuration of its own for the variant, ``signoff/avu_metal.toml`` and ``signoff/avu_cluster_metal.toml``. It is the level's configuration with the variant's database and layout and a ``[frozen]`` section that compares them with ``6_start.odb``:

.. list-table:: Frozen items of a metal-only ECO
   :header-rows: 1

   * - Item
     - Holds
   * - ``base_layers``, ``placement``
     - The same cells in the same places, fill included.
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - The level's ports, pin shapes and order, die and core.
   * - ``clock_tree``
     - The tree's cells, places and sinks. A spare flop that gets a clock is a new sink and must be listed under ``except`` with a reason.
   * - TopMetal2 and TopVia2 (top), TopMetal1 and TopVia1 (cluster)
     - The supply straps above the layers that the stage routes on.

``signoff run signoff/avu_metal.toml --only frozen`` runs the comparison alone. The configurations keep the release's synthesis netlist as ``files.synth``. A change of function must name the netlist synthesized from the changed RTL there, since the equivalence check compares the layout with it.

The stage has been tried on a routed cluster with spare groups, built ahead of release 1.2, and on the top of release 1.1, which has no spare cells. On the cluster, ``eco_connect spare_7_inv_2_0 A spare_7_high`` rerouted the group's two tie nets and no other net in about 4 minutes at 4 threads, with no router violation. The frozen check passed with 2 nets rerouted (``avu_cluster_metal-spare7``), and so did the sign-off's routing, antenna, DRC and LVS checks. ``eco_clock spare_7_sdfrbpq_1_0 clk_core`` joined the flop to a leaf 70 um away, and ``clock_tree`` then failed until the flop was listed under ``except``. A bad change that destroyed the wire of a net 753 um from the edit failed the stage, and a database with one spare cell moved by one site failed ``base_layers`` and ``placement``. On the top, a tie-high load moved to a neighbouring tie cell rerouted three adjacent nets as well, all within the changed nets' extent, in about 6 minutes. The frozen check passed with 5 nets rerouted (``avu_metal-r11trial``), and so did the routing and antenna checks. No revision has been set on a routed layout yet, because no routed top with the revision ties existed. The revision edit was run on eight tie pairs added to a scratch copy of the cluster's database, where it set revisions 1 and 0xA5 and kept both cells of every pair marked do-not-touch. On the cluster of release 1.2 (``avu_cluster-route-22``), the same edit rerouted the two tie nets of group 7 and no other net, with no router or antenna violation, and the frozen check passed with 9 of 9 items (``avu_cluster_metal-1``).

Known limits
------------

- The sign-off and the flow time the top's ``shift`` mode with the cluster's ``func`` views, which keep checks inside the cluster that the shift mode's case analysis removes. They are pessimistic there by up to 0.073 ns of hold on the paths into the clusters (model check by hand on the build of ``avu-eco-19``). The ``shift`` views are for the SoC's own timing of that mode and for the model check.
- Antenna ratios taken on each layer's own connectivity (``make antenna-strict-avu``) leave 6 gates over the rule of 200 in ``avu-eco-22``, at 200.1 to 200.5, on one net below bank 0. The router's own antenna check passes the net, and so does the sign-off's antenna check. The top's flow now runs a stage driven by that check's own list of gates (``make antenna-avu``), which cleared all six on a copy of ``avu-eco-22`` (``avu-antenna-1``). No signed-off layout has been built with it.
- The sign-off's antenna check of ``avu-eco-22`` left out the nets that end at the clusters' inputs, because the cluster's abstract of that run gave no gate area for its pins. The abstracts now carry antenna figures (see Hand-off views). With the cluster's abstract written again from the final database of ``avu_cluster-route-20``, OpenROAD's antenna check of the final layout of ``avu-eco-22`` finds no violation, but no sign-off has been run on it.
- The top's abstract, written from the final database of ``avu-eco-22`` as the flow writes it, leaves the keep-out free on Metal1 to TopMetal1 and passes the hand-off's abstract check. On TopMetal2 it has one obstruction over the whole width of the die from y = 30.12 to 2,016.12 um, which covers the gaps between the straps. A monitor wire in those gaps must be placed from the final DEF or the layout, not from the abstract.
- The sign-off's DRC does not check metal density at either level, and the density rules of Activ, GatPoly and Metal1 have not been run on a layout with decap cells.
- The SRAMs have no test access from the AVU's pins (see Test), and no capture mode or test pattern exists.
- Two control mutants survive the bench in the cluster, the operand and coefficient valid resets of the lane, and neither can be reached from the top's ports with legal inputs. At the top the draw of commit f8f0ab6 catches 30 of 30 mutants over all modules and 20 of 20 in control logic. The full flag of the sample write buffer, which survived earlier draws, can rise since missing samples are copied with sample input open, and the ``workload`` and ``samples`` runs catch it. The top's draw on ``avu-eco-19`` also left one mutant over all modules, the select pointer of the sample input buffer stuck at 0 (``rtl/avu_sample_in.sv`` line 132). The ``corners`` case now runs every descriptor pair at pointers 508 and 510, and the draw of ``avu-eco-22`` caught all 30.
- In the sign-off's comparison of the top's final netlist with the RTL on ``avu-eco-22``, the next state of ``u_sequencer.round_remaining[0]`` is not proved. It rests on 64 random runs of 20,000 cycles, which found no difference.
