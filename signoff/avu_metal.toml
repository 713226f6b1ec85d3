include = "signoff/avu.limits.toml"
design = "designs/avu.json"
patience = 4

[files]
synth = "build/avu/1_synth.v"
odb = "build/avu_metal/6_final.odb"
gds = "build/avu_metal/6_final.gds"

# The ECO's router reaches no higher than TopMetal1, so the supply straps on TopMetal2 and their vias stay as
# released. A change that clocks a spare flop adds a sink to the tree, and that flop is then listed under except.
[frozen]
start = "build/avu_metal/6_start.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]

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

# inputs that the logic never reads
[[allow]]
what = "unread_input"
names = ["op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]", "op_data[54]", "op_data[55]", "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]"]
reason = "operation bits that no class of the operation tables names, which the interface chapter defines as ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write-data bits that no register of the register map holds, which writes ignore"

# register port between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["access_ack", "access_request"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_address", "access_write_data"]
reason = "held by the register side from the request's rise until the acknowledge, and loaded in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_read_data"]
reason = "held by the core side until the request falls, and loaded into reg_rdata on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_file.u_port_reset_sync.stage1", "u_reg_reset.u_sync.stage1"]
reason = "register-domain reset, released through a synchronizer in each domain that it masks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "core reset, released through its reset synchronizer"
