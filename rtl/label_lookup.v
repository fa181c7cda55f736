module label_lookup (
    input             clk,
    input             test_enable,
    input             core_reset,
    input             header_valid,
    input      [19:0] top_label,
    input             lookup_enable,
    input      [19:0] label_base,
    input             access_start,
    input             access_write,
    input      [8:0]  access_index,
    input      [63:0] access_wdata,
    input             access_expire,
    output reg        access_done,
    output reg        access_error,
    output reg [63:0] access_rdata,
    output            group_request,
    output     [6:0]  group_index,
    output reg        label_valid,
    output reg [2:0]  label_reason
);

localparam REASON_NONE     = 3'd0;
localparam REASON_DISABLED = 3'd1;
localparam REASON_RANGE    = 3'd2;
localparam REASON_LABEL    = 3'd3;

// local range check, split at bit 9 so that no 20-bit borrow chain precedes the bank select
wire [9:0]  offset = {1'b0, top_label[8:0]} - {1'b0, label_base[8:0]};
wire        borrow = offset[9];
wire [10:0] base_next = label_base[19:9] + 11'd1;
wire        same_block = top_label[19:9] == label_base[19:9];
wire        next_block = top_label[19:9] == base_next;
wire        local_label = borrow ? next_block : same_block;
wire [1:0]  lookup_bank = offset[8:7];
wire [6:0]  lookup_address = offset[6:0];
wire        lookup_read = header_valid & lookup_enable & local_label;

// table access slot
reg         access_pending;
reg         access_read_1;
reg         access_read_2;
wire [1:0]  access_bank = access_index[8:7];
wire [6:0]  access_address = access_index[6:0];
wire        access_blocked = lookup_read & (lookup_bank == access_bank) & (lookup_address != access_address);
wire        access_issue = access_pending & !access_blocked;
wire        access_timeout = access_pending & access_blocked & access_expire;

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

// read ports, one address register per bank
reg  [3:0]  read_enable;
reg  [6:0]  read_address0;
reg  [6:0]  read_address1;
reg  [6:0]  read_address2;
reg  [6:0]  read_address3;
wire [3:0]  lookup_select = {4{lookup_read}} & (4'b0001 << lookup_bank);
wire [3:0]  access_select = {4{access_issue}} & (4'b0001 << access_bank);

always @(posedge clk) begin
    if (core_reset)
        read_enable <= 4'b0000;
    else
        read_enable <= lookup_select | access_select;
end

always @(posedge clk) begin
    read_address0 <= lookup_select[0] ? lookup_address : access_address;
    read_address1 <= lookup_select[1] ? lookup_address : access_address;
    read_address2 <= lookup_select[2] ? lookup_address : access_address;
    read_address3 <= lookup_select[3] ? lookup_address : access_address;
end

// write port, shared by the four banks
reg  [3:0]  write_enable;
reg  [6:0]  write_address;
reg  [63:0] write_data;
wire        access_store = access_start & access_write;

always @(posedge clk) begin
    if (core_reset | !access_store)
        write_enable <= 4'b0000;
    else
        write_enable <= 4'b0001 << access_bank;
end

always @(posedge clk) begin
    if (access_store) begin
        write_address <= access_address;
        write_data <= access_wdata;
    end
end

// label banks
wire [63:0] read_data0;
wire [63:0] read_data1;
wire [63:0] read_data2;
wire [63:0] read_data3;

sram_128x64 label_ram0 (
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

sram_128x64 label_ram1 (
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

sram_128x64 label_ram2 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable[2]),
    .read_address  (read_address2),
    .read_data     (read_data2),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
);

sram_128x64 label_ram3 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable[3]),
    .read_address  (read_address3),
    .read_data     (read_data3),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
);

// lookup stages 1 and 2
reg         valid_1;
reg  [2:0]  reason_1;
reg  [1:0]  bank_1;
reg         valid_2;
reg  [2:0]  reason_2;
reg  [1:0]  bank_2;
reg         bypass_2;
wire [6:0]  address_1 = bank_1[1] ? (bank_1[0] ? read_address3 : read_address2) : (bank_1[0] ? read_address1 : read_address0);

// header_valid already carries rst_n of the input edge, which is what core_reset would add here
always @(posedge clk) begin
    valid_1 <= header_valid;
end

always @(posedge clk) begin
    if (core_reset)
        valid_2 <= 1'b0;
    else
        valid_2 <= valid_1;
end

// an empty slot also carries a drop reason, so that no stale macro data reaches res_data
always @(posedge clk) begin
    if (!lookup_enable | !header_valid)
        reason_1 <= REASON_DISABLED;
    else if (!local_label)
        reason_1 <= REASON_RANGE;
    else
        reason_1 <= REASON_NONE;
    bank_1 <= lookup_bank;
    reason_2 <= reason_1;
    bank_2 <= bank_1;
end

// a write to the word being read gives X at the macro, so the entry takes the write data
always @(posedge clk) begin
    bypass_2 <= write_enable[bank_1] & (write_address == address_1);
end

// label entry
wire [63:0] bank_data = bank_2[1] ? (bank_2[0] ? read_data3 : read_data2) : (bank_2[0] ? read_data1 : read_data0);
wire [63:0] entry = bypass_2 ? write_data : bank_data;

assign group_request = valid_2 & (reason_2 == REASON_NONE) & entry[0];
assign group_index = entry[7:1];

always @(posedge clk) begin
    if (core_reset)
        label_valid <= 1'b0;
    else
        label_valid <= valid_2;
end

always @(posedge clk) begin
    if (reason_2 != REASON_NONE)
        label_reason <= reason_2;
    else if (!entry[0])
        label_reason <= REASON_LABEL;
    else
        label_reason <= REASON_NONE;
end

// access completion
wire [63:0] access_data = access_bank[1] ? (access_bank[0] ? read_data3 : read_data2) : (access_bank[0] ? read_data1 : read_data0);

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
