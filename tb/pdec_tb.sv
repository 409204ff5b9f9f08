`timescale 1ns/1ps

module pdec_tb;

  localparam int LLR_DEPTH = 8192;
  localparam int DEC_DEPTH = 2048;
  localparam int TRS_DEPTH = 32768;
  localparam int LIST_DEPTH = 512;
  localparam int CORR_LIMIT = 400;
  localparam int DECODE_LIMIT = 6500;
  localparam int ITERATION_CYCLES = 428;
  localparam int QUIET_LIMIT = 20000;
  localparam int STATUS_AGE = 16;
  localparam int ESTIMATE_WAIT = 64;
  localparam int ESTIMATE_BANKS = 5;
  localparam int CORRELATE_WAIT = 10;
  // five finished symbols, each waiting for one estimate behind the correlator
  localparam int START_LIMIT = 340;
  // three cycles of reset synchronizer and the shortest snapshot of 20 cycles
  localparam int READY_MIN = 23;
  localparam realtime RING_PERIOD = 10.0;
  localparam logic [7:0] NODE = 8'h50;
  localparam logic [7:0] STAT_DEC = 8'h44;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [95:0]  llr_data = '0;
  logic         llr_valid = 1'b0;
  logic         llr_last = 1'b0;
  logic         llr_ready;
  logic [47:0]  trs_data = '0;
  logic         trs_valid = 1'b0;
  logic         trs_first = 1'b0;
  logic         trs_last = 1'b0;
  logic         trs_ready;
  logic         seq_start = 1'b0;
  logic [5:0]   seq_lift = 6'd32;
  logic         seq_restore = 1'b0;
  logic         seq_ready;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_pass;
  logic         dec_ready = 1'b0;
  logic [15:0]  corr_freq;
  logic [15:0]  corr_time;
  logic         corr_valid;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .trs_data       (trs_data),
    .trs_valid      (trs_valid),
    .trs_first      (trs_first),
    .trs_last       (trs_last),
    .trs_ready      (trs_ready),
    .seq_start      (seq_start),
    .seq_lift       (seq_lift),
    .seq_restore    (seq_restore),
    .seq_ready      (seq_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_pass       (dec_pass),
    .dec_ready      (dec_ready),
    .corr_freq      (corr_freq),
    .corr_time      (corr_time),
    .corr_valid     (corr_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.941;
  bit          settings_ready = 1'b0;

  int llr_gap_pct = 0;
  int trs_gap_pct = 0;
  int dec_stall_pct = 0;
  int dec_pause_permille = 0;
  int ring_stall_pct = 0;
  int ring_gap_pct = 0;
  int pt_valid_pct = 100;
  int cw_gap_max = 0;
  int burst_gap_min = 0;
  int burst_gap_max = 0;
  bit idle_noise = 1'b1;
  bit chatter = 1'b0;
  bit decode_bound = 1'b0;
  bit stat_each_codeword = 1'b0;
  bit early_starts = 1'b0;
  bit llr_hold [0:63];
  int len_error_codeword = -1;
  int max_errors = 2000;
  int shown_errors = 30;
  longint trace_from = 0;
  longint trace_to = 0;
  int lift_error_codeword = -1;

  function automatic int pick(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic logic [95:0] random_llr_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  // clocks
  initial begin
    int period_ps;
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    #(low);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  // the ring clock starts at a phase unrelated to clk
  initial begin
    wait (settings_ready);
    #(1.3 + (seed % 17) * 0.487);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime RING_DRIVE_DELAY = 1.0;

  longint  cycle = 0;
  longint  ring_cycle = 0;
  realtime last_rise = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_rise = $realtime;
  end

  realtime last_ring_rise = 0.0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    last_ring_rise = $realtime;
  end

  // verdict
  int starts_taken = 0;
  int starts_on_first_beat = 0;
  int starts_on_last_beat = 0;
  int llr_beats_dropped = 0;
  int starts_on_burst = 0;
  int bursts_clean = 0;
  int bursts_abandoned = 0;
  int errors = 0;
  int decode_cycles = 0;
  int resync_cycles = 0;
  int passthrough_cycles = 0;
  int core_resets = 0;
  int hold_shortest = 0;
  int hold_longest = 0;

  task automatic finish_run();
    if (test_name == "workload") begin
      $display("FIGURE decode_cycles %0d", decode_cycles);
      $display("FIGURE resync_cycles %0d", resync_cycles);
      $display("FIGURE passthrough_cycles %0d", passthrough_cycles);
    end
    $display("cycles %0d, ring cycles %0d, %0d starts (%0d with a first LLR beat, %0d with a first TRS beat), bursts %0d clean and %0d abandoned",
             cycle, ring_cycle, starts_taken, starts_on_first_beat, starts_on_burst, bursts_clean, bursts_abandoned);
    $display("%0d core resets, readies up %0d to %0d cycles after rst_n rose", core_resets, hold_shortest, hold_longest);
    $display("%0d of %0d starts timed by the snapshot handshake, readies back after %0d to %0d cycles without restore, %0d to %0d with restore",
             starts_timed, starts_taken, start_wait_min[0], start_wait_max[0], start_wait_min[1], start_wait_max[1]);
    if (starts_dropping > 0)
      $display("%0d bursts or codewords dropped by a start with restore, %0d starts in mid-burst, %0d starts that waited for the loops (longest %0d cycles)",
               starts_dropping, starts_in_burst, starts_on_loops, start_loop_wait_max);
    if (starts_taken > 0 && starts_timed == 0)
      fail("no start was timed by the snapshot handshake");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish(0);
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= shown_errors)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    else if (errors == shown_errors + 1)
      $display("further errors are counted but not shown");
    if (errors >= max_errors) begin
      $display("cycles %0d, ring cycles %0d, errors %0d", cycle, ring_cycle, errors);
      $display("BENCH FAIL: too many errors in test %s", test_name);
      $finish(0);
    end
  endfunction

  // case data
  string       case_name = "";
  logic [31:0] count_mem [0:9];
  logic [15:0] ring_mem [0:LIST_DEPTH-1];
  logic [31:0] cw_mem [0:LIST_DEPTH-1];
  logic [96:0] llr_mem [0:LLR_DEPTH-1];
  logic [33:0] dec_mem [0:DEC_DEPTH-1];
  logic [49:0] trs_mem [0:TRS_DEPTH-1];
  logic [31:0] corr_mem [0:LIST_DEPTH-1];
  logic [15:0] stat_mem [0:15];
  logic [31:0] burst_mem [0:LIST_DEPTH-1];
  logic [47:0] reset_mem [0:15];
  logic [119:0] start_mem [0:15];
  int n_cw = 0;
  int n_llr = 0;
  int n_dec = 0;
  int n_trs = 0;
  int n_corr = 0;
  int n_ring = 0;
  int n_stat = 0;
  int n_burst = 0;
  int n_reset = 0;
  int n_start = 0;
  int cw_lift [0:LIST_DEPTH-1];
  int cw_max_iter [0:LIST_DEPTH-1];
  int cw_iterations [0:LIST_DEPTH-1];
  int cw_beats [0:LIST_DEPTH-1];
  int cw_words [0:LIST_DEPTH-1];
  int burst_beats [0:LIST_DEPTH-1];
  int burst_whole [0:LIST_DEPTH-1];

  function automatic int beats_of(int lift);
    return (50 * lift + 15) / 16;
  endfunction

  function automatic int words_of(int lift);
    return (10 * lift + 31) / 32;
  endfunction

  function automatic bit lift_valid(int lift);
    return (lift >= 2 && lift <= 16) || (lift >= 18 && lift <= 32 && lift % 2 == 0);
  endfunction

  function automatic bit case_file_present(string name);
    int fd;
    fd = $fopen({"tests/cases/", case_name, "/", name}, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int total;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    if (!case_file_present("count.hex")) begin
      fail($sformatf("case %s has no count.hex", name));
      finish_run();
    end
    $readmemh({folder, "count.hex"}, count_mem);
    n_cw = count_mem[0];
    n_llr = count_mem[1];
    n_dec = count_mem[2];
    n_trs = count_mem[3];
    n_corr = count_mem[4];
    n_ring = count_mem[5];
    n_stat = count_mem[6];
    n_burst = count_mem[7];
    n_reset = count_mem[8];
    n_start = count_mem[9];
    if (n_cw > LIST_DEPTH || n_llr > LLR_DEPTH || n_dec > DEC_DEPTH || n_trs > TRS_DEPTH || n_corr > LIST_DEPTH
        || n_ring > LIST_DEPTH || n_stat > 16 || n_burst > LIST_DEPTH || n_reset > 16 || n_start > 16) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    if (n_cw > 0) $readmemh({folder, "cw.hex"}, cw_mem);
    if (n_llr > 0) $readmemh({folder, "llr.hex"}, llr_mem);
    if (n_dec > 0) $readmemh({folder, "dec.hex"}, dec_mem);
    if (n_trs > 0) $readmemh({folder, "trs.hex"}, trs_mem);
    if (n_corr > 0) $readmemh({folder, "corr.hex"}, corr_mem);
    if (n_ring > 0) $readmemh({folder, "ring.hex"}, ring_mem);
    if (n_stat > 0) $readmemh({folder, "stat.hex"}, stat_mem);
    if (n_burst > 0) $readmemh({folder, "bursts.hex"}, burst_mem);
    if (n_reset > 0) $readmemh({folder, "reset.hex"}, reset_mem);
    if (n_start > 0) $readmemh({folder, "start.hex"}, start_mem);

    total = 0;
    for (int k = 0; k < n_cw; k++) begin
      cw_lift[k] = int'(cw_mem[k][31:24]);
      cw_max_iter[k] = int'(cw_mem[k][23:16]);
      cw_iterations[k] = int'(cw_mem[k][15:8]);
      cw_beats[k] = beats_of(cw_lift[k]);
      cw_words[k] = words_of(cw_lift[k]);
      total += cw_beats[k];
      if (!lift_valid(cw_lift[k]))
        fail($sformatf("case %s: codeword %0d has lifting size %0d", name, k, cw_lift[k]));
    end

    // a codeword that a start abandons sends only its first beats and gives no words
    for (int i = 0; i < n_start; i++)
      if (start_mem[i][80]) begin
        int k;
        k = int'(start_mem[i][119:112]) - 1;
        total = total - cw_beats[k] + int'(start_mem[i][79:64]);
        cw_beats[k] = int'(start_mem[i][79:64]);
        cw_words[k] = 0;
      end
    if (total != n_llr)
      fail($sformatf("case %s: %0d LLR beats, the lifting sizes give %0d", name, n_llr, total));
    total = 0;
    for (int k = 0; k < n_cw; k++)
      total += cw_words[k];
    if (total != n_dec)
      fail($sformatf("case %s: %0d decoded words, the lifting sizes give %0d", name, n_dec, total));
    total = 0;
    for (int j = 0; j < n_burst; j++) begin
      burst_beats[j] = int'(burst_mem[j][31:16]);
      burst_whole[j] = int'(burst_mem[j][15:0]);
      total += burst_beats[j];
    end
    if (total != n_trs)
      fail($sformatf("case %s: %0d TRS beats, the bursts give %0d", name, n_trs, total));
    $display("case %s: %0d codewords, %0d bursts, %0d corrections", name, n_cw, n_burst, n_corr);
  endtask

  // register map
  function automatic logic [7:0] reg_mask(int address);
    if (address == 8'h00 || address == 8'h04)
      return 8'h0F;
    if (address == 8'h02)
      return 8'h01;
    if (address == 8'h01 || address == 8'h03)
      return 8'hFF;
    if (address >= 8'h08 && address <= 8'h17)
      return address % 4 == 3 ? 8'h7F : 8'hFF;
    if (address >= 8'h18 && address <= 8'h1B)
      return 8'hFF;
    return 8'h00;
  endfunction

  function automatic logic [7:0] reg_default(int address);
    case (address)
      8'h00: return 8'h0A;
      8'h01: return 8'hFF;
      8'h03: return 8'h52;
      8'h04: return 8'h03;
      default: return 8'h00;
    endcase
  endfunction

  function automatic bit status_address(int address);
    return address >= 8'h40 && address <= 8'h47;
  endfunction

  logic [7:0] ring_reg [0:127];

  function automatic void mirror_defaults();
    for (int a = 0; a < 128; a++)
      ring_reg[a] = reg_default(a);
  endfunction

  function automatic int mirror_trs_len();
    return {ring_reg[2][0], ring_reg[1]};
  endfunction

  // core monitor state
  logic [7:0] core_pin_history = '0;
  bit     core_checks_on = 1'b0;
  bit     cw_loading = 1'b0;
  bit     cw_in_block = 1'b0;
  int     cw_z = 32;
  int     cw_beat_count = 0;
  int     cw_word_count = 0;
  longint llr_low_until = 0;
  longint llr_beat_cycle = 0;
  longint cw_first_cycle = 0;
  int     mon_cw_in = 0;
  int     mon_cw_out = 0;
  int     mon_word = 0;
  int     cur_lift = 32;
  int     core_trs_len = 255;
  bit     start_window = 1'b0;
  longint start_cycle = 0;
  bit     burst_active = 1'b0;
  int     burst_beat = 0;
  int     burst_elements = 256;
  int     burst_symbol_beats = 128;
  longint burst_end_cycles [$];
  bit     symbol_wait_next = 1'b0;
  bit     loops_wait = 1'b0;
  longint loops_free = 0;
  bit     start_blocked = 1'b0;
  bit     start_blocked_maybe = 1'b0;
  int     start_loop_wait = 0;
  int     start_loop_wait_max = 0;
  int     starts_on_loops = 0;
  bit     start_waited_loops = 1'b0;
  bit     llr_cut_next = 1'b0;
  longint llr_cut_cycle = -10;
  int     starts_dropping = 0;
  int     starts_in_burst = 0;
  bit     trs_drop_next = 1'b0;
  longint estimate_free = 0;
  longint estimate_done [$];
  int     estimate_hold = 0;
  int     mon_corr = 0;
  bit     seen_len_err = 1'b0;
  bit     seen_lift_err = 1'b0;
  longint last_progress = 0;

  // readies after a core reset
  bit     ready_hold = 1'b1;
  longint hold_from = 0;
  longint pin_rise_cycle = 0;
  int     ready_hang = 0;

  // snapshot handshake on the two clocks
  bit       snap_known = 1'b0;
  bit       snap_start = 1'b0;
  bit       snap_wait = 1'b0;
  bit       snap_request = 1'b0;
  bit [1:0] snap_request_ring = '0;
  bit       snap_ack = 1'b0;
  bit [2:0] snap_ack_core = '0;
  realtime  snap_clk_edge = -1.0;
  realtime  snap_ring_edge = -2.0;
  longint   snap_quiet_from = 0;
  int       snap_settle = 0;
  bit       start_timed = 1'b0;
  bit       start_restore = 1'b0;
  longint   start_due = 0;
  int       starts_timed = 0;
  int       start_wait_min [0:1] = '{0, 0};
  int       start_wait_max [0:1] = '{0, 0};

  function automatic bit snap_idle();
    return !snap_start && !snap_wait && !snap_request && snap_request_ring == '0 && !snap_ack && snap_ack_core == '0;
  endfunction

  // a clk edge and a ring_clk edge at the same instant leave the order open, so the start is not timed
  always @(posedge clk) begin : snapshot_core
    bit taken;
    snap_clk_edge = $realtime;
    if (snap_ring_edge == snap_clk_edge && !snap_idle())
      snap_known = 1'b0;
    taken = snap_request && snap_ack_core[2];
    if (taken)
      snap_request = 1'b0;
    else if (snap_wait && !snap_ack_core[2])
      snap_request = 1'b1;
    if (snap_start)
      snap_wait = 1'b1;
    else if (taken)
      snap_wait = 1'b0;
    snap_start = 1'b0;
    snap_ack_core = {snap_ack_core[1:0], snap_ack};
  end

  always @(posedge ring_clk) begin : snapshot_ring
    snap_ring_edge = $realtime;
    if (snap_clk_edge == snap_ring_edge && !snap_idle())
      snap_known = 1'b0;
    if (snap_request_ring[1] && !snap_ack)
      snap_ack = 1'b1;
    else if (!snap_request_ring[1])
      snap_ack = 1'b0;
    snap_request_ring = {snap_request_ring[0], snap_request};
  end

  logic [96:0]  llr_before;
  logic [49:0]  trs_before;
  logic [7:0]   seq_before;
  logic [34:0]  dec_before;
  bit           llr_waiting = 1'b0;
  bit           trs_waiting = 1'b0;
  bit           seq_waiting = 1'b0;
  bit           dec_waiting = 1'b0;

  logic [256:0] pt_history [0:7];
  int           pt_edges = 0;
  bit           pt_match [1:6];
  int           pt_errors = 0;

  initial
    for (int d = 1; d <= 6; d++)
      pt_match[d] = 1'b1;

  function automatic void clear_core_state();
    cw_loading = 1'b0;
    cw_in_block = 1'b0;
    cw_beat_count = 0;
    cw_word_count = 0;
    cur_lift = 32;
    core_trs_len = 255;
    start_window = 1'b0;
    burst_active = 1'b0;
    burst_end_cycles.delete();
    symbol_wait_next = 1'b0;
    loops_wait = 1'b0;
    loops_free = 0;
    start_blocked = 1'b0;
    start_blocked_maybe = 1'b0;
    start_loop_wait = 0;
    start_waited_loops = 1'b0;
    llr_cut_next = 1'b0;
    llr_cut_cycle = -10;
    trs_drop_next = 1'b0;
    estimate_free = 0;
    estimate_done.delete();
    estimate_hold = 0;
    seen_len_err = 1'b0;
    seen_lift_err = 1'b0;
    llr_waiting = 1'b0;
    trs_waiting = 1'b0;
    seq_waiting = 1'b0;
    dec_waiting = 1'b0;
  endfunction

  // pass-through check
  task automatic check_passthrough();
    logic [256:0] sampled;
    logic [256:0] seen;
    sampled = {pt_in_valid, pt_in_data};
    seen = {pt_out_valid, pt_out_data};
    if (pt_edges >= 8) begin
      for (int d = 1; d <= 6; d++)
        if (seen !== pt_history[d-1])
          pt_match[d] = 1'b0;
      if (seen !== pt_history[1]) begin
        pt_errors++;
        if (pt_errors <= 5)
          fail($sformatf("pass-through out %0b/%h differs from the input two cycles earlier %0b/%h",
                         seen[256], seen[255:0], pt_history[1][256], pt_history[1][255:0]));
      end
    end
    for (int d = 7; d > 0; d--)
      pt_history[d] = pt_history[d-1];
    pt_history[0] = sampled;
    pt_edges++;
  endtask

  // outputs and handshakes are sampled at the falling edge, inputs change just after the rising edge
  always @(negedge clk) begin : core_monitor
    bit in_reset;
    bit pin_low;
    bit drop_now;
    bit window;
    bit landed;
    bit symbol_wait;
    bit start_now;
    bit restore_now;
    bit llr_dropped;
    bit trs_dropped;
    bit llr_cut;
    in_reset = !core_pin_history[2];
    pin_low = !core_pin_history[0] || !rst_n;
    core_pin_history <= {core_pin_history[6:0], rst_n};
    if (cycle == 6)
      core_checks_on = 1'b1;
    if (rst_n === 1'b1 && !core_pin_history[0]) begin
      pin_rise_cycle = cycle;
      hold_from = cycle;
    end
    if (ring_rst_n !== 1'b1 && ready_hold)
      hold_from = cycle;

    check_passthrough();
    if (cycle >= trace_from && cycle < trace_to)
      $display("trace %0d: rst %0b llr %0b%0b%0b trs %0b%0b%0b%0b seq %0b%0b dec %0b%0b%0b corr %0b burst %0b/%0d window %0b",
               cycle, in_reset, llr_valid, llr_ready, llr_last, trs_valid, trs_ready, trs_first, trs_last, seq_start,
               seq_ready, dec_valid, dec_ready, dec_last, corr_valid, burst_active, burst_beat, start_window);

    drop_now = trs_drop_next;
    trs_drop_next = 1'b0;
    symbol_wait = symbol_wait_next;
    symbol_wait_next = 1'b0;
    llr_cut = llr_cut_next;
    llr_cut_next = 1'b0;

    // the handshake is followed again once resets and snapshots have been quiet for a while
    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1)
      snap_known = 1'b0;
    if (!snap_known) begin
      start_timed = 1'b0;
      if (rst_n !== 1'b1 || ring_rst_n !== 1'b1 || in_reset || ready_hold || start_window) begin
        snap_quiet_from = cycle;
      end else if (cycle - snap_quiet_from >= snap_settle) begin
        snap_known = 1'b1;
        snap_wait = 1'b0;
        snap_request = 1'b0;
        snap_request_ring = '0;
        snap_ack = 1'b0;
        snap_ack_core = '0;
      end
    end

    // the first snapshot after a core reset raises all three readies at once
    if (!in_reset && core_checks_on && ready_hold) begin
      if (dec_valid !== 1'b0 || corr_valid !== 1'b0)
        fail("dec_valid or corr_valid high before the first snapshot after a core reset");
      if (llr_ready === 1'b1 || trs_ready === 1'b1 || seq_ready === 1'b1) begin
        int waited;
        waited = int'(cycle - pin_rise_cycle);
        ready_hold = 1'b0;
        core_trs_len = mirror_trs_len();
        if ({llr_ready, trs_ready, seq_ready} !== 3'b111)
          fail($sformatf("readies rose apart after a core reset: llr_ready %b, trs_ready %b, seq_ready %b",
                         llr_ready, trs_ready, seq_ready));
        if (waited < READY_MIN)
          fail($sformatf("readies high %0d cycles after rst_n rose, sooner than a snapshot can land", waited));
        if (core_resets == 0 || waited < hold_shortest)
          hold_shortest = waited;
        if (waited > hold_longest)
          hold_longest = waited;
        core_resets++;
      end else if (cycle - hold_from > ready_hang) begin
        fail($sformatf("hang: llr_ready, trs_ready and seq_ready still low %0d cycles after the resets ended",
                       cycle - hold_from));
        finish_run();
      end
    end

    if (in_reset) begin
      if (core_checks_on) begin
        if (llr_ready !== 1'b0) fail("llr_ready high while the core is in reset");
        if (trs_ready !== 1'b0) fail("trs_ready high while the core is in reset");
        if (seq_ready !== 1'b0) fail("seq_ready high while the core is in reset");
        if (dec_valid !== 1'b0) fail("dec_valid high while the core is in reset");
        if (corr_valid !== 1'b0) fail("corr_valid high while the core is in reset");
      end
      clear_core_state();
      ready_hold = 1'b1;
      last_progress = cycle;
    end else if (core_checks_on && !ready_hold) begin

      // readies before this edge's transfers
      // the window of a start lasts until trs_ready or seq_ready rises, since a finished symbol may hold seq_ready
      window = start_window;
      landed = window && (trs_ready === 1'b1 || seq_ready === 1'b1) && cycle != start_cycle + 1;

      // the port opens in the cycle of a drop even inside a beat gap, so that a held beat leaves with the codeword
      if (cw_in_block) begin
        if (llr_ready !== 1'b0) fail("llr_ready high while a codeword is in the block");
      end else if (llr_cut && cw_loading) begin
        if (llr_ready !== 1'b1) fail($sformatf("llr_ready low in the cycle after a start with seq_restore 1 that drops a codeword (lifting size %0d, %0d cycles after a beat)",
                                               cw_z, cycle - llr_beat_cycle));
      end else if (cycle >= llr_cut_cycle + 2 && cycle <= llr_cut_cycle + 4) begin
        if (llr_ready !== 1'b0) fail($sformatf("llr_ready high %0d cycles after a start with seq_restore 1 dropped a codeword",
                                               cycle - llr_cut_cycle));
      end else if (cw_loading && cycle <= llr_low_until) begin
        if (llr_ready !== 1'b0) fail($sformatf("llr_ready high within %0d cycles of a beat at lifting size %0d",
                                               (15 + cw_z) / cw_z - 1, cw_z));
      end else if (llr_ready !== 1'b1) begin
        fail($sformatf("llr_ready low (codeword loading %0d, lifting size %0d)", cw_loading, cw_z));
      end

      // Readies back in the cycle after the landing, one later after a restore. A restore waits for the loop
      // update of a finished symbol, so it may come later while one can still wait.
      if (window && start_timed) begin
        if (start_due == 0 && snap_request && snap_ack_core[2])
          start_due = cycle + 1 + start_restore;
        if (landed && cycle == start_due) begin
          int waited;
          waited = int'(cycle - start_cycle);
          if (start_wait_min[start_restore] == 0 || waited < start_wait_min[start_restore])
            start_wait_min[start_restore] = waited;
          if (waited > start_wait_max[start_restore])
            start_wait_max[start_restore] = waited;
          starts_timed++;
          start_timed = 1'b0;
        end else if (landed && (start_due == 0 || cycle < start_due)) begin
          fail($sformatf("readies back %0d cycles after a start with seq_restore %0b, before the cycle after the snapshot's landing%s",
                         cycle - start_cycle, start_restore, start_restore ? " and the restore" : ""));
          start_timed = 1'b0;
        end else if (start_due != 0 && cycle >= start_due) begin
          if (start_restore && loops_wait) begin
            if (landed || cycle > loops_free + 2) begin
              if (!landed)
                fail($sformatf("readies still low %0d cycles after a start with seq_restore 1, later than the cycle after a restore behind the last loop update",
                               cycle - start_cycle));
              start_timed = 1'b0;
            end
          end else begin
            // the estimator's backlog may hold trs_ready, which then shows a later landing
            if (!(estimate_done.size() >= ESTIMATE_BANKS - 1) && !(start_blocked_maybe && loops_wait))
              fail($sformatf("readies still low %0d cycles after a start with seq_restore %0b, the snapshot's landing gives %0d",
                             cycle - start_cycle, start_restore, start_due - start_cycle));
            start_timed = 1'b0;
          end
        end
      end

      // Besides a start's window, seq_ready is low exactly while a finished symbol waits for its loop update,
      // from the cycle after the symbol's last beat. A rise shows that no symbol waits any more.
      if (window && !landed) begin
        if (seq_ready !== 1'b0)
          fail("seq_ready high before the snapshot of a taken start landed");
      end else if (symbol_wait) begin
        if (seq_ready !== 1'b0) fail("seq_ready high in the cycle after a symbol's last beat, before its loop update");
      end else if (seq_ready !== 1'b1) begin
        if (!loops_wait)
          fail(landed ? "seq_ready low after a start's readies rose, with no finished symbol waiting for the loops"
                      : "seq_ready low with no start pending and no finished symbol waiting for the loops");
        else if (cycle > loops_free) begin
          fail($sformatf("seq_ready low %0d cycles after the estimator and correlator give the last loop update",
                         cycle - loops_free));
          loops_wait = 1'b0;
        end
      end
      if (landed) begin
        start_window = 1'b0;
        if (start_restore && {trs_ready, seq_ready} !== 2'b11)
          fail($sformatf("readies rose apart after a start with seq_restore 1: trs_ready %b, seq_ready %b", trs_ready, seq_ready));
      end
      if (seq_ready === 1'b1)
        loops_wait = 1'b0;

      // trs_ready is low in the cycle after one with seq_start high while a finished symbol waits
      if (window && !landed) begin
        if (trs_ready !== 1'b0) fail("trs_ready high before the snapshot of a taken start landed");
      end else if (drop_now) begin
        if (trs_ready !== 1'b0) fail($sformatf("trs_ready high in the cycle after the last beat of a symbol of %0d elements", burst_elements));
      end else if (start_blocked) begin
        if (trs_ready !== 1'b0) fail("trs_ready high in the cycle after a start waited for a loop update");
      end else if (trs_ready !== 1'b1) begin
        // an estimator backlog of short symbols may hold the port, for at most one estimate at a time
        if (!landed && estimate_done.size() >= ESTIMATE_BANKS - 1 && estimate_hold < ESTIMATE_WAIT)
          estimate_hold++;
        else if (!start_blocked_maybe)
          fail(landed ? "trs_ready low when seq_ready showed the snapshot landed" : "trs_ready low");
      end else begin
        estimate_hold = 0;
      end
      while (estimate_done.size() > 0 && estimate_done[0] <= cycle)
        void'(estimate_done.pop_front());

      if (!cw_in_block && dec_valid === 1'b1) fail("dec_valid high with no codeword in the block");

      // output holds
      if (dec_waiting && {dec_valid, dec_pass, dec_last, dec_data} !== {1'b1, dec_before[33:0]})
        fail($sformatf("decoded word changed while dec_ready was low: %h then %h", dec_before[33:0], {dec_pass, dec_last, dec_data}));

      // inputs hold while waiting
      if (!pin_low) begin
        if (llr_waiting && {llr_valid, llr_last, llr_data} !== {1'b1, llr_before})
          fail("bench: LLR beat withdrawn or changed while llr_ready was low");
        if (trs_waiting && {trs_valid, trs_first, trs_last, trs_data} !== {1'b1, trs_before})
          fail("bench: TRS beat withdrawn or changed while trs_ready was low");
        if (seq_waiting && {seq_start, seq_restore, seq_lift} !== {1'b1, seq_before[6:0]})
          fail("bench: start withdrawn or changed while seq_ready was low");
      end

      // A start with seq_restore 1 abandons a burst open before its cycle, and a beat of it in that cycle is
      // dropped, but a first beat begins a burst that the start keeps. It drops a codeword loading before its
      // cycle unless that cycle takes the last beat, in the cycle after it with any beat taken there. A start
      // with seq_restore 0 drops nothing.
      start_now = seq_start === 1'b1 && seq_ready === 1'b1;
      restore_now = start_now && seq_restore === 1'b1;
      trs_dropped = 1'b0;
      if (start_now && burst_active)
        starts_in_burst++;
      if (restore_now && burst_active) begin
        burst_active = 1'b0;
        bursts_abandoned++;
        starts_dropping++;
        trs_dropped = trs_valid === 1'b1 && trs_ready === 1'b1 && trs_first !== 1'b1;
        $display("burst abandoned by a start with seq_restore 1 after %0d beats%s", burst_beat,
                 trs_dropped ? ", with the beat of the start's cycle dropped" : "");
      end
      if (restore_now && cw_loading)
        llr_cut_next = 1'b1;
      llr_dropped = 1'b0;
      if (llr_cut && cw_loading) begin
        cw_loading = 1'b0;
        seen_len_err = 1'b1;
        llr_dropped = llr_valid === 1'b1 && llr_ready === 1'b1;
        if (llr_dropped)
          llr_beats_dropped++;
        llr_cut_cycle = cycle - 1;
        starts_dropping++;
        $display("codeword %0d dropped by a start with seq_restore 1 after %0d of %0d beats%s", mon_cw_in, cw_beat_count,
                 beats_of(cw_z), llr_dropped ? ", with the beat of the next cycle" : "");
        mon_cw_in++;
        mon_cw_out++;
      end

      // TRS beat
      if (trs_valid === 1'b1 && trs_ready === 1'b1 && !trs_dropped) begin
        bit symbol_end;
        last_progress = cycle;
        if (trs_first) begin
          if (seq_start === 1'b1 && seq_ready === 1'b1)
            starts_on_burst++;
          if (burst_active)
            bursts_abandoned++;
          burst_active = 1'b1;
          burst_beat = 0;
          burst_elements = core_trs_len + 1;
          burst_symbol_beats = (burst_elements + 1) / 2;
        end
        if (burst_active) begin
          symbol_end = (burst_beat + 1) % burst_symbol_beats == 0;
          if (symbol_end && (burst_elements % 4 == 1 || burst_elements % 4 == 2))
            trs_drop_next = 1'b1;
          if (symbol_end) begin
            estimate_free = (estimate_free > cycle ? estimate_free : cycle) + ESTIMATE_WAIT;
            estimate_done.push_back(estimate_free);
            symbol_wait_next = 1'b1;
            loops_wait = 1'b1;
            loops_free = (loops_free > cycle + CORRELATE_WAIT ? loops_free : cycle + CORRELATE_WAIT) + ESTIMATE_WAIT + 1;
          end
          if (trs_last) begin
            burst_active = 1'b0;
            if (symbol_end) begin
              bursts_clean++;
              burst_end_cycles.push_back(cycle);
            end else begin
              bursts_abandoned++;
            end
          end
          burst_beat++;
        end
      end

      // LLR beat, ahead of a start in the same cycle, which does not apply to it
      if (llr_valid === 1'b1 && llr_ready === 1'b1 && !llr_dropped) begin
        last_progress = cycle;
        if (!cw_loading) begin
          if (seq_start === 1'b1 && seq_ready === 1'b1)
            starts_on_first_beat++;
          cw_loading = 1'b1;
          cw_z = mon_cw_in < n_cw ? cw_lift[mon_cw_in] : 32;
          cw_beat_count = 0;
          cw_first_cycle = cycle;
          if (mon_cw_in >= n_cw)
            fail("LLR beat beyond the codewords of the case");
          else if (cur_lift != cw_z)
            fail($sformatf("bench: lifting size %0d in force, the case expects %0d", cur_lift, cw_z));
        end
        if (llr_last !== (cw_beat_count == beats_of(cw_z) - 1))
          seen_len_err = 1'b1;
        cw_beat_count++;
        llr_beat_cycle = cycle;
        llr_low_until = cycle + (15 + cw_z) / cw_z - 1;
        if (cw_beat_count == beats_of(cw_z)) begin
          if (start_now)
            starts_on_last_beat++;
          cw_loading = 1'b0;
          cw_in_block = 1'b1;
          cw_word_count = 0;
          mon_cw_in++;
        end
      end

      // start
      if (seq_start === 1'b1 && seq_ready === 1'b1) begin
        last_progress = cycle;
        if (start_waited_loops) begin
          starts_on_loops++;
          if (start_loop_wait > start_loop_wait_max)
            start_loop_wait_max = start_loop_wait;
        end
        start_window = 1'b1;
        start_cycle = cycle;
        starts_taken++;
        start_timed = snap_known;
        start_restore = seq_restore === 1'b1;
        start_due = 0;
        snap_start = snap_known;
        if (lift_valid(seq_lift))
          cur_lift = seq_lift;
        else
          seen_lift_err = 1'b1;
        core_trs_len = mirror_trs_len();
      end

      // decoded word
      if (dec_valid === 1'b1 && dec_ready === 1'b1 && cw_in_block) begin
        last_progress = cycle;
        if (mon_word >= n_dec)
          fail("decoded word beyond the case's expected words");
        else if ({dec_pass, dec_last, dec_data} !== dec_mem[mon_word])
          fail($sformatf("codeword %0d word %0d: got pass %0b last %0b data %h, expected pass %0b last %0b data %h",
                         mon_cw_out, cw_word_count, dec_pass, dec_last, dec_data,
                         dec_mem[mon_word][33], dec_mem[mon_word][32], dec_mem[mon_word][31:0]));
        mon_word++;
        cw_word_count++;
        if (dec_last === 1'b1 || cw_word_count == words_of(cw_z)) begin
          int latency;
          int iterations;
          latency = int'(cycle - cw_first_cycle);
          iterations = mon_cw_out < n_cw ? cw_iterations[mon_cw_out] : 1;
          if (cw_word_count != words_of(cw_z))
            fail($sformatf("codeword %0d ended after %0d words, expected %0d", mon_cw_out, cw_word_count, words_of(cw_z)));
          if (latency < iterations * (ITERATION_CYCLES - 1))
            fail($sformatf("codeword %0d out %0d cycles after its first beat, too soon for %0d iterations",
                           mon_cw_out, latency, iterations));
          if (cw_z == 32 && iterations == 10 && latency > decode_cycles)
            decode_cycles = latency;
          if (decode_bound && cw_z == 32 && latency > DECODE_LIMIT)
            fail($sformatf("codeword %0d took %0d cycles, over %0d", mon_cw_out, latency, DECODE_LIMIT));
          $display("codeword %0d: lifting size %0d, %0d iterations, pass %0b, %0d cycles from cycle %0d", mon_cw_out,
                   cw_z, iterations, dec_pass, latency, cw_first_cycle);
          cw_in_block = 1'b0;
          mon_cw_out++;
        end
      end

      // correction
      if (corr_valid === 1'b1) begin
        last_progress = cycle;
        if (burst_end_cycles.size() == 0) begin
          fail($sformatf("correction %h/%h with no cleanly ended burst", corr_time, corr_freq));
        end else begin
          int latency;
          latency = int'(cycle - burst_end_cycles.pop_front());
          if (latency > resync_cycles)
            resync_cycles = latency;
          if (mon_corr >= n_corr)
            fail("correction beyond the case's expected corrections");
          else if ({corr_time, corr_freq} !== corr_mem[mon_corr])
            fail($sformatf("correction %0d: got time %h freq %h, expected time %h freq %h", mon_corr, corr_time, corr_freq,
                           corr_mem[mon_corr][31:16], corr_mem[mon_corr][15:0]));
          mon_corr++;
        end
      end
      if (burst_end_cycles.size() != 0 && cycle - burst_end_cycles[0] > CORR_LIMIT) begin
        fail($sformatf("no correction within %0d cycles of a burst's last beat", CORR_LIMIT));
        void'(burst_end_cycles.pop_front());
        mon_corr++;
      end

      if (cycle - last_progress > QUIET_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles", QUIET_LIMIT));
        finish_run();
      end
    end

    llr_waiting = llr_valid === 1'b1 && llr_ready !== 1'b1 && !in_reset;
    llr_before = {llr_last, llr_data};
    trs_waiting = trs_valid === 1'b1 && trs_ready !== 1'b1 && !in_reset;
    trs_before = {trs_first, trs_last, trs_data};
    seq_waiting = seq_start === 1'b1 && seq_ready !== 1'b1 && !in_reset;
    start_blocked = seq_waiting && core_checks_on && !ready_hold && !start_window;
    start_blocked_maybe = seq_waiting && start_window && loops_wait;

    // a start that waits for loop updates alone is taken within START_LIMIT cycles
    if (start_blocked) begin
      start_loop_wait++;
      start_waited_loops = 1'b1;
      if (start_loop_wait == START_LIMIT + 1)
        fail($sformatf("start not taken within %0d cycles while it waited for loop updates", START_LIMIT));
    end else if (seq_start !== 1'b1 || (seq_ready === 1'b1 && !in_reset)) begin
      start_loop_wait = 0;
      start_waited_loops = 1'b0;
    end
    seq_before = {1'b0, seq_restore, seq_lift};
    dec_waiting = dec_valid === 1'b1 && dec_ready !== 1'b1 && !in_reset;
    dec_before = {1'b1, dec_pass, dec_last, dec_data};
  end

  // stimulus that runs every cycle
  int dec_pause_left = 0;
  int dec_ready_force = -1;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    pt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in_valid = chance(pt_valid_pct);
    if (dec_pause_left > 0) begin
      dec_pause_left--;
      dec_ready = 1'b0;
    end else if (dec_pause_permille > 0 && $urandom_range(999, 0) < dec_pause_permille) begin
      dec_pause_left = pick(20, 300);
      dec_ready = 1'b0;
    end else begin
      dec_ready = !chance(dec_stall_pct);
    end
    if (dec_ready_force >= 0)
      dec_ready = dec_ready_force[0];
  end

  // ring monitor
  typedef struct packed {
    logic [7:0] value;
    logic [7:0] mask;
    logic       read;
  } ring_byte_t;

  ring_byte_t ring_expect [$];
  logic [7:0] ring_pin_history = '0;
  bit         ring_checks_on = 1'b0;
  int         ring_position = 0;
  logic [7:0] ring_node = '0;
  logic [7:0] ring_command = '0;
  logic [7:0] ring_read_data = '0;
  longint     ring_in_count = 0;
  longint     ring_out_count = 0;
  bit         ring_out_waiting = 1'b0;
  logic [7:0] ring_out_before = '0;
  bit         ring_in_waiting = 1'b0;
  logic [7:0] ring_in_before = '0;

  always @(negedge ring_clk) begin : ring_monitor
    bit in_reset;
    bit pin_low;
    in_reset = !ring_pin_history[1];
    pin_low = !ring_pin_history[0] || !ring_rst_n;
    ring_pin_history <= {ring_pin_history[6:0], ring_rst_n};
    if (ring_cycle == 4)
      ring_checks_on = 1'b1;
    if (cycle >= trace_from && cycle < trace_to)
      $display("ring trace %0d: rst %0b in %0b%0b %h out %0b%0b %h held %0d", ring_cycle, in_reset, ring_in_valid,
               ring_in_ready, ring_in_data, ring_out_valid, ring_out_ready, ring_out_data, ring_in_count - ring_out_count);

    if (in_reset) begin
      if (ring_checks_on) begin
        if (ring_in_ready !== 1'b0) fail("ring_in_ready high while the ring is in reset");
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring is in reset");
      end
      ring_expect.delete();
      ring_position = 0;
      ring_out_count = ring_in_count;
      ring_out_waiting = 1'b0;
      ring_in_waiting = 1'b0;
    end else if (ring_checks_on) begin
      // one register stage, so a byte taken shows on ring_out in the next cycle
      if (ring_out_valid !== (ring_in_count != ring_out_count))
        fail($sformatf("ring_out_valid %0b with %0d bytes in the node", ring_out_valid, ring_in_count - ring_out_count));
      if (ring_out_waiting && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_before))
        fail("ring byte changed or withdrawn while ring_out_ready was low");
      if (ring_in_waiting && !pin_low && (ring_in_valid !== 1'b1 || ring_in_data !== ring_in_before))
        fail("bench: ring byte withdrawn or changed while ring_in_ready was low");

      if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
        if (ring_expect.size() == 0) begin
          fail($sformatf("ring byte %h out with none in flight", ring_out_data));
        end else begin
          ring_byte_t expected;
          expected = ring_expect.pop_front();
          if ((ring_out_data & expected.mask) !== (expected.value & expected.mask))
            fail($sformatf("ring byte %h out, expected %h (mask %h)", ring_out_data, expected.value, expected.mask));
          if (expected.read)
            ring_read_data = ring_out_data;
          ring_out_count++;
        end
      end

      if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
        ring_byte_t entry;
        logic [7:0] value;
        int address;
        value = ring_in_data;
        entry = '{value: value, mask: 8'hFF, read: 1'b0};
        if (ring_position == 0) begin
          ring_node = value;
        end else if (ring_position == 1) begin
          ring_command = value;
        end else begin
          address = ring_command[6:0];
          if (ring_node == NODE && !ring_command[7]) begin
            if (reg_mask(address) != 0)
              entry = '{value: ring_reg[address], mask: 8'hFF, read: 1'b1};
            else if (status_address(address))
              entry = '{value: 8'h00, mask: 8'h00, read: 1'b1};
            else
              entry = '{value: 8'h00, mask: 8'hFF, read: 1'b1};
          end else if (ring_node == NODE && reg_mask(address) != 0) begin
            ring_reg[address] = value & reg_mask(address);
          end
        end
        ring_expect.push_back(entry);
        ring_position = (ring_position + 1) % 3;
        ring_in_count++;
      end
    end

    ring_out_waiting = ring_out_valid === 1'b1 && ring_out_ready !== 1'b1 && !in_reset;
    ring_out_before = ring_out_data;
    ring_in_waiting = ring_in_valid === 1'b1 && ring_in_ready !== 1'b1 && !in_reset;
    ring_in_before = ring_in_data;
  end

  always @(posedge ring_clk) begin
    #(RING_DRIVE_DELAY);
    ring_out_ready = !chance(ring_stall_pct);
  end

  // ring frames
  bit ring_lock = 1'b0;
  bit config_lock = 1'b0;

  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
  endtask

  task automatic ring_send(logic [7:0] value);
    if (ring_gap_pct > 0 && chance(ring_gap_pct)) begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
      repeat (pick(1, 3)) ring_step();
    end
    ring_in_data = value;
    ring_in_valid = 1'b1;
    do @(negedge ring_clk); while (ring_in_ready !== 1'b1);
    ring_step();
  endtask

  task automatic ring_frame(logic [7:0] node, logic [7:0] command, logic [7:0] data, output logic [7:0] result);
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
    ring_step();
    ring_send(node);
    ring_send(command);
    ring_send(data);
    ring_in_valid = 1'b0;
    while (ring_out_count != ring_in_count)
      ring_step();
    result = ring_read_data;
    ring_lock = 1'b0;
  endtask

  task automatic ring_write(int address, logic [7:0] value);
    logic [7:0] unused;
    ring_frame(NODE, 8'h80 | 8'(address), value, unused);
  endtask

  task automatic ring_read(int address, output logic [7:0] value);
    ring_frame(NODE, 8'(address) & 8'h7F, 8'($urandom), value);
  endtask

  task automatic config_acquire();
    while (config_lock)
      @(posedge clk);
    config_lock = 1'b1;
  endtask

  task automatic config_release();
    config_lock = 1'b0;
  endtask

  // other traffic on the ring
  bit chatter_stop = 1'b0;
  bit chatter_idle = 1'b1;

  task automatic chatter_loop();
    logic [7:0] result;
    logic [7:0] node;
    int kind;
    forever begin
      repeat (pick(4, 40)) @(posedge ring_clk);
      if (!chatter || chatter_stop || config_lock) begin
        chatter_idle = 1'b1;
        continue;
      end
      chatter_idle = 1'b0;
      kind = pick(0, 9);
      node = 8'($urandom);
      if (node == NODE)
        node = 8'h51;
      if (kind <= 3)
        ring_frame(node, 8'($urandom), 8'($urandom), result);
      else if (kind <= 5)
        ring_read(pick(0, 27), result);
      else if (kind == 6)
        ring_read(pick(28, 63), result);
      else if (kind == 7)
        ring_read(pick(72, 127), result);
      else if (kind == 8)
        ring_read(pick(64, 71), result);
      else
        ring_write(pick(0, 1) ? pick(28, 71) : pick(5, 7), 8'($urandom));
      chatter_idle = 1'b1;
    end
  endtask

  task automatic chatter_pause();
    chatter_stop = 1'b1;
    while (!chatter_idle || ring_lock)
      @(posedge ring_clk);
  endtask

  task automatic chatter_resume();
    chatter_stop = 1'b0;
  endtask

  // status
  logic [7:0] status_read [0:7];
  logic [7:0] stat_dec_set = '0;
  logic [7:0] stat_dec_clear = '0;
  int         stat_count_add [0:2];
  bit         stat_skip_loops = 1'b0;

  task automatic read_status();
    for (int a = 0; a < 8; a++)
      ring_read(8'h40 + a, status_read[a]);
  endtask

  task automatic check_status();
    logic [7:0] expected;
    int address;
    repeat (STATUS_AGE) @(posedge ring_clk);
    read_status();
    if (n_stat != 8)
      fail($sformatf("case %s has %0d status lines", case_name, n_stat));
    for (int i = 0; i < n_stat; i++) begin
      address = stat_mem[i][15:8];
      expected = stat_mem[i][7:0];
      if (address == STAT_DEC) begin
        expected = (expected | stat_dec_set) & ~stat_dec_clear;
        expected[5] = expected[5] | seen_len_err;
        expected[7] = expected[7] | seen_lift_err;
      end
      if (address >= 8'h45 && address <= 8'h47)
        expected = expected + 8'(stat_count_add[address - 8'h45]);
      if (!status_address(address))
        fail($sformatf("case %s: status line for address %h", case_name, address));
      else if (stat_skip_loops && address < 8'h44)
        continue;
      else if (status_read[address - 8'h40] !== expected)
        fail($sformatf("case %s: status %h read %h, expected %h", case_name, address, status_read[address - 8'h40], expected));
    end
    $display("case %s: status %h %h %h %h %h %h %h %h", case_name, status_read[0], status_read[1], status_read[2],
             status_read[3], status_read[4], status_read[5], status_read[6], status_read[7]);
  endtask

  task automatic check_registers();
    logic [7:0] value;
    for (int a = 0; a < 32; a++)
      ring_read(a, value);
    ring_read(pick(32, 63), value);
    ring_read(pick(72, 127), value);
  endtask

  task automatic scramble_registers();
    logic [7:0] saved [0:31];
    for (int a = 0; a < 32; a++)
      saved[a] = ring_reg[a];
    for (int a = 0; a < 32; a++)
      ring_write(a, 8'($urandom));
    check_registers();
    for (int a = 0; a < 32; a++)
      if (reg_mask(a) != 0)
        ring_write(a, saved[a]);
  endtask

  // core side stimulus
  bit core_abort = 1'b0;

  task automatic core_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic core_align();
    if ($realtime - last_rise < DRIVE_DELAY - 0.0005 || $realtime - last_rise > DRIVE_DELAY + 0.0005)
      core_step();
  endtask

  task automatic seq_request(int lift, bit restore, bit wait_landing);
    core_align();
    seq_start = 1'b1;
    seq_lift = 6'(lift);
    seq_restore = restore;
    do @(negedge clk); while (seq_ready !== 1'b1 && !core_abort);
    core_step();
    seq_start = 1'b0;
    if (idle_noise) begin
      seq_lift = 6'($urandom);
      seq_restore = 1'($urandom);
    end
    if (wait_landing && !core_abort) begin
      do @(negedge clk); while (seq_ready !== 1'b1 && !core_abort);
      core_step();
    end
  endtask

  task automatic llr_idle(int cycles);
    core_align();
    llr_valid = 1'b0;
    if (idle_noise) begin
      llr_data = random_llr_word();
      llr_last = 1'($urandom);
    end
    repeat (cycles) core_step();
  endtask

  task automatic llr_beat(logic [95:0] data, bit last);
    core_align();
    llr_data = data;
    llr_last = last;
    llr_valid = 1'b1;
    do @(negedge clk); while (llr_ready !== 1'b1 && !core_abort);
    core_step();
  endtask

  task automatic trs_idle(int cycles);
    core_align();
    trs_valid = 1'b0;
    if (idle_noise) begin
      trs_data = {16'($urandom), $urandom};
      trs_first = 1'($urandom);
      trs_last = 1'($urandom);
    end
    repeat (cycles) core_step();
  endtask

  task automatic trs_beat(logic [47:0] data, bit first, bit last);
    core_align();
    trs_data = data;
    trs_first = first;
    trs_last = last;
    trs_valid = 1'b1;
    do @(negedge clk); while (trs_ready !== 1'b1 && !core_abort);
    core_step();
  endtask

  task automatic codeword_status(int k);
    logic [7:0] value;
    logic [7:0] expected;
    while (mon_cw_out <= k && !core_abort)
      @(posedge clk);
    repeat (STATUS_AGE) @(posedge ring_clk);
    ring_read(8'h40, value);
    ring_read(8'h44, value);
    expected = 8'(cw_iterations[k]) & 8'h0F;
    expected[4] = dec_mem[mon_word - 1][33];
    expected[5] = seen_len_err;
    expected[6] = cw_mem[k][6];
    expected[7] = seen_lift_err;
    if (value !== expected)
      fail($sformatf("codeword %0d: STAT_DEC %h, expected %h", k, value, expected));
    ring_read(8'h45, value);
    if (value !== 8'(k + 1 + stat_count_add[0]))
      fail($sformatf("codeword %0d: DEC_COUNT %h, expected %h", k, value, 8'(k + 1 + stat_count_add[0])));
  endtask

  int bad_lifts [0:6] = '{0, 1, 17, 19, 31, 33, 63};

  task automatic send_codewords();
    int beat;
    bit started;
    beat = 0;
    started = 1'b0;
    for (int k = 0; k < n_cw && !core_abort; k++) begin
      bit early;
      early = early_starts && k + 1 < n_cw && cw_lift[k+1] != cw_lift[k] && cw_max_iter[k+1] == cw_max_iter[k]
              && !llr_hold[cw_lift[k]] && chance(50);
      if (k > 0 && !started) begin
        bit new_max;
        new_max = cw_max_iter[k] != cw_max_iter[k-1];
        if (new_max || cw_lift[k] != cw_lift[k-1]) begin
          config_acquire();
          if (new_max)
            ring_write(8'h00, 8'(cw_max_iter[k]));
          seq_request(cw_lift[k], 1'b0, 1'b1);
          config_release();
        end
      end
      if (k == lift_error_codeword) begin
        config_acquire();
        seq_request(bad_lifts[pick(0, 6)], 1'b0, 1'b1);
        config_release();
      end
      if (cw_gap_max > 0 && !llr_hold[cw_lift[k]])
        llr_idle(pick(0, cw_gap_max));
      for (int b = 0; b < cw_beats[k] && !core_abort; b++) begin
        bit last;
        last = llr_mem[beat][96];
        if (k == len_error_codeword)
          last = b == cw_beats[k] - 3;
        if (!llr_hold[cw_lift[k]] && llr_gap_pct > 0 && chance(llr_gap_pct))
          llr_idle(pick(1, 4));
        // the next codeword's start meets this one's first beat and must not apply to it
        if (b == 0 && early) begin
          config_acquire();
          llr_valid = 1'b0;
          do @(negedge clk); while (llr_ready !== 1'b1);
          core_step();
          fork
            seq_request(cw_lift[k+1], 1'b0, 1'b0);
            llr_beat(llr_mem[beat][95:0], last);
          join
          config_release();
        end else begin
          llr_beat(llr_mem[beat][95:0], last);
        end
        beat++;
      end
      started = early;
      llr_valid = 1'b0;
      if (stat_each_codeword)
        codeword_status(k);
    end
    llr_valid = 1'b0;
  endtask

  task automatic send_bursts();
    int beat;
    beat = 0;
    for (int j = 0; j < n_burst && !core_abort; j++) begin
      if (burst_gap_max > 0)
        trs_idle(pick(burst_gap_min, burst_gap_max));
      for (int b = 0; b < burst_beats[j] && !core_abort; b++) begin
        if (trs_gap_pct > 0 && chance(trs_gap_pct))
          trs_idle(pick(1, 3));
        trs_beat(trs_mem[beat][47:0], trs_mem[beat][49], trs_mem[beat][48]);
        beat++;
      end
      trs_valid = 1'b0;
    end
    trs_valid = 1'b0;
  endtask

  // case flow
  // a run holds at most twelve entries of sign-off, so some runs go on with a further
  // test from both resets, with the settings of the test before undone
  task automatic next_test();
    wait_case_done();
    llr_gap_pct = 0;
    trs_gap_pct = 0;
    dec_stall_pct = 0;
    dec_pause_permille = 0;
    ring_stall_pct = 0;
    ring_gap_pct = 0;
    pt_valid_pct = 100;
    cw_gap_max = 0;
    burst_gap_min = 0;
    burst_gap_max = 0;
    idle_noise = 1'b1;
    chatter = 1'b0;
    decode_bound = 1'b0;
    stat_each_codeword = 1'b0;
    early_starts = 1'b0;
    len_error_codeword = -1;
    lift_error_codeword = -1;
    dec_ready_force = -1;
    both_resets();
  endtask

  task automatic begin_case(string name);
    load_case(name);
    mon_cw_in = 0;
    mon_cw_out = 0;
    mon_word = 0;
    mon_corr = 0;
    stat_dec_set = '0;
    stat_dec_clear = '0;
    stat_skip_loops = 1'b0;
    for (int i = 0; i < 3; i++)
      stat_count_add[i] = 0;
  endtask

  task automatic write_case_config();
    for (int i = 0; i < n_ring; i++)
      ring_write(ring_mem[i][15:8], ring_mem[i][7:0]);
  endtask

  task automatic first_start(bit restore);
    config_acquire();
    write_case_config();
    seq_request(n_cw > 0 ? cw_lift[0] : 32, restore, 1'b1);
    config_release();
  endtask

  task automatic wait_case_done();
    longint begun;
    begun = cycle;
    while ((mon_word < n_dec || mon_corr < n_corr || cw_loading || cw_in_block || burst_end_cycles.size() != 0)
           && cycle - begun < 40000)
      @(posedge clk);
    if (mon_word != n_dec || mon_corr != n_corr)
      fail($sformatf("case %s ended with %0d of %0d words and %0d of %0d corrections", case_name, mon_word, n_dec,
                     mon_corr, n_corr));
    repeat (8) @(posedge clk);
  endtask

  task automatic run_traffic();
    fork
      send_codewords();
      send_bursts();
    join
    wait_case_done();
  endtask

  task automatic run_case(string name, bit restore);
    begin_case(name);
    first_start(restore);
    run_traffic();
    check_status();
  endtask

  // resets
  task automatic pin_delay();
    #(period_ns * 0.3);
  endtask

  task automatic both_resets();
    chatter_pause();
    @(posedge clk);
    pin_delay();
    rst_n = 1'b0;
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    repeat (9) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    pin_delay();
    rst_n = 1'b1;
    mirror_defaults();
    repeat (4) @(posedge ring_clk);
    repeat (8) @(posedge clk);
    chatter_resume();
  endtask

  task automatic core_reset_assert();
    core_abort = 1'b1;
    @(posedge clk);
    pin_delay();
    rst_n = 1'b0;
    llr_valid = 1'b0;
    trs_valid = 1'b0;
    seq_start = 1'b0;
    core_step();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    pin_delay();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    mirror_defaults();
  endtask

  // tests
  task automatic test_workload();
    for (int z = 0; z < 64; z++)
      llr_hold[z] = 1'b1;
    idle_noise = 1'b0;
    decode_bound = 1'b1;
    burst_gap_min = 300;
    burst_gap_max = 1500;
    pt_valid_pct = 80;
    chatter = 1'b1;
    run_case("workload", 1'b1);
    if (decode_cycles == 0)
      fail("no codeword of lifting size 32 ran ten iterations");
    passthrough_cycles = 0;
    for (int d = 6; d >= 1; d--)
      if (pt_match[d])
        passthrough_cycles = d;
    if (passthrough_cycles != 2)
      fail($sformatf("pass-through latency %0d cycles", passthrough_cycles));
    if (resync_cycles > CORR_LIMIT)
      fail("correction later than the specification's limit");
  endtask

  task automatic test_lifts();
    llr_hold[2] = 1'b1;
    llr_hold[13] = 1'b1;
    llr_hold[15] = 1'b1;
    llr_gap_pct = 20;
    dec_stall_pct = 10;
    cw_gap_max = 20;
    chatter = 1'b1;
    early_starts = 1'b1;
    run_case("lifts", 1'b0);
  endtask

  task automatic test_backpressure();
    llr_gap_pct = 40;
    trs_gap_pct = 35;
    dec_stall_pct = 40;
    dec_pause_permille = 4;
    ring_stall_pct = 50;
    ring_gap_pct = 40;
    cw_gap_max = 200;
    burst_gap_min = 0;
    burst_gap_max = 800;
    chatter = 1'b1;
    run_case("backpressure", 1'b1);
    chatter_pause();
    scramble_registers();
    chatter_resume();
  endtask

  task automatic test_iterations();
    stat_each_codeword = 1'b1;
    len_error_codeword = 2;
    lift_error_codeword = 5;
    llr_gap_pct = 5;
    chatter = 1'b1;
    run_case("iterations", 1'b0);
    chatter_pause();
    scramble_registers();
    chatter_resume();
    check_status();
    fail_sticky();
  endtask

  // a clean codeword after both resets, at MAX_ITER 1 and 0 and at Z = 4 and 32, leaves after its one iteration
  task automatic test_one_iteration();
    string names [$] = '{"one_iteration_a", "one_iteration_b", "one_iteration_c", "one_iteration_d"};
    stat_each_codeword = 1'b1;
    dec_ready_force = 1;
    chatter = 1'b1;
    foreach (names[i]) begin
      both_resets();

      // the start waits for the handshake to be followed again, so that its readies are timed
      do @(negedge clk); while (seq_ready !== 1'b1);
      repeat (snap_settle + 1) @(posedge clk);
      begin_case(names[i]);
      if (n_cw != 1 || n_ring != 1 || ring_mem[0][15:8] != 8'h00 || cw_max_iter[0] > 1 || cw_mem[0][7:0] != 8'h11)
        fail($sformatf("bench: %s needs one codeword that passes in one iteration at MAX_ITER 1 or 0", names[i]));
      first_start(1'b0);
      run_traffic();
      check_status();
    end
  endtask

  // codewords that first become valid in their last allowed iteration, then the last of them one iteration short
  task automatic test_last_iteration();
    bit bad;
    stat_each_codeword = 1'b1;
    llr_gap_pct = 5;
    dec_stall_pct = 10;
    chatter = 1'b1;
    begin_case("last_iteration");
    bad = n_cw < 2 || cw_mem[n_cw-1][4] !== 1'b0 || cw_iterations[n_cw-1] != cw_max_iter[n_cw-1];
    for (int k = 0; k < n_cw - 1; k++)
      bad |= cw_max_iter[k] < 2 || cw_mem[k][7:0] != (8'h10 | 8'(cw_max_iter[k]));
    if (bad)
      fail("bench: last_iteration needs codewords that pass in exactly MAX_ITER iterations, then one that fails");
    first_start(1'b0);
    run_traffic();
    check_status();
  endtask

  task automatic resync_cases(string names [$]);
    chatter = 1'b1;
    foreach (names[i]) begin
      trs_gap_pct = i % 2 == 0 ? 0 : 15;
      burst_gap_min = 0;
      burst_gap_max = i % 3 == 0 ? 0 : 60;
      if (i > 0)
        both_resets();
      run_case(names[i], names[i] == "resync_n256");
    end
  endtask

  // an abandoned burst that completes no symbol leaves the loops as they were
  task automatic stray_beats();
    for (int i = 0; i < 3; i++)
      trs_beat({16'($urandom), $urandom}, 1'b0, pick(0, 1));
    trs_beat({16'($urandom), $urandom}, 1'b1, 1'b0);
    for (int i = 0; i < 5; i++)
      trs_beat({16'($urandom), $urandom}, 1'b0, 1'b0);
    trs_valid = 1'b0;
  endtask

  function automatic int stat_expected(int address);
    for (int i = 0; i < n_stat; i++)
      if (stat_mem[i][15:8] == address)
        return int'(stat_mem[i][7:0]);
    return 0;
  endfunction

  task automatic test_abandon();
    int counts [0:2];
    chatter = 1'b1;
    trs_gap_pct = 10;

    // trs_first in mid-burst, before the case's first burst
    begin_case("abandon_a");
    first_start(1'b0);
    stray_beats();
    stat_count_add[2] = 1;
    run_traffic();
    check_status();

    // abandon after whole symbols, then trs_first mid-burst and trs_last mid-symbol
    if (burst_symbol_beats < 5)
      fail("abandon_a needs symbols of at least five beats");
    for (int b = 0; b < 2 * burst_symbol_beats + 3; b++)
      trs_beat({16'($urandom), $urandom}, b == 0, 1'b0);
    for (int b = 0; b < 4; b++)
      trs_beat({16'($urandom), $urandom}, b == 0, b == 3);
    trs_beat({16'($urandom), $urandom}, 1'b1, 1'b1);
    trs_valid = 1'b0;
    stat_count_add[2] += 3;
    repeat (CORR_LIMIT + 20) @(posedge clk);
    stat_skip_loops = 1'b1;
    check_status();
    for (int i = 0; i < 3; i++)
      counts[i] = stat_expected(8'h45 + i) + stat_count_add[i];

    // the next clean burst, after a restore from context
    begin_case("abandon_b");
    for (int i = 0; i < 3; i++)
      stat_count_add[i] = counts[i];
    config_acquire();
    for (int a = 0; a < 32; a++)
      if (reg_mask(a) != 0)
        ring_write(a, reg_default(a));
    config_release();
    first_start(1'b1);
    run_traffic();
    check_status();

    // a start meets the first beat of a burst, and a beat with both flags cuts the burst off right after its last
    // symbol ends, while that symbol still waits for the loops
    both_resets();
    begin_case("abandon_c");
    if (n_burst != 1 || n_corr != 1 || n_cw != 0)
      fail("abandon_c needs exactly one burst with its correction and no codeword");
    first_start(1'b0);
    config_acquire();
    ring_write(8'h03, 8'h9C);
    ring_write(8'h04, 8'h07);
    trs_valid = 1'b0;
    do @(negedge clk); while (seq_ready !== 1'b1 || trs_ready !== 1'b1);
    core_step();
    fork
      seq_request(32, 1'b0, 1'b0);
      trs_beat(trs_mem[0][47:0], 1'b1, trs_mem[0][48]);
    join
    config_release();
    if (starts_on_burst != 1)
      fail("the start and the first beat of the burst were not taken together");
    for (int b = 1; b < burst_beats[0]; b++)
      trs_beat(trs_mem[b][47:0], trs_mem[b][49], b == burst_beats[0] - 1 ? 1'b0 : trs_mem[b][48]);
    trs_beat({16'($urandom), $urandom}, 1'b1, 1'b1);
    trs_valid = 1'b0;

    // both symbols update the loops with the gains in force at the first beat, as in the clean burst of the case,
    // but no correction comes out
    repeat (CORR_LIMIT + 20) @(posedge clk);
    stat_count_add[1] = -1;
    stat_count_add[2] = 2;
    check_status();
    fail_at_reset();
    fail_near_reset();
  endtask

  // the core is in reset: the ring gets its defaults back, then llr, trs and seq all wait for the first cycle with
  // ready high
  task automatic core_reset_into_b();
    config_acquire();
    for (int a = 0; a < 32; a++)
      if (reg_mask(a) != 0)
        ring_write(a, reg_default(a));
    check_registers();
    config_release();
    begin_case("corereset_b");
    if (n_ring != 0)
      fail("corereset_b must run on the default configuration");
    burst_gap_max = 0;
    burst_gap_min = 0;
    trs_gap_pct = 0;
    fork
      seq_request(32, 1'b0, 1'b1);
      send_codewords();
      send_bursts();
      begin
        repeat (pick(2, 6)) @(posedge clk);
        core_reset_release();
      end
    join
    wait_case_done();
    check_status();
  endtask

  task automatic test_core_reset();
    chatter = 1'b1;
    trs_gap_pct = 20;
    burst_gap_min = 200;
    burst_gap_max = 200;

    // reset with a decode and a burst in hand
    begin_case("corereset_a");
    first_start(1'b0);
    fork
      send_codewords();
      send_bursts();
      begin
        while (!cw_in_block && !core_abort)
          @(posedge clk);
        while (!(burst_active && burst_beat > 150) && !core_abort)
          @(posedge clk);
        repeat (pick(0, 50)) @(posedge clk);
        if (!cw_in_block || !burst_active)
          fail("reset did not meet both a decode and a burst");
        core_reset_assert();
      end
    join
    core_abort = 1'b0;
    core_reset_into_b();

    // reset while a codeword loads
    trs_gap_pct = 20;
    burst_gap_min = 200;
    burst_gap_max = 200;
    begin_case("corereset_a");
    first_start(1'b0);
    fork
      send_codewords();
      send_bursts();
      begin
        while (!(cw_loading && cw_beat_count >= 40) && !core_abort)
          @(posedge clk);
        core_reset_assert();
      end
    join
    core_abort = 1'b0;
    repeat (12) core_step();

    // and again while the snapshot of the first start after it is in flight
    fork
      seq_request(32, 1'b0, 1'b1);
      begin
        repeat (pick(2, 6)) @(posedge clk);
        core_reset_release();
        while (!start_window)
          @(posedge clk);
        repeat (pick(1, 12)) @(posedge clk);
        if (!start_window)
          fail("the snapshot landed before the reset");
        core_reset_assert();
      end
    join
    core_abort = 1'b0;
    core_reset_into_b();
    fail_core_reset();
    fail_burst_core_reset();
  endtask

  task automatic test_ring_reset();
    logic [7:0] value;
    burst_gap_min = 100;
    burst_gap_max = 400;
    chatter = 1'b1;

    // no snapshot outstanding, so the core keeps its copy
    begin_case("ringreset_a");
    if (n_ring % 2 != 1)
      fail("ringreset_a needs an odd number of configuration writes");
    first_start(1'b1);
    fork
      send_codewords();
      send_bursts();
      begin
        while (!cw_in_block && !core_abort)
          @(posedge clk);
        for (int i = 0; i < 3000 && !burst_active; i++)
          @(posedge clk);
        chatter_pause();
        config_acquire();
        ring_reset_pulse(pick(8, 12));
        check_registers();
        config_release();
        chatter_resume();
      end
    join
    wait_case_done();
    check_status();

    // ring reset with a byte held in the node and a frame cut short
    chatter_pause();
    config_acquire();
    ring_stall_pct = 100;
    repeat (3) ring_step();
    ring_send(NODE);
    ring_in_valid = 1'b0;
    repeat (3) ring_step();
    ring_reset_pulse(8);
    ring_stall_pct = 0;
    check_registers();
    config_release();
    chatter_resume();

    // ring reset while the snapshot of a start is in flight
    both_resets();
    begin_case("ringreset_b");
    if (n_ring % 2 != 0)
      fail("ringreset_b needs an even number of configuration writes");
    chatter_pause();
    config_acquire();
    write_case_config();
    fork
      seq_request(n_cw > 0 ? cw_lift[0] : 32, 1'b0, 1'b1);
      begin
        while (!start_window)
          @(posedge clk);
        repeat (pick(0, 12)) @(posedge clk);
        $display("ring reset with the snapshot of the start %0s", start_window ? "in flight" : "landed");
        ring_reset_pulse(8);
        ring_send(NODE);
        ring_send(8'h00);
        ring_send(8'h00);
        ring_in_valid = 1'b0;
      end
    join
    config_release();
    chatter_resume();
    run_traffic();
    check_status();

    // a start taken while the ring is in reset gets its snapshot after the reset, which holds the defaults and not
    // the values that the core and the held word had before it
    both_resets();
    begin_case("corereset_b");
    if (n_ring != 0)
      fail("corereset_b must run on the default configuration");
    chatter_pause();
    config_acquire();
    ring_write(8'h00, 8'h01);
    ring_write(8'h03, 8'h00);
    ring_write(8'h04, 8'h0F);
    ring_write(8'h08, 8'h5A);
    seq_request(32, 1'b0, 1'b1);
    fork
      ring_reset_pulse(pick(8, 12));
      begin
        wait (ring_rst_n === 1'b0);
        repeat (3) @(posedge ring_clk);
        seq_request(32, 1'b0, 1'b1);
      end
    join
    check_registers();
    config_release();
    chatter_resume();
    run_traffic();
    check_status();

    ring_reset_starts();
    fail_ring_reset();
    fail_burst_ring_reset();
  endtask

  // starts in the window after a ring reset
  int window_starts = 0;
  int window_timed = 0;
  int window_wait_min = 0;
  int window_wait_max = 0;

  function automatic longint time_ps(realtime at);
    return longint'(at * 1000.0);
  endfunction

  // the count-th rising edge after t of a clock with period and an edge at reference, -1 for an edge at t itself
  function automatic longint edge_after(longint t, longint reference, longint period, int count);
    longint offset;
    offset = (t - reference) % period;
    if (offset < 0)
      offset += period;
    if (offset == 0 || t < 0)
      return -1;
    return t - offset + count * period;
  endfunction

  // A start taken from lead cycles after ring_rst_n rises (before it, if negative) waits for the core to see the
  // end of the ring reset. Its readies are due in the cycle that the interface gives for this window.
  task automatic ring_reset_start(int lead, bit restore);
    int      reset_cycles;
    longint  clk_period;
    longint  clk_reference;
    longint  ring_reference;
    longint  rise;
    longint  taken;
    longint  core_free;
    longint  request;
    longint  acknowledge;
    longint  due;
    longint  seen;
    int      waited;
    reset_cycles = pick(8, 12);
    clk_period = $rtoi(period_ns * 1000.0 + 0.5);
    fork
      ring_reset_pulse(reset_cycles);
      begin
        wait (ring_rst_n === 1'b0);
        rise = time_ps($realtime) + reset_cycles * time_ps(RING_PERIOD);
        do
          core_step();
        while (time_ps(last_rise) + clk_period < rise + lead * clk_period);
        seq_start = 1'b1;
        seq_lift = 6'd32;
        seq_restore = restore;
        @(negedge clk);
        if (seq_ready !== 1'b1)
          fail("bench: seq_ready low for a start in the window after a ring reset");
        @(posedge clk);
        taken = time_ps($realtime);
        #(DRIVE_DELAY);
        seq_start = 1'b0;
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
        end while (seq_ready !== 1'b1 && waited < 400);
        seen = time_ps(last_rise);
      end
    join

    // request at the fourth clk edge after the ring reset ends, or the second after the start if that is later
    clk_reference = time_ps(last_rise);
    ring_reference = time_ps(last_ring_rise);
    core_free = edge_after(edge_after(rise, ring_reference, time_ps(RING_PERIOD), 2), clk_reference, clk_period, 4);
    request = core_free > taken + clk_period ? core_free : taken + clk_period;
    acknowledge = edge_after(edge_after(request, ring_reference, time_ps(RING_PERIOD), 3), clk_reference, clk_period, 3);
    due = acknowledge + (1 + restore) * clk_period;
    window_starts++;
    if (core_free < 0 || acknowledge < 0) begin
      $display("start %0d cycles from ring_rst_n rising: a clk and a ring_clk edge meet, not timed", lead);
    end else begin
      $display("start %0d cycles from ring_rst_n rising, seq_restore %0b: request at clk edge %0d, readies after %0d cycles",
               lead, restore, (request - taken) / clk_period + 1, (due - taken) / clk_period + 1);
      if (seen != due)
        fail($sformatf("readies back %0d cycles after a start %0d cycles from ring_rst_n rising, the snapshot gives %0d",
                       (seen - taken) / clk_period + 1, lead, (due - taken) / clk_period + 1));
      waited = int'((due - taken) / clk_period + 1);
      if (window_timed == 0 || waited < window_wait_min)
        window_wait_min = waited;
      if (waited > window_wait_max)
        window_wait_max = waited;
      window_timed++;
    end
    repeat (8) core_step();
  endtask

  task automatic ring_reset_starts();
    int leads [$] = '{-40, -8, 0, 8, 14, 18, 20, 22, 24, 27, 30, 34, 40};
    chatter_pause();
    config_acquire();
    foreach (leads[i])
      ring_reset_start(leads[i], 1'(i % 2));
    config_release();
    chatter_resume();
    $display("%0d of %0d starts after a ring reset timed, readies back after %0d to %0d cycles",
             window_timed, window_starts, window_wait_min, window_wait_max);
    if (window_timed == 0)
      fail("no start after a ring reset was timed");
  endtask

  // core resets at every ring phase
  localparam int PHASE_STEPS = 20;
  localparam realtime PHASE_TOLERANCE = 0.1;

  function automatic realtime ring_phase(realtime at);
    realtime offset;
    offset = at - last_ring_rise;
    return offset - RING_PERIOD * $floor(offset / RING_PERIOD);
  endfunction

  // Clk edges step gcd(clk period, ring period) against ring_clk (1 ps at 941 ps, 0.4 ns at 800 ps), so each
  // nominal phase is moved to the nearest one that a pin change after a clk edge can take.
  function automatic longint phase_grid_ps();
    longint a;
    longint b;
    longint r;
    a = $rtoi(period_ns * 1000.0 + 0.5);
    b = time_ps(RING_PERIOD);
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic realtime reachable_phase(realtime nominal);
    realtime grid;
    realtime origin;
    realtime phase;
    grid = phase_grid_ps() / 1000.0;
    origin = ring_phase(last_rise + 0.3 * period_ns);
    phase = origin + grid * $floor((nominal - origin) / grid + 0.5);
    return phase - RING_PERIOD * $floor(phase / RING_PERIOD);
  endfunction

  // returns on the clk edge that lies lead cycles before a pin change at the given ring phase
  task automatic wait_ring_phase(realtime phase, int lead);
    realtime distance;
    for (int tries = 0; tries < 4000; tries++) begin
      @(posedge clk);
      distance = ring_phase($realtime + (lead + 0.3) * period_ns) - phase;
      if (distance > RING_PERIOD / 2)
        distance -= RING_PERIOD;
      else if (distance < -RING_PERIOD / 2)
        distance += RING_PERIOD;
      if (distance <= PHASE_TOLERANCE && distance >= -PHASE_TOLERANCE)
        return;
    end
    fail($sformatf("bench: no clk edge within %0.2f ns of ring phase %0.2f ns", PHASE_TOLERANCE, phase));
  endtask

  // eight cycles of core reset from just after this clk edge, with the chosen accesses offered from the release
  task automatic core_reset_pulse(bit llr, bit trs, bit start);
    pin_delay();
    rst_n = 1'b0;
    llr_valid = 1'b0;
    trs_valid = 1'b0;
    seq_start = 1'b0;
    repeat (8) @(posedge clk);
    pin_delay();
    rst_n = 1'b1;
    if (llr) begin
      llr_data = llr_mem[0][95:0];
      llr_last = llr_mem[0][96];
      llr_valid = 1'b1;
    end
    if (trs) begin
      trs_data = trs_mem[0][47:0];
      trs_first = trs_mem[0][49];
      trs_last = trs_mem[0][48];
      trs_valid = 1'b1;
    end
    if (start) begin
      seq_lift = 6'd32;
      seq_restore = 1'b0;
      seq_start = 1'b1;
    end
  endtask

  // the case's changed settings and the context go to the ring before the reset, but the TIME_GAIN write lands
  // just after rst_n falls, so a snapshot taken before the reset misses it
  bit late_write_waiting = 1'b0;

  task automatic write_reset_settings(logic [15:0] freq, logic [15:0] timing);
    logic [7:0] late;
    config_acquire();
    late = ring_reg[8'h04];
    for (int i = 0; i < n_ring; i++)
      if (ring_mem[i][15:8] == 8'h04)
        late = ring_mem[i][7:0];
      else if (ring_reg[ring_mem[i][15:8]] != (ring_mem[i][7:0] & reg_mask(ring_mem[i][15:8])))
        ring_write(ring_mem[i][15:8], ring_mem[i][7:0]);
    if (late == ring_reg[8'h04])
      fail("bench: reset_phase_a and reset_phase_b must differ in TIME_GAIN");
    ring_write(8'h18, freq[7:0]);
    ring_write(8'h19, freq[15:8]);
    ring_write(8'h1A, timing[7:0]);
    ring_write(8'h1B, timing[15:8]);

    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
    ring_step();
    ring_send(NODE);
    ring_send(8'h84);
    ring_in_valid = 1'b0;
    late_write_waiting = 1'b1;
    wait (rst_n === 1'b0);
    ring_step();
    ring_send(late);
    ring_in_valid = 1'b0;
    late_write_waiting = 1'b0;
    while (ring_out_count != ring_in_count)
      ring_step();
    ring_lock = 1'b0;
    config_release();
  endtask

  // the loops hold the restored context, the rest of the status is the case's
  task automatic check_context(logic [15:0] freq, logic [15:0] timing);
    logic [7:0] expected [0:7];
    repeat (STATUS_AGE) @(posedge ring_clk);
    config_acquire();
    read_status();
    config_release();
    expected[0] = freq[7:0];
    expected[1] = freq[15:8];
    expected[2] = timing[7:0];
    expected[3] = timing[15:8];
    for (int a = 4; a < 8; a++)
      expected[a] = 8'(stat_expected(8'h40 + a));
    for (int a = 0; a < 8; a++)
      if (status_read[a] !== expected[a])
        fail($sformatf("status %h read %h, expected %h (context time %h freq %h restored after the reset)",
                       8'h40 + a, status_read[a], expected[a], timing, freq));
  endtask

  // the two cases differ only in MAX_ITER and TIME_GAIN, and each reset changes from one to the other
  task automatic test_reset_phase();
    string names [2];
    logic [15:0] freq;
    logic [15:0] timing;
    realtime phase;
    realtime phases [PHASE_STEPS];
    string phase_list;
    int lead;
    int resets;
    names = '{"reset_phase_a", "reset_phase_b"};
    chatter = 1'b1;
    for (int i = 1; i >= 0; i--) begin
      begin_case(names[i]);
      if (n_cw != 1 || n_burst != 1 || n_corr != 1 || cw_lift[0] != 32)
        fail($sformatf("%s needs one codeword of lifting size 32 and one burst with its correction", names[i]));
      first_start(1'b0);
      run_traffic();
      check_status();
      if (i == 1)
        both_resets();
    end
    for (int step = 0; step < PHASE_STEPS; step++) begin
      phases[step] = reachable_phase(step * RING_PERIOD / PHASE_STEPS);
      phase_list = {phase_list, $sformatf(" %0.3f", phases[step])};
      for (int other = 0; other < step; other++) begin
        realtime apart;
        apart = phases[step] - phases[other];
        apart = apart - RING_PERIOD * $floor(apart / RING_PERIOD + 0.5);
        if (apart < phase_grid_ps() / 2000.0 && apart > -phase_grid_ps() / 2000.0)
          fail($sformatf("bench: sweep phases %0d and %0d both fall on %0.3f ns", other, step, phases[step]));
      end
    end
    $display("ring phases of the sweep, clk edges %0d ps apart against ring_clk:%s", phase_grid_ps(), phase_list);

    freq = '0;
    timing = '0;
    resets = 0;
    for (int step = 0; step < PHASE_STEPS; step++) begin
      phase = phases[step];
      for (int state = 0; state < 3; state++) begin

        // two starts since the last reset, or a third for an odd count
        if (state == 1 || (state == 2 && step % 2 == 1))
          seq_request(32, 1'b0, 1'b1);

        // a context that differs in every byte from the last one
        freq = freq + 16'h0101 * 16'(pick(1, 254));
        timing = timing + 16'h0101 * 16'(pick(1, 254));
        resets++;
        begin_case(names[resets % 2]);
        fork
          write_reset_settings(freq, timing);
          begin
            while (!late_write_waiting)
              @(posedge clk);

            // state 2 takes a start whose snapshot is still on its way at the reset
            if (state == 2) begin
              lead = 2 + step % 10;
              wait_ring_phase(phase, lead);
              #(DRIVE_DELAY);
              seq_lift = 6'd32;
              seq_restore = 1'b0;
              seq_start = 1'b1;
              @(posedge clk);
              #(DRIVE_DELAY);
              seq_start = 1'b0;
              repeat (lead - 1) @(posedge clk);
              if (!start_window)
                fail("bench: the snapshot of the start landed before the reset");
            end else begin
              wait_ring_phase(phase, 0);
            end

            // a codeword, a burst and a start wait from the release
            core_reset_pulse(1'b1, 1'b1, 1'b1);
            fork
              send_codewords();
              send_bursts();
              seq_request(32, 1'b0, 1'b0);
            join
          end
        join
        wait_case_done();

        seq_request(32, 1'b1, 1'b1);
        check_context(freq, timing);
      end
    end
    $display("%0d core resets over %0d ring phases", resets, PHASE_STEPS);
    fail_reset_read();
  endtask

  // settings held over a core reset, a decode and a burst
  logic [15:0] settings_new [0:LIST_DEPTH-1];
  logic [15:0] settings_old [0:LIST_DEPTH-1];
  int          n_settings_new = 0;
  int          n_settings_old = 0;
  bit          settings_written = 1'b0;

  task automatic write_settings(bit newer);
    if (newer)
      for (int i = 0; i < n_settings_new; i++)
        ring_write(settings_new[i][15:8], settings_new[i][7:0]);
    else
      for (int i = 0; i < n_settings_old; i++)
        ring_write(settings_old[i][15:8], settings_old[i][7:0]);
  endtask

  task automatic send_codeword(int k, int first_beat, int gaps_from);
    for (int b = 0; b < cw_beats[k]; b++) begin
      if (gaps_from >= 0 && b >= gaps_from && chance(50))
        llr_idle(pick(2, 4));
      llr_beat(llr_mem[first_beat + b][95:0], llr_mem[first_beat + b][96]);
    end
    llr_valid = 1'b0;
  endtask

  task automatic send_burst(int j, int first_beat);
    for (int b = 0; b < burst_beats[j]; b++)
      trs_beat(trs_mem[first_beat + b][47:0], trs_mem[first_beat + b][49], trs_mem[first_beat + b][48]);
    trs_valid = 1'b0;
  endtask

  // the first codeword and burst wait at the ports from the release and must run on the ring's settings
  task automatic hold_over_reset();
    begin_case("config_hold_a");
    if (n_cw != 1 || n_burst != 1 || n_corr != 1 || cw_lift[0] != 32)
      fail("config_hold_a needs one codeword of lifting size 32 and one burst with its correction");
    first_start(1'b0);
    if (ring_reg[8'h00] == reg_default(8'h00) || mirror_trs_len() == 255 || ring_reg[8'h04] == reg_default(8'h04)
        || ring_reg[8'h08] == reg_default(8'h08))
      fail("config_hold_a must set MAX_ITER, TRS_LEN, TIME_GAIN and CINIT0 away from their defaults");
    repeat (pick(20, 60)) @(posedge clk);
    core_reset_pulse(1'b1, 1'b1, 1'b0);
    run_traffic();
    check_status();
  endtask

  // new settings and a new lifting size arrive while codeword 0 loads and while codeword 1 decodes
  task automatic hold_over_decode();
    begin_case("config_hold_b");
    if (n_cw != 3 || n_burst != 0)
      fail("config_hold_b needs three codewords and no burst");
    for (int k = 1; k < n_cw; k++)
      if (cw_lift[k] == cw_lift[k-1] || cw_max_iter[k] == cw_max_iter[k-1])
        fail("config_hold_b needs a new lifting size and MAX_ITER at each codeword");
    first_start(1'b0);

    fork
      send_codeword(0, 0, 20);
      begin
        while (!(cw_loading && cw_beat_count >= 10))
          @(posedge clk);
        config_acquire();
        ring_write(8'h00, 8'(cw_max_iter[1]));
        seq_request(cw_lift[1], 1'b0, 1'b1);
        config_release();
        if (!cw_loading)
          fail("bench: the snapshot landed after codeword 0 had loaded");
      end
    join
    codeword_status(0);

    send_codeword(1, cw_beats[0], -1);
    repeat (pick(100, 400)) @(posedge clk);
    config_acquire();
    ring_write(8'h00, 8'(cw_max_iter[2]));
    seq_request(cw_lift[2], 1'b0, 1'b1);
    config_release();
    if (!cw_in_block)
      fail("bench: the snapshot landed after codeword 1 had been decoded");
    codeword_status(1);

    send_codeword(2, cw_beats[0] + cw_beats[1], -1);
    codeword_status(2);
    wait_case_done();
    check_status();
  endtask

  // new settings during a burst: a start raised in mid-burst is taken at once and lands there, so does one taken
  // with a first beat, and neither changes the burst in flight
  task automatic hold_over_burst();
    int on_burst;
    int in_burst;
    longint raised_at;
    bit start_raised;
    begin_case("config_hold_c2");
    if (n_burst != 2 || n_corr != 2 || n_cw != 0)
      fail("config_hold_c2 needs two bursts with their corrections and no codeword");
    n_settings_new = n_ring;
    for (int i = 0; i < n_ring; i++)
      settings_new[i] = ring_mem[i];
    begin_case("config_hold_c");
    if (n_burst != 1 || n_corr != 1 || n_cw != 0)
      fail("config_hold_c needs one burst with its correction and no codeword");
    n_settings_old = n_ring;
    for (int i = 0; i < n_ring; i++)
      settings_old[i] = ring_mem[i];
    if (n_settings_new != n_settings_old)
      fail("config_hold_c and config_hold_c2 must write the same registers");
    for (int i = 0; i < n_settings_old && i < n_settings_new; i++)
      if (settings_old[i][15:8] != settings_new[i][15:8])
        fail("config_hold_c and config_hold_c2 must write the same registers");
    for (int a = 8'h18; a <= 8'h1B; a++)
      if (ring_reg[a] != 8'h00)
        fail("bench: the restores below need a zero context");
    first_start(1'b0);

    settings_written = 1'b0;
    start_raised = 1'b0;
    in_burst = starts_in_burst;
    fork
      begin
        for (int b = 0; b < burst_beats[0]; b++) begin
          if (b == burst_beats[0] / 3) begin
            trs_valid = 1'b0;
            while (!settings_written || !start_raised)
              core_step();
          end
          trs_beat(trs_mem[b][47:0], trs_mem[b][49], trs_mem[b][48]);
        end
        trs_valid = 1'b0;
      end
      begin
        while (!(burst_active && burst_beat >= 4))
          @(posedge clk);
        config_acquire();
        write_settings(1'b1);
        settings_written = 1'b1;
        core_align();
        raised_at = cycle;
        start_raised = 1'b1;
        seq_request(32, 1'b0, 1'b1);
        config_release();
      end
    join

    // the start does not wait for the burst's end, and the burst's correction is that of the old settings
    if (starts_in_burst != in_burst + 1)
      fail("config_hold_c: the start raised in mid-burst was not taken while the burst was open");
    else if (start_cycle > raised_at + 1)
      fail($sformatf("config_hold_c: the start raised in mid-burst waited %0d cycles with no finished symbol waiting",
                     start_cycle - raised_at));
    wait_case_done();

    // a restore from the zero context starts the loops as a reset does
    seq_request(32, 1'b1, 1'b1);
    begin_case("config_hold_c2");
    stat_count_add[1] = 1;
    send_burst(0, 0);
    while (mon_corr < 1)
      @(posedge clk);

    config_acquire();
    write_settings(1'b0);
    trs_valid = 1'b0;
    do @(negedge clk); while (seq_ready !== 1'b1 || trs_ready !== 1'b1);
    core_step();
    on_burst = starts_on_burst;
    fork
      seq_request(32, 1'b0, 1'b0);
      trs_beat(trs_mem[burst_beats[0]][47:0], trs_mem[burst_beats[0]][49], trs_mem[burst_beats[0]][48]);
    join
    config_release();
    if (starts_on_burst != on_burst + 1)
      fail("bench: the start and the first beat of burst 1 were not taken together");
    for (int b = 1; b < burst_beats[1]; b++)
      trs_beat(trs_mem[burst_beats[0] + b][47:0], trs_mem[burst_beats[0] + b][49], trs_mem[burst_beats[0] + b][48]);
    trs_valid = 1'b0;
    wait_case_done();
    check_status();

    // the old settings serve a burst again after a restore
    seq_request(32, 1'b1, 1'b1);
    begin_case("config_hold_c");
    stat_count_add[1] = 3;
    send_burst(0, 0);
    wait_case_done();
    check_status();
  endtask

  task automatic test_config_hold();
    chatter = 1'b1;
    hold_over_reset();
    both_resets();
    hold_over_decode();
    both_resets();
    hold_over_burst();
  endtask

  // starts that meet open bursts and partly loaded codewords
  function automatic logic [7:0] start_status(int i, int address);
    return start_mem[i][8 * (address - 8'h40) +: 8];
  endfunction

  // the status after start i of the case, with nothing in flight that changes it
  task automatic check_start_status(int i);
    repeat (STATUS_AGE) @(posedge ring_clk);
    config_acquire();
    read_status();
    config_release();
    for (int a = 0; a < 8; a++)
      if (status_read[a] !== start_status(i, 8'h40 + a))
        fail($sformatf("case %s, after start %0d: status %h read %h, expected %h", case_name, i, 8'(8'h40 + a),
                       status_read[a], start_status(i, 8'h40 + a)));
    $display("case %s: status after start %0d %h %h %h %h %h %h %h %h", case_name, i, status_read[0], status_read[1],
             status_read[2], status_read[3], status_read[4], status_read[5], status_read[6], status_read[7]);
  endtask

  // Offers a start and holds it until it is taken or limit cycles have passed. Gives the cycles it waited (-1
  // when not taken), the cycle in which it was taken, and whether a TRS beat was taken in that cycle.
  task automatic start_offer(int lift, bit restore, int limit, output int waited, output longint taken_at,
                             output bit with_beat);
    bit taken;
    core_align();
    seq_start = 1'b1;
    seq_lift = 6'(lift);
    seq_restore = restore;
    waited = 0;
    taken = 1'b0;
    while (!taken && waited <= limit) begin
      @(negedge clk);
      if (seq_ready === 1'b1)
        taken = 1'b1;
      else
        waited++;
    end
    if (!taken) begin
      waited = -1;
      return;
    end
    taken_at = cycle;
    with_beat = trs_valid === 1'b1 && trs_ready === 1'b1;
    core_step();
    seq_start = 1'b0;
    if (idle_noise) begin
      seq_lift = 6'($urandom);
      seq_restore = 1'($urandom);
    end
  endtask

  // from the cycle after a taken start, trs_ready stays low until seq_ready shows the landing, and the restore
  // with it, and both rise together
  task automatic check_trs_held(longint taken_at, bit restore);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (seq_ready !== 1'b1 && trs_ready !== 1'b0)
        fail($sformatf("trs_ready high %0d cycles after a start with seq_restore %0b, before seq_ready", cycles, restore));
    end while (seq_ready !== 1'b1 && cycles < 400);
    if (trs_ready !== 1'b1)
      fail($sformatf("trs_ready low when seq_ready rose %0d cycles after a start", cycles));
    $display("start taken in cycle %0d, seq_restore %0b: trs_ready low until cycle %0d, seq_ready and trs_ready back together",
             taken_at, restore, cycle);
    core_step();
  endtask

  function automatic bit start_fits(int i, int bursts, bit restore, int abandons);
    return int'(start_mem[i][111:104]) == bursts && start_mem[i][88] == restore && int'(start_mem[i][81:80]) == abandons;
  endfunction

  // beats 0 to 245 of a two-symbol burst, trs_valid low, and 20,000 cycles later a start with restore, held
  task automatic test_stop_burst();
    int waited;
    longint taken_at;
    bit with_beat;
    chatter = 1'b1;
    begin_case("stop_burst");
    if (n_start != 1 || n_burst != 2 || n_corr != 1 || n_cw != 0 || burst_beats[0] != 246 || burst_whole[0] != 256
        || burst_whole[1] != 0 || !start_fits(0, 1, 1'b1, 2))
      fail("bench: stop_burst needs 246 of the 256 beats of a burst, a start with restore and a whole burst");
    first_start(1'b0);
    if (mirror_trs_len() != 255)
      fail("bench: stop_burst runs at TRS_LEN 255");
    send_burst(0, 0);

    // the start is offered in the 20,000th cycle after the last beat
    trs_idle(19999);
    last_progress = cycle;
    start_offer(32, 1'b1, START_LIMIT, waited, taken_at, with_beat);
    if (waited < 0) begin
      fail($sformatf("start with seq_restore 1 not taken within %0d cycles, 20000 cycles after a burst stopped in symbol 1",
                     START_LIMIT));
      finish_run();
      return;
    end
    $display("start taken %0d cycles after it was offered", waited);
    if (waited != 0)
      fail($sformatf("start waited %0d cycles with no finished symbol waiting for the loops", waited));
    check_trs_held(taken_at, 1'b1);
    check_start_status(0);

    send_burst(1, burst_beats[0]);
    wait_case_done();
    check_status();
  endtask

  // 40 of the 75 beats of a codeword at Z = 24, llr_valid low, a start with restore at Z = 16 and a whole codeword
  task automatic test_stop_codeword();
    int lift;
    chatter = 1'b1;
    begin_case("stop_codeword");
    if (n_start != 1 || n_cw != 2 || !start_fits(0, 0, 1'b1, 1) || cw_words[0] != 0 || cw_beats[0] >= beats_of(cw_lift[0])
        || cw_lift[1] == cw_lift[0])
      fail("bench: stop_codeword needs a stopped codeword, a start with restore at another lifting size and a whole codeword");
    first_start(1'b0);
    send_codeword(0, 0, 0);
    llr_idle(pick(200, 2000));
    if (!cw_loading || cw_beat_count != cw_beats[0])
      fail("bench: codeword 0 is not partly loaded");

    lift = int'(start_mem[0][103:96]);
    config_acquire();
    seq_request(lift, 1'b1, 1'b1);
    config_release();
    if (mon_cw_in != 1 || cw_loading)
      fail("bench: the start did not drop codeword 0");
    check_start_status(0);

    stat_count_add[0] = -1;
    send_codeword(1, cw_beats[0], 0);
    codeword_status(1);
    wait_case_done();
    stat_count_add[0] = 0;
    check_status();
  endtask

  // the rest of a burst after the start that abandoned it, taken and dropped, the last beat with trs_last
  task automatic rest_of_burst(int j);
    for (int b = burst_beats[j]; b < burst_whole[j]; b++)
      trs_beat({16'($urandom), $urandom}, 1'b0, b == burst_whole[j] - 1);
    trs_valid = 1'b0;
  endtask

  // beats from..to - 1 of burst j, which begins at beat first of the case, with a pause before beat pause_at
  task automatic burst_part(int first, int from, int to, int pause_at);
    for (int b = from; b < to; b++) begin
      if (b == pause_at)
        trs_idle(CORR_LIMIT + 20);
      trs_beat(trs_mem[first + b][47:0], trs_mem[first + b][49], trs_mem[first + b][48]);
    end
    trs_valid = 1'b0;
  endtask

  task automatic wait_start_landed();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (start_window && cycles < 400);
    if (start_window)
      fail("the snapshot of a start did not land within 400 cycles");
    core_step();
  endtask

  task automatic wait_burst_corrections(int count);
    longint begun;
    begun = cycle;
    while (mon_corr < count && cycle - begun < 2 * CORR_LIMIT)
      @(posedge clk);
    if (mon_corr < count)
      fail($sformatf("case %s: %0d of %0d corrections", case_name, mon_corr, count));
    do @(negedge clk); while (seq_ready !== 1'b1);
    core_step();
  endtask

  task automatic test_start_open_burst();
    int waited;
    longint taken_at;
    bit with_beat;
    int symbol_beats;
    int first;
    int on_burst;
    int in_burst;
    int abandoned;
    chatter = 1'b1;
    begin_case("start_open_burst");
    if (n_start != 5 || n_burst != 5 || n_corr != 3 || n_cw != 0 || burst_whole[0] == 0 || burst_whole[1] != 0
        || burst_whole[2] != 0 || burst_whole[3] != burst_beats[3] + 1 || burst_whole[4] != 0 || !start_fits(0, 1, 1'b1, 2)
        || !start_fits(1, 2, 1'b0, 0) || !start_fits(2, 3, 1'b0, 0) || !start_fits(3, 4, 1'b1, 2) || !start_fits(4, 4, 1'b1, 0))
      fail("bench: start_open_burst needs its five bursts and five starts");
    first_start(1'b0);
    symbol_beats = (mirror_trs_len() + 2) / 2;
    if (burst_beats[0] <= symbol_beats + 8 || burst_beats[0] >= 2 * symbol_beats || burst_beats[1] < 2 * symbol_beats
        || burst_beats[2] < 2 * symbol_beats || burst_whole[3] % symbol_beats != 0)
      fail("bench: burst 0 must stop in symbol 1, bursts 1 and 2 have two symbols or more, and burst 3 stop at its ending beat");

    // Burst 0 pauses in symbol 1 for longer than symbol 0's loop update may take, so seq_ready is up when the
    // beats flow again. A start with restore comes with the first beat past the case's, which is dropped with
    // the rest of the burst.
    burst_part(0, 0, burst_beats[0], burst_beats[0] - 8);
    abandoned = bursts_abandoned;
    fork
      rest_of_burst(0);
      start_offer(32, 1'b1, START_LIMIT, waited, taken_at, with_beat);
    join
    if (waited < 0) begin
      fail($sformatf("start with seq_restore 1 in mid-burst not taken within %0d cycles", START_LIMIT));
      finish_run();
      return;
    end
    if (waited != 0 || !with_beat)
      fail($sformatf("start with seq_restore 1 in mid-burst not taken with the beat of its first cycle (waited %0d, beat %0b)",
                     waited, with_beat));
    if (bursts_abandoned != abandoned + 1)
      fail("bench: the start with seq_restore 1 did not abandon burst 0");
    wait_start_landed();
    check_start_status(0);

    // A start without restore in mid-symbol 1 of burst 1 is taken at once. The burst goes on after the landing
    // and gives the correction of the model, and ABANDON_COUNT stays.
    first = burst_beats[0];
    in_burst = starts_in_burst;
    burst_part(first, 0, symbol_beats + 20, symbol_beats + 12);
    fork
      burst_part(first, symbol_beats + 20, burst_beats[1], -1);
      start_offer(32, 1'b0, START_LIMIT, waited, taken_at, with_beat);
    join
    if (waited < 0) begin
      fail($sformatf("start with seq_restore 0 in mid-burst not taken within %0d cycles", START_LIMIT));
      finish_run();
      return;
    end
    if (waited != 0 || !with_beat || starts_in_burst != in_burst + 1)
      fail($sformatf("start with seq_restore 0 in mid-burst not taken at once with a beat of the burst (waited %0d, beat %0b)",
                     waited, with_beat));
    wait_burst_corrections(1);
    check_start_status(1);

    // A start without restore offered in the cycle after the last beat of symbol 0 of burst 2 waits for that
    // symbol's loop update, and trs_ready holds the next symbol meanwhile. The burst then goes on.
    first = burst_beats[0] + burst_beats[1];
    in_burst = starts_in_burst;
    fork
      burst_part(first, 0, burst_beats[2], -1);
      begin
        do core_step(); while (!(burst_active && burst_beat >= symbol_beats));
        start_offer(32, 1'b0, START_LIMIT, waited, taken_at, with_beat);
      end
    join
    if (waited < 0) begin
      fail($sformatf("start after the last beat of a symbol not taken within %0d cycles", START_LIMIT));
      finish_run();
      return;
    end
    $display("start after the last beat of symbol 0 taken after %0d cycles", waited);
    if (waited == 0)
      fail("start taken in the cycle after the last beat of a symbol, before its loop update");
    if (starts_in_burst != in_burst + 1)
      fail("start after the last beat of symbol 0 not taken while the burst was open");
    wait_burst_corrections(2);
    check_start_status(2);

    // burst 3 stops before its ending beat, which comes with a start with restore and is dropped
    first = burst_beats[0] + burst_beats[1] + burst_beats[2];
    abandoned = bursts_abandoned;
    burst_part(first, 0, burst_beats[3], burst_beats[3] - 8);
    fork
      begin
        trs_beat({16'($urandom), $urandom}, 1'b0, 1'b1);
        trs_valid = 1'b0;
      end
      start_offer(32, 1'b1, START_LIMIT, waited, taken_at, with_beat);
    join
    if (waited < 0) begin
      fail($sformatf("start with seq_restore 1 with an ending beat not taken within %0d cycles", START_LIMIT));
      finish_run();
      return;
    end
    if (waited != 0 || !with_beat)
      fail($sformatf("start with seq_restore 1 not taken with the ending beat of burst 3 (waited %0d, beat %0b)", waited, with_beat));
    if (bursts_abandoned != abandoned + 1)
      fail("bench: the start with seq_restore 1 did not abandon burst 3");
    wait_start_landed();
    check_start_status(3);

    // burst 4 begins in the cycle of a start with restore, and its next beat waits until after the restore
    first = first + burst_beats[3];
    config_acquire();
    trs_valid = 1'b0;
    do @(negedge clk); while (seq_ready !== 1'b1 || trs_ready !== 1'b1);
    core_step();
    on_burst = starts_on_burst;
    fork
      seq_request(32, 1'b1, 1'b0);
      trs_beat(trs_mem[first][47:0], trs_mem[first][49], trs_mem[first][48]);
    join
    config_release();
    if (starts_on_burst != on_burst + 1)
      fail("bench: the start and the first beat of burst 4 were not taken together");
    taken_at = start_cycle;
    trs_beat(trs_mem[first + 1][47:0], trs_mem[first + 1][49], trs_mem[first + 1][48]);
    trs_valid = 1'b0;
    $display("burst 4: beat 1 taken %0d cycles after the start with restore", cycle - 1 - taken_at);
    if (cycle - 1 - taken_at < 7 + $rtoi($floor(2 * RING_PERIOD / period_ns)))
      fail($sformatf("burst 4: beat 1 taken %0d cycles after the start with restore, before the restore can have been made",
                     cycle - 1 - taken_at));
    check_start_status(4);
    for (int b = 2; b < burst_beats[4]; b++)
      trs_beat(trs_mem[first + b][47:0], trs_mem[first + b][49], trs_mem[first + b][48]);
    trs_valid = 1'b0;
    wait_case_done();
    check_status();
  endtask

  // a start with restore and the beat of codeword k that the index gives, taken in one cycle
  task automatic start_with_llr_beat(int beat, int lift);
    config_acquire();
    llr_valid = 1'b0;
    do @(negedge clk); while (seq_ready !== 1'b1 || llr_ready !== 1'b1);
    core_step();
    fork
      seq_request(lift, 1'b1, 1'b0);
      llr_beat(llr_mem[beat][95:0], llr_mem[beat][96]);
    join
    config_release();
  endtask

  // Starts with restore meet codeword 0's last beat and codeword 1's first beat, and keep both. One in codeword 3
  // drops it with the beat of the next cycle, and llr_ready is low in the three cycles after that.
  task automatic test_start_codeword();
    int beat;
    int on_first;
    int on_last;
    int dropped;
    chatter = 1'b1;
    begin_case("start_codeword");
    if (n_start != 3 || n_cw != 5 || n_burst != 0 || !start_fits(0, 0, 1'b1, 0) || !start_fits(1, 0, 1'b1, 0)
        || !start_fits(2, 0, 1'b1, 1) || cw_lift[1] != cw_lift[0] || cw_lift[2] == cw_lift[1] || cw_words[3] != 0
        || cw_lift[4] != cw_lift[3] || cw_beats[3] < 2)
      fail("bench: start_codeword needs its five codewords and three starts with restore");
    first_start(1'b0);

    // codeword 0 keeps its last beat, taken with the start
    beat = 0;
    for (int b = 0; b < cw_beats[0] - 1; b++)
      llr_beat(llr_mem[beat + b][95:0], llr_mem[beat + b][96]);
    on_last = starts_on_last_beat;
    start_with_llr_beat(beat + cw_beats[0] - 1, cw_lift[1]);
    llr_valid = 1'b0;
    if (starts_on_last_beat != on_last + 1)
      fail("bench: the start and the last beat of codeword 0 were not taken together");
    codeword_status(0);
    beat += cw_beats[0];

    // codeword 1 begins with the start, which gives the next lifting size, and keeps its own
    on_first = starts_on_first_beat;
    start_with_llr_beat(beat, cw_lift[2]);
    if (starts_on_first_beat != on_first + 1)
      fail("bench: the start and the first beat of codeword 1 were not taken together");
    for (int b = 1; b < cw_beats[1]; b++)
      llr_beat(llr_mem[beat + b][95:0], llr_mem[beat + b][96]);
    llr_valid = 1'b0;
    codeword_status(1);
    beat += cw_beats[1];

    send_codeword(2, beat, -1);
    codeword_status(2);
    beat += cw_beats[2];

    // codeword 3 comes after the start that its new lifting size needs, and its last beat is never sent
    config_acquire();
    seq_request(cw_lift[3], 1'b0, 1'b1);
    config_release();
    for (int b = 0; b < cw_beats[3] - 1; b++)
      llr_beat(llr_mem[beat + b][95:0], llr_mem[beat + b][96]);
    dropped = llr_beats_dropped;
    start_with_llr_beat(beat + cw_beats[3] - 1, cw_lift[4]);
    llr_beat(random_llr_word(), 1'b0);
    llr_valid = 1'b0;
    if (mon_cw_in != 4 || cw_loading)
      fail("bench: the start with seq_restore 1 did not drop codeword 3");
    if (llr_beats_dropped != dropped + 1)
      fail("bench: the beat after the start was not taken in the cycle after it");
    wait_start_landed();
    check_start_status(2);
    beat += cw_beats[3];

    stat_count_add[0] = -1;
    send_codeword(4, beat, -1);
    codeword_status(4);
    wait_case_done();
    stat_count_add[0] = 0;
    check_status();
  endtask

  // Codeword a stops at beat k + 1, which is offered from the cycle after beat k and held through the gap after
  // it. The start with restore is taken offset cycles after beat k and must drop the codeword with the held beat.
  task automatic start_in_beat_gap(int a, int first, int offset);
    int lift;
    int held;
    int b;
    int dropping;
    int dropped;
    longint due;
    longint beat_cycle;
    longint taken_at;
    longint held_at;
    lift = cw_lift[a];
    held = cw_beats[a] - 1;
    dropping = starts_dropping;
    dropped = llr_beats_dropped;
    due = -1;
    beat_cycle = -1;
    taken_at = -1;
    held_at = -1;

    config_acquire();
    core_align();
    llr_valid = 1'b1;
    b = 0;
    while (b <= held || taken_at < 0) begin
      if (b <= held) begin
        llr_data = llr_mem[first + b][95:0];
        llr_last = llr_mem[first + b][96];
      end else begin
        llr_valid = 1'b0;
      end
      if (cycle == due) begin
        seq_start = 1'b1;
        seq_lift = 6'(lift);
        seq_restore = 1'b1;
      end
      @(negedge clk);
      if (seq_start === 1'b1 && seq_ready === 1'b1)
        taken_at = cycle;
      if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
        // timed from beat k - 1, since at offset 0 the start must be up before beat k is taken
        if (b == held - 2)
          due = cycle + (15 + lift) / lift + offset;
        if (b == held - 1)
          beat_cycle = cycle;
        if (b == held)
          held_at = cycle;
        b++;
      end
      core_step();
      if (taken_at >= 0 && seq_start === 1'b1) begin
        seq_start = 1'b0;
        if (idle_noise) begin
          seq_lift = 6'($urandom);
          seq_restore = 1'($urandom);
        end
      end
    end
    llr_valid = 1'b0;
    config_release();

    if (taken_at != beat_cycle + offset)
      fail($sformatf("bench: start with seq_restore 1 taken %0d cycles after beat %0d of codeword %0d, not %0d", taken_at - beat_cycle,
                     held - 1, a, offset));
    if (starts_dropping != dropping + 1)
      fail($sformatf("bench: the start with seq_restore 1 did not drop codeword %0d", a));
    if (held_at != taken_at + 1 || llr_beats_dropped != dropped + 1)
      fail($sformatf("codeword %0d: beat %0d, held since the cycle after beat %0d, taken %0d cycles after the start with seq_restore 1 (lifting size %0d), not in the cycle after it with the drop",
                     a, held, held - 1, held_at - taken_at, lift));
    wait_start_landed();
  endtask

  // At each lifting size one start with restore in every cycle from a beat to the end of its gap, each followed by
  // a whole codeword that must come out as its own, with the beats counted from its first.
  task automatic test_start_held_beat();
    int first;
    int offset;
    int pairs;
    begin_case("start_held_beat");
    if (n_burst != 0 || n_cw != 2 * n_start)
      fail("bench: start_held_beat needs codewords in pairs, each pair with one start and no burst");
    pairs = 0;
    for (int i = 0; i < n_start; i++) begin
      int a;
      a = 2 * i;
      pairs++;
      if (!start_fits(i, 0, 1'b1, 1) || int'(start_mem[i][119:112]) != a + 1 || cw_words[a] != 0 || cw_beats[a] < 3
          || cw_lift[a + 1] != cw_lift[a] || cw_lift[a] >= 16)
        fail($sformatf("bench: start_held_beat pair %0d needs a codeword stopped at beat 2 or later below lifting size 16, a start with restore and a whole codeword", i));
      if (i + 1 == n_start || cw_lift[a + 2] != cw_lift[a]) begin
        if (pairs != (15 + cw_lift[a]) / cw_lift[a])
          fail($sformatf("bench: start_held_beat needs %0d pairs at lifting size %0d, one for each cycle of a beat and its gap",
                         (15 + cw_lift[a]) / cw_lift[a], cw_lift[a]));
        pairs = 0;
      end
    end
    first_start(1'b0);

    first = 0;
    offset = 0;
    for (int i = 0; i < n_start; i++) begin
      int a;
      a = 2 * i;
      if (i > 0 && cw_lift[a] != cw_lift[a - 1]) begin
        config_acquire();
        seq_request(cw_lift[a], 1'b0, 1'b1);
        config_release();
        offset = 0;
      end
      start_in_beat_gap(a, first, offset);
      first += cw_beats[a];

      // The status read after the drop overlaps the next codeword. Its first read captures the status long before
      // that codeword's last word, since one iteration alone takes 428 cycles.
      stat_count_add[0] = -(i + 1);
      fork
        check_start_status(i);
        send_codeword(a + 1, first, -1);
      join
      codeword_status(a + 1);
      first += cw_beats[a + 1];
      offset++;
    end
    wait_case_done();
    stat_count_add[0] = 0;
    check_status();
  endtask

  // Starts with restore at TRS_LEN 1, each taken with the first beat of a burst, which ends its symbol 0. The
  // restore waits for that symbol's loop update, so the readies rise together in the cycle after the restore,
  // which comes in the second cycle after the update, and the loops hold the context. Burst 0 goes alone first and
  // gives the cycles from a first beat to the rise of seq_ready after its update. The starts are spread over the
  // ring phases, which move the landing against the update.
  int first_symbol_waits = 0;
  int first_symbol_meets = 0;
  int first_symbol_untimed = 0;

  task automatic first_symbol_start(int i, int first, int update);
    int      on_burst;
    longint  taken_at;
    longint  landing;
    longint  rise;
    longint  due;
    realtime phase;
    string   kind;
    phase = reachable_phase(i * RING_PERIOD / n_start);
    trs_valid = 1'b0;
    do @(negedge clk); while (seq_ready !== 1'b1 || trs_ready !== 1'b1 || estimate_done.size() != 0);
    config_acquire();
    wait_ring_phase(phase, 0);
    core_step();
    on_burst = starts_on_burst;
    fork
      seq_request(32, 1'b1, 1'b0);
      trs_beat(trs_mem[first][47:0], trs_mem[first][49], trs_mem[first][48]);
    join
    trs_valid = 1'b0;
    config_release();
    taken_at = start_cycle;
    if (starts_on_burst != on_burst + 1 || !start_restore || !trs_mem[first][49])
      fail($sformatf("bench: start %0d and the first beat of burst %0d were not taken together", i, i + 1));

    // readies rise together, later than the landing allows while symbol 0's update is still to come
    do begin
      @(negedge clk);
      if (seq_ready !== 1'b1 && trs_ready !== 1'b0)
        fail($sformatf("start %0d: trs_ready high %0d cycles after the start, before seq_ready", i, cycle - taken_at));
    end while (seq_ready !== 1'b1 && cycle - taken_at < 400);
    rise = cycle;
    if (trs_ready !== 1'b1)
      fail($sformatf("start %0d: seq_ready rose %0d cycles after the start without trs_ready", i, rise - taken_at));
    due = start_due;
    if (due == 0) begin
      first_symbol_untimed++;
      $display("start %0d at ring phase %0.2f ns: a clk and a ring_clk edge meet, readies after %0d cycles, not timed",
               i, phase, rise - taken_at);
    end else begin
      landing = due - 2;
      kind = "update before the landing";
      if (taken_at + update > landing) begin
        first_symbol_waits++;
        kind = "restore waits for the update";
        // the restore would otherwise be in the cycle after the landing, that of the update
        if (taken_at + update == landing + 2) begin
          first_symbol_meets++;
          kind = "restore waits for the update of its own cycle";
        end
        due = taken_at + update + 2;
      end
      $display("start %0d at ring phase %0.2f ns: landing %0d, update %0d, readies %0d cycles after the start, %s",
               i, phase, landing - taken_at, update - 1, rise - taken_at, kind);
      if (rise != due)
        fail($sformatf("start %0d: readies back %0d cycles after a start with seq_restore 1 and a symbol's last beat, the landing %0d and the update %0d cycles after it give %0d",
                       i, rise - taken_at, landing - taken_at, update - 1, due - taken_at));
    end
    core_step();
  endtask

  task automatic test_start_first_symbol();
    bit     shape;
    int     first;
    int     update;
    int     earliest;
    longint taken_at;
    chatter = 1'b1;
    begin_case("start_first_symbol");
    shape = n_cw == 0 && n_start >= 10 && n_burst == n_start + 1 && n_corr == n_burst;
    for (int i = 0; i < n_start && shape; i++)
      shape = start_fits(i, i + 1, 1'b1, 0) && start_mem[i][82] && burst_beats[i + 1] >= 2;
    if (!shape)
      fail("bench: start_first_symbol needs a burst alone, then bursts of two symbols or more, each met by a start with restore at its first beat");
    first_start(1'b0);
    if (mirror_trs_len() != 1)
      fail("bench: start_first_symbol runs at TRS_LEN 1");

    // seq_ready is low from the cycle after symbol 0's beat until the cycle after its update
    do @(negedge clk); while (seq_ready !== 1'b1 || trs_ready !== 1'b1);
    core_step();
    trs_beat(trs_mem[0][47:0], trs_mem[0][49], trs_mem[0][48]);
    trs_valid = 1'b0;
    taken_at = cycle - 1;
    do @(negedge clk); while (seq_ready !== 1'b1 && cycle - taken_at < 400);
    update = int'(cycle - taken_at);
    $display("burst 0: seq_ready back %0d cycles after the beat that ends symbol 0", update);
    core_step();
    burst_part(0, 1, burst_beats[0], -1);
    wait_burst_corrections(1);

    first = burst_beats[0];
    for (int i = 0; i < n_start; i++) begin
      first_symbol_start(i, first, update);
      check_start_status(i);
      burst_part(first, 1, burst_beats[i + 1], -1);
      wait_burst_corrections(i + 2);
      first += burst_beats[i + 1];
    end
    $display("%0d of %0d starts waited for the update of symbol 0, %0d of them where the restore would have met it, %0d not timed",
             first_symbol_waits, n_start, first_symbol_meets, first_symbol_untimed);

    // The earliest landing with restore is 4 + ceil(2 ring periods / clk period) cycles after the start. At 800 ps
    // that is 30, no earlier than the update of a symbol that meets an idle estimator, so no restore can wait.
    earliest = 5 + $rtoi($floor(2 * RING_PERIOD / period_ns));
    if (update - 2 >= earliest && first_symbol_meets == 0)
      fail("no start had its restore wait for an update that would have come in the restore's own cycle");
    else if (update > earliest && first_symbol_waits == 0)
      fail("no start had its restore wait for symbol 0's update");
    else if (update <= earliest)
      $display("unmet at this clk period: the earliest landing, %0d cycles after a start, leaves no update of symbol 0 to wait for",
               earliest);
    wait_case_done();
    check_status();
  endtask

  // FAIL_SEEN scenarios
  localparam logic [7:0] RESET_CORE = 8'h01;
  localparam logic [7:0] RESET_RING = 8'h02;
  localparam logic [7:0] TIMED_RACE = 8'h01;
  localparam logic [7:0] TIMED_AFTER = 8'h02;
  localparam logic [7:0] TIMED_BEFORE = 8'h03;

  typedef struct packed {
    logic [7:0] timing;
    logic [7:0] bursts;
    logic [7:0] kind;
    logic [7:0] after;
    logic [7:0] first;
    logic [7:0] settled;
  } reset_line_t;

  string scenario_name = "";
  int    scenario_errors = 0;

  // each scenario starts from both resets on its own case, with the settings of its run undone
  task automatic scenario_begin(string name);
    len_error_codeword = -1;
    lift_error_codeword = -1;
    early_starts = 1'b0;
    stat_each_codeword = 1'b1;
    ring_gap_pct = 0;
    ring_stall_pct = 0;
    both_resets();
    begin_case(name);
    scenario_name = name;
    scenario_errors = errors;
    $display("scenario %s begins", name);
  endtask

  task automatic scenario_end();
    $display("scenario %s: %0d errors", scenario_name, errors - scenario_errors);
  endtask

  function automatic reset_line_t reset_line(int r);
    return reset_line_t'(reset_mem[r]);
  endfunction

  function automatic int beats_before(int k);
    int total;
    total = 0;
    for (int i = 0; i < k; i++)
      total += cw_beats[i];
    return total;
  endfunction

  function automatic int words_before(int k);
    int total;
    total = 0;
    for (int i = 0; i < k; i++)
      total += cw_words[i];
    return total;
  endfunction

  function automatic void compare_stat_dec(logic [7:0] value, logic [7:0] expected, string moment);
    $display("STAT_DEC %h %s", value, moment);
    if (value !== expected)
      fail($sformatf("STAT_DEC %h %s, expected %h", value, moment, expected));
  endfunction

  // The first byte is offered at once if the ring's falling edge, where the monitor samples the handshake,
  // still lies ahead in this ring cycle, so it goes in the first cycle with ring_in_ready high.
  task automatic ring_read_now(int address, output logic [7:0] value);
    if ($realtime - last_ring_rise < 0.1 || $realtime - last_ring_rise > RING_PERIOD / 2 - 0.1)
      ring_step();
    ring_send(NODE);
    ring_send(8'(address) & 8'h7F);
    ring_send(8'($urandom));
    ring_in_valid = 1'b0;
    while (ring_out_count != ring_in_count)
      ring_step();
    value = ring_read_data;
  endtask

  task automatic stat_dec_now(output logic [7:0] value);
    ring_read_now(8'h40, value);
    ring_read_now(STAT_DEC, value);
  endtask

  task automatic ring_hold();
    chatter_pause();
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_free();
    ring_lock = 1'b0;
    chatter_resume();
  endtask

  // status crossing followed from the pins
  // Every flop of the status handshake and of the reset handshake that gates it is mirrored, and a captured
  // word is named by the clk edge that took it, so a codeword can be timed against the captures.
  logic [2:0] follow_rst = '0;
  logic       follow_core_down = 1'b1;
  logic [2:0] follow_echo_core = '0;
  logic [2:0] follow_ring_down_core = '0;
  logic       follow_request = 1'b0;
  logic [2:0] follow_ack_core = '0;
  longint     follow_held = -1;
  logic [1:0] follow_ring_rst = '0;
  logic [1:0] follow_down_ring = '0;
  logic       follow_echo = 1'b0;
  logic [1:0] follow_request_ring = '0;
  logic       follow_ack = 1'b0;
  bit         follow_logging = 1'b0;
  longint     follow_loads [$];

  function automatic bit follow_free();
    return !follow_core_down && !follow_echo_core[2] && !follow_ring_down_core[2] && !follow_request
           && !follow_ack_core[2];
  endfunction

  always @(posedge clk) begin : status_follower_core
    bit in_reset;
    in_reset = !follow_rst[2];
    follow_rst <= {follow_rst[1:0], rst_n === 1'b1};
    follow_echo_core <= {follow_echo_core[1:0], follow_echo};
    follow_ring_down_core <= {follow_ring_down_core[1:0], !follow_ring_rst[1]};
    follow_ack_core <= {follow_ack_core[1:0], follow_ack};
    if (in_reset)
      follow_core_down <= 1'b1;
    else if (follow_echo_core[2])
      follow_core_down <= 1'b0;
    if (in_reset || (follow_request && follow_ack_core[2]) || follow_ring_down_core[2])
      follow_request <= 1'b0;
    else if (follow_free())
      follow_request <= 1'b1;
    if (!in_reset && follow_free())
      follow_held <= cycle + 1;
  end

  always @(posedge ring_clk) begin : status_follower_ring
    bit in_reset;
    bit load;
    in_reset = !follow_ring_rst[1];
    load = follow_request_ring[1] && !follow_ack && !follow_down_ring[1];
    follow_ring_rst <= {follow_ring_rst[0], ring_rst_n === 1'b1};
    follow_down_ring <= {follow_down_ring[0], follow_core_down};
    follow_request_ring <= {follow_request_ring[0], follow_request};
    follow_echo <= !in_reset && follow_down_ring[1];
    if (in_reset || follow_down_ring[1])
      follow_ack <= 1'b0;
    else if (load)
      follow_ack <= 1'b1;
    else if (!follow_request_ring[1])
      follow_ack <= 1'b0;
    if (!in_reset && load && follow_logging)
      follow_loads.push_back(follow_held);
  end

  // ring reset alone, then a read at once and the read after it
  task automatic fail_seen_ring_reset(int r);
    reset_line_t line;
    logic [7:0] value;
    line = reset_line(r);
    ring_hold();
    ring_reset_pulse(pick(8, 12));
    stat_dec_now(value);
    compare_stat_dec(value, line.first, "in the ring's first cycle after a ring reset");
    stat_dec_now(value);
    compare_stat_dec(value, line.settled, "in the next read after a ring reset");
    ring_free();
  endtask

  // from rst_n low: the reset held, a read as it ends, a read once the readies are back, and a new start
  task automatic fail_seen_core_reset(int r);
    reset_line_t line;
    logic [7:0] value;
    line = reset_line(r);
    repeat (pick(8, 12)) core_step();
    ring_hold();
    core_reset_release();
    repeat (3) @(posedge clk);
    stat_dec_now(value);
    compare_stat_dec(value, line.first, "in the ring's first cycle after a core reset");
    core_abort = 1'b0;
    do @(negedge clk); while (seq_ready !== 1'b1);
    stat_dec_now(value);
    compare_stat_dec(value, line.settled, "once the readies are back after a core reset");
    ring_free();
    seq_request(n_cw > 0 ? cw_lift[0] : 32, 1'b0, 1'b1);
  endtask

  // the case goes on from codeword k, which a core reset dropped if it was in the block
  task automatic resume_after_reset(int k);
    mon_cw_in = k;
    mon_cw_out = k;
    mon_word = words_before(k);
    stat_count_add[0] = -k;
  endtask

  task automatic send_with_status(int from, int to);
    for (int k = from; k < to; k++) begin
      send_codeword(k, beats_before(k), -1);
      codeword_status(k);
    end
  endtask

  function automatic int bursts_before(int j);
    int total;
    total = 0;
    for (int i = 0; i < j; i++)
      total += burst_beats[i];
    return total;
  endfunction

  task automatic send_burst_range(int from, int to);
    for (int j = from; j < to; j++)
      send_burst(j, bursts_before(j));
  endtask

  task automatic wait_corrections(int count);
    while (mon_corr < count || burst_end_cycles.size() != 0)
      @(posedge clk);
  endtask

  // a core reset while codeword k loads and a burst of random beats runs
  task automatic reset_in_flight(int k);
    fork
      begin
        for (int b = 0; b < cw_beats[k] && !core_abort; b++)
          llr_beat(llr_mem[beats_before(k) + b][95:0], llr_mem[beats_before(k) + b][96]);
      end
      begin
        for (int b = 0; b < 600 && !core_abort; b++)
          trs_beat({16'($urandom), $urandom}, b == 0, 1'b0);
      end
      begin
        while (!(cw_loading && cw_beat_count >= cw_beats[k] / 2) && !core_abort)
          @(posedge clk);
        if (!burst_active)
          fail("bench: the core reset met no burst");
        core_reset_assert();
      end
    join
    llr_valid = 1'b0;
    trs_valid = 1'b0;
  endtask

  // all but the last word of codeword k are taken, and the last waits at the port
  task automatic hold_last_word(int k);
    int taken;
    dec_ready_force = 0;
    send_codeword(k, beats_before(k), -1);
    dec_ready_force = 1;
    taken = 0;
    while (taken < cw_words[k] - 1) begin
      @(negedge clk);
      if (dec_valid === 1'b1 && dec_ready === 1'b1)
        taken++;
    end
    dec_ready_force = 0;
    repeat (pick(2, 20)) @(negedge clk);
    if (dec_valid !== 1'b1 || dec_last !== 1'b1 || mon_cw_out != k)
      fail($sformatf("bench: the last word of codeword %0d is not waiting", k));
  endtask

  // FAIL_SEEN rises with the failing codeword and stays set over the passing ones
  task automatic fail_sticky();
    bit bad;
    scenario_begin("fail_sticky");
    bad = n_cw < 3 || cw_mem[0][4] !== 1'b1 || cw_mem[1][4] !== 1'b0 || n_reset != 0;
    for (int k = 2; k < n_cw; k++)
      bad |= cw_mem[k][4] !== 1'b1;
    if (bad)
      fail("bench: fail_sticky needs a passing codeword, a failing one and passing ones after it");
    first_start(1'b0);
    run_traffic();
    check_status();
    scenario_end();
  endtask

  // a core reset while codeword 1 loads and a burst runs
  task automatic fail_core_reset();
    reset_line_t line;
    scenario_begin("fail_core_reset");
    line = reset_line(0);
    if (n_reset != 1 || line.kind != RESET_CORE || line.after != 1 || n_cw < 2 || cw_mem[0][6] !== 1'b1)
      fail("bench: fail_core_reset needs a failing codeword and a core reset after it");
    first_start(1'b0);
    send_with_status(0, 1);
    reset_in_flight(1);
    fail_seen_core_reset(0);
    resume_after_reset(1);
    send_with_status(1, n_cw);
    wait_case_done();
    stat_count_add[0] = 0;
    check_status();
    scenario_end();
  endtask

  // a ring reset while codeword 1 decodes
  task automatic fail_ring_reset();
    reset_line_t line;
    scenario_begin("fail_ring_reset");
    line = reset_line(0);
    if (n_reset != 1 || line.kind != RESET_RING || line.after != 1 || n_cw < 2 || cw_mem[0][6] !== 1'b1)
      fail("bench: fail_ring_reset needs a failing codeword and a ring reset after it");
    first_start(1'b0);
    send_with_status(0, 1);
    send_codeword(1, cw_beats[0], -1);
    repeat (pick(0, 200)) @(posedge clk);
    fail_seen_ring_reset(0);
    if (mon_cw_out > 1)
      fail("bench: codeword 1 left before the reads after the ring reset");
    codeword_status(1);
    send_with_status(2, n_cw);
    wait_case_done();
    check_status();
    scenario_end();
  endtask

  // each reset of the case, read in the ring's first cycle after it
  task automatic fail_reset_read();
    reset_line_t line;
    bit kinds [1:2];
    scenario_begin("fail_reset_read");
    kinds = '{1'b0, 1'b0};
    for (int r = 0; r < n_reset; r++) begin
      line = reset_line(r);
      if (line.after != 1 || (line.kind != RESET_CORE && line.kind != RESET_RING))
        fail("bench: fail_reset_read takes its resets after codeword 0");
      else
        kinds[line.kind] = 1'b1;
    end
    if (!kinds[1] || !kinds[2] || n_cw < 2 || cw_mem[0][6] !== 1'b1)
      fail("bench: fail_reset_read needs a failing codeword, then a ring reset and a core reset");
    first_start(1'b0);
    send_with_status(0, 1);
    for (int r = 0; r < n_reset; r++) begin
      line = reset_line(r);
      if (line.kind == RESET_RING) begin
        fail_seen_ring_reset(r);
      end else begin
        core_reset_assert();
        fail_seen_core_reset(r);
        resume_after_reset(1);
      end
    end
    send_with_status(1, n_cw);
    wait_case_done();
    stat_count_add[0] = 0;
    check_status();
    scenario_end();
  endtask

  // the last word of a failing codeword waits, then goes in the cycle in which rst_n falls
  task automatic fail_at_reset();
    reset_line_t line;
    int last;
    int from;
    bit bad;
    scenario_begin("fail_at_reset");
    last = n_cw - 1;
    bad = 1'b0;
    for (int r = 0; r < n_reset - 1; r++) begin
      line = reset_line(r);
      bad |= line.kind != RESET_CORE || line.timing != 0 || line.after >= last;
    end
    line = reset_line(n_reset - 1);
    bad |= n_reset < 1 || line.kind != RESET_CORE || line.timing != TIMED_RACE || line.after != n_cw || n_cw < 2
           || cw_mem[last][4] !== 1'b0 || cw_mem[last - 1][6] !== 1'b0 || cw_words[last] < 2;
    if (bad)
      fail("bench: fail_at_reset needs a core reset right after a failing codeword of two words or more, with FAIL_SEEN clear before it");
    first_start(1'b0);
    from = 0;
    for (int r = 0; r < n_reset - 1; r++) begin
      line = reset_line(r);
      send_with_status(from, line.after);
      core_reset_assert();
      fail_seen_core_reset(r);
      resume_after_reset(line.after);
      from = line.after;
    end
    send_with_status(from, last);
    hold_last_word(last);

    // dec_ready rises just after the next clk edge, and rst_n falls in the same cycle
    dec_ready_force = 1;
    core_reset_assert();
    dec_ready_force = -1;
    if (mon_cw_out != n_cw)
      fail("bench: the last word was not taken in the cycle in which rst_n fell");
    fail_seen_core_reset(n_reset - 1);
    stat_count_add[0] = 0;
    check_status();
    scenario_end();
  endtask

  // The last word of codeword k goes in the cycle before a status capture (after) or in the cycle of one
  // (before), and rst_n falls 8 to 16 cycles later. The capture comes at the third clk edge after the one at
  // which the core's acknowledge synchronizer first shows the drop.
  task automatic leave_near_reset(int k, bit capture_after, output longint captured, output longint reset_edge);
    int lead;
    longint taken;
    hold_last_word(k);
    lead = pick(8, 16);
    follow_logging = 1'b1;
    do @(negedge clk);
    while (!(follow_ack_core == 3'b110 && !follow_request && !follow_core_down && !follow_echo_core[2]
             && !follow_ring_down_core[2]));
    follow_loads.delete();
    captured = cycle + 3;
    taken = captured - capture_after;
    if (!capture_after)
      @(negedge clk);
    dec_ready_force = 1;
    @(negedge clk);
    dec_ready_force = 0;
    repeat (lead - 1) @(posedge clk);
    core_reset_assert();
    dec_ready_force = -1;
    if (mon_cw_out != k + 1)
      fail($sformatf("bench: the last word of codeword %0d was not taken before the reset", k));
    reset_edge = taken + lead;
    $display("codeword %0d left at clk edge %0d, %0d cycles before rst_n fell, capture at edge %0d", k, taken,
             lead, captured);
  endtask

  // the ring took the word captured at the planned edge, and the next one that it took came after the reset
  function automatic void check_captures(longint captured, longint reset_edge);
    if (follow_loads.size() < 2 || follow_loads[0] != captured || follow_loads[1] <= reset_edge + 4)
      fail($sformatf("bench: the ring loaded the words of clk edges %p, the plan was edge %0d and none before the reset",
                     follow_loads, captured));
    follow_logging = 1'b0;
  endfunction

  // failing codewords leave 8 to 16 cycles before a core reset, timed against the status captures
  task automatic fail_near_reset();
    reset_line_t line;
    longint captured;
    longint reset_edge;
    int from;
    bit bad;
    scenario_begin("fail_near_reset");
    bad = n_reset < 1 || n_burst != 0;
    from = 1;
    for (int r = 0; r < n_reset; r++) begin
      line = reset_line(r);
      bad |= line.kind != RESET_CORE || (line.timing != TIMED_AFTER && line.timing != TIMED_BEFORE)
             || line.after < from || line.after > n_cw || cw_mem[line.after - 1][4] !== 1'b0;
      from = line.after + 1;
    end
    if (bad)
      fail("bench: fail_near_reset needs core resets timed after failing codewords");
    first_start(1'b0);
    from = 0;
    for (int r = 0; r < n_reset; r++) begin
      line = reset_line(r);
      send_with_status(from, line.after - 1);
      leave_near_reset(line.after - 1, line.timing == TIMED_AFTER, captured, reset_edge);
      fail_seen_core_reset(r);
      check_captures(captured, reset_edge);
      resume_after_reset(line.after);
      from = line.after;
    end
    send_with_status(from, n_cw);
    wait_case_done();
    stat_count_add[0] = 0;
    check_status();
    scenario_end();
  endtask

  // a core reset while a codeword loads and a burst runs, between bursts of the case on its own settings
  task automatic fail_burst_core_reset();
    reset_line_t line;
    scenario_begin("fail_burst_core_reset");
    line = reset_line(0);
    if (n_reset != 1 || line.kind != RESET_CORE || line.timing != 0 || line.after < 1 || line.after >= n_cw
        || line.bursts < 1 || line.bursts >= n_burst || n_corr != n_burst || cw_mem[0][6] !== 1'b1 || n_ring == 0
        || cw_lift[0] == 32)
      fail("bench: fail_burst_core_reset needs a failing codeword, bursts on both sides of a core reset, settings and a lifting size other than 32");
    first_start(1'b0);
    fork
      send_with_status(0, line.after);
      send_burst_range(0, line.bursts);
    join
    wait_corrections(line.bursts);
    reset_in_flight(line.after);
    fail_seen_core_reset(0);
    resume_after_reset(line.after);
    fork
      send_with_status(line.after, n_cw);
      send_burst_range(line.bursts, n_burst);
    join
    wait_case_done();
    stat_count_add[0] = 0;
    check_status();
    scenario_end();
  endtask

  // A ring reset while a codeword waits to leave and a burst of the case runs. The core keeps its settings, so the
  // rest of the case runs on them while the ring reads back its defaults.
  bit ring_reset_read = 1'b0;

  task automatic fail_burst_ring_reset();
    reset_line_t line;
    int k;
    int j;
    scenario_begin("fail_burst_ring_reset");
    line = reset_line(0);
    k = line.after;
    j = line.bursts;
    if (n_reset != 1 || line.kind != RESET_RING || line.timing != 0 || k < 1 || k >= n_cw || j < 1 || j >= n_burst
        || n_corr != n_burst || burst_beats[j] < 8 || cw_mem[0][6] !== 1'b1 || n_ring == 0 || cw_lift[0] == 32)
      fail("bench: fail_burst_ring_reset needs a failing codeword, bursts on both sides of a ring reset, settings and a lifting size other than 32");
    first_start(1'b0);
    fork
      send_with_status(0, k);
      send_burst_range(0, j);
    join
    wait_corrections(j);

    // the codeword's words and the second half of the burst wait for the reads after the reset
    ring_reset_read = 1'b0;
    dec_ready_force = 0;
    fork
      send_codeword(k, beats_before(k), -1);
      begin
        for (int b = 0; b < burst_beats[j]; b++) begin
          if (b == burst_beats[j] / 2) begin
            trs_valid = 1'b0;
            wait (ring_reset_read);
          end
          trs_beat(trs_mem[bursts_before(j) + b][47:0], trs_mem[bursts_before(j) + b][49],
                   trs_mem[bursts_before(j) + b][48]);
        end
        trs_valid = 1'b0;
      end
      begin
        while (!(cw_in_block && burst_active && burst_beat >= 2))
          @(posedge clk);
        fail_seen_ring_reset(0);
        if (!cw_in_block || mon_cw_out != k || !burst_active)
          fail("bench: the codeword or the burst ended before the reads after the ring reset");
        ring_reset_read = 1'b1;
      end
    join
    dec_ready_force = -1;
    codeword_status(k);
    fork
      send_with_status(k + 1, n_cw);
      send_burst_range(j + 1, n_burst);
    join
    wait_case_done();
    chatter_pause();
    config_acquire();
    check_registers();
    config_release();
    chatter_resume();
    check_status();
    scenario_end();
  endtask


  // main
  initial begin
    for (int z = 0; z < 64; z++)
      llr_hold[z] = 1'b0;
    for (int i = 0; i < 3; i++)
      stat_count_add[i] = 0;
    mirror_defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("shown_errors=%d", shown_errors));
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = trace_from + 200;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    // the ring sees the reset two ring cycles late, then the echo rises, the echo falls and the first snapshot
    // comes back, each within three ring cycles and four core cycles
    ready_hang = $rtoi($ceil(11 * RING_PERIOD / period_ns)) + 15;
    // the last acknowledge is seen to fall within three ring cycles and four core cycles of the readies' rise
    snap_settle = $rtoi($ceil(4 * RING_PERIOD / period_ns)) + 4;
    settings_ready = 1'b1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      chatter_loop();
    join_none

    repeat (9) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    pin_delay();
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    case (test_name)
      "workload": test_workload();
      "lifts": test_lifts();
      "backpressure": test_backpressure();
      "iterations": begin
        test_iterations();
        next_test();
        test_one_iteration();
        next_test();
        test_last_iteration();
      end
      "resync_short": begin
        resync_cases('{"resync_n1", "resync_n2", "resync_n3", "resync_n4", "resync_n5"});
        next_test();
        test_start_first_symbol();
      end
      "resync_long": resync_cases('{"resync_n256", "resync_n510", "resync_n509", "resync_n512"});
      "abandon": begin
        test_abandon();
        next_test();
        test_stop_burst();
        next_test();
        test_start_open_burst();
      end
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "timing_loop": resync_cases('{"timing_loop_a", "timing_loop_b"});
      "reset_phase": test_reset_phase();
      "config_hold": begin
        test_config_hold();
        next_test();
        test_stop_codeword();
        next_test();
        test_start_codeword();
        next_test();
        test_start_held_beat();
      end
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

  // watchdog
  initial begin
    wait (settings_ready);
    #400000;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog in test %s", test_name);
    $finish(0);
  end

endmodule
