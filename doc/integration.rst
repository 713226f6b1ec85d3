Integration notes
=================

The AVU is delivered as the top level ``avu`` with four placed copies of the hardened cluster ``avu_cluster``. This chapter gives what chip integration needs beyond the port behaviour of the interface chapter.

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
   * - Timing models
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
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

The timing models are written by OpenROAD from the final database with extracted parasitics, one session for each corner, because a session with several corners gives every model the slow clock-to-output. The top's models contain the clusters through the cluster's own models. The platform has one extraction model, so the three parasitics files hold the same nominal values. The constraints are those of the sign-off. They take the port budgets from the mean clock arrival at the level's registers with the procedures of the installed sign-off, which a timer must load to read them. The cell-usage report gives the count and area of each master and the number of non-approved instances, which must be zero, or the target fails. The approved list is written from the installed Liberty by ``flow/approved_cells.tcl`` at build time.

``make handoff-avu`` also checks the cluster's timing models against the routed databases (``make check-models``). The top is timed with the cluster's models, one OpenROAD session for each mode and corner as in the sign-off, and compared with flat timing of both levels (``make flat-timing``). Both read the final stage's parasitics. The worst setup and hold slack are compared in three groups of paths: from an input or to an output port, between registers across a cluster's pins, and between the top's own registers and macros. Paths inside one cluster are left out, since its models do not hold them. The two figures of every group, mode and corner must agree within 0.05 ns, the hold uncertainty of the constraints, or the target fails once the other views are in place. A figure whose worst path starts or ends at an SRAM is marked, since it rests on the SRAM's own Liberty in both sessions. Note that the port budgets of the two sessions count from different means, because the cluster's registers are counted in flat timing and are hidden in its models.

Clocks and resets
-----------------

``clk_core`` and ``clk_reg`` are asynchronous and need no phase relation. The only crossing is the register port, whose levels pass two-flop synchronizers and whose data is held stable while qualified. Each reset pin may be asserted asynchronously and is synchronized inside. The minimum low times are 4 cycles of the pin's own clock. At power-up both pins should be low together for at least 4 cycles of each clock. The core ignores register requests while ``rst_reg_n`` is low, so the order of release is free.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1. The SRAMs are disabled while ``test_mode`` is high, and each reset pin then drives its domain's reset directly. ``scan_in[3:0]`` run through the four clusters in series (four chains of about 500 flops in each cluster), and ``scan_in[7:4]`` are the top's own chains, where chain 7 holds the ``clk_reg`` domain. No chain crosses between clock domains, since the approved list has no lock-up latch.

Power
-----

The cluster's supply pins are TopMetal1 straps (nets ``VDD`` and ``VSS``). The top joins them from TopMetal2 and feeds its TopMetal2 straps at their ends on the die edge, where the SoC grid meets them. Each level is allowed 1.5% of static IR drop, so the SoC grid must deliver the supply at the AVU's edge within the remaining share. The cluster drew 17.0 mW on the bench workload at the typical corner (run ``avu_cluster-route-2``).

Placement in the SoC
--------------------

The operation and register ports and all clock, reset and test pins are on the west edge, next to the DSP controller. The sample and table ports are on the south edge at the bottoms of the three channels between clusters, since the audio fabric and the DMA are across the die. A process monitor is expected in the keep-out in the north-east corner, which is free of every layer below TopMetal2.
