`timescale 1ns/1ps
module x_check_tb;

  reg clk;
  reg rst_n;
  reg ctl_clken;
  reg hdr_valid;
  reg [1023:0] hdr_data;
  reg [31:0] hdr_tag;
  wire res_valid;
  wire [95:0] res_data;
  reg axi_aresetn;
  reg axi_awvalid;
  wire axi_awready;
  reg [15:0] axi_awaddr;
  reg axi_wvalid;
  wire axi_wready;
  reg [31:0] axi_wdata;
  reg [3:0] axi_wstrb;
  wire axi_bvalid;
  reg axi_bready;
  wire [1:0] axi_bresp;
  reg axi_arvalid;
  wire axi_arready;
  reg [15:0] axi_araddr;
  wire axi_rvalid;
  reg axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  reg scan_en;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  insch_ecmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_clken(ctl_clken),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_tag(hdr_tag),
    .res_valid(res_valid),
    .res_data(res_data),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer cycle;
  integer errors;
  integer results;
  integer reads_done;
  integer writes_done;
  integer slverr_count;
  reg checking;
  reg warm;

  // core clock; the master clock ticks at even core edges
  initial begin
    clk = 0;
    ctl_clken = 0;
    cycle = 0;
    forever begin
      #0.417;
      cycle = cycle + 1;
      clk = 1;
      #0.416;
      clk = 0;
      ctl_clken = ((cycle + 1) % 2 == 0);
    end
  end

  task step;
    begin
      @(negedge clk);
      #0.010;
    end
  endtask

  task ctl_step;
    begin
      step;
      while (cycle % 2 != 0)
        step;
    end
  endtask

  // four-state checks on every output
  always @(negedge clk) begin
    if (checking) begin
      if (^{res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("x_check: cycle %0d: unknown valid or ready: res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle, res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
      end
      if ((res_valid === 1'b1 || warm) && ^res_data === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("x_check: cycle %0d: unknown result %h", cycle, res_data);
      end
      if ((axi_bvalid === 1'b1 || warm) && ^axi_bresp === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("x_check: cycle %0d: unknown bresp %b", cycle, axi_bresp);
      end
      if ((axi_rvalid === 1'b1 || warm) && ^{axi_rdata, axi_rresp} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("x_check: cycle %0d: unknown read data %h %b", cycle, axi_rdata, axi_rresp);
      end
      if (res_valid === 1'b1)
        results = results + 1;
    end
  end

  // AXI master on the even core edges
  task axi_write;
    input [15:0] address;
    input [31:0] data;
    input [3:0] strobe;
    reg aw_done;
    reg w_done;
    reg b_done;
    reg aw_seen;
    reg w_seen;
    reg b_seen;
    integer wait_cycles;
    begin
      while (cycle % 2 != 0)
        step;
      axi_awvalid = 1;
      axi_awaddr = address;
      axi_wvalid = 1;
      axi_wdata = data;
      axi_wstrb = strobe;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      wait_cycles = 0;
      while (!b_done) begin
        @(negedge clk);
        aw_seen = axi_awvalid && axi_awready === 1'b1;
        w_seen = axi_wvalid && axi_wready === 1'b1;
        b_seen = axi_bvalid === 1'b1;
        if (b_seen && axi_bresp !== 2'b00)
          slverr_count = slverr_count + 1;
        #0.010;
        step;
        if (aw_seen) begin
          aw_done = 1;
          axi_awvalid = 0;
        end
        if (w_seen) begin
          w_done = 1;
          axi_wvalid = 0;
        end
        if (b_seen && aw_done && w_done)
          b_done = 1;
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 200) begin
          $display("x_check: write to %h never completed", address);
          errors = errors + 1;
          b_done = 1;
        end
      end
      writes_done = writes_done + 1;
    end
  endtask

  task axi_read;
    input [15:0] address;
    reg ar_done;
    reg r_done;
    reg ar_seen;
    reg r_seen;
    integer wait_cycles;
    begin
      while (cycle % 2 != 0)
        step;
      axi_arvalid = 1;
      axi_araddr = address;
      ar_done = 0;
      r_done = 0;
      wait_cycles = 0;
      while (!r_done) begin
        @(negedge clk);
        ar_seen = axi_arvalid && axi_arready === 1'b1;
        r_seen = axi_rvalid === 1'b1;
        #0.010;
        step;
        if (ar_seen) begin
          ar_done = 1;
          axi_arvalid = 0;
        end
        if (r_seen && ar_done)
          r_done = 1;
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 200) begin
          $display("x_check: read of %h never completed", address);
          errors = errors + 1;
          r_done = 1;
        end
      end
      reads_done = reads_done + 1;
    end
  endtask

  task write_entry;
    input [15:0] address;
    input [63:0] value;
    begin
      axi_write(address, value[31:0], 4'hF);
      axi_write(address + 16'd4, value[63:32], 4'hF);
    end
  endtask

  // one LSP: label 0x100, label entry 0, groups 1 and 2 over paths 4 to 11, buckets 16 to 31
  function [63:0] group_value;
    input [7:0] base;
    input [47:0] weights;
    begin
      group_value = 64'd0;
      group_value[0] = 1'b1;
      group_value[8:1] = base;
      group_value[56:9] = weights;
    end
  endfunction

  function [63:0] path_value;
    input [19:0] next_hop;
    begin
      path_value = 64'd0;
      path_value[0] = 1'b1;
      path_value[20:1] = next_hop;
      path_value[31:21] = 11'd16;
      path_value[35:32] = 4'd4;
    end
  endfunction

  integer i;
  integer round;

  initial begin
    errors = 0;
    results = 0;
    reads_done = 0;
    writes_done = 0;
    slverr_count = 0;
    checking = 0;
    warm = 0;
    rst_n = 0;
    axi_aresetn = 0;
    hdr_valid = 0;
    hdr_data = {32{32'h0}};
    hdr_tag = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 1;
    scan_en = 0;
    scan_in = 0;

    // both resets at their minimum lengths
    repeat (10)
      step;
    ctl_step;
    ctl_step;
    ctl_step;
    ctl_step;
    ctl_step;
    axi_aresetn = 1;
    step;
    rst_n = 1;
    step;
    checking = 1;

    // tables
    axi_write(16'h0004, 32'h100, 4'hF);
    write_entry(16'h1000, 64'h2 | 64'h1);
    write_entry(16'h2008, group_value(8'd4, {6'd8, 6'd7, 6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1}));
    // +unwritten_group leaves group 2 unwritten, so its lookups read an unknown entry and the check must fail
    if (!$test$plusargs("unwritten_group"))
      write_entry(16'h2010, group_value(8'd4, {6'd1, 6'd1, 6'd1, 6'd1, 6'd1, 6'd1, 6'd1, 6'd63}));
    for (i = 4; i < 12; i = i + 1)
      write_entry(16'h3000 + 8 * i, path_value(20'h1000 + i));
    for (i = 4; i < 8; i = i + 1)
      write_entry(16'h4000 + 8 * i, {16'h0004, 16'h0003, 16'h0002, 16'h0001} + {4{i[15:0]}});
    axi_write(16'h0008, 32'h1, 4'hF);
    axi_write(16'h0000, 32'h3, 4'hF);

    // one flow at full rate: top label 0x100, bottom of stack, IPv4 TCP
    hdr_data[31:0] = {8'h40, 8'h01, 8'h10, 8'h00};
    hdr_data[39:32] = 8'h45;
    hdr_data[191:96] = {32{3'b101}};
    hdr_data[111:104] = 8'h06;
    fork
      begin
        for (i = 0; i < 1200; i = i + 1) begin
          hdr_valid = 1;
          hdr_tag = i;
          step;
        end
        hdr_valid = 0;
      end
      begin
        for (round = 0; round < 12; round = round + 1) begin
          write_entry(16'h1000, round[0] ? 64'h5 : 64'h3);
          axi_read(16'h1000);
          axi_read(16'h1004);
          write_entry(16'h2008, group_value(8'd4, {6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, round[5:0] + 6'd1}));
          axi_read(16'h2008);
          axi_read(16'h200C);
          write_entry(16'h3020, path_value(20'h2000 + round));
          write_entry(16'h4000 + 8 * (4 + round % 4), {4{16'h8000 | round[6:0] << 8}});
          axi_read(16'h4000 + 8 * (4 + round % 4));
          if (round == 1)
            warm = 1;
        end
      end
    join
    repeat (30)
      step;

    if (results < 1000 || reads_done < 60)
      errors = errors + 1;
    $display("x_check: %0d results, %0d writes, %0d reads, %0d error responses", results, writes_done, reads_done, slverr_count);
    if (errors == 0) begin
      $display("X_CHECK PASS");
      $finish;
    end else begin
      $display("X_CHECK FAIL: %0d unknown or missing outputs", errors);
      $fatal(1, "x_check failed");
    end
  end

  initial begin
    #20000;
    $display("X_CHECK FAIL: watchdog");
    $fatal(1, "x_check watchdog");
  end

endmodule
