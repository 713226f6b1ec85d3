# outline
# The die takes the specification's area goal of 5.36 mm2 at most, and the utilization follows from the cells. At
# 0.54 the top's cells of release 1.2 asked for 2,670 x 2,050 um (5.47 mm2).
set die_area_limit 5360000.0
set core_utilization 0.58
set utilization_tolerance 0.03
set aspect_ratio 1.3
set die_step 10.0
set core_margin_x 15.36
set core_margin_y 15.12

# process monitor keep-out, north-east corner of the die
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3.0}]

# clusters in one row along the south edge
set cluster_master avu_cluster
set cluster_count 4
set cluster_halo 20.0
set channel_width 40.0
set corridor_minimum 60.0
# Sixteen rows at the bottom of each channel hold the long-wire buffers of the south-edge port nets. With eight,
# legalization after placement failed on four or five of them in channel 0 (avu-cts-12, avu-cts-13).
set channel_pocket_rows 16
set channel_spine_width 14.4
# The west column below this height is blocked through global placement. Cells placed there lay 600 um and more
# from any of their pins, and their nets crossed the cluster row where it has no tracks.
set west_column_open_height 700.0

# buffer stripes in the strip's east end (floorplan.tcl), off
# After the tree the east end's rows stood at 97%, against 83% in the rest of the strip, because the hold, scan hold
# and clock buffers of its registers took 22,000 um2 there, and its legalization moved gates over the south bank
# row (avu-grt-62, avu-grt-65). Stripes of 20% left global placement no room at the area goal (GPL-0301,
# avu-place-13), and on a die of 2,660 x 2,040 um no room for the spare groups (avu-place-14).
set buffer_reserve_west 1400.0
set buffer_reserve_pitch 24.0
set buffer_reserve_share 0.0

# delay-line banks in two rows of four, pin edges facing the bank channel
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_halo 5.0
# Gaps of 60 um carry the crossbar's lane buses down through the south row on Metal2 and Metal4. Over the banks
# the SRAMs leave no Metal4 to cross on, and with 30 um gaps 4,513 router violations lay over the banks
# (avu-route-1).
set bank_gap 60.0
# A gap between the east column and the keep-out joins the east end of the bank channel to the strip. Without it
# the channel ended at the keep-out, and nets from there to cluster 3 were routed through the keep-out.
set bank_east_gap 40.0
# Global placement puts no cells in the same gap beside the south row, and only buffers are legalized there.
# Filled to 75% of its area with the strip's registers and logic, it left too few tracks, and the router ran nets
# up to 40 um into the keep-out there (avu-route-8, avu-route-10). Blocked outright, it left three long-wire
# buffers of the placement stage with no legal site within reach.
set bank_east_gap_blocked 1
set bank_north_east_blocked 1
# The same holds for the three gaps inside the south row (floorplan.tcl). With the scan hold repair and the clock
# tree below, on the inputs of the clean run of b0ad063, the gaps left open gave 7 overflows in the first global
# route and -0.115 ns after four repair rounds (avu-grt-36); blocked, the first route had no overflow and the third
# round met setup at +0.055 ns (avu-grt-37).
set bank_row_gaps_blocked 1
set bank_orientations {north R0 south MX}
set bank_channel_minimum 60.0
set bank_channel_utilization 0.54
set bank_channel_units {u_delay_memory.* u_bank_arbiter.* u_crossbar.* g_lane*.u_addr_gen.*}

# placement
set bank_read_register_rows 2
set tie_cells_before_placement 1
set stray_buffer_distance 100.0
# One tie cell for each of the 4,954 tied reset pins took 36,000 um2, and placement packed the region above the
# cluster row to a target density of 0.94. The liberty fanout limit of 8 bounds the sharing.
set tie_high_fanout 8

