include = "signoff/avu_cluster.limits.toml"
design = "designs/avu_cluster.json"
patience = 3

[files]
synth = "build/avu_cluster/1_synth.v"
odb = "build/avu_cluster/6_final.odb"
gds = "build/avu_cluster/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
