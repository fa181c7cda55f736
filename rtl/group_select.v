module group_select (
    input             clk,
    input             test_enable,
    input             core_reset,
    input             group_request,
    input      [6:0]  group_index,
    input             label_valid,
    input      [2:0]  label_reason,
    input      [15:0] hash_a,
    input             access_start,
    input             access_write,
    input      [6:0]  access_index,
    input      [63:0] access_wdata,
    input             access_expire,
    output reg        access_done,
    output reg        access_error,
    output reg [63:0] access_rdata,
    output            path_request,
    output     [7:0]  path_index,
    output reg        select_valid,
    output reg [2:0]  select_reason
);

localparam REASON_NONE  = 3'd0;
localparam REASON_GROUP = 3'd4;
localparam REASON_TOTAL = 3'd5;

// table access slot
reg         access_pending;
reg         access_read_1;
reg         access_read_2;
wire        access_blocked = group_request & (group_index != access_index);
wire        access_issue = access_pending & !access_blocked;
wire        access_timeout = access_pending & access_blocked & access_expire;
wire        access_store = access_start & access_write;

always @(posedge clk) begin
    if (core_reset) begin
        access_pending <= 1'b0;
        access_read_1 <= 1'b0;
        access_read_2 <= 1'b0;
    end else begin
        if (access_start & !access_write)
            access_pending <= 1'b1;
        else if (access_issue | access_timeout)
            access_pending <= 1'b0;
        access_read_1 <= access_issue;
        access_read_2 <= access_read_1;
    end
end

// read port
reg         read_enable;
reg  [6:0]  read_address;

always @(posedge clk) begin
    if (core_reset)
        read_enable <= 1'b0;
    else
        read_enable <= group_request | access_issue;
end

always @(posedge clk) begin
    if (group_request)
        read_address <= group_index;
    else
        read_address <= access_index;
end

// write port
reg         write_enable;
reg  [6:0]  write_address;
reg  [63:0] write_data;

always @(posedge clk) begin
    if (core_reset)
        write_enable <= 1'b0;
    else
        write_enable <= access_store;
end

always @(posedge clk) begin
    if (access_store) begin
        write_address <= access_index;
        write_data <= access_wdata;
    end
end

wire [63:0] read_data;

sram_128x64 group_ram (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
);

// group read, cycle 4
reg         valid_4;
reg  [2:0]  reason_4;
reg         bypass_4;

always @(posedge clk) begin
    if (core_reset)
        valid_4 <= 1'b0;
    else
        valid_4 <= label_valid;
end

always @(posedge clk) begin
    reason_4 <= label_reason;
end

// a write to the word being read gives X at the macro, so the entry takes the write data
always @(posedge clk) begin
    bypass_4 <= write_enable & (write_address == read_address);
end

// group entry, cycle 5
wire [63:0] entry = bypass_4 ? write_data : read_data;
reg         valid_5;
reg  [2:0]  reason_5;
reg  [7:0]  path_base_5;
reg  [47:0] weights_5;

always @(posedge clk) begin
    if (core_reset)
        valid_5 <= 1'b0;
    else
        valid_5 <= valid_4;
end

always @(posedge clk) begin
    if (reason_4 != REASON_NONE)
        reason_5 <= reason_4;
    else if (!entry[0])
        reason_5 <= REASON_GROUP;
    else
        reason_5 <= REASON_NONE;
    path_base_5 <= entry[8:1];
    weights_5 <= entry[56:9];
end

