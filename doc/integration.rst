Integration notes
=================

The AVU is delivered as the top level ``avu`` with four placed copies of the hardened cluster ``avu_cluster``. This chapter gives what chip integration needs beyond the port behaviour of the interface chapter.

Hand-off views
--------------

``make handoff-LEVEL`` collects the views of a level in ``build/handoff/LEVEL``. They are built from the committed sources by the flow and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing models, one session per corner
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
   * - Netlist with scan
     - ``LEVEL.v``
   * - Parasitics per corner
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
   * - Constraints by mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Approved cell list and cell-usage reports
     - ``approved_cells.txt``, ``dont_use.txt``, ``cells_STAGE.rpt``

The approved cell list is written from the installed Liberty by ``flow/approved_cells.tcl`` at build time. Only the cluster's views exist at present. The top has no routed database yet (see the README).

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
