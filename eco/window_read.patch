diff --git a/rtl/density_unit.sv b/rtl/density_unit.sv
index 41375a0..c9f8355 100644
--- a/rtl/density_unit.sv
+++ b/rtl/density_unit.sv
@@ -223,7 +223,6 @@ module density_unit (
       stage6_valid <= 1'b0;
       result1_valid <= 1'b0;
       cut_read <= 1'b0;
-      window_read_taken <= 1'b0;
     end else begin
       stage4_valid <= request_valid;
       stage5_valid <= stage4_valid;
@@ -231,10 +230,15 @@ module density_unit (
       stage6_valid <= stage5_valid;
       result1_valid <= stage6_valid;
       cut_read <= stage6_valid;
-      window_read_taken <= window_valid & ~window_write;
     end
   end
 
+  // A window read that the bridge has accepted completes through a reset under it, since the bridge
+  // has already chosen to answer without an error.
+  always_ff @(posedge clk) begin
+    window_read_taken <= window_valid & ~window_write;
+  end
+
   // PORT 0 WRITE-BACK OR WINDOW
   assign port0_select = result1_valid | window_valid;
   assign port0_write = result1_valid | window_write;
diff --git a/design.json b/design.json
index 0889281..06fbed0 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=extremes",
       "+test=broadcast_end",
       "+test=presetn_start",
-      "+test=presetn_start +period_ns=20.9"
+      "+test=presetn_start +period_ns=20.9",
+      "+test=reset_window_read"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/classifier_tb.sv b/tb/classifier_tb.sv
index 9c5b2eb..311646b 100644
--- a/tb/classifier_tb.sv
+++ b/tb/classifier_tb.sv
@@ -14,6 +14,9 @@ module classifier_tb;
   localparam real PCLK_PHASE = 7.311;  // keeps pclk edges off the clk grid
   localparam real WATCHDOG_NS = 1.0e6;
   localparam int APB_TIMEOUT = 64;
+  localparam int RESET_FIRST_OFFSET = -6;
+  localparam int RESET_LAST_OFFSET = 24;
+  localparam int RESET_PHASES = 5;
 
   // COMMAND CODES
   localparam logic [7:0] OP_END = 8'h00;
@@ -909,6 +912,149 @@ module classifier_tb;
     end
   endtask
 
+  // RESET AGAINST A WINDOW READ
+  // rst_n is held low on two clk edges from edge P + offset, where P is the pclk edge that samples the read's
+  // setup phase and offset 1 is the first clk edge after P. Edge n of clk rises at clk_low_ns + (n - 1) period.
+  function automatic int first_edge_after(real time_ns);
+    return int'($floor((time_ns - clk_low_ns) / period_ns)) + 2;
+  endfunction
+
+  function automatic real edge_time(int edge_index);
+    return clk_low_ns + (edge_index - 1) * period_ns;
+  endfunction
+
+  task automatic read_against_reset(int lane, int bin, int offset, int phase_bin, output string outcome);
+    logic [15:0] address = DENSITY_WINDOW + 16'(1024 * lane + 4 * bin);
+    logic [31:0] old_word = {4'hA, 4'(lane), 8'(bin), 8'(offset), 8'(phase_bin)};
+    logic [31:0] new_word = {4'h5, 4'(lane), 8'(bin), 8'(offset), 8'(phase_bin)};
+    logic [31:0] read_data;
+    bit error;
+    real setup_time;
+    real sample_time;
+    real end_time;
+    int first_low;
+    int waited;
+    bit want_zero;
+    bit want_word;
+    string allowed;
+
+    // old word in the read path, new word in the bin
+    apb_write(address, old_word, 1'b0);
+    apb_read(address, read_data, error);
+    if (error || read_data != old_word) begin
+      fail($sformatf("window read of lane %0d bin %0d: got %08h (PSLVERR %0d), expected %08h", lane, bin,
+                     read_data, error, old_word));
+    end
+    apb_write(address, new_word, 1'b0);
+
+    // setup phase two pclk cycles after a falling edge whose P lies in the phase bin
+    waited = 0;
+    do begin
+      @(negedge pclk);
+      setup_time = $realtime + 4 * PCLK_HALF;
+      sample_time = setup_time + PCLK_HALF;
+      waited++;
+    end while (int'($floor(clk_phase(sample_time) / period_ns * RESET_PHASES)) != phase_bin && waited < 64);
+    if (waited >= 64) begin
+      fail($sformatf("no pclk edge in phase bin %0d of %0d", phase_bin, RESET_PHASES));
+    end
+    first_low = first_edge_after(sample_time) + offset - 1;
+    if (first_low - 1 <= edge_count) begin
+      fail($sformatf("offset %0d starts the reset before the read is planned", offset));
+    end
+
+    // rst_force is set between a rising and a falling edge, so the next falling edge drives rst_n low
+    fork
+      begin
+        repeat (2) @(negedge pclk);
+        apb_read(address, read_data, error);
+        end_time = apb_end_time;
+        if (apb_setup_time - setup_time > 0.001 || setup_time - apb_setup_time > 0.001) begin
+          fail($sformatf("read setup phase at %0.3f ns, planned at %0.3f ns", apb_setup_time, setup_time));
+        end
+      end
+      begin
+        wait (edge_count == first_low - 1);
+        rst_force = 2;
+      end
+    join
+
+    // A reset that ended a clk cycle before the setup phase has cleared the bin, and one that began after
+    // the transfer cannot change its response.
+    want_zero = setup_time >= edge_time(first_low + 2) + period_ns;
+    want_word = edge_time(first_low) > end_time;
+    if (error) begin
+      outcome = read_data == 0 ? "e" : "x";
+    end else if (read_data == new_word) begin
+      outcome = "w";
+    end else if (read_data == 0) begin
+      outcome = "z";
+    end else begin
+      outcome = "x";
+    end
+    if ((want_zero && outcome != "z") || (want_word && outcome != "w")) begin
+      outcome = "x";
+    end
+    if (outcome == "x") begin
+      if (want_zero) begin
+        allowed = "zero";
+      end else if (want_word) begin
+        allowed = $sformatf("%08h", new_word);
+      end else begin
+        allowed = $sformatf("%08h, zero or PSLVERR", new_word);
+      end
+      fail({$sformatf("window read of lane %0d bin %0d, rst_n low from clk edge %0d after P (%0.3f ns after clk): ",
+                      lane, bin, offset, clk_phase(sample_time)),
+            $sformatf("got %08h (PSLVERR %0d), expected %s, earlier read %08h", read_data, error, allowed, old_word)});
+    end else if (want_zero || want_word) begin
+      outcome = outcome.toupper();
+    end
+
+    // next access one clk cycle after rst_n is sampled high
+    wait (edge_count >= first_low + 2);
+    if ($realtime < edge_time(first_low + 2) + period_ns) begin
+      #(edge_time(first_low + 2) + period_ns - $realtime);
+    end
+  endtask
+
+  // Each phase prints one letter an offset: w the bin's word, z zero, e PSLVERR, x wrong, and a capital
+  // where only that answer is right.
+  task automatic reset_window_reads();
+    logic [31:0] status;
+    bit error;
+    string outcome;
+    string outcomes;
+    int trial = 0;
+    int single = 0;
+    int counts [string];
+
+    apb_read(STATUS, status, error);
+    if (error || status[1] || status[4]) begin
+      fail($sformatf("STATUS reads %08h (PSLVERR %0d), expected the block idle and out of reset", status, error));
+    end
+    counts["w"] = 0;
+    counts["z"] = 0;
+    counts["e"] = 0;
+    counts["x"] = 0;
+
+    for (int phase_bin = 0; phase_bin < RESET_PHASES; phase_bin++) begin
+      outcomes = "";
+      for (int offset = RESET_FIRST_OFFSET; offset <= RESET_LAST_OFFSET; offset++) begin
+        read_against_reset(trial % LANES, (1 + 73 * trial) % 256, offset, phase_bin, outcome);
+        outcomes = {outcomes, outcome};
+        if (outcome == "W" || outcome == "Z") begin
+          single++;
+        end
+        counts[outcome.tolower()]++;
+        trial++;
+      end
+      $display("P %0.1f to %0.1f ns after clk, offsets %0d to %0d: %s", period_ns * phase_bin / RESET_PHASES,
+               period_ns * (phase_bin + 1) / RESET_PHASES, RESET_FIRST_OFFSET, RESET_LAST_OFFSET, outcomes);
+    end
+    $display("%0d window reads against rst_n: %0d word, %0d zero, %0d PSLVERR, %0d wrong, %0d with one right answer",
+             trial, counts["w"], counts["z"], counts["e"], counts["x"], single);
+  endtask
+
   function automatic bit readable(string path);
     int handle = $fopen(path, "r");
 
@@ -962,21 +1108,27 @@ module classifier_tb;
       $display("BENCH FAIL");
       $finish;
     end
-    if (!$value$plusargs("cases=%s", cases)) begin
-      cases = "tests/cases";
-    end
-    prefix = {cases, "/", test_name};
-    if (!readable({prefix, ".stim"}) || !readable($sformatf("%s_t%0d.cmd", prefix, trees))) begin
-      $display("ERROR no case files for run %s with %0d trees", test_name, trees);
-      $display("BENCH FAIL");
-      $finish;
-    end
-    $readmemh({prefix, ".stim"}, stim);
-    $readmemh({prefix, ".mem"}, images);
-    $readmemh($sformatf("%s_t%0d.cmd", prefix, trees), commands);
-    $readmemh($sformatf("%s_t%0d.exp", prefix, trees), expected);
     $display("run %s, %0d trees per ensemble, clk period %0.3f ns", test_name, trees, period_ns);
 
+    // directed runs without case files
+    if (test_name == "reset_window_read") begin
+      reset_window_reads();
+    end else begin
+      if (!$value$plusargs("cases=%s", cases)) begin
+        cases = "tests/cases";
+      end
+      prefix = {cases, "/", test_name};
+      if (!readable({prefix, ".stim"}) || !readable($sformatf("%s_t%0d.cmd", prefix, trees))) begin
+        $display("ERROR no case files for run %s with %0d trees", test_name, trees);
+        $display("BENCH FAIL");
+        $finish;
+      end
+      $readmemh({prefix, ".stim"}, stim);
+      $readmemh({prefix, ".mem"}, images);
+      $readmemh($sformatf("%s_t%0d.cmd", prefix, trees), commands);
+      $readmemh($sformatf("%s_t%0d.exp", prefix, trees), expected);
+    end
+
     pointer = 0;
     while (commands[pointer][127:120] != OP_END) begin
       was_set = run_set;
