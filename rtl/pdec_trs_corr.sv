module pdec_trs_corr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_symbol_first,
  input  logic        beat_symbol_last,
  input  logic [7:0]  beat_index,
  input  logic [31:0] beat_data,
  input  logic [63:0] ref_word,
  output logic        symbol_ready,
  input  logic [2:0]  estimate_bank,
  input  logic        estimate_frequency,
  output logic [25:0] estimate_x,
  output logic [25:0] estimate_y
);

  localparam int BANKS = 5;
  localparam logic [2:0] LAST_BANK = 3'(BANKS - 1);
  localparam int DELAY = 4;
  localparam int F_BITS = 26;
  localparam int T_BITS = 25;

  logic        gated_clk;
  logic        clock_enable;

  logic [DELAY-1:0] delay_valid;
  logic        delay_first [DELAY];
  logic        delay_last [DELAY];
  logic        delay_half [DELAY];
  logic [31:0] delay_data [DELAY];

  logic [31:0] reference_pair;
  logic signed [7:0]  r_i [2];
  logic signed [7:0]  r_q [2];
  logic signed [7:0]  y_i [2];
  logic signed [7:0]  y_q [2];

  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic signed [16:0] p_i [2];
  logic signed [16:0] p_q [2];

  logic signed [7:0]  current_i [2];
  logic signed [7:0]  current_q [2];
  logic signed [7:0]  before_i;
  logic signed [7:0]  before_q;

  logic        t_valid;
  logic        t_first;
  logic        t_last;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [16:0] across_i;
  logic signed [16:0] across_q;
  logic signed [16:0] within_i;
  logic signed [16:0] within_q;

  logic [2:0]  write_bank;
  logic signed [F_BITS-1:0] f_i [BANKS];
  logic signed [F_BITS-1:0] f_q [BANKS];
  logic signed [T_BITS-1:0] t_i [BANKS];
  logic signed [T_BITS-1:0] t_q [BANKS];
  logic signed [F_BITS-1:0] f_i_held;
  logic signed [F_BITS-1:0] f_q_held;
  logic signed [T_BITS-1:0] t_i_held;
  logic signed [T_BITS-1:0] t_q_held;
  logic signed [F_BITS-1:0] f_i_chosen;
  logic signed [F_BITS-1:0] f_q_chosen;
  logic signed [T_BITS-1:0] t_i_chosen;
  logic signed [T_BITS-1:0] t_q_chosen;
  logic signed [F_BITS-1:0] f_i_base;
  logic signed [F_BITS-1:0] f_q_base;
  logic signed [T_BITS-1:0] t_i_base;
  logic signed [T_BITS-1:0] t_q_base;

  pdec_icg u_icg (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign clock_enable = rst | beat_valid | (delay_valid != '0) | p_valid | t_valid | symbol_ready;

  // align the beat with its reference half word
  always_ff @(posedge gated_clk) begin
    if (rst)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[DELAY-2:0], beat_valid};
  end

  always_ff @(posedge gated_clk) begin
    delay_first[0] <= beat_symbol_first;
    delay_last[0] <= beat_symbol_last;
    delay_half[0] <= beat_index[0];
    delay_data[0] <= beat_data;
    for (int d = 1; d < DELAY; d++) begin
      delay_first[d] <= delay_first[d-1];
      delay_last[d] <= delay_last[d-1];
      delay_half[d] <= delay_half[d-1];
      delay_data[d] <= delay_data[d-1];
    end
  end

  // half of the reference word for this beat, a stage of its own to keep the select off the multipliers
  always_ff @(posedge gated_clk) begin
    reference_pair <= delay_half[DELAY-2] ? ref_word[63:32] : ref_word[31:0];
  end

  // reference correlation P, left unmasked for symbols without a reference because the loops never read their bank
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      r_i[e] = reference_pair[16 * e +: 8];
      r_q[e] = reference_pair[16 * e + 8 +: 8];
      y_i[e] = delay_data[DELAY-1][16 * e +: 8];
      y_q[e] = delay_data[DELAY-1][16 * e + 8 +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      p_valid <= 1'b0;
    else
      p_valid <= delay_valid[DELAY-1];
  end

  always_ff @(posedge gated_clk) begin
    p_first <= delay_first[DELAY-1];
    p_last <= delay_last[DELAY-1];
    for (int e = 0; e < 2; e++) begin
      p_i[e] <= 17'(r_i[e] * y_i[e]) + 17'(r_q[e] * y_q[e]);
      p_q[e] <= 17'(r_i[e] * y_q[e]) - 17'(r_q[e] * y_i[e]);
      current_i[e] <= y_i[e];
      current_q[e] <= y_q[e];
    end
  end

  // neighbour correlation T within the symbol, the first pair of a beat reaches back to the beat before

  always_ff @(posedge gated_clk) begin
    if (rst)
      t_valid <= 1'b0;
    else
      t_valid <= p_valid;
  end

  // last element of the beat before, cleared as a symbol's first beat comes in to keep the gate off the multipliers
  always_ff @(posedge gated_clk) begin
    if (delay_valid[DELAY-1] & delay_first[DELAY-1]) begin
      before_i <= 8'sd0;
      before_q <= 8'sd0;
    end else if (p_valid) begin
      before_i <= current_i[1];
      before_q <= current_q[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    t_first <= p_first;
    t_last <= p_last;
    sum_i <= 18'(p_i[0]) + 18'(p_i[1]);
    sum_q <= 18'(p_q[0]) + 18'(p_q[1]);
    across_i <= 17'(before_i * current_i[0]) + 17'(before_q * current_q[0]);
    across_q <= 17'(before_i * current_q[0]) - 17'(before_q * current_i[0]);
    within_i <= 17'(current_i[0] * current_i[1]) + 17'(current_q[0] * current_q[1]);
    within_q <= 17'(current_i[0] * current_q[1]) - 17'(current_q[0] * current_i[1]);
  end

  // bank reads, written out so that pointer values past the last bank give zero
  always_comb begin
    f_i_held = '0;
    f_q_held = '0;
    t_i_held = '0;
    t_q_held = '0;
    f_i_chosen = '0;
    f_q_chosen = '0;
    t_i_chosen = '0;
    t_q_chosen = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (write_bank == 3'(b)) begin
        f_i_held = f_i[b];
        f_q_held = f_q[b];
        t_i_held = t_i[b];
        t_q_held = t_q[b];
      end
      if (estimate_bank == 3'(b)) begin
        f_i_chosen = f_i[b];
        f_q_chosen = f_q[b];
        t_i_chosen = t_i[b];
        t_q_chosen = t_q[b];
      end
    end
  end

  // accumulate into the bank of the symbol, one bank a symbol
  assign f_i_base = t_first ? '0 : f_i_held;
  assign f_q_base = t_first ? '0 : f_q_held;
  assign t_i_base = t_first ? '0 : t_i_held;
  assign t_q_base = t_first ? '0 : t_q_held;

  always_ff @(posedge gated_clk) begin
    if (t_valid) begin
      f_i[write_bank] <= f_i_base + F_BITS'(sum_i);
      f_q[write_bank] <= f_q_base + F_BITS'(sum_q);
      t_i[write_bank] <= t_i_base + T_BITS'(across_i) + T_BITS'(within_i);
      t_q[write_bank] <= t_q_base + T_BITS'(across_q) + T_BITS'(within_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_bank <= 3'd0;
      symbol_ready <= 1'b0;
    end else begin
      if (t_valid & t_last)
        write_bank <= (write_bank == LAST_BANK) ? 3'd0 : write_bank + 3'd1;
      symbol_ready <= t_valid & t_last;
    end
  end

  // estimate for the phase unit
  assign estimate_x = estimate_frequency ? f_i_chosen : F_BITS'(t_i_chosen);
  assign estimate_y = estimate_frequency ? f_q_chosen : F_BITS'(t_q_chosen);

endmodule
