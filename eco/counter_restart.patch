Counter restart after a write, the change after release 1.1: a write to a counter
restarts it at the events of its own core cycle (rtl/top/dpf_config.sv), and the
testbench's model and its counters run (tb/, designs/dpf_top.json).

diff --git a/designs/dpf_top.json b/designs/dpf_top.json
index fabc6eb..c15ffb2 100644
--- a/designs/dpf_top.json
+++ b/designs/dpf_top.json
@@ -72,7 +72,8 @@
       "+test=ring +seed=1",
       "+test=framing +seed=1",
       "+test=config +seed=1",
-      "+test=resets +seed=1"
+      "+test=resets +seed=1",
+      "+test=counters +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/top/dpf_config.sv b/rtl/top/dpf_config.sv
index f611f56..70a9c2f 100644
--- a/rtl/top/dpf_config.sv
+++ b/rtl/top/dpf_config.sv
@@ -299,7 +299,9 @@ module dpf_config (
       if (!rst_core_n) begin
         counter_q[index] <= 16'd0;
       end else if (clear) begin
-        counter_q[index] <= 16'd0;
+        // A write restarts the count at the events of its own cycle, which a
+        // read in that cycle does not return, so that no event is lost.
+        counter_q[index] <= {13'd0, event_q[index]};
       end else if (sum[16]) begin
         counter_q[index] <= 16'hFFFF;
       end else begin
diff --git a/tb/dpf_model.sv b/tb/dpf_model.sv
index ffa1323..8623cc6 100644
--- a/tb/dpf_model.sv
+++ b/tb/dpf_model.sv
@@ -400,6 +400,22 @@ package dpf_model_pkg;
     endfunction
   endclass
 
+  // ==========================================================================
+  // Counter events near a write
+  // ==========================================================================
+
+  // The model counts an event up to COUNT_LEAD cycles before the design
+  // adds it, and a lane result, counted when its frame leaves, up to
+  // COUNT_LAG cycles after
+  localparam int COUNT_LEAD = 8;
+  localparam int COUNT_LAG  = 40;
+
+  typedef struct {
+    int          index;
+    longint      cycle;
+    int unsigned amount;
+  } count_event_t;
+
   // ==========================================================================
   // Engine model, stepped once per clk_core cycle with the pins of that cycle
   // ==========================================================================
@@ -419,6 +435,13 @@ package dpf_model_pkg;
     int unsigned  counter [COUNTERS];
     int unsigned  slack [COUNTERS];
     int unsigned  accepted_total;
+    longint       now;
+
+    // Counter writes under way, and the events counted near them
+    bit           clearing [COUNTERS];
+    int unsigned  clear_events [COUNTERS];
+    longint       clear_settle [COUNTERS];
+    count_event_t recent [$];
 
     // Framer
     bit           frame_open;
@@ -455,6 +478,7 @@ package dpf_model_pkg;
           cal[table_index * 512 + tower] = new();
         end
       end
+      now = 0;
       reset_assert();
     endfunction
 
@@ -472,6 +496,10 @@ package dpf_model_pkg;
       et_min      = new(1, ET_MIN_RESET);
       foreach (counter[i]) counter[i] = 0;
       foreach (slack[i]) slack[i] = 0;
+      foreach (clearing[i]) clearing[i] = 0;
+      foreach (clear_events[i]) clear_events[i] = 0;
+      foreach (clear_settle[i]) clear_settle[i] = -1;
+      recent.delete();
       frame_open  = 0;
       current     = null;
       frames.delete();
@@ -488,8 +516,18 @@ package dpf_model_pkg;
       beat_held = 0;
     endfunction
 
+    // Events shortly after a counter write go to the slack, since the
+    // design may have counted them before or after its restart
     function void count(int index, int amount = 1);
       int unsigned total;
+      if (amount == 0) return;
+      while (recent.size() > 0 && recent[0].cycle < now - COUNT_LEAD) void'(recent.pop_front());
+      recent.push_back('{index, now, amount});
+      if (clearing[index]) clear_events[index] += amount;
+      if (!clearing[index] && now <= clear_settle[index]) begin
+        slack[index] += amount;
+        return;
+      end
       total = counter[index] + amount;
       counter[index] = (total > 32'hFFFF) ? 32'hFFFF : total;
     endfunction
@@ -528,6 +566,7 @@ package dpf_model_pkg;
         ADDR_ET_MIN: et_min.write_begin(v, at);
         default: ;
       endcase
+      if (addr >= ADDR_COUNTERS && addr < ADDR_CAL) counter_write_begin(int'(addr - ADDR_COUNTERS) / 4, at);
       if (addr >= ADDR_CAL) cal[int'(addr - ADDR_CAL) / 4].write_begin(data, at);
     endfunction
 
@@ -543,7 +582,7 @@ package dpf_model_pkg;
         ADDR_ET_MIN: et_min.write_end(at);
         default: ;
       endcase
-      if (addr >= ADDR_COUNTERS && addr < ADDR_CAL) counter_cleared(int'(addr - ADDR_COUNTERS) / 4);
+      if (addr >= ADDR_COUNTERS && addr < ADDR_CAL) counter_restarted(int'(addr - ADDR_COUNTERS) / 4, at);
       if (addr >= ADDR_CAL) cal[int'(addr - ADDR_CAL) / 4].write_end(at);
     endfunction
 
@@ -568,6 +607,7 @@ package dpf_model_pkg;
         ADDR_ET_MIN: et_min.write_cancel();
         default: ;
       endcase
+      if (addr >= ADDR_COUNTERS && addr < ADDR_CAL) clearing[int'(addr - ADDR_COUNTERS) / 4] = 0;
       if (addr >= ADDR_CAL) cal[int'(addr - ADDR_CAL) / 4].write_cancel();
     endfunction
 
@@ -581,6 +621,7 @@ package dpf_model_pkg;
                       bit vtx_valid, bit vtx_last, int vtx_bx, logic [63:0] vtx_data);
       bit          handled;
       int unsigned accepted_before;
+      now     = cycle;
       handled = reset_pin && sync_second;
       if (!reset_pin) begin
         sync_first  = 0;
@@ -885,9 +926,24 @@ package dpf_model_pkg;
       return value >= counter[index] && value <= counter[index] + slack[index];
     endfunction
 
-    function void counter_cleared(int index);
-      counter[index] = 0;
-      slack[index]   = 0;
+    // A write restarts a counter at the events of the cycle in which the core
+    // performs it, some cycle of the transfer. Events counted from COUNT_LEAD
+    // cycles before the transfer to COUNT_LAG cycles after it may be in the
+    // count or not.
+    function void counter_write_begin(int index, longint at);
+      clearing[index]     = 1;
+      clear_events[index] = 0;
+      foreach (recent[i]) begin
+        if (recent[i].index == index && recent[i].cycle >= at - COUNT_LEAD) clear_events[index] += recent[i].amount;
+      end
+    endfunction
+
+    function void counter_restarted(int index, longint at);
+      counter[index]      = 0;
+      slack[index]        = clearing[index] ? clear_events[index] : 0;
+      clearing[index]     = 0;
+      clear_events[index] = 0;
+      clear_settle[index] = at + COUNT_LAG;
     endfunction
 
     // Result of one cluster as the lanes will give it, for building stimulus
diff --git a/tb/dpf_tb.sv b/tb/dpf_tb.sv
index 9ef6f12..95e80bf 100644
--- a/tb/dpf_tb.sv
+++ b/tb/dpf_tb.sv
@@ -20,6 +20,7 @@ module dpf_tb;
   int      seed           = 1;
   int      errors         = 0;
   bit      checking       = 0;
+  bit      keep_going     = 0;
 
   logic    clk_core       = 1'b0;
   logic    hclk           = 1'b0;
@@ -49,12 +50,29 @@ module dpf_tb;
     end
   end
 
-  // hclk starts off the clk_core edges
+  // hclk starts off the clk_core edges. In the counters test every second
+  // low phase is 1 ps short, so that two hclk periods last exactly three of
+  // clk_core and accesses launched at the same phase of both clocks start in
+  // the same core cycle. Its edges then stay 1.6 ns from those of clk_core.
   initial begin
-    #3.1;
+    int high_ps;
+    int low_ps [2];
+    bit locked;
+    #0;
+    locked  = (test_name == "counters");
+    high_ps = int'(HCLK_PERIOD_NS * 500.0);
+    low_ps  = '{high_ps, high_ps};
+    if (locked) begin
+      low_ps[1] = 3 * int'(core_period_ns * 1000.0) - 3 * high_ps;
+      #5.0;
+    end else begin
+      #3.1;
+    end
     forever begin
-      #(HCLK_PERIOD_NS / 2) hclk = 1'b1;
-      #(HCLK_PERIOD_NS / 2) hclk = 1'b0;
+      for (int half = 0; half < 2; half++) begin
+        #(low_ps[half] / 1000.0) hclk = 1'b1;
+        #(high_ps / 1000.0) hclk = 1'b0;
+      end
     end
   end
 
@@ -75,7 +93,7 @@ module dpf_tb;
     errors++;
     $display("BENCH FAIL %s (test %s seed %0d, core cycle %0d, hclk cycle %0d, %0t)",
              message, test_name, seed, cycle, hcycle, $time);
-    $error("%s", message);
+    if (!keep_going) $error("%s", message);
   endfunction
 
   // ==========================================================================
@@ -147,11 +165,16 @@ module dpf_tb;
   // Cluster and vertex stimulus, played one entry per clk_core cycle
   // ==========================================================================
 
-  // Inputs change at the falling edge, half a cycle from the sampling edge
+  // Inputs change at the falling edge, half a cycle from the sampling edge.
+  // The pop stays out of a conditional expression, where Verilator loses the
+  // last entry of a wide queue.
   pins_t schedule [$];
 
   always @(negedge clk_core) begin
-    pins <= (schedule.size() > 0) ? schedule.pop_front() : '0;
+    pins_t next;
+    next = '0;
+    if (schedule.size() > 0) next = schedule.pop_front();
+    pins <= next;
   end
 
   // Moves the stimulus plan into the schedule
@@ -902,6 +925,7 @@ module dpf_tb;
       "framing":  test_framing();
       "config":   test_config();
       "resets":   test_resets();
+      "counters": test_counters();
       default:    fail({"unknown test ", test_name});
     endcase
     drain();
diff --git a/tb/dpf_tests.svh b/tb/dpf_tests.svh
index 5c4ae98..0564382 100644
--- a/tb/dpf_tests.svh
+++ b/tb/dpf_tests.svh
@@ -1082,6 +1082,258 @@
     check_counters("config");
   endtask
 
+  // ==========================================================================
+  // counters: a write restarts a counter, and no event is lost or repeated
+  // ==========================================================================
+
+  // Cycles from the anchor of a timed access to the start of its transfer.
+  // A multiple of three keeps the phase between the clocks.
+  localparam int LAUNCH_DELAY = 24;
+
+  // One access launched at a fixed phase of both clocks, with the pins of the
+  // burst from 'offset' cycles after the anchor. Returns once every event of
+  // the burst has reached its counter.
+  task automatic timed_access(input bit write, input logic [15:0] addr, input pins_t burst [$],
+                              input int offset, output logic [31:0] rdata);
+    int        ticket;
+    response_t r;
+    settle();
+    wait_played();
+    do begin
+      @(posedge clk_core);
+      #1;
+    end while (cycle % 3 != 0);
+    repeat (offset) schedule.push_back('0);
+    foreach (burst[i]) schedule.push_back(burst[i]);
+    repeat (LAUNCH_DELAY) @(posedge clk_core);
+    #1;
+    post('{write, addr, $urandom, 3'd2, 0, 0, 0}, ticket);
+    collect(ticket, r);
+    if (r.error || r.aborted) fail($sformatf("timed %s of 0x%04h failed", write ? "write" : "read", addr));
+    rdata = r.rdata;
+    drain();
+    repeat (8) @(negedge clk_core);
+  endtask
+
+  // The burst crosses a read and then a write of one counter, both launched
+  // at the same phase. Every event must be in exactly one of them: in the
+  // value that the read returns or in the count that the write leaves. The
+  // read sees the whole burst at the first offset, none of it at the last,
+  // and every partial sum between, so each cycle of the burst falls once in
+  // the core cycle of the write.
+  task automatic clear_sweep(input int index, input pins_t burst [$], input int events [$],
+                             input int first, input int last);
+    logic [15:0] addr;
+    logic [31:0] held;
+    logic [31:0] value;
+    logic [31:0] written;
+    logic [31:0] left;
+    int          seen;
+    int          total;
+    int          previous;
+    int          partial [$];
+    bit          found [$];
+    string       name;
+    string       trace;
+    name  = COUNTER_NAME[index];
+    trace = "";
+    addr  = counter_addr(index);
+    total = 0;
+    partial.push_back(0);
+    foreach (events[i]) begin
+      total += events[i];
+      partial.push_back(total);
+    end
+    foreach (partial[i]) found.push_back(0);
+
+    reg_read(addr, held);
+    previous = total;
+    for (int offset = first; offset <= last; offset++) begin
+      int step;
+      timed_access(0, addr, burst, offset, value);
+      timed_access(1, addr, burst, offset, written);
+      reg_read(addr, left);
+      seen = int'(value) - int'(held);
+      step = -1;
+      foreach (partial[i]) if (partial[i] == seen) step = i;
+      trace = {trace, $sformatf(" %0d+%0d", seen, left)};
+      if (step < 0) begin
+        fail($sformatf("%s: with the burst at offset %0d the read saw %0d events, not a partial sum",
+                       name, offset, seen));
+      end else begin
+        found[step] = 1;
+      end
+      if (seen + int'(left) != total) begin
+        fail($sformatf("%s: burst at offset %0d: the read saw %0d events and the write left %0d, of %0d",
+                       name, offset, seen, left, total));
+      end
+      if (seen > previous) fail($sformatf("%s: the read saw more events at offset %0d than before", name, offset));
+      if (offset == first && seen != total) begin
+        fail($sformatf("%s: at the first offset, %0d, the read saw %0d of %0d events", name, offset, seen, total));
+      end
+      if (offset == last && seen != 0) begin
+        fail($sformatf("%s: at the last offset, %0d, the read saw %0d events", name, offset, seen));
+      end
+      previous = seen;
+      held     = left;
+    end
+    foreach (found[i]) begin
+      if (!found[i]) fail($sformatf("%s: no offset where the read saw %0d of %0d events", name, partial[i], total));
+    end
+    $display("%s: read and write at offsets %0d to %0d:%s", name, first, last, trace);
+  endtask
+
+  // DROPPED_CLUSTERS is filled to near 0xFFFF, and reads of a burst of four
+  // in one cycle find the offset at which the burst falls in the access's
+  // core cycle. There a read sees the count without the burst, the burst
+  // saturates it, and a write then leaves exactly the four events.
+  task automatic saturated_restart(input int first, input int last);
+    logic [15:0] addr;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          boundary;
+    int          fill;
+    pins_t       burst [$];
+    addr     = counter_addr(CNT_DROPPED_CLUSTERS);
+    burst    = '{'0};
+    burst[0].valid = 4'hF;
+    reg_write(addr, 32'h0);
+
+    // Fill, so that the reads end at 0xFFFF - 6
+    fill = 32'hFFFF - 6 - 4 * (last - first + 1);
+    stim.extend(fill / 4 + 1);
+    for (int c = 0; c < fill / 4; c++) stim.plan[c].valid = 4'hF;
+    stim.plan[fill / 4].valid = 4'((1 << (fill % 4)) - 1);
+    run_plan();
+    repeat (8) @(negedge clk_core);
+    reg_check(addr, 32'(fill), "fill");
+
+    expected = 32'(fill);
+    boundary = -1;
+    for (int offset = first; offset <= last; offset++) begin
+      timed_access(0, addr, burst, offset, value);
+      if (value == expected + 4) begin
+        if (boundary >= 0) fail($sformatf("near 0xFFFF: the read saw the burst again at offset %0d", offset));
+      end else if (value == expected) begin
+        if (boundary < 0) boundary = offset;
+      end else begin
+        fail($sformatf("near 0xFFFF: the read at offset %0d gave %0d, expected %0d or %0d", offset, value,
+                       expected, expected + 4));
+      end
+      expected += 4;
+    end
+    if (boundary <= first) begin
+      fail($sformatf("near 0xFFFF: no offset from %0d to %0d where the read stops seeing the burst", first, last));
+      return;
+    end
+
+    // The burst one cycle early is seen, and at the boundary it is not
+    timed_access(0, addr, burst, boundary - 1, value);
+    if (value != 32'hFFFF - 2) fail($sformatf("near 0xFFFF: read at offset %0d gave %0d, expected %0d", boundary - 1,
+                                              value, 32'hFFFF - 2));
+    timed_access(0, addr, burst, boundary, value);
+    if (value != 32'hFFFF - 2) fail($sformatf("near 0xFFFF: read at offset %0d gave %0d, expected %0d", boundary,
+                                              value, 32'hFFFF - 2));
+    reg_check(addr, 32'hFFFF, "saturated by the burst");
+    timed_access(1, addr, burst, boundary, value);
+    reg_check(addr, 32'd4, "write to a saturated counter in the burst's cycle");
+    $display("DROPPED_CLUSTERS: saturated, then a write in the cycle of four events at offset %0d", boundary);
+  endtask
+
+  task automatic test_counters();
+    pins_t       burst [$];
+    logic [95:0] invalid;
+    int          w [3] = '{0, 0, 0};
+    int          z [3] = '{10, 20, 30};
+    int          t [3] = '{1, 2, 3};
+
+    // Every case reports its own failure, so the run goes on after one
+    keep_going = 1;
+    load_calibration(4);
+    stim.make_probe();
+    enable_streams(4'hF);
+    clear_counters();
+    check_counters("cleared");
+
+    // A beat with vtx_last, so that the ring counts the beats after it
+    stim.extend(2);
+    stim.plan[0].vtx_valid = 1'b1;
+    stim.plan[0].vtx_last  = 1'b1;
+    run_plan();
+
+    // One event a cycle: a frame start, which reads an incomplete list and
+    // times out, then three starts in a row
+    burst = '{'0};
+    burst[0].start = 1'b1;
+    burst[0].bx    = 5'd3;
+    clear_sweep(CNT_FRAMES, burst, '{1}, 24, 29);
+    clear_sweep(CNT_INCOMPLETE_LISTS, burst, '{1}, 21, 26);
+    clear_sweep(CNT_FRAME_TIMEOUTS, burst, '{1}, 12, 17);
+    burst = '{'0, '0, '0};
+    foreach (burst[i]) begin
+      burst[i].start = 1'b1;
+      burst[i].bx    = 5'd4;
+    end
+    clear_sweep(CNT_EARLY_STARTS, burst, '{1, 1}, 22, 29);
+
+    // Dropped clusters, one to four in a cycle
+    burst = '{'0, '0, '0, '0};
+    foreach (burst[i]) burst[i].valid = 4'((2 << i) - 1);
+    clear_sweep(CNT_DROPPED_CLUSTERS, burst, '{1, 2, 3, 4}, 21, 30);
+
+    // Invalid fits four to one in a cycle, and candidates one to four
+    invalid = pack_cluster(stim.towers[1], 300, w, z, t);
+    burst = '{'0, '0, '0, '0, '0};
+    burst[0].start = 1'b1;
+    burst[0].bx    = 5'd6;
+    for (int i = 0; i < 4; i++) begin
+      burst[i + 1].valid = 4'((16 >> i) - 1);
+      for (int lane = 0; lane < 4; lane++) burst[i + 1].data[lane] = invalid;
+    end
+    clear_sweep(CNT_INVALID_FITS, burst, '{4, 3, 2, 1}, 0, 9);
+    for (int i = 0; i < 4; i++) begin
+      burst[i + 1].valid = 4'((2 << i) - 1);
+      for (int lane = 0; lane < 4; lane++) burst[i + 1].data[lane] = stim.probe;
+    end
+    clear_sweep(CNT_CANDIDATES, burst, '{1, 2, 3, 4}, 0, 9);
+
+    // Ring beats, with the read pointer at slot 6: two beats 20 slots ahead,
+    // two beats to a complete slot, and a ninth beat
+    burst = '{'0, '0};
+    foreach (burst[i]) begin
+      burst[i].vtx_valid = 1'b1;
+      burst[i].vtx_bx    = 5'd26;
+    end
+    clear_sweep(CNT_LATE_BEATS, burst, '{1, 1}, 23, 30);
+
+    // Slot 8 complete
+    stim.extend(2);
+    stim.plan[0].vtx_valid = 1'b1;
+    stim.plan[0].vtx_last  = 1'b1;
+    stim.plan[0].vtx_bx    = 5'd8;
+    run_plan();
+    foreach (burst[i]) burst[i].vtx_bx = 5'd8;
+    clear_sweep(CNT_OVERRUN_BEATS, burst, '{1, 1}, 23, 30);
+
+    // The ninth beat makes slot 7 bad, and two frames then empty it and
+    // leave the read pointer at slot 6
+    burst.delete();
+    for (int i = 0; i < 21; i++) burst.push_back('0);
+    for (int i = 0; i < 9; i++) begin
+      burst[i].vtx_valid = 1'b1;
+      burst[i].vtx_bx    = 5'd7;
+    end
+    burst[9].start  = 1'b1;
+    burst[9].bx     = 5'd10;
+    burst[20].start = 1'b1;
+    burst[20].bx    = 5'd6;
+    clear_sweep(CNT_OVERLONG_LISTS, burst, '{1}, 16, 21);
+
+    // A write to a saturated counter
+    saturated_restart(24, 30);
+    check_counters("counters");
+  endtask
+
   // ==========================================================================
   // resets: each reset alone and together, in traffic and in every cycle of
   // a transfer
