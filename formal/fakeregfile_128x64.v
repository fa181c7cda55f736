// formal model: only the tracked word is stored, and every other read, like a read of the word being written, is arbitrary
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

// free values, made drivers by the setundef commands of the proof script
(* anyconst *) wire [6:0]  tracked_address;
(* anyseq *)   wire [63:0] arbitrary_data;

// the tracked word has no initial value, so the proof starts from any table content
reg  [63:0] tracked_data;

wire collision = wen_in & (waddr_in == raddr_in);

always @(posedge wclk) begin
    if (wen_in & (waddr_in == tracked_address))
        tracked_data <= (tracked_data & ~wmask_in) | (wdata_in & wmask_in);
end

always @(posedge rclk) begin
    if (ren_in) begin
        if ((raddr_in == tracked_address) & !collision)
            rdata_out <= tracked_data;
        else
            rdata_out <= arbitrary_data;
    end
end

endmodule
