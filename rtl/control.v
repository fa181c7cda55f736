module control (
    input             ctl_clk,
    input             axi_aresetn,
    input             axi_awvalid,
    output reg        axi_awready,
    input      [15:0] axi_awaddr,
    input             axi_wvalid,
    output reg        axi_wready,
    input      [31:0] axi_wdata,
    input      [3:0]  axi_wstrb,
    output reg        axi_bvalid,
    input             axi_bready,
    output reg [1:0]  axi_bresp,
    input             axi_arvalid,
    output reg        axi_arready,
    input      [15:0] axi_araddr,
    output reg        axi_rvalid,
    input             axi_rready,
    output reg [31:0] axi_rdata,
    output reg [1:0]  axi_rresp,
    input             reset_q,
    output reg        core_hold,
    output reg        request,
    output            request_write,
    output     [15:3] request_address,
    output     [63:0] request_wdata,
    output     [7:0]  request_wstrb,
    input             access_busy,
    input             acknowledge,
    input             acknowledge_error,
    input      [63:0] acknowledge_rdata,
    output reg        lookup_enable,
    output reg        sweep_enable,
    output reg [19:0] label_base,
    output reg [15:0] sweep_interval
);

localparam IDLE           = 3'd0;
localparam COLLECT_WRITE  = 3'd1;
localparam COLLECT_READ   = 3'd2;
localparam EXECUTE        = 3'd3;
localparam REQUEST        = 3'd4;
localparam WRITE_RESPONSE = 3'd5;
localparam READ_RESPONSE  = 3'd6;

localparam OKAY   = 2'b00;
localparam SLVERR = 2'b10;

reg  [2:0]  state;
reg         transfer_write;
reg  [15:2] transfer_address;
reg  [31:0] write_data;
reg  [3:0]  write_strobe;
reg         address_have;
reg         data_have;
reg         fault;
reg  [31:0] write_staging_data;
reg  [3:0]  write_staging_strobe;
reg  [31:0] read_staging_data;

// core reset seen from the control side
always @(posedge ctl_clk) begin
    core_hold <= reset_q;
end

wire hold = reset_q | core_hold;
wire accept_allowed = !hold & !access_busy & !acknowledge;

// address decode
wire select_ctrl = transfer_address == 14'h0000;
wire select_label_base = transfer_address == 14'h0001;
wire select_sweep_interval = transfer_address == 14'h0002;
wire select_register = select_ctrl | select_label_base | select_sweep_interval;
wire select_label_table = transfer_address[15:12] == 4'h1;
wire select_group_table = transfer_address[15:10] == 6'b001000;
wire select_path_table = transfer_address[15:11] == 5'b00110;
wire select_bucket_table = transfer_address[15:12] == 4'h4;
wire select_table = select_label_table | select_group_table | select_path_table | select_bucket_table;
wire high_word = transfer_address[2];

// handshakes
wire write_start = (state == IDLE) & accept_allowed & (axi_awvalid | axi_wvalid);
wire read_start = (state == IDLE) & accept_allowed & !axi_awvalid & !axi_wvalid & axi_arvalid;
wire address_taken = address_have | (axi_awvalid & axi_awready);
wire data_taken = data_have | (axi_wvalid & axi_wready);
wire read_taken = axi_arvalid & axi_arready;
wire collect_write = state == COLLECT_WRITE;
wire collect_read = state == COLLECT_READ;

// execution and response
wire execute_now = state == EXECUTE;
wire request_now = state == REQUEST;
wire execute_fault = fault | reset_q;
wire execute_table_access = select_table & (transfer_write == high_word);
wire execute_respond = execute_now & (execute_fault | !execute_table_access);
wire execute_error = execute_fault | !(select_register | select_table);
wire request_issue = execute_now & !execute_respond & !access_busy & !acknowledge;
wire request_respond = request_now & (reset_q | acknowledge);
wire request_error = reset_q | acknowledge_error;
wire respond = execute_respond | request_respond;
wire respond_error = execute_now ? execute_error : request_error;
wire execute_store = execute_now & !execute_fault & transfer_write;

