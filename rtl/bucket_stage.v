module bucket_stage #(
    parameter SWEEP_WORDS = 128
) (
    input             clk,
    input             test_enable,
    input             core_reset,
    input             path_valid,
    input      [2:0]  path_reason,
    input      [10:0] region_base,
    input      [3:0]  region_size,
    input      [15:0] hash_b,
    input             sweep_enable,
    input      [15:0] sweep_interval,
    input             access_start,
    input             access_write,
    input      [8:0]  access_index,
    input      [63:0] access_wdata,
    input      [63:0] access_wmask,
    input             access_expire,
    output reg        access_done,
    output reg        access_error,
    output     [63:0] access_rdata,
    output reg [6:0]  bucket_member
);

localparam REASON_NONE = 3'd0;
localparam [6:0] SWEEP_LAST = SWEEP_WORDS - 1;

// bucket index, cycle 11
wire        lookup_request = path_valid & (path_reason == REASON_NONE);
wire [3:0]  size_limited = (region_size > 4'd11) ? 4'd11 : region_size;
wire [10:0] region_mask = ~(11'h7ff << size_limited);
wire [10:0] bucket_index = region_base + (hash_b[10:0] & region_mask);
wire [1:0]  lookup_macro = bucket_index[1:0];
wire [1:0]  lookup_slot = bucket_index[3:2];
wire [6:0]  lookup_word = bucket_index[10:4];
wire [3:0]  lookup_activity = 4'b0001 << lookup_slot;

// table access request
reg         access_waiting;
reg  [2:0]  access_flight;
wire        access_request = access_start | access_waiting;
wire [1:0]  access_macro = access_index[1:0];
wire [6:0]  access_word = access_index[8:2];
wire        access_blocked = lookup_request & (lookup_macro == access_macro);
wire        access_issue = access_request & !access_blocked;
wire        access_shared = access_request & !access_write & access_blocked & (lookup_word == access_word);
wire        access_served = access_issue | access_shared;
wire        access_timeout = access_request & !access_served & access_expire;

always @(posedge clk) begin
    if (core_reset)
        access_waiting <= 1'b0;
    else if (access_served | access_timeout)
        access_waiting <= 1'b0;
    else if (access_start)
        access_waiting <= 1'b1;
end

always @(posedge clk) begin
    if (core_reset)
        access_flight <= 3'b000;
    else
        access_flight <= {access_flight[1:0], access_served};
end

always @(posedge clk) begin
    if (core_reset) begin
        access_done <= 1'b0;
        access_error <= 1'b0;
    end else begin
        access_done <= access_flight[2] | access_timeout;
        access_error <= access_timeout;
    end
end

// sweep interval, 0 acts as 1
wire [15:0] interval = (sweep_interval == 16'd0) ? 16'd1 : sweep_interval;

// macro ports and lane results
wire [3:0]   ram_read_enable;
wire [27:0]  ram_read_address;
wire [255:0] ram_read_data;
wire [3:0]   ram_write_enable;
wire [27:0]  ram_write_address;
wire [255:0] ram_write_data;
wire [255:0] ram_write_mask;
wire [27:0]  lane_member;

genvar lane_index;
genvar slot;
generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : lane
        wire lookup_here = lookup_request & (lookup_macro == lane_index);
        wire access_here = access_issue & (access_macro == lane_index);

        // sweep walker
        reg  [6:0]  sweep_pointer;
        reg  [15:0] sweep_count;
        reg         sweep_first;
        wire        sweep_due = sweep_count >= interval;
        wire        sweep_here = sweep_enable & sweep_due & !lookup_here & !access_here;

        // a delayed step restarts the count at its issue, so the next visit never comes sooner
        always @(posedge clk) begin
            if (core_reset | !sweep_enable) begin
                sweep_pointer <= 7'd0;
                sweep_count <= 16'd0;
                sweep_first <= 1'b1;
            end else if (sweep_here) begin
                sweep_pointer <= (sweep_pointer + 7'd1) & SWEEP_LAST;
                sweep_count <= 16'd1;
                if (sweep_pointer == SWEEP_LAST)
                    sweep_first <= 1'b0;
            end else if (!sweep_due) begin
                sweep_count <= sweep_count + 16'd1;
            end
        end

        // issue, cycle 11: lookup, then table access, then sweep
        reg         issue_valid;
        reg         issue_sweep;
        reg         issue_access;
        reg  [3:0]  issue_activity;
        reg         issue_first;
        reg  [6:0]  issue_address;

        always @(posedge clk) begin
            if (core_reset) begin
                issue_valid <= 1'b0;
                issue_sweep <= 1'b0;
                issue_access <= 1'b0;
                issue_activity <= 4'b0000;
            end else begin
                issue_valid <= lookup_here | access_here | sweep_here;
                issue_sweep <= sweep_here;
                issue_access <= access_here;
                issue_activity <= lookup_here ? lookup_activity : 4'b0000;
            end
        end

        always @(posedge clk) begin
            issue_first <= sweep_first;
            if (lookup_here)
                issue_address <= lookup_word;
            else if (access_here)
                issue_address <= access_word;
            else
                issue_address <= sweep_pointer;
        end

        // macro read, cycle 12
        reg         fetch_writes;
        reg         fetch_sweep;
        reg         fetch_store;
        reg  [3:0]  fetch_activity;
        reg         fetch_first;
        reg  [6:0]  fetch_address;

        always @(posedge clk) begin
            if (core_reset) begin
                fetch_writes <= 1'b0;
                fetch_sweep <= 1'b0;
                fetch_store <= 1'b0;
                fetch_activity <= 4'b0000;
            end else begin
                fetch_writes <= issue_valid & !(issue_access & !access_write);
                fetch_sweep <= issue_sweep;
                fetch_store <= issue_access & access_write;
                fetch_activity <= issue_activity;
            end
        end

        always @(posedge clk) begin
            fetch_first <= issue_first;
            fetch_address <= issue_address;
        end

        // word register, cycle 13
        reg         word_writes;
        reg         word_sweep;
        reg         word_store;
        reg  [3:0]  word_activity;
        reg         word_first;
        reg  [6:0]  word_address;
        reg  [63:0] word_data;
        reg         word_take_write;
        reg         word_take_history1;
        reg         word_take_history2;
        reg         word_take_macro;

        // write port and history
        reg         write_enable;
        reg  [6:0]  write_address;
        reg  [63:0] write_data;
        reg         write_full;
        reg  [3:0]  write_activity;
        reg         history1_writes;
        reg  [6:0]  history1_address;
        reg  [63:0] history1_data;
        reg         history2_writes;
        reg  [6:0]  history2_address;
        reg  [63:0] history2_data;

        // the three writes that this read misses, compared one cycle early
        wire match_word = word_writes & (fetch_address == word_address);
        wire match_write = write_enable & (fetch_address == write_address);
        wire match_history = history1_writes & (fetch_address == history1_address);

        always @(posedge clk) begin
            if (core_reset) begin
                word_writes <= 1'b0;
                word_sweep <= 1'b0;
                word_store <= 1'b0;
                word_activity <= 4'b0000;
            end else begin
                word_writes <= fetch_writes;
                word_sweep <= fetch_sweep;
                word_store <= fetch_store;
                word_activity <= fetch_activity;
            end
        end

        always @(posedge clk) begin
            word_first <= fetch_first;
            word_address <= fetch_address;
            word_data <= ram_read_data[64 * lane_index +: 64];
            word_take_write <= match_word;
            word_take_history1 <= !match_word & match_write;
            word_take_history2 <= !match_word & !match_write & match_history;
            word_take_macro <= !match_word & !match_write & !match_history;
        end

        // forward the youngest image in flight, cycle 14
        wire [63:0] current = ({64{word_take_write}} & write_data)
                            | ({64{word_take_history1}} & history1_data)
                            | ({64{word_take_history2}} & history2_data)
                            | ({64{word_take_macro}} & word_data);
        wire [63:0] swept;
        wire [63:0] marked;
        wire [27:0] slot_member;

        for (slot = 0; slot < 4; slot = slot + 1) begin : bucket
            wire [6:0] member = current[16 * slot +: 7];
            wire       activity = current[16 * slot + 7];
            wire [6:0] pending = current[16 * slot + 8 +: 7];
            wire       pending_valid = current[16 * slot + 15];
            wire       move = pending_valid & !activity & !word_first;

            assign swept[16 * slot +: 7] = move ? pending : member;
            assign swept[16 * slot + 7] = 1'b0;
            assign swept[16 * slot + 8 +: 7] = pending;
            assign swept[16 * slot + 15] = pending_valid & !move;
            assign marked[16 * slot +: 7] = member;
            assign marked[16 * slot + 7] = activity | word_activity[slot];
            assign marked[16 * slot + 8 +: 8] = current[16 * slot + 8 +: 8];
            assign slot_member[7 * slot +: 7] = {7{word_activity[slot]}} & member;
        end

        wire [63:0] stored = (current & ~access_wmask) | (access_wdata & access_wmask);
        wire [63:0] image = word_sweep ? swept : (word_store ? stored : marked);

        assign lane_member[7 * lane_index +: 7] = slot_member[6:0] | slot_member[13:7] | slot_member[20:14] | slot_member[27:21];

        // a lookup writes only its activity bit, the sweep and table writes the whole word
        always @(posedge clk) begin
            if (core_reset) begin
                write_enable <= 1'b0;
                history1_writes <= 1'b0;
                history2_writes <= 1'b0;
            end else begin
                write_enable <= word_writes;
                history1_writes <= write_enable;
                history2_writes <= history1_writes;
            end
        end

        always @(posedge clk) begin
            write_address <= word_address;
            write_data <= image;
            write_full <= word_sweep | word_store;
            write_activity <= word_activity | {4{word_sweep | word_store}};
            history1_address <= write_address;
            history1_data <= write_data;
            history2_address <= history1_address;
            history2_data <= history1_data;
        end

        assign ram_read_enable[lane_index] = issue_valid;
        assign ram_read_address[7 * lane_index +: 7] = issue_address;
        assign ram_write_enable[lane_index] = write_enable;
        assign ram_write_address[7 * lane_index +: 7] = write_address;
        assign ram_write_data[64 * lane_index +: 64] = write_data;

        for (slot = 0; slot < 4; slot = slot + 1) begin : mask
            assign ram_write_mask[64 * lane_index + 16 * slot +: 7] = {7{write_full}};
            assign ram_write_mask[64 * lane_index + 16 * slot + 7] = write_activity[slot];
            assign ram_write_mask[64 * lane_index + 16 * slot + 8 +: 8] = {8{write_full}};
        end
    end
endgenerate

// member of the lookup, cycle 14
always @(posedge clk) begin
    bucket_member <= lane_member[6:0] | lane_member[13:7] | lane_member[20:14] | lane_member[27:21];
end

// read data of a table access, valid with access_done
assign access_rdata = ram_write_data[64 * access_macro +: 64];

// bucket macros, index bits [1:0]
sram_128x64 bucket_ram0 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[6:0]),
    .read_data     (ram_read_data[63:0]),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[6:0]),
    .write_data    (ram_write_data[63:0]),
    .write_mask    (ram_write_mask[63:0])
);

sram_128x64 bucket_ram1 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[13:7]),
    .read_data     (ram_read_data[127:64]),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[13:7]),
    .write_data    (ram_write_data[127:64]),
    .write_mask    (ram_write_mask[127:64])
);

sram_128x64 bucket_ram2 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[20:14]),
    .read_data     (ram_read_data[191:128]),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[20:14]),
    .write_data    (ram_write_data[191:128]),
    .write_mask    (ram_write_mask[191:128])
);

sram_128x64 bucket_ram3 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[27:21]),
    .read_data     (ram_read_data[255:192]),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[27:21]),
    .write_data    (ram_write_data[255:192]),
    .write_mask    (ram_write_mask[255:192])
);

endmodule
