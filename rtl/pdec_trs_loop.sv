module pdec_trs_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        symbol_done,
  input  logic [2:0]  symbol_bank,
  input  logic        symbol_frequency,
  input  logic        symbol_clean,
  input  logic [11:0] symbol_gains,
  input  logic        symbol_ready,
  output logic [2:0]  estimate_bank,
  output logic        estimate_frequency,
  output logic        estimate_pop,
  output logic        angle_start,
  input  logic        angle_done,
  input  logic [15:0] angle_phase,
  input  logic        loop_restore,
  input  logic [15:0] ctx_freq,
  input  logic [15:0] ctx_time,
  output logic [15:0] corr_freq,
  output logic [15:0] corr_time,
  output logic        corr_valid,
  output logic        burst_done,
  output logic [15:0] freq_out,
  output logic [15:0] time_out
);

  localparam int BANKS = 5;
  localparam logic [2:0] LAST_BANK = 3'(BANKS - 1);

  typedef enum logic [2:0] {
    IDLE,
    TIMING,
    FREQUENCY,
    PROPORTIONAL,
    FINISH
  } state_t;

  logic        gated_clk;
  logic        clock_enable;
  state_t      state;
  logic [2:0]  ready_count;
  logic [2:0]  read_bank;
  logic [11:0] bank_gains [BANKS];
  logic [BANKS-1:0] bank_frequency;
  logic [BANKS-1:0] bank_clean;
  logic        head_frequency;
  logic        head_clean;
  logic [11:0] head_gains;
  logic [3:0]  gain_kp;
  logic [3:0]  gain_ki;
  logic [3:0]  gain_k;

  logic signed [23:0] fi;
  logic signed [23:0] ti;
  logic signed [15:0] time_sent;
  logic signed [15:0] time_error;
  logic signed [15:0] proportional;
  logic        update;
  logic        update_frequency;
  logic signed [23:0] update_base;
  logic signed [23:0] update_step;
  logic signed [24:0] update_sum;
  logic signed [23:0] update_result;
  logic signed [16:0] freq_sum;

  pdec_icg u_icg (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign clock_enable = rst | loop_restore | symbol_done | symbol_ready | (state != IDLE) | (ready_count != 3'd0);

  // per-symbol entries, written when the symbol's last beat is taken
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bank_frequency <= '0;
      bank_clean <= '0;
    end else if (symbol_done) begin
      bank_frequency[symbol_bank] <= symbol_frequency;
      bank_clean[symbol_bank] <= symbol_clean;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (symbol_done)
      bank_gains[symbol_bank] <= symbol_gains;
  end

  // head entry, written out so that pointer values past the last bank give zero
  always_comb begin
    head_frequency = 1'b0;
    head_clean = 1'b0;
    head_gains = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank == 3'(b)) begin
        head_frequency = bank_frequency[b];
        head_clean = bank_clean[b];
        head_gains = bank_gains[b];
      end
    end
  end

  // the head entry's gains settle long before its first estimate is done
  always_ff @(posedge gated_clk) begin
    {gain_kp, gain_ki, gain_k} <= head_gains;
  end

  // sequence of one entry: timing estimate, frequency estimate, correction
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      ready_count <= 3'd0;
      read_bank <= 3'd0;
    end else begin
      ready_count <= ready_count + 3'(symbol_ready) - 3'(estimate_pop);
      if (estimate_pop)
        read_bank <= (read_bank == LAST_BANK) ? 3'd0 : read_bank + 3'd1;
      case (state)
        IDLE:
          if (ready_count != 3'd0)
            state <= TIMING;
        TIMING:
          if (angle_done)
            state <= head_frequency ? FREQUENCY : FINISH;
        FREQUENCY:
          if (angle_done)
            state <= PROPORTIONAL;
        PROPORTIONAL:
          state <= FINISH;
        default:
          state <= IDLE;
      endcase
    end
  end

  assign angle_start = ((state == IDLE) & (ready_count != 3'd0)) | ((state == TIMING) & angle_done & head_frequency);
  assign estimate_frequency = (state == TIMING);
  assign estimate_bank = read_bank;
  assign estimate_pop = (state == FINISH);

  // the part of time_out not yet sent is still in the timing measurement, so it is taken off
  assign time_error = $signed(angle_phase) - (time_out - time_sent);

  // integral paths share one shifter and adder
  assign update = angle_done & ((state == TIMING) | (state == FREQUENCY));
  assign update_frequency = (state == FREQUENCY);
  assign update_base = update_frequency ? fi : ti;
  assign update_step = $signed({update_frequency ? angle_phase : time_error, 8'd0}) >>> (update_frequency ? gain_ki : gain_k);
  assign update_sum = 25'(update_base) + 25'(update_step);

  always_comb begin
    if (update_sum[24] != update_sum[23])
      update_result = update_sum[24] ? 24'sh800000 : 24'sh7fffff;
    else
      update_result = update_sum[23:0];
  end

  assign freq_sum = 17'($signed(fi[23:8])) + 17'(proportional);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fi <= '0;
      ti <= '0;
      freq_out <= '0;
    end else if (loop_restore) begin
      fi <= {ctx_freq, 8'd0};
      ti <= {ctx_time, 8'd0};
      freq_out <= ctx_freq;
    end else begin
      if (update & update_frequency)
        fi <= update_result;
      if (update & !update_frequency)
        ti <= update_result;
      if (state == PROPORTIONAL) begin
        if (freq_sum[16] != freq_sum[15])
          freq_out <= freq_sum[16] ? 16'h8000 : 16'h7fff;
        else
          freq_out <= freq_sum[15:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (update & update_frequency)
      proportional <= $signed(angle_phase) >>> gain_kp;
  end

  assign time_out = ti[23:8];

  always_ff @(posedge gated_clk) begin
    if (rst)
      time_sent <= '0;
    else if (loop_restore)
      time_sent <= ctx_time;
    else if (estimate_pop & head_clean)
      time_sent <= time_out;
  end

  // correction output, on the free-running clock so that it leaves at the mean clock arrival
  always_ff @(posedge clk) begin
    if (rst)
      corr_valid <= 1'b0;
    else
      corr_valid <= estimate_pop & head_clean;
  end

  always_ff @(posedge clk) begin
    if (estimate_pop & head_clean) begin
      corr_freq <= freq_out;
      corr_time <= time_out;
    end
  end

  assign burst_done = corr_valid;

endmodule
