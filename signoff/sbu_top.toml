include = "signoff/sbu_top.limits.toml"
design = "designs/sbu_top.json"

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
