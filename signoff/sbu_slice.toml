include = "signoff/sbu_slice.limits.toml"
design = "designs/sbu_slice.json"
# The RTL reader took over 15 minutes while layouts ran beside it (run 18), so every time-out doubles.
patience = 2

[files]
synth = "build/sbu_slice/1_synth.v"
def = "build/sbu_slice/6_final.def"
gds = "build/sbu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbu_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sbu_slice_mbist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The slice is tested where it stands, so its bench builds the top and its bias macros too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["disp_payload[62]", "disp_payload[63]", "cpl_payload[21]", "cpl_payload[22]", "cpl_payload[23]", "bist_cmd[12]", "bist_cmd[13]", "test_mode"]
reason = "reserved dispatch bits, the tag's slice and source bits (the top routes by them), the MBIST address bits of 256-deep macros, and test_mode, which the top's reset bypass serves; each slice keeps the whole bus so that one block serves every copy"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# Slice port budgets as constraints/sbu_slice_*.sdc set them.
# Scan entries come first, since the first entry that matches binds and a later one may only tighten "*".
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional and MBIST budgets by port group, as constraints/sbu_slice_ports.sdc derives them from flat
# timing: the share of the period (0.833 ns) that the top takes outside the slice.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4581]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.5414]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "disp_valid"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "snp_valid"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_valid"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "disp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5414]
output_ns = [0.0, 0.3332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "snp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5414]
output_ns = [0.0, 0.4581]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "h2d_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3748]
output_ns = [0.0, 0.4581]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3748]
output_ns = [0.0, 0.3748]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4581]
output_ns = [0.0, 0.2499]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_id*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ecc_inject*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ecc_corrected"
modes = ["func", "mbist"]
output_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ecc_poisoned"
modes = ["func", "mbist"]
output_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stray_cpl"
modes = ["func", "mbist"]
output_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "idle"
modes = ["func", "mbist"]
output_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_cmd*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_fail*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.3332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port (the clock and the test enables, which the SDC bounds by case analysis and maximum delay)
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3748]
output_ns = [0.0, 0.3748]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
