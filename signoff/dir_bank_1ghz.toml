# dir_bank_1ghz: the bank partition of the 1 GHz speed grade, release 1.3's function laid
# out anew at a 1.0 ns core clock
include = "signoff/dir_bank_1ghz.limits.toml"
design = "designs/dir_bank_1ghz.json"

[files]
synth = "build/bank_1ghz/synth/dir_bank.v"
def = "build/bank_1ghz/final/dir_bank.def"
gds = "build/bank_1ghz/final/dir_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank_1ghz.sdc"]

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

# Port budgets of the bank at 1 GHz (derived in the specification, Speed grade at 1 GHz).
# The shift mode keeps the 800 MHz bank's constraints, whose budgets are smaller.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.30]
output_ns = [-0.02, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fill_entry*", "fill_data*", "fill_credit", "victim_credit"]
modes = ["func"]
input_ns = [0.03, 0.70]

[[timing.port]]
name = ["fill_valid", "fill_beat"]
modes = ["func"]
input_ns = [0.03, 0.65]

[[timing.port]]
name = ["fetch_valid", "fetch_data*", "fill_done", "victim_valid", "victim_beat", "victim_line*", "victim_data*"]
modes = ["func"]
output_ns = [-0.02, 0.61]

[[timing.port]]
name = ["req_credit", "rsp_valid", "rsp_data*"]
modes = ["func"]
output_ns = [-0.02, 0.57]

[[timing.port]]
name = ["core_rst_n", "wake"]
modes = ["func"]
input_ns = [0.03, 0.35]

[[timing.port]]
name = ["tag_inject*"]
input_ns = [0.03, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.02, 4.0]
