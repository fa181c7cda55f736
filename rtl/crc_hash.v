module crc_hash #(
    parameter [31:0] POLYNOMIAL = 32'h04C11DB7
) (
    input             clk,
    input      [319:0] key,
    output reg [31:0] crc,
    output     [15:0] hash
);

    localparam KEY_BITS = 320;
    localparam SEGMENTS = 8;
    localparam SEGMENT_BITS = KEY_BITS / SEGMENTS;

    // remainder that key bit k alone leaves from a zero start, at [32k +: 32]
    function [32*KEY_BITS-1:0] key_columns;
        input [31:0] polynomial;
        integer bit_index;
        reg [31:0] column;
        begin
            column = polynomial;
            for (bit_index = 0; bit_index < KEY_BITS; bit_index = bit_index + 1) begin
                key_columns[32*bit_index +: 32] = column;
                column = {column[30:0], 1'b0} ^ (column[31] ? polynomial : 32'd0);
            end
        end
    endfunction

    // remainder of an all-zero key from the all-ones start
    function [31:0] start_remainder;
        input [31:0] polynomial;
        integer step;
        reg [31:0] value;
        begin
            value = 32'hFFFFFFFF;
            for (step = 0; step < KEY_BITS; step = step + 1) begin
                value = {value[30:0], 1'b0} ^ (value[31] ? polynomial : 32'd0);
            end
            start_remainder = value;
        end
    endfunction

    localparam [32*KEY_BITS-1:0] COLUMNS = key_columns(POLYNOMIAL);
    localparam [31:0] REMAINDER = start_remainder(POLYNOMIAL);

    genvar output_bit;
    genvar key_bit;
    genvar segment;

    // first level, one partial sum per segment and remainder bit
    wire [SEGMENTS*32-1:0] partial_next;
    reg [SEGMENTS*32-1:0] partial;

    generate
        for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : row
            wire [KEY_BITS-1:0] taps;
            for (key_bit = 0; key_bit < KEY_BITS; key_bit = key_bit + 1) begin : tap
                assign taps[key_bit] = key[key_bit] & COLUMNS[32*key_bit+output_bit];
            end
            for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : part
                assign partial_next[SEGMENTS*output_bit+segment] = ^taps[SEGMENT_BITS*segment +: SEGMENT_BITS];
            end
        end
    endgenerate

    always @(posedge clk) begin
        partial <= partial_next;
    end

    // second level
    wire [31:0] crc_next;

    generate
        for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : sum
            assign crc_next[output_bit] = REMAINDER[output_bit] ^ (^partial[SEGMENTS*output_bit +: SEGMENTS]);
        end
    endgenerate

    always @(posedge clk) begin
        crc <= crc_next;
    end

    assign hash = crc[31:16];

endmodule
