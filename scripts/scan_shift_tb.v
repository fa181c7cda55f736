`timescale 1ns / 1ps
module scan_shift_tb;

parameter CYCLES = 16;

reg          clk;
reg  [15:0]  scan_in;
wire [15:0]  scan_out;
wire         res_valid;
wire [95:0]  res_data;
wire         axi_awready;
wire         axi_wready;
wire         axi_bvalid;
wire [1:0]   axi_bresp;
wire         axi_arready;
wire         axi_rvalid;
wire [31:0]  axi_rdata;
wire [1:0]   axi_rresp;
reg  [15:0]  pattern [0:CYCLES-1];
reg  [8*512-1:0] pattern_name;
reg  [8*512-1:0] trace_name;
integer      trace;
integer      cycle;

insch_ecmp dut (
    .clk(clk),
    .rst_n(1'b1),
    .ctl_clken(1'b0),
    .hdr_valid(1'b0),
    .hdr_data(1024'd0),
    .hdr_tag(32'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .axi_aresetn(1'b1),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(16'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(16'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// scan clock, 10 ns
initial clk = 1'b0;
always #5 clk = !clk;

// one word a cycle
// scan_out is recorded and scan_in changes on the falling edge, halfway between two shifts,
// so line m of the trace holds the chains' outputs after m rising edges.
initial begin
    if (!$value$plusargs("pattern=%s", pattern_name))
        $fatal(1, "no +pattern= file");
    if (!$value$plusargs("trace=%s", trace_name))
        $fatal(1, "no +trace= file");
    $readmemh(pattern_name, pattern);
    trace = $fopen(trace_name, "w");
    if (trace == 0)
        $fatal(1, "cannot write the trace");
    scan_in = 16'd0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        $fwrite(trace, "%h\n", scan_out);
        scan_in = pattern[cycle];
        #10;
    end
    $fclose(trace);
    $finish;
end

endmodule
