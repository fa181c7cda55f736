include = "signoff/insch_ecmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/insch_ecmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/insch_ecmp_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["res_data[11]"]
reason = "the top bit of the member link is reserved and reads 0, because bucket members are seven bits"
