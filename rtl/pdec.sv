module pdec #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  input  logic [95:0]  llr_data,
  input  logic         llr_valid,
  input  logic         llr_last,
  output logic         llr_ready,

  input  logic [47:0]  trs_data,
  input  logic         trs_valid,
  input  logic         trs_first,
  input  logic         trs_last,
  output logic         trs_ready,

  input  logic         seq_start,
  input  logic [5:0]   seq_lift,
  input  logic         seq_restore,
  output logic         seq_ready,

  output logic [31:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  output logic         dec_pass,
  input  logic         dec_ready,

  output logic [15:0]  corr_freq,
  output logic [15:0]  corr_time,
  output logic         corr_valid,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int GROUPS = LANES / 8;

  // control
  logic         rst;
  logic         ring_rst;
  logic [5:0]   cur_lift;
  logic         loop_restore;
  logic         trs_hold;
  logic         llr_hold;
  logic         snap_req;
  logic         snap_landed;
  logic [63:0]  stat_word;
  logic [63:0]  ring_status;
  logic [180:0] ring_cfg;
  logic [3:0]   cfg_max_iter;
  logic [8:0]   cfg_trs_len;
  logic [3:0]   cfg_freq_kp;
  logic [3:0]   cfg_freq_ki;
  logic [3:0]   cfg_time_k;
  logic [30:0]  cfg_cinit0;
  logic [30:0]  cfg_cinit1;
  logic [30:0]  cfg_cinit2;
  logic [30:0]  cfg_cinit3;
  logic [15:0]  ctx_freq;
  logic [15:0]  ctx_time;
  logic         cw_done;
  logic [3:0]   cw_iters;
  logic         cw_pass;
  logic         len_err;
  logic         loops_pending;
  logic         restore_taken;
  logic         burst_done;
  logic         burst_abandon;
  logic [15:0]  freq_out;
  logic [15:0]  time_out;

  pdec_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst           (rst),
    .seq_start     (seq_start),
    .seq_lift      (seq_lift),
    .seq_restore   (seq_restore),
    .seq_ready     (seq_ready),
    .cur_lift      (cur_lift),
    .loop_restore  (loop_restore),
    .trs_hold      (trs_hold),
    .llr_hold      (llr_hold),
    .restore_taken (restore_taken),
    .snap_req      (snap_req),
    .snap_landed   (snap_landed),
    .cw_done       (cw_done),
    .cw_iters      (cw_iters),
    .cw_pass       (cw_pass),
    .len_err       (len_err),
    .loops_pending (loops_pending),
    .burst_done    (burst_done),
    .burst_abandon (burst_abandon),
    .freq_out      (freq_out),
    .time_out      (time_out),
    .stat_word     (stat_word)
  );

  pdec_cdc u_cdc (
    .clk          (clk),
    .rst          (rst),
    .snap_req     (snap_req),
    .snap_landed  (snap_landed),
    .stat_word    (stat_word),
    .cfg_max_iter (cfg_max_iter),
    .cfg_trs_len  (cfg_trs_len),
    .cfg_freq_kp  (cfg_freq_kp),
    .cfg_freq_ki  (cfg_freq_ki),
    .cfg_time_k   (cfg_time_k),
    .cfg_cinit0   (cfg_cinit0),
    .cfg_cinit1   (cfg_cinit1),
    .cfg_cinit2   (cfg_cinit2),
    .cfg_cinit3   (cfg_cinit3),
    .ctx_freq     (ctx_freq),
    .ctx_time     (ctx_time),
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_cfg     (ring_cfg),
    .ring_status  (ring_status)
  );

  pdec_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_cfg       (ring_cfg),
    .ring_status    (ring_status)
  );

  // pass-through
  pdec_pt u_pt (
    .clk          (clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

  // resync
  logic        resync_beat_valid;
  logic        resync_beat_symbol_first;
  logic        resync_beat_symbol_last;
  logic        resync_beat_read;
  logic [7:0]  resync_beat_index;
  logic [31:0] resync_beat_data;
  logic [63:0] resync_ref_word;
  logic        resync_symbol_done;
  logic [2:0]  resync_symbol_bank;
  logic        resync_symbol_frequency;
  logic        resync_symbol_clean;
  logic [11:0] resync_symbol_gains;
  logic        resync_symbol_ready;
  logic [2:0]  resync_estimate_bank;
  logic        resync_estimate_frequency;
  logic        resync_estimate_pop;
  logic [25:0] resync_estimate_x;
  logic [25:0] resync_estimate_y;
  logic        resync_angle_start;
  logic        resync_angle_done;
  logic [15:0] resync_angle_phase;

  pdec_trs_desc u_trs_desc (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .trs_data          (trs_data),
    .trs_valid         (trs_valid),
    .trs_first         (trs_first),
    .trs_last          (trs_last),
    .trs_ready         (trs_ready),
    .trs_hold          (trs_hold),
    .restore_taken     (restore_taken),
    .cfg_trs_len       (cfg_trs_len),
    .cfg_freq_kp       (cfg_freq_kp),
    .cfg_freq_ki       (cfg_freq_ki),
    .cfg_time_k        (cfg_time_k),
    .cfg_cinit0        (cfg_cinit0),
    .cfg_cinit1        (cfg_cinit1),
    .cfg_cinit2        (cfg_cinit2),
    .cfg_cinit3        (cfg_cinit3),
    .estimate_pop      (resync_estimate_pop),
    .beat_valid        (resync_beat_valid),
    .beat_symbol_first (resync_beat_symbol_first),
    .beat_symbol_last  (resync_beat_symbol_last),
    .beat_read         (resync_beat_read),
    .beat_index        (resync_beat_index),
    .beat_data         (resync_beat_data),
    .symbol_done       (resync_symbol_done),
    .symbol_bank       (resync_symbol_bank),
    .symbol_frequency  (resync_symbol_frequency),
    .symbol_clean      (resync_symbol_clean),
    .symbol_gains      (resync_symbol_gains),
    .loops_pending     (loops_pending),
    .burst_abandon     (burst_abandon)
  );

  pdec_trs_ref u_trs_ref (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .beat_valid       (resync_beat_valid),
    .beat_symbol_last (resync_beat_symbol_last),
    .beat_read        (resync_beat_read),
    .beat_index       (resync_beat_index),
    .beat_data        (resync_beat_data),
    .ref_word         (resync_ref_word)
  );

  pdec_trs_corr u_trs_corr (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .beat_valid         (resync_beat_valid),
    .beat_symbol_first  (resync_beat_symbol_first),
    .beat_symbol_last   (resync_beat_symbol_last),
    .beat_index         (resync_beat_index),
    .beat_data          (resync_beat_data),
    .ref_word           (resync_ref_word),
    .symbol_ready       (resync_symbol_ready),
    .estimate_bank      (resync_estimate_bank),
    .estimate_frequency (resync_estimate_frequency),
    .estimate_x         (resync_estimate_x),
    .estimate_y         (resync_estimate_y)
  );

  pdec_trs_angle u_trs_angle (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (resync_angle_start),
    .vector_x (resync_estimate_x),
    .vector_y (resync_estimate_y),
    .done     (resync_angle_done),
    .phase    (resync_angle_phase)
  );

  pdec_trs_loop u_trs_loop (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .symbol_done        (resync_symbol_done),
    .symbol_bank        (resync_symbol_bank),
    .symbol_frequency   (resync_symbol_frequency),
    .symbol_clean       (resync_symbol_clean),
    .symbol_gains       (resync_symbol_gains),
    .symbol_ready       (resync_symbol_ready),
    .estimate_bank      (resync_estimate_bank),
    .estimate_frequency (resync_estimate_frequency),
    .estimate_pop       (resync_estimate_pop),
    .angle_start        (resync_angle_start),
    .angle_done         (resync_angle_done),
    .angle_phase        (resync_angle_phase),
    .loop_restore       (loop_restore),
    .ctx_freq           (ctx_freq),
    .ctx_time           (ctx_time),
    .corr_freq          (corr_freq),
    .corr_time          (corr_time),
    .corr_valid         (corr_valid),
    .burst_done         (burst_done),
    .freq_out           (freq_out),
    .time_out           (time_out)
  );

  // decoder
  logic [5:0]              dec_lift;
  logic [3:0]              dec_max_iter;
  logic                    load_active;
  logic                    load_done;
  logic [4:0]              load_rotate;
  logic                    path_clk;
  logic                    decoding;
  logic                    iteration_start;
  logic                    scan_valid;
  logic                    scan_last;
  logic                    check_done;
  logic                    check_pass;
  logic                    decode_done;
  logic                    decode_pass;
  logic [3:0]              decode_iterations;
  logic                    block_word_valid;
  logic [31:0]             block_word;
  logic                    app_read_enable;
  logic [5:0]              app_read_address;
  logic [LANES*8-1:0]      app_read_data;
  logic                    app_write_enable;
  logic [5:0]              app_write_address;
  logic [LANES*8-1:0]      app_write_data;
  logic                    decode_write;
  logic [5:0]              decode_column;
  logic                    msg_read_request;
  logic [5:0]              msg_read_layer;
  logic                    msg_write_request;
  logic [5:0]              msg_write_layer;
  logic [LANES*24-1:0]     msg_read_data;
  logic [LANES*24-1:0]     msg_write_data;
  logic [4:0]              forward_shift;
  logic [4:0]              reverse_shift;
  logic [LANES*8-1:0]      forward_result;
  logic [LANES*8-1:0]      reverse_data;
  logic [LANES*8-1:0]      reverse_result;
  logic [LANES*8-1:0]      lane_app;
  logic [LANES-1:0]        lane_fail;
  logic [LANES-1:0]        lane_enable;
  logic [GROUPS-1:0]       lane_active;
  logic [GROUPS-1:0]       old_zero;
  logic [GROUPS-1:0][3:0]  old_position;
  logic [GROUPS-1:0][9:0]  old_select;
  logic [GROUPS-1:0]       lane_push;
  logic [GROUPS-1:0]       lane_first;
  logic [GROUPS-1:0][3:0]  lane_position;
  logic [GROUPS-1:0][9:0]  lane_select;
  logic [GROUPS-1:0]       final_load;
  logic [GROUPS-1:0]       check_valid;
  logic [GROUPS-1:0]       check_first;
  logic [GROUPS-1:0]       check_last;
  logic [GROUPS-1:0][3:0]  write_position;
  logic [GROUPS-1:0][9:0]  write_select;
  logic [GROUPS-1:0][pdec_bg2_pkg::QUEUE_DEPTH-1:0] queue_tap;

  pdec_ldr #(
    .LANES (LANES)
  ) u_ldr (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .llr_hold      (llr_hold),
    .restore_taken (restore_taken),
    .cur_lift      (cur_lift),
    .cfg_max_iter  (cfg_max_iter),
    .cw_done       (cw_done),
    .lift          (dec_lift),
    .max_iter      (dec_max_iter),
    .len_err       (len_err),
    .load_active   (load_active),
    .load_done     (load_done),
    .load_rotate   (load_rotate),
    .lane_data     (lane_app),
    .shift_data    (reverse_data),
    .shift_result  (reverse_result),
    .decode_write  (decode_write),
    .decode_column (decode_column),
    .write_enable  (app_write_enable),
    .write_address (app_write_address),
    .write_data    (app_write_data)
  );

  pdec_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lift              (dec_lift),
    .max_iter          (dec_max_iter),
    .load_done         (load_done),
    .load_active       (load_active),
    .load_rotate       (load_rotate),
    .check_done        (check_done),
    .check_pass        (check_pass),
    .path_clk          (path_clk),
    .decoding          (decoding),
    .iteration_start   (iteration_start),
    .scan_valid        (scan_valid),
    .scan_last         (scan_last),
    .decode_done       (decode_done),
    .decode_pass       (decode_pass),
    .decode_iterations (decode_iterations),
    .app_read_enable   (app_read_enable),
    .app_read_address  (app_read_address),
    .write_enable      (decode_write),
    .write_column      (decode_column),
    .msg_read_request  (msg_read_request),
    .msg_read_layer    (msg_read_layer),
    .msg_write_request (msg_write_request),
    .msg_write_layer   (msg_write_layer),
    .forward_shift     (forward_shift),
    .reverse_shift     (reverse_shift),
    .lane_enable       (lane_enable),
    .lane_active       (lane_active),
    .old_zero          (old_zero),
    .old_position      (old_position),
    .old_select        (old_select),
    .push              (lane_push),
    .first             (lane_first),
    .position          (lane_position),
    .select            (lane_select),
    .final_load        (final_load),
    .check_valid       (check_valid),
    .check_first       (check_first),
    .check_last        (check_last),
    .write_position    (write_position),
    .write_select      (write_select),
    .tap               (queue_tap)
  );

  pdec_app u_app (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .read_enable        (app_read_enable),
    .read_address       (app_read_address),
    .read_data          (app_read_data),
    .write_enable_next  (app_write_enable),
    .write_address_next (app_write_address),
    .write_data_next    (app_write_data)
  );

  pdec_shift #(
    .LANES (LANES)
  ) u_forward (
    .clk      (path_clk),
    .lift     (dec_lift),
    .shift    (forward_shift),
    .data_in  (app_read_data),
    .data_out (forward_result)
  );

  pdec_shift #(
    .LANES (LANES)
  ) u_reverse (
    .clk      (path_clk),
    .lift     (dec_lift),
    .shift    (reverse_shift),
    .data_in  (reverse_data),
    .data_out (reverse_result)
  );

  pdec_msg u_msg (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_request  (msg_read_request),
    .read_layer    (msg_read_layer),
    .write_request (msg_write_request),
    .write_layer   (msg_write_layer),
    .write_data    (msg_write_data),
    .read_data     (msg_read_data)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pdec_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .lane_enable    (lane_enable[k]),
      .active         (lane_active[k/8]),
      .message        (msg_read_data[24*k +: 24]),
      .old_zero       (old_zero[k/8]),
      .old_position   (old_position[k/8]),
      .old_select     (old_select[k/8]),
      .app_in         (forward_result[8*k +: 8]),
      .push           (lane_push[k/8]),
      .first          (lane_first[k/8]),
      .position       (lane_position[k/8]),
      .select         (lane_select[k/8]),
      .final_load     (final_load[k/8]),
      .write_position (write_position[k/8]),
      .write_select   (write_select[k/8]),
      .tap            (queue_tap[k/8]),
      .check_valid    (check_valid[k/8]),
      .check_first    (check_first[k/8]),
      .check_last     (check_last[k/8]),
      .app_out        (lane_app[8*k +: 8]),
      .message_out    (msg_write_data[24*k +: 24]),
      .check_fail     (lane_fail[k])
    );
  end

  pdec_check #(
    .LANES (LANES)
  ) u_check (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lift            (dec_lift),
    .decoding        (decoding),
    .iteration_start (iteration_start),
    .lane_fail       (lane_fail),
    .scan_valid      (scan_valid),
    .scan_last       (scan_last),
    .app_data        (app_read_data),
    .word_valid      (block_word_valid),
    .word            (block_word),
    .check_done      (check_done),
    .check_pass      (check_pass)
  );

  pdec_out u_out (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lift              (dec_lift),
    .word_valid        (block_word_valid),
    .word              (block_word),
    .decode_done       (decode_done),
    .decode_pass       (decode_pass),
    .decode_iterations (decode_iterations),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_last          (dec_last),
    .dec_pass          (dec_pass),
    .dec_ready         (dec_ready),
    .cw_done           (cw_done),
    .cw_iters          (cw_iters),
    .cw_pass           (cw_pass)
  );

  

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
