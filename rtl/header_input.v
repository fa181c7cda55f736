module header_input (
    input              clk,
    input              rst_n,
    input              hdr_valid,
    input      [1023:0] hdr_data,
    input      [31:0]  hdr_tag,
    output reg         core_reset,
    output reg         header_valid,
    output reg [1023:0] header_data,
    output reg [31:0]  header_tag
);

// core reset
always @(posedge clk) begin
    core_reset <= !rst_n;
end

// a header offered while rst_n is low is dropped here
always @(posedge clk) begin
    header_valid <= hdr_valid & rst_n;
end

always @(posedge clk) begin
    header_data <= hdr_data;
    header_tag <= hdr_tag;
end

endmodule
