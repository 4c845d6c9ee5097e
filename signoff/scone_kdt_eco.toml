include = "signoff/scone_kdt.limits.toml"
design = "design.json"

[vars]
eco = "build/layout_eco"

[files]
synth = "build/synth/scone_kdt.v"
def = "$eco/scone_kdt.def"
gds = "$eco/scone_kdt.gds"

# The tree-size register of release 2.1 is an ECO on the shipped layout of release 2.0, which
# the ECO stage rebuilds from that release's commit. New cells are placed only where the start
# left room, so every start cell keeps its place, and the clock tree keeps its cells.
[frozen]
start = "build/release_2_0/build/layout_recovery/scone_kdt.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a functional ECO may add, remove and resize cells and reroute their nets, but must not move the cells, pins or clock tree of the shipped layout; the exceptions are the 33 new registers, which are new sinks of the tree, and the 88 gates and hold buffers of the old answer-data cones that the change leaves driving nothing"
# Written by scripts/frozen_except.py from the ECO stage's change list, which checks it after
# every ECO run
except = [
  "u_core.u_command.cmd_data[160]$_DFF_P_",
  "u_core.u_command.cmd_data[161]$_DFF_P_",
  "u_core.u_command.cmd_data[162]$_DFF_P_",
  "u_core.u_command.cmd_data[163]$_DFF_P_",
  "u_core.u_command.cmd_data[164]$_DFF_P_",
  "u_core.u_command.cmd_data[165]$_DFF_P_",
  "u_core.u_command.cmd_data[166]$_DFF_P_",
  "u_core.u_command.cmd_data[167]$_DFF_P_",
  "u_core.u_command.cmd_data[168]$_DFF_P_",
  "u_core.u_command.cmd_data[169]$_DFF_P_",
  "u_core.u_command.cmd_data[170]$_DFF_P_",
  "u_ring.snapshot[160]$_SDFF_PP0_",
  "u_ring.snapshot[161]$_SDFF_PP0_",
  "u_ring.snapshot[162]$_SDFF_PP0_",
  "u_ring.snapshot[163]$_SDFF_PP0_",
  "u_ring.snapshot[164]$_SDFF_PP0_",
  "u_ring.snapshot[165]$_SDFF_PP0_",
  "u_ring.snapshot[166]$_SDFF_PP0_",
  "u_ring.snapshot[167]$_SDFF_PP0_",
  "u_ring.snapshot[168]$_SDFF_PP0_",
  "u_ring.snapshot[169]$_SDFF_PP0_",
  "u_ring.snapshot[170]$_SDFF_PP0_",
  "u_ring.u_command_port.u_result_sender.held_data[160]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[161]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[162]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[163]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[164]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[165]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[166]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[167]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[168]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[169]$_DFF_P_",
  "u_ring.u_command_port.u_result_sender.held_data[170]$_DFF_P_",
  "hold7050",
  "hold7085",
  "hold7311",
  "hold7792",
  "hold7799",
  "hold8940",
  "hold7798",
  "hold7803",
  "u_ring.u_station._165_",
  "hold7800",
  "hold7801",
  "u_ring.u_station._158_",
  "u_ring.u_station._168_",
  "u_ring.u_station._159_",
  "u_ring.u_station._160_",
  "u_ring.u_station._161_",
  "hold7175",
  "u_ring.u_station._163_",
  "u_ring.u_station._164_",
  "u_ring._1128_",
  "u_ring.u_station._166_",
  "u_ring.u_station._167_",
  "u_ring._1085_",
  "u_ring._1145_",
  "u_ring._1092_",
  "u_ring._1098_",
  "u_ring._1104_",
  "u_ring.u_station._162_",
  "u_ring._1116_",
  "u_ring._1122_",
  "u_ring._1127_",
  "u_ring._1134_",
  "remap5362",
  "u_ring._1084_",
  "u_ring._1144_",
  "u_ring._1142_",
  "u_ring._1091_",
  "u_ring._1097_",
  "u_ring._1103_",
  "u_ring._1110_",
  "u_ring._1115_",
  "u_ring._1121_",
  "u_ring._1123_",
  "u_ring._1124_",
  "u_ring._1125_",
  "u_ring._1126_",
  "u_ring._1133_",
  "u_ring._1138_",
  "u_ring._1135_",
  "u_ring._1136_",
  "u_ring._1073_",
  "u_ring._1077_",
  "u_ring._1081_",
  "u_ring._1082_",
  "u_ring._1083_",
  "u_ring._1141_",
  "u_ring._1143_",
  "u_ring._1086_",
  "u_ring._1087_",
  "u_ring._1088_",
  "u_ring._1089_",
  "u_ring._1090_",
  "u_ring._1093_",
  "u_ring._1094_",
  "u_ring._1095_",
  "u_ring._1096_",
  "u_ring._1099_",
  "u_ring._1100_",
  "u_ring._1101_",
  "u_ring._1102_",
  "u_ring._1109_",
  "u_ring._1111_",
  "u_ring._1112_",
  "u_ring._1113_",
  "u_ring._1114_",
  "u_ring._1117_",
  "u_ring._1118_",
  "u_ring._1119_",
  "u_ring._1120_",
  "u_ring._1129_",
  "u_ring._1130_",
  "u_ring._1131_",
  "u_ring._1132_",
  "u_ring._1137_",
  "u_ring._1105_",
  "u_ring._1106_",
  "u_ring._1107_",
  "u_ring._1108_",
]

[[mode]]
name = "func"
sdc = ["constraints/scone_kdt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scone_kdt_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[6]", "req_data[7]", "req_data[8]"]
reason = "bits [8:0] of a request are reserved and ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized in their own domain and in the other one"

[[crossing]]
scheme = "static"
from = ["ring_station"]
reason = "strap that changes only while ring_rst_n is asserted, from 40 ns after it falls to 10 ns before its release"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_q", "u_ring_reset_sync.reset_q"]
reason = "each domain's synchronized reset reaches the other domain through a two-stage synchronizer so that it can cancel its crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_contexts", "u_ring.control_enable", "u_ring.u_command_port.u_result_sender.toggle", "u_ring.u_command_sender.toggle"]
reason = "CONTROL levels and the command and result toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_command_sender.held_data"]
to = ["u_ring.u_command_port.cmd_node", "u_ring.u_command_port.cmd_op"]
reason = "command word held until the core has seen the synchronized command toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_command_port.u_result_sender.held_data"]
to = ["u_ring.node_data", "u_ring.snapshot"]
reason = "result word held until the ring has seen the synchronized result toggle"

# Scan outputs carry no functional value; in the functional mode they keep the shift budget and
# a false path.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]
