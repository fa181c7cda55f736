include = "signoff/insch_ecmp.limits.toml"
name = "insch_ecmp_meco"
design = "eco/insch_ecmp_meco.json"
patience = 4

# the metal revision: the discard route on spares of the tapeout revision, against the plain
# synthesis of the patched RTL
[files]
synth = "build/meco/synth.v"
odb = "build/flow/meco.odb"
gds = "build/flow/meco.gds"

[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the tapeout revision's base layers: spares are rewired on M1 to M4 and V1 to V3, and every other mask is held"

# the rule of the specification (section Metal revision) on the patch, counted before the route
# (meco_route.txt: 58 nets without wires and 10 over the used spares)
[[goal]]
figure = "nets_rerouted"
max = 68

[[goal]]
figure = "power_mw"
max = 80.0

[[mode]]
name = "func"
sdc = ["constraints/insch_ecmp_func.sdc", "eco/insch_ecmp_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/insch_ecmp_shift.sdc", "eco/insch_ecmp_eco.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the reference is the plain synthesis of the patched RTL, and scan flops and chains are inserted at layout"

[[allow]]
what = "constant_output"
names = ["res_data[11]"]
reason = "the top bit of the member link is reserved and reads 0, because bucket members are seven bits"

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