wire [31:0] register_data = ({32{select_ctrl}} & {30'h0, sweep_enable, lookup_enable}) | ({32{select_label_base}} & {12'h000, label_base}) | ({32{select_sweep_interval}} & {16'h0000, sweep_interval});
wire [31:0] execute_data = select_table ? read_staging_data : register_data;
wire [31:0] response_data = execute_now ? execute_data : acknowledge_rdata[31:0];

// transfer state
always @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
        state <= IDLE;
    end else begin
        case (state)
            IDLE: begin
                if (write_start)
                    state <= COLLECT_WRITE;
                else if (read_start)
                    state <= COLLECT_READ;
            end
            COLLECT_WRITE: begin
                if (address_taken & data_taken)
                    state <= EXECUTE;
            end
            COLLECT_READ: begin
                if (read_taken)
                    state <= EXECUTE;
            end
            EXECUTE: begin
                if (execute_respond)
                    state <= transfer_write ? WRITE_RESPONSE : READ_RESPONSE;
                else if (request_issue)
                    state <= REQUEST;
            end
            REQUEST: begin
                if (request_respond)
                    state <= transfer_write ? WRITE_RESPONSE : READ_RESPONSE;
            end
            WRITE_RESPONSE: begin
                if (axi_bready)
                    state <= IDLE;
            end
            READ_RESPONSE: begin
                if (axi_rready)
                    state <= IDLE;
            end
            default: begin
                state <= IDLE;
            end
        endcase
    end
end

always @(posedge ctl_clk) begin
    if (!axi_aresetn)
        transfer_write <= 1'b0;
    else if (write_start)
        transfer_write <= 1'b1;
    else if (read_start)
        transfer_write <= 1'b0;
end

// a transfer caught in service by a core reset completes with SLVERR
always @(posedge ctl_clk) begin
    if (!axi_aresetn)
        fault <= 1'b0;
    else if (state == IDLE)
        fault <= 1'b0;
    else if (reset_q)
        fault <= 1'b1;
end

// ready outputs
always @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
        axi_awready <= 1'b0;
        axi_wready <= 1'b0;
        axi_arready <= 1'b0;
    end else begin
        axi_awready <= write_start | (collect_write & !address_taken & !hold);
        axi_wready <= write_start | (collect_write & !data_taken & !hold);
        axi_arready <= read_start | (collect_read & !read_taken & !hold);
    end
end

always @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
        address_have <= 1'b0;
        data_have <= 1'b0;
    end else begin
        address_have <= collect_write & address_taken & !data_taken;
        data_have <= collect_write & data_taken & !address_taken;
    end
end

// captured transfer
always @(posedge ctl_clk) begin
    if (axi_awvalid & axi_awready)
        transfer_address <= axi_awaddr[15:2];
    else if (axi_arvalid & axi_arready)
        transfer_address <= axi_araddr[15:2];
end

always @(posedge ctl_clk) begin
    if (axi_wvalid & axi_wready) begin
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
    end
end

// responses
always @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
        axi_bvalid <= 1'b0;
        axi_bresp <= OKAY;
    end else if (respond & transfer_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= respond_error ? SLVERR : OKAY;
    end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
    end
end

always @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
        axi_rvalid <= 1'b0;
        axi_rresp <= OKAY;
        axi_rdata <= 32'h0;
    end else if (respond & !transfer_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= respond_error ? SLVERR : OKAY;
        axi_rdata <= respond_error ? 32'h0 : response_data;
    end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
    end
end

// request to table_access
always @(posedge ctl_clk) begin
    if (!axi_aresetn)
        request <= 1'b0;
    else if (request_issue)
        request <= 1'b1;
    else if (request_respond)
        request <= 1'b0;
end

assign request_write = transfer_write;
assign request_address = transfer_address[15:3];
assign request_wdata = {write_data, write_staging_data};
assign request_wstrb = {write_strobe, write_staging_strobe};

// entry staging
always @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
        write_staging_data <= 32'h0;
        write_staging_strobe <= 4'h0;
    end else if (execute_store & select_table & !high_word) begin
        write_staging_data <= write_data;
        write_staging_strobe <= write_strobe;
    end else if (request_respond & transfer_write) begin
        write_staging_data <= 32'h0;
        write_staging_strobe <= 4'h0;
    end
end

always @(posedge ctl_clk) begin
    if (!axi_aresetn)
        read_staging_data <= 32'h0;
    else if (request_respond & !transfer_write & !request_error)
        read_staging_data <= acknowledge_rdata[63:32];
end

// control registers
wire [31:0] strobe_bits = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
wire [31:0] ctrl_next = ({30'h0, sweep_enable, lookup_enable} & ~strobe_bits) | (write_data & strobe_bits);
wire [31:0] label_base_next = ({12'h000, label_base} & ~strobe_bits) | (write_data & strobe_bits);
wire [31:0] sweep_interval_next = ({16'h0000, sweep_interval} & ~strobe_bits) | (write_data & strobe_bits);

always @(posedge ctl_clk) begin
    if (!axi_aresetn) begin
        lookup_enable <= 1'b0;
        sweep_enable <= 1'b0;
    end else if (execute_store & select_ctrl) begin
        lookup_enable <= ctrl_next[0];
        sweep_enable <= ctrl_next[1];
    end
end

always @(posedge ctl_clk) begin
    if (!axi_aresetn)
        label_base <= 20'h00000;
    else if (execute_store & select_label_base)
        label_base <= label_base_next[19:0];
end

always @(posedge ctl_clk) begin
    if (!axi_aresetn)
        sweep_interval <= 16'h0400;
    else if (execute_store & select_sweep_interval)
        sweep_interval <= sweep_interval_next[15:0];
end

endmodule