// prefix sums, cycle 6
wire [5:0]  weight0 = weights_5[5:0];
wire [5:0]  weight1 = weights_5[11:6];
wire [5:0]  weight2 = weights_5[17:12];
wire [5:0]  weight3 = weights_5[23:18];
wire [5:0]  weight4 = weights_5[29:24];
wire [5:0]  weight5 = weights_5[35:30];
wire [5:0]  weight6 = weights_5[41:36];
wire [5:0]  weight7 = weights_5[47:42];
wire [6:0]  pair01 = weight0 + weight1;
wire [6:0]  pair23 = weight2 + weight3;
wire [6:0]  pair45 = weight4 + weight5;
wire [6:0]  pair67 = weight6 + weight7;
wire [7:0]  quad47 = pair45 + pair67;
wire [7:0]  sum0to3 = pair01 + pair23;
wire [7:0]  sum0to2 = pair01 + {1'b0, weight2};
wire [8:0]  sum0to4 = sum0to3 + {2'b00, weight4};
wire [8:0]  sum0to5 = sum0to3 + {1'b0, pair45};
wire [8:0]  sum0to6 = sum0to5 + {3'b000, weight6};
wire [8:0]  sum0to7 = sum0to3 + quad47;

// odd multiples of hash A
wire [17:0] hash_times3 = {1'b0, hash_a, 1'b0} + {2'b00, hash_a};
wire [18:0] hash_times5 = {1'b0, hash_a, 2'b00} + {3'b000, hash_a};
wire [18:0] hash_times7 = {hash_a, 3'b000} - {3'b000, hash_a};

reg         valid_6;
reg  [2:0]  reason_6;
reg  [15:0] hash_6;
reg  [17:0] hash_times3_6;
reg  [18:0] hash_times5_6;
reg  [18:0] hash_times7_6;
reg  [23:0] digit_6;
reg  [7:0]  path_base_6;
reg  [62:0] prefix_6;

always @(posedge clk) begin
    if (core_reset)
        valid_6 <= 1'b0;
    else
        valid_6 <= valid_5;
end

always @(posedge clk) begin
    if (reason_5 != REASON_NONE)
        reason_6 <= reason_5;
    else if (weights_5 == 48'd0)
        reason_6 <= REASON_TOTAL;
    else
        reason_6 <= REASON_NONE;
    hash_6 <= hash_a;
    hash_times3_6 <= hash_times3;
    hash_times5_6 <= hash_times5;
    hash_times7_6 <= hash_times7;
    digit_6 <= {8'd1 << sum0to7[8:6], 8'd1 << sum0to7[5:3], 8'd1 << sum0to7[2:0]};
    path_base_6 <= path_base_5;
    prefix_6 <= {sum0to6, sum0to5, sum0to4, 1'b0, sum0to3, 1'b0, sum0to2, 2'b00, pair01, 3'b000, weight0};
end

// scaled point and path candidates, cycle 7
function [18:0] multiple;
    input [7:0]  digit;
    input [15:0] times1;
    input [17:0] times3;
    input [18:0] times5;
    input [18:0] times7;
    begin
        multiple = ({19{digit[1]}} & {3'b000, times1})
                 | ({19{digit[2]}} & {2'b00, times1, 1'b0})
                 | ({19{digit[3]}} & {1'b0, times3})
                 | ({19{digit[4]}} & {1'b0, times1, 2'b00})
                 | ({19{digit[5]}} & times5)
                 | ({19{digit[6]}} & {times3, 1'b0})
                 | ({19{digit[7]}} & times7);
    end
endfunction

// three radix-8 rows with one-hot digits, because a plain 16 by 9 multiply does not fit one cycle
wire [18:0] row0 = multiple(digit_6[7:0], hash_6, hash_times3_6, hash_times5_6, hash_times7_6);
wire [18:0] row1 = multiple(digit_6[15:8], hash_6, hash_times3_6, hash_times5_6, hash_times7_6);
wire [18:0] row2 = multiple(digit_6[23:16], hash_6, hash_times3_6, hash_times5_6, hash_times7_6);
wire [24:0] product = {6'd0, row0} + {3'd0, row1, 3'b000} + {row2, 6'b000000};
reg         valid_7;
reg  [2:0]  reason_7;
reg  [8:0]  point_7;
reg  [62:0] prefix_7;
reg  [63:0] candidate_7;

always @(posedge clk) begin
    if (core_reset)
        valid_7 <= 1'b0;
    else
        valid_7 <= valid_6;
end

always @(posedge clk) begin
    reason_7 <= reason_6;
    point_7 <= product[24:16];
    prefix_7 <= prefix_6;
    candidate_7 <= {path_base_6 + 8'd7, path_base_6 + 8'd6, path_base_6 + 8'd5, path_base_6 + 8'd4, path_base_6 + 8'd3, path_base_6 + 8'd2, path_base_6 + 8'd1, path_base_6};
end

// member select, cycle 8
wire [6:0]  above;
wire [7:0]  first;

genvar member;
generate
    for (member = 0; member < 7; member = member + 1) begin : compare
        assign above[member] = prefix_7[9 * member +: 9] > point_7;
    end
endgenerate

// prefix sums never fall, so the compares form a thermometer code
// the point is always below the total, so the last member needs no compare
assign first[0] = above[0];
assign first[1] = above[1] & !above[0];
assign first[2] = above[2] & !above[1];
assign first[3] = above[3] & !above[2];
assign first[4] = above[4] & !above[3];
assign first[5] = above[5] & !above[4];
assign first[6] = above[6] & !above[5];
assign first[7] = !above[6];

assign path_index = ({8{first[0]}} & candidate_7[7:0])
                  | ({8{first[1]}} & candidate_7[15:8])
                  | ({8{first[2]}} & candidate_7[23:16])
                  | ({8{first[3]}} & candidate_7[31:24])
                  | ({8{first[4]}} & candidate_7[39:32])
                  | ({8{first[5]}} & candidate_7[47:40])
                  | ({8{first[6]}} & candidate_7[55:48])
                  | ({8{first[7]}} & candidate_7[63:56]);
assign path_request = valid_7 & (reason_7 == REASON_NONE);

always @(posedge clk) begin
    if (core_reset)
        select_valid <= 1'b0;
    else
        select_valid <= valid_7;
end

always @(posedge clk) begin
    select_reason <= reason_7;
end

// access completion
always @(posedge clk) begin
    if (core_reset) begin
        access_done <= 1'b0;
        access_error <= 1'b0;
    end else begin
        access_done <= access_store | access_read_2 | access_timeout;
        access_error <= access_timeout;
    end
end

always @(posedge clk) begin
    if (access_read_2)
        access_rdata <= read_data;
end

endmodule
