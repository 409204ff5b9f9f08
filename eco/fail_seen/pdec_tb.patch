--- a/tb/pdec_tb.sv
+++ b/tb/pdec_tb.sv
@@ -101,6 +101,7 @@
 
   // run settings
   string       test_name = "workload";
+  string       eco_name = "";
   int unsigned seed = 1;
   real         period_ns = 0.941;
   bit          settings_ready = 1'b0;
@@ -239,7 +240,7 @@
 
   // case data
   string       case_name = "";
-  logic [31:0] count_mem [0:7];
+  logic [31:0] count_mem [0:8];
   logic [15:0] ring_mem [0:LIST_DEPTH-1];
   logic [31:0] cw_mem [0:LIST_DEPTH-1];
   logic [96:0] llr_mem [0:LLR_DEPTH-1];
@@ -248,6 +249,7 @@
   logic [31:0] corr_mem [0:LIST_DEPTH-1];
   logic [15:0] stat_mem [0:15];
   logic [31:0] burst_mem [0:LIST_DEPTH-1];
+  logic [31:0] reset_mem [0:15];
   int n_cw = 0;
   int n_llr = 0;
   int n_dec = 0;
@@ -256,6 +258,7 @@
   int n_ring = 0;
   int n_stat = 0;
   int n_burst = 0;
+  int n_reset = 0;
   int cw_lift [0:LIST_DEPTH-1];
   int cw_max_iter [0:LIST_DEPTH-1];
   int cw_iterations [0:LIST_DEPTH-1];
@@ -302,8 +305,9 @@
     n_ring = count_mem[5];
     n_stat = count_mem[6];
     n_burst = count_mem[7];
+    n_reset = count_mem[8];
     if (n_cw > LIST_DEPTH || n_llr > LLR_DEPTH || n_dec > DEC_DEPTH || n_trs > TRS_DEPTH || n_corr > LIST_DEPTH
-        || n_ring > LIST_DEPTH || n_stat > 16 || n_burst > LIST_DEPTH) begin
+        || n_ring > LIST_DEPTH || n_stat > 16 || n_burst > LIST_DEPTH || n_reset > 16) begin
       fail($sformatf("case %s is larger than the bench holds", name));
       finish_run();
     end
@@ -315,6 +319,7 @@
     if (n_ring > 0) $readmemh({folder, "ring.hex"}, ring_mem);
     if (n_stat > 0) $readmemh({folder, "stat.hex"}, stat_mem);
     if (n_burst > 0) $readmemh({folder, "bursts.hex"}, burst_mem);
+    if (n_reset > 0) $readmemh({folder, "reset.hex"}, reset_mem);
 
     total = 0;
     for (int k = 0; k < n_cw; k++) begin
@@ -867,6 +872,7 @@
 
   // stimulus that runs every cycle
   int dec_pause_left = 0;
+  int dec_ready_force = -1;
 
   always @(posedge clk) begin
     #(DRIVE_DELAY);
@@ -881,6 +887,8 @@
     end else begin
       dec_ready = !chance(dec_stall_pct);
     end
+    if (dec_ready_force >= 0)
+      dec_ready = dec_ready_force[0];
   end
 
   // ring monitor
@@ -1231,9 +1239,10 @@
     expected = 8'(cw_iterations[k]) & 8'h0F;
     expected[4] = dec_mem[mon_word - 1][33];
     expected[5] = seen_len_err;
+    expected[6] = cw_mem[k][6];
     expected[7] = seen_lift_err;
