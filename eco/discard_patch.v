// discard route: the change of result assembly, as logic between the base netlist's nets
// not_forward is the D net of assembled[0]. next_hop_n and reason_n are the QN nets of the cycle 14
// registers. not_send replaces not_forward at assembled[0] and at the gates that clear the member
// link, and reason drives assembled[3:1].
module discard_patch (
    input        not_forward,
    input [19:0] next_hop_n,
    input [2:0]  reason_n,
    output       not_send,
    output [2:0] reason
);

wire zero = &next_hop_n;
wire discard = !not_forward && zero;

assign not_send = not_forward || zero;
assign reason = ~reason_n | {3{discard}};

endmodule
