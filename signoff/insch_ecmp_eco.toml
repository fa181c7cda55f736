include = "signoff/insch_ecmp.limits.toml"
name = "insch_ecmp_eco"
design = "design.json"
patience = 4

# the ECO revision against the frozen netlist and layout
[files]
synth = "build/flow/final.v"
odb = "build/flow/eco.odb"
gds = "build/flow/eco.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO may add buffers and resize cells, and no frozen cell, clock tree cell, pin or edge moves"

[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# the rule of the specification (section ECO revision) on the edits, counted before each route:
# 658 nets for the edit sessions and 13 for the buffer step (eco_route.txt, eco_fix_route.txt)
[[goal]]
figure = "nets_rerouted"
max = 671

# power on the sign-off workload (functional mode, TT) with gated macro clocks: the enable duties
# and the parts before the gating are in runs/power.rst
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
stage = "synthesis"
reason = "the reference netlist is the frozen layout's, in which scan flops replace the plain flops and the chains are stitched"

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
