--- a/rtl/result_output.v
+++ b/rtl/result_output.v
@@ -14,6 +14,7 @@
 );
 
 localparam REASON_NONE = 3'd0;
+localparam REASON_DISCARD = 3'd7;
 
 // tag from cycle 0, hashes from cycle 5, path state from cycle 10, all to cycle 14
 reg  [447:0] tag_line;
@@ -49,6 +50,8 @@
 wire [2:0]  reason_14 = reason_line[11:9];
 wire [19:0] next_hop_14 = next_hop_line[79:60];
 wire        forward = reason_14 == REASON_NONE;
+wire        discard = forward && next_hop_14 == 20'd0;
+wire        send = forward && !discard;
 reg         assembled_valid;
 reg  [95:0] assembled;
 
@@ -63,10 +66,10 @@
     assembled[95:64] <= tag_14;
     assembled[63:48] <= hash_b_14;
     assembled[47:32] <= hash_a_14;
-    assembled[31:12] <= forward ? next_hop_14 : 20'd0;
-    assembled[11:4] <= forward ? {1'b0, bucket_member} : 8'd0;
-    assembled[3:1] <= reason_14;
-    assembled[0] <= !forward;
+    assembled[31:12] <= send ? next_hop_14 : 20'd0;
+    assembled[11:4] <= send ? {1'b0, bucket_member} : 8'd0;
+    assembled[3:1] <= discard ? REASON_DISCARD : reason_14;
+    assembled[0] <= !send;
 end
 
 // output register, cycle 16
--- a/model/insch_ecmp_model.py
+++ b/model/insch_ecmp_model.py
@@ -20,6 +20,7 @@
 DROP_GROUP_INVALID = 4
 DROP_ZERO_WEIGHT = 5
 DROP_PATH_INVALID = 6
+DROP_DISCARD = 7
 
 CTRL = 0x0000
 LABEL_BASE = 0x0004
@@ -186,18 +187,27 @@
     result["member"] = (word >> (16 * slot)) & 0x7F
     if touch:
         tables["bucket"][word_number] = word | (1 << (16 * slot + 7))
+    result["reason"] = assembled_reason(result)
     return result, word_number
 
 
+def assembled_reason(result):
+    """Drop reason after result assembly, which turns a forwarded lookup on next-hop index 0 into a discard."""
+    if "discard" not in FAULTS and result["reason"] == DROP_NONE and result["next_hop"] == 0:
+        return DROP_DISCARD
+    return result["reason"]
+
+
 def pack_result(result):
-    dropped = result["reason"] != DROP_NONE
+    reason = assembled_reason(result)
+    dropped = reason != DROP_NONE
     value = result["tag"] << 64
     value |= result["hash_b"] << 48
     value |= result["hash_a"] << 32
     if not dropped:
         value |= result["next_hop"] << 12
         value |= result["member"] << 4
-    value |= result["reason"] << 1
+    value |= reason << 1
     value |= int(dropped)
     return value
 
@@ -774,6 +784,24 @@
     check("forwarded result", data, expected)
     check("activity written", bench.read(0x4000 + 8 * 4), (OKAY, 0x0083))
 
+    # discard route on a cleared bucket, then an invalid path entry with next-hop index 0
+    bench.write(CTRL, 0)
+    bench.write64(0x4000 + 8 * 4, 0x0003)
+    bench.write64(0x3000 + 8 * 10, 1 | (0x10 << 21))
+    bench.write(CTRL, 1)
+    start = len(bench.results)
+    bench.header(packet, 0x2A)
+    bench.cycle(20)
+    expected = (0x2A << 64) | (hash_b << 48) | (hash_a << 32) | (DROP_DISCARD << 1) | 1
+    check("discard route", bench.results[start][1], expected)
+    check("discard route activity", bench.read(0x4000 + 8 * 4), (OKAY, 0x0083))
+    bench.write64(0x3000 + 8 * 10, 0x10 << 21)
+    start = len(bench.results)
+    bench.header(packet, 0x2B)
+    bench.cycle(20)
+    check("invalid path before discard", bench.results[start][1] & 0xF, (DROP_PATH_INVALID << 1) | 1)
+    bench.write64(0x3000 + 8 * 10, 1 | (0xABCDE << 1) | (0x10 << 21))
+
     group_zero = group & ~(0x3F << 9)
     bench.write64(0x2000 + 8 * 5, group_zero)
     start = len(bench.results)
@@ -840,7 +868,7 @@
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--selftest", action="store_true")
-    parser.add_argument("--fault", action="append", default=[], choices=["dr1"],
+    parser.add_argument("--fault", action="append", default=[], choices=["dr1", "discard"],
                         help="break one rule to see the self-test fail")
     arguments = parser.parse_args()
     FAULTS.update(arguments.fault)
--- a/tb/insch_ecmp_reference.sv
+++ b/tb/insch_ecmp_reference.sv
@@ -3,6 +3,7 @@
   localparam int LABEL_DEPTH = 16;
   localparam logic [31:0] POLY_A = 32'h04C11DB7;
   localparam logic [31:0] POLY_B = 32'h1EDC6F41;
+  localparam logic [2:0] REASON_DISCARD = 3'd7;
 
   // the functions live in a class, so that a simulator calls them rather than expanding them at every use
   class reference;
--- a/tb/insch_ecmp_tb.sv
+++ b/tb/insch_ecmp_tb.sv
@@ -313,6 +313,7 @@
     int bucket;
     int path;
     logic [15:0] bucket_field;
+    bit bucket_read;
     bit forwarded;
   } lookup_t;
 
@@ -348,6 +349,7 @@
     logic [2:0] reason;
 
     lookup.forwarded = 0;
+    lookup.bucket_read = 0;
     lookup.bucket = -1;
     lookup.path = -1;
     lookup.bucket_field = 0;
@@ -399,8 +401,14 @@
             lookup.bucket = (path_entry[31:21] + (hashes[31:16] & mask)) % 2048;
             word = entry_value(TABLE_BUCKET, bucket_word_index(lookup.bucket));
             lookup.bucket_field = word[16*bucket_slot(lookup.bucket) +: 16];
-            lookup.forwarded = 1;
-            lookup.result[31:12] = path_entry[20:1];
+            lookup.bucket_read = 1;
+            // a discard route is decided in result assembly, after the bucket access
+            if (path_entry[20:1] == 20'd0)
+              reason = REASON_DISCARD;
+            else begin
+              lookup.forwarded = 1;
+              lookup.result[31:12] = path_entry[20:1];
+            end
           end
         end
       end
@@ -423,6 +431,7 @@
   longint latency_seen_min;
   longint latency_seen_max;
   longint move_count;
+  longint discard_count;
 
   function automatic bit survived(input longint edge_number);
     for (longint e = edge_number; e < edge_number + LATENCY; e++)
@@ -524,14 +533,17 @@
         fail($sformatf("header edge %0d saw the old entry of table %0d index %0d after a newer header saw the new one",
                        record.edge_number, transitions[relevant[0]].table_id, transitions[relevant[0]].index));
     end
-    if (best.forwarded) begin
+    if (best.bucket_read) begin
       int word;
       int slot;
       logic [63:0] value;
       word = bucket_word_index(best.bucket);
       slot = bucket_slot(best.bucket);
       value = bucket_table[word];
-      if (bucket_learn[best.bucket] && !bucket_known[best.bucket]) begin
+      // a discard route shows no member, so only its activity is modelled
+      if (!best.forwarded)
+        discard_count++;
+      else if (bucket_learn[best.bucket] && !bucket_known[best.bucket]) begin
         value[16*slot +: 7] = res_data[10:4];
         value[16*slot + 15] = 1'b0;
         bucket_known[best.bucket] = 1;
@@ -1506,6 +1518,10 @@
   localparam int OFFSET_INVALID_GROUP = 6;
   localparam int OFFSET_ZERO_WEIGHTS = 7;
   localparam int OFFSET_INVALID_PATH = 8;
+  localparam int OFFSET_DISCARD = 40;
+  localparam int OFFSET_DISCARD_MIXED = 41;
+  int discard_drop_offsets[4] = '{42, 43, 44, 45};
+  localparam int DISCARD_REGION = 1024;
 
   // a random window whose top label misses the local range of every base in use, so that no unwritten entry is read
   function automatic logic [1023:0] foreign_window();
@@ -1518,7 +1534,7 @@
     return put_word(h, 0, word);
   endfunction
 
-  task automatic write_bucket_words(input int first_bucket, input int last_bucket);
+  task automatic write_bucket_words(input int first_bucket, input int last_bucket, input bit pending = 0);
     int words[$];
     bit listed [512];
     for (int i = 0; i < 512; i++)
@@ -1530,8 +1546,14 @@
         words.push_back(word);
       listed[word] = 1;
     end
-    foreach (words[i])
-      write64(bucket_address(words[i]), {random_bucket(), random_bucket(), random_bucket(), random_bucket()}, 8'hFF);
+    foreach (words[i]) begin
+      logic [63:0] value;
+      value = {random_bucket(), random_bucket(), random_bucket(), random_bucket()};
+      if (pending)
+        for (int slot = 0; slot < 4; slot++)
+          value[16*slot + 8 +: 8] = {1'b1, value[16*slot +: 7] ^ 7'(1 + $urandom % 127)};
+      write64(bucket_address(words[i]), value, 8'hFF);
+    end
   endtask
 
   task automatic setup_standard_tables();
@@ -2530,7 +2552,14 @@
     longint start_edge;
     longint end_edge;
     longint counted;
+    int discard_paths[4] = '{3, 15, 21, 46};
     setup_standard_tables();
+
+    // discard routes on bucket regions of their own, whose buckets all wait with a pending member
+    foreach (discard_paths[i]) begin
+      write64(path_address(discard_paths[i]), path_entry(1, 20'd0, DISCARD_REGION + 16 * i, 2), 8'hFF);
+      write_bucket_words(DISCARD_REGION + 16 * i, DISCARD_REGION + 16 * i + 3, 1);
+    end
     write32(16'h0008, 16);
     program_control(2'b11);
     build_standard_pool(192);
@@ -2545,7 +2574,7 @@
           logic [63:0] value;
           step(400);
           read64(group_address(i), value, EXPECT_ANY);
-          write64(path_address(8 * i + 1), path_entry(1, $urandom, $urandom % 240, $urandom % 5), 8'hFF);
+          write64(path_address(8 * i + 1), path_entry(1, i % 2 ? 20'd0 : $urandom, $urandom % 240, $urandom % 5), 8'hFF);
         end
       end
     join
@@ -2559,6 +2588,200 @@
       fail($sformatf("latency varied from %0d to %0d", latency_seen_min, latency_seen_max));
     if (counted != end_edge - start_edge)
       fail($sformatf("%0d results in %0d cycles of full-rate traffic", counted, end_edge - start_edge));
+
+    // a discard lookup sets activity, so no bucket that its flows kept using has moved
+    $display("discard routes %0d", discard_count);
+    if (discard_count == 0)
+      fail("no discard route in the workload");
+    foreach (discard_paths[i])
+      for (int b = 0; b < 4; b++) begin
+        logic [63:0] value;
+        read64(bucket_address(bucket_word_index(DISCARD_REGION + 16 * i + b)), value);
+      end
+  endtask
+
+  // discard routes: valid path entries with next-hop index 0, and earlier drops that lead to them
+  task automatic setup_discard_tables();
+    program_control(2'b00);
+    setup_standard_tables();
+    write64(label_address(OFFSET_DISCARD), label_entry(1, 40), 8'hFF);
+    write64(label_address(OFFSET_DISCARD_MIXED), label_entry(1, 41), 8'hFF);
+    write64(label_address(discard_drop_offsets[0]), label_entry(0, 40), 8'hFF);
+    write64(label_address(discard_drop_offsets[1]), label_entry(1, 42), 8'hFF);
+    write64(label_address(discard_drop_offsets[2]), label_entry(1, 43), 8'hFF);
+    write64(label_address(discard_drop_offsets[3]), label_entry(1, 44), 8'hFF);
+    write64(group_address(40), group_entry(1, 120, '{1, 0, 0, 0, 0, 0, 0, 0}), 8'hFF);
+    write64(group_address(41), group_entry(1, 126, '{1, 1, 1, 1, 0, 0, 0, 0}), 8'hFF);
+    write64(group_address(42), group_entry(0, 120, '{1, 0, 0, 0, 0, 0, 0, 0}), 8'hFF);
+    write64(group_address(43), group_entry(1, 120, '{0, 0, 0, 0, 0, 0, 0, 0}), 8'hFF);
+    write64(group_address(44), group_entry(1, 130, '{1, 0, 0, 0, 0, 0, 0, 0}), 8'hFF);
+
+    // paths 126 and 128 discard, 127 and 129 forward, one pair in each path macro
+    write64(path_address(120), path_entry(1, 20'd0, DISCARD_REGION, 2), 8'hFF);
+    for (int p = 126; p < 130; p++)
+      write64(path_address(p), path_entry(1, p % 2 ? 20'($urandom) | 20'd1 : 20'd0, DISCARD_REGION + 16 * (p - 125), 2), 8'hFF);
+    write64(path_address(130), path_entry(0, 20'd0, DISCARD_REGION, 2), 8'hFF);
+    write_bucket_words(DISCARD_REGION, DISCARD_REGION + 16 * 5 - 1);
+  endtask
+
+  function automatic logic [1023:0] discard_flow();
+    logic [1023:0] flow;
+    if ($urandom % 2)
+      return random_flow(STANDARD_BASE + OFFSET_DISCARD);
+    do
+      flow = random_flow(STANDARD_BASE + OFFSET_DISCARD_MIXED);
+    while (!(flow_path(flow) inside {126, 128}));
+    return flow;
+  endfunction
+
+  task automatic test_discard_alone();
+    logic [1023:0] flow;
+    logic [63:0] value;
+    logic [31:0] data;
+    int word;
+    setup_discard_tables();
+
+    // one lookup at a time on a cleared bucket word: result and activity bit
+    for (int i = 0; i < 8; i++) begin
+      flow = discard_flow();
+      word = bucket_word_index(flow_bucket(flow));
+      program_control(2'b00);
+      write64(bucket_address(word), {random_bucket(), random_bucket(), random_bucket(), random_bucket()}, 8'hFF);
+      program_control(2'b01);
+      send(flow);
+      drain();
+      read64(bucket_address(word), value);
+    end
+
+    // back to back and with gaps, among forwarded lookups
+    build_standard_pool(16);
+    for (int i = 0; i < 8; i++)
+      flow_pool.push_back(discard_flow());
+    for (int i = 0; i < 24; i++)
+      flow_pool.push_back(random_flow(STANDARD_BASE + OFFSET_DISCARD_MIXED));
+    traffic_rate = 100;
+    step(400);
+    traffic_rate = 40;
+    step(400);
+    traffic_rate = 0;
+    drain();
+    for (int index = bucket_word_index(DISCARD_REGION); index < bucket_word_index(DISCARD_REGION + 16 * 5); index++)
+      read64(bucket_address(index), value);
+
+    // a discard lookup reads every macro, so under one such flow at full rate only its own words are served
+    flow = random_flow(STANDARD_BASE + OFFSET_DISCARD);
+    word = bucket_word_index(flow_bucket(flow));
+    flow_pool.delete();
+    flow_pool.push_back(flow);
+    traffic_rate = 100;
+    step(30);
+    read64(label_address(OFFSET_DISCARD), value);
+    read32(label_address(OFFSET_DISCARD + 1), data, EXPECT_SLVERR);
+    read64(group_address(40), value);
+    read32(group_address(41), data, EXPECT_SLVERR);
+    read64(path_address(120), value);
+    read32(path_address(121), data, EXPECT_SLVERR);
+    read64(bucket_address(word), value);
+    if (value[16*bucket_slot(flow_bucket(flow)) + 7] !== 1'b1)
+      fail("activity bit of a bucket under discard lookups reads clear");
+    read32(bucket_address(word ^ 4), data, EXPECT_SLVERR);
+    traffic_rate = 0;
+    drain();
+  endtask
+
+  task automatic test_discard_priority();
+    logic [1023:0] first;
+    logic [1023:0] second;
+    setup_discard_tables();
+
+    // lookups disabled, then the enable changed under discard traffic
+    for (int i = 0; i < 16; i++)
+      send(discard_flow());
+    drain();
+    flow_pool.delete();
+    for (int i = 0; i < 8; i++)
+      flow_pool.push_back(discard_flow());
+    traffic_rate = 100;
+    program_control(2'b01);
+    step(24);
+    program_control(2'b00);
+    step(24);
+    traffic_rate = 0;
+    drain();
+    program_control(2'b01);
+
+    // reasons 2 to 6 next to a discard route, back to back in both orders, then with gaps
+    for (int round = 0; round < 8; round++)
+      for (int reason = 2; reason <= 6; reason++) begin
+        first = discard_flow();
+        second = random_flow(reason == 2 ? STANDARD_BASE + 512 + $urandom % 1024 : STANDARD_BASE + discard_drop_offsets[reason - 3]);
+        if (round % 2) begin
+          send(second);
+          send(first);
+        end else begin
+          send(first);
+          send(second);
+        end
+        if (round >= 6)
+          step(2 + $urandom % 4);
+      end
+    drain();
+
+    // the discard label just below a moved local range, next to one inside it
+    program_control(2'b01, STANDARD_BASE + OFFSET_DISCARD + 1);
+    for (int i = 0; i < 8; i++) begin
+      send(random_flow(STANDARD_BASE + OFFSET_DISCARD));
+      send(random_flow(STANDARD_BASE + OFFSET_DISCARD + 1 + OFFSET_DISCARD));
+    end
+    drain();
+    program_control(2'b01);
+  endtask
+
+  task automatic test_discard_reset();
+    logic [1023:0] flow;
+    logic [63:0] value;
+    int word;
+    setup_discard_tables();
+    program_control(2'b01);
+    flow_pool.delete();
+    for (int i = 0; i < 24; i++)
+      flow_pool.push_back(i % 3 == 2 ? random_flow(STANDARD_BASE + lsp_offsets[i % 8]) : discard_flow());
+
+    // discard lookups in every stage when rst_n falls, and from the first edge after it rises
+    traffic_rate = 100;
+    for (int i = 0; i < 6; i++) begin
+      step(20 + $urandom % 20);
+      core_reset(CORE_RESET_CYCLES + i % 3);
+    end
+    step(LATENCY);
+    traffic_rate = 0;
+    drain();
+
+    // a lone discard lookup at the first edge after rst_n rises sets its bucket's activity bit
+    for (int i = 0; i < 2; i++) begin
+      flow = discard_flow();
+      word = bucket_word_index(flow_bucket(flow));
+      program_control(2'b00);
+      write64(bucket_address(word), {random_bucket(), random_bucket(), random_bucket(), random_bucket()}, 8'hFF);
+      program_control(2'b01);
+      step(i);
+      rst_n = 0;
+      sweep_stop_edge = cycle;
+      step(CORE_RESET_CYCLES - 1);
+      hold_flow = flow;
+      hold_first_edge = cycle + 2;
+      hold_last_edge = cycle + 2;
+      step();
+      rst_n = 1;
+      model_core_reset();
+      // nothing was in flight and the sweep is off, so the reset left the word as written
+      for (int slot = 0; slot < 4; slot++)
+        activity_known[word_bucket(word, slot)] = !sweep_possible;
+      drain();
+      hold_first_edge = NEVER;
+      hold_last_edge = -1;
+      read64(bucket_address(word), value);
+    end
   endtask
 
   task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input int expect_response = EXPECT_OKAY);
@@ -2965,9 +3188,23 @@
     end
   end
 
+  // discard_route runs the three parts in turn
+  initial begin
+    wait (test_started);
+    if (test_name inside {"discard_route", "discard_alone"})
+      test_discard_alone();
+    if (test_name inside {"discard_route", "discard_priority"})
+      test_discard_priority();
+    if (test_name inside {"discard_route", "discard_reset"})
+      test_discard_reset();
+    if (test_name inside {"discard_route", "discard_alone", "discard_priority", "discard_reset"})
+      test_finished = 1;
+  end
+
   initial begin
     wait (test_started);
-    if (!(test_name inside {"headers", "weights", "sweep", "table_race", "reset_core", "reset_axi", "reset_both", "clock_phase", "workload", "registers", "random"})) begin
+    if (!(test_name inside {"headers", "weights", "sweep", "table_race", "reset_core", "reset_axi", "reset_both", "clock_phase", "workload", "registers", "random",
+                            "discard_route", "discard_alone", "discard_priority", "discard_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_finished = 1;
     end
@@ -2997,6 +3234,7 @@
     latency_seen_min = 1000;
     latency_seen_max = 0;
     move_count = 0;
+    discard_count = 0;
     transfer_count = 0;
     slverr_count = 0;
     last_core_reset_edge = 0;
