Release 2.1 bench: the bist run goes on with bist_start held high across rst_n after a run and raised while rst_n is low, where no run may start, and a later rise that must start one (diff -ruN a b, release 2.0's tree against the edited copy)

diff -ruN a/tb/hoylake_tb.sv b/tb/hoylake_tb.sv
--- a/tb/hoylake_tb.sv
+++ b/tb/hoylake_tb.sv
@@ -511,6 +511,7 @@
   `include "run_registers.svh"
   `include "run_resets.svh"
   `include "run_restarts.svh"
+  `include "run_bist_reset.svh"
 
   // Scan outputs in operation
 
@@ -534,12 +535,20 @@
 
   // Watchdog and end of run
 
+  // A run made of parts arms the watchdog again for each part, which ends
+  // the watch of the part before.
+  int watchdog_count = 0;
+
   task automatic arm_watchdog(int frames);
+    watchdog_count++;
     fork
+      automatic int armed = watchdog_count;
       begin
         #(frames * cycles(CYCLES_PER_FRAME));
-        fail($sformatf("watchdog: the run did not end within %0d frames", frames));
-        finish_run();
+        if (armed == watchdog_count) begin
+          fail($sformatf("watchdog: the run did not end within %0d frames", frames));
+          finish_run();
+        end
       end
     join_none
   endtask
@@ -569,7 +578,10 @@
       "registers": run_registers();
       "resets":    run_resets();
       "softreset": run_softreset();
-      "bist":      run_bist();
+      "bist": begin
+        run_bist();
+        run_bist_reset();
+      end
       default:     run_case(test);
     endcase
     finish_run();
diff -ruN a/tb/run_bist_reset.svh b/tb/run_bist_reset.svh
--- a/tb/run_bist_reset.svh
+++ b/tb/run_bist_reset.svh
@@ -0,0 +1,97 @@
+// bist_start held or raised across rst_n, included in hoylake_tb
+
+  localparam int BIST_RESET_FRAMES = 12;
+
+  // From a release of rst_n until its frames are judged, a rise of bist_done
+  // means that the level on bist_start started a run.
+  bit      bist_watched = 0;
+  realtime bist_watch_from = 0.0;
+
+  always @(posedge bist_done)
+    if (bist_watched)
+      fail($sformatf("bist_done rose %0.1f cycles after the release of rst_n, so a run started without a rise",
+                     ($realtime - bist_watch_from) / period_ns));
+
+  // bist_start low for four clk cycles, then left high, away from a clk edge
+  task automatic raise_bist_start(output realtime rise);
+    bist_start = 1'b0;
+    repeat (4) @(posedge clk);
+    #(cycles(0.3));
+    bist_start = 1'b1;
+    rise = $realtime;
+  endtask
+
+  // a time between low_ns and high_ns, to the picosecond
+  function automatic real random_ns(real low_ns, real high_ns);
+    return $urandom_range(int'(high_ns * 1000.0), int'(low_ns * 1000.0)) / 1000.0;
+  endfunction
+
+  // Called at the release. No run may start, STATUS must read INIT_DONE alone
+  // once the initialization has ended, and the case must come out from the
+  // second whole frame on.
+  task automatic expect_no_bist_run(int base, string what);
+    logic [31:0] data;
+    bist_watch_from = $realtime;
+    bist_watched = 1;
+    u_io.start_case(base, BIST_RESET_FRAMES);
+
+    read_sampled_at(bist_watch_from + cycles(1300), REG_STATUS, data);
+    if (data !== 32'h1)
+      fail($sformatf("%s: STATUS is 0x%08h 1300 cycles after the release, expected INIT_DONE alone", what, data));
+    write_case_registers(base);
+
+    wait_bit(base + BIST_RESET_FRAMES - 1, FRAME_DONE_BIT + 1);
+    u_io.check_received(0, base + BIST_RESET_FRAMES - 1);
+    bist_watched = 0;
+  endtask
+
+  task automatic run_bist_reset();
+    int base;
+    int wait_count;
+    real low_ns;
+    real rise_ns;
+    realtime started;
+    realtime finished;
+
+    if (!u_io.load_case({cases_folder, "/", case_name}))
+      return;
+    arm_watchdog(36);
+    u_io.pattern_on = 1;
+    power_on_reset(base);
+
+    // pin left high after a run, through rst_n
+    wait_cycles(INIT_CYCLES + 50);
+    raise_bist_start(started);
+    wait_bist(started, finished);
+    wait_count = $urandom_range(2000, 10);
+    low_ns = random_ns(100.0, 300.0);
+    note($sformatf("bist_start held high, rst_n low for %0.3f ns from %0d cycles after bist_done rose", low_ns,
+                   wait_count));
+    wait_cycles(wait_count);
+    #(cycles(0.3));
+    reset_pulse(low_ns, base);
+    expect_no_bist_run(base, "bist_start held high across rst_n");
+
+    // pin low and idle, then rising while rst_n is low
+    bist_start = 1'b0;
+    wait_count = $urandom_range(2000, 10);
+    low_ns = random_ns(100.0, 300.0);
+    rise_ns = random_ns(1.0, low_ns - 1.0);
+    note($sformatf("bist_start rising %0.3f ns into rst_n low for %0.3f ns, from %0d cycles after it fell", rise_ns,
+                   low_ns, wait_count));
+    wait_cycles(wait_count);
+    #(cycles(0.3));
+    fork
+      reset_pulse(low_ns, base);
+      begin
+        #(rise_ns);
+        bist_start = 1'b1;
+      end
+    join
+    expect_no_bist_run(base, "bist_start rising while rst_n is low");
+
+    // a later rise of the pin still starts a run
+    raise_bist_start(started);
+    wait_bist(started, finished);
+    expect_bist_result("after a rise of bist_start that follows the reset");
+  endtask
