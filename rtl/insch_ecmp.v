module insch_ecmp #(
    parameter LABEL_DEPTH = 16,
    parameter SWEEP_WORDS = 128
) (
    input           clk,
    input           rst_n,
    input           ctl_clken,
    input           hdr_valid,
    input  [1023:0] hdr_data,
    input  [31:0]   hdr_tag,
    output          res_valid,
    output [95:0]   res_data,
    input           axi_aresetn,
    input           axi_awvalid,
    output          axi_awready,
    input  [15:0]   axi_awaddr,
    input           axi_wvalid,
    output          axi_wready,
    input  [31:0]   axi_wdata,
    input  [3:0]    axi_wstrb,
    output          axi_bvalid,
    input           axi_bready,
    output [1:0]    axi_bresp,
    input           axi_arvalid,
    output          axi_arready,
    input  [15:0]   axi_araddr,
    output          axi_rvalid,
    input           axi_rready,
    output [31:0]   axi_rdata,
    output [1:0]    axi_rresp,
    input           scan_en,
    input  [15:0]   scan_in,
    output [15:0]   scan_out
);

// chains are stitched after synthesis
assign scan_out = 16'h0000;

// clocks
wire ctl_clk;

clock_divider u_clock_divider (
    .clk       (clk),
    .ctl_clken (ctl_clken),
    .scan_en   (scan_en),
    .ctl_clk   (ctl_clk)
);

// input register
wire          core_reset;
wire          header_valid;
wire [1023:0] header_data;
wire [31:0]   header_tag;

header_input u_header_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_tag      (hdr_tag),
    .core_reset   (core_reset),
    .header_valid (header_valid),
    .header_data  (header_data),
    .header_tag   (header_tag)
);

// hash chain
wire [8*(4*LABEL_DEPTH+40)-1:0] stack_data;
wire [LABEL_DEPTH-1:0]          bos_select;
wire [LABEL_DEPTH-1:1]          label_keep;
wire                            eli_found;
wire [LABEL_DEPTH-1:1]          entropy_select;
wire [319:0]                    key;
wire [15:0]                     hash_a;
wire [15:0]                     hash_b;

stack_scanner #(
    .LABEL_DEPTH (LABEL_DEPTH)
) u_stack_scanner (
    .clk            (clk),
    .hdr_data       (header_data),
    .stack_data     (stack_data),
    .bos_select     (bos_select),
    .label_keep     (label_keep),
    .eli_found      (eli_found),
    .entropy_select (entropy_select)
);

key_builder #(
    .LABEL_DEPTH (LABEL_DEPTH)
) u_key_builder (
    .clk            (clk),
    .stack_data     (stack_data),
    .bos_select     (bos_select),
    .label_keep     (label_keep),
    .eli_found      (eli_found),
    .entropy_select (entropy_select),
    .key            (key)
);

crc_hash #(
    .POLYNOMIAL (32'h04C11DB7)
) u_crc_a (
    .clk  (clk),
    .key  (key),
    .crc  (),
    .hash (hash_a)
);

crc_hash #(
    .POLYNOMIAL (32'h1EDC6F41)
) u_crc_b (
    .clk  (clk),
    .key  (key),
    .crc  (),
    .hash (hash_b)
);

// control registers and table access
wire        core_hold;
wire        request;
wire        request_write;
wire [15:3] request_address;
wire [63:0] request_wdata;
wire [7:0]  request_wstrb;
wire        access_busy;
wire        acknowledge;
wire        acknowledge_error;
wire [63:0] acknowledge_rdata;
wire        lookup_enable;
wire        sweep_enable;
wire [19:0] label_base;
wire [15:0] sweep_interval;

control u_control (
    .ctl_clk           (ctl_clk),
    .axi_aresetn       (axi_aresetn),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .reset_q           (core_reset),
    .core_hold         (core_hold),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .access_busy       (access_busy),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .lookup_enable     (lookup_enable),
    .sweep_enable      (sweep_enable),
    .label_base        (label_base),
    .sweep_interval    (sweep_interval)
);

wire        label_access_start;
wire        group_access_start;
wire        path_access_start;
wire        bucket_access_start;
wire        access_write;
wire [8:0]  access_index;
wire [63:0] access_wdata;
wire [63:0] access_wmask;
wire        access_expire;
wire        label_access_done;
wire        label_access_error;
wire [63:0] label_access_rdata;
wire        group_access_done;
wire        group_access_error;
wire [63:0] group_access_rdata;
wire        path_access_done;
wire        path_access_error;
wire [63:0] path_access_rdata;
wire        bucket_access_done;
wire        bucket_access_error;
wire [63:0] bucket_access_rdata;

