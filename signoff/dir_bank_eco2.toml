# dir_bank with the late change and the status-2 dirty-marking fix, as a layout ECO on
# the release 1.2 bank
include = "signoff/dir_bank.limits.toml"
# A variant of dir_bank, whose locked limits and pending rows it shares
name = "dir_bank-eco2"
design = "designs/dir_bank_eco2.json"

[files]
synth = "build/bank_eco2/synth/dir_bank.v"
def = "build/bank_eco2/final/dir_bank.def"
gds = "build/bank_eco2/final/dir_bank.gds"

[frozen]
start = "build/bank_eco2/frozen/final/dir_bank.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_wait_ways.*"]
reason = "the status-2 fix and the scan of the late change's registers are an ECO on the bank of release 1.2: the fix's cells are added in fill space and the dirty bits' decode is taken over by decision-stage inputs without moving any cell, the registers of the skip (u_wait_ways) become scan flops, placed again beside their old places, and join a chain, every other cell stays in place, and only the nets whose pins changed are routed again; the outline, the pins and the macros stay as they are (Etesian-DIR specification, Status-2 dirty-marking fix)"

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
