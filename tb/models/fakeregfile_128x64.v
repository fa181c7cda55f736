module fakeregfile_128x64 (
    input         rclk,
    input         ren_in,
    input  [6:0]  raddr_in,
    output [63:0] rdata_out,
    input         wclk,
    input         wen_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);

reg  [63:0] memory [0:127];
reg  [63:0] read_word;
reg         read_collision;
reg  [6:0]  read_address;
reg  [6:0]  write_address;
real        read_time;
real        write_time;
integer     read_count;
integer     collision_count;
integer     index;

initial begin
    for (index = 0; index < 128; index = index + 1)
        memory[index] = {64{1'bx}};
    read_word = {64{1'bx}};
    read_collision = 1'b0;
    read_address = 7'd0;
    write_address = 7'd0;
    read_time = -1.0;
    write_time = -1.0;
    read_count = 0;
    collision_count = -1;
end

// read port
always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
        read_count = read_count + 1;
        read_time = $realtime;
        read_address = raddr_in;
        read_word <= memory[raddr_in];
        read_collision <= (write_time == $realtime) && (write_address == raddr_in);
    end else if (ren_in !== 1'b0) begin
        read_word <= {64{1'bx}};
        read_collision <= 1'b0;
    end
end

// write port
always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
        write_time = $realtime;
        write_address = waddr_in;
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        if ((read_time == $realtime) && (read_address == waddr_in))
            collision_count <= read_count;
    end else if (wen_in !== 1'b0) begin
        memory[waddr_in] <= memory[waddr_in] ^ (wmask_in & {64{1'bx}});
    end
end

// the two clock blocks may run in either order at a shared edge, so each one checks for the other
assign rdata_out = (read_collision || (collision_count == read_count)) ? {64{1'bx}} : read_word;

endmodule
