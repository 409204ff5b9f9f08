--- a/tb/pdec_tb.sv
+++ b/tb/pdec_tb.sv
@@ -413,6 +413,7 @@
   int     estimate_hold = 0;
   int     mon_corr = 0;
   bit     seen_len_err = 1'b0;
+  bit     seen_fail = 1'b0;
   bit     seen_lift_err = 1'b0;
   longint last_progress = 0;
 
@@ -510,6 +511,7 @@
     estimate_hold = 0;
     seen_len_err = 1'b0;
     seen_lift_err = 1'b0;
+    seen_fail = 1'b0;
     llr_waiting = 1'b0;
     trs_waiting = 1'b0;
     seq_waiting = 1'b0;
@@ -818,6 +820,8 @@
             fail($sformatf("codeword %0d took %0d cycles, over %0d", mon_cw_out, latency, DECODE_LIMIT));
           $display("codeword %0d: lifting size %0d, %0d iterations, pass %0b, %0d cycles from cycle %0d", mon_cw_out,
                    cw_z, iterations, dec_pass, latency, cw_first_cycle);
+          if (mon_word <= n_dec && dec_mem[mon_word - 1][33] !== 1'b1)
+            seen_fail = 1'b1;
           cw_in_block = 1'b0;
           mon_cw_out++;
         end
@@ -1231,9 +1235,11 @@
     expected = 8'(cw_iterations[k]) & 8'h0F;
     expected[4] = dec_mem[mon_word - 1][33];
     expected[5] = seen_len_err;
+    expected[6] = seen_fail;
     expected[7] = seen_lift_err;
-    if ((value & 8'hBF) !== expected)
-      fail($sformatf("codeword %0d: STAT_DEC %h, expected %h (bit 6 not compared)", k, value, expected));
+    $display("codeword %0d: STAT_DEC %h", k, value);
+    if (value !== expected)
+      fail($sformatf("codeword %0d: STAT_DEC %h, expected %h", k, value, expected));
     ring_read(8'h45, value);
     if (value !== 8'(k + 1 + stat_count_add[0]))
       fail($sformatf("codeword %0d: DEC_COUNT %h, expected %h", k, value, 8'(k + 1 + stat_count_add[0])));
@@ -2145,6 +2151,38 @@
     check_status();
   endtask
 
+  task automatic stat_dec_check(logic [7:0] expected, string moment);
+    logic [7:0] value;
+    repeat (STATUS_AGE) @(posedge ring_clk);
+    ring_read(8'h40, value);
+    ring_read(STAT_DEC, value);
+    $display("STAT_DEC %h %s", value, moment);
+    if (value !== expected)
+      fail($sformatf("STAT_DEC %h %s, expected %h", value, moment, expected));
+  endtask
+
+  // FAIL_SEEN rises with a codeword out with pass 0, holds over a passing one and falls at a core reset
+  task automatic test_fail_seen();
+    stat_dec_check(8'h00, "after reset");
+
+    begin_case("fail_seen");
+    if (n_cw != 2 || dec_mem[cw_words[0] - 1][33] !== 1'b0 || dec_mem[n_dec - 1][33] !== 1'b1)
+      fail("fail_seen needs a codeword with pass 0 followed by one with pass 1");
+    stat_each_codeword = 1'b1;
+    first_start(1'b0);
+    run_traffic();
+    check_status();
+    if (status_read[STAT_DEC - 8'h40][6] !== 1'b1)
+      fail("FAIL_SEEN low after the passing codeword");
+
+    core_reset_assert();
+    repeat (12) core_step();
+    core_reset_release();
+    core_abort = 1'b0;
+    do @(negedge clk); while (seq_ready !== 1'b1);
+    stat_dec_check(8'h00, "after a core reset");
+  endtask
+
   task automatic test_config_hold();
     chatter = 1'b1;
     hold_over_reset();
@@ -2205,6 +2243,7 @@
       "timing_loop": resync_cases('{"timing_loop_a", "timing_loop_b"});
       "reset_phase": test_reset_phase();
       "config_hold": test_config_hold();
+      "fail_seen": test_fail_seen();
       default: fail({"unknown test ", test_name});
     endcase
     repeat (20) @(posedge clk);
