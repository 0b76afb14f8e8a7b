include = "signoff/uoc_train_c0.limits.toml"
design = "designs/uoc_train.json"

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

[files]
synth = "build/uoc_train_c0/synth.v"
def = "build/uoc_train_c0/final.def"
gds = "build/uoc_train_c0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uoc_train_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_train_c0.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after global placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_record*"
modes = ["func"]
input_ns = [0.0, 0.76]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "perf_*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]


# C0 is implemented anew from the same netlist sources. The ports and the outline stay as in
# A0; the pins may move along the spine edges.
[frozen]
start = "build/uoc_train/final.def"
keep = ["ports", "outline"]
