`timescale 1ns/1ps
// Directed bench of insch_ecmp, beside the main bench tb/insch_ecmp_tb.sv, written from the interface
// specification and the specification. Each run is selected by a plusarg:
//   +test=boundaries    member boundaries at the closest approach of the scaled point
//                       (specification, section Table selection)
//   +test=idle_payload  AXI4-Lite transfers whose address, data and strobes carry their inverse
//                       while VALID is low, read back (interface specification, sections Control
//                       interface, Register map and Table entries)
// The result check compares every field of res_data with a lookup computed here from the tables that
// the bench wrote. The sweep stays disabled, so bucket members keep the values written.
module insch_ecmp_directed_tb;
  import insch_ecmp_reference::*;

  localparam int LATENCY = 16;
  localparam logic [19:0] BASE = 20'h10000;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int AXI_BOUND = 200;

  logic clk;
  logic rst_n;
  logic ctl_clken;
  logic hdr_valid;
  logic [1023:0] hdr_data;
  logic [31:0] hdr_tag;
  wire res_valid;
  wire [95:0] res_data;
  logic axi_aresetn;
  logic axi_awvalid;
  wire axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [15:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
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

  string test_name;
  int error_count;
  longint cycle;
  real period_ns;
  real high_ns;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endtask

  // core clock from +period_ns; cycle counts core edges
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk = 0;
    cycle = 0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  // ctl_clken is high in every other core cycle, so ctl_clk is the core clock divided by two and its
  // edges are the core edges that make cycle odd. Inputs are driven at falling edges.
  function automatic bit ctl_edge_next();
    return cycle % 2 == 0;
  endfunction

  always @(negedge clk)
    ctl_clken <= ctl_edge_next();

  // the falling edge just before the next ctl_clk edge
  task automatic to_ctl_edge();
    do
      @(negedge clk);
    while (!ctl_edge_next());
  endtask

  // table images as written
  logic [63:0] label_table[512];
  bit label_known[512];
  logic [63:0] group_table[128];
  bit group_known[128];
  logic [63:0] path_table[256];
  bit path_known[256];
  logic [15:0] bucket_table[2048];
  bit bucket_known[2048];
  logic [19:0] label_base;
  bit lookup_enable;

  // AXI4-Lite master. A payload is defined only while its VALID is high, so before the offer and after
  // the handshake each channel carries the inverse of its payload. A handshake is the VALID and READY
  // seen at the falling edge before a ctl_clk edge, where both hold until that edge.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit hs_aw;
    bit hs_w;
    bit hs_b;
    logic [1:0] bresp;
    int waited;
    to_ctl_edge();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_awaddr = ~address;
    axi_wdata = ~data;
    axi_wstrb = ~strobe;
    axi_bready = 1;
    aw_done = 0;
    w_done = 0;
    response = 2'b11;
    for (waited = 0; waited < AXI_BOUND; waited++) begin
      if (!aw_done && aw_delay == 0) begin
        axi_awvalid = 1;
        axi_awaddr = address;
      end
      if (!w_done && w_delay == 0) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      hs_aw = axi_awvalid && axi_awready === 1'b1;
      hs_w = axi_wvalid && axi_wready === 1'b1;
      hs_b = axi_bready && axi_bvalid === 1'b1;
      bresp = axi_bresp;
      to_ctl_edge();
      if (hs_aw) begin
        aw_done = 1;
        axi_awvalid = 0;
        axi_awaddr = ~address;
      end
      if (hs_w) begin
        w_done = 1;
        axi_wvalid = 0;
        axi_wdata = ~data;
        axi_wstrb = ~strobe;
      end
      if (hs_b) begin
        if (!(aw_done && w_done))
          fail($sformatf("write response to %h before both channels were taken", address));
        response = bresp;
        break;
      end
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
    end
    if (waited >= AXI_BOUND) begin
      fail($sformatf("write to %h got no response in %0d ctl_clk cycles", address, AXI_BOUND));
      axi_awvalid = 0;
      axi_wvalid = 0;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit hs_ar;
    bit hs_r;
    logic [31:0] rdata;
    logic [1:0] rresp;
    int waited;
    to_ctl_edge();
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    data = 0;
    response = 2'b11;
    for (waited = 0; waited < AXI_BOUND; waited++) begin
      hs_ar = axi_arvalid && axi_arready === 1'b1;
      hs_r = axi_rready && axi_rvalid === 1'b1;
      rdata = axi_rdata;
      rresp = axi_rresp;
      to_ctl_edge();
      if (hs_ar) begin
        axi_arvalid = 0;
        axi_araddr = ~address;
      end
      if (hs_r) begin
        data = rdata;
        response = rresp;
        break;
      end
    end
    if (waited >= AXI_BOUND) begin
      fail($sformatf("read of %h got no response in %0d ctl_clk cycles", address, AXI_BOUND));
      axi_arvalid = 0;
    end
  endtask

  task automatic write32(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int aw_delay = 0, input int w_delay = 0);
    logic [1:0] response;
    axi_write(address, data, strobe, aw_delay, w_delay, response);
    if (response !== 2'b00)
      fail($sformatf("write to %h gave response %b", address, response));
  endtask

  task automatic read32(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("read of %h gave response %b", address, response));
  endtask

  // an entry: the low word, then the high word that commits it
  task automatic write64(input logic [15:0] address, input logic [63:0] value, input logic [7:0] strobe,
                         input int aw_delay = 0, input int w_delay = 0);
    write32(address, value[31:0], strobe[3:0], aw_delay, w_delay);
    write32(address + 16'd4, value[63:32], strobe[7:4], aw_delay, w_delay);
  endtask

  task automatic read64(input logic [15:0] address, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read32(address, low);
    read32(address + 16'd4, high);
    value = {high, low};
  endtask

  function automatic logic [63:0] byte_mask(input logic [7:0] strobe);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8*i +: 8] = {8{strobe[i]}};
    return mask;
  endfunction

  // table writes that keep the images; bucket words are written with lookups disabled, so every strobed
  // byte is written
  task automatic write_label(input int index, input logic [63:0] value, input int aw_delay = 0, input int w_delay = 0);
    write64(16'h1000 + 16'(8 * index), value, 8'hFF, aw_delay, w_delay);
    label_table[index] = value;
    label_known[index] = 1;
  endtask

  task automatic write_group(input int index, input logic [63:0] value, input int aw_delay = 0, input int w_delay = 0);
    write64(16'h2000 + 16'(8 * index), value, 8'hFF, aw_delay, w_delay);
    group_table[index] = value;
    group_known[index] = 1;
  endtask

  task automatic write_path(input int index, input logic [63:0] value, input int aw_delay = 0, input int w_delay = 0);
    write64(16'h3000 + 16'(8 * index), value, 8'hFF, aw_delay, w_delay);
    path_table[index] = value;
    path_known[index] = 1;
  endtask

  // bucket index b lies in word {b[10:4], b[1:0]}, slot b[3:2]
  function automatic int bucket_of(input int word, input int slot);
    return ((word >> 2) << 4) | (slot << 2) | (word & 3);
  endfunction

  task automatic write_bucket_word(input int word, input logic [63:0] value, input logic [7:0] strobe,
                                   input int aw_delay = 0, input int w_delay = 0);
    logic [63:0] old_value;
    logic [63:0] mask;
    logic [63:0] new_value;
    if (lookup_enable)
      fail("bench writes a bucket word with lookups enabled");
    for (int slot = 0; slot < 4; slot++)
      old_value[16*slot +: 16] = bucket_table[bucket_of(word, slot)];
    mask = byte_mask(strobe);
    new_value = (old_value & ~mask) | (value & mask);
    write64(16'h4000 + 16'(8 * word), value, strobe, aw_delay, w_delay);
    for (int slot = 0; slot < 4; slot++) begin
      if (mask[16*slot +: 16] == 16'hFFFF)
        bucket_known[bucket_of(word, slot)] = 1;
      bucket_table[bucket_of(word, slot)] = new_value[16*slot +: 16];
    end
  endtask

  // the lookup of the specification (section Lookup function) on the images
  function automatic logic [95:0] expected_result(input logic [1023:0] header, input logic [31:0] tag,
                                                  output bit known);
    logic [31:0] hashes;
    logic [19:0] offset;
    logic [63:0] label_entry;
    logic [63:0] group_entry;
    logic [63:0] path_entry;
    logic [8:0] total;
    logic [8:0] prefix;
    logic [24:0] product;
    logic [8:0] point;
    int member;
    int path_index;
    int size;
    int bucket;
    logic [2:0] reason;
    logic [19:0] next_hop;
    logic [7:0] link;
    known = 1;
    hashes = header_hashes(header);
    offset = stack_label(header, 0) - label_base;
    reason = 0;
    next_hop = 0;
    link = 0;
    if (!lookup_enable)
      reason = 1;
    else if (offset >= 512)
      reason = 2;
    else begin
      known = known && label_known[offset];
      label_entry = label_table[offset];
      if (!label_entry[0])
        reason = 3;
      else begin
        known = known && group_known[label_entry[7:1]];
        group_entry = group_table[label_entry[7:1]];
        total = 0;
        for (int i = 0; i < 8; i++)
          total = total + 9'(group_entry[9 + 6*i +: 6]);
        if (!group_entry[0])
          reason = 4;
        else if (total == 0)
          reason = 5;
        else begin
          product = 25'(hashes[15:0]) * 25'(total);
          point = product[24:16];
          prefix = 0;
          member = -1;
          for (int i = 0; i < 8; i++) begin
            prefix = prefix + 9'(group_entry[9 + 6*i +: 6]);
            if (member < 0 && prefix > point)
              member = i;
          end
          path_index = (int'(group_entry[8:1]) + member) % 256;
          known = known && path_known[path_index];
          path_entry = path_table[path_index];
          if (!path_entry[0])
            reason = 6;
          else begin
            size = path_entry[35:32];
            if (size > 11)
              size = 11;
            bucket = (int'(path_entry[31:21]) + int'(hashes[31:16] & ((16'd1 << size) - 16'd1))) % 2048;
            known = known && bucket_known[bucket];
            next_hop = path_entry[20:1];
            link = {1'b0, bucket_table[bucket][6:0]};
          end
        end
      end
    end
    return {tag, hashes, next_hop, link, reason, reason != 3'd0};
  endfunction

  // headers and results
  typedef struct {
    logic [1023:0] data;
    logic [31:0] tag;
    logic [95:0] expected;
    longint edge_number;
  } lookup_t;

  lookup_t send_queue[$];
  lookup_t result_queue[$];
  logic [31:0] next_tag;
  longint result_count;
  bit result_checks;

  task automatic send(input logic [1023:0] header);
    lookup_t lookup;
    bit known;
    lookup.data = header;
    lookup.tag = next_tag;
    next_tag = next_tag + 32'h0001_0003;
    lookup.expected = expected_result(header, lookup.tag, known);
    if (!known)
      fail("bench looks up an entry that it never wrote");
    send_queue.push_back(lookup);
  endtask

  // results are judged once both resets have acted
  always @(negedge clk) begin
    if (!result_checks) begin
      hdr_valid = 0;
    end else if (res_valid === 1'b1) begin
      if (result_queue.size() == 0) begin
        fail($sformatf("result %h without a header", res_data));
      end else begin
        lookup_t lookup;
        lookup = result_queue.pop_front();
        result_count++;
        if (cycle != lookup.edge_number + LATENCY)
          fail($sformatf("result of tag %h after edge %0d, expected after edge %0d", lookup.tag, cycle,
                         lookup.edge_number + LATENCY));
        if (res_data !== lookup.expected)
          fail($sformatf("tag %h: result %h, expected %h", lookup.tag, res_data, lookup.expected));
      end
    end else if (res_valid !== 1'b0) begin
      fail("res_valid is unknown");
    end
    if (result_queue.size() > 0 && cycle > result_queue[0].edge_number + LATENCY) begin
      fail($sformatf("no result for tag %h", result_queue[0].tag));
      void'(result_queue.pop_front());
    end
    if (send_queue.size() > 0) begin
      lookup_t lookup;
      lookup = send_queue.pop_front();
      lookup.edge_number = cycle + 1;
      hdr_valid = 1;
      hdr_data = lookup.data;
      hdr_tag = lookup.tag;
      result_queue.push_back(lookup);
    end else begin
      hdr_valid = 0;
    end
  end

  task automatic drain();
    while (send_queue.size() > 0 || result_queue.size() > 0)
      @(negedge clk);
    repeat (2)
      @(negedge clk);
  endtask

  task automatic bring_up();
    rst_n = 0;
    axi_aresetn = 0;
    hdr_valid = 0;
    hdr_data = 0;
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
    repeat (16)
      @(negedge clk);
    axi_aresetn = 1;
    repeat (2)
      @(negedge clk);
    rst_n = 1;
    repeat (8)
      @(negedge clk);
    label_base = 0;
    lookup_enable = 0;
    result_checks = 1;
  endtask

  task automatic set_control(input bit enable);
    write32(16'h0000, {31'd0, enable}, 4'hF);
    lookup_enable = enable;
  endtask

  task automatic set_label_base(input logic [19:0] base);
    write32(16'h0004, {12'd0, base}, 4'hF);
    label_base = base;
  endtask

  // +test=idle_payload
  // write skews in ctl_clk cycles: {address delay, data delay}
  int skews[7][2] = '{'{0, 0}, '{0, 1}, '{0, 3}, '{1, 0}, '{3, 0}, '{2, 2}, '{1, 2}};

  task automatic expect_read32(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read32(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic expect_read64(input logic [15:0] address, input logic [63:0] expected, input string what);
    logic [63:0] value;
    read64(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  task automatic test_idle_payload();
    logic [31:0] interval;
    int checks;
    checks = 0;
    // control registers, byte by byte
    interval = 32'h0000_0400;
    foreach (skews[k]) begin
      logic [19:0] base;
      logic [31:0] data;
      logic [3:0] strobe;
      base = $urandom;
      write32(16'h0004, {12'($urandom), base}, 4'hF, skews[k][0], skews[k][1]);
      expect_read32(16'h0004, {12'd0, base}, "LABEL_BASE");
      data = $urandom;
      strobe = 4'(k % 3 + 1);
      write32(16'h0008, data, strobe, skews[k][0], skews[k][1]);
      for (int i = 0; i < 2; i++)
        if (strobe[i])
          interval[8*i +: 8] = data[8*i +: 8];
      expect_read32(16'h0008, {16'd0, interval[15:0]}, "SWEEP_INTERVAL");
      write32(16'h0000, {30'($urandom), 1'b0, 1'(k % 2)}, 4'hF, skews[k][0], skews[k][1]);
      expect_read32(16'h0000, {31'd0, 1'(k % 2)}, "CTRL");
      checks += 3;
    end
    set_control(0);
    // table entries, each written in every skew and read back whole
    foreach (skews[k]) begin
      logic [63:0] value;
      int index;
      index = $urandom % 512;
      value = {$urandom, $urandom};
      write_label(index, value, skews[k][0], skews[k][1]);
      expect_read64(16'h1000 + 16'(8 * index), value, $sformatf("label entry %0d", index));
      index = $urandom % 128;
      value = {$urandom, $urandom};
      write_group(index, value, skews[k][0], skews[k][1]);
      expect_read64(16'h2000 + 16'(8 * index), value, $sformatf("group entry %0d", index));
      index = $urandom % 256;
      value = {$urandom, $urandom};
      write_path(index, value, skews[k][0], skews[k][1]);
      expect_read64(16'h3000 + 16'(8 * index), value, $sformatf("path entry %0d", index));
      index = $urandom % 512;
      value = {$urandom, $urandom};
      write_bucket_word(index, value, 8'hFF, skews[k][0], skews[k][1]);
      expect_read64(16'h4000 + 16'(8 * index), value, $sformatf("bucket word %0d", index));
      // then some bytes of it
      begin
        logic [63:0] update;
        logic [7:0] strobe;
        logic [63:0] mask;
        update = {$urandom, $urandom};
        strobe = 8'($urandom) | 8'h11;
        mask = byte_mask(strobe);
        write_bucket_word(index, update, strobe, skews[k][1], skews[k][0]);
        expect_read64(16'h4000 + 16'(8 * index), (value & ~mask) | (update & mask),
                      $sformatf("bucket word %0d, strobes %b", index, strobe));
      end
      checks += 5;
    end
    $display("idle_payload: %0d writes read back", checks);
  endtask

  // +test=boundaries
  // The key of a flow with an entropy label is that label alone (specification, section Lookup
  // function), so hash A is affine in the label's 20 bits. This solves for a label whose hash A is
  // the target; the caller checks the result.
  function automatic logic [19:0] entropy_for_hash(input logic [1023:0] flow, input logic [15:0] target);
    logic [31:0] word;
    logic [31:0] hashes;
    logic [15:0] zero_hash;
    logic [15:0] vectors[20];
    logic [19:0] labels[20];
    int pivot_bit[20];
    int rank;
    logic [15:0] rest;
    logic [19:0] label;
    word = header_word(flow, 2);
    hashes = header_hashes(put_word(flow, 2, {20'd0, word[11:0]}));
    zero_hash = hashes[15:0];
    for (int i = 0; i < 20; i++) begin
      hashes = header_hashes(put_word(flow, 2, {20'd1 << i, word[11:0]}));
      vectors[i] = hashes[15:0] ^ zero_hash;
      labels[i] = 20'd1 << i;
    end
    rank = 0;
    for (int b = 15; b >= 0; b--) begin
      int found;
      found = -1;
      for (int k = rank; k < 20; k++)
        if (found < 0 && vectors[k][b])
          found = k;
      if (found >= 0) begin
        logic [15:0] swap_vector;
        logic [19:0] swap_label;
        swap_vector = vectors[found];
        swap_label = labels[found];
        vectors[found] = vectors[rank];
        labels[found] = labels[rank];
        vectors[rank] = swap_vector;
        labels[rank] = swap_label;
        for (int k = 0; k < 20; k++)
          if (k != rank && vectors[k][b]) begin
            vectors[k] = vectors[k] ^ vectors[rank];
            labels[k] = labels[k] ^ labels[rank];
          end
        pivot_bit[rank] = b;
        rank++;
      end
    end
    rest = target ^ zero_hash;
    label = 0;
    for (int p = 0; p < rank; p++)
      if (rest[pivot_bit[p]]) begin
        rest = rest ^ vectors[p];
        label = label ^ labels[p];
      end
    return label;
  endfunction

  // an ELI flow (top label, ELI, entropy label, bottom label, IPv4) to this label offset with hash A as given
  task automatic flow_with_hash(input int label_offset, input logic [15:0] target, output logic [1023:0] flow);
    logic [31:0] word;
    logic [31:0] hashes;
    flow = ipv4_flow(BASE + 20'(label_offset), 4, 1, 8'd6);
    word = header_word(flow, 2);
    flow = put_word(flow, 2, {entropy_for_hash(flow, target), word[11:0]});
    hashes = header_hashes(flow);
    if (hashes[15:0] !== target)
      fail($sformatf("bench found no entropy label for hash A %h", target));
  endtask

  // The point is (hash A x total) >> 16. For a total T and a boundary S, hash floor((S x 2^16 - 1) / T)
  // gives the largest product below S x 2^16, so point S - 1 and the member before the boundary, and the
  // next hash gives point S and the member after it. For each total, one boundary is placed where the
  // product comes closest below S x 2^16 and one where it comes closest above, so that a product a few
  // units off moves the point to the other member. The totals take every value of each octal digit of
  // the 9-bit total, and include 292 (4 in every digit) and 504, the largest.
  localparam int BOUNDARY_LABEL = 500;
  localparam int BOUNDARY_GROUP = 100;
  localparam int PATHS = 16;

  task automatic test_boundaries();
    int totals[22] = '{2, 3, 4, 5, 6, 7, 9, 17, 25, 33, 41, 49, 57, 65, 129, 193, 257, 321, 385, 449, 292, 504};
    int cases;
    int closest[2];
    set_label_base(BASE);
    // paths 0 to 15, each with a next hop of its own and a region of one bucket, bucket p
    for (int p = 0; p < PATHS; p++) begin
      logic [63:0] entry;
      entry = {$urandom, $urandom};
      entry[0] = 1;
      entry[20:1] = 20'h01000 * 20'(p + 1) + 20'($urandom % 4096);
      entry[31:21] = 11'(p);
      entry[35:32] = 0;
      write_path(p, entry);
    end
    // members and pending members of random value, with activity and pending valid 0
    for (int word = 0; word < 4; word++) begin
      logic [63:0] buckets;
      for (int slot = 0; slot < 4; slot++)
        buckets[16*slot +: 16] = {1'b0, 7'($urandom), 1'b0, 7'($urandom)};
      write_bucket_word(word, buckets, 8'hFF);
    end
    begin
      logic [63:0] entry;
      entry = {$urandom, $urandom};
      entry[0] = 1;
      entry[7:1] = 7'(BOUNDARY_GROUP);
      write_label(BOUNDARY_LABEL, entry);
    end
    set_control(1);
    cases = 0;
    closest[0] = PATHS;
    closest[1] = PATHS;
    foreach (totals[t]) begin
      int total;
      int chosen[2];
      total = totals[t];
      // side 0: the product closest below the boundary; side 1: closest above it
      for (int side = 0; side < 2; side++) begin
        longint best_gap;
        chosen[side] = -1;
        best_gap = -1;
        for (int boundary = 1; boundary < total; boundary++) begin
          longint below;
          longint gap;
          if ((boundary + 62) / 63 + (total - boundary + 62) / 63 > 8)
            continue;
          below = (longint'(boundary) * 65536 - 1) / total;
          gap = longint'(boundary) * 65536 - below * total;
          if (side == 1)
            gap = total - gap;
          if (best_gap < 0 || gap < best_gap) begin
            best_gap = gap;
            chosen[side] = boundary;
          end
        end
        if (chosen[side] < 0)
          fail($sformatf("bench found no boundary for total %0d", total));
        else if (best_gap < closest[side])
          closest[side] = int'(best_gap);
      end
      for (int side = 0; side < 2; side++) begin
        int boundary;
        int first_count;
        int second_count;
        logic [63:0] entry;
        int path_base;
        logic [15:0] below;
        logic [1023:0] flow_below;
        logic [1023:0] flow_above;
        logic [95:0] result_below;
        logic [95:0] result_above;
        bit known;
        boundary = chosen[side];
        if (boundary < 0 || (side == 1 && boundary == chosen[0]))
          continue;
        first_count = (boundary + 62) / 63;
        second_count = (total - boundary + 62) / 63;
        path_base = cases % (PATHS - 7);
        entry = {$urandom, $urandom};
        entry[0] = 1;
        entry[8:1] = 8'(path_base);
        for (int i = 0; i < 8; i++)
          entry[9 + 6*i +: 6] = 0;
        for (int i = 0; i < first_count; i++)
          entry[9 + 6*i +: 6] = 6'(boundary / first_count + (i < boundary % first_count ? 1 : 0));
        for (int i = 0; i < second_count; i++)
          entry[9 + 6*(first_count + i) +: 6] = 6'((total - boundary) / second_count
                                                   + (i < (total - boundary) % second_count ? 1 : 0));
        write_group(BOUNDARY_GROUP, entry);
        below = 16'((longint'(boundary) * 65536 - 1) / total);
        flow_with_hash(BOUNDARY_LABEL, below, flow_below);
        flow_with_hash(BOUNDARY_LABEL, below + 16'd1, flow_above);
        // the two lookups must reach the two members either side of the boundary
        result_below = expected_result(flow_below, 0, known);
        result_above = expected_result(flow_above, 0, known);
        if (result_below[31:12] !== path_table[path_base + first_count - 1][20:1]
            || result_above[31:12] !== path_table[path_base + first_count][20:1])
          fail($sformatf("bench boundary case of total %0d at %0d does not reach members %0d and %0d", total,
                         boundary, first_count - 1, first_count));
        send(flow_below);
        send(flow_above);
        drain();
        cases++;
      end
    end
    $display("boundaries: %0d member boundaries, products as close as %0d below and %0d above", cases,
             closest[0], closest[1]);
  endtask

  initial begin
    error_count = 0;
    result_count = 0;
    result_checks = 0;
    next_tag = 32'h5100_0000;
    ctl_clken = 0;
    for (int i = 0; i < 512; i++)
      label_known[i] = 0;
    for (int i = 0; i < 128; i++)
      group_known[i] = 0;
    for (int i = 0; i < 256; i++)
      path_known[i] = 0;
    for (int i = 0; i < 2048; i++)
      bucket_known[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    bring_up();
    if (test_name == "boundaries")
      test_boundaries();
    else if (test_name == "idle_payload")
      test_idle_payload();
    else
      fail($sformatf("unknown test '%s'", test_name));
    drain();
    $display("%0d results checked", result_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