# spares and the revision ties
# One group holds about 127 um2, so 100 groups take 2% of the cell area of release 1.1 and leave every logic cell
# within about 100 um of a group at placement. Buffers added later stand a little farther out.
set spare_group_count 100
set spare_group_cells {sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1 sg13g2_nor2_1 1 sg13g2_inv_2 1 sg13g2_buf_2 1}
set revision_tie_pattern u_reg_file.g_revision*
set revision_bits 8
set spare_reach 110.0
set spare_clearance 10.0
set spare_channel_width 45.0
set spare_channel_masters {avu_cluster}
# The logic is placed again around the fixed groups. Added to a finished global placement, the groups took room
# in the strip's full east end, the tree stage's legalization pushed gates into the gap beside bank 7 and into the
# corridor, and the first global route overflowed by 1,600 to 3,000 (avu-grt-42, avu-grt-46). Placed again, it
# overflowed 81 times and the repair rounds met -0.037 ns (avu-grt-47). Keeping groups out of the corridor's mouth
# instead left 16 overflows in the first route, but its repair rounds ran away to -57 ns (avu-grt-48).
set spare_global_placement 1
set spare_refine_rounds 6
set spare_move_radius 15.0
set spare_density_window 10.0
set spare_group_spread 25.0
set revision_tie_reach 10.0

# pins
set west_pin_layers {Metal3 Metal5}
set south_pin_layers {Metal2 Metal4}
set west_pin_groups {
    op {op_valid op_ready op_data*}
    control {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en scan_in* scan_out*}
    reg {reg_*}
}
set south_pin_groups {
    0 {sample_in_*}
    1 {table_*}
    2 {sample_out_*}
}

# scan chains by clock, named by their scan_in and scan_out bits
# Bits 0 to 3 run through the four clusters in series in the rtl, so the top's own flops take bits 4 to 7.
set scan_chains {clk_core {4 5 6} clk_reg {7}}
set scan_no_chain_end {*_sync.stage1*}
set scan_band_height 20.0
set scan_group_window 96

# grid
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2
set wide_spacing_layer TopMetal2
set wide_spacing_width 5.0
set wide_spacing_run 50.0
set wide_spacing 5.0

# routing
set signal_layers {Metal1 TopMetal1}
set route_layers {Metal2 TopMetal1}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Setup repair strung series of single-load buffers on the worst paths and then failed on them: after the tree
# stage of avu-grt-61 the worst path ran through 30 in a row (3.3 ns) and the stage held six series of ten or more,
# and avu-grt-57 read -1.313 ns through 34. Removing series of four or more there took the tree's total negative
# slack from -1,103 to -105 ns. Each setup repair removes them once it ends.
set repair_buffer_series 4

# The tree stage's legalization reaches 150 um up or down, less than a bank row with its halos (201.34 um). With
# the default reach of 100 rows the hold and scan hold buffers of the strip's east end pushed 476 of its gates over
# the south bank row into the bank channel, among them 150 with nets to the sample output's FIFO, which then
# crossed the row (avu-grt-62; none crossed after placement). Within the reach 21 cells found no site, and the
# default reach then placed them: 882 nets crossed the row after the tree instead of 1,226 (avu-grt-65).
# Across, the reach is 1,000 um. The corridor beside cluster 3 is closed by the keep-out above, the cluster below
# and the die's edge, so a cell in its east half has no other site within the default 240 um. In the clean run of
# 192cd45 five of its registers found none after the tree even with the default reach (avu-eco-26).
set legalize_max_displacement {1000 150}

