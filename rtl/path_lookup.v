module path_lookup (
    input             clk,
    input             test_enable,
    input             core_reset,
    input             path_request,
    input      [7:0]  path_index,
    input             select_valid,
    input      [2:0]  select_reason,
    input             access_start,
    input             access_write,
    input      [7:0]  access_index,
    input      [63:0] access_wdata,
    input             access_expire,
    output reg        access_done,
    output reg        access_error,
    output reg [63:0] access_rdata,
    output reg        path_valid,
    output reg [2:0]  path_reason,
    output reg [19:0] next_hop,
    output reg [10:0] region_base,
    output reg [3:0]  region_size
);

localparam REASON_NONE = 3'd0;
localparam REASON_PATH = 3'd6;

// table access slot
reg         access_pending;
reg         access_read_1;
reg         access_read_2;
wire        access_blocked = path_request & (path_index[7] == access_index[7]) & (path_index[6:0] != access_index[6:0]);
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

// read ports, macro = index bit 7
reg  [1:0]  read_enable;
reg  [6:0]  read_address0;
reg  [6:0]  read_address1;
wire [1:0]  lookup_select = {path_request & path_index[7], path_request & !path_index[7]};
wire [1:0]  access_select = {access_issue & access_index[7], access_issue & !access_index[7]};

always @(posedge clk) begin
    if (core_reset)
        read_enable <= 2'b00;
    else
        read_enable <= lookup_select | access_select;
end

always @(posedge clk) begin
    read_address0 <= lookup_select[0] ? path_index[6:0] : access_index[6:0];
    read_address1 <= lookup_select[1] ? path_index[6:0] : access_index[6:0];
end

// write port
reg  [1:0]  write_enable;
reg  [6:0]  write_address;
reg  [63:0] write_data;

always @(posedge clk) begin
    if (core_reset | !access_store)
        write_enable <= 2'b00;
    else
        write_enable <= {access_index[7], !access_index[7]};
end

always @(posedge clk) begin
    if (access_store) begin
        write_address <= access_index[6:0];
        write_data <= access_wdata;
    end
end

wire [63:0] read_data0;
wire [63:0] read_data1;

sram_128x64 path_ram0 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable[0]),
    .read_address  (read_address0),
    .read_data     (read_data0),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
);

sram_128x64 path_ram1 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable[1]),
    .read_address  (read_address1),
    .read_data     (read_data1),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
);

// path read, cycle 9
reg         valid_9;
reg  [2:0]  reason_9;
reg         macro_8;
reg         macro_9;
reg         bypass_9;
wire [6:0]  address_8 = macro_8 ? read_address1 : read_address0;

always @(posedge clk) begin
    macro_8 <= path_index[7];
end

always @(posedge clk) begin
    if (core_reset)
        valid_9 <= 1'b0;
    else
        valid_9 <= select_valid;
end

always @(posedge clk) begin
    reason_9 <= select_reason;
    macro_9 <= macro_8;
end

// a write to the word being read gives X at the macro, so the entry takes the write data
always @(posedge clk) begin
    bypass_9 <= write_enable[macro_8] & (write_address == address_8);
end

// path entry, cycle 10
wire [63:0] macro_data = macro_9 ? read_data1 : read_data0;
wire [63:0] entry = bypass_9 ? write_data : macro_data;

always @(posedge clk) begin
    if (core_reset)
        path_valid <= 1'b0;
    else
        path_valid <= valid_9;
end

always @(posedge clk) begin
    if (reason_9 != REASON_NONE)
        path_reason <= reason_9;
    else if (!entry[0])
        path_reason <= REASON_PATH;
    else
        path_reason <= REASON_NONE;
    next_hop <= entry[20:1];
    region_base <= entry[31:21];
    region_size <= entry[35:32];
end

// access completion
wire [63:0] access_data = access_index[7] ? read_data1 : read_data0;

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
        access_rdata <= access_data;
end

endmodule
