include = "signoff/scone_kdt.limits.toml"
design = "design.json"

[vars]
trial = "build/layout_metal_trial"

# The trial starts from release 2.2's layout, whose function trunk no longer has: synth is
# release 2.2's own synthesis, from the tree that make release-2-2 rebuilds. design.json is
# trunk's, with release 2.3's bench, so the function group does not serve the trial.
[files]
synth = "build/release_2_2/build/synth/scone_kdt.v"
def = "$trial/scone_kdt.def"
gds = "$trial/scone_kdt.gds"

# The trial change of the metal-only ECO stage, on the shipped layout of release 2.2. It joins
# spares by wires alone, so every cell, implant and filler stays as it was.
[frozen]
start = "build/release_2_2/build/layout_recovery/scone_kdt.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change may rewire cells and reroute nets, but must not add, remove, resize, swap or move a cell, fill included"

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