# clock tree
# the liberty fanout limit of 8 holds on the tree too, and buffers every 300 um took 0.6 ns off the register tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
# Every gated clock gets a tree of its own with root buffers at its upper levels, so with sg13g2_buf_16 there the
# 127 gated trees took 850 of them (38,000 um2) for at most 40 flops each.
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
# The tree builder leaves a net alone once it holds one of its own buffer cells (CTS-0105), so the driver of the
# cluster row branch is a cell outside its list.
set cts_row_branch_cell sg13g2_buf_2
set row_branch_levels_up 4
# With three buffers the ungated row registers were still clocked 0.51 ns before the mean of the port registers
# (avu-eco-3), against a port skew limit of 0.5 ns. A fourth adds about 0.1 ns.
set row_ungated_delay_buffers 4
# In avu-eco-11, with the table beat gate one level up, the port registers ranged from 1.87 ns on the ungated
# register tree through 2.3 ns behind the operation queue's gates to 2.72 ns behind the sample output's port gate
# and 2.9 ns behind the table beat gate, and the clean run of b0ad063 broke the port skew limit of 0.5 ns
# (avu-eco-15). The two late gates move further up, and the register tree waits one buffer of about 0.1 ns. After
# the tree the port registers then spread from -0.478 to +0.193 ns around their mean (avu-cts-35), against -0.610
# to +0.191 ns with 107 of 520 over 0.5 ns on the same placement without (avu-cts-34).
set clock_gate_levels_up {u_table_load.u_beat_gate.u_cell 2 u_sample_out.u_port_gate.u_cell 1}
set register_tree_delay_buffers 1
set clock_gate_cell sg13g2_slgcp_1
set cluster_clock_levels_up 3
set cluster_clock_buffer sg13g2_buf_8
# The tree builder clusters a gated tree's registers across the south bank row, and legalization then moves the
# leaf buffer out of the bank to one side of it. Four registers 310 um from their leaf buffer were reached over
# 1,066 um of wire through a bank gap, with a clock slew of 234 ps at the typical corner (avu-route-10). Registers
# farther than the reach from their driver get a buffer of their own group.
set clock_leaf_reach 200.0
set clock_leaf_group_span 80.0

# wire parasitics
# The platform's values put Metal5 at 0.086 fF/um, and the extraction of the routed top at 0.198 fF/um, so the
# global-route estimate read a long net on Metal5 at half its extracted capacitance and setup 2.4 ns better than
# sign-off (avu-route-10). The capacitances are fitted to that extraction at the typical corner over the 10,126
# nets of 50 um and more, resistances stay the platform's, and TopMetal1's follows from the technology LEF.
set layer_rc {
    Metal2 {2.53519E-03 1.703E-04}
    Metal3 {1.54329E-03 2.179E-04}
    Metal4 {6.31424E-04 1.573E-04}
    Metal5 {6.84051E-04 1.975E-04}
    TopMetal1 {1.28E-05 1.523E-04}
}
set corner_capacitance_scale {slow 1.12 fast 0.88}

# timing repair
# Sign-off times scan_en and the test-mode reset paths only in the shift mode, at 50 ns. Left free in setup repair,
# they were repaired against 8.68 ns, and on global routes the scan enable's buffer tree ran to the top of the die
# and set setup to -7.349 ns (e50), so setup repair holds them at their functional values.
set setup_case_analysis {scan_en 0 test_mode 0}
# The hold margin is below the cluster's, because 0.08 ran hold repair into its buffer limit (RSZ-0060).
set setup_margin 0.05
# After the tree the repair works to a margin that covers the loss of 0.205 ns from the tree's placement estimate
# to the extracted route (avu-cts-24 +0.070 ns, avu-eco-11 -0.135 ns). Global routes read setup about 0.55 ns worse
# than the extraction (avu-grt-20 -0.686 ns), so their repair keeps the smaller margin.
set cts_setup_margin 0.25
set hold_margin 0.05
# Scan hops are repaired for hold at the capturing register's scan input (flow_repair_capture_hold in load.tcl), so
# that no hold buffer stands in front of a launching register's functional loads. On the placement of the clean
# run of b0ad063, setup before the global-route repair went from -6.014 ns to -2.038 ns (avu-grt-32, avu-grt-35).
set scan_hold_at_capture 1
set scan_hold_buffer sg13g2_buf_2
set scan_hold_rounds 16
set setup_repair_after_legalization 1
set slew_margin 20
set cap_margin 20
# Repair after the clock tree works to faster edges than the library's limit of 2.5 ns at the slow corner. Within
# that limit long nets stayed on weak drivers (a nor3_2 on 249 fF at 2.4 ns), and five repair rounds at global
# route stayed between -1.1 and -2.3 ns (avu-grt-12). At global route the electrical repair to this limit had not
# finished its first pass after 35 minutes (avu-grt-13), so it is applied on placement parasitics only.
set repair_max_transition 0.75

