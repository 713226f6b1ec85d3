include = "signoff/avu_cluster.limits.toml"
design = "designs/avu_cluster.json"
patience = 3

[files]
synth = "build/avu_cluster/1_synth.v"
odb = "build/avu_cluster_metal/6_final.odb"
gds = "build/avu_cluster_metal/6_final.gds"

# The ECO's router reaches no higher than Metal5, so the supply pins and straps on TopMetal1 stay as released.
# A change that clocks a spare flop adds a sink to the tree, and that flop is then listed under except.
[frozen]
start = "build/avu_cluster_metal/6_start.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/avu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avu_cluster_shift.sdc"]

# the cluster's own budgets: its pins face registers in the top's strip
[[timing.port]]
name = "*"
input_ns = [-0.2, 2.8]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"
