include = "signoff/avu.limits.toml"
design = "designs/avu.json"
patience = 4

[files]
synth = "build/avu/1_synth.v"
odb = "build/avu/6_final.odb"
gds = "build/avu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/avu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avu_shift.sdc"]

# scan ports are the project's own: the tester drives them at the pins
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "table_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "avu_cluster"
lef = "build/avu_cluster/views/avu_cluster.lef"
gds = "build/avu_cluster/6_final.gds"
lib = { slow = "build/avu_cluster/views/avu_cluster_slow_1p08V_125C.lib", typical = "build/avu_cluster/views/avu_cluster_typ_1p20V_25C.lib", fast = "build/avu_cluster/views/avu_cluster_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"
