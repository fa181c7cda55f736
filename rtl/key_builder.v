module key_builder #(
    parameter LABEL_DEPTH = 16
) (
    input                            clk,
    input [8*(4*LABEL_DEPTH+40)-1:0] stack_data,
    input [LABEL_DEPTH-1:0]          bos_select,
    input [LABEL_DEPTH-1:1]          label_keep,
    input                            eli_found,
    input [LABEL_DEPTH-1:1]          entropy_select,
    output [319:0]                   key
);

    localparam STACK_BYTES = 4*LABEL_DEPTH + 40;
    localparam INNER_BYTES = 44;
    localparam HIGH_STEPS = (LABEL_DEPTH + 3) / 4;
    localparam ALIGN_BYTES = INNER_BYTES + 16*(HIGH_STEPS-1);
    localparam SPAN_BYTES = ALIGN_BYTES + 12;

    genvar position;
    genvar step;
    genvar index;

    // stack window padded to the widest shift
    wire [8*SPAN_BYTES-1:0] span;

    generate
        if (SPAN_BYTES > STACK_BYTES) begin : pad
            assign span = {{8*(SPAN_BYTES-STACK_BYTES){1'b0}}, stack_data};
        end else begin : no_pad
            assign span = stack_data;
        end
    endgenerate

    // shift split: bottom position = 4 x high + low
    wire [4*HIGH_STEPS-1:0] bos_padded;
    wire [3:0] shift_low;
    wire [HIGH_STEPS-1:0] shift_high;

    generate
        if (4*HIGH_STEPS > LABEL_DEPTH) begin : bos_pad
            assign bos_padded = {{(4*HIGH_STEPS-LABEL_DEPTH){1'b0}}, bos_select};
        end else begin : bos_no_pad
            assign bos_padded = bos_select;
        end

        for (step = 0; step < 4; step = step + 1) begin : low_shift
            wire [HIGH_STEPS-1:0] members;
            for (index = 0; index < HIGH_STEPS; index = index + 1) begin : member
                assign members[index] = bos_padded[4*index+step];
            end
            assign shift_low[step] = |members;
        end

        for (step = 0; step < HIGH_STEPS; step = step + 1) begin : high_shift
            assign shift_high[step] = |bos_padded[4*step +: 4];
        end
    endgenerate

    // realignment, first half
    wire [8*ALIGN_BYTES-1:0] aligned_next;

    assign aligned_next = ({8*ALIGN_BYTES{shift_low[0]}} & span[0 +: 8*ALIGN_BYTES])
                        | ({8*ALIGN_BYTES{shift_low[1]}} & span[32 +: 8*ALIGN_BYTES])
                        | ({8*ALIGN_BYTES{shift_low[2]}} & span[64 +: 8*ALIGN_BYTES])
                        | ({8*ALIGN_BYTES{shift_low[3]}} & span[96 +: 8*ALIGN_BYTES]);

    // inner header checks at every candidate offset
    wire [5*LABEL_DEPTH-1:0] candidate_type;

    generate
        for (position = 0; position < LABEL_DEPTH; position = position + 1) begin : inner_check
            wire [7:0] version_length = span[32*position +: 8];
            wire [7:0] byte1 = span[32*position+8 +: 8];
            wire [7:0] byte2 = span[32*position+16 +: 8];
            wire [7:0] byte3 = span[32*position+24 +: 8];
            wire [7:0] byte6 = span[32*position+48 +: 8];
            wire [7:0] byte7 = span[32*position+56 +: 8];
            wire [7:0] byte9 = span[32*position+72 +: 8];
            wire version4 = version_length[7:4] == 4'd4;
            wire version6 = version_length[7:4] == 4'd6;
            wire plain_length = version_length[3:0] == 4'd5;
            wire fragment = byte6[5] | (|byte6[4:0]) | (|byte7);
            wire transport4 = (byte9 == 8'd6) | (byte9 == 8'd17);
            wire transport6 = (byte6 == 8'd6) | (byte6 == 8'd17);
            wire flow_present = |{byte1[3:0], byte2, byte3};
            wire five_tuple4 = version4 & plain_length & ~fragment & transport4;
            assign candidate_type[5*position] = version6 & flow_present;
            assign candidate_type[5*position+1] = five_tuple4;
            assign candidate_type[5*position+2] = version4 & ~five_tuple4;
            assign candidate_type[5*position+3] = version6 & ~flow_present & transport6;
            assign candidate_type[5*position+4] = version6 & ~flow_present & ~transport6;
        end
    endgenerate

    // pick the checks at the bottom of stack
    wire [4:0] inner_type;

    generate
        for (index = 0; index < 5; index = index + 1) begin : type_pick
            wire [LABEL_DEPTH-1:0] hits;
            for (position = 0; position < LABEL_DEPTH; position = position + 1) begin : hit
                assign hits[position] = bos_select[position] & candidate_type[5*position+index];
            end
            assign inner_type[index] = |hits;
        end
    endgenerate

    wire [4:0] inner_select = inner_type & {5{~eli_found}};
    wire stack_select = ~|inner_select;
    wire label_stack = stack_select & ~eli_found;
    wire [2:0] type_code;

    assign type_code[0] = eli_found | inner_select[1] | inner_select[3] | label_stack;
    assign type_code[1] = inner_select[0] | inner_select[1] | inner_select[4] | label_stack;
    assign type_code[2] = inner_select[2] | inner_select[3] | inner_select[4] | label_stack;

    // entropy label and stack labels
    wire [20*(LABEL_DEPTH-1)-1:0] labels;
    wire [299:0] stack_labels;
    wire [19:0] entropy_label;

    generate
        for (position = 1; position < LABEL_DEPTH; position = position + 1) begin : label_field
            assign labels[20*(position-1) +: 20] = {span[32*(position-1) +: 8], span[32*(position-1)+8 +: 8], span[32*(position-1)+20 +: 4]};
        end

        for (position = 1; position < 16; position = position + 1) begin : stack_label
            if (position < LABEL_DEPTH) begin : present
                assign stack_labels[299-20*(position-1) -: 20] = labels[20*(position-1) +: 20] & {20{label_keep[position]}};
            end else begin : absent
                assign stack_labels[299-20*(position-1) -: 20] = 20'd0;
            end
        end

        for (index = 0; index < 20; index = index + 1) begin : entropy_bit
            wire [LABEL_DEPTH-2:0] hits;
            for (position = 1; position < LABEL_DEPTH; position = position + 1) begin : hit
                assign hits[position-1] = entropy_select[position] & labels[20*(position-1)+index];
            end
            assign entropy_label[index] = |hits;
        end
    endgenerate

    wire [299:0] stack_fields_next = eli_found ? {280'd0, entropy_label} : stack_labels;

    // cycle 2 registers
    reg [8*ALIGN_BYTES-1:0] aligned;
    reg [HIGH_STEPS-1:0] shift_high_q;
    reg [4:0] inner_select_q;
    reg stack_select_q;
    reg [2:0] type_code_q;
    reg [299:0] stack_fields;

    always @(posedge clk) begin
        aligned <= aligned_next;
        shift_high_q <= shift_high;
        inner_select_q <= inner_select;
        stack_select_q <= stack_select;
        type_code_q <= type_code;
        stack_fields <= stack_fields_next;
    end

    // realignment, second half
    wire [8*INNER_BYTES*HIGH_STEPS-1:0] inner_terms;
    wire [8*INNER_BYTES-1:0] inner;
    wire [8*INNER_BYTES-1:0] inner_msb;

    generate
        for (step = 0; step < HIGH_STEPS; step = step + 1) begin : high_term
            assign inner_terms[8*INNER_BYTES*step +: 8*INNER_BYTES] = {8*INNER_BYTES{shift_high_q[step]}} & aligned[128*step +: 8*INNER_BYTES];
        end

        for (index = 0; index < 8*INNER_BYTES; index = index + 1) begin : inner_bit
            wire [HIGH_STEPS-1:0] terms;
            for (step = 0; step < HIGH_STEPS; step = step + 1) begin : term
                assign terms[step] = inner_terms[8*INNER_BYTES*step+index];
            end
            assign inner[index] = |terms;
        end

        // network byte order, byte 0 in the top bits
        for (index = 0; index < INNER_BYTES; index = index + 1) begin : byte_order
            assign inner_msb[8*(INNER_BYTES-1-index) +: 8] = inner[8*index +: 8];
        end
    endgenerate

    // key fields
    wire [31:0] source4 = inner_msb[255:224];
    wire [31:0] destination4 = inner_msb[223:192];
    wire [7:0] protocol4 = inner_msb[279:272];
    wire [31:0] ports4 = inner_msb[191:160];
    wire [19:0] flow_label6 = inner_msb[339:320];
    wire [255:0] addresses6 = inner_msb[287:32];
    wire [7:0] next_header6 = inner_msb[303:296];
    wire [31:0] ports6 = inner_msb[31:0];

    wire [299:0] fields_flow6 = {24'd0, flow_label6, addresses6};
    wire [299:0] fields_five4 = {196'd0, source4, destination4, protocol4, ports4};
    wire [299:0] fields_three4 = {228'd0, source4, destination4, protocol4};
    wire [299:0] fields_five6 = {4'd0, addresses6, next_header6, ports6};
    wire [299:0] fields_three6 = {36'd0, addresses6, next_header6};

    // key select
    wire [299:0] fields_next = ({300{stack_select_q}} & stack_fields)
                             | ({300{inner_select_q[0]}} & fields_flow6)
                             | ({300{inner_select_q[1]}} & fields_five4)
                             | ({300{inner_select_q[2]}} & fields_three4)
                             | ({300{inner_select_q[3]}} & fields_five6)
                             | ({300{inner_select_q[4]}} & fields_three6);

    reg [2:0] key_type;
    reg [299:0] key_fields;

    always @(posedge clk) begin
        key_type <= type_code_q;
        key_fields <= fields_next;
    end

    assign key = {1'b0, key_type, 16'd0, key_fields};

endmodule
