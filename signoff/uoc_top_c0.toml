include = "signoff/uoc_top_c0.limits.toml"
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
synth = "build/uoc_top_c0/synth.v"
def = "build/uoc_top_c0/$layout.def"
gds = "build/uoc_top_c0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uoc_top_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_top_c0.shift.sdc"]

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

# The partitions' views are written from their C0 layouts, one session a corner, and each
# partition's whole C0 run stands in the folder that its configuration writes by default.
[[macro]]
name = "uoc_bank"
lef = "build/uoc_bank_c0/final_views/uoc_bank.lef"
gds = "build/uoc_bank_c0/final.gds"
report = "build/signoff/uoc_bank_c0/report.json"
lib = { slow = "build/uoc_bank_c0/final_views/uoc_bank_SS.lib", typical = "build/uoc_bank_c0/final_views/uoc_bank_TT.lib", fast = "build/uoc_bank_c0/final_views/uoc_bank_FF.lib" }

[[macro]]
name = "uoc_train"
lef = "build/uoc_train_c0/final_views/uoc_train.lef"
gds = "build/uoc_train_c0/final.gds"
report = "build/signoff/uoc_train_c0/report.json"
lib = { slow = "build/uoc_train_c0/final_views/uoc_train_SS.lib", typical = "build/uoc_train_c0/final_views/uoc_train_TT.lib", fast = "build/uoc_train_c0/final_views/uoc_train_FF.lib" }

# Each partition's supply pins carry its full power, its cells and memories on the workload,
# at the typical corner. The figures are the power checks of the partitions' own C0 sign-off
# runs (signoff/uoc_bank_c0.toml and signoff/uoc_train_c0.toml) on their C0 layouts of
# 800e13c: 34.022 mW for a bank and 5.374 mW for training, rounded up.
[power]
macro_mw = { uoc_bank = 34.03, uoc_train = 5.38 }

# C0 is implemented anew for the same chip floorplan: the top's ports, pin shapes, pin order and
# outline stay as in A0.
[frozen]
start = "build/uoc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