table_access u_table_access (
    .clk                 (clk),
    .reset_q             (core_reset),
    .core_hold           (core_hold),
    .lookup_enable       (lookup_enable),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_wstrb       (request_wstrb),
    .acknowledge         (acknowledge),
    .acknowledge_error   (acknowledge_error),
    .acknowledge_rdata   (acknowledge_rdata),
    .access_busy         (access_busy),
    .label_access_start  (label_access_start),
    .group_access_start  (group_access_start),
    .path_access_start   (path_access_start),
    .bucket_access_start (bucket_access_start),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_wdata        (access_wdata),
    .access_wmask        (access_wmask),
    .access_expire       (access_expire),
    .label_access_done   (label_access_done),
    .label_access_error  (label_access_error),
    .label_access_rdata  (label_access_rdata),
    .group_access_done   (group_access_done),
    .group_access_error  (group_access_error),
    .group_access_rdata  (group_access_rdata),
    .path_access_done    (path_access_done),
    .path_access_error   (path_access_error),
    .path_access_rdata   (path_access_rdata),
    .bucket_access_done  (bucket_access_done),
    .bucket_access_error (bucket_access_error),
    .bucket_access_rdata (bucket_access_rdata)
);

// lookup chain
wire        group_request;
wire [6:0]  group_index;
wire        label_valid;
wire [2:0]  label_reason;

label_lookup u_label_lookup (
    .clk           (clk),
    .test_enable   (scan_en),
    .core_reset    (core_reset),
    .header_valid  (header_valid),
    .top_label     ({header_data[7:0], header_data[15:8], header_data[23:20]}),
    .lookup_enable (lookup_enable),
    .label_base    (label_base),
    .access_start  (label_access_start),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_expire (access_expire),
    .access_done   (label_access_done),
    .access_error  (label_access_error),
    .access_rdata  (label_access_rdata),
    .group_request (group_request),
    .group_index   (group_index),
    .label_valid   (label_valid),
    .label_reason  (label_reason)
);

wire        path_request;
wire [7:0]  path_index;
wire        select_valid;
wire [2:0]  select_reason;

group_select u_group_select (
    .clk           (clk),
    .test_enable   (scan_en),
    .core_reset    (core_reset),
    .group_request (group_request),
    .group_index   (group_index),
    .label_valid   (label_valid),
    .label_reason  (label_reason),
    .hash_a        (hash_a),
    .access_start  (group_access_start),
    .access_write  (access_write),
    .access_index  (access_index[6:0]),
    .access_wdata  (access_wdata),
    .access_expire (access_expire),
    .access_done   (group_access_done),
    .access_error  (group_access_error),
    .access_rdata  (group_access_rdata),
    .path_request  (path_request),
    .path_index    (path_index),
    .select_valid  (select_valid),
    .select_reason (select_reason)
);

wire        path_valid;
wire [2:0]  path_reason;
wire [19:0] next_hop;
wire [10:0] region_base;
wire [3:0]  region_size;

path_lookup u_path_lookup (
    .clk           (clk),
    .test_enable   (scan_en),
    .core_reset    (core_reset),
    .path_request  (path_request),
    .path_index    (path_index),
    .select_valid  (select_valid),
    .select_reason (select_reason),
    .access_start  (path_access_start),
    .access_write  (access_write),
    .access_index  (access_index[7:0]),
    .access_wdata  (access_wdata),
    .access_expire (access_expire),
    .access_done   (path_access_done),
    .access_error  (path_access_error),
    .access_rdata  (path_access_rdata),
    .path_valid    (path_valid),
    .path_reason   (path_reason),
    .next_hop      (next_hop),
    .region_base   (region_base),
    .region_size   (region_size)
);

// bucket loop, with hash B delayed to the path entry
wire [15:0] bucket_hash;
wire [6:0]  bucket_member;

bucket_stage #(
    .SWEEP_WORDS (SWEEP_WORDS)
) u_bucket_stage (
    .clk            (clk),
    .test_enable    (scan_en),
    .core_reset     (core_reset),
    .path_valid     (path_valid),
    .path_reason    (path_reason),
    .region_base    (region_base),
    .region_size    (region_size),
    .hash_b         (bucket_hash),
    .sweep_enable   (sweep_enable),
    .sweep_interval (sweep_interval),
    .access_start   (bucket_access_start),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_wmask   (access_wmask),
    .access_expire  (access_expire),
    .access_done    (bucket_access_done),
    .access_error   (bucket_access_error),
    .access_rdata   (bucket_access_rdata),
    .bucket_member  (bucket_member)
);

// result
result_output u_result_output (
    .clk           (clk),
    .core_reset    (core_reset),
    .header_tag    (header_tag),
    .hash_a        (hash_a),
    .hash_b        (hash_b),
    .path_valid    (path_valid),
    .path_reason   (path_reason),
    .next_hop      (next_hop),
    .bucket_member (bucket_member),
    .bucket_hash   (bucket_hash),
    .res_valid     (res_valid),
    .res_data      (res_data)
);

endmodule
