module pdec_trs_desc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [47:0] trs_data,
  input  logic        trs_valid,
  input  logic        trs_first,
  input  logic        trs_last,
  output logic        trs_ready,
  input  logic        trs_hold,
  input  logic        restore_taken,
  input  logic [8:0]  cfg_trs_len,
  input  logic [3:0]  cfg_freq_kp,
  input  logic [3:0]  cfg_freq_ki,
  input  logic [3:0]  cfg_time_k,
  input  logic [30:0] cfg_cinit0,
  input  logic [30:0] cfg_cinit1,
  input  logic [30:0] cfg_cinit2,
  input  logic [30:0] cfg_cinit3,
  input  logic        estimate_pop,
  output logic        beat_valid,
  output logic        beat_symbol_first,
  output logic        beat_symbol_last,
  output logic        beat_read,
  output logic [7:0]  beat_index,
  output logic [31:0] beat_data,
  output logic        symbol_done,
  output logic [2:0]  symbol_bank,
  output logic        symbol_frequency,
  output logic        symbol_clean,
  output logic [11:0] symbol_gains,
  output logic        loops_pending,
  output logic        burst_abandon
);

  localparam int BANKS = 5;
  localparam logic [2:0] LAST_BANK = 3'(BANKS - 1);

  // x2 after 1600 steps, each bit as a mask of initialiser bits
  function automatic logic [30:0][30:0] x2_advance_rows();
    logic [30:0][30:0] rows;
    logic [30:0] feedback;
    for (int k = 0; k < 31; k++)
      rows[k] = 31'(1) << k;
    for (int n = 0; n < 1600; n++) begin
      feedback = rows[0] ^ rows[1] ^ rows[2] ^ rows[3];
      for (int k = 0; k < 30; k++)
        rows[k] = rows[k + 1];
      rows[30] = feedback;
    end
    return rows;
  endfunction

  function automatic logic [30:0] x1_advance_state();
    logic [30:0] state;
    logic feedback;
    state = 31'd1;
    for (int n = 0; n < 1600; n++) begin
      feedback = state[0] ^ state[3];
      state = {feedback, state[30:1]};
    end
    return state;
  endfunction

  // negation as ones' complement plus one folded into the rounding constant, which also turns -2048 into 2047
  function automatic logic [7:0] round_component(input logic [11:0] value, input logic negate);
    logic [12:0] sum;
    sum = {value[11], value} ^ {13{negate}};
    sum = sum + (negate ? 13'd9 : 13'd8);
    if (!sum[12] & sum[11])
      return 8'h7f;
    return sum[11:4];
  endfunction

  localparam logic [30:0][30:0] X2_ADVANCE = x2_advance_rows();
  localparam logic [30:0] X1_ADVANCE = x1_advance_state();

  logic        gated_clk;
  logic        clock_enable;

  logic        in_burst;
  logic [7:0]  beat_count;
  logic [1:0]  symbol_count;
  logic        symbol_zero;
  logic [8:0]  burst_len;
  logic [11:0] burst_gains;
  logic [30:0] burst_cinit [4];
  logic [2:0]  bank_count;
  logic [2:0]  pending;
  logic        blocked;
  logic [2:0]  pending_next;
  logic [1:0]  abandon_backlog;

  logic        take;
  logic        member;
  logic        symbol_last;
  logic        abandon_old;
  logic        abandon_last;
  logic        abandon_cut;
  logic        start_cut;
  logic        clean;
  logic        accept;
  logic        symbol_end;
  logic [8:0]  len_now;
  logic [7:0]  index_now;
  logic        symbol_zero_now;
  logic        single_now;
  logic [1:0]  abandon_now;

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_read;
  logic [7:0]  s1_index;
  logic        s1_single;
  logic [1:0]  s1_symbol;
  logic [47:0] s1_data;

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_read;
  logic [7:0]  s2_index;
  logic        s2_single;
  logic [47:0] s2_data;

  logic [30:0] x1_state;
  logic [30:0] x2_state;
  logic [30:0] x2_start;
  logic [30:0] cinit_now;
  logic [3:0]  sequence_bits;
  logic [31:0] rounded;

  pdec_icg u_icg (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign clock_enable = rst | trs_valid | s1_valid | s2_valid | beat_valid | estimate_pop | burst_abandon | start_cut;

  // port, held off for one cycle after a 4k+1 or 4k+2 symbol and while every bank waits for the loops
  assign trs_ready = !rst & !trs_hold & !blocked;
  assign take = trs_valid & trs_ready;

  // framing of the beat on the port
  assign len_now = trs_first ? cfg_trs_len : burst_len;
  assign index_now = trs_first ? 8'd0 : beat_count;
  assign symbol_last = (index_now == len_now[8:1]);
  // a restoring start abandons the open burst, and a beat of it in the start's cycle is dropped
  assign member = take & (trs_first | (in_burst & !restore_taken));
  assign abandon_old = take & trs_first & in_burst;
  assign abandon_cut = start_cut & in_burst;
  assign abandon_last = member & trs_last & !symbol_last;
  assign clean = member & trs_last & symbol_last;
  assign accept = member & !abandon_last;
  assign symbol_end = accept & symbol_last;
  assign abandon_now = 2'(abandon_old) + 2'(abandon_last) + 2'(abandon_cut);

  // the first symbol reads no reference, and the one-element beat that ends an odd symbol
  assign symbol_zero_now = trs_first | symbol_zero;
  assign single_now = symbol_last & !len_now[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      in_burst <= 1'b0;
      beat_count <= 8'd0;
      symbol_count <= 2'd0;
      symbol_zero <= 1'b0;
      bank_count <= 3'd0;
    end else begin
      if (member)
        in_burst <= !trs_last;
      else if (start_cut)
        in_burst <= 1'b0;
      if (accept) begin
        beat_count <= symbol_last ? 8'd0 : index_now + 8'd1;
        symbol_zero <= symbol_zero_now & !symbol_last;
      end
      if (symbol_end) begin
        symbol_count <= (trs_first ? 2'd0 : symbol_count) + 2'd1;
        bank_count <= (bank_count == LAST_BANK) ? 3'd0 : bank_count + 3'd1;
      end else if (take & trs_first) begin
        symbol_count <= 2'd0;
      end
    end
  end

  // burst configuration, taken at the first beat
  always_ff @(posedge gated_clk) begin
    if (take & trs_first) begin
      burst_len <= cfg_trs_len;
      burst_gains <= {cfg_freq_kp, cfg_freq_ki, cfg_time_k};
      burst_cinit[0] <= cfg_cinit0;
      burst_cinit[1] <= cfg_cinit1;
      burst_cinit[2] <= cfg_cinit2;
      burst_cinit[3] <= cfg_cinit3;
    end
  end

  // symbols waiting for the loops, one bank each
  assign pending_next = pending + 3'(symbol_end) - 3'(estimate_pop);

  always_ff @(posedge gated_clk) begin
    if (rst)
      pending <= 3'd0;
    else
      pending <= pending_next;
  end

  // The abandon of a start comes in the cycle after it, in which trs_ready is low,
  // and keeps the port off the clock gate's enable. A burst begun with the start is kept.
  always_ff @(posedge clk) begin
    if (rst)
      start_cut <= 1'b0;
    else
      start_cut <= restore_taken & !(take & trs_first);
  end

  // on the free-running clock, so that trs_ready leaves at the mean clock arrival
  always_ff @(posedge clk) begin
    if (rst)
      blocked <= 1'b0;
    else
      blocked <= (symbol_end & !len_now[1]) | (pending_next == 3'(BANKS));
  end

  assign loops_pending = pending != 3'd0;

  // abandon pulses, two can come from one beat
  always_ff @(posedge gated_clk) begin
    if (rst)
      abandon_backlog <= 2'd0;
    else
      abandon_backlog <= abandon_backlog + abandon_now - 2'(burst_abandon);
  end

  assign burst_abandon = (abandon_backlog != 2'd0);

  // stage 1
  always_ff @(posedge gated_clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= accept;
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      s1_first <= (index_now == 8'd0);
      s1_last <= symbol_last;
      s1_read <= !symbol_zero_now;
      s1_index <= index_now;
      s1_single <= single_now;
      s1_symbol <= trs_first ? 2'd0 : symbol_count;
      symbol_bank <= bank_count;
      symbol_frequency <= !symbol_zero_now;
      symbol_clean <= clean;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_data <= trs_data;
  end

  assign symbol_done = s1_valid & s1_last;
  assign symbol_gains = burst_gains;

  // sequence state for the beat entering stage 2
  assign cinit_now = burst_cinit[s1_symbol];

  always_comb begin
    for (int k = 0; k < 31; k++)
      x2_start[k] = ^(X2_ADVANCE[k] & cinit_now);
  end

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      if (s1_first) begin
        x1_state <= X1_ADVANCE;
        x2_state <= x2_start;
      end else begin
        x1_state <= {x1_state[6:3] ^ x1_state[3:0], x1_state[30:4]};
        x2_state <= {x2_state[6:3] ^ x2_state[5:2] ^ x2_state[4:1] ^ x2_state[3:0], x2_state[30:4]};
      end
    end
  end

  // stage 2
  always_ff @(posedge gated_clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge gated_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_read <= s1_read;
    s2_index <= s1_index;
    s2_single <= s1_single;
    s2_data <= s1_data;
  end

  // descramble and round
  assign sequence_bits = x1_state[3:0] ^ x2_state[3:0];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [1:0] c;
      logic [11:0] i_in;
      logic [11:0] q_in;
      c = sequence_bits[2 * e +: 2];
      i_in = s2_data[24 * e +: 12];
      q_in = s2_data[24 * e + 12 +: 12];
      rounded[16 * e +: 8] = round_component((c[0] == c[1]) ? i_in : q_in, c[1]);
      rounded[16 * e + 8 +: 8] = round_component((c[0] == c[1]) ? q_in : i_in, c[0]);
    end
    if (s2_single)
      rounded[31:16] = 16'd0;
  end

  // stage 3, to the reference store and the correlator
  always_ff @(posedge gated_clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= s2_valid;
  end

  always_ff @(posedge gated_clk) begin
    beat_symbol_first <= s2_first;
    beat_symbol_last <= s2_last;
    beat_read <= s2_read;
    beat_index <= s2_index;
    beat_data <= rounded;
  end

endmodule
