module table_access (
    input             clk,
    input             reset_q,
    input             core_hold,
    input             lookup_enable,
    input             request,
    input             request_write,
    input      [15:3] request_address,
    input      [63:0] request_wdata,
    input      [7:0]  request_wstrb,
    output reg        acknowledge,
    output reg        acknowledge_error,
    output reg [63:0] acknowledge_rdata,
    output reg        access_busy,
    output reg        label_access_start,
    output reg        group_access_start,
    output reg        path_access_start,
    output reg        bucket_access_start,
    output reg        access_write,
    output reg [8:0]  access_index,
    output reg [63:0] access_wdata,
    output reg [63:0] access_wmask,
    output reg        access_expire,
    input             label_access_done,
    input             label_access_error,
    input      [63:0] label_access_rdata,
    input             group_access_done,
    input             group_access_error,
    input      [63:0] group_access_rdata,
    input             path_access_done,
    input             path_access_error,
    input      [63:0] path_access_rdata,
    input             bucket_access_done,
    input             bucket_access_error,
    input      [63:0] bucket_access_rdata
);

// the count is 0 in the first cycle of an access, so 62 raises the limit in cycle 64 (AXI_WAIT)
localparam [5:0] EXPIRE_COUNT = 6'd62;

reg        access_reset;
reg        waiting;
reg  [3:0] target;
reg  [5:0] wait_count;

// enter reset one edge after control has seen the core reset, so its ready outputs are already low
always @(posedge clk) begin
    access_reset <= reset_q & core_hold;
end

// request decode
wire capture = request & !waiting & !acknowledge;
wire select_label = request_address[15:12] == 4'h1;
wire select_group = request_address[15:12] == 4'h2;
wire select_path = request_address[15:12] == 4'h3;
wire select_bucket = request_address[15:12] == 4'h4;

// member and activity bytes stay out of reach while lookups run
wire [7:0] byte_enable = request_wstrb & (lookup_enable ? 8'b10101010 : 8'b11111111);
wire [63:0] byte_mask = {{8{byte_enable[7]}}, {8{byte_enable[6]}}, {8{byte_enable[5]}}, {8{byte_enable[4]}}, {8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}};

// completion from the addressed unit
// the units drop their access on reset_q, so the engine ends it with an error itself
wire [3:0] done_vector = {bucket_access_done, path_access_done, group_access_done, label_access_done};
wire [3:0] error_vector = {bucket_access_error, path_access_error, group_access_error, label_access_error};
wire target_done = waiting & (reset_q | |(target & done_vector));
wire target_error = reset_q | |(target & error_vector);
wire [63:0] target_rdata = ({64{target[0]}} & label_access_rdata) | ({64{target[1]}} & group_access_rdata) | ({64{target[2]}} & path_access_rdata) | ({64{target[3]}} & bucket_access_rdata);

// handshake with control
always @(posedge clk) begin
    if (access_reset)
        waiting <= 1'b0;
    else if (capture)
        waiting <= 1'b1;
    else if (target_done)
        waiting <= 1'b0;
end

always @(posedge clk) begin
    if (access_reset)
        acknowledge <= 1'b0;
    else if (target_done)
        acknowledge <= 1'b1;
    else if (!request)
        acknowledge <= 1'b0;
end

always @(posedge clk) begin
    if (access_reset)
        access_busy <= 1'b1;
    else if (capture)
        access_busy <= 1'b1;
    else if (acknowledge & !request)
        access_busy <= 1'b0;
    else if (!waiting & !acknowledge)
        access_busy <= 1'b0;
end

always @(posedge clk) begin
    if (target_done) begin
        acknowledge_error <= target_error;
        acknowledge_rdata <= target_rdata;
    end
end

// access port
always @(posedge clk) begin
    if (access_reset) begin
        label_access_start <= 1'b0;
        group_access_start <= 1'b0;
        path_access_start <= 1'b0;
        bucket_access_start <= 1'b0;
    end else begin
        label_access_start <= capture & select_label;
        group_access_start <= capture & select_group;
        path_access_start <= capture & select_path;
        bucket_access_start <= capture & select_bucket;
    end
end

always @(posedge clk) begin
    if (capture) begin
        target <= {select_bucket, select_path, select_group, select_label};
        access_write <= request_write;
        access_index <= request_address[11:3];
        access_wdata <= request_wdata;
        access_wmask <= byte_mask;
    end
end

// wait limit
always @(posedge clk) begin
    if (access_reset)
        wait_count <= 6'd0;
    else if (capture)
        wait_count <= 6'd0;
    else if (waiting)
        wait_count <= wait_count + 6'd1;
end

always @(posedge clk) begin
    if (access_reset)
        access_expire <= 1'b0;
    else if (capture | target_done)
        access_expire <= 1'b0;
    else if (waiting & (wait_count == EXPIRE_COUNT))
        access_expire <= 1'b1;
end

endmodule