-    if ((value & 8'hBF) !== expected)
-      fail($sformatf("codeword %0d: STAT_DEC %h, expected %h (bit 6 not compared)", k, value, expected));
+    if (value !== expected)
+      fail($sformatf("codeword %0d: STAT_DEC %h, expected %h", k, value, expected));
     ring_read(8'h45, value);
     if (value !== 8'(k + 1 + stat_count_add[0]))
       fail($sformatf("codeword %0d: DEC_COUNT %h, expected %h", k, value, 8'(k + 1 + stat_count_add[0])));
@@ -1540,7 +1549,6 @@
     stat_count_add[2] += 3;
     repeat (CORR_LIMIT + 20) @(posedge clk);
     stat_skip_loops = 1'b1;
-    stat_dec_clear = 8'h40;
     check_status();
     for (int i = 0; i < 3; i++)
       counts[i] = stat_expected(8'h45 + i) + stat_count_add[i];
@@ -1586,7 +1594,6 @@
     // both symbols update the loops with the gains in force at the first beat, as in the clean burst of the case,
     // but no correction comes out
     repeat (CORR_LIMIT + 20) @(posedge clk);
-    stat_dec_clear = 8'h40;
     stat_count_add[1] = -1;
     stat_count_add[2] = 2;
     check_status();
@@ -2261,6 +2268,300 @@
     hold_over_burst();
   endtask
 
+  // FAIL_SEEN of release 1.3, run after the test of the run with +eco=NAME
+  localparam logic [7:0] RESET_CORE = 8'h01;
+  localparam logic [7:0] RESET_RING = 8'h02;
+
+  typedef struct packed {
+    logic [7:0] kind;
+    logic [7:0] after;
+    logic [7:0] first;
+    logic [7:0] settled;
+  } reset_line_t;
+
+  int eco_errors = 0;
+
+  function automatic reset_line_t reset_line(int r);
+    return reset_line_t'(reset_mem[r]);
+  endfunction
+
+  function automatic int beats_before(int k);
+    int total;
+    total = 0;
+    for (int i = 0; i < k; i++)
+      total += cw_beats[i];
+    return total;
+  endfunction
+
+  function automatic int words_before(int k);
+    int total;
+    total = 0;
+    for (int i = 0; i < k; i++)
+      total += cw_words[i];
+    return total;
+  endfunction
+
+  function automatic void compare_stat_dec(logic [7:0] value, logic [7:0] expected, string moment);
+    $display("STAT_DEC %h %s", value, moment);
+    if (value !== expected)
+      fail($sformatf("STAT_DEC %h %s, expected %h", value, moment, expected));
+  endfunction
+
+  // The first byte is offered at once if the ring's falling edge, where the monitor samples the handshake,
+  // still lies ahead in this ring cycle, so it goes in the first cycle with ring_in_ready high.
+  task automatic ring_read_now(int address, output logic [7:0] value);
+    if ($realtime - last_ring_rise < 0.1 || $realtime - last_ring_rise > RING_PERIOD / 2 - 0.1)
+      ring_step();
+    ring_send(NODE);
+    ring_send(8'(address) & 8'h7F);
+    ring_send(8'($urandom));
+    ring_in_valid = 1'b0;
+    while (ring_out_count != ring_in_count)
+      ring_step();
+    value = ring_read_data;
+  endtask
+
+  task automatic stat_dec_now(output logic [7:0] value);
+    ring_read_now(8'h40, value);
+    ring_read_now(STAT_DEC, value);
+  endtask
+
+  task automatic ring_hold();
+    chatter_pause();
+    while (ring_lock)
+      @(posedge ring_clk);
+    ring_lock = 1'b1;
+  endtask
+
+  task automatic ring_free();
+    ring_lock = 1'b0;
+    chatter_resume();
+  endtask
+
+  // ring reset alone, then a read at once and the read after it
+  task automatic fail_seen_ring_reset(int r);
+    reset_line_t line;
+    logic [7:0] value;
+    line = reset_line(r);
+    ring_hold();
+    ring_reset_pulse(pick(8, 12));
+    stat_dec_now(value);
+    compare_stat_dec(value, line.first, "in the ring's first cycle after a ring reset");
+    stat_dec_now(value);
+    compare_stat_dec(value, line.settled, "in the next read after a ring reset");
+    ring_free();
+  endtask
+
+  // from rst_n low: the reset held, a read as it ends, a read once the readies are back, and a new start
+  task automatic fail_seen_core_reset(int r);
+    reset_line_t line;
+    logic [7:0] value;
+    line = reset_line(r);
+    repeat (pick(8, 12)) core_step();
+    ring_hold();
+    core_reset_release();
+    repeat (3) @(posedge clk);
+    stat_dec_now(value);
+    compare_stat_dec(value, line.first, "in the ring's first cycle after a core reset");
+    core_abort = 1'b0;
+    do @(negedge clk); while (seq_ready !== 1'b1);
+    stat_dec_now(value);
+    compare_stat_dec(value, line.settled, "once the readies are back after a core reset");
+    ring_free();
+    seq_request(n_cw > 0 ? cw_lift[0] : 32, 1'b0, 1'b1);
+  endtask
+
+  // the case goes on from codeword k, which a core reset dropped if it was in the block
+  task automatic resume_after_reset(int k);
+    mon_cw_in = k;
+    mon_cw_out = k;
+    mon_word = words_before(k);
+    stat_count_add[0] = -k;
+  endtask
+
+  task automatic send_with_status(int from, int to);
+    for (int k = from; k < to; k++) begin
+      send_codeword(k, beats_before(k), -1);
+      codeword_status(k);
+    end
+  endtask
+
+  // FAIL_SEEN rises with the failing codeword and stays set over the passing ones
+  task automatic fail_sticky();
+    bit bad;
+    bad = n_cw < 3 || cw_mem[0][4] !== 1'b1 || cw_mem[1][4] !== 1'b0 || n_reset != 0;
+    for (int k = 2; k < n_cw; k++)
+      bad |= cw_mem[k][4] !== 1'b1;
+    if (bad)
+      fail("bench: fail_sticky needs a passing codeword, a failing one and passing ones after it");
+    first_start(1'b0);
+    run_traffic();
+    check_status();
+  endtask
+
+  // a core reset while codeword 1 loads and a burst runs
+  task automatic fail_core_reset();
+    reset_line_t line;
+    line = reset_line(0);
+    if (n_reset != 1 || line.kind != RESET_CORE || line.after != 1 || n_cw < 2 || cw_mem[0][6] !== 1'b1)
+      fail("bench: fail_core_reset needs a failing codeword and a core reset after it");
+    first_start(1'b0);
+    send_with_status(0, 1);
+    fork
+      begin
+        for (int b = 0; b < cw_beats[1] && !core_abort; b++)
+          llr_beat(llr_mem[cw_beats[0] + b][95:0], llr_mem[cw_beats[0] + b][96]);
+      end
+      begin
+        for (int b = 0; b < 600 && !core_abort; b++)
+          trs_beat({16'($urandom), $urandom}, b == 0, 1'b0);
+      end
+      begin
+        while (!(cw_loading && cw_beat_count >= cw_beats[1] / 2) && !core_abort)
+          @(posedge clk);
+        if (!burst_active)
+          fail("bench: the core reset met no burst");
+        core_reset_assert();
+      end
+    join
+    llr_valid = 1'b0;
+    trs_valid = 1'b0;
+    fail_seen_core_reset(0);
+    resume_after_reset(1);
+    send_with_status(1, n_cw);
+    wait_case_done();
+    stat_count_add[0] = 0;
+    check_status();
+  endtask
+
+  // a ring reset while codeword 1 decodes
+  task automatic fail_ring_reset();
+    reset_line_t line;
+    line = reset_line(0);
+    if (n_reset != 1 || line.kind != RESET_RING || line.after != 1 || n_cw < 2 || cw_mem[0][6] !== 1'b1)
+      fail("bench: fail_ring_reset needs a failing codeword and a ring reset after it");
+    first_start(1'b0);
+    send_with_status(0, 1);
+    send_codeword(1, cw_beats[0], -1);
+    repeat (pick(0, 200)) @(posedge clk);
+    fail_seen_ring_reset(0);
+    if (mon_cw_out > 1)
+      fail("bench: codeword 1 left before the reads after the ring reset");
+    codeword_status(1);
+    send_with_status(2, n_cw);
+    wait_case_done();
+    check_status();
+  endtask
+
+  // each reset of the case, read in the ring's first cycle after it
+  task automatic fail_reset_read();
+    reset_line_t line;
+    bit kinds [1:2];
+    kinds = '{1'b0, 1'b0};
+    for (int r = 0; r < n_reset; r++) begin
+      line = reset_line(r);
+      if (line.after != 1 || (line.kind != RESET_CORE && line.kind != RESET_RING))
+        fail("bench: fail_reset_read takes its resets after codeword 0");
+      else
+        kinds[line.kind] = 1'b1;
+    end
+    if (!kinds[1] || !kinds[2] || n_cw < 2 || cw_mem[0][6] !== 1'b1)
+      fail("bench: fail_reset_read needs a failing codeword, then a ring reset and a core reset");
+    first_start(1'b0);
+    send_with_status(0, 1);
+    for (int r = 0; r < n_reset; r++) begin
+      line = reset_line(r);
+      if (line.kind == RESET_RING) begin
+        fail_seen_ring_reset(r);
+      end else begin
+        core_reset_assert();
+        fail_seen_core_reset(r);
+        resume_after_reset(1);
+      end
+    end
+    send_with_status(1, n_cw);
+    wait_case_done();
+    stat_count_add[0] = 0;
+    check_status();
+  endtask
+
+  // the last word of a failing codeword waits, then goes in the cycle in which rst_n falls
+  task automatic fail_at_reset();
+    reset_line_t line;
+    int last;
+    int taken;
+    int from;
+    bit bad;
+    last = n_cw - 1;
+    bad = 1'b0;
+    for (int r = 0; r < n_reset - 1; r++) begin
+      line = reset_line(r);
+      bad |= line.kind != RESET_CORE || line.after >= last;
+    end
+    line = reset_line(n_reset - 1);
+    bad |= n_reset < 1 || line.kind != RESET_CORE || line.after != n_cw || n_cw < 2 || cw_mem[last][4] !== 1'b0
+           || cw_mem[last - 1][6] !== 1'b0 || cw_words[last] < 2;
+    if (bad)
+      fail("bench: fail_at_reset needs a core reset right after a failing codeword of two words or more, with FAIL_SEEN clear before it");
+    first_start(1'b0);
+    from = 0;
+    for (int r = 0; r < n_reset - 1; r++) begin
+      line = reset_line(r);
+      send_with_status(from, line.after);
+      core_reset_assert();
+      fail_seen_core_reset(r);
+      resume_after_reset(line.after);
+      from = line.after;
+    end
+    send_with_status(from, last);
+
+    dec_ready_force = 0;
+    send_codeword(last, beats_before(last), -1);
+    dec_ready_force = 1;
+    taken = 0;
+    while (taken < cw_words[last] - 1) begin
+      @(negedge clk);
+      if (dec_valid === 1'b1 && dec_ready === 1'b1)
+        taken++;
+    end
+    dec_ready_force = 0;
+    repeat (pick(2, 20)) @(negedge clk);
+    if (dec_valid !== 1'b1 || dec_last !== 1'b1 || mon_cw_out != last)
+      fail("bench: the last word of the failing codeword is not waiting");
+
+    // dec_ready rises just after the next clk edge, and rst_n falls in the same cycle
+    dec_ready_force = 1;
+    core_reset_assert();
+    dec_ready_force = -1;
+    if (mon_cw_out != n_cw)
+      fail("bench: the last word was not taken in the cycle in which rst_n fell");
+    fail_seen_core_reset(n_reset - 1);
+    stat_count_add[0] = 0;
+    check_status();
+  endtask
+
+  task automatic run_fail_seen(string name);
+    len_error_codeword = -1;
+    lift_error_codeword = -1;
+    early_starts = 1'b0;
+    stat_each_codeword = 1'b1;
+    ring_gap_pct = 0;
+    ring_stall_pct = 0;
+    both_resets();
+    begin_case(name);
+    eco_errors = errors;
+    $display("eco %s begins", name);
+    case (name)
+      "fail_sticky": fail_sticky();
+      "fail_core_reset": fail_core_reset();
+      "fail_ring_reset": fail_ring_reset();
+      "fail_reset_read": fail_reset_read();
+      "fail_at_reset": fail_at_reset();
+      default: fail({"unknown scenario ", name});
+    endcase
+    $display("eco %s: %0d errors", name, errors - eco_errors);
+  endtask
+
   // main
   initial begin
     for (int z = 0; z < 64; z++)
@@ -2272,6 +2573,7 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    void'($value$plusargs("eco=%s", eco_name));
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($value$plusargs("shown_errors=%d", shown_errors));
     if ($value$plusargs("trace_from=%d", trace_from))
@@ -2314,6 +2616,8 @@
       "config_hold": test_config_hold();
       default: fail({"unknown test ", test_name});
     endcase
+    if (eco_name != "")
+      run_fail_seen(eco_name);
     repeat (20) @(posedge clk);
     finish_run();
   end
