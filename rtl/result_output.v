module result_output (
    input             clk,
    input             core_reset,
    input      [31:0] header_tag,
    input      [15:0] hash_a,
    input      [15:0] hash_b,
    input             path_valid,
    input      [2:0]  path_reason,
    input      [19:0] next_hop,
    input      [6:0]  bucket_member,
    output     [15:0] bucket_hash,
    output reg        res_valid,
    output reg [95:0] res_data
);

localparam REASON_NONE = 3'd0;

// tag from cycle 0, hashes from cycle 5, path state from cycle 10, all to cycle 14
reg  [447:0] tag_line;
reg  [143:0] hash_a_line;
reg  [143:0] hash_b_line;
reg  [3:0]   valid_line;
reg  [11:0]  reason_line;
reg  [79:0]  next_hop_line;

always @(posedge clk) begin
    tag_line <= {tag_line[415:0], header_tag};
    hash_a_line <= {hash_a_line[127:0], hash_a};
    hash_b_line <= {hash_b_line[127:0], hash_b};
    reason_line <= {reason_line[8:0], path_reason};
    next_hop_line <= {next_hop_line[59:0], next_hop};
end

always @(posedge clk) begin
    if (core_reset)
        valid_line <= 4'b0000;
    else
        valid_line <= {valid_line[2:0], path_valid};
end

// hash B as registered at cycle 10, for the bucket index
assign bucket_hash = hash_b_line[79:64];

// result assembly, cycle 15
wire [31:0] tag_14 = tag_line[447:416];
wire [15:0] hash_a_14 = hash_a_line[143:128];
wire [15:0] hash_b_14 = hash_b_line[143:128];
wire        valid_14 = valid_line[3];
wire [2:0]  reason_14 = reason_line[11:9];
wire [19:0] next_hop_14 = next_hop_line[79:60];
wire        forward = reason_14 == REASON_NONE;
reg         assembled_valid;
reg  [95:0] assembled;

always @(posedge clk) begin
    if (core_reset)
        assembled_valid <= 1'b0;
    else
        assembled_valid <= valid_14;
end

always @(posedge clk) begin
    assembled[95:64] <= tag_14;
    assembled[63:48] <= hash_b_14;
    assembled[47:32] <= hash_a_14;
    assembled[31:12] <= forward ? next_hop_14 : 20'd0;
    assembled[11:4] <= forward ? {1'b0, bucket_member} : 8'd0;
    assembled[3:1] <= reason_14;
    assembled[0] <= !forward;
end

// output register, cycle 16
always @(posedge clk) begin
    if (core_reset)
        res_valid <= 1'b0;
    else
        res_valid <= assembled_valid;
end

always @(posedge clk) begin
    res_data <= assembled;
end

endmodule
