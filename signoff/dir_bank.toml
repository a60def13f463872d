# dir_bank: sign-off configuration of the bank partition
include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank_800mhz.json"

[files]
synth = "build/bank/synth/dir_bank.v"
def = "build/bank/final/dir_bank.def"
gds = "build/bank/final/dir_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
# Port budgets of the bank (derived in the specification, Bank port budgets)
[[timing.port]]
name = "*"
input_ns = [0.03, 0.30]
output_ns = [-0.02, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fill_valid", "fill_beat", "fill_entry*", "fill_data*", "fill_credit", "victim_credit"]
input_ns = [0.03, 0.55]

[[timing.port]]
name = ["fetch_valid", "fetch_data*", "fill_done", "victim_valid", "victim_beat", "victim_line*", "victim_data*"]
output_ns = [-0.02, 0.55]

[[timing.port]]
name = ["req_valid", "req_data*", "rsp_credit", "core_rst_n", "scan_en", "test_mode"]
input_ns = [0.03, 0.45]

[[timing.port]]
name = ["tag_inject*"]
input_ns = [0.03, 0.65]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.02, 4.0]
