include = "signoff/sbu_top.limits.toml"
design = "designs/sbu_top.json"
# The RTL reader took over 15 minutes while layouts ran beside it (run 18), so every time-out doubles.
patience = 2

[files]
synth = "build/sbu_top/1_synth.v"
def = "build/sbu_top/6_final.def"
gds = "build/sbu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbu_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sbu_top_mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "sbu_slice"
lef = "build/sbu_slice/sbu_slice.lef"
gds = "build/sbu_slice/6_final.gds"
lib = { slow = "build/sbu_slice/sbu_slice_slow.lib", typical = "build/sbu_slice/sbu_slice_typical.lib", fast = "build/sbu_slice/sbu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, each synchronized in its own domain"

# APB BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_running"]
gated_by = ["apb_psel", "apb_penable", "u_apb_bridge.apb_state", "u_apb_bridge.u_sync_core_running.second"]
reason = "the bridge's request, acknowledge and core-running flag, each through a two-flop synchronizer of the receiving clock; the APB side's two are cleared by its synchronous reset unless the master holds a requested transfer, which APB-side signals and the core-running flag tell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
to = ["u_apb_bridge.reg_write", "u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata"]
reason = "held on the APB side from before the request until after the acknowledge, and taken on the core side only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_rdata", "u_apb_bridge.hold_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "held on the core side from before the acknowledge until the request falls, and read on the APB side only under the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "d2h_req_payload[65]", "d2h_req_payload[66]", "d2h_req_payload[67]", "d2h_req_payload[68]", "d2h_req_payload[69]", "d2h_req_payload[70]", "d2h_req_payload[71]"]
reason = "no register field takes APB write data bits 17 to 30 (fields end at bit 16, and bit 31 starts an action), and the D2H request's bits 71 to 65 are ignored, as the interface specifies"

# Budgets that constraints/sbu_top_*.sdc set where the locked limits give none.
# In func and mbist the scan pins take the whole period; in shift the link pins keep their functional budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "d2h_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "h2d_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
