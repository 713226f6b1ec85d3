avu_cluster-decap-1 and avu_cluster-decap-2
-------------------------------------------

The final stage placed plain fill only, on the assumption that the kit's decap cells break M1.b. Both runs start from the previous release's cluster and test that assumption with the kit's KLayout deck, run as the sign-off runs it (main deck, back end flat and front end deep, on the whole cluster). The GDS was streamed by the Makefile's gds rule in both runs.

In ``avu_cluster-decap-1`` the routed database was given the final stage's filler placement with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of the fill cells. The placer chooses between ``sg13g2_decap_8`` and ``sg13g2_fill_8``, which have the same width, by itself, and it placed 742 ``sg13g2_decap_8``, 2,836 ``sg13g2_decap_4``, 7,516 ``sg13g2_fill_8``, 4,621 ``sg13g2_fill_2`` and 4,868 ``sg13g2_fill_1``. The deck found no M1.b marker, and no marker of any rule came from a decap cell. Its only markers are 1,024 of ``metal1_pin_Offgrid`` on the SRAMs' own pin shapes, for example at (436.589, 784.62). The same 1,024 markers are found in the GDS of the same database with plain fill, and the sign-off treats the SRAMs as black boxes. The kit's maximal deck (main and extra rules) was run on a window of 589.92 x 300 um (y from 100 to 400 um) that holds 1,298 of the decap cells. All of its 509 markers lie in cells cut by the window or within 4 um of its edge, against 501 in the same window with plain fill, and the 8 more are in copies of ``sg13g2_decap_4`` cut by the window's edge.

In ``avu_cluster-decap-2`` the decap cells were placed after global routing and before detailed routing (``flow/decap.tcl``), first within 4 um of the 690 drivers of clock nets and then within 20 um of the two SRAMs' supply pin shapes. The placement moved no cell (``detailed_placement`` total displacement 0.0 um), ``check_placement`` passed, and the detailed route, the final stage and the GDS ran from the Makefile's command lines. A second placement on the same global route put every decap cell at the same site and orientation. The main deck again found no M1.b marker and nothing but the SRAMs' 1,024 pin markers. In the same window of the maximal deck, which holds 614 of its decap cells, all of its 512 markers lie in cells cut by the window or within 4 um of its edge, and the 11 more than with plain fill are in copies of ``sg13g2_decap_8`` cut by the window's edge.

.. list-table:: Previous release's cluster and ``avu_cluster-decap-2``
   :header-rows: 1

   * - Figure
     - Previous release
     - ``avu_cluster-decap-2``
   * - Decap cells (``sg13g2_decap_8`` / ``sg13g2_decap_4``)
     - none
     - 1,000 / 713
   * - Decap capacitance, typical corner
     - none
     - 48.25 pF
   * - Router violations, iterations 0 to 3
     - 5,388 / 2,242 / 1,915 / 76
     - 5,405 / 2,241 / 1,931 / 67
   * - Router violations at the end
     - 0 (iteration 6)
     - 0 (iteration 6)
   * - Detailed route, first pass (pin access, routing)
     - 2:01, 16:53
     - 1:15, 14:59
   * - Antenna round after routing
     - 1 diode, 1:57 and 1:39
     - 1 diode, 2:19 and 1:24
   * - Wire length, vias
     - 962,059 um, 147,514
     - 962,046 um, 147,478
   * - Main deck markers (M1.b, other, SRAM pins)
     - 0, 0, 1,024
     - 0, 0, 1,024
   * - Setup, slow corner, ``func``
     - +1.062 ns
     - +1.062 ns
   * - Hold, slow and fast corner, ``func``
     - +0.329 and +0.087 ns
     - +0.328 and +0.087 ns

The times are elapsed times of the router at 4 threads. The run of ``avu_cluster-decap-2`` shared the machine with other place-and-route runs (load average about 25 on 15 cores), so its shorter route does not show that the decap cells save time, only that they cost none. Timing is from ``flow/report_timing.tcl`` in both modes on the final database with its own extraction, and ``shift`` is unchanged as well (hold +0.329 and +0.087 ns). The top was not routed with decap cells. The same placement on the previous release's global-routed top put 2,429 decap cells (62.4 pF) there in 22 s.

The sign-off's full run was not made on either layout, so LVS, the antenna check, the density rules and the extra rules outside the window are unchecked.
