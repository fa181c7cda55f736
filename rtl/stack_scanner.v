module stack_scanner #(
    parameter LABEL_DEPTH = 16
) (
    input                                 clk,
    input      [1023:0]                   hdr_data,
    output reg [8*(4*LABEL_DEPTH+40)-1:0] stack_data,
    output reg [LABEL_DEPTH-1:0]          bos_select,
    output reg [LABEL_DEPTH-1:1]          label_keep,
    output reg                            eli_found,
    output reg [LABEL_DEPTH-1:1]          entropy_select
);

    wire [LABEL_DEPTH-1:0] bottom;
    wire [LABEL_DEPTH-1:0] indicator;
    wire [LABEL_DEPTH-1:0] seen_bottom;
    wire [LABEL_DEPTH-1:0] first_bottom;
    wire [LABEL_DEPTH-2:0] candidate;
    wire [LABEL_DEPTH-2:0] first_candidate;

    genvar position;

    // label flags
    generate
        for (position = 0; position < LABEL_DEPTH; position = position + 1) begin : flags
            wire [31:0] entry = {hdr_data[32*position +: 8], hdr_data[32*position+8 +: 8], hdr_data[32*position+16 +: 8], hdr_data[32*position+24 +: 8]};
            assign bottom[position] = entry[8];
            assign indicator[position] = entry[31:12] == 20'd7;
            assign seen_bottom[position] = |bottom[position:0];
        end
    endgenerate

    // bottom of stack
    assign first_bottom[0] = bottom[0];

    generate
        for (position = 1; position < LABEL_DEPTH; position = position + 1) begin : bottom_pick
            assign first_bottom[position] = bottom[position] & ~seen_bottom[position-1];
        end
    endgenerate

    // an indicator counts only above the bottom of stack and with its entropy label inside the scan depth
    assign candidate = indicator[LABEL_DEPTH-2:0] & ~seen_bottom[LABEL_DEPTH-2:0];

    assign first_candidate[0] = candidate[0];

    generate
        for (position = 1; position < LABEL_DEPTH-1; position = position + 1) begin : indicator_pick
            assign first_candidate[position] = candidate[position] & ~|candidate[position-1:0];
        end
    endgenerate

    always @(posedge clk) begin
        stack_data <= hdr_data[8*(4*LABEL_DEPTH+44)-1:32];
        bos_select <= first_bottom;
        label_keep <= ~seen_bottom[LABEL_DEPTH-2:0];
        eli_found <= |candidate;
        entropy_select <= first_candidate;
    end

endmodule
