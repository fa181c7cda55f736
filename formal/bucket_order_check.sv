// Reductions and omissions of this proof.
// Lane 0 only: lookups and table accesses are assumed to address macro 0, and only lane 0
// and bucket_ram0 are checked. The four lanes are copies of one generate block, and lanes 1
// to 3 still run their own walkers.
// One tracked word and bucket: the macro model stores only the word at its free constant
// address, and every other read, like a read of the word written at the same edge, returns
// a free value. The tracked word and bucket are free constants, so every word and bucket is
// covered. The image, stored-word and table-read checks compare the 16 bits of the tracked
// bucket, and the returned member is compared, 7 bits, for lookups of the tracked bucket.
// Two parts, proved separately. The data part (CHECK_DATA) shows that every image, the
// stored word, the returned member and table reads equal the shadow, the value of the
// tracked word after every operation. The order part (CHECK_ORDER) shows the no-reorder
// rule on the shadow, with the operations, words and first-pass flag taken from the lane,
// and the issue and access handshake checks. Together they give the rule for the stored
// member, which follows the shadow one cycle later. Because the first-pass flag is taken
// from the walker, a walker that never starts a first pass is caught by the order part only.
// The environment holds CTRL.lookup_enable at 1 (table writes never cover member or
// activity bytes), follows the access handshake, keeps SWEEP_INTERVAL within INTERVAL_MIN
// to INTERVAL_MAX while letting it change in any cycle, and lets core_reset and
// sweep_enable change in any cycle, which includes resets shorter than the specified eight
// cycles.
// Left out: lanes 1 to 3 and their macros, words other than the tracked word, SWEEP_WORDS
// other than the parameter, intervals outside the range, lookup_enable at 0 (where table
// writes may change members), and table_access, control and the rest of the pipeline,
// whose outputs here are free.
module bucket_order_check #(
    parameter SWEEP_WORDS = 2,
    parameter INTERVAL_MIN = 6,
    parameter INTERVAL_MAX = 8,
    parameter CHECK_DATA = 1,
    parameter CHECK_ORDER = 1
) (
    input clk
);

localparam [63:0] MEMBER_BYTES = 64'h00ff_00ff_00ff_00ff;
localparam IDLE_CYCLES = SWEEP_WORDS * INTERVAL_MIN;

// free inputs, made drivers by the setundef commands of the proof script
(* anyseq *)   wire        core_reset;
(* anyseq *)   wire        path_valid;
(* anyseq *)   wire [2:0]  path_reason;
(* anyseq *)   wire [10:0] region_base;
(* anyseq *)   wire [3:0]  region_size;
(* anyseq *)   wire [15:0] hash_b;
(* anyseq *)   wire        sweep_enable;
(* anyseq *)   wire [15:0] sweep_interval;
(* anyseq *)   wire        access_start;
(* anyseq *)   wire        access_write;
(* anyseq *)   wire [8:0]  access_index;
(* anyseq *)   wire [63:0] access_wdata;
(* anyseq *)   wire [63:0] access_wmask;
(* anyseq *)   wire        access_expire;
(* anyconst *) wire [6:0]  tracked_word;
(* anyconst *) wire [1:0]  tracked_slot;

wire        access_done;
wire        access_error;
wire [63:0] access_rdata;
wire [6:0]  bucket_member;

