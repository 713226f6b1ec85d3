include = "signoff/avu.limits.toml"
design = "designs/avu.json"
patience = 4

[files]
synth = "build/avu/1_synth.v"
odb = "build/avu/6_final.odb"
gds = "build/avu/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "avu_cluster"
lef = "build/avu_cluster/avu_cluster.lef"
gds = "build/avu_cluster/6_final.gds"
lib = { slow = "build/avu_cluster/avu_cluster_slow.lib", typical = "build/avu_cluster/avu_cluster_typ.lib", fast = "build/avu_cluster/avu_cluster_fast.lib" }
