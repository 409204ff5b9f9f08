module pdec_seq (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rst,

  input  logic        seq_start,
  input  logic [5:0]  seq_lift,
  input  logic        seq_restore,
  output logic        seq_ready,

  output logic [5:0]  cur_lift,
  output logic        loop_restore,
  output logic        trs_hold,
  output logic        llr_hold,
  output logic        restore_taken,

  output logic        snap_req,
  input  logic        snap_landed,

  input  logic        cw_done,
  input  logic [3:0]  cw_iters,
  input  logic        cw_pass,
  input  logic        len_err,
  input  logic        loops_pending,
  input  logic        burst_done,
  input  logic        burst_abandon,
  input  logic [15:0] freq_out,
  input  logic [15:0] time_out,
  output logic [63:0] stat_word
);

  // core reset synchronizer
  logic rst_n_sync;

  pdec_sync #(.STAGES(3)) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // start port
  logic start_taken;
  logic start_wait;
  logic start_blocked;
  logic restore_wanted;
  logic restore_due;
  logic restore_landing;
  logic restore_now;
  logic lift_ok;
  logic settled;

  assign seq_ready   = !rst && !start_wait && !restore_due && !loop_restore && !loops_pending;
  assign start_taken = seq_start && seq_ready;
  assign restore_taken = start_taken && seq_restore;
  assign trs_hold    = start_wait || restore_due || loop_restore || start_blocked;
  assign llr_hold    = !settled;

  // bg2 lifting sizes up to 32
  always_comb begin
    if (seq_lift >= 6'd2 && seq_lift <= 6'd16)
      lift_ok = 1'b1;
    else if (seq_lift >= 6'd18 && seq_lift <= 6'd32)
      lift_ok = !seq_lift[0];
    else
      lift_ok = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cur_lift <= 6'd32;
    else if (start_taken && lift_ok)
      cur_lift <= seq_lift;
  end

  // snapshot requests
  // The reset acts as a start without restore, and the loader also waits for
  // its landing, so that nothing runs on the defaults in place of the ring's
  // configuration. No start is taken while a request is open.
  assign snap_req = start_wait;

  // A start that waits for loop updates holds the TRS port, so that no new symbol
  // can keep it waiting.
  always_ff @(posedge clk) begin
    if (rst)
      start_blocked <= 1'b0;
    else
      start_blocked <= seq_start && loops_pending;
  end

  // the restore waits for a symbol's loop update in flight, so that it never meets one
  assign restore_landing = snap_landed && start_wait && restore_wanted;
  assign restore_now = (restore_due || restore_landing) && !loops_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled        <= 1'b0;
      start_wait     <= 1'b1;
      restore_wanted <= 1'b0;
      restore_due    <= 1'b0;
      loop_restore   <= 1'b0;
    end else begin
      loop_restore <= restore_now;
      restore_due  <= (restore_due || restore_landing) && !restore_now;
      if (start_taken) begin
        start_wait     <= 1'b1;
        restore_wanted <= seq_restore;
      end else if (snap_landed) begin
        settled      <= 1'b1;
        start_wait   <= 1'b0;
      end
    end
  end

  // status registers
  logic [3:0] last_iters;
  logic       last_pass;
  logic       len_err_seen;
  logic       fail_seen;
  logic       lift_err_seen;
  logic [7:0] dec_count;
  logic [7:0] burst_count;
  logic [7:0] abandon_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_iters    <= 4'd0;
      last_pass     <= 1'b0;
      len_err_seen  <= 1'b0;
      fail_seen     <= 1'b0;
      lift_err_seen <= 1'b0;
      dec_count     <= 8'd0;
      burst_count   <= 8'd0;
      abandon_count <= 8'd0;
    end else begin
      if (cw_done) begin
        last_iters <= cw_iters;
        last_pass  <= cw_pass;
        dec_count  <= dec_count + 8'd1;
      end
      if (len_err)
        len_err_seen <= 1'b1;
      if (cw_done && !cw_pass)
        fail_seen <= 1'b1;
      if (start_taken && !lift_ok)
        lift_err_seen <= 1'b1;
      if (burst_done)
        burst_count <= burst_count + 8'd1;
      if (burst_abandon)
        abandon_count <= abandon_count + 8'd1;
    end
  end

  assign stat_word = {abandon_count,
                      burst_count,
                      dec_count,
                      lift_err_seen, fail_seen, len_err_seen, last_pass, last_iters,
                      time_out,
                      freq_out};

endmodule