bucket_stage #(
    .SWEEP_WORDS (SWEEP_WORDS)
) u_stage (
    .clk            (clk),
    .test_enable    (1'b0),
    .core_reset     (core_reset),
    .path_valid     (path_valid),
    .path_reason    (path_reason),
    .region_base    (region_base),
    .region_size    (region_size),
    .hash_b         (hash_b),
    .sweep_enable   (sweep_enable),
    .sweep_interval (sweep_interval),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_wmask   (access_wmask),
    .access_expire  (access_expire),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .bucket_member  (bucket_member)
);

wire [63:0] stored = u_stage.bucket_ram0.u_macro.tracked_data;

// two reset cycles first, because the registers power up arbitrary and may write at the first edge
reg [1:0] step = 2'd0;
wire      settled = step == 2'd2;

always @(posedge clk) begin
    if (!settled)
        step <= step + 2'd1;
end

// table access handshake
reg         access_outstanding = 1'b0;
reg         held_write;
reg  [8:0]  held_index;
reg  [63:0] held_wdata;
reg  [63:0] held_wmask;

always @(posedge clk) begin
    if (core_reset)
        access_outstanding <= 1'b0;
    else if (access_start)
        access_outstanding <= 1'b1;
    else if (access_done)
        access_outstanding <= 1'b0;
    if (access_start) begin
        held_write <= access_write;
        held_index <= access_index;
        held_wdata <= access_wdata;
        held_wmask <= access_wmask;
    end
end

// bucket index of a lookup at cycle 11
wire        request = path_valid & (path_reason == 3'd0);
wire [3:0]  request_size = (region_size > 4'd11) ? 4'd11 : region_size;
wire [11:0] request_span = 12'd1 << request_size;
wire [10:0] request_index = region_base + (hash_b[10:0] & (request_span[10:0] - 11'd1));

// environment
always @(*) begin
    if (!settled)
        assume(core_reset);
    assume(sweep_interval >= INTERVAL_MIN);
    assume(sweep_interval <= INTERVAL_MAX);
    assume((access_wmask & MEMBER_BYTES) == 64'd0);
    assume(access_index[1:0] == 2'd0);
    if (request)
        assume(request_index[1:0] == 2'd0);
    assume(u_stage.bucket_ram0.u_macro.tracked_address == tracked_word);
    if (access_outstanding) begin
        assume(!access_start);
        assume(access_write == held_write);
        assume(access_index == held_index);
        assume(access_wdata == held_wdata);
        assume(access_wmask == held_wmask);
    end
end

// reference bucket operations
function automatic [63:0] sweep_word(input [63:0] word, input first);
    integer k;
    begin
        sweep_word = word;
        for (k = 0; k < 4; k = k + 1) begin
            if (word[16 * k + 15] && !word[16 * k + 7] && !first) begin
                sweep_word[16 * k +: 7] = word[16 * k + 8 +: 7];
                sweep_word[16 * k + 15] = 1'b0;
            end
            sweep_word[16 * k + 7] = 1'b0;
        end
    end
endfunction

function automatic [63:0] mark_word(input [63:0] word, input [3:0] activity);
    integer k;
    begin
        mark_word = word;
        for (k = 0; k < 4; k = k + 1) begin
            if (activity[k])
                mark_word[16 * k + 7] = 1'b1;
        end
    end
endfunction

// lookups as seen at the ports, cycles 11 to 14
reg  [4:1]  lookup_live = 4'b0000;
reg  [10:0] lookup_index1;
reg  [10:0] lookup_index2;
reg  [10:0] lookup_index3;
reg  [10:0] lookup_index4;

always @(posedge clk) begin
    if (core_reset)
        lookup_live <= 4'b0000;
    else
        lookup_live <= {lookup_live[3:1], request};
    lookup_index1 <= request_index;
    lookup_index2 <= lookup_index1;
    lookup_index3 <= lookup_index2;
    lookup_index4 <= lookup_index3;
end

wire [1:0] word_slot = lookup_index3[3:2];
wire [6:0] word_word = lookup_index3[10:4];

// lane 0 at the word register
wire        writes = u_stage.lane[0].word_writes;
wire        sweep = u_stage.lane[0].word_sweep;
wire        store = u_stage.lane[0].word_store;
wire [3:0]  activity = u_stage.lane[0].word_activity;
wire        first = u_stage.lane[0].word_first;
wire [6:0]  address = u_stage.lane[0].word_address;
wire        hit = address == tracked_word;

// shadow of the tracked word: its value after every operation that has formed its image
reg  [63:0] shadow;
reg  [63:0] shadow_previous;
reg  [63:0] image_expected;
reg         image_check = 1'b0;
reg  [6:0]  member_expected;
reg         member_check = 1'b0;

wire [63:0] merged = (shadow & ~access_wmask) | (access_wdata & access_wmask);
wire [63:0] expected = sweep ? sweep_word(shadow, first) : (store ? merged : mark_word(shadow, activity));

always @(posedge clk) begin
    if (!core_reset & writes & hit)
        shadow <= expected;
    shadow_previous <= shadow;
    image_expected <= expected;
    image_check <= !core_reset & writes & hit;
    member_check <= lookup_live[3] & (word_word == tracked_word) & (word_slot == tracked_slot) & !core_reset;
    member_expected <= shadow[16 * tracked_slot +: 7];
end

wire [15:0] image_bucket = u_stage.lane[0].write_data[16 * tracked_slot +: 16];
wire [15:0] expected_bucket = image_expected[16 * tracked_slot +: 16];
wire [15:0] stored_bucket = stored[16 * tracked_slot +: 16];
wire [15:0] shadow_bucket = shadow_previous[16 * tracked_slot +: 16];

// table access state
wire       held_hit = held_index[8:2] == tracked_word;
wire       access_active = access_start | access_outstanding;
reg  [2:0] expire_age = 3'd0;

always @(posedge clk) begin
    if (core_reset | access_done | !access_active)
        expire_age <= 3'd0;
    else if ((expire_age != 3'd0) | access_expire)
        expire_age <= expire_age + 3'd1;
end

// an access waits in the stage only while the handshake has it outstanding
always @(*) begin
    if (settled) begin
        if (u_stage.access_waiting | (u_stage.access_flight != 3'b000))
            assert(access_outstanding);
        if (u_stage.access_waiting)
            assert(u_stage.access_flight == 3'b000);
    end
end

// data part
generate
    if (CHECK_DATA) begin : data
        always @(*) begin
            if (step == 2'd1)
                assume(shadow == stored);
            if (settled) begin
                if (image_check)
                    assert(image_bucket == expected_bucket);
                assert(stored_bucket == shadow_bucket);
                if (member_check & lookup_live[4])
                    assert(bucket_member == member_expected);
                if (access_done & !access_error & !held_write & held_hit)
                    assert(access_rdata[16 * tracked_slot +: 16] == shadow[16 * tracked_slot +: 16]);
                if (access_done & !access_error & held_write & held_hit)
                    assert(((shadow ^ held_wdata) & held_wmask) == 64'd0);
            end
        end
    end
endgenerate

// no reorder on the shadow: a member changes only after a whole walk without a lookup of its bucket
wire [6:0]  tracked_member = shadow[16 * tracked_slot +: 7];
wire        touch = lookup_live[4] & (lookup_index4 == {tracked_word, tracked_slot, 2'd0});
reg  [6:0]  member_previous;
reg  [7:0]  since_touch = 8'd0;
reg         touched = 1'b0;
reg         touched_then_reset = 1'b0;
reg  [3:0]  since_reset = 4'd0;

// the start of the proof counts as a touch, because lookups before the first reset are unknown
always @(posedge clk) begin
    member_previous <= tracked_member;
    if (touch)
        since_touch <= 8'd0;
    else if (since_touch != 8'hff)
        since_touch <= since_touch + 8'd1;
    if (touch)
        touched <= 1'b1;
    if (touched & core_reset & settled)
        touched_then_reset <= 1'b1;
    if (core_reset)
        since_reset <= 4'd0;
    else if (since_reset != 4'hf)
        since_reset <= since_reset + 4'd1;
end

wire member_moved = settled & (tracked_member != member_previous);

// longest walk: the interval has stayed at its maximum since the start
reg interval_longest = 1'b1;

always @(posedge clk) begin
    if (sweep_interval != INTERVAL_MAX)
        interval_longest <= 1'b0;
end

// order part
generate
    if (CHECK_ORDER) begin : order
        always @(*) begin
            if (settled) begin
                // a lookup is issued in its own macro, with its own word and bucket
                if (lookup_live[3]) begin
                    assert(writes);
                    assert(!sweep);
                    assert(!store);
                    assert(activity == (4'b0001 << word_slot));
                    assert(address == word_word);
                end else begin
                    assert(activity == 4'b0000);
                end
                if (sweep)
                    assert(writes & !store);
                if (access_done)
                    assert(access_outstanding);
                if (access_error)
                    assert(access_done);
                assert(expire_age <= 3'd4);
                // the shadow moves when the image is formed, so a whole walk after the clearing visit is exactly the bound
                if (member_moved)
                    assert(since_touch >= IDLE_CYCLES);
            end
        end

        // depth probes
        always @(*) begin
            cover(member_moved & touched);
            cover(member_moved & touched & (since_touch == IDLE_CYCLES));
            cover(member_moved & touched_then_reset & (since_reset > 4'd4));
            cover(member_moved & touched_then_reset & (since_reset > 4'd4) & interval_longest);
            cover(settled & u_stage.lane[0].word_take_history2 & writes & hit);
            cover(settled & access_done & !access_error & !held_write & lookup_live[4] & (lookup_index4[1:0] == held_index[1:0]) & (lookup_index4[10:4] == held_index[8:2]));
            cover(settled & access_done & access_error);
        end
    end
endgenerate

endmodule
