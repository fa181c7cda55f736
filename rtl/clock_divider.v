module clock_divider (
    input  clk,
    input  ctl_clken,
    input  scan_en,
    output ctl_clk
);

// the enable goes to the gate unregistered because the cell's own latch samples it
clock_gate ctl_gate (
    .clk(clk),
    .enable(ctl_clken),
    .test_enable(scan_en),
    .gated_clk(ctl_clk)
);

endmodule
