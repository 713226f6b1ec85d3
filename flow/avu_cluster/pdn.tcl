flow_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps, which are the cluster's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams: metal5 straps across their metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
