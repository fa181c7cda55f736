include = "signoff/insch_ecmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# power on the sign-off workload (functional mode, TT) with gated macro clocks: the enable duties
# and the parts before the gating are in runs/power.rst
[[goal]]
figure = "power_mw"
max = 80.0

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

# directed runs beside the main bench: member boundaries at the closest approach of the scaled point,
# and AXI payloads that carry their inverse while VALID is low
[[extra_bench]]
top = "insch_ecmp_directed_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/insch_ecmp_reference.sv", "tb/insch_ecmp_directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=boundaries", "+test=idle_payload"]

[[coverage.exclude]]
module = "control"
text = ["default: begin"]
reason = "state is only ever loaded with one of the seven named codes, so code 7 never occurs"

[[coverage.exclude]]
module = "control"
text = ["if (read_taken)"]
reason = "arready is high in the first COLLECT_READ cycle and a master must hold ARVALID until the handshake, so only an AXI-illegal master stays in COLLECT_READ"

[[coverage.exclude]]
module = "control"
text = ["else if (request_issue)"]
reason = "a transfer starts only while access_busy and acknowledge are low, and only a core reset raises them again before EXECUTE, which sets fault and takes the response arm instead"

[[allow]]
what = "unread_input"
names = ["hdr_data"]
reason = "the key reaches header byte 4 x LABEL_DEPTH + 43 at most, and the traffic class and TTL fields of labels are not used, so later header bytes and those bits are left unread"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers and table words are 32 bits wide and addresses are taken as 4-byte aligned"

# one-line faults that the main bench lets pass and the directed bench shows at the ports
[[fault]]
name = "digit4_row_low_bit"
patch = "tb/faults/digit4_row_low_bit.patch"
command = "scripts/directed.sh build/directed boundaries"
says = "DIRECTED FAIL: test=boundaries"

[[fault]]
name = "write_data_outside_handshake"
patch = "tb/faults/write_data_outside_handshake.patch"
command = "scripts/directed.sh build/directed idle_payload"
says = "DIRECTED FAIL: test=idle_payload"