# global routing
# Overall demand is near half of the tracks but crowds the strip, the bank channel and the corridor, so the
# derating stays light. With 0.5 and 0.4 on Metal2 and Metal3 the diagnostic route overflowed twice as much.
# The router rounds each cell's capacity down, so 0.1 took 42% of TopMetal1, which has two tracks in a 7.2 um
# cell and is the only vertical layer over the banks, and 14% of Metal4. Both are left underated (avu-grt-72).
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.0 Metal5 0.1 TopMetal1 0.0}
# After 30 rounds the top's remaining overflow is left to detailed routing, to bound the run time. A round took
# about 15 s in the diagnostic routes, and the stock 100 rounds had not ended after 30 minutes in avu-grt-1.
set global_route_iterations 30
# Routed among the signal nets, clock nets that cross the south bank row ran up to 2.8 mm beyond their pins' box
# through the bank gaps, and fast-corner hold fell from +0.040 ns after the tree to -0.912 ns. Routed first, none
# ran more than 335 um beyond it, and hold stood at -0.161 ns (avu-grt-8).
set route_clock_nets_first 1
# After one repair round a net that the repair had changed was routed again around the bank block (up to 0.6 pF).
# With the nets across the south bank row routed first as well, the third round met setup and hold on global
# routes, and without them five rounds stayed near -1 ns (avu-grt-9).
set global_route_repair_rounds 5
# The top's antennas are repaired on the stored global routes ahead of detailed routing, where one round placed
# 191 jumpers and 67 diodes in 15 s (avu-grt-14). After detailed routing a round of some 300 diodes took the router
# from 90 violations back to over 2,000 (avu-route-13).
set antenna_iterations 0
set stored_route_antenna_iterations 1
set antenna_margin 30

# detailed routing
# The passes are bounded so that the top reaches a routed database and a GDS with whatever violations remain,
# which the router's report then lists. Antennas that the router leaves wait for the repair stage, which repairs
# them after its own routing, because each round starts the router's convergence again. A round ends the loop
# once check_antennas finds nothing. In avu-eco-20 the one round allowed then placed 12 diodes and routed 40 nets
# again, which left net14453 at a ratio of 336 on Metal3, so up to three rounds are run.
set detail_route_iterations 10
set detail_route_antenna_rounds 0
set eco_antenna_rounds 3
# The repair stage's passes take seconds to two minutes, because only its changed nets and the violations left over
# are routed again, and its passes 11 to 21 took the router from 162 to 16 violations (avu-eco-10).
set eco_detail_route_iterations 30
# The repair stage sizes cells and swaps pins for setup on the extracted routes before its hold repair (eco.tcl).
set eco_setup_sequence sizeup,swap
# Its hold repair buffers every register input under the margin at the register, as the scan hold repair does for
# scan inputs. A pin with less setup slack than the floor is left to the generic repair, which weighs setup. One
# buffer took 0.247 ns of setup at u_descriptors.g_pair[8].length_code[2] (avu-hold-2), so the floor keeps the setup
# margin after a pin's last buffer.
set eco_hold_at_capture 1
set eco_hold_setup_floor 0.5

# decoupling
# Decap cells are placed in the final stage, beside the clock drivers and then in the two rows outside the banks'
# halos along their supply pins. The clusters' 20 um halos leave no free site in that reach. Placed before detailed
# routing, they would take the free sites beside the clock drivers, which rows at 83% leave few of, from the hold
# buffers and diodes of the repair stage.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_rules {clock 4.0 macro_supply 12.0}
set decap_stage final

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
