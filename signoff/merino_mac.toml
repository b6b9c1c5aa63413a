include = "signoff/merino_mac.limits.toml"
design = "design.json"

[files]
synth = "build/merino_mac/synth.v"
def = "build/merino_mac/final.def"
gds = "build/merino_mac/final.gds"

[[macro]]
name = "merino_slice"
lef = "build/merino_slice/merino_slice.lef"
gds = "build/merino_slice/final.gds"
lib = { slow = "build/merino_slice/merino_slice_slow.lib", typical = "build/merino_slice/merino_slice_typical.lib", fast = "build/merino_slice/merino_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/merino_mac.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merino_mac.shift.sdc"]

# the specification's port budgets held in shift mode too
[[timing.port]]
name = ["op_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pl_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["casc_in_*", "casc_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports take the west edge's budgets in both modes, chain 65 those of the APB interface
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, enters only its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset, asynchronous at the pin, enters only its synchronizer on apb_pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift the synchronizer flip-flops are links of their scan chains and take no reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_send.req*", "u_ctrl.u_receive.ack*"]
reason = "request of the CTRL handshake into the core domain and its acknowledge back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_core_reset_sync.stage[1]*", "u_ctrl.u_preload.loading*", "u_ctrl.u_receive.error_flags*"]
reason = "STATUS and ERROR levels of the core domain, read on apb_pclk"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_send.hold_*"]
reason = "holding register of the handshake, steady while its request is out and taken by the core only after the synchronized request toggles"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement"
