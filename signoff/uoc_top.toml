include = "signoff/uoc_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# The layout judged is the final one unless a run names another stage (-D layout=6_cts).
[vars]
layout = "final"

[files]
synth = "build/uoc_top/synth.v"
def = "build/uoc_top/$layout.def"
gds = "build/uoc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uoc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0, "u_train/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after global placement; each top chain runs on through the partitions' chains, so the partitions' scan inputs are rewired, and they act only in shift"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The partitions' views are written from their routed layouts, one session a corner.
[[macro]]
name = "uoc_bank"
lef = "build/uoc_bank/final_views/uoc_bank.lef"
gds = "build/uoc_bank/final.gds"
lib = { slow = "build/uoc_bank/final_views/uoc_bank_SS.lib", typical = "build/uoc_bank/final_views/uoc_bank_TT.lib", fast = "build/uoc_bank/final_views/uoc_bank_FF.lib" }

[[macro]]
name = "uoc_train"
lef = "build/uoc_train/final_views/uoc_train.lef"
gds = "build/uoc_train/final.gds"
lib = { slow = "build/uoc_train/final_views/uoc_train_SS.lib", typical = "build/uoc_train/final_views/uoc_train_TT.lib", fast = "build/uoc_train/final_views/uoc_train_FF.lib" }

# Each partition's supply pins carry its full power, its cells and memories on the workload,
# at the typical corner. The figures are the power checks of the partitions' own sign-off
# (signoff/uoc_bank.toml and signoff/uoc_train.toml) on their routed layouts of 800e13c:
# 33.194 mW for a bank and 5.184 mW for training, rounded up.
[power]
macro_mw = { uoc_bank = 33.20, uoc_train = 5.19 }
