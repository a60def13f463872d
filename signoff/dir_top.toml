# dir_top: sign-off configuration of the top level with its four banks
include = "signoff/dir_top.limits.toml"
design = "designs/dir_top.json"
patience = 3

[files]
synth = "build/top/synth/dir_top.v"
def = "build/top/final/dir_top.def"
gds = "build/top/final/dir_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "dir_bank"
lef = "build/bank/views/dir_bank.lef"
gds = "build/bank/final/dir_bank.gds"
lib = { slow = "build/bank/views/dir_bank_ss.lib", typical = "build/bank/views/dir_bank_tt.lib", fast = "build/bank/views/dir_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
